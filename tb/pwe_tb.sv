// ============================================================================
// pwe_tb.sv: self-checking testbench of the engine top
// ============================================================================

`timescale 1ns/1ps

module pwe_tb;

    import pwe_tb_pkg::*;

    localparam int CMD_MAX    = 8192;
    localparam int EXP_MAX    = 8192;
    localparam int FLIP_MAX   = 2048;
    localparam int RING_MAX   = 4096;
    localparam int PACKET_MAX = 2048;
    localparam int BURST_MAX  = 1024;
    localparam int PHASES     = 256;

    // Rounds of OPENs that meet on one slice at the start of credit_burst
    localparam int MESSAGE_PHASES = 28;

    // Timed cases of reopen, as the case generator writes them. The OPEN
    // sweep runs two cycles past each end of the span from the write of A's
    // beat 1 to two cycles after its beat 63, so that an answer-to-write
    // depth two cycles off would still be covered.
    localparam int SWEEP_FIRST  = -66;
    localparam int SWEEP_LAST   = 4;
    localparam int PICK_FIRST   = 25;
    localparam int PICK_A_LOCAL = 1;
    localparam int PICK_B_STEP  = 3;

    // The ring node leaves reset after the two synchronizer stages, so the
    // first byte it serves is the one sampled at the third ring_clk edge
    // after ring_rst_n rises.
    localparam int RING_RESET_STAGES = 2;

    // A reset is asserted at the port and reaches the logic through the hub,
    // so ports may still move for this many edges after rst_n falls.
    localparam int CORE_ASSERT_EDGES = 4;
    localparam int RING_ASSERT_EDGES = 4;

    localparam int QUIET_CYCLES = 256;

    // A status read shows the core domain's bits of at most two transfers
    // (16 ring cycles) before it, plus a margin for the frame's own bytes.
    localparam int STATUS_STALE_RING = 18;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real    period_ns  = 1.0;
    logic   clk        = 1'b0;
    logic   ring_clk   = 1'b0;
    logic   rst_n      = 1'b0;
    logic   ring_rst_n = 1'b0;
    longint cycle      = 0;
    longint ring_cycle = 0;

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

    logic         scan_en   = 1'b0;
    logic         test_mode = 1'b0;
    logic [41:0]  scan_in   = '0;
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
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in),
        .scan_out            (scan_out)
    );

    // ========================================================================
    // Results
    // ========================================================================

    string test = "";
    string cases = "tests/cases/";
    int    errors = 0;
    int    errors_shown = 40;
    string first_error = "";

    task automatic fail(input string message);
        errors++;
        if (errors == 1)
            first_error = message;
        if (errors <= errors_shown)
            $display("[%0.1f ns] ERROR %s", $realtime, message);
    endtask

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in %s, first: %s", errors, test, first_error);
        $finish;
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // 64-bit command: core, phase, flags (bit 48 hold, bit 49 barrier, bit 50
    // error event), gap, command word
    logic [63:0]  cmd_mem  [CMD_MAX];
    // 160-bit expected load: core, phase, flags (bit 146 no window, bit 145
    // error event, bit 144 error), mask, data
    logic [159:0] exp_mem  [EXP_MAX];
    logic [15:0]  err_mem  [PHASES];
    // 108-bit flip: class, beat address, word, 72-bit mask
    logic [107:0] flip_mem [FLIP_MAX];
    // 32-bit ring byte: input, expected output, bits that are checked
    logic [31:0]  ring_mem [RING_MAX];

    logic [71:0]  flip_mask  [int];
    int           flip_class [int];

    int cmd_ptr [CORES];
    int cmd_end [CORES];
    int exp_ptr [CORES];
    int exp_end [CORES];

    // cores whose loads of poisoned beats raise error events in this run
    logic [15:0] poison_cores = '0;

    task automatic load_cases();
        string base;
        base = {cases, test};
        for (int i = 0; i < CMD_MAX; i++)
            cmd_mem[i] = '0;
        for (int i = 0; i < EXP_MAX; i++)
            exp_mem[i] = '0;
        for (int i = 0; i < FLIP_MAX; i++)
            flip_mem[i] = '0;
        for (int i = 0; i < PHASES; i++)
            err_mem[i] = '0;
        $readmemh({base, "_cmd.hex"}, cmd_mem);
        $readmemh({base, "_exp.hex"}, exp_mem);
        $readmemh({base, "_err.hex"}, err_mem);
        $readmemh({base, "_flip.hex"}, flip_mem);
        for (int c = 0; c < CORES; c++) begin
            cmd_ptr[c] = int'(cmd_mem[c][31:0]);
            cmd_end[c] = cmd_ptr[c] + int'(cmd_mem[16 + c][31:0]);
            exp_ptr[c] = int'(exp_mem[c][31:0]);
            exp_end[c] = exp_ptr[c] + int'(exp_mem[16 + c][31:0]);
            if ($isunknown(cmd_mem[c]) || cmd_end[c] > CMD_MAX || exp_end[c] > EXP_MAX || cmd_ptr[c] < 32)
                fail($sformatf("case files of %s unreadable", test));
        end
        if (cmd_end[CORES - 1] <= 32)
            fail($sformatf("no commands for run %s", test));
        for (int c = 0; c < CORES; c++)
            for (int i = exp_ptr[c]; i < exp_end[c] && i < EXP_MAX; i++)
                if (exp_mem[i][145] && exp_mem[i][144] && !exp_mem[i][146])
                    poison_cores[c] = 1'b1;
        for (int i = 1; i <= int'(flip_mem[0][31:0]); i++) begin
            int key;
            key = int'({flip_mem[i][103:80], flip_mem[i][74:72]});
            flip_mask[key]  = flip_mem[i][71:0];
            flip_class[key] = int'(flip_mem[i][105:104]);
        end
    endtask

    function automatic int phase_of_cmd(input int index);
        return int'(cmd_mem[index][59:52]);
    endfunction

    function automatic int phase_of_exp(input int index);
        return int'(exp_mem[index][155:148]);
    endfunction

    // ========================================================================
    // Run control
    // ========================================================================

    bit     checks_on     = 1'b0;
    int     phase_now     = -1;
    bit     flush_pending = 1'b0;
    int     flush_phase   = 0;
    longint core_fall     = -100;
    longint quiet_until   = 0;

    // packet buffer settings
    int     lat_min        = 16;
    int     lat_max        = 48;
    int     stall_pct      = 10;
    bit     ready_low      = 1'b0;
    bit     bogus_enable   = 1'b0;
    int     limit_expect   = 64;

    function automatic bit core_refusing();
        return !rst_n && (cycle - core_fall) > CORE_ASSERT_EDGES;
    endfunction

    function automatic bit core_asserting();
        return !rst_n && (cycle - core_fall) <= CORE_ASSERT_EDGES;
    endfunction

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    // ========================================================================
    // Packet buffer model
    // ========================================================================

    bit        out_valid [64];
    logic [23:0] out_addr [64];
    longint    out_due   [64];
    int        outstanding   = 0;
    int        max_out       = 0;
    int        next_tag      = 0;
    longint    req_total     = 0;
    longint    rsp_total     = 0;
    int        ecc_corrected_sent     = 0;
    int        ecc_uncorrectable_sent = 0;
    int        bogus_sent    = 0;
    bit        req_waiting   = 1'b0;
    logic [23:0] held_addr   = '0;
    logic [5:0]  held_tag    = '0;
    int        last_answer   = -1;
    int        req_count [int];
    longint    rsp_cycle [int];

    int        stale_tags [$];
    longint    stale_until = 0;

    // Directed answers: beats 1 to 63 of the packet at directed_base are held
    // until the run plans each one for a cycle of its own. They go ahead of
    // every other answer, so each leaves exactly at its cycle.
    localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;
    bit        directed_on = 1'b0;
    logic [23:0] directed_base = '0;
    int        directed_tag  [64];
    bit        directed_seen [64];
    bit        out_directed  [64];

    bit        burst_log = 1'b0;
    logic [23:0] burst_addr [BURST_MAX];
    longint    burst_when [BURST_MAX];
    int        burst_n = 0;

    // Handler view of the packets, for the address checks. An OPEN waits in
    // the command buffer behind one that executes, while the prefetcher may
    // still fetch for the one before, so three packets per core can be live.
    localparam int LIVE = 3;
    int        open_count [CORES];
    logic [23:0] open_addr [CORES][LIVE];
    int        open_beats [CORES][LIVE];
    bit        open_fetched [CORES][LIVE];
    bit        open_overlap [CORES][LIVE];
    int        open_previous [CORES][LIVE];
    longint    open_previous_cycle [CORES][LIVE];
    longint    open_cycle [CORES];
    int        length_reg [CORES];
    logic [23:0] packet_addr [PACKET_MAX];
    int        packet_beats [PACKET_MAX];
    int        packet_core [PACKET_MAX];
    int        packet_n = 0;

    // The first request of a packet shows that its OPEN has executed, which
    // must follow the write of the previous OPEN's first beat. That beat is
    // written 7 edges after its response at the earliest (input register,
    // two ECC stages, staging write, head read, fill and slice registers).
    int first_fetch_gap = 1000000;

    task automatic first_fetch(input int c, input int i, input int beat);
        int previous;
        int gap;
        open_fetched[c][i] = 1'b1;
        if (beat != 0 && !open_overlap[c][i])
            fail($sformatf("first request of core %0d's packet %06h is its beat %0d, not beat 0",
                           c, open_addr[c][i], beat));
        previous = open_previous[c][i];
        if (previous < 0)
            return;
        if (!rsp_cycle.exists(previous) || rsp_cycle[previous] <= open_previous_cycle[c][i])
            fail($sformatf("first request %06h of core %0d's packet, but its previous OPEN's first beat %06h has not been answered",
                           open_addr[c][i], c, previous));
        else begin
            gap = int'(cycle - rsp_cycle[previous]);
            if (gap < first_fetch_gap)
                first_fetch_gap = gap;
            if (gap < 8)
                fail($sformatf("first request %06h of core %0d's packet %0d cycles after the previous OPEN's first beat %06h reached the port, the OPEN cannot have waited for it",
                               open_addr[c][i], c, gap, previous));
        end
    endtask

    task automatic check_request_packet(input logic [23:0] addr);
        logic [23:0] offset;
        for (int c = 0; c < CORES; c++)
            for (int i = 0; i < LIVE && i < open_count[c]; i++) begin
                offset = addr - open_addr[c][i];
                if (int'(offset) < open_beats[c][i]) begin
                    if (!open_fetched[c][i])
                        first_fetch(c, i, int'(offset));
                    return;
                end
            end
        fail($sformatf("pb_req_addr %06h outside the live packets of every core", addr));
    endtask

    function automatic int core_of_addr(input logic [23:0] addr);
        logic [23:0] offset;
        for (int c = 0; c < CORES; c++)
            if (open_count[c] > 0) begin
                offset = addr - open_addr[c][0];
                if (int'(offset) < open_beats[c][0])
                    return c;
            end
        return -1;
    endfunction

    task automatic take_request();
        int tag;
        logic [23:0] addr;
        logic [23:0] beat;
        tag  = int'(pb_req_tag);
        addr = pb_req_addr;
        if (out_valid[tag])
            fail($sformatf("pb_req_tag %0d reused while outstanding", tag));
        if (tag != next_tag)
            fail($sformatf("pb_req_tag %0d out of order, expected %0d", tag, next_tag));
        next_tag = (tag + 1) % 64;
        check_request_packet(addr);
        out_valid[tag] = 1'b1;
        out_addr[tag]  = addr;
        out_due[tag]   = cycle + lat_min + ($urandom % (lat_max - lat_min + 1));
        out_directed[tag] = 1'b0;
        beat = addr - directed_base;
        if (directed_on && beat >= 1 && beat < 64) begin
            out_due[tag]       = HELD;
            out_directed[tag]  = 1'b1;
            directed_tag[beat] = tag;
            directed_seen[beat] = 1'b1;
        end
        outstanding++;
        if (outstanding > max_out)
            max_out = outstanding;
        if (outstanding > limit_expect)
            fail($sformatf("%0d reads outstanding, above the limit of %0d", outstanding, limit_expect));
        req_total++;
        if (req_count.exists(int'(addr)))
            req_count[int'(addr)] = req_count[int'(addr)] + 1;
        else
            req_count[int'(addr)] = 1;
        if (burst_log && burst_n < BURST_MAX) begin
            burst_addr[burst_n] = addr;
            burst_when[burst_n] = cycle;
            burst_n++;
        end
    endtask

    task automatic send_beat(input int tag, input logic [23:0] addr);
        logic [511:0] data;
        logic [63:0]  check;
        logic [63:0]  word;
        logic [7:0]   p;
        logic [71:0]  mask;
        int           key;
        int           corrected;
        int           uncorrectable;
        corrected = 0;
        uncorrectable = 0;
        for (int w = 0; w < 8; w++) begin
            word = beat_word(addr, 3'(w));
            p    = ecc_encode(word);
            key  = int'({addr, 3'(w)});
            if (flip_mask.exists(key)) begin
                mask = flip_mask[key];
                word = word ^ mask[63:0];
                p    = p ^ mask[71:64];
                if (flip_class[key] == 1)
                    corrected++;
                if (flip_class[key] == 2)
                    uncorrectable++;
            end
            data[64 * w +: 64] = word;
            check[8 * w +: 8]  = p;
        end
        if (uncorrectable > 0)
            ecc_uncorrectable_sent++;
        else if (corrected > 0)
            ecc_corrected_sent++;
        pb_rsp_valid <= 1'b1;
        pb_rsp_tag   <= 6'(tag);
        pb_rsp_data  <= data;
        pb_rsp_check <= check;
    endtask

    // Every word carries two flipped check bits, so a response that the
    // engine took in would show in ECC_UNCORRECTABLE.
    task automatic send_garbage(input int tag);
        logic [511:0] data;
        logic [63:0]  check;
        for (int w = 0; w < 8; w++) begin
            data[64 * w +: 64] = {$urandom, $urandom};
            check[8 * w +: 8]  = ecc_encode(data[64 * w +: 64]) ^ 8'h06;
        end
        pb_rsp_valid <= 1'b1;
        pb_rsp_tag   <= 6'(tag);
        pb_rsp_data  <= data;
        pb_rsp_check <= check;
        bogus_sent++;
    endtask

    task automatic packet_buffer_step();
        int     pick;
        longint best;
        int     tag;
        bit     sent;

        // request port
        if (checks_on && !core_asserting() && $isunknown(pb_req_valid))
            fail("pb_req_valid unknown");
        if (req_waiting && rst_n) begin
            if (pb_req_valid !== 1'b1 || pb_req_addr !== held_addr || pb_req_tag !== held_tag)
                fail($sformatf("request %06h tag %0d changed before pb_req_ready", held_addr, held_tag));
        end
        if (pb_req_valid === 1'b1 && checks_on) begin
            if (core_refusing())
                fail("pb_req_valid during core reset");
            else if (rst_n && cycle <= quiet_until)
                fail($sformatf("pb_req_valid %0d cycles after core reset, inside the quiet period",
                               QUIET_CYCLES - (quiet_until - cycle)));
        end
        if (pb_req_valid === 1'b1 && pb_req_ready && rst_n)
            take_request();
        req_waiting = rst_n && (pb_req_valid === 1'b1) && !pb_req_ready;
        held_addr   = pb_req_addr;
        held_tag    = pb_req_tag;

        // response port
        pick = -1;
        best = 0;
        for (int t = 0; t < 64; t++)
            if (out_valid[t] && out_due[t] <= cycle
                && (pick < 0 || (out_directed[t] && !out_directed[pick])
                    || (out_directed[t] == out_directed[pick] && out_due[t] < best))) begin
                pick = t;
                best = out_due[t];
            end
        sent = 1'b0;
        if (pick >= 0 && rst_n && out_directed[pick] && out_due[pick] != cycle)
            fail($sformatf("directed answer to tag %0d planned for cycle %0d sent at %0d",
                           pick, out_due[pick], cycle));
        if (pick >= 0 && rst_n) begin
            send_beat(pick, out_addr[pick]);
            rsp_cycle[int'(out_addr[pick])] = cycle + 1;
            out_valid[pick] = 1'b0;
            outstanding--;
            rsp_total++;
            last_answer = pick;
            sent = 1'b1;
        end else if (stale_tags.size() > 0 && cycle < stale_until && ($urandom % 24) == 0) begin
            send_garbage(stale_tags.pop_front());
            sent = 1'b1;
        end else if (bogus_enable && last_answer >= 0 && ($urandom % 2) == 0) begin
            // a second answer to the tag answered in the cycle before
            send_garbage(last_answer);
            sent = 1'b1;
            last_answer = -1;
        end else if (bogus_enable && ($urandom % 6) == 0) begin
            tag = (next_tag + 8 + ($urandom % 49)) % 64;
            if (!out_valid[tag]) begin
                send_garbage(tag);
                sent = 1'b1;
            end
        end
        if (!sent) begin
            pb_rsp_valid <= 1'b0;
            pb_rsp_tag   <= 6'($urandom);
            pb_rsp_data  <= {16{$urandom}};
            pb_rsp_check <= {2{$urandom}};
            last_answer = -1;
        end else if (pick < 0) begin
            last_answer = -1;
        end

        if (!rst_n || ready_low)
            pb_req_ready <= 1'b0;
        else
            pb_req_ready <= ($urandom % 100) >= stall_pct;
    endtask

    task automatic drop_outstanding();
        stale_tags.delete();
        for (int t = 0; t < 64; t++)
            if (out_valid[t]) begin
                stale_tags.push_back(t);
                out_valid[t] = 1'b0;
            end
        outstanding = 0;
        req_waiting = 1'b0;
        next_tag    = 0;
    endtask

    // ========================================================================
    // Handler drivers
    // ========================================================================

    int     gap_left   [CORES];
    int     hold_tokens [CORES];
    bit     released   [CORES];
    longint load_when  [CORES][64];
    int     load_head  [CORES];
    int     load_tail  [CORES];
    longint advance_when [CORES];
    logic [127:0] held_data [CORES];
    bit     held_known [CORES];
    longint loads_checked = 0;
    longint commands_taken = 0;

    longint first_done_cycle = -1;
    longint first_done_rsp   = 0;
    longint window_cycle     = -1;
    longint window_rsp       = 0;
    bit     measure          = 1'b0;

    // Last local core whose OPEN message each slice sent, 3 after reset
    int     message_last [4];
    longint open_before  [CORES];

    // ========================================================================
    // Error events
    // ========================================================================

    // The slices' sts_error pins reach this bench only from pwe_pin_tb, which
    // sets pins_on. Sign-off runs the bench alone, and a bench there must not
    // reach inside the design, so it checks the events through CORE_ERROR.
    logic [15:0] sts_pins = '0;
    bit          pins_on  = 1'b0;

    // pin samples of the last two edges, [0] the latest
    logic [1:0]  sts_history [CORES];
    int          events_due  [CORES];
    int          events_seen [CORES];
    int          pin_misses  [CORES];

    // Edges at which answered loads set the sticky bit, two before ld_valid
    // is sampled. A run of events holds one at every edge.
    longint      event_first    [CORES];
    longint      event_last     [CORES];
    longint      event_run_from [CORES];
    bit          event_possible [CORES];
    longint      answered_at    [CORES];
    longint      accepted_at    [CORES];

    // first accept after a core reset against the rise of cmd_ready
    bit          await_ready  [CORES];
    bit          await_accept [CORES];
    longint      ready_rise   [CORES];
    longint      first_accept [CORES];

    function automatic string load_kind(input logic [159:0] e);
        if (e[146])
            return "load without a window";
        if (e[144])
            return "poisoned load";
        if (e[145])
            return "wrapped load";
        return "clean load";
    endfunction

    function automatic string poison_note(input logic [15:0] differ);
        if (differ != 0 && (differ & ~poison_cores) == 0)
            return ", the bits that differ are of cores with error events of poisoned loads";
        return "";
    endfunction

    task automatic forget_events();
        for (int c = 0; c < CORES; c++) begin
            event_first[c]    = -1;
            event_possible[c] = 1'b0;
        end
    endtask

    task automatic note_event(input int c);
        longint edge_at;
        edge_at = cycle - 2;
        if (event_first[c] < 0)
            event_first[c] = edge_at;
        if (event_last[c] != edge_at - 1)
            event_run_from[c] = edge_at;
        event_last[c] = edge_at;
    endtask

    // Counts stop from the fall of rst_n until the reset has reached the
    // logic, so that the events of commands the reset drops are not counted.
    task automatic pins_step();
        bit stopped;
        stopped = !rst_n || (cycle - core_fall) <= CORE_ASSERT_EDGES;
        for (int c = 0; c < CORES; c++) begin
            if (pins_on && checks_on && !core_asserting() && $isunknown(sts_pins[c]))
                fail($sformatf("sts_error of core %0d unknown", c));
            if (pins_on && core_refusing() && sts_pins[c] === 1'b1)
                fail($sformatf("sts_error of core %0d high during core reset", c));
            if (stopped) begin
                events_due[c]  = 0;
                events_seen[c] = 0;
            end else if (sts_pins[c] === 1'b1) begin
                events_seen[c]++;
            end
            sts_history[c] = {sts_history[c][0], sts_pins[c] === 1'b1};
        end
    endtask

    task automatic check_event_counts();
        if (!pins_on)
            return;
        for (int c = 0; c < CORES; c++) begin
            if (pin_misses[c] > 1)
                fail($sformatf("sts_error of core %0d unlike the error event of %0d loads", c, pin_misses[c]));
            if (events_seen[c] != events_due[c])
                fail($sformatf("%0d error events at the sts_error pin of core %0d, %0d expected since its last reset",
                               events_seen[c], c, events_due[c]));
        end
    endtask

    task automatic reset_core_view(input int c);
        length_reg[c] = 65535;
        open_count[c] = 0;
        open_cycle[c] = 0;
        message_last[c / 4] = 3;
    endtask

    task automatic reset_handler_view();
        for (int c = 0; c < CORES; c++)
            reset_core_view(c);
    endtask

    task automatic answer(input int c);
        longint      accepted;
        logic [159:0] e;
        int          latency;
        bit          mismatch;
        if (load_head[c] == load_tail[c]) begin
            fail($sformatf("core%0d_ld_valid with no load outstanding", c));
            return;
        end
        accepted = load_when[c][load_head[c]];
        load_head[c] = (load_head[c] + 1) % 64;
        if (exp_ptr[c] >= exp_end[c]) begin
            fail($sformatf("core%0d_ld_valid beyond the expected loads", c));
            return;
        end
        e = exp_mem[exp_ptr[c]];
        latency = int'(cycle - accepted);
        if (latency < 4)
            fail($sformatf("core%0d load answered %0d cycles after acceptance", c, latency));
        if (e[146] && latency != 4)
            fail($sformatf("core%0d load without a window answered after %0d cycles, not 4", c, latency));
        mismatch = (ld_error[c] !== e[144]);
        for (int b = 0; b < 16; b++)
            if (e[128 + b] && ld_data[c][8 * b +: 8] !== e[8 * b +: 8])
                mismatch = 1'b1;
        if (mismatch)
            fail($sformatf("core%0d load %0d: ld_data %032h ld_error %b, expected %032h mask %04h ld_error %b",
                           c, exp_ptr[c] - int'(exp_mem[c][31:0]), ld_data[c], ld_error[c],
                           e[127:0], e[143:128], e[144]));
        // the first miss of each core is shown, the rest are counted
        if (pins_on && sts_history[c][1] !== e[145]) begin
            pin_misses[c]++;
            if (pin_misses[c] == 1)
                fail($sformatf("core%0d load %0d, %s: sts_error %b in the cycle after its execute edge, expected %b",
                               c, exp_ptr[c] - int'(exp_mem[c][31:0]), load_kind(e), sts_history[c][1], e[145]));
        end
        if (e[145])
            note_event(c);
        answered_at[c] = cycle;
        exp_ptr[c]++;
        loads_checked++;
        held_data[c]  = ld_data[c];
        held_known[c] = 1'b1;
    endtask

    task automatic open_seen(input int c, input logic [23:0] addr);
        int          beats;
        logic [23:0] offset;
        bit          overlap;
        beats = (length_reg[c] + 63) / 64;
        for (int i = LIVE - 1; i > 0; i--) begin
            open_addr[c][i]           = open_addr[c][i - 1];
            open_beats[c][i]          = open_beats[c][i - 1];
            open_fetched[c][i]        = open_fetched[c][i - 1];
            open_overlap[c][i]        = open_overlap[c][i - 1];
            open_previous[c][i]       = open_previous[c][i - 1];
            open_previous_cycle[c][i] = open_previous_cycle[c][i - 1];
        end

        // a packet opened again over its own beats gives no first request to time
        overlap = 1'b0;
        if (open_count[c] > 0) begin
            offset = addr - open_addr[c][1];
            overlap = int'(offset) < open_beats[c][1];
            offset = open_addr[c][1] - addr;
            overlap = overlap || int'(offset) < beats;
        end
        open_addr[c][0]           = addr;
        open_beats[c][0]          = beats;
        open_fetched[c][0]        = 1'b0;
        open_overlap[c][0]        = overlap;
        open_previous[c][0]       = (open_count[c] > 0 && !overlap) ? int'(open_addr[c][1]) : -1;
        open_previous_cycle[c][0] = open_cycle[c];
        if (open_count[c] < LIVE)
            open_count[c]++;
        open_cycle[c] = cycle;
        if (packet_n < PACKET_MAX) begin
            packet_addr[packet_n]  = addr;
            packet_beats[packet_n] = open_beats[c][0];
            packet_core[packet_n]  = c;
            packet_n++;
        end
    endtask

    task automatic accept(input int c);
        logic [31:0] word;
        word = cmd_mem[cmd_ptr[c]][31:0];
        if (cmd_mem[cmd_ptr[c]][50]) begin
            events_due[c]++;
            event_possible[c] = 1'b1;
        end
        accepted_at[c] = cycle;
        if (await_accept[c]) begin
            first_accept[c] = cycle;
            await_accept[c] = 1'b0;
        end
        case (word[31:30])
            CMD_LOAD: begin
                load_when[c][load_tail[c]] = cycle;
                load_tail[c] = (load_tail[c] + 1) % 64;
            end
            CMD_ADVANCE:
                advance_when[c] = cycle;
            CMD_OPEN:
                open_seen(c, word[23:0]);
            CMD_LENGTH:
                length_reg[c] = (word[15:0] == 16'd0) ? 1 : int'(word[15:0]);
        endcase
        commands_taken++;
        cmd_ptr[c]++;
        released[c] = 1'b0;
        gap_left[c] = (cmd_ptr[c] < cmd_end[c]) ? int'(cmd_mem[cmd_ptr[c]][47:32]) : 0;
    endtask

    task automatic flush(input int c, input int phase);
        while (cmd_ptr[c] < cmd_end[c] && phase_of_cmd(cmd_ptr[c]) <= phase)
            cmd_ptr[c]++;
        while (exp_ptr[c] < exp_end[c] && phase_of_exp(exp_ptr[c]) <= phase)
            exp_ptr[c]++;
        load_head[c] = load_tail[c];
        released[c] = 1'b0;
        hold_tokens[c] = 0;
        gap_left[c] = (cmd_ptr[c] < cmd_end[c]) ? int'(cmd_mem[cmd_ptr[c]][47:32]) : 0;
    endtask

    // A held command waits for a token from the run, a barrier for the
    // answers to every earlier load of its core. The gap counts from then.
    task automatic release_check(input int c);
        bit hold;
        bit barrier;
        if (released[c])
            return;
        hold    = cmd_mem[cmd_ptr[c]][48];
        barrier = cmd_mem[cmd_ptr[c]][49];
        if (hold && hold_tokens[c] == 0)
            return;
        if (barrier && load_head[c] != load_tail[c])
            return;
        if (hold)
            hold_tokens[c]--;
        released[c] = 1'b1;
    endtask

    function automatic bit core_held(input int c);
        return cmd_ptr[c] < cmd_end[c] && phase_of_cmd(cmd_ptr[c]) <= phase_now
            && !released[c] && cmd_mem[cmd_ptr[c]][48] && hold_tokens[c] == 0;
    endfunction

    // A core stops when it first sees cmd_ready low after a short reset,
    // because only the design knows the edge at which the reset arrives.
    bit stop_at_reset = 1'b0;
    int stop_phase = 0;
    bit reset_stopped [CORES];

    task automatic core_step(input int c, input bit flushed);
        bit accepted;
        bit stopped;

        if (checks_on && !core_asserting() && ($isunknown(cmd_ready[c]) || $isunknown(ld_valid[c])))
            fail($sformatf("core%0d_cmd_ready or core%0d_ld_valid unknown", c, c));

        if (ld_valid[c] === 1'b1 && checks_on) begin
            if (core_refusing())
                fail($sformatf("core%0d_ld_valid during core reset", c));
            else
                answer(c);
        end else if (ld_valid[c] === 1'b0 && checks_on && rst_n) begin
            // a load dropped by the reset may still load the data register
            if (cycle - core_fall <= CORE_ASSERT_EDGES + 2)
                held_known[c] = 1'b0;
            if (ld_error[c] !== 1'b0)
                fail($sformatf("core%0d_ld_error %b while core%0d_ld_valid is low", c, ld_error[c], c));
            if (held_known[c] && ld_data[c] !== held_data[c])
                fail($sformatf("core%0d_ld_data changed to %032h while core%0d_ld_valid is low, the last load returned %032h",
                               c, ld_data[c], c, held_data[c]));
        end
        if (!rst_n)
            held_known[c] = 1'b0;

        if (!rst_n) begin
            await_ready[c]  = 1'b1;
            await_accept[c] = 1'b0;
        end else if (await_ready[c] && (cycle - core_fall) > CORE_ASSERT_EDGES && cmd_ready[c] === 1'b1) begin
            ready_rise[c]   = cycle;
            await_ready[c]  = 1'b0;
            await_accept[c] = 1'b1;
        end

        stopped = flushed;
        if (stop_at_reset && !reset_stopped[c] && cmd_ready[c] === 1'b0) begin
            flush(c, stop_phase);
            reset_core_view(c);
            reset_stopped[c] = 1'b1;
            stopped = 1'b1;
        end

        accepted = !stopped && cmd_valid[c] && (cmd_ready[c] === 1'b1);
        if (accepted) begin
            if (core_refusing())
                fail($sformatf("core%0d command accepted during core reset", c));
            accept(c);
        end

        if (cmd_valid[c] && !accepted && !stopped)
            return;
        if (cmd_ptr[c] < cmd_end[c] && phase_of_cmd(cmd_ptr[c]) <= phase_now)
            release_check(c);
        if (cmd_ptr[c] < cmd_end[c] && phase_of_cmd(cmd_ptr[c]) <= phase_now && released[c]) begin
            if (gap_left[c] > 0) begin
                gap_left[c]--;
                cmd_valid[c] <= 1'b0;
                cmd_data[c]  <= $urandom;
            end else begin
                cmd_valid[c] <= 1'b1;
                cmd_data[c]  <= cmd_mem[cmd_ptr[c]][31:0];
            end
        end else begin
            cmd_valid[c] <= 1'b0;
            cmd_data[c]  <= $urandom;
        end
    endtask

    function automatic bit core_done(input int c, input int phase);
        if (cmd_ptr[c] < cmd_end[c] && phase_of_cmd(cmd_ptr[c]) <= phase)
            return 1'b0;
        if (cmd_valid[c] || load_head[c] != load_tail[c])
            return 1'b0;
        if (exp_ptr[c] < exp_end[c] && phase_of_exp(exp_ptr[c]) <= phase)
            return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit phase_done(input int phase);
        for (int c = 0; c < CORES; c++)
            if (!core_done(c, phase))
                return 1'b0;
        return 1'b1;
    endfunction

    // ========================================================================
    // Core clock domain
    // ========================================================================

    always @(posedge clk) begin
        bit flushed;
        cycle = cycle + 1;
        packet_buffer_step();
        flushed = flush_pending;
        if (flush_pending) begin
            for (int c = 0; c < CORES; c++)
                flush(c, flush_phase);
            reset_handler_view();
            phase_now = flush_phase + 1;
            flush_pending = 1'b0;
        end
        for (int c = 0; c < CORES; c++)
            core_step(c, flushed);
        pins_step();

        // fill bandwidth window
        if (measure) begin
            if (window_cycle < 0 && rsp_total >= 512) begin
                window_cycle = cycle;
                window_rsp   = rsp_total;
            end
            if (first_done_cycle < 0)
                for (int c = 0; c < CORES; c++)
                    if (cmd_ptr[c] >= cmd_end[c] && first_done_cycle < 0) begin
                        first_done_cycle = cycle;
                        first_done_rsp   = rsp_total;
                    end
        end
    end

    // ========================================================================
    // Ring driver and checker
    // ========================================================================

    int          ring_tx [$];
    logic [2:0]  ring_sync = '0;
    logic        ring_port_last = 1'b0;
    longint      ring_fall = -100;

    // node model
    int          node_position = 0;
    bit          node_ours     = 1'b0;
    bit          node_write    = 1'b0;
    logic [7:0]  node_address  = '0;
    logic [31:0] node_data     = '0;
    logic [31:0] node_read     = '0;
    bit          node_read_known = 1'b0;

    logic [31:0] reg_control = 32'd1;
    logic [31:0] reg_limit   = 32'd64;
    logic [31:0] reg_scratch = 32'd0;

    // expectation for ring_out at the next edge
    bit          exp_check   = 1'b0;
    logic [7:0]  exp_byte    = '0;
    logic [7:0]  exp_care    = '0;
    int          exp_lane    = -1;
    int          exp_stream  = -1;
    int          drive_stream = -1;

    logic [31:0] read_capture = '0;
    logic [31:0] read_values [256];
    logic [7:0]  read_addresses [256];
    int          reads_done   = 0;
    int          reads_pushed = 0;
    int          stream_checked = 0;
    longint      ring_frames_served = 0;

    function automatic logic [31:0] register_value(input logic [7:0] address, output bit known);
        known = 1'b1;
        case (address)
            REG_ID:      return ID_VALUE;
            REG_CONTROL: return reg_control;
            REG_LIMIT:   return reg_limit;
            REG_SCRATCH: return reg_scratch;
            REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_CORE_ERROR: begin
                known = 1'b0;
                return 32'd0;
            end
            default:     return 32'd0;
        endcase
    endfunction

    task automatic register_write(input logic [7:0] address, input logic [31:0] value);
        case (address)
            REG_CONTROL: reg_control = {31'd0, value[0]};
            REG_LIMIT:   reg_limit   = {25'd0, value[6:0]};
            REG_SCRATCH: reg_scratch = value;
            default: ;
        endcase
    endtask

    task automatic node_reset();
        node_position = 0;
        reg_control = 32'd1;
        reg_limit   = 32'd64;
        reg_scratch = 32'd0;
    endtask

    // Expected output for one input byte, one ring cycle later.
    task automatic node_step(input logic [7:0] byte_in, output logic [7:0] byte_out,
                             output logic [7:0] care, output int lane);
        int index;
        care = 8'hFF;
        lane = -1;
        if (node_position == 0) begin
            byte_out = byte_in;
            if (byte_in[7]) begin
                node_position = 1;
                node_write = byte_in[6];
                node_ours  = !byte_in[5] && byte_in[4:0] == 5'd0;
                node_data  = '0;
                if (!byte_in[5] && byte_in[4:0] != 5'd0)
                    byte_out = byte_in - 8'd1;
                else if (node_ours)
                    byte_out = byte_in | 8'h20;
            end
            return;
        end
        index = node_position;
        node_position = (node_position + 1) % 6;
        byte_out = byte_in;
        if (index == 1) begin
            node_address = byte_in;
            if (node_ours && !node_write)
                node_read = register_value(byte_in, node_read_known);
            return;
        end
        node_data[8 * (index - 2) +: 8] = byte_in;
        if (node_ours && node_write && index == 5) begin
            register_write(node_address, node_data);
            ring_frames_served++;
        end
        if (node_ours && !node_write) begin
            byte_out = node_read[8 * (index - 2) +: 8];
            care = node_read_known ? 8'hFF : 8'h00;
            lane = index - 2;
            if (index == 5)
                ring_frames_served++;
        end
    endtask

    always @(posedge ring_clk) begin
        bit         in_reset;
        bit         asserting;
        logic [7:0] byte_out;
        logic [7:0] care;
        int         lane;
        logic [31:0] entry;

        ring_cycle = ring_cycle + 1;
        if (!ring_rst_n && ring_port_last)
            ring_fall = ring_cycle;
        ring_port_last = ring_rst_n;
        in_reset  = !ring_sync[RING_RESET_STAGES - 1];
        asserting = !ring_rst_n && (ring_cycle - ring_fall) <= RING_ASSERT_EDGES;
        ring_sync = {ring_sync[1:0], ring_rst_n};

        // output of the byte sampled at the previous edge
        if (checks_on && $isunknown(ring_out) && !asserting)
            fail("ring_out unknown");
        if (exp_check) begin
            if ((ring_out & exp_care) !== (exp_byte & exp_care))
                fail($sformatf("ring_out %02h, expected %02h (care %02h)", ring_out, exp_byte, exp_care));
            if (exp_lane >= 0) begin
                read_capture[8 * exp_lane +: 8] = ring_out;
                if (exp_lane == 3) begin
                    read_values[reads_done % 256]    = read_capture;
                    read_addresses[reads_done % 256] = node_address;
                    reads_done++;
                end
            end
        end
        if (exp_stream >= 0) begin
            entry = ring_mem[exp_stream];
            if ((ring_out & entry[7:0]) !== (entry[15:8] & entry[7:0]))
                fail($sformatf("ring stream byte %0d: ring_out %02h, expected %02h (care %02h)",
                               exp_stream - 1, ring_out, entry[15:8], entry[7:0]));
            stream_checked++;
        end

        // byte sampled now
        exp_stream = -1;
        if (asserting) begin
            node_reset();
            exp_check = 1'b0;
            exp_lane  = -1;
        end else if (in_reset) begin
            node_reset();
            exp_check = checks_on;
            exp_byte  = 8'h00;
            exp_care  = 8'hFF;
            exp_lane  = -1;
        end else begin
            node_step(ring_in, byte_out, care, lane);
            exp_check  = checks_on;
            exp_byte   = byte_out;
            exp_care   = care;
            exp_lane   = lane;
            exp_stream = drive_stream;
        end

        // next byte
        if (ring_tx.size() > 0) begin
            int item;
            item = ring_tx.pop_front();
            ring_in <= 8'(item);
            drive_stream = (item >= 256) ? (item >> 8) : -1;
        end else begin
            ring_in <= 8'h00;
            drive_stream = -1;
        end
    end

    task automatic ring_frame(input bit write, input bit served, input int hop,
                              input logic [7:0] address, input logic [31:0] data);
        ring_tx.push_back(8'h80 | (int'(write) << 6) | (int'(served) << 5) | (hop & 31));
        ring_tx.push_back(address);
        for (int i = 0; i < 4; i++)
            ring_tx.push_back(int'(data[8 * i +: 8]));
    endtask

    task automatic ring_flush_wait();
        while (ring_tx.size() > 0)
            @(negedge ring_clk);
        ring_cycles(3);
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
        ring_frame(1'b1, 1'b0, 0, address, data);
        ring_flush_wait();
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
        int ticket;
        int waited;
        ticket = reads_pushed;
        reads_pushed++;
        ring_frame(1'b0, 1'b0, 0, address, $urandom);
        waited = 0;
        while (reads_done <= ticket && waited < 200) begin
            @(negedge ring_clk);
            waited++;
        end
        if (reads_done <= ticket) begin
            fail($sformatf("ring read of register %0d never came back", address));
            data = 'x;
        end else begin
            data = read_values[ticket % 256];
            if (read_addresses[ticket % 256] !== address)
                fail($sformatf("ring read of register %0d answered as register %0d", address,
                               read_addresses[ticket % 256]));
        end
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
        logic [31:0] seen;
        ring_read(address, seen);
        if (seen !== value)
            fail($sformatf("%s: register %0d reads %08h, expected %08h", what, address, seen, value));
    endtask

    // Status reaches the ring copy within two transfers of 8 ring cycles.
    task automatic status_settle();
        ring_cycles(40);
    endtask

    bit background_stop = 1'b0;
    bit background_busy = 1'b0;

    task automatic ring_background();
        logic [31:0] value;
        background_busy = 1'b1;
        while (!background_stop) begin
            case ($urandom % 4)
                0: ring_frame(1'b1, 1'b0, 0, REG_SCRATCH, $urandom);
                1: ring_frame(1'b0, 1'b0, 1 + ($urandom % 31), 8'($urandom), $urandom);
                2: ring_frame(1'b1, 1'b1, $urandom % 32, REG_SCRATCH, $urandom);
                default: begin
                    reads_pushed++;
                    ring_frame(1'b0, 1'b0, 0, ($urandom % 2) ? REG_SCRATCH : REG_ID, $urandom);
                end
            endcase
            while (ring_tx.size() > 0)
                @(negedge ring_clk);
            ring_cycles($urandom % 6);
        end
        background_busy = 1'b0;
    endtask

    task automatic stop_background();
        background_stop = 1'b1;
        while (background_busy)
            @(negedge ring_clk);
        background_stop = 1'b0;
        ring_cycles(4);
    endtask

    // ========================================================================
    // Procedures shared by the runs
    // ========================================================================

    task automatic report_waiting(input int phase);
        for (int c = 0; c < CORES; c++)
            if (!core_done(c, phase))
                $display("  core %0d: command %0d of %0d, load %0d of %0d, %0d loads outstanding, cmd_ready %b",
                         c, cmd_ptr[c] - int'(cmd_mem[c][31:0]), int'(cmd_mem[16 + c][31:0]),
                         exp_ptr[c] - int'(exp_mem[c][31:0]), int'(exp_mem[16 + c][31:0]),
                         (load_tail[c] - load_head[c] + 64) % 64, cmd_ready[c]);
        $display("  %0d reads outstanding, next tag %0d", outstanding, next_tag);
    endtask

    task automatic run_phase(input int phase, input int budget);
        int waited;
        phase_now = phase;
        waited = 0;
        while (!phase_done(phase) && waited < budget) begin
            @(negedge clk);
            waited++;
        end
        if (!phase_done(phase)) begin
            fail($sformatf("phase %0d of %s not finished after %0d cycles", phase, test, budget));
            report_waiting(phase);
            finish_run();
        end
    endtask

    task automatic drain(input int idle);
        int still;
        int waited;
        still = 0;
        waited = 0;
        while (still < idle && waited < 20000) begin
            @(negedge clk);
            waited++;
            if (outstanding == 0 && pb_req_valid !== 1'b1)
                still++;
            else
                still = 0;
        end
        if (still < idle)
            fail("packet buffer requests never drained");
    endtask

    function automatic logic [15:0] errors_through(input int phase);
        logic [15:0] mask;
        mask = '0;
        for (int p = 0; p <= phase; p++)
            mask = mask | err_mem[p];
        return mask;
    endfunction

    task automatic check_core_error(input logic [15:0] expected, input string what);
        logic [31:0] seen;
        status_settle();
        ring_read(REG_CORE_ERROR, seen);
        if (seen !== {16'd0, expected})
            fail($sformatf("%s: register %0d reads %08h, expected %08h%s", what, REG_CORE_ERROR, seen,
                           {16'd0, expected}, poison_note(seen[15:0] ^ expected)));
    endtask

    function automatic longint status_stale_cycles();
        return longint'(real'(STATUS_STALE_RING) * 10.0 / period_ns);
    endfunction

    // Bits of answered events older than settled_before must show, and no
    // bit may show whose core has not accepted a command with an event.
    task automatic expect_error_bounds(input longint settled_before, input string what);
        logic [31:0] seen;
        logic [15:0] least;
        logic [15:0] most;
        least = '0;
        most  = '0;
        for (int c = 0; c < CORES; c++) begin
            least[c] = event_first[c] >= 0 && event_first[c] < settled_before;
            most[c]  = event_first[c] >= 0 || event_possible[c];
        end
        ring_read(REG_CORE_ERROR, seen);
        if ($isunknown(seen) || seen[31:16] != 16'd0 || (seen[15:0] & ~most) != 0 || (least & ~seen[15:0]) != 0)
            fail($sformatf("%s: register %0d reads %08h, expected at least %04h and at most %04h%s", what,
                           REG_CORE_ERROR, seen, least, most,
                           poison_note((seen[15:0] & ~most) | (least & ~seen[15:0]))));
    endtask

    // Each listed core must take its first command after a reset at the
    // first edge at which cmd_ready is high.
    task automatic check_first_accept(input logic [15:0] cores_checked, input string what);
        for (int c = 0; c < CORES; c++)
            if (cores_checked[c] && (await_ready[c] || await_accept[c] || first_accept[c] != ready_rise[c]))
                fail($sformatf("%s: core %0d took its first command at cycle %0d, cmd_ready rose at %0d",
                               what, c, first_accept[c], ready_rise[c]));
    endtask

    task automatic check_ecc_counters(input string what);
        status_settle();
        expect_register(REG_ECC_CORRECTED, ecc_corrected_sent, what);
        expect_register(REG_ECC_UNCORRECTABLE, ecc_uncorrectable_sent, what);
    endtask

    task automatic clear_core_error();
        ring_write(REG_CORE_ERROR, 32'hFFFF);
        ring_cycles(40);
    endtask

    task automatic set_packet_buffer(input int low, input int high, input int stall);
        lat_min   = low;
        lat_max   = high;
        stall_pct = stall;
    endtask

    // Settings are in force in the core domain 16 ring cycles after the frame.
    task automatic setting(input logic [7:0] address, input logic [31:0] value);
        ring_write(address, value);
        ring_cycles(18);
    endtask

    task automatic start_up();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        core_fall  = cycle;
        cycles(20);
        ring_cycles(6);
        checks_on = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        quiet_until = cycle + QUIET_CYCLES;
        ring_cycles(4);
    endtask

    task automatic check_loads_consumed();
        for (int c = 0; c < CORES; c++) begin
            if (exp_ptr[c] != exp_end[c])
                fail($sformatf("core %0d: %0d expected loads never answered", c, exp_end[c] - exp_ptr[c]));
            if (cmd_ptr[c] != cmd_end[c])
                fail($sformatf("core %0d: %0d commands never accepted", c, cmd_end[c] - cmd_ptr[c]));
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_workload();
        real gbps;
        set_packet_buffer(16, 48, 6);
        fork
            ring_background();
        join_none
        measure = 1'b1;
        run_phase(0, 60000);
        measure = 1'b0;
        stop_background();
        drain(64);
        if (window_cycle < 0 || first_done_cycle <= window_cycle) begin
            fail("no steady window for the fill bandwidth");
        end else begin
            gbps = real'(first_done_rsp - window_rsp) * 64.0
                 / (real'(first_done_cycle - window_cycle) * period_ns);
            $display("fill window: %0d beats in %0d cycles", first_done_rsp - window_rsp,
                     first_done_cycle - window_cycle);
            $display("FIGURE fill_gbps %0.2f", gbps);
            if (gbps < 50.0)
                fail($sformatf("fill bandwidth %0.2f GB/s below 50", gbps));
        end
        check_core_error(errors_through(0), "workload error bits");
        check_ecc_counters("workload ECC counters");
    endtask

    task automatic run_short();
        int expected_requests;
        set_packet_buffer(16, 48, 20);
        run_phase(0, 40000);
        drain(64);
        expected_requests = 0;
        for (int i = 0; i < packet_n; i++) begin
            expected_requests += packet_beats[i];
            for (int k = 0; k < packet_beats[i]; k++) begin
                int addr;
                addr = int'(packet_addr[i] + 24'(k));
                if (!req_count.exists(addr) || req_count[addr] != 1)
                    fail($sformatf("beat %06h of the %0d-beat packet at %06h requested %0d times",
                                   addr, packet_beats[i], packet_addr[i],
                                   req_count.exists(addr) ? req_count[addr] : 0));
            end
        end
        if (req_total != expected_requests)
            fail($sformatf("%0d requests for %0d packet beats", req_total, expected_requests));
        $display("short: %0d packets, %0d requests", packet_n, req_total);
        check_core_error(errors_through(0), "short error bits");
        check_ecc_counters("short ECC counters");
    endtask

    task automatic run_long();
        set_packet_buffer(16, 48, 10);
        run_phase(0, 60000);
        drain(64);
        check_core_error(errors_through(0), "long error bits");
        check_ecc_counters("long ECC counters");
    endtask

    task automatic check_burst(input int round);
        int order [CORES];
        int core;
        int expected;
        bit seen [CORES];
        for (int c = 0; c < CORES; c++) begin
            seen[c] = 1'b0;
            if (advance_when[c] != advance_when[0])
                fail($sformatf("ADVANCE of core %0d accepted at cycle %0d, core 0 at %0d",
                               c, advance_when[c], advance_when[0]));
        end
        if (burst_n != 32 * CORES) begin
            fail($sformatf("credit burst %0d: %0d refill requests, expected %0d", round, burst_n, 32 * CORES));
            return;
        end
        for (int g = 0; g < CORES; g++) begin
            core = core_of_addr(burst_addr[32 * g]);
            order[g] = core;
            if (core < 0) begin
                fail($sformatf("credit burst %0d: request %06h of no core", round, burst_addr[32 * g]));
                return;
            end
            if (seen[core])
                fail($sformatf("credit burst %0d: core %0d refilled twice", round, core));
            seen[core] = 1'b1;
            if (g > 0 && core != (order[g - 1] + 1) % CORES)
                fail($sformatf("credit burst %0d: core %0d refilled after core %0d, not in round-robin order",
                               round, core, order[g - 1]));
            for (int k = 0; k < 32; k++)
                if (burst_addr[32 * g + k] !== open_addr[core][0] + 24'(32 * (round + 2) + k))
                    fail($sformatf("credit burst %0d: refill request %0d of core %0d at %06h, expected %06h",
                                   round, k, core, burst_addr[32 * g + k],
                                   open_addr[core][0] + 24'(32 * (round + 2) + k)));
        end
        $display("credit burst %0d: first refill request %0d cycles after the ADVANCE, all %0d in %0d cycles, cores from %0d",
                 round, burst_when[0] - advance_when[0], burst_n,
                 burst_when[burst_n - 1] - burst_when[0] + 1, order[0]);
    endtask

    // The OPENs of one phase execute in one cycle on cores of one slice, and
    // each packet has one beat. The messages then reach the scheduler one per
    // cycle and are fetched in the order that they leave the slice, which
    // must be round robin after the slice's last message. A scheduler that
    // took several at once would pick them in the same order.
    task automatic check_message_order(input int phase);
        int     slice;
        int     members;
        longint when;
        int     expected [4];
        int     count;
        int     order [4];
        int     seen;
        int     core;
        int     previous;
        bit     known;
        slice = -1;
        members = 0;
        when = -1;
        for (int c = 0; c < CORES; c++)
            if (open_cycle[c] != open_before[c]) begin
                if (slice >= 0 && c / 4 != slice)
                    fail($sformatf("message order phase %0d: OPENs on slices %0d and %0d", phase, slice, c / 4));
                if (when >= 0 && open_cycle[c] != when)
                    fail($sformatf("message order phase %0d: OPEN of core %0d accepted at cycle %0d, not %0d",
                                   phase, c, open_cycle[c], when));
                slice = c / 4;
                when = open_cycle[c];
                members = members | (1 << (c % 4));
            end
        if (slice < 0) begin
            fail($sformatf("message order phase %0d: no OPEN", phase));
            return;
        end

        count = 0;
        previous = message_last[slice];
        for (int step = 1; step <= 4; step++) begin
            int local_core;
            local_core = (message_last[slice] + step) % 4;
            if (members[local_core])
                expected[count++] = 4 * slice + local_core;
        end
        message_last[slice] = expected[count - 1] % 4;

        seen = 0;
        for (int i = 0; i < burst_n; i++) begin
            core = core_of_addr(burst_addr[i]);
            known = 1'b0;
            for (int k = 0; k < seen; k++)
                if (order[k] == core)
                    known = 1'b1;
            if (core < 0 || core / 4 != slice)
                fail($sformatf("message order phase %0d: request %06h of no core of slice %0d",
                               phase, burst_addr[i], slice));
            else if (!known && seen < 4)
                order[seen++] = core;
        end
        if (seen != count)
            fail($sformatf("message order phase %0d: %0d cores fetched, %0d opened", phase, seen, count));
        for (int k = 0; k < count && k < seen; k++)
            if (order[k] != expected[k]) begin
                fail($sformatf("message order phase %0d: core %0d fetched as packet %0d, expected core %0d (slice %0d, last message from local core %0d before)",
                               phase, order[k], k, expected[k], slice, previous));
                break;
            end
    endtask

    task automatic run_credit_burst();
        set_packet_buffer(16, 48, 0);

        // message order, from reset on
        for (int phase = 0; phase < MESSAGE_PHASES; phase++) begin
            for (int c = 0; c < CORES; c++)
                open_before[c] = open_cycle[c];
            burst_n = 0;
            burst_log = 1'b1;
            run_phase(phase, 2000);
            drain(16);
            burst_log = 1'b0;
            check_message_order(phase);
        end
        $display("credit_burst: OPEN message order checked in %0d rounds", MESSAGE_PHASES);

        run_phase(MESSAGE_PHASES, 20000);
        drain(64);
        for (int round = 0; round < 2; round++) begin
            burst_n = 0;
            burst_log = 1'b1;
            run_phase(MESSAGE_PHASES + 1 + 2 * round, 100);
            run_phase(MESSAGE_PHASES + 2 + 2 * round, 20000);
            drain(64);
            burst_log = 1'b0;
            check_burst(round);
        end
        check_core_error(errors_through(MESSAGE_PHASES + 4), "credit_burst error bits");
        check_ecc_counters("credit_burst ECC counters");
    endtask

    task automatic run_core_reset();
        logic [31:0] seen;
        set_packet_buffer(16, 48, 10);
        setting(REG_LIMIT, 8);
        limit_expect = 8;
        fork
            ring_background();
        join_none
        phase_now = 0;
        cycles(1500);
        if (phase_done(0))
            fail("core_reset: traffic finished before the reset");
        if (max_out != 8)
            fail($sformatf("core_reset: %0d reads outstanding at most before the reset, limit 8", max_out));

        // Core reset alone, in mid-traffic. The ring copy of CORE_ERROR holds
        // the last transfer before the reset while the reset lasts.
        rst_n = 1'b0;
        core_fall = cycle;
        drop_outstanding();
        stale_until = cycle + 1000;
        cycles(12);
        flush_phase = 0;
        flush_pending = 1'b1;
        cycles(12);
        expect_error_bounds(core_fall - status_stale_cycles(), "core_reset error bits during the reset, with poisoned loads before it");
        forget_events();
        ecc_corrected_sent = 0;
        ecc_uncorrectable_sent = 0;
        max_out = 0;
        rst_n = 1'b1;
        stale_until = cycle + QUIET_CYCLES - 16;
        quiet_until = cycle + QUIET_CYCLES;

        run_phase(1, 40000);
        drain(64);
        check_first_accept(16'hFFFF, "core_reset, first commands after the reset");
        stop_background();
        if (bogus_sent == 0)
            fail("core_reset: no stale response was sent");
        if (max_out != 8)
            fail($sformatf("core_reset: %0d reads outstanding at most after the reset, limit 8", max_out));
        expect_register(REG_LIMIT, 8, "core_reset limit");
        check_core_error(err_mem[1], "core_reset error bits after reset");
        check_ecc_counters("core_reset ECC counters after reset");

        // One-cycle reset while every core raises an error event in every
        // cycle. The commands of the next phase wait behind, for the first
        // cycle after the reset.
        phase_now = 2;
        cycles(30);
        if (phase_done(2))
            fail("core_reset: wrapped loads finished before the one-cycle reset");
        for (int c = 0; c < CORES; c++)
            reset_stopped[c] = 1'b0;
        stop_phase = 2;
        stop_at_reset = 1'b1;
        phase_now = 3;
        rst_n = 1'b0;
        core_fall = cycle;
        drop_outstanding();
        cycles(1);
        rst_n = 1'b1;
        quiet_until = cycle + QUIET_CYCLES;
        ecc_corrected_sent = 0;
        ecc_uncorrectable_sent = 0;
        begin
            int waited;
            int stopped_count;
            waited = 0;
            stopped_count = 0;
            while (stopped_count < CORES && waited < 20) begin
                cycles(1);
                waited++;
                stopped_count = 0;
                for (int c = 0; c < CORES; c++)
                    stopped_count += int'(reset_stopped[c]);
            end
            if (stopped_count < CORES)
                fail($sformatf("core_reset: cmd_ready fell on %0d cores for the one-cycle reset", stopped_count));
        end
        stop_at_reset = 1'b0;
        forget_events();
        run_phase(3, 40000);
        drain(64);
        check_first_accept(16'hAAAA, "core_reset, loads without a window in the first cycle after the one-cycle reset");
        check_core_error(err_mem[3], "core_reset error bits after the one-cycle reset");
        check_ecc_counters("core_reset ECC counters after the one-cycle reset");

        // core reset between a poisoned load's execute edge and its return
        begin
            int progress;
            int last_progress;
            int dropped;
            last_progress = 0;
            dropped = 0;
            for (int trial = 0; trial < 4; trial++) begin
                reset_trial(4 + trial, trial - 1, progress);
                if (progress < last_progress)
                    fail($sformatf("core reset after a poisoned load: the trial with rst_n %0d edges after the release got further than the next",
                                   trial - 2));
                last_progress = progress;
                dropped += int'(progress == 1);
            end
            if (dropped == 0)
                fail($sformatf("core reset after a poisoned load: no trial dropped the return of a load that %s",
                               pins_on ? "had raised its error event" : "had been accepted"));
        end
    endtask

    // The held load is released after edge K, so it is accepted at K + 2
    // and executes at K + 3. rst_n falls after edge K + lead and the logic
    // follows at K + lead + 4. Progress is 0 when the load never executed,
    // 1 when it executed and its return was dropped, 2 when it returned.
    // Without the pins 0 and 1 look the same and give 1.
    task automatic reset_trial(input int phase, input int lead, output int progress);
        int     c;
        int     waited;
        int     pulses;
        string  outcome;
        longint token_at;
        longint pulse_at;
        longint answered;
        longint accepted;
        logic [23:0] packet;

        phase_now = phase;
        c = -1;
        for (int k = 0; k < CORES; k++)
            if (phase_left(k))
                c = k;
        progress = 0;
        if (c < 0) begin
            fail($sformatf("core reset after a poisoned load: no core has commands in phase %0d", phase));
            return;
        end

        // the window holds both beats, and nothing is in flight
        wait_core_idle(c, "core reset after a poisoned load");
        packet = open_addr[c][0];
        waited = 0;
        while (!(rsp_cycle.exists(int'(packet)) && rsp_cycle.exists(int'(packet + 24'd1))) && waited < 2000) begin
            cycles(1);
            waited++;
        end
        drain(16);

        answered = answered_at[c];
        accepted = accepted_at[c];
        if (lead < 0) begin
            rst_n = 1'b0;
            core_fall = cycle;
            cycles(-lead);
        end
        token_at = cycle;
        hold_tokens[c]++;
        if (lead >= 0) begin
            cycles(lead);
            rst_n = 1'b0;
            core_fall = cycle;
        end
        drop_outstanding();

        pulses = 0;
        pulse_at = -1;
        while (cycle < token_at + 10) begin
            cycles(1);
            if (sts_history[c][0]) begin
                pulses++;
                pulse_at = cycle;
            end
        end
        cycles(14);
        flush_phase = phase;
        flush_pending = 1'b1;
        cycles(2);
        ecc_corrected_sent = 0;
        ecc_uncorrectable_sent = 0;
        forget_events();
        rst_n = 1'b1;
        quiet_until = cycle + QUIET_CYCLES;

        if (accepted_at[c] == accepted) begin
            fail($sformatf("core reset after a poisoned load: core %0d never took the load, rst_n %0d edges after its release",
                           c, lead));
            return;
        end
        if (accepted_at[c] != token_at + 2)
            fail($sformatf("core reset after a poisoned load: core %0d took the load at cycle %0d, planned %0d",
                           c, accepted_at[c], token_at + 2));
        if (pins_on && (pulses > 1 || (pulses == 1 && pulse_at != accepted_at[c] + 2)))
            fail($sformatf("core reset after a poisoned load: core %0d's sts_error high in %0d cycles, the last at %0d, expected once at %0d",
                           c, pulses, pulse_at, accepted_at[c] + 2));
        outcome = "the load never executed";
        if (answered_at[c] != answered) begin
            progress = 2;
            outcome = "the load returned";
        end else if (pulses > 0 || !pins_on) begin
            progress = 1;
            outcome = pins_on ? "the load raised its event and its return was dropped" : "the return was dropped";
        end
        $display("core_reset: rst_n %0d edges after the release of core %0d's poisoned load, %s", lead, c, outcome);
        check_core_error(16'h0000, "core reset after a poisoned load: error bits after the reset");
    endtask

    task automatic run_ring_reset();
        longint requests_before;
        longint ring_reset_from;
        longint ring_reset_to;
        logic [15:0] held;
        logic [31:0] seen;
        set_packet_buffer(16, 48, 10);
        setting(REG_LIMIT, 2);
        limit_expect = 2;
        ring_write(REG_SCRATCH, 32'hC0FF_EE11);
        run_phase(0, 4000);
        phase_now = 1;
        cycles(1500);
        if (max_out != 2)
            fail($sformatf("ring_reset: %0d reads outstanding at most, limit 2", max_out));
        setting(REG_CONTROL, 0);
        cycles(40);
        requests_before = req_total;
        cycles(1000);
        if (req_total != requests_before)
            fail($sformatf("ring_reset: %0d requests with ENABLE off", req_total - requests_before));
        if (phase_done(1))
            fail("ring_reset: no demand left while ENABLE was off");
        status_settle();
        expect_error_bounds(cycle - status_stale_cycles(), "ring_reset error bits before the ring reset, with poisoned loads");
        check_ecc_counters("ring_reset ECC counters before the ring reset");

        // Ring reset alone, with frames on the ring. The cores that hold a
        // poisoned load take it during the reset and take the next one in
        // the first cycle after the node leaves reset.
        held = '0;
        for (int c = 0; c < CORES; c++)
            held[c] = core_held(c);
        if (held == 0)
            fail("ring_reset: no core holds a poisoned load for the ring reset");
        fork
            ring_background();
        join_none
        ring_cycles(25);
        ring_rst_n = 1'b0;
        ring_reset_from = cycle;
        for (int c = 0; c < CORES; c++)
            if (held[c])
                hold_tokens[c]++;
        ring_cycles(8);
        stop_background();
        ring_tx.delete();
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_reset_to = cycle;
        requests_before = req_total;
        max_out = 0;
        limit_expect = 64;
        for (int c = 0; c < CORES; c++)
            if (held[c] && (answered_at[c] <= ring_reset_from || answered_at[c] > ring_reset_to))
                fail($sformatf("ring reset with poisoned loads: core %0d's poisoned load returned at cycle %0d, the ring reset lasted from %0d to %0d",
                               c, answered_at[c], ring_reset_from, ring_reset_to));

        // first frame and poisoned loads in the first cycle after the node leaves reset
        repeat (RING_RESET_STAGES - 1)
            @(negedge ring_clk);
        for (int c = 0; c < CORES; c++)
            if (held[c])
                hold_tokens[c]++;
        reads_pushed = reads_done;
        expect_register(REG_CONTROL, 1, "ring_reset first frame after reset, CONTROL");
        expect_register(REG_LIMIT, 64, "ring_reset LIMIT after reset");
        expect_register(REG_SCRATCH, 0, "ring_reset SCRATCH after reset");
        expect_register(REG_ID, ID_VALUE, "ring_reset ID after reset");
        expect_error_bounds(cycle - status_stale_cycles(), "ring_reset error bits after the ring reset, with poisoned loads across it");
        if (req_total == requests_before)
            fail("ring_reset: no request within 8 ring cycles of settings after the ring reset");
        run_phase(1, 60000);
        drain(64);
        if (max_out <= 2)
            fail($sformatf("ring_reset: limit of 64 not restored, %0d reads outstanding at most", max_out));
        check_core_error(errors_through(1), "ring_reset error bits");
        check_ecc_counters("ring_reset ECC counters");
    endtask

    task automatic run_ecc();
        set_packet_buffer(16, 48, 10);
        run_phase(0, 40000);
        drain(64);
        if (ecc_corrected_sent == 0 || ecc_uncorrectable_sent == 0)
            fail("ecc: no corrected or no uncorrectable beat was sent");
        $display("ecc: %0d corrected and %0d uncorrectable beats sent", ecc_corrected_sent,
                 ecc_uncorrectable_sent);
        check_ecc_counters("ecc counters");
        ring_write(REG_CLEAR, 32'h0000_0001);
        ring_cycles(40);
        ecc_corrected_sent = 0;
        ecc_uncorrectable_sent = 0;
        check_ecc_counters("ecc counters after CLEAR");
        check_core_error(errors_through(0), "ecc error bits");

        // loads that meet poisoned beats in each way
        run_phase(1, 40000);
        drain(64);
        check_core_error(errors_through(1), "ecc error bits of poisoned loads");
        clear_core_error();
        check_core_error(16'h0000, "ecc error bits after the clear");

        clear_at_events();
        check_ecc_counters("ecc counters of the poisoned loads");
    endtask

    // Local cores 0 and 2 of each slice load a poisoned beat at every edge
    // from before CORE_ERROR is written until the clear is in force, so one
    // of their events falls at the clear's edge and the bit must stay set.
    // Core 1 raises its event before the write and core 3 none.
    task automatic clear_at_events();
        longint clear_start;
        longint clear_done;
        logic [15:0] expected;
        logic [15:0] running;
        phase_now = 2;
        cycles(20);
        clear_start = cycle;
        ring_write(REG_CORE_ERROR, 32'hFFFF);
        ring_cycles(18);
        clear_done = cycle;
        running = '0;
        for (int c = 0; c < CORES; c++)
            running[c] = phase_left(c) || load_head[c] != load_tail[c];
        run_phase(2, 20000);
        drain(16);

        expected = '0;
        for (int c = 0; c < CORES; c++) begin
            if (event_last[c] > clear_done) begin
                expected[c] = 1'b1;
                if (!running[c] || event_run_from[c] > clear_start)
                    fail($sformatf("CORE_ERROR clear at poisoned loads' error events: core %0d's events from cycle %0d, not at every edge from %0d to %0d",
                                   c, event_run_from[c], clear_start, clear_done));
            end else if (event_last[c] >= clear_start) begin
                fail($sformatf("CORE_ERROR clear at poisoned loads' error events: core %0d's last event at cycle %0d, inside the clear's span %0d to %0d",
                               c, event_last[c], clear_start, clear_done));
            end
        end
        if (expected == 0)
            fail("CORE_ERROR clear at poisoned loads' error events: no core raised events across the clear");
        $display("ecc: CORE_ERROR cleared from cycle %0d to %0d, events at every edge on cores %04h", clear_start,
                 clear_done, expected);
        check_core_error(expected, "CORE_ERROR clear at poisoned loads' error events");
    endtask

    // ------------------------------------------------------------------------
    // Timed cases of reopen
    // ------------------------------------------------------------------------

    function automatic bit core_idle(input int c);
        if (cmd_valid[c] || load_head[c] != load_tail[c])
            return 1'b0;
        return cmd_ptr[c] >= cmd_end[c] || phase_of_cmd(cmd_ptr[c]) > phase_now || core_held(c);
    endfunction

    function automatic bit phase_left(input int c);
        return cmd_ptr[c] < cmd_end[c] && phase_of_cmd(cmd_ptr[c]) <= phase_now;
    endfunction

    task automatic wait_core_idle(input int c, input string what);
        int waited;
        waited = 0;
        while (!core_idle(c) && waited < 5000) begin
            cycles(1);
            waited++;
        end
        if (!core_idle(c)) begin
            fail($sformatf("%s: core %0d not idle after %0d cycles", what, c, waited));
            report_waiting(phase_now);
            finish_run();
        end
    endtask

    // A packet buffer answer sampled at edge R is written into the window of
    // a slice 0 or 1 core at edge R + 7: input register, two ECC stages, the
    // staging write, the head read, fill output and slice fill registers.
    // Slices 2 and 3 write one edge later, behind ST2.
    function automatic int answer_to_write(input int c);
        return (c / 4 < 2) ? 7 : 8;
    endfunction

    // OPEN B executes at the edge written + offset, where written is the
    // window write of A's last beat, beat 63. Beats 1 to 63 of A are held
    // until OPEN A's requests are all out and beat 0 is written, and then
    // answered one per cycle in order.
    task automatic fill_edge_trial(input int c, input int offset);
        longint opened;
        longint plan;
        longint written;
        longint token_at;
        int     waited;
        bit     ready;
        logic [23:0] packet;

        for (int beat = 0; beat < 64; beat++)
            directed_seen[beat] = 1'b0;
        directed_on = 1'b0;
        opened = open_cycle[c];
        hold_tokens[c]++;
        waited = 0;
        while (open_cycle[c] == opened && waited < 100) begin
            cycles(1);
            waited++;
        end
        packet = open_addr[c][0];
        directed_base = packet;
        directed_on = 1'b1;

        ready = 1'b0;
        waited = 0;
        while (!ready && waited < 1000) begin
            cycles(1);
            waited++;
            ready = rsp_cycle.exists(int'(packet)) && cycle >= rsp_cycle[int'(packet)] + answer_to_write(c) + 2;
            for (int beat = 1; beat < 64; beat++)
                ready = ready && directed_seen[beat];
        end
        if (!ready) begin
            fail($sformatf("fill edge trial %0d on core %0d: requests of packet %06h never all out", offset, c, packet));
            directed_on = 1'b0;
            return;
        end

        plan = cycle + 2;
        for (int beat = 1; beat < 64; beat++)
            out_due[directed_tag[beat]] = plan + beat - 1;
        written = plan + 63 + answer_to_write(c);

        // a token given after edge K lets OPEN B be accepted at K + 2
        token_at = written + offset - 3;
        cycles(int'(token_at - cycle));
        opened = open_cycle[c];
        hold_tokens[c]++;
        wait_core_idle(c, $sformatf("fill edge trial %0d", offset));
        directed_on = 1'b0;
        if (open_cycle[c] != token_at + 2)
            fail($sformatf("fill edge trial %0d on core %0d: OPEN B accepted at cycle %0d, planned %0d",
                           offset, c, open_cycle[c], token_at + 2));
        drain(16);
    endtask

    // Core B's first half keeps the scheduler busy while core A advances and
    // opens packet C in the next cycle. The request after B's last beat of
    // that half tells where the scheduler's pick fell against C's OPEN
    // message: A's old half 2 (before), B's second half (at it, or before
    // A's credit), or C's first beat (after).
    task automatic pick_trial(input int a, input int b, input int delay, inout int early, inout int late);
        longint start;
        longint advance_at;
        longint opened;
        logic [23:0] old_packet;
        logic [23:0] next_packet;
        logic [23:0] b_packet;
        logic [23:0] offset;
        int     position;

        hold_tokens[a]++;
        wait_core_idle(a, "pick trial, window A");
        drain(16);

        burst_n = 0;
        burst_log = 1'b1;
        start = cycle;
        hold_tokens[b]++;
        cycles(delay);
        hold_tokens[a]++;
        advance_at = cycle + 2;
        wait_core_idle(a, "pick trial, packet C");
        wait_core_idle(b, "pick trial, packet B");
        drain(16);
        burst_log = 1'b0;

        if (open_cycle[b] != start + 3 || advance_when[a] != advance_at || open_cycle[a] != advance_at + 1)
            fail($sformatf("pick trial %0d: OPEN B at cycle %0d, ADVANCE at %0d and OPEN C at %0d, planned %0d, %0d and %0d",
                           delay, open_cycle[b], advance_when[a], open_cycle[a], start + 3, advance_at, advance_at + 1));
        b_packet    = open_addr[b][0];
        next_packet = open_addr[a][0];
        old_packet  = open_addr[a][1];

        position = -1;
        for (int i = 0; i < burst_n; i++) begin
            if (burst_addr[i] == b_packet + 24'd31)
                position = i;
            offset = burst_addr[i] - old_packet;
            if (int'(offset) < open_beats[a][1] && burst_when[i] > advance_at + 9)
                fail($sformatf("pick trial %0d: request %06h of core %0d's old packet %0d cycles after the ADVANCE",
                               delay, burst_addr[i], a, burst_when[i] - advance_at));
        end
        if (position < 0 || position + 1 >= burst_n)
            fail($sformatf("pick trial %0d: no request after beat 31 of packet B %06h", delay, b_packet));
        else if (burst_addr[position + 1] == old_packet + 24'd64)
            early++;
        else if (burst_addr[position + 1] == next_packet)
            late++;
        else if (burst_addr[position + 1] != b_packet + 24'd32)
            fail($sformatf("pick trial %0d: request %06h after beat 31 of packet B", delay, burst_addr[position + 1]));
    endtask

    task automatic run_reopen();
        int trials;
        int early;
        int late;
        set_packet_buffer(16, 48, 10);
        run_phase(0, 40000);
        drain(64);

        // ADVANCE, then OPEN in the next cycle
        run_phase(1, 20000);
        drain(64);

        // OPEN on the edge of a fill write
        set_packet_buffer(16, 48, 0);
        phase_now = 2;
        for (int c = 0; c < CORES; c++) begin
            trials = 0;
            while (phase_left(c)) begin
                fill_edge_trial(c, SWEEP_FIRST + trials);
                trials++;
            end
            if (trials > 0 && trials != SWEEP_LAST - SWEEP_FIRST + 1)
                fail($sformatf("reopen: %0d fill edge trials on core %0d, the sweep has %0d",
                               trials, c, SWEEP_LAST - SWEEP_FIRST + 1));
            if (trials > 0)
                $display("reopen: OPEN swept from %0d to %0d cycles around the last fill write on core %0d",
                         SWEEP_FIRST, SWEEP_FIRST + trials - 1, c);
        end
        run_phase(2, 100);

        // scheduler pick in the cycle of an OPEN
        phase_now = 3;
        for (int c = 0; c < CORES; c++)
            if (phase_left(c) && cmd_mem[cmd_ptr[c]][48] && c % 4 == PICK_A_LOCAL) begin
                early = 0;
                late = 0;
                trials = 0;
                while (phase_left(c)) begin
                    pick_trial(c, c + PICK_B_STEP, PICK_FIRST + trials, early, late);
                    trials++;
                end
                $display("reopen: %0d pick trials of core %0d against core %0d, %0d picked the old half, %0d the new packet",
                         trials, c, c + PICK_B_STEP, early, late);
                if (early == 0 || late == 0)
                    fail($sformatf("reopen: the pick trials of core %0d never meet the OPEN message", c));
            end
        run_phase(3, 100);

        check_core_error(errors_through(3), "reopen error bits");
        check_ecc_counters("reopen ECC counters");
    endtask

    task automatic run_offsets();
        set_packet_buffer(16, 48, 10);
        run_phase(0, 40000);
        drain(64);
        check_core_error(errors_through(0), "offsets error bits");
        check_ecc_counters("offsets ECC counters");
    endtask

    task automatic run_ring_regs();
        int count;
        int waited;
        set_packet_buffer(16, 48, 10);
        run_phase(0, 20000);
        drain(64);
        status_settle();
        for (int i = 0; i < RING_MAX; i++)
            ring_mem[i] = '0;
        $readmemh({cases, test, "_ring.hex"}, ring_mem);
        count = int'(ring_mem[0]);
        if (count == 0 || count >= RING_MAX || $isunknown(ring_mem[0]))
            fail("ring_regs: no ring stream");
        for (int i = 1; i <= count; i++)
            ring_tx.push_back(int'(ring_mem[i][23:16]) | (i << 8));
        waited = 0;
        while (stream_checked < count && waited < 10 * count) begin
            @(negedge ring_clk);
            waited++;
        end
        if (stream_checked != count)
            fail($sformatf("ring_regs: %0d of %0d stream bytes came back", stream_checked, count));
        reads_pushed = reads_done;
        $display("ring_regs: %0d stream bytes checked", stream_checked);
    endtask

    task automatic run_advance_end();
        set_packet_buffer(16, 48, 10);
        run_phase(0, 40000);
        drain(64);
        check_core_error(err_mem[0], "advance_end error bits");
        clear_core_error();
        check_core_error(16'h0000, "advance_end error bits after clear");
        run_phase(1, 40000);
        drain(64);
        check_core_error(err_mem[1], "advance_end error bits of the second phase");
        clear_core_error();
        run_phase(2, 40000);
        drain(64);
        check_core_error(err_mem[2], "advance_end error bits after LENGTH behind OPEN");
        check_ecc_counters("advance_end ECC counters");
    endtask

    task automatic limit_segment(input int phase, input int limit, input int expected);
        setting(REG_LIMIT, limit);
        limit_expect = expected;
        max_out = 0;
        run_phase(phase, 40000);
        drain(64);
        if (max_out != expected)
            fail($sformatf("limits: LIMIT %0d gave %0d reads outstanding at most, expected %0d",
                           limit, max_out, expected));
    endtask

    task automatic run_limits();
        longint requests_before;
        set_packet_buffer(16, 48, 10);
        bogus_enable = 1'b1;
        limit_segment(0, 1, 1);
        limit_segment(1, 0, 1);
        limit_segment(2, 5, 5);
        bogus_enable = 1'b0;
        set_packet_buffer(150, 200, 0);
        limit_segment(3, 100, 64);

        // ENABLE off, then on
        set_packet_buffer(16, 48, 10);
        setting(REG_LIMIT, 64);
        setting(REG_CONTROL, 0);
        phase_now = 4;
        requests_before = req_total;
        cycles(1000);
        if (req_total != requests_before)
            fail($sformatf("limits: %0d requests with ENABLE off", req_total - requests_before));
        if (phase_done(4))
            fail("limits: no demand while ENABLE was off");
        ring_write(REG_CONTROL, 1);
        run_phase(4, 20000);
        drain(64);

        // long pb_req_ready stalls, with answers to tags not outstanding
        bogus_enable = 1'b1;
        phase_now = 5;
        for (int i = 0; i < 4; i++) begin
            cycles(150);
            ready_low = 1'b1;
            cycles(300);
            ready_low = 1'b0;
        end
        run_phase(5, 40000);
        drain(64);
        bogus_enable = 1'b0;
        if (bogus_sent == 0)
            fail("limits: no answer to a tag that was not outstanding");
        $display("limits: %0d answers to tags not outstanding", bogus_sent);
        check_ecc_counters("limits ECC counters");
        check_core_error(errors_through(5), "limits error bits");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        real budget_ns;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("errors_shown=%d", errors_shown));
        if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
            period_ns = 1.0;
        for (int c = 0; c < CORES; c++) begin
            load_head[c] = 0;
            load_tail[c] = 0;
            gap_left[c] = 0;
            hold_tokens[c] = 0;
            released[c] = 1'b0;
            advance_when[c] = -1;
            held_known[c] = 1'b0;
            sts_history[c] = '0;
            events_due[c] = 0;
            events_seen[c] = 0;
            pin_misses[c] = 0;
            event_last[c] = -10;
            event_run_from[c] = -10;
            answered_at[c] = -1;
            accepted_at[c] = -1;
            await_ready[c] = 1'b0;
            await_accept[c] = 1'b0;
            ready_rise[c] = -1;
            first_accept[c] = -1;
        end
        forget_events();
        for (int t = 0; t < 64; t++) begin
            out_valid[t] = 1'b0;
            out_addr[t]  = '0;
            out_due[t]   = 0;
            out_directed[t] = 1'b0;
        end
        reset_handler_view();
        load_cases();
        for (int c = 0; c < CORES; c++)
            gap_left[c] = int'(cmd_mem[cmd_ptr[c]][47:32]);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #3.7;
                forever #5.0 ring_clk = ~ring_clk;
            end
        join_none

        case (test)
            "workload", "limits": budget_ns = 80000.0;
            "reopen":             budget_ns = 160000.0;
            default:              budget_ns = 40000.0;
        endcase
        fork
            begin
                #(budget_ns);
                fail($sformatf("watchdog: %s still running after %0.0f ns", test, budget_ns));
                report_waiting(phase_now);
                finish_run();
            end
        join_none

        start_up();
        case (test)
            "workload":     run_workload();
            "short":        run_short();
            "long":         run_long();
            "credit_burst": run_credit_burst();
            "core_reset":   run_core_reset();
            "ring_reset":   run_ring_reset();
            "ecc":          run_ecc();
            "reopen":       run_reopen();
            "offsets":      run_offsets();
            "ring_regs":    run_ring_regs();
            "advance_end":  run_advance_end();
            "limits":       run_limits();
            default:        fail($sformatf("unknown run %s", test));
        endcase
        check_event_counts();
        check_loads_consumed();
        $display("%s: %0d commands, %0d loads checked, %0d requests, %0d ring frames served, %0d cycles",
                 test, commands_taken, loads_checked, req_total, ring_frames_served, cycle);
        if (first_fetch_gap < 1000000)
            $display("%s: a packet's first request came at least %0d cycles after its previous OPEN's first beat",
                     test, first_fetch_gap);
        finish_run();
    end

endmodule
