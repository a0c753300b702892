// ============================================================================
// pwe_latency_tb.sv: fill and credit latency measured inside the engine
// ============================================================================

`timescale 1ns/1ps

module pwe_latency_tb;

    import pwe_tb_pkg::*;

    localparam int PACKET_LATENCY = 20;

    function automatic int plan_fill(input int slice);
        return (slice < 2) ? 3 : 4;
    endfunction

    function automatic int plan_credit(input int slice);
        return (slice < 2) ? 2 : 3;
    endfunction

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    logic   clk        = 1'b0;
    logic   ring_clk   = 1'b0;
    logic   rst_n      = 1'b0;
    logic   ring_rst_n = 1'b0;
    longint cycle      = 0;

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

    logic [7:0]   ring_out;
    logic [41:0]  scan_out;

    initial begin
        for (int c = 0; c < CORES; c++) begin
            cmd_valid[c] = 1'b0;
            cmd_data[c]  = '0;
        end
    end

    always #0.5 clk = ~clk;

    initial begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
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
        .ring_in             (8'h00),
        .ring_out            (ring_out),
        .scan_en             (1'b0),
        .test_mode           (1'b0),
        .scan_in             (42'd0),
        .scan_out            (scan_out)
    );

    // ========================================================================
    // Probes inside the engine
    // ========================================================================

    logic        staging_read;
    logic [5:0]  staging_slot;
    logic [31:0] credit_count;
    logic        window_write     [CORES];
    logic        window_write_odd [CORES];
    logic [5:0]  window_addr      [CORES];

    // A netlist run names the macro pins and flops in a generated file
`ifdef PWE_NETLIST
    `include "pwe_latency_probes.svh"
`else
    assign staging_read = dut.u_prefetch.u_staging.g_sram[0].u_sram.ren;
    assign staging_slot = dut.u_prefetch.u_staging.g_sram[0].u_sram.raddr;
    assign credit_count = dut.u_prefetch.u_window.credits;

    assign window_write[0]      = dut.u_slice0.u_core0.u_sram_even.ce & dut.u_slice0.u_core0.u_sram_even.we;
    assign window_write_odd[0]  = dut.u_slice0.u_core0.u_sram_odd.ce & dut.u_slice0.u_core0.u_sram_odd.we;
    assign window_addr[0]       = dut.u_slice0.u_core0.u_sram_even.addr;
    assign window_write[1]      = dut.u_slice0.u_core1.u_sram_even.ce & dut.u_slice0.u_core1.u_sram_even.we;
    assign window_write_odd[1]  = dut.u_slice0.u_core1.u_sram_odd.ce & dut.u_slice0.u_core1.u_sram_odd.we;
    assign window_addr[1]       = dut.u_slice0.u_core1.u_sram_even.addr;
    assign window_write[2]      = dut.u_slice0.u_core2.u_sram_even.ce & dut.u_slice0.u_core2.u_sram_even.we;
    assign window_write_odd[2]  = dut.u_slice0.u_core2.u_sram_odd.ce & dut.u_slice0.u_core2.u_sram_odd.we;
    assign window_addr[2]       = dut.u_slice0.u_core2.u_sram_even.addr;
    assign window_write[3]      = dut.u_slice0.u_core3.u_sram_even.ce & dut.u_slice0.u_core3.u_sram_even.we;
    assign window_write_odd[3]  = dut.u_slice0.u_core3.u_sram_odd.ce & dut.u_slice0.u_core3.u_sram_odd.we;
    assign window_addr[3]       = dut.u_slice0.u_core3.u_sram_even.addr;
    assign window_write[4]      = dut.u_slice1.u_core0.u_sram_even.ce & dut.u_slice1.u_core0.u_sram_even.we;
    assign window_write_odd[4]  = dut.u_slice1.u_core0.u_sram_odd.ce & dut.u_slice1.u_core0.u_sram_odd.we;
    assign window_addr[4]       = dut.u_slice1.u_core0.u_sram_even.addr;
    assign window_write[5]      = dut.u_slice1.u_core1.u_sram_even.ce & dut.u_slice1.u_core1.u_sram_even.we;
    assign window_write_odd[5]  = dut.u_slice1.u_core1.u_sram_odd.ce & dut.u_slice1.u_core1.u_sram_odd.we;
    assign window_addr[5]       = dut.u_slice1.u_core1.u_sram_even.addr;
    assign window_write[6]      = dut.u_slice1.u_core2.u_sram_even.ce & dut.u_slice1.u_core2.u_sram_even.we;
    assign window_write_odd[6]  = dut.u_slice1.u_core2.u_sram_odd.ce & dut.u_slice1.u_core2.u_sram_odd.we;
    assign window_addr[6]       = dut.u_slice1.u_core2.u_sram_even.addr;
    assign window_write[7]      = dut.u_slice1.u_core3.u_sram_even.ce & dut.u_slice1.u_core3.u_sram_even.we;
    assign window_write_odd[7]  = dut.u_slice1.u_core3.u_sram_odd.ce & dut.u_slice1.u_core3.u_sram_odd.we;
    assign window_addr[7]       = dut.u_slice1.u_core3.u_sram_even.addr;
    assign window_write[8]      = dut.u_slice2.u_core0.u_sram_even.ce & dut.u_slice2.u_core0.u_sram_even.we;
    assign window_write_odd[8]  = dut.u_slice2.u_core0.u_sram_odd.ce & dut.u_slice2.u_core0.u_sram_odd.we;
    assign window_addr[8]       = dut.u_slice2.u_core0.u_sram_even.addr;
    assign window_write[9]      = dut.u_slice2.u_core1.u_sram_even.ce & dut.u_slice2.u_core1.u_sram_even.we;
    assign window_write_odd[9]  = dut.u_slice2.u_core1.u_sram_odd.ce & dut.u_slice2.u_core1.u_sram_odd.we;
    assign window_addr[9]       = dut.u_slice2.u_core1.u_sram_even.addr;
    assign window_write[10]     = dut.u_slice2.u_core2.u_sram_even.ce & dut.u_slice2.u_core2.u_sram_even.we;
    assign window_write_odd[10] = dut.u_slice2.u_core2.u_sram_odd.ce & dut.u_slice2.u_core2.u_sram_odd.we;
    assign window_addr[10]      = dut.u_slice2.u_core2.u_sram_even.addr;
    assign window_write[11]     = dut.u_slice2.u_core3.u_sram_even.ce & dut.u_slice2.u_core3.u_sram_even.we;
    assign window_write_odd[11] = dut.u_slice2.u_core3.u_sram_odd.ce & dut.u_slice2.u_core3.u_sram_odd.we;
    assign window_addr[11]      = dut.u_slice2.u_core3.u_sram_even.addr;
    assign window_write[12]     = dut.u_slice3.u_core0.u_sram_even.ce & dut.u_slice3.u_core0.u_sram_even.we;
    assign window_write_odd[12] = dut.u_slice3.u_core0.u_sram_odd.ce & dut.u_slice3.u_core0.u_sram_odd.we;
    assign window_addr[12]      = dut.u_slice3.u_core0.u_sram_even.addr;
    assign window_write[13]     = dut.u_slice3.u_core1.u_sram_even.ce & dut.u_slice3.u_core1.u_sram_even.we;
    assign window_write_odd[13] = dut.u_slice3.u_core1.u_sram_odd.ce & dut.u_slice3.u_core1.u_sram_odd.we;
    assign window_addr[13]      = dut.u_slice3.u_core1.u_sram_even.addr;
    assign window_write[14]     = dut.u_slice3.u_core2.u_sram_even.ce & dut.u_slice3.u_core2.u_sram_even.we;
    assign window_write_odd[14] = dut.u_slice3.u_core2.u_sram_odd.ce & dut.u_slice3.u_core2.u_sram_odd.we;
    assign window_addr[14]      = dut.u_slice3.u_core2.u_sram_even.addr;
    assign window_write[15]     = dut.u_slice3.u_core3.u_sram_even.ce & dut.u_slice3.u_core3.u_sram_even.we;
    assign window_write_odd[15] = dut.u_slice3.u_core3.u_sram_odd.ce & dut.u_slice3.u_core3.u_sram_odd.we;
    assign window_addr[15]      = dut.u_slice3.u_core3.u_sram_even.addr;
