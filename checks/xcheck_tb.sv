// ============================================================================
// xcheck_tb.sv: unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

// Port group of one handler core, held idle, with its outputs gathered
`define CORE(n) \
    logic         core``n``_cmd_valid; \
    logic         core``n``_cmd_ready; \
    logic [31:0]  core``n``_cmd_data; \
    logic         core``n``_ld_valid; \
    logic [127:0] core``n``_ld_data; \
    logic         core``n``_ld_error; \
    assign core``n``_cmd_valid = 1'b0; \
    assign core``n``_cmd_data  = '0; \
    assign cmd_ready[n]        = core``n``_cmd_ready; \
    assign ld_valid[n]         = core``n``_ld_valid; \
    assign ld_error[n]         = core``n``_ld_error; \
    assign ld_data[n]          = core``n``_ld_data;

module xcheck_tb;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Both resets are held for RESET_NS, and the outputs must be known from
    // the settle times on, in reset and after it, for RUN_CYCLES more cycles.
    localparam real CLK_NS        = 1.0;
    localparam real RING_NS       = 10.0;
    localparam real RING_PHASE_NS = 3.3;
    localparam real RESET_NS      = 100.0;
    localparam int  CORE_SETTLE   = 16;
    localparam int  RING_SETTLE   = 6;
    localparam int  RUN_CYCLES    = 400;

    // The top's chain of ring clock flops, sampled with the ring outputs
    localparam int  RING_CHAIN    = 40;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;

    logic         pb_req_valid;
    logic         pb_req_ready = 1'b0;
    logic [23:0]  pb_req_addr;
    logic [5:0]   pb_req_tag;
    logic         pb_rsp_valid = 1'b0;
    logic [511:0] pb_rsp_data = '0;
    logic [63:0]  pb_rsp_check = '0;
    logic [5:0]   pb_rsp_tag = '0;

    logic [15:0]  cmd_ready;
    logic [15:0]  ld_valid;
    logic [15:0]  ld_error;
    logic [127:0] ld_data [16];

    `CORE(0)
    `CORE(1)
    `CORE(2)
    `CORE(3)
    `CORE(4)
    `CORE(5)
    `CORE(6)
    `CORE(7)
    `CORE(8)
    `CORE(9)
    `CORE(10)
    `CORE(11)
    `CORE(12)
    `CORE(13)
    `CORE(14)
    `CORE(15)

    logic [7:0]   ring_in = '0;
    logic [7:0]   ring_out;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [41:0]  scan_in = '0;
    logic [41:0]  scan_out;

    pwe_top dut (.*);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    always #(CLK_NS / 2) clk = ~clk;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_NS / 2) ring_clk = ~ring_clk;
    end

    initial begin
        #(RESET_NS);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int core_cycles = 0;
    int ring_cycles = 0;
    int unknown_count = 0;
    int core_checks = 0;
    int ring_checks = 0;

    // Each output is reported at its first unknown sample only
    bit reported [string];

    task automatic report_unknown(string name, string value);
        unknown_count++;
        if (!reported.exists(name)) begin
            reported[name] = 1'b1;
            $display("XCHECK unknown %s = %s at %0t ps, core cycle %0d, ring cycle %0d",
                     name, value, $time, core_cycles, ring_cycles);
        end
    endtask

    // Outputs are sampled at the falling edge, half a period after they change
    always @(negedge clk) begin
        core_cycles++;
        if (core_cycles > CORE_SETTLE) begin
            core_checks++;
            for (int core = 0; core < 16; core++) begin
                if ($isunknown(cmd_ready[core]))
                    report_unknown($sformatf("core%0d_cmd_ready", core), $sformatf("%b", cmd_ready[core]));
                if ($isunknown(ld_valid[core]))
                    report_unknown($sformatf("core%0d_ld_valid", core), $sformatf("%b", ld_valid[core]));
                if ($isunknown(ld_error[core]))
                    report_unknown($sformatf("core%0d_ld_error", core), $sformatf("%b", ld_error[core]));
                if (ld_valid[core] === 1'b1 && $isunknown(ld_data[core]))
                    report_unknown($sformatf("core%0d_ld_data", core), $sformatf("%h", ld_data[core]));
            end
            if ($isunknown(pb_req_valid))
                report_unknown("pb_req_valid", $sformatf("%b", pb_req_valid));
            if (pb_req_valid === 1'b1 && $isunknown({pb_req_addr, pb_req_tag}))
                report_unknown("pb_req_addr/pb_req_tag", $sformatf("%h/%h", pb_req_addr, pb_req_tag));
            // Each chain is judged on its own, since each ends on its own flop
            for (int chain = 0; chain < 42; chain++)
                if (chain != RING_CHAIN && scan_en === 1'b0 && $isunknown(scan_out[chain]))
                    report_unknown($sformatf("scan_out[%0d]", chain), $sformatf("%b", scan_out[chain]));
        end
    end

    always @(negedge ring_clk) begin
        ring_cycles++;
        if (ring_cycles > RING_SETTLE) begin
            ring_checks++;
            if ($isunknown(ring_out))
                report_unknown("ring_out", $sformatf("%b", ring_out));
            if (scan_en === 1'b0 && $isunknown(scan_out[RING_CHAIN]))
                report_unknown($sformatf("scan_out[%0d]", RING_CHAIN), $sformatf("%b", scan_out[RING_CHAIN]));
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        #(RESET_NS + RUN_CYCLES * CLK_NS);
        $display("XCHECK samples: %0d core cycles, %0d ring cycles, resets released at %0.1f ns",
                 core_checks, ring_checks, RESET_NS);
        if (unknown_count != 0) begin
            $display("XCHECK FAIL %0d unknown samples on %0d outputs", unknown_count, reported.num());
            $error("control outputs unknown after reset");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
