// ============================================================================
// pwe_ready_tb.sv: credit and refill bench, ready low at takes
// ============================================================================

`timescale 1ns/1ps

module pwe_ready_tb;

    localparam int CORES        = 16;
    localparam int HALF_BEATS   = 32;
    localparam int HALF_BYTES   = 2048;
    localparam int WINDOW       = 4096;
    localparam int QUIET        = 256;
    localparam int HISTORY      = 8192;
    localparam int MAX_CYCLES   = 60000;
    localparam int ERRORS_SHOWN = 20;
    localparam int ERRORS_MAX   = 200;

    localparam logic [1:0] CMD_LOAD    = 2'd0;
    localparam logic [1:0] CMD_ADVANCE = 2'd1;
    localparam logic [1:0] CMD_OPEN    = 2'd2;
    localparam logic [1:0] CMD_LENGTH  = 2'd3;

    localparam logic [7:0] REG_LIMIT    = 8'd2;
    localparam logic [7:0] WRITE_SERVED = 8'hE0;

    // Edges from a command's accept until its credit is surely in the
    // prefetcher's count. An OPEN waits for the lane's round-robin and passes
    // ST2 and the prefetcher's entry register, and an ADVANCE that waits for
    // nothing takes 2 or 3 edges. Both carry a margin.
    localparam int OPEN_SETTLE    = 12;
    localparam int ADVANCE_SETTLE = 6;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real    period_ns    = 0.833;
    logic   clk          = 1'b0;
    logic   ring_clk     = 1'b0;
    logic   rst_n        = 1'b0;
    logic   ring_rst_n   = 1'b0;
    longint cycle        = 0;
    longint release_edge = 0;
    bit     checking     = 1'b0;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         pb_req_valid;
    logic         pb_req_ready = 1'b0;
    logic [23:0]  pb_req_addr;
    logic [5:0]   pb_req_tag;
    logic         pb_rsp_valid = 1'b0;
    logic [511:0] pb_rsp_data  = '0;
    logic [63:0]  pb_rsp_check = '0;
    logic [5:0]   pb_rsp_tag   = '0;

    logic         cmd_valid [CORES];
    logic         cmd_ready [CORES];
    logic [31:0]  cmd_data  [CORES];
    logic         ld_valid  [CORES];
    logic [127:0] ld_data   [CORES];
    logic         ld_error  [CORES];

    logic [7:0]   ring_in   = 8'h00;
    logic [7:0]   ring_out;
    logic [41:0]  scan_out;

    initial begin
        for (int c = 0; c < CORES; c++) begin
            cmd_valid[c] = 1'b0;
            cmd_data[c]  = '0;
        end
    end

    pwe_top dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .pb_req_valid        (pb_req_valid),
        .pb_req_ready        (pb_req_ready),
        .pb_req_addr         (pb_req_addr),
        .pb_req_tag          (pb_req_tag),
        .pb_rsp_valid        (pb_rsp_valid),
        .pb_rsp_data         (pb_rsp_data),
        .pb_rsp_check        (pb_rsp_check),
        .pb_rsp_tag          (pb_rsp_tag),
        .core0_cmd_valid     (cmd_valid[0]),
        .core0_cmd_ready     (cmd_ready[0]),
        .core0_cmd_data      (cmd_data[0]),
        .core0_ld_valid      (ld_valid[0]),
        .core0_ld_data       (ld_data[0]),
        .core0_ld_error      (ld_error[0]),
        .core1_cmd_valid     (cmd_valid[1]),
        .core1_cmd_ready     (cmd_ready[1]),
        .core1_cmd_data      (cmd_data[1]),
        .core1_ld_valid      (ld_valid[1]),
        .core1_ld_data       (ld_data[1]),
        .core1_ld_error      (ld_error[1]),
        .core2_cmd_valid     (cmd_valid[2]),
        .core2_cmd_ready     (cmd_ready[2]),
        .core2_cmd_data      (cmd_data[2]),
        .core2_ld_valid      (ld_valid[2]),
        .core2_ld_data       (ld_data[2]),
        .core2_ld_error      (ld_error[2]),
        .core3_cmd_valid     (cmd_valid[3]),
        .core3_cmd_ready     (cmd_ready[3]),
        .core3_cmd_data      (cmd_data[3]),
        .core3_ld_valid      (ld_valid[3]),
        .core3_ld_data       (ld_data[3]),
        .core3_ld_error      (ld_error[3]),
        .core4_cmd_valid     (cmd_valid[4]),
        .core4_cmd_ready     (cmd_ready[4]),
        .core4_cmd_data      (cmd_data[4]),
        .core4_ld_valid      (ld_valid[4]),
        .core4_ld_data       (ld_data[4]),
        .core4_ld_error      (ld_error[4]),
        .core5_cmd_valid     (cmd_valid[5]),
        .core5_cmd_ready     (cmd_ready[5]),
        .core5_cmd_data      (cmd_data[5]),
        .core5_ld_valid      (ld_valid[5]),
        .core5_ld_data       (ld_data[5]),
        .core5_ld_error      (ld_error[5]),
        .core6_cmd_valid     (cmd_valid[6]),
        .core6_cmd_ready     (cmd_ready[6]),
        .core6_cmd_data      (cmd_data[6]),
        .core6_ld_valid      (ld_valid[6]),
        .core6_ld_data       (ld_data[6]),
        .core6_ld_error      (ld_error[6]),
        .core7_cmd_valid     (cmd_valid[7]),
        .core7_cmd_ready     (cmd_ready[7]),
        .core7_cmd_data      (cmd_data[7]),
        .core7_ld_valid      (ld_valid[7]),
        .core7_ld_data       (ld_data[7]),
        .core7_ld_error      (ld_error[7]),
        .core8_cmd_valid     (cmd_valid[8]),
        .core8_cmd_ready     (cmd_ready[8]),
        .core8_cmd_data      (cmd_data[8]),
        .core8_ld_valid      (ld_valid[8]),
        .core8_ld_data       (ld_data[8]),
        .core8_ld_error      (ld_error[8]),
        .core9_cmd_valid     (cmd_valid[9]),
        .core9_cmd_ready     (cmd_ready[9]),
        .core9_cmd_data      (cmd_data[9]),
        .core9_ld_valid      (ld_valid[9]),
        .core9_ld_data       (ld_data[9]),
        .core9_ld_error      (ld_error[9]),
        .core10_cmd_valid    (cmd_valid[10]),
        .core10_cmd_ready    (cmd_ready[10]),
        .core10_cmd_data     (cmd_data[10]),
        .core10_ld_valid     (ld_valid[10]),
        .core10_ld_data      (ld_data[10]),
        .core10_ld_error     (ld_error[10]),
        .core11_cmd_valid    (cmd_valid[11]),
        .core11_cmd_ready    (cmd_ready[11]),
        .core11_cmd_data     (cmd_data[11]),
        .core11_ld_valid     (ld_valid[11]),
        .core11_ld_data      (ld_data[11]),
        .core11_ld_error     (ld_error[11]),
        .core12_cmd_valid    (cmd_valid[12]),
        .core12_cmd_ready    (cmd_ready[12]),
        .core12_cmd_data     (cmd_data[12]),
        .core12_ld_valid     (ld_valid[12]),
        .core12_ld_data      (ld_data[12]),
        .core12_ld_error     (ld_error[12]),
        .core13_cmd_valid    (cmd_valid[13]),
        .core13_cmd_ready    (cmd_ready[13]),
        .core13_cmd_data     (cmd_data[13]),
        .core13_ld_valid     (ld_valid[13]),
        .core13_ld_data      (ld_data[13]),
        .core13_ld_error     (ld_error[13]),
        .core14_cmd_valid    (cmd_valid[14]),
        .core14_cmd_ready    (cmd_ready[14]),
        .core14_cmd_data     (cmd_data[14]),
        .core14_ld_valid     (ld_valid[14]),
        .core14_ld_data      (ld_data[14]),
        .core14_ld_error     (ld_error[14]),
        .core15_cmd_valid    (cmd_valid[15]),
        .core15_cmd_ready    (cmd_ready[15]),
        .core15_cmd_data     (cmd_data[15]),
        .core15_ld_valid     (ld_valid[15]),
        .core15_ld_data      (ld_data[15]),
        .core15_ld_error     (ld_error[15]),
        .ring_in             (ring_in),
        .ring_out            (ring_out),
        .scan_en             (1'b0),
        .test_mode           (1'b0),
        .scan_in             (42'd0),
        .scan_out            (scan_out)
    );

    // ========================================================================
    // Results
    // ========================================================================

    string test        = "idle_take";
    int    errors      = 0;
    string first_error = "";

    task automatic fail(input string message);
        errors++;
        if (errors == 1)
            first_error = message;
        if (errors <= ERRORS_SHOWN)
            $display("[edge %0d] ERROR %s", cycle, message);
        if (errors == ERRORS_MAX) begin
            $display("[edge %0d] run stopped after %0d errors", cycle, ERRORS_MAX);
            finish_run();
        end
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL %0d errors in %s, first: %s", errors, test, first_error);
            $fatal(1, "run %s failed", test);
        end
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    int unsigned random_state = 32'h2545_F491;

    function automatic int random_below(input int range);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % unsigned'(range));
    endfunction

    function automatic int random_between(input int low, input int high);
        return low + random_below(high - low + 1);
    endfunction

    // ========================================================================
    // Beat contents and check bits
    // ========================================================================

    function automatic logic [63:0] beat_word(input logic [23:0] addr, input int word);
        return {addr ^ 24'hA5C3F0, 8'(word * 29 + 7), ~addr, 8'(word)};
    endfunction

    // Check bit k covers the data bits whose column code has bit k set. The
    // codes are the integers from 1 to 127 that are not powers of two.
    logic [63:0] check_mask [7];

    task automatic build_check_masks();
        int j;
        j = 0;
        for (int k = 0; k < 7; k++)
            check_mask[k] = '0;
        for (int code = 1; code < 128 && j < 64; code++)
            if ((code & (code - 1)) != 0) begin
                for (int k = 0; k < 7; k++)
                    if (((code >> k) & 1) != 0)
                        check_mask[k][j] = 1'b1;
                j++;
            end
    endtask

    function automatic logic [7:0] check_bits(input logic [63:0] data);
        logic [7:0] p;
        for (int k = 0; k < 7; k++)
            p[k] = ^(data & check_mask[k]);
        p[7] = (^data) ^ (^p[6:0]);
        return p;
    endfunction

    // ========================================================================
    // Windows and credits
    // ========================================================================

    logic [23:0] base         [CORES];
    int          length       [CORES];
    int          beats        [CORES];
    int          halves       [CORES];
    int          first_half   [CORES];
    bit          opened       [CORES];
    int          credit_given [CORES];
    int          halves_taken [CORES];
    int          takes_low    [CORES];

    // Edge from which each credit is surely counted, and the last edge at
    // which it surely is not
    longint      credit_sure  [CORES][$];
    longint      credit_none  [CORES][$];

    // Bases 256K beats apart, and core 15's wraps past the top of the
    // address space in its first half
    function automatic logic [23:0] base_of(input int c);
        if (c == CORES - 1)
            return 24'hFFFFF0;
        return 24'(c * 24'h040000 + 24'h000200 + 7 * c);
    endfunction

    task automatic add_credit(input int c, input int settle);
        credit_given[c]++;
        credit_sure[c].push_back(cycle + settle);
        credit_none[c].push_back(cycle + 1);
    endtask

    // Core whose packet holds the address, or whose first span beats do when
    // span is above 0
    function automatic int core_of(input logic [23:0] addr, input int span);
        for (int c = 0; c < CORES; c++)
            if (opened[c] && int'(24'(addr - base[c])) < ((span > 0) ? span : beats[c]))
                return c;
        return -1;
    endfunction

    function automatic logic [127:0] expected_load(input int c, input int offset);
        logic [127:0] data;
        logic [63:0]  word;
        int           packet_byte;
        for (int i = 0; i < 16; i++) begin
            packet_byte = HALF_BYTES * first_half[c] + (offset + i) % WINDOW;
            word = beat_word(base[c] + 24'(packet_byte / 64), (packet_byte % 64) / 8);
            data[8 * i +: 8] = word[8 * (packet_byte % 8) +: 8];
        end
        return data;
    endfunction

    // ========================================================================
    // Handler ports
    // ========================================================================

    logic [31:0]  cmd_queue   [CORES][$];
    logic [127:0] load_expect [CORES][$];
    longint       commands      = 0;
    longint       loads_checked = 0;

    task automatic command_taken(input int c);
        logic [31:0] word;
        word = cmd_queue[c].pop_front();
        commands++;
        case (word[31:30])
            CMD_LENGTH: length[c] = (word[15:0] == 16'd0) ? 1 : int'(word[15:0]);
            CMD_OPEN: begin
                opened[c]     = 1'b1;
                base[c]       = word[23:0];
                beats[c]      = (length[c] + 63) / 64;
                halves[c]     = (beats[c] + HALF_BEATS - 1) / HALF_BEATS;
                first_half[c] = 0;
                add_credit(c, OPEN_SETTLE);
                if (beats[c] > HALF_BEATS)
                    add_credit(c, OPEN_SETTLE);
            end
            CMD_ADVANCE: begin
                first_half[c]++;
                if (HALF_BEATS * (first_half[c] + 1) < beats[c])
                    add_credit(c, ADVANCE_SETTLE);
            end
            default: load_expect[c].push_back(expected_load(c, int'(word[11:0])));
        endcase
    endtask

    task automatic load_returned(input int c);
        logic [127:0] expected;
        if (load_expect[c].size() == 0) begin
            fail($sformatf("core %0d: ld_valid with no load waiting", c));
            return;
        end
        expected = load_expect[c].pop_front();
        loads_checked++;
        if (ld_error[c] !== 1'b0)
            fail($sformatf("core %0d: ld_error on a clean beat", c));
        if (ld_data[c] !== expected)
            fail($sformatf("core %0d: load data %032h, expected %032h", c, ld_data[c], expected));
    endtask

    task automatic handler_step(input int c);
        bit taken;
        if ($isunknown(cmd_ready[c]) || $isunknown(ld_valid[c]))
            fail($sformatf("core %0d: cmd_ready or ld_valid unknown", c));
        taken = cmd_valid[c] && cmd_ready[c] === 1'b1;
        if (taken)
            command_taken(c);
        if (ld_valid[c] === 1'b1)
            load_returned(c);
        if (taken || !cmd_valid[c]) begin
            if (cmd_queue[c].size() > 0) begin
                cmd_valid[c] <= 1'b1;
                cmd_data[c]  <= cmd_queue[c][0];
            end else begin
                cmd_valid[c] <= 1'b0;
            end
        end
    endtask

    // ========================================================================
    // Packet buffer
    // ========================================================================

    bit          slot_busy [64];
    logic [23:0] slot_addr [64];
    longint      slot_due  [64];
    int          outstanding   = 0;
    int          limit_expect  = 64;
    int          next_tag      = 0;
    int          answer_low    = 2;
    int          answer_high   = 6;
    longint      requests      = 0;

    bit          port_held     = 1'b0;
    logic [23:0] held_addr     = '0;
    logic [5:0]  held_tag      = '0;
    longint      request_issue = 0;
    longint      last_issue    = -1;
    bit          request_seen  = 1'b0;

    // Half being fetched
    int          job_core      = -1;
    int          job_beat      = 0;
    int          job_end       = -1;
    int          last_served   = -1;
    longint      idle_from     = 0;
    int          picks         = 0;
    int          picks_settled = 0;
    int          rr_checked    = 0;

    // pb_req_ready as sampled at each edge
    bit          ready_at   [HISTORY];
    longint      ready_edge [HISTORY];

    // Ready driven for the next edge. It is low whenever no request is on the
    // port, unless idle_ready_percent says otherwise.
    bit          ready_hold         = 1'b0;
    int          ready_percent      = 100;
    int          idle_ready_percent = 0;

    function automatic bit ready_low_from(input longint low, input longint high);
        if (high - low >= HISTORY)
            return 1'b0;
        for (longint t = low; t <= high; t++)
            if (ready_edge[int'(t % HISTORY)] != t || ready_at[int'(t % HISTORY)])
                return 1'b0;
        return 1'b1;
    endfunction

    // The scheduler takes the next core at the edge that issues the last
    // request of a half, or, when no core has a credit then, at a later edge
    // once one has. Neither edge shows at a port, and the interface leaves it
    // open, so the edge of the take was read from the scheduler's RTL
    // (job_free_by_ready and take_by_ready). From the ports the bench bounds
    // the take to a span of edges, and counts it as taken with the ready low
    // when pb_req_ready was low at every edge of the span. The span is known
    // only while every credit is surely counted or surely not yet counted.
    task automatic judge_take(input int c, input longint t1);
        longint t0;
        longint low;
        longint high;
        int     count [CORES];
        bit     settled;
        bit     any;
        int     next;

        picks++;
        t0 = (last_issue >= 0) ? last_issue : idle_from;
        settled = 1'b1;
        any     = 1'b0;
        for (int k = 0; k < CORES; k++) begin
            count[k] = 0;
            for (int i = halves_taken[k]; i < credit_sure[k].size(); i++) begin
                if (t0 >= credit_sure[k][i])
                    count[k]++;
                else if (t0 > credit_none[k][i])
                    settled = 1'b0;
            end
            if (count[k] > 0)
                any = 1'b1;
        end
        if (!settled)
            return;
        picks_settled++;

        if (any) begin
            low  = t0;
            high = t0;
            if (last_issue >= 0 && last_served >= 0) begin
                next = -1;
                for (int i = 1; i <= CORES && next < 0; i++)
                    if (count[(last_served + i) % CORES] > 0)
                        next = (last_served + i) % CORES;
                rr_checked++;
                if (next != c)
                    fail($sformatf("round-robin: core %0d taken after core %0d, expected core %0d",
                                   c, last_served, next));
            end
        end else begin
            low = -1;
            for (int k = 0; k < CORES; k++)
                for (int i = 0; i < credit_none[k].size(); i++)
                    if (credit_none[k][i] >= t0 && (low < 0 || credit_none[k][i] < low))
                        low = credit_none[k][i];
            if (low < 0) begin
                fail($sformatf("core %0d taken with no credit given after edge %0d", c, t0));
                return;
            end
            high = t1 - 1;
        end
        if (high >= low && ready_low_from(low, high))
            takes_low[c]++;
    endtask

    task automatic start_half(input logic [23:0] addr, input longint t1);
        int c;
        int offset;
        int half;
        c = core_of(addr, 0);
        if (c < 0) begin
            c = core_of(addr, 1024);
            if (c < 0) begin
                fail($sformatf("request %06h outside every open packet", addr));
                job_core = -1;
                return;
            end
            fail($sformatf("core %0d: request %06h at beat %0d, past its packet of %0d beats",
                           c, addr, int'(24'(addr - base[c])), beats[c]));
        end
        offset = int'(24'(addr - base[c]));
        half   = offset / HALF_BEATS;
        if (offset % HALF_BEATS != 0 || half != halves_taken[c])
            fail($sformatf("core %0d: a half starts at beat %0d (%06h), expected half %0d at beat %0d",
                           c, offset, addr, halves_taken[c], HALF_BEATS * halves_taken[c]));
        if (halves_taken[c] >= credit_given[c])
            fail($sformatf("core %0d: half %0d fetched with %0d credits given and %0d halves fetched",
                           c, half, credit_given[c], halves_taken[c]));
        judge_take(c, t1);
        halves_taken[c]++;
        last_served = c;
        job_core    = c;
        job_beat    = offset + 1;
        job_end     = ((half + 1) * HALF_BEATS < beats[c] || offset >= beats[c]) ? (half + 1) * HALF_BEATS - 1
                                                                            : beats[c] - 1;
    endtask

    task automatic take_request(input logic [23:0] addr, input int tag, input longint issue);
        logic [23:0] expected;
        requests++;
        if (tag != next_tag)
            fail($sformatf("pb_req_tag %0d, expected %0d", tag, next_tag));
        next_tag = (tag + 1) % 64;
        if (slot_busy[tag])
            fail($sformatf("pb_req_tag %0d reused while unanswered", tag));
        slot_busy[tag] = 1'b1;
        slot_addr[tag] = addr;
        slot_due[tag]  = cycle + random_between(answer_low, answer_high);
        outstanding++;
        if (outstanding > limit_expect)
            fail($sformatf("%0d requests unanswered, above LIMIT %0d", outstanding, limit_expect));
        if (issue < release_edge + QUIET)
            fail($sformatf("request %06h issued %0d edges after reset, inside the quiet period",
                           addr, issue - release_edge));

        if (job_core >= 0 && job_beat <= job_end) begin
            expected = base[job_core] + 24'(job_beat);
            if (addr !== expected)
                fail($sformatf("core %0d: request %06h in half %0d, expected beat %0d at %06h",
                               job_core, addr, job_beat / HALF_BEATS, job_beat, expected));
            job_beat++;
        end else begin
            start_half(addr, issue);
        end
        last_issue = issue;
    endtask

    task automatic request_step();
        if ($isunknown(pb_req_valid)) begin
            fail("pb_req_valid unknown");
            return;
        end
        if (port_held && (pb_req_valid !== 1'b1 || pb_req_addr !== held_addr || pb_req_tag !== held_tag))
            fail($sformatf("request %06h tag %0d changed before pb_req_ready", held_addr, held_tag));
        if (pb_req_valid && !port_held) begin
            request_issue = cycle - 1;
            request_seen  = 1'b1;
        end
        if (pb_req_valid && pb_req_ready)
            take_request(pb_req_addr, int'(pb_req_tag), request_issue);
        port_held = pb_req_valid && !pb_req_ready;
        held_addr = pb_req_addr;
        held_tag  = pb_req_tag;
    endtask

    task automatic response_step();
        int           pick;
        int           due;
        logic [63:0]  word;
        logic [511:0] data;
        logic [63:0]  check;
        pick = -1;
        due  = 0;
        for (int t = 0; t < 64; t++)
            if (slot_busy[t] && slot_due[t] <= cycle) begin
                due++;
                if (random_below(due) == 0)
                    pick = t;
            end
        if (pick < 0) begin
            pb_rsp_valid <= 1'b0;
            pb_rsp_tag   <= 6'(random_below(64));
            pb_rsp_data  <= {16{32'(random_below(1 << 30))}};
            return;
        end
        for (int w = 0; w < 8; w++) begin
            word = beat_word(slot_addr[pick], w);
            data[64 * w +: 64] = word;
            check[8 * w +: 8]  = check_bits(word);
        end
        pb_rsp_valid <= 1'b1;
        pb_rsp_tag   <= 6'(pick);
        pb_rsp_data  <= data;
        pb_rsp_check <= check;
        slot_busy[pick] = 1'b0;
        outstanding--;
    endtask

    // ========================================================================
    // Edges
    // ========================================================================

    always @(posedge clk) begin
        cycle = cycle + 1;
        ready_at[int'(cycle % HISTORY)]   = pb_req_ready;
        ready_edge[int'(cycle % HISTORY)] = cycle;
        if (checking) begin
            request_step();
            response_step();
            for (int c = 0; c < CORES; c++)
                handler_step(c);
        end
    end

    always @(negedge clk) begin
        if (!checking || ready_hold)
            pb_req_ready = 1'b0;
        else if (pb_req_valid)
            pb_req_ready = random_below(100) < ready_percent;
        else
            pb_req_ready = random_below(100) < idle_ready_percent;
    end

    // ========================================================================
    // Configuration ring
    // ========================================================================

    int ring_served = 0;

    always @(posedge ring_clk) begin
        if (ring_out == WRITE_SERVED)
            ring_served++;
    end

    task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
        logic [7:0] frame [6];
        int         served;
        frame  = '{8'hC0, address, value[7:0], value[15:8], value[23:16], value[31:24]};
        served = ring_served;
        for (int i = 0; i < 6; i++) begin
            @(negedge ring_clk);
            ring_in = frame[i];
        end
        @(negedge ring_clk);
        ring_in = 8'h00;
        repeat (20) @(negedge ring_clk);
        if (ring_served != served + 1)
            fail($sformatf("ring write of register %0d not served by the node", address));
    endtask

    // ========================================================================
    // Stimulus steps
    // ========================================================================

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic push(input int c, input logic [1:0] code, input int operand);
        cmd_queue[c].push_back({code, 30'(operand)});
    endtask

    task automatic push_load(input int c, input int offset);
        push(c, CMD_LOAD, offset);
    endtask

    // Every command taken and every load answered
    task automatic wait_core(input int c);
        while (cmd_queue[c].size() > 0 || load_expect[c].size() > 0)
            cycles(1);
    endtask

    // No request on the port or unanswered, and no half unfinished
    task automatic wait_port_idle(input int quiet);
        int idle;
        idle = 0;
        while (idle < quiet) begin
            cycles(1);
            if (pb_req_valid || outstanding > 0 || (job_core >= 0 && job_beat <= job_end))
                idle = 0;
            else
                idle++;
        end
    endtask

    // The ready is held low from before the command that gives the credit
    // until two edges after the first request of the half that it pays for.
    task automatic credit_with_ready_low(input int c, input logic [1:0] code, input int operand);
        ready_hold   = 1'b1;
        request_seen = 1'b0;
        push(c, code, operand);
        while (!request_seen)
            cycles(1);
        cycles(2);
        ready_hold = 1'b0;
    endtask

    // Offset whose 16 bytes lie in fetched beats, from window byte low on
    function automatic int load_offset(input int packet_beats, input int half, input int low);
        int high;
        high = 64 * packet_beats - HALF_BYTES * half - 16;
        if (high > WINDOW - 16)
            high = WINDOW - 16;
        return random_between(low, high);
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    // Cores one at a time on an idle scheduler. Each OPEN and each credit of
    // an ADVANCE reaches the scheduler with the ready held low, so it takes
    // the core with the ready low, and the half after it is taken with the
    // ready high behind a request.
    localparam int IDLE_ORDER [CORES] = '{5, 12, 0, 6, 15, 3, 9, 1, 14, 7, 10, 2, 13, 4, 11, 8};

    task automatic idle_core(input int c, input int packet_beats);
        wait_port_idle(8);
        push(c, CMD_LENGTH, 64 * packet_beats - c % 5);
        credit_with_ready_low(c, CMD_OPEN, int'(base_of(c)));
        wait_port_idle(8);
        push_load(c, load_offset(packet_beats, 0, 0));
        push_load(c, HALF_BYTES - 8);
        push_load(c, load_offset(packet_beats, 0, HALF_BYTES));
        wait_core(c);
        if (halves_taken[c] != 2)
            fail($sformatf("core %0d: %0d halves fetched after its OPEN, expected 2", c, halves_taken[c]));

        credit_with_ready_low(c, CMD_ADVANCE, 0);
        wait_port_idle(8);
        push_load(c, load_offset(packet_beats, 1, HALF_BYTES));
        wait_core(c);

        // Half 3 holds no beat, so this ADVANCE returns no credit.
        push(c, CMD_ADVANCE, 0);
        push_load(c, load_offset(packet_beats, 2, 0));
        wait_core(c);
        wait_port_idle(24);
    endtask

    task automatic run_idle_take();
        for (int i = 0; i < CORES; i++)
            idle_core(IDLE_ORDER[i], 65 + 2 * IDLE_ORDER[i]);
    endtask

    // Each core loads from its window, then from the next half, which waits
    // for the fill, and advances, until it reaches its last half
    task automatic walk_core(input int c, input int packet_beats, input int delay);
        int half;
        cycles(delay);
        push(c, CMD_LENGTH, 64 * packet_beats - random_below(64));
        push(c, CMD_OPEN, int'(base_of(c)));
        half = 0;
        forever begin
            push_load(c, load_offset(packet_beats, half, 0));
            wait_core(c);
            if (HALF_BEATS * (half + 1) >= packet_beats)
                break;
            push_load(c, load_offset(packet_beats, half, HALF_BYTES));
            wait_core(c);
            cycles(random_below(24));
            push(c, CMD_ADVANCE, 0);
            wait_core(c);
            half++;
        end
    endtask

    int walks_done = 0;

    task automatic walk_all(input int spread);
        int packet_beats [CORES] = '{70, 96, 40, 130, 65, 100, 64, 90, 129, 75, 33, 97, 66, 160, 80, 110};
        walks_done = 0;
        for (int c = 0; c < CORES; c++) begin
            automatic int core  = c;
            automatic int delay = random_below(spread) + 3 * c;
            fork
                begin
                    walk_core(core, packet_beats[core], delay);
                    walks_done++;
                end
            join_none
        end
        while (walks_done < CORES)
            cycles(1);
        wait_port_idle(64);
    endtask

    // LIMIT 1 keeps one request unanswered at a time, so every half after the
    // first starts with the port free and the ready low at the take
    task automatic run_busy_take();
        ring_write(REG_LIMIT, 32'd1);
        limit_expect = 1;
        ready_percent = 60;
        walk_all(40);
    endtask

    // The ready moves at random whether a request is on the port or not
    task automatic run_mixed_ready();
        ready_percent      = 50;
        idle_ready_percent = 50;
        answer_high        = 24;
        walk_all(200);
    endtask

    // ========================================================================
    // Checks at the end
    // ========================================================================

    task automatic final_checks(input int takes_needed, input int rr_needed);
        int expected;
        for (int c = 0; c < CORES; c++) begin
            if (cmd_queue[c].size() > 0 || load_expect[c].size() > 0)
                fail($sformatf("core %0d: %0d commands untaken and %0d loads unanswered",
                               c, cmd_queue[c].size(), load_expect[c].size()));
            if (!opened[c]) begin
                fail($sformatf("core %0d never opened", c));
                continue;
            end
            expected = (first_half[c] + 2 < halves[c]) ? first_half[c] + 2 : halves[c];
            if (halves_taken[c] != expected || credit_given[c] != expected)
                fail($sformatf("core %0d: %0d halves fetched on %0d credits, expected %0d at first half %0d",
                               c, halves_taken[c], credit_given[c], expected, first_half[c]));
            if (takes_low[c] < takes_needed)
                fail($sformatf("core %0d: %0d takes seen with pb_req_ready low, %0d needed",
                               c, takes_low[c], takes_needed));
        end
        if (outstanding != 0 || pb_req_valid !== 1'b0)
            fail($sformatf("%0d requests unanswered at the end", outstanding));
        if (rr_checked < rr_needed)
            fail($sformatf("%0d round-robin picks checked, %0d needed", rr_checked, rr_needed));
    endtask

    function automatic string takes_low_list();
        string list;
        list = "";
        for (int c = 0; c < CORES; c++)
            list = {list, $sformatf(" %0d", takes_low[c])};
        return list;
    endfunction

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test))
            test = "idle_take";
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
            period_ns = 0.833;
        for (int c = 0; c < CORES; c++) begin
            base[c]         = '0;
            length[c]       = 65535;
            beats[c]        = 0;
            halves[c]       = 0;
            first_half[c]   = 0;
            opened[c]       = 1'b0;
            credit_given[c] = 0;
            halves_taken[c] = 0;
            takes_low[c]    = 0;
        end
        for (int t = 0; t < 64; t++)
            slot_busy[t] = 1'b0;
        for (int t = 0; t < HISTORY; t++)
            ready_edge[t] = -1;
        build_check_masks();

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #3.7;
                forever #5.0 ring_clk = ~ring_clk;
            end
            begin
                repeat (MAX_CYCLES) @(posedge clk);
                $display("[edge %0d] watchdog: %s still running, %0d halves fetched", cycle, test, picks);
                fail($sformatf("watchdog: %s still running after %0d edges", test, MAX_CYCLES));
                finish_run();
            end
        join_none

        // Reset and quiet period
        cycles(16);
        ring_rst_n   = 1'b1;
        rst_n        = 1'b1;
        release_edge = cycle;
        checking     = 1'b1;
        cycles(QUIET + 40);
        idle_from = cycle;

        case (test)
            "idle_take": begin
                run_idle_take();
                final_checks(2, CORES);
            end
            "busy_take": begin
                run_busy_take();
                final_checks(1, 2 * CORES);
            end
            "mixed_ready": begin
                run_mixed_ready();
                final_checks(0, CORES);
            end
            default: fail($sformatf("unknown run %s", test));
        endcase

        $display("%s: %0d requests, %0d halves, %0d settled, %0d round-robin checks, %0d commands, %0d loads, %0d edges",
                 test, requests, picks, picks_settled, rr_checked, commands, loads_checked, cycle);
        $display("%s: takes with pb_req_ready low, cores 0 to 15:%s", test, takes_low_list());
        finish_run();
    end

endmodule