`endif

    // ========================================================================
    // Results
    // ========================================================================

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("[%0.1f ns] ERROR %s", $realtime, message);
    endtask

    // ========================================================================
    // Packet buffer, fixed latency and in order
    // ========================================================================

    logic [23:0] tag_addr [64];
    logic [23:0] rsp_addr [$];
    int          rsp_tag  [$];
    longint      rsp_due  [$];
    int          requests = 0;

    always @(posedge clk) begin
        logic [511:0] data;
        logic [63:0]  check;
        if (pb_req_valid === 1'b1 && pb_req_ready) begin
            tag_addr[pb_req_tag] = pb_req_addr;
            rsp_addr.push_back(pb_req_addr);
            rsp_tag.push_back(int'(pb_req_tag));
            rsp_due.push_back(cycle + PACKET_LATENCY);
            requests++;
        end
        if (rsp_due.size() > 0 && rsp_due[0] <= cycle) begin
            for (int w = 0; w < 8; w++) begin
                data[64 * w +: 64] = beat_word(rsp_addr[0], 3'(w));
                check[8 * w +: 8]  = ecc_encode(data[64 * w +: 64]);
            end
            pb_rsp_valid <= 1'b1;
            pb_rsp_tag   <= 6'(rsp_tag[0]);
            pb_rsp_data  <= data;
            pb_rsp_check <= check;
            void'(rsp_addr.pop_front());
            void'(rsp_tag.pop_front());
            void'(rsp_due.pop_front());
        end else begin
            pb_rsp_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Measurement
    // ========================================================================

    int          active_core = -1;
    logic [23:0] active_base = '0;
    longint      read_when [$];
    logic [23:0] read_addr [$];
    int          fill_min [4];
    int          fill_max [4];
    int          fill_beats [4];

    longint      advance_edge [CORES];
    bit          credit_wait  [CORES];
    int          credit_latency [CORES];
    logic [31:0] credit_last = '0;

    initial begin
        for (int k = 0; k < 4; k++) begin
            fill_min[k] = 1000;
            fill_max[k] = -1;
            fill_beats[k] = 0;
        end
        for (int c = 0; c < CORES; c++) begin
            credit_wait[c] = 1'b0;
            credit_latency[c] = -1;
            advance_edge[c] = 0;
        end
    end

    always @(posedge clk) begin
        int          latency;
        logic [23:0] beat;
        cycle = cycle + 1;

        // edge 0: the staging SRAM samples its read address
        if (staging_read === 1'b1 && active_core >= 0) begin
            read_when.push_back(cycle);
            read_addr.push_back(tag_addr[staging_slot]);
        end

        // last edge: the window SRAM pair samples the write
        for (int c = 0; c < CORES; c++) begin
            if (window_write[c] !== window_write_odd[c])
                fail($sformatf("core %0d: even and odd window SRAMs written in different cycles", c));
            if (window_write[c] === 1'b1 && active_core >= 0) begin
                if (c != active_core) begin
                    fail($sformatf("window SRAM of core %0d written while core %0d fills", c, active_core));
                end else if (read_when.size() == 0) begin
                    fail($sformatf("window SRAM of core %0d written with no staging read", c));
                end else begin
                    latency = int'(cycle - read_when.pop_front());
                    beat = read_addr.pop_front() - active_base;
                    if (window_addr[c] !== {beat[5], beat[4:0]})
                        fail($sformatf("core %0d: beat %0d written at window address %0d", c, beat, window_addr[c]));
                    if (latency < fill_min[c / 4])
                        fill_min[c / 4] = latency;
                    if (latency > fill_max[c / 4])
                        fill_max[c / 4] = latency;
                    fill_beats[c / 4]++;
                end
            end
        end

        // ADVANCE accepted at the port, and the edge at which the core's count changes
        for (int c = 0; c < CORES; c++) begin
            if (credit_wait[c] && credit_count[2 * c +: 2] !== credit_last[2 * c +: 2]) begin
                credit_latency[c] = int'(cycle - 1 - advance_edge[c]);
                credit_wait[c] = 1'b0;
                if (credit_count[2 * c +: 2] !== credit_last[2 * c +: 2] + 2'd1)
                    fail($sformatf("core %0d: count went from %0d to %0d", c,
                                   credit_last[2 * c +: 2], credit_count[2 * c +: 2]));
            end
            if (cmd_valid[c] && cmd_ready[c] === 1'b1 && cmd_data[c][31:30] == CMD_ADVANCE) begin
                advance_edge[c] = cycle;
                credit_wait[c] = 1'b1;
            end
        end
        credit_last = credit_count;
    end

    // ========================================================================
    // Commands
    // ========================================================================

    task automatic issue(input bit [CORES-1:0] cores, input logic [31:0] word [CORES]);
        bit [CORES-1:0] pending;
        int waited;
        @(negedge clk);
        for (int c = 0; c < CORES; c++)
            if (cores[c]) begin
                cmd_valid[c] = 1'b1;
                cmd_data[c]  = word[c];
            end
        pending = cores;
        waited = 0;
        while (pending != '0 && waited < 2000) begin
            @(posedge clk);
            for (int c = 0; c < CORES; c++)
                if (pending[c] && cmd_ready[c] === 1'b1)
                    pending[c] = 1'b0;
            @(negedge clk);
            for (int c = 0; c < CORES; c++)
                if (cores[c] && !pending[c])
                    cmd_valid[c] = 1'b0;
            waited++;
        end
        if (pending != '0)
            fail($sformatf("commands to cores %04h never accepted", pending));
    endtask

    task automatic command(input int core, input logic [31:0] word);
        logic [31:0] words [CORES];
        for (int c = 0; c < CORES; c++)
            words[c] = word;
        issue(CORES'(1) << core, words);
    endtask

    task automatic settle();
        int still;
        still = 0;
        while (still < 100) begin
            @(negedge clk);
            if (rsp_due.size() == 0 && pb_req_valid !== 1'b1 && read_when.size() == 0)
                still++;
            else
                still = 0;
        end
    endtask

    function automatic logic [31:0] word_of(input logic [1:0] code, input int operand);
        return {code, 30'(operand)};
    endfunction

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        logic [31:0] words [CORES];
        int          core;
        int          alone [CORES];
        bit          pass;

        repeat (20) @(negedge clk);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (300) @(negedge clk);

        // fill: one core per slice, alone, a packet of 64 beats
        for (int k = 0; k < 4; k++) begin
            core = 4 * k + k;
            active_core = core;
            active_base = 24'(24'h010000 * (k + 1));
            command(core, word_of(CMD_LENGTH, 4096));
            command(core, word_of(CMD_OPEN, int'(active_base)));
            settle();
            if (fill_beats[k] != 64)
                fail($sformatf("slice %0d: %0d beats written, expected 64", k, fill_beats[k]));
        end
        active_core = -1;

        // credit: every core open on a packet of four halves, both halves fetched
        for (int c = 0; c < CORES; c++) begin
            command(c, word_of(CMD_LENGTH, 8192));
            active_core = c;
            active_base = 24'(24'h100000 + 24'h001000 * c);
            command(c, word_of(CMD_OPEN, int'(active_base)));
            settle();
        end
        for (int c = 0; c < CORES; c++) begin
            active_core = c;
            active_base = 24'(24'h100000 + 24'h001000 * c);
            command(c, word_of(CMD_ADVANCE, 0));
            settle();
            alone[c] = credit_latency[c];
            credit_latency[c] = -1;
        end
        active_core = -1;

        // all 16 cores advance in one cycle; the refills are not timed here
        for (int c = 0; c < CORES; c++)
            words[c] = word_of(CMD_ADVANCE, 0);
        issue('1, words);
        repeat (20) @(negedge clk);
        for (int c = 1; c < CORES; c++)
            if (advance_edge[c] != advance_edge[0])
                fail($sformatf("burst ADVANCE of core %0d accepted at cycle %0d, core 0 at %0d",
                               c, advance_edge[c], advance_edge[0]));

        // report
        for (int k = 0; k < 4; k++) begin
            $display("fill slice %0d: %0d cycles (%0d to %0d over %0d beats), plan %0d, bound 6",
                     k, fill_max[k], fill_min[k], fill_max[k], fill_beats[k], plan_fill(k));
            if (fill_min[k] != plan_fill(k) || fill_max[k] != plan_fill(k))
                fail($sformatf("fill latency of slice %0d is not the plan's %0d cycles", k, plan_fill(k)));
        end
        for (int c = 0; c < CORES; c++) begin
            $display("credit core %0d (slice %0d): %0d cycles alone, %0d in the burst, plan %0d, bound 4",
                     c, c / 4, alone[c], credit_latency[c], plan_credit(c / 4));
            if (alone[c] != plan_credit(c / 4) || credit_latency[c] != plan_credit(c / 4))
                fail($sformatf("credit latency of core %0d is not the plan's %0d cycles", c, plan_credit(c / 4)));
        end
        if (errors == 0)
            $display("LATENCY PASS");
        else
            $display("LATENCY FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("[%0.1f ns] ERROR watchdog", $realtime);
        $display("LATENCY FAIL watchdog");
        $finish;
    end

endmodule
