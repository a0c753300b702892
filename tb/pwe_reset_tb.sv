// ============================================================================
// pwe_reset_tb.sv: core and ring reset bench at the ports
// ============================================================================

`timescale 1ns/1ps

module pwe_reset_tb;

    import pwe_tb_pkg::*;

    localparam int HALF_BEATS   = 32;
    localparam int HALF_BYTES   = 2048;
    localparam int WINDOW       = 4096;
    localparam int QUIET        = 256;
    localparam int MAX_CYCLES   = 80000;
    localparam int SERVE_WAIT   = 4000;
    localparam int ERRORS_SHOWN = 20;
    localparam int ERRORS_MAX   = 200;

    localparam int CORE_RESETS  = 20;
    localparam int IDLE_CORES   = 3;
    localparam int RING_RESETS  = 12;
    localparam int BOTH_RESETS  = 18;
    localparam int READS_AFTER  = 5;
    localparam int READS_BEFORE = 2;

    // Answers on consecutive edges, each 4 edges after its accept, that make
    // a core count as streaming loads
    localparam int STREAM_EDGES = 8;

    // Shortest reset of either port, in cycles of its own clock
    localparam int RESET_MIN    = 4;

    // Edges from F, the first clk edge that samples rst_n low, to the edge at
    // which the logic samples its reset: two synchronizer stages and the
    // partition reset register, or the register alone in test_mode
    localparam int RESET_EDGES      = 3;
    localparam int RESET_EDGES_TEST = 1;

    // Status reads, counted in ring cycles. The node takes its first byte at
    // P + 2, and the first status transfer lands within 8 cycles after that.
    localparam real RING_PERIOD_NS = 10.0;
    localparam int  STATUS_AGE     = 16;
    localparam int  NODE_START     = 2;
    localparam int  STATUS_ZERO    = 8;

    // Least beats counted during a ring reset of 16 ring cycles or more. A
    // shorter reset needs its share of them, so that the minimum still
    // shows a stall.
    localparam int  COUNT_RISE_MIN    = 50;
    localparam int  COUNT_RISE_CYCLES = 16;

    // Core cycles from the edge E that samples a beat at pb_rsp_* to the
    // count that the status transfer samples. The beat passes the port
    // register and two ECC stages and is counted at its staging write at
    // E + 3. A transfer that samples the counter at that edge still takes
    // the old count, so the window allows 3 to 4 cycles.
    localparam int  COUNT_LATENCY_MIN = 3;
    localparam int  COUNT_LATENCY_MAX = 4;
    localparam int  COUNT_MAX         = 65535;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real    period_ns      = 0.833;
    logic   clk            = 1'b0;
    logic   ring_clk       = 1'b0;
    logic   rst_n          = 1'b0;
    logic   ring_rst_n     = 1'b0;
    logic   test_mode      = 1'b0;
    longint cycle          = 0;
    longint ring_edge      = 0;
    real    core_edge_time = 0.0;
    int     reset_edges    = RESET_EDGES;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         pb_req_valid;
    logic         pb_req_ready = 1'b1;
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
        .test_mode           (test_mode),
        .scan_in             (42'd0),
        .scan_out            (scan_out)
    );

    // ========================================================================
    // Results
    // ========================================================================

    string test        = "ring_reset_status";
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

    // Seed of a run, from its name
    function automatic int unsigned name_hash(input string name);
        int unsigned h;
        h = 32'h811C_9DC5;
        for (int i = 0; i < name.len(); i++)
            h = (h ^ name.getc(i)) * 32'h0100_0193;
        return h;
    endfunction

    // Point strictly between two edges
    function automatic real between_edges(input real period);
        return period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0);
    endfunction

    // ========================================================================
    // Core reset windows
    // ========================================================================

    // F is the first clk edge that samples rst_n low and P the first that
    // samples it high again. The logic is in reset at the edges from
    // F + reset_edges to P + reset_edges, so cmd_ready must be low there.
    // ld_valid can still answer a load accepted before F at F + reset_edges,
    // and is then low through P + reset_edges + 4, since the loads left in
    // flight are dropped and P + reset_edges + 5 is the first edge that can
    // answer a load accepted after the reset. pb_req_valid stays low through
    // the quiet period.
    longint fall_edge = 0;
    longint rise_edge = -1;
    bit     rst_seen  = 1'b0;

    function automatic bit logic_in_reset(input longint e);
        return e >= fall_edge + reset_edges && (rise_edge < 0 || e <= rise_edge + reset_edges);
    endfunction

    function automatic bit loads_held(input longint e);
        return e > fall_edge + reset_edges && (rise_edge < 0 || e <= rise_edge + reset_edges + 4);
    endfunction

    // From F to the end of loads_held, start-up left out
    function automatic bit in_core_reset(input longint e);
        return reset_index > 0 && e >= fall_edge && (rise_edge < 0 || e <= rise_edge + reset_edges + 4);
    endfunction

    function automatic string reset_place(input longint e);
        if (rise_edge < 0)
            return $sformatf("F+%0d", e - fall_edge);
        return $sformatf("F+%0d, P+%0d", e - fall_edge, e - rise_edge);
    endfunction

    function automatic bit requests_held(input longint e);
        return e >= fall_edge + reset_edges && (rise_edge < 0 || e <= rise_edge + reset_edges + QUIET);
    endfunction

    function automatic bit first_edge_after(input longint e);
        return rise_edge >= 0 && e == rise_edge + reset_edges + 1;
    endfunction

    // Figures of the reset in progress, index 0 the start-up
    int reset_index     = 0;
    int low_edges       = 0;
    int taken_commands  = 0;
    int taken_requests  = 0;
    int answered_loads  = 0;
    int first_accepts   = 0;
    int first_loads     = 0;
    bit request_before  = 1'b0;
    bit request_at      = 1'b0;
    bit streamed        = 1'b0;
    int streaming_cores = 0;
    int stream_answers  = 0;
    int last_answers    = 0;
    int held_in_reset   = 0;

    // Run totals, start-up left out
    int total_commands  = 0;
    int total_requests  = 0;
    int total_loads     = 0;
    int total_accepts   = 0;
    int total_first     = 0;
    int resets_busy     = 0;
    int resets_request  = 0;
    int resets_command  = 0;
    int resets_load     = 0;
    int resets_streamed = 0;
    int total_last      = 0;
    int total_held      = 0;

    // ========================================================================
    // Packet buffer model
    // ========================================================================

    typedef struct packed {
        logic [23:0] addr;
        logic [5:0]  tag;
        logic [63:0] due;
    } answer_t;

    answer_t answers [$];
    longint  requests  = 0;
    longint  responses = 0;

    task automatic request_step();
        answer_t entry;
        if (pb_req_valid !== 1'b1)
            return;
        if (requests_held(cycle)) begin
            taken_requests++;
            request_at = request_at || cycle == fall_edge + reset_edges;
            fail($sformatf("reset %0d: pb_req_valid high at F+%0d, %0s", reset_index, cycle - fall_edge,
                           (rise_edge < 0) ? "rst_n still low" : $sformatf("P+%0d", cycle - rise_edge)));
        end
        if (pb_req_ready !== 1'b1)
            return;
        requests++;
        entry.addr = pb_req_addr;
        entry.tag  = pb_req_tag;
        entry.due  = 64'(cycle + random_between(2, 8));
        answers.push_back(entry);
    endtask

    // Every beat goes out with one data bit flipped in one word, so the
    // engine corrects it and ECC_CORRECTED counts it.
    task automatic response_step();
        int           pick;
        int           flip_word;
        int           flip_bit;
        logic [63:0]  word;
        logic [511:0] data;
        logic [63:0]  check;
        pick = -1;
        for (int i = 0; i < answers.size(); i++)
            if (answers[i].due <= 64'(cycle) && (pick < 0 || answers[i].due < answers[pick].due))
                pick = i;
        if (pick < 0) begin
            pb_rsp_valid = 1'b0;
            pb_rsp_tag   = 6'(random_below(64));
            return;
        end
        flip_word = random_below(8);
        flip_bit  = random_below(64);
        for (int w = 0; w < 8; w++) begin
            word = beat_word(answers[pick].addr, 3'(w));
            check[8 * w +: 8] = ecc_encode(word);
            if (w == flip_word)
                word[flip_bit] = ~word[flip_bit];
            data[64 * w +: 64] = word;
        end
        pb_rsp_valid = 1'b1;
        pb_rsp_tag   = answers[pick].tag;
        pb_rsp_data  = data;
        pb_rsp_check = check;
        answers.delete(pick);
        responses++;
    endtask

    // ========================================================================
    // Handler model
    // ========================================================================

    logic [31:0]  next_word   [CORES];
    bit           window_open [CORES];
    logic [23:0]  base        [CORES];
    int           beats       [CORES];
    int           halves      [CORES];
    int           first_half  [CORES];
    int           length      [CORES];
    int           opens       [CORES];
    bit           probe       [CORES];
    bit           served      [CORES];

    // Idle cores open no window between two core resets. Their commands
    // never wait, so their cmd_ready and ld_valid are high at most edges.
    bit           idle        [CORES];
    int           idle_cores  = 0;

    // A streaming core loads in its open window at every edge and neither
    // advances nor opens, so that its halves stay valid and no load waits.
    // stream_run counts its answers on consecutive edges 4 edges after their
    // accepts.
    bit           streaming   [CORES];
    int           stream_run  [CORES];
    int           last_offset [CORES];

    // Last answer of each core, which ld_data must hold while ld_valid is
    // low. It is kept over a reset, since the reset must not move ld_data.
    logic [127:0] held_data   [CORES];
    bit           held_known  [CORES];
    longint       held_edge   [CORES];
    longint       held_checked = 0;

    // Loads in flight. A blind load found no window, so it returns zero data
    // with ld_error exactly 4 edges after its accept.
    logic [127:0] load_data   [CORES][$];
    bit           load_blind  [CORES][$];
    longint       load_edge   [CORES][$];

    longint       commands      = 0;
    longint       loads_checked = 0;
    longint       blind_checked = 0;

    // Bases 1M beats apart per core, a new packet 2K beats on at every OPEN
    function automatic logic [23:0] base_of(input int c, input int open_count);
        return 24'(c * 24'h100000 + (open_count % 480) * 24'h800 + 3 * c + 1);
    endfunction

    function automatic logic [127:0] expected_load(input int c, input int offset);
        logic [127:0] data;
        logic [63:0]  word;
        int           packet_byte;
        for (int i = 0; i < 16; i++) begin
            packet_byte = HALF_BYTES * first_half[c] + offset + i;
            word = beat_word(base[c] + 24'(packet_byte / 64), 3'((packet_byte % 64) / 8));
            data[8 * i +: 8] = word[8 * (packet_byte % 8) +: 8];
        end
        return data;
    endfunction

    // Offset whose 16 bytes lie in the packet's beats, without a wrap
    function automatic int load_offset(input int c);
        int high;
        high = 64 * beats[c] - HALF_BYTES * first_half[c] - 16;
        if (high > WINDOW - 16)
            high = WINDOW - 16;
        return random_between(0, high);
    endfunction

    // A streaming core never loads the same offset twice in a row, so that
    // a stray write of ld_data shows.
    function automatic int stream_offset(input int c);
        int offset;
        offset = load_offset(c);
        if (offset == last_offset[c])
            offset = (offset > 0) ? offset - 1 : 1;
        last_offset[c] = offset;
        return offset;
    endfunction

    function automatic logic [31:0] command_word(input logic [1:0] code, input int operand);
        return {code, 30'(operand)};
    endfunction

    // Each core opens a packet, then loads and advances through it half by
    // half and opens the next. After a reset it first loads without a window.
    function automatic logic [31:0] next_command(input int c, input logic [1:0] previous);
        if (probe[c]) begin
            probe[c] = 1'b0;
            return command_word(CMD_LOAD, random_below(WINDOW - 15));
        end
        if (streaming[c] && window_open[c])
            return command_word(CMD_LOAD, stream_offset(c));
        if (idle[c] && window_open[c])
            return command_word(CMD_LOAD, load_offset(c));
        if (idle[c] && random_below(4) == 0)
            return command_word(CMD_LENGTH, 64 * random_between(40, 160) - random_below(64));
        if (idle[c])
            return command_word(CMD_LOAD, random_below(WINDOW - 15));
        if (previous == CMD_LENGTH) begin
            opens[c]++;
            return command_word(CMD_OPEN, int'(base_of(c, opens[c])));
        end
        if (!window_open[c])
            return command_word(CMD_LENGTH, 64 * random_between(40, 160) - random_below(64));
        if (previous == CMD_LOAD) begin
            if (first_half[c] + 1 < halves[c])
                return command_word(CMD_ADVANCE, 0);
            return command_word(CMD_LENGTH, 64 * random_between(40, 160) - random_below(64));
        end
        return command_word(CMD_LOAD, load_offset(c));
    endfunction

    task automatic apply_command(input int c, input logic [31:0] word);
        commands++;
        case (word[31:30])
            CMD_LOAD: begin
                load_blind[c].push_back(!window_open[c]);
                load_data[c].push_back(window_open[c] ? expected_load(c, int'(word[11:0])) : '0);
                load_edge[c].push_back(cycle);
            end
            CMD_ADVANCE: begin
                if (window_open[c] && first_half[c] + 1 < halves[c])
                    first_half[c]++;
            end
            CMD_OPEN: begin
                window_open[c] = 1'b1;
                base[c]        = word[23:0];
                beats[c]       = (length[c] + 63) / 64;
                halves[c]      = (beats[c] + HALF_BEATS - 1) / HALF_BEATS;
                first_half[c]  = 0;
            end
            CMD_LENGTH:
                length[c] = (word[15:0] == 16'd0) ? 1 : int'(word[15:0]);
        endcase
    endtask

    task automatic answer_load(input int c);
        logic [127:0] expected;
        bit           blind;
        longint       accepted;
        int           latency;
        if (load_edge[c].size() == 0) begin
            fail($sformatf("core %0d: ld_valid with no load outstanding", c));
            return;
        end
        expected = load_data[c].pop_front();
        blind    = load_blind[c].pop_front();
        accepted = load_edge[c].pop_front();
        latency  = int'(cycle - accepted);
        loads_checked++;
        if (blind) begin
            blind_checked++;
            stream_run[c] = 0;
            if (ld_data[c] !== '0 || ld_error[c] !== 1'b1 || latency != 4)
                fail($sformatf("core %0d: load without a window returned %032h ld_error %b after %0d edges, expected zero data with ld_error after 4",
                               c, ld_data[c], ld_error[c], latency));
            else if (rise_edge >= 0 && accepted >= rise_edge + reset_edges + 1 && accepted <= rise_edge + reset_edges + 2)
                first_loads++;
        end else begin
            if (ld_data[c] !== expected || ld_error[c] !== 1'b0 || latency < 4)
                fail($sformatf("core %0d: load returned %032h ld_error %b after %0d edges, expected %032h without ld_error",
                               c, ld_data[c], ld_error[c], latency, expected));
            served[c]     = 1'b1;
            stream_run[c] = (latency == 4) ? stream_run[c] + 1 : 0;
        end
    endtask

    // The reset closes every window and drops every load in flight. The
    // command on the port is held through the reset, as the protocol asks.
    task automatic model_reset();
        for (int c = 0; c < CORES; c++) begin
            streaming[c]   = 1'b0;
            window_open[c] = 1'b0;
            length[c]      = 65535;
            first_half[c]  = 0;
            probe[c]       = 1'b1;
            served[c]      = 1'b0;
            load_data[c].delete();
            load_blind[c].delete();
            load_edge[c].delete();
            idle[c]        = 1'b0;
        end
        for (int k = 0; k < idle_cores; k++)
            idle[(3 * reset_index + 5 * k) % CORES] = 1'b1;
    endtask

    // ld_data holds the last answer and ld_error is low while ld_valid is
    // low, through a reset as well. ld_error is only judged once the
    // start-up reset has reached the logic.
    task automatic hold_step(input int c);
        if (cycle > reset_edges && ld_error[c] !== 1'b0)
            fail($sformatf("reset %0d: core%0d_ld_error %b with ld_valid low at %0s",
                           reset_index, c, ld_error[c], reset_place(cycle)));
        if (!held_known[c])
            return;
        held_checked++;
        if (in_core_reset(cycle))
            held_in_reset++;
        if (ld_data[c] !== held_data[c])
            fail($sformatf("reset %0d: core%0d_ld_data changed with ld_valid low at %0s, %032h where the answer at edge %0d left %032h",
                           reset_index, c, reset_place(cycle), ld_data[c], held_edge[c], held_data[c]));
    endtask

    task automatic core_step(input int c);
        // Load port
        if (ld_valid[c] === 1'b1) begin
            if (loads_held(cycle)) begin
                answered_loads++;
                stream_run[c] = 0;
                fail($sformatf("reset %0d: core%0d_ld_valid high at F+%0d", reset_index, c, cycle - fall_edge));
            end else begin
                if (cycle == fall_edge + reset_edges)
                    last_answers++;
                answer_load(c);
            end
            held_data[c]  = ld_data[c];
            held_known[c] = 1'b1;
            held_edge[c]  = cycle;
        end else begin
            stream_run[c] = 0;
            hold_step(c);
        end

        // Command port
        if (cmd_valid[c] && cmd_ready[c] === 1'b1) begin
            if (logic_in_reset(cycle)) begin
                taken_commands++;
                fail($sformatf("reset %0d: core%0d command %08h taken at F+%0d, cmd_ready high while the slice is in reset",
                               reset_index, c, cmd_data[c], cycle - fall_edge));
            end else begin
                if (first_edge_after(cycle))
                    first_accepts++;
                apply_command(c, cmd_data[c]);
            end
            next_word[c] = next_command(c, cmd_data[c][31:30]);
        end else if (cmd_ready[c] !== 1'b0 && logic_in_reset(cycle)) begin
            fail($sformatf("reset %0d: core%0d_cmd_ready %b at F+%0d", reset_index, c, cmd_ready[c], cycle - fall_edge));
        end else if (first_edge_after(cycle)) begin
            fail($sformatf("reset %0d: core%0d_cmd_ready low at P+%0d, the first edge that may accept a command",
                           reset_index, c, cycle - rise_edge));
        end
    endtask

    // ========================================================================
    // Core clock edges
    // ========================================================================

    always @(posedge clk) begin
        cycle          = cycle + 1;
        core_edge_time = $realtime;

        // Edges F and P
        if (!rst_n && rst_seen) begin
            reset_index++;
            fall_edge      = cycle;
            rise_edge      = -1;
            taken_commands = 0;
            taken_requests = 0;
            answered_loads = 0;
            first_accepts  = 0;
            first_loads    = 0;
            request_before = 1'b0;
            request_at     = 1'b0;
            last_answers   = 0;
            held_in_reset  = 0;
        end
        if (rst_n && !rst_seen)
            rise_edge = cycle;
        rst_seen = rst_n;

        // Request before the reset
        if (cycle == fall_edge + reset_edges - 1)
            request_before = pb_req_valid === 1'b1;

        // Ports
        count_step();
        request_step();
        for (int c = 0; c < CORES; c++)
            core_step(c);

        // Cores streaming at the reset
        if (cycle == fall_edge + reset_edges - 1) begin
            streaming_cores = 0;
            for (int c = 0; c < CORES; c++)
                streaming_cores += stream_run[c] >= STREAM_EDGES;
        end
        if (cycle == fall_edge + reset_edges) begin
            stream_answers = 0;
            for (int c = 0; c < CORES; c++)
                stream_answers += stream_run[c] > STREAM_EDGES;
        end

        // Reset reaches the logic. The model drops its loads only after the
        // answers of this edge, which may still come from loads accepted
        // before F.
        if (cycle == fall_edge + reset_edges)
            model_reset();
    end

    always @(negedge clk) begin
        for (int c = 0; c < CORES; c++) begin
            cmd_valid[c] = 1'b1;
            cmd_data[c]  = next_word[c];
        end
        response_step();
    end

    // ========================================================================
    // ECC count at the ports
    // ========================================================================

    // Beats in a core reset or its quiet period are ignored, and the count
    // starts again at the edge at which the prefetcher samples the reset.
    // Every beat is kept, so that a count held over a core reset can still
    // be looked up after it.
    real beat_time [$];

    // Core resets as the count sees them, index 0 the start-up
    real clear_time   [$];
    int  clear_beats  [$];
    real release_time [$];

    // Release of a reset in progress, and the time precision
    localparam real NEVER     = 1.0e18;
    localparam real TIME_STEP = 0.001;

    task automatic count_step();
        if (cycle == fall_edge + reset_edges) begin
            clear_time.push_back($realtime);
            clear_beats.push_back(beat_time.size());
            release_time.push_back(NEVER);
        end
        if (rise_edge >= 0 && cycle == rise_edge + reset_edges)
            release_time[release_time.size() - 1] = $realtime;
        if (pb_rsp_valid === 1'b1 && !requests_held(cycle))
            beat_time.push_back($realtime);
    endtask

    // Latest core reset at or before time t
    function automatic int last_clear(input real t);
        for (int k = clear_time.size() - 1; k >= 0; k--)
            if (clear_time[k] <= t)
                return k;
        return -1;
    endfunction

    // First beat of the count that runs at time t
    function automatic int count_start(input real t);
        int k;
        k = last_clear(t);
        return (k < 0) ? 0 : clear_beats[k];
    endfunction

    // Count at time t, saturating
    function automatic int count_at(input real t);
        int low;
        int high;
        int middle;
        low  = 0;
        high = beat_time.size();
        while (low < high) begin
            middle = (low + high + 1) / 2;
            if (beat_time[middle - 1] <= t)
                low = middle;
            else
                high = middle - 1;
        end
        low = low - count_start(t);
        return (low > COUNT_MAX) ? COUNT_MAX : low;
    endfunction

    // The count was the value at some time from low_time to high_time. The
    // count steps by one, so within one count it is enough to compare the
    // ends, and every clear in between starts a new one from zero.
    function automatic bit counted_between(input int value, input real low_time, input real high_time);
        real from;
        if (high_time < low_time)
            return 1'b0;
        from = low_time;
        for (int k = 0; k < clear_time.size(); k++) begin
            if (clear_time[k] > from && clear_time[k] <= high_time) begin
                if (value >= count_at(from) && value <= count_at(clear_time[k] - TIME_STEP))
                    return 1'b1;
                from = clear_time[k];
            end
        end
        return value >= count_at(from) && value <= count_at(high_time);
    endfunction

    function automatic real latency_ns(input int core_cycles);
        return real'(core_cycles) * period_ns;
    endfunction

    // Age at the read in ring cycles, less the greatest count latency, or -1
    // for a value not yet counted
    function automatic real count_age(input int value, input real t);
        if (value > count_at(t - latency_ns(COUNT_LATENCY_MIN)))
            return -1.0;
        if (value >= count_at(t - latency_ns(COUNT_LATENCY_MAX)))
            return 0.0;
        return (t - latency_ns(COUNT_LATENCY_MAX) - beat_time[count_start(t - latency_ns(COUNT_LATENCY_MAX)) + value]) / RING_PERIOD_NS;
    endfunction

    // ========================================================================
    // Configuration ring
    // ========================================================================

    bit     ring_seen     = 1'b0;
    longint ring_fall     = -1;
    longint ring_rise     = -1;
    real    ring_low_time = 0.0;
    real    edge_time     = 0.0;
    real    previous_time = 0.0;

    int          reply_position = 0;
    longint      read_edge      = 0;
    real         read_time      = 0.0;
    logic [31:0] reply_value    = '0;

    // Reads of the trial in progress
    int    trial_index   = 0;
    bit    reads_after   = 1'b0;
    int    reads_judged  = 0;
    int    reads_seen    = 0;
    string reads_text    = "";

    // Totals of the run
    int    total_reads   = 0;
    int    total_before  = 0;
    int    out_of_bound  = 0;
    int    first_zero    = 0;
    int    first_fresh   = 0;
    int    first_held    = 0;
    int    first_stale   = 0;
    string first_ages    = "";

    task automatic send_byte(input logic [7:0] value);
        @(negedge ring_clk);
        ring_in = value;
    endtask

    task automatic send_reads(input int count);
        for (int f = 0; f < count; f++) begin
            send_byte(8'h80);
            send_byte(REG_ECC_CORRECTED);
            for (int b = 0; b < 4; b++)
                send_byte(8'(random_below(256)));
        end
        send_byte(8'h00);
    endtask

    // The read is the ring_clk edge at which the node takes the frame's
    // address byte, since the register is read there. Its value must have
    // been sampled in the core domain at some instant in the 16 ring cycles
    // up to that edge, and after ring_rst_n last fell, which the count at
    // the ports gives within the count latency. Zero is also taken within 8
    // ring cycles after the node leaves reset, because the status copies
    // reset to zero.
    //
    // A core reset holds the copy last transferred until the first status
    // transfer loaded after it, and the count restarts. A read from the
    // edge at which the logic samples the reset to 16 ring cycles (two
    // transfers) after the edge at which it leaves it may therefore also
    // return a count of the last 16 ring cycles before the reset, again
    // sampled after ring_rst_n last fell.
    task automatic judge_read(input logic [31:0] value, input longint read_at, input real t);
        int    low;
        int    high;
        int    since;
        int    held_over;
        int    current;
        bit    zero_allowed;
        bit    fresh;
        bit    current_count;
        bit    good;
        real   age;
        real   window_low;
        real   window_high;
        real   ring_low;
        real   held_low;
        real   current_low;
        string note;
        string place;
        string counts;
        ring_low    = ring_low_time - latency_ns(COUNT_LATENCY_MAX);
        window_low  = t - STATUS_AGE * RING_PERIOD_NS - latency_ns(COUNT_LATENCY_MAX);
        window_high = t - latency_ns(COUNT_LATENCY_MIN);
        if (window_low < ring_low)
            window_low = ring_low;
        low   = count_at(window_low);
        high  = count_at(window_high);
        since = int'(read_at - ring_rise);
        zero_allowed = since <= NODE_START + STATUS_ZERO;
        fresh = counted_between(int'(value), window_low, window_high);

        // Copies held over a core reset
        held_over = -1;
        for (int k = 0; k < clear_time.size(); k++) begin
            held_low = clear_time[k] - STATUS_AGE * RING_PERIOD_NS - latency_ns(COUNT_LATENCY_MAX);
            if (held_low < ring_low)
                held_low = ring_low;
            if (clear_time[k] <= t && t <= release_time[k] + STATUS_AGE * RING_PERIOD_NS &&
                counted_between(int'(value), held_low, clear_time[k] - latency_ns(COUNT_LATENCY_MIN)))
                held_over = k;
        end

        // Counts since the latest core reset, for the notes
        current = last_clear(window_high);
        if (current >= 0 && clear_time[current] > window_low)
            current_low = clear_time[current];
        else
            current_low = window_low;
        current_count = counted_between(int'(value), current_low, window_high);

        good = value[31:16] == 16'd0 && ((value == 0 && zero_allowed) || fresh || held_over >= 0);
        age  = count_age(int'(value[15:0]), t);
        if (value == 0 && zero_allowed)
            note = "zero";
        else if (!fresh && held_over >= 0)
            note = $sformatf("held over core reset %0d", held_over);
        else if (fresh && !current_count)
            note = "counted before the core reset";
        else if (age < 0.0)
            note = "never held";
        else
            note = $sformatf("%0.1f old", age);
        place = reads_after ? $sformatf("P+%0d", since) : "before the reset";
        if (reads_after)
            reads_text = {reads_text, $sformatf(" P+%0d %0d (%0s)", since, value, note)};
        else
            reads_text = {reads_text, $sformatf(" %0d (%0s)", value, note)};
        if (reads_after && reads_seen == 0) begin
            if (value == 0 && zero_allowed)
                first_zero++;
            else if (fresh)
                first_fresh++;
            else if (good)
                first_held++;
            else
                first_stale++;
            first_ages = {first_ages, $sformatf(" %0s", (value == 0 && zero_allowed) ? "zero" :
                                                        (!fresh && good) ? "held" : $sformatf("%0.0f", age))};
        end
        reads_seen++;
        reads_judged++;
        if (!good) begin
            out_of_bound++;
            if (current_low > window_low)
                counts = $sformatf("%0d to %0d and, after core reset %0d, 0 to %0d", low,
                                   count_at(current_low - TIME_STEP), current, high);
            else
                counts = $sformatf("%0d to %0d", low, high);
            fail($sformatf("ring reset %0d: ECC_CORRECTED read %0s returned %0d, %0s, outside the count of %0s over the 16 ring cycles before it, %0d to %0d core cycles after the port",
                           trial_index, place, value, note, counts, COUNT_LATENCY_MIN, COUNT_LATENCY_MAX));
        end
    endtask

    // Frames coming back on ring_out, every one a served read of register 4
    task automatic reply_step(input logic [7:0] value);
        if (reply_position == 0) begin
            if (!value[7])
                return;
            if (value != 8'hA0)
                fail($sformatf("frame header %02h came back, expected a served read at hop 0 (a0)", value));
            reply_position = 1;
            return;
        end
        if (reply_position == 1) begin
            if (value != REG_ECC_CORRECTED)
                fail($sformatf("frame of register %0d came back, expected register %0d", value, REG_ECC_CORRECTED));
            read_edge = ring_edge - 1;
            read_time = previous_time;
        end else begin
            reply_value[8 * (reply_position - 2) +: 8] = value;
        end
        reply_position = (reply_position + 1) % 6;
        if (reply_position == 0)
            judge_read(reply_value, read_edge, read_time);
    endtask

    always @(posedge ring_clk) begin
        ring_edge = ring_edge + 1;
        previous_time = edge_time;
        edge_time     = $realtime;
        if (!ring_rst_n && ring_seen)
            ring_fall = ring_edge;
        if (ring_rst_n && !ring_seen)
            ring_rise = ring_edge;
        ring_seen = ring_rst_n;
        reply_step(ring_out);
    end

    // ========================================================================
    // Stimulus steps
    // ========================================================================

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    // Every core has had a load in an open window answered since the reset
    task automatic wait_served();
        int waited;
        bit all;
        waited = 0;
        all = 1'b0;
        while (!all && waited < SERVE_WAIT) begin
            cycles(1);
            waited++;
            all = 1'b1;
            for (int c = 0; c < CORES; c++)
                all = all && (served[c] || idle[c]);
        end
        if (!all)
            fail($sformatf("reset %0d: traffic not back on every core %0d edges on", reset_index, waited));
    endtask

    // Every core loads at every edge in an open window
    task automatic start_streams();
        int  waited;
        bit  all;
        for (int c = 0; c < CORES; c++) begin
            streaming[c] = 1'b1;
            idle[c]      = 1'b0;
        end
        waited = 0;
        all    = 1'b0;
        while (!all && waited < SERVE_WAIT) begin
            cycles(1);
            waited++;
            all = 1'b1;
            for (int c = 0; c < CORES; c++)
                all = all && stream_run[c] >= STREAM_EDGES;
        end
        if (!all)
            fail($sformatf("reset %0d: loads not streaming on every core %0d edges on", reset_index, waited));
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic core_reset_figures();
        if (first_loads == 0)
            fail($sformatf("reset %0d: no load without a window taken in the first two edges after it", reset_index));
        $display("reset %0d: rst_n low %0d edges, F at edge %0d; taken in reset: %0d commands, %0d requests, %0d loads answered; pb_req_valid at F+%0d %0d, at F+%0d %0d; %0d of %0d commands taken at P+%0d, %0d loads without a window served",
                 reset_index, low_edges, fall_edge, taken_commands, taken_requests, answered_loads,
                 reset_edges - 1, request_before, reset_edges, request_at, first_accepts, CORES,
                 reset_edges + 1, first_loads);
        $display("reset %0d: %0d cores streaming at F+%0d, %0d loads answered at F+%0d, ld_data held at %0d core edges up to P+%0d",
                 reset_index, streaming_cores, reset_edges - 1, last_answers, reset_edges, held_in_reset, reset_edges + 4);
        total_last     += last_answers;
        total_held     += held_in_reset;
        total_commands += taken_commands;
        total_requests += taken_requests;
        total_loads    += answered_loads;
        total_accepts  += first_accepts;
        total_first    += first_loads;
        resets_busy    += request_before;
        resets_request += request_at;
        resets_command += taken_commands > 0;
        resets_load    += answered_loads > 0;
    endtask

    task automatic core_reset_totals(input int resets);
        // Resets with no request on the port before them test nothing there.
        // No fill is due while every core streams, so those resets are left
        // out of the count.
        if (resets_busy < (resets - resets_streamed) / 2)
            fail($sformatf("pb_req_valid high before only %0d of %0d resets, %0d of them streamed",
                           resets_busy, resets, resets_streamed));
        $display("%s: %0d resets, %0d cores idle between them; taken in reset: %0d commands in %0d resets, %0d requests, %0d loads answered in %0d resets",
                 test, resets, IDLE_CORES, total_commands, resets_command, total_requests, total_loads, resets_load);
        $display("%s: pb_req_valid high at F+%0d in %0d of %0d resets, at F+%0d in %0d; %0d of %0d commands taken at P+%0d, %0d loads without a window served",
                 test, reset_edges - 1, resets_busy, resets, reset_edges, resets_request,
                 total_accepts, CORES * resets, reset_edges + 1, total_first);
        $display("%s: %0d resets with every core streaming; %0d loads answered at F+%0d; ld_data held with ld_valid low at %0d core edges from F to P+%0d",
                 test, resets_streamed, total_last, reset_edges, total_held, reset_edges + 4);
    endtask

    // Every second reset lands while every core streams loads, the others
    // in the traffic of open, load and advance with the idle cores.
    task automatic core_reset_trial(input int trial);
        streamed = trial % 2 == 1;
        cycles(random_between(50, 400));
        if (streamed) begin
            start_streams();
            cycles(random_between(0, 30));
        end

        // Reset between two edges
        @(posedge clk);
        #(between_edges(period_ns));
        rst_n = 1'b0;
        low_edges = (trial < 2) ? RESET_MIN : random_between(RESET_MIN, 40);
        repeat (low_edges) @(posedge clk);
        #(between_edges(period_ns));
        rst_n = 1'b1;
        cycles(reset_edges + QUIET + 8);
        wait_served();

        // A streaming core answers the load accepted 4 edges before the
        // logic samples the reset, and drops the rest
        if (streamed) begin
            resets_streamed++;
            if (streaming_cores != CORES)
                fail($sformatf("reset %0d: %0d of %0d cores streaming loads at F+%0d",
                               reset_index, streaming_cores, CORES, reset_edges - 1));
            else if (stream_answers != CORES)
                fail($sformatf("reset %0d: %0d of %0d streaming cores answered the load accepted at F%0d at F+%0d",
                               reset_index, stream_answers, CORES, reset_edges - 4, reset_edges));
        end
        core_reset_figures();
    endtask

    task automatic run_core_reset();
        idle_cores = IDLE_CORES;
        wait_served();
        for (int r = 0; r < CORE_RESETS; r++)
            core_reset_trial(r);
        core_reset_totals(CORE_RESETS);
        if (resets_streamed == 0 || total_held == 0)
            fail($sformatf("ld_data hold checked at %0d core edges of resets, %0d resets streamed",
                           total_held, resets_streamed));
    endtask

    task automatic ring_reset_trial(input int index, input int length_edges);
        int  count_fall;
        int  count_rise;
        int  rise_min;

        // Reads before the reset
        reset_index = index;
        trial_index = index;
        ring_cycles(random_between(8, 24));
        reads_after  = 1'b0;
        reads_seen   = 0;
        reads_judged = 0;
        reads_text   = "";
        send_reads(READS_BEFORE);
        ring_cycles(4);
        if (reads_judged != READS_BEFORE)
            fail($sformatf("ring reset %0d: %0d of %0d reads came back before it", index, reads_judged, READS_BEFORE));
        total_before += reads_judged;
        $display("ring reset %0d, reads before:%0s", index, reads_text);

        // Ring reset
        ring_cycles(random_between(2, 10));
        @(negedge ring_clk);
        ring_rst_n    = 1'b0;
        ring_low_time = $realtime;
        count_fall    = count_at($realtime);
        repeat (length_edges) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        count_rise = count_at($realtime);

        // The first frame is sampled at P + 2, its address byte at P + 3
        reads_after  = 1'b1;
        reads_seen   = 0;
        reads_judged = 0;
        reads_text   = "";
        @(negedge ring_clk);
        send_reads(READS_AFTER);
        ring_cycles(4);
        if (reads_judged != READS_AFTER)
            fail($sformatf("ring reset %0d: %0d of %0d reads came back after it", index, reads_judged, READS_AFTER));
        rise_min = COUNT_RISE_MIN;
        if (length_edges < COUNT_RISE_CYCLES)
            rise_min = (COUNT_RISE_MIN * length_edges + COUNT_RISE_CYCLES - 1) / COUNT_RISE_CYCLES;
        if (count_rise - count_fall < rise_min)
            fail($sformatf("ring reset %0d: %0d corrected beats during it, the traffic stalled", index,
                           count_rise - count_fall));
        total_reads += reads_judged;
        $display("ring reset %0d: ring_rst_n low %0d ring edges, count %0d to %0d, reads after:%0s",
                 index, length_edges, count_fall, count_rise, reads_text);
    endtask

    task automatic run_ring_reset_status();
        int  length_edges;
        real start_time;
        int  start_count;
        wait_served();
        start_time  = $realtime;
        start_count = count_at(start_time);
        for (int r = 1; r <= RING_RESETS; r++) begin
            case (r)
                1:       length_edges = RESET_MIN;
                2:       length_edges = RESET_MIN + 1;
                3:       length_edges = 16;
                4:       length_edges = 101;
                default: length_edges = random_between(17, 100);
            endcase
            ring_reset_trial(r, length_edges);
        end
        wait_served();
        $display("%s: %0d ring resets, %0d reads after them and %0d before, %0d out of bound; %0.1f corrected beats per ring cycle",
                 test, RING_RESETS, total_reads, total_before, out_of_bound,
                 real'(count_at($realtime) - start_count) * RING_PERIOD_NS / ($realtime - start_time));
        $display("%s: first read after each reset: %0d zero, %0d in bound, %0d stale; age in ring cycles, allowing %0d core cycles from the port to the count:%0s",
                 test, first_zero, first_fresh, first_stale, COUNT_LATENCY_MAX, first_ages);
    endtask

    // ========================================================================
    // Resets of both domains
    // ========================================================================

    // Orders of the two resets, by the port that falls first and the port
    // that rises first
    typedef enum int {
        SAME_FALL_SAME_RISE,
        SAME_FALL_CORE_RISES_FIRST,
        SAME_FALL_RING_RISES_FIRST,
        CORE_FIRST_CORE_RISES_FIRST,
        CORE_FIRST_RING_INSIDE,
        RING_FIRST_CORE_INSIDE,
        RING_FIRST_RING_RISES_FIRST,
        RING_THEN_CORE,
        CORE_THEN_RING
    } order_t;

    localparam int ORDERS = int'(CORE_THEN_RING) + 1;

    // When a port falls, and what holds it low past its own length
    typedef enum int {FALL_AT_START, FALL_AFTER_FALL, FALL_AFTER_RISE} fall_t;
    typedef enum int {RISE_OWN, RISE_AFTER_FALL, RISE_AFTER_RISE, RISE_BOTH, RISE_WITH} rise_t;

    typedef struct {
        fall_t fall;
        int    delay;
        int    hold;
        rise_t rise;
        int    tail;
    } drive_t;

    // Port changes of the trial in progress, index 0 rst_n and 1 ring_rst_n
    bit   fell    [2];
    bit   rose    [2];
    real  fell_at [2];
    real  rose_at [2];
    event port_change;

    // Shortest resets of the run
    int   shortest_core = 0;
    int   shortest_ring = 0;

    function automatic real own_period(input bit ring);
        return ring ? RING_PERIOD_NS : period_ns;
    endfunction

    task automatic own_edges(input bit ring, input int count);
        repeat (count) begin
            if (ring)
                @(posedge ring_clk);
            else
                @(posedge clk);
        end
    endtask

    function automatic bit clear_of_edges();
        real core_since;
        real ring_since;
        core_since = $realtime - core_edge_time;
        ring_since = $realtime - edge_time;
        return core_since >= 0.1 * period_ns && core_since <= 0.9 * period_ns &&
               ring_since >= 0.1 * RING_PERIOD_NS && ring_since <= 0.9 * RING_PERIOD_NS;
    endfunction

    // Both ports change at one instant only away from the edges of both
    // clocks, so that neither clock samples a port in the act of changing.
    task automatic move_clear_of_edges();
        while (!clear_of_edges())
            #(period_ns / 4.0);
    endtask

    task automatic set_reset(input bit ring, input logic value);
        if (ring) begin
            ring_rst_n = value;
            if (!value)
                ring_low_time = $realtime;
        end else begin
            rst_n = value;
        end
        if (!value) begin
            fell[ring]    = 1'b1;
            fell_at[ring] = $realtime;
        end else begin
            rose[ring]    = 1'b1;
            rose_at[ring] = $realtime;
        end
        -> port_change;
    endtask

    task automatic drive_reset(input bit ring, input drive_t drive);
        // Fall
        if (drive.fall != FALL_AT_START) begin
            while (!(drive.fall == FALL_AFTER_FALL ? fell[!ring] : rose[!ring]))
                @(port_change);
            own_edges(ring, 1 + drive.delay);
            #(between_edges(own_period(ring)));
        end
        set_reset(ring, 1'b0);

        // Rise
        own_edges(ring, drive.hold);
        if (drive.rise == RISE_WITH) begin
            while (!rose[ring])
                @(port_change);
            return;
        end
        if ((drive.rise == RISE_AFTER_FALL && !fell[!ring]) || (drive.rise == RISE_AFTER_RISE && !rose[!ring])) begin
            while (!(drive.rise == RISE_AFTER_FALL ? fell[!ring] : rose[!ring]))
                @(port_change);
            own_edges(ring, 1 + drive.tail);
        end
        #(between_edges(own_period(ring)));
        if (drive.rise == RISE_BOTH) begin
            move_clear_of_edges();
            set_reset(!ring, 1'b1);
        end
        set_reset(ring, 1'b1);
    endtask

    function automatic bit order_seen(input order_t order);
        case (order)
            SAME_FALL_SAME_RISE:         return fell_at[0] == fell_at[1] && rose_at[0] == rose_at[1];
            SAME_FALL_CORE_RISES_FIRST:  return fell_at[0] == fell_at[1] && rose_at[0] < rose_at[1];
            SAME_FALL_RING_RISES_FIRST:  return fell_at[0] == fell_at[1] && rose_at[1] < rose_at[0];
            CORE_FIRST_CORE_RISES_FIRST: return fell_at[0] < fell_at[1] && fell_at[1] < rose_at[0] && rose_at[0] < rose_at[1];
            CORE_FIRST_RING_INSIDE:      return fell_at[0] < fell_at[1] && rose_at[1] < rose_at[0];
            RING_FIRST_CORE_INSIDE:      return fell_at[1] < fell_at[0] && rose_at[0] < rose_at[1];
            RING_FIRST_RING_RISES_FIRST: return fell_at[1] < fell_at[0] && fell_at[0] < rose_at[1] && rose_at[1] < rose_at[0];
            RING_THEN_CORE:              return rose_at[1] < fell_at[0];
            default:                     return rose_at[0] < fell_at[1];
        endcase
    endfunction

    // The first pass through the orders holds each port for its shortest
    // reset, unless the order itself needs it longer. The second draws
    // lengths and offsets.
    task automatic both_reset_trial(input int index);
        order_t order;
        bit     shortest;
        int     core_cycles_per_ring;
        drive_t core;
        drive_t ring;
        int     core_length;
        int     ring_length;

        trial_index = index;
        order       = order_t'((index - 1) % ORDERS);
        shortest    = index <= ORDERS;
        core_cycles_per_ring = int'(RING_PERIOD_NS / period_ns);

        // Reads before the resets
        ring_cycles(random_between(8, 24));
        reads_after  = 1'b0;
        reads_seen   = 0;
        reads_judged = 0;
        reads_text   = "";
        send_reads(READS_BEFORE);
        ring_cycles(4);
        if (reads_judged != READS_BEFORE)
            fail($sformatf("ring reset %0d: %0d of %0d reads came back before it", index, reads_judged, READS_BEFORE));
        total_before += reads_judged;
        $display("ring reset %0d, reads before:%0s", index, reads_text);

        // Lengths and offsets
        core.fall  = FALL_AT_START;
        core.rise  = RISE_OWN;
        ring.fall  = FALL_AT_START;
        ring.rise  = RISE_OWN;
        if (shortest) begin
            core.hold  = RESET_MIN;
            ring.hold  = RESET_MIN + index % 2;
            core.delay = random_between(0, 20);
            ring.delay = random_between(0, 2);
            core.tail  = random_between(0, 3);
            ring.tail  = random_between(0, 3);
        end else begin
            core.hold  = (index % 2) ? random_between(RESET_MIN + 1, 40) : random_between(41, 900);
            ring.hold  = random_between(6, 60);
            core.delay = random_between(0, 300);
            ring.delay = random_between(0, 20);
            core.tail  = random_between(0, 20);
            ring.tail  = random_between(0, 20);
        end
        case (order)
            SAME_FALL_SAME_RISE: begin
                core.hold = 0;
                core.rise = RISE_WITH;
                ring.rise = RISE_BOTH;
            end
            SAME_FALL_CORE_RISES_FIRST:
                ring.rise = RISE_AFTER_RISE;
            SAME_FALL_RING_RISES_FIRST:
                core.rise = RISE_AFTER_RISE;
            CORE_FIRST_CORE_RISES_FIRST: begin
                core.rise = RISE_AFTER_FALL;
                ring.fall = FALL_AFTER_FALL;
                ring.rise = RISE_AFTER_RISE;
            end
            CORE_FIRST_RING_INSIDE: begin
                core.rise = RISE_AFTER_RISE;
                ring.fall = FALL_AFTER_FALL;
            end
            RING_FIRST_CORE_INSIDE: begin
                core.fall = FALL_AFTER_FALL;
                ring.rise = RISE_AFTER_RISE;
            end
            RING_FIRST_RING_RISES_FIRST: begin
                core.fall = FALL_AFTER_FALL;
                core.rise = RISE_AFTER_RISE;
                ring.rise = RISE_AFTER_FALL;
            end
            RING_THEN_CORE: begin
                // The core reset falls among the reads after the ring reset.
                // The second time it falls just after the first status
                // transfer, near P + 8, and lasts past the reads, so that the
                // last of them sees a copy held for more than 16 ring cycles.
                core.fall  = FALL_AFTER_RISE;
                core.delay = core_cycles_per_ring * (shortest ? random_between(0, 20) : random_between(6, 9));
                if (!shortest)
                    core.hold = random_between(400, 900);
            end
            default: begin
                // The ring reset falls in or after the core's quiet period
                ring.fall  = FALL_AFTER_RISE;
                ring.delay = random_between(0, 40);
            end
        endcase

        // Resets, and reads from the first frame after the ring reset
        ring_cycles(random_between(2, 10));
        @(posedge clk);
        #(between_edges(period_ns));
        move_clear_of_edges();
        fell = '{1'b0, 1'b0};
        rose = '{1'b0, 1'b0};
        fork
            drive_reset(1'b0, core);
            begin
                drive_reset(1'b1, ring);
                reads_after  = 1'b1;
                reads_seen   = 0;
                reads_judged = 0;
                reads_text   = "";
                @(posedge ring_clk);
                @(negedge ring_clk);
                send_reads(READS_AFTER);
                ring_cycles(4);
            end
        join
        cycles(reset_edges + QUIET + 8);
        wait_served();

        // Figures
        if (reads_judged != READS_AFTER)
            fail($sformatf("ring reset %0d: %0d of %0d reads came back after it", index, reads_judged, READS_AFTER));
        if (!order_seen(order))
            fail($sformatf("trial %0d: resets not in the order %0s", index, order.name()));
        total_reads += reads_judged;
        core_length = int'(rise_edge - fall_edge);
        ring_length = int'(ring_rise - ring_fall);
        if (shortest_core == 0 || core_length < shortest_core)
            shortest_core = core_length;
        if (shortest_ring == 0 || ring_length < shortest_ring)
            shortest_ring = ring_length;
        $display("ring reset %0d, %0s: ring_rst_n low %0d ring edges, rst_n low %0d edges, rst_n fell %0.1f ns and rose %0.1f ns after ring_rst_n, reads after:%0s",
                 index, order.name(), ring_length, core_length, fell_at[0] - fell_at[1], rose_at[0] - rose_at[1], reads_text);
        low_edges = core_length;
        core_reset_figures();
    endtask

    task automatic run_both_resets();
        idle_cores = IDLE_CORES;
        wait_served();
        for (int r = 1; r <= BOTH_RESETS; r++)
            both_reset_trial(r);
        if (shortest_core != RESET_MIN || shortest_ring != RESET_MIN)
            fail($sformatf("shortest resets %0d core edges and %0d ring edges, expected %0d of each",
                           shortest_core, shortest_ring, RESET_MIN));
        core_reset_totals(BOTH_RESETS);
        $display("%s: %0d ring resets, %0d reads after them and %0d before, %0d out of bound; shortest resets %0d edges of rst_n, %0d of ring_rst_n",
                 test, BOTH_RESETS, total_reads, total_before, out_of_bound, shortest_core, shortest_ring);
        $display("%s: first read after each ring reset: %0d zero, %0d in bound, %0d held over a core reset, %0d stale; age in ring cycles:%0s",
                 test, first_zero, first_fresh, first_held, first_stale, first_ages);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int seed;
        seed = 1;
        if (!$value$plusargs("test=%s", test))
            test = "ring_reset_status";
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
            period_ns = 0.833;

        // Each run draws its own numbers
        random_state = 32'h2545_F491 ^ name_hash(test) ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 32'h2545_F491;

        // Mode and models
        test_mode   = test == "core_reset_test";
        reset_edges = test_mode ? RESET_EDGES_TEST : RESET_EDGES;
        model_reset();
        for (int c = 0; c < CORES; c++) begin
            opens[c]     = 0;
            next_word[c] = next_command(c, CMD_LOAD);
            cmd_valid[c] = 1'b1;
            cmd_data[c]  = next_word[c];
        end

        // Clocks and watchdog
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #3.7;
                forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
            end
            begin
                repeat (MAX_CYCLES) @(posedge clk);
                fail($sformatf("watchdog: %s still running after %0d edges", test, MAX_CYCLES));
                finish_run();
            end
        join_none

        // Start-up reset of both domains
        cycles(16);
        #(between_edges(period_ns));
        ring_rst_n = 1'b1;
        rst_n      = 1'b1;

        case (test)
            "ring_reset_status": run_ring_reset_status();
            "core_reset":        run_core_reset();
            "core_reset_test":   run_core_reset();
            "both_resets":       run_both_resets();
            default:             fail($sformatf("unknown run %s", test));
        endcase

        $display("%s: %0d commands, %0d loads checked (%0d without a window), %0d requests, %0d responses, %0d edges",
                 test, commands, loads_checked, blind_checked, requests, responses, cycle);
        $display("%s: ld_data held with ld_valid low at %0d core edges", test, held_checked);
        if (held_checked == 0)
            fail("ld_data hold checked at no edge");
        finish_run();
    end

endmodule
