// ============================================================================
// scan_shift_tb.sv: pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

// Port group of one handler core, held idle
`define CORE(n) \
    logic         core``n``_cmd_valid = 1'b0; \
    logic         core``n``_cmd_ready; \
    logic [31:0]  core``n``_cmd_data = '0; \
    logic         core``n``_ld_valid; \
    logic [127:0] core``n``_ld_data; \
    logic         core``n``_ld_error;

module scan_shift_tb;

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    localparam int  CHAINS   = 42;
    localparam real SHIFT_NS = 10.0;

    // +cycles=N sets the shift length, at least the longest chain plus the
    // bits that must arrive intact
    int cycles = 0;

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
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [41:0]  scan_in = '0;
    logic [41:0]  scan_out;

    pwe_top dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both clocks shift at the same rate and phase. No chain crosses between
    // them, so the ring clock chain (40) shifts beside the others. The
    // resets stay asserted, since scan_en takes every flop off its reset.
    initial begin
        forever begin
            #(SHIFT_NS / 2);
            clk      = 1'b1;
            ring_clk = 1'b1;
            #(SHIFT_NS / 2);
            clk      = 1'b0;
            ring_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    // One 32-bit Galois LFSR per chain, each from its own seed, so that a
    // chain that shows another chain's bits is told apart
    logic [31:0] lfsr [CHAINS];

    function automatic logic [31:0] lfsr_step(logic [31:0] state);
        return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
    endfunction

    // ------------------------------------------------------------------------
    // Shift and record
    // ------------------------------------------------------------------------

    // Cycle k samples scan_out and then drives the bit that rising edge k+1
    // takes, so a chain of L flops shows the bit of cycle k at cycle k+L.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
            $display("SHIFT FAIL no +cycles=N given");
            $error("no shift length");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

        $display("SHIFT start %0d cycles of %0.1f ns, %0d chains", cycles, SHIFT_NS, CHAINS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            logic [41:0] bits;
            if (cycle > 0)
                @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = lfsr_step(lfsr[chain]);
                bits[chain] = lfsr[chain][0];
            end
            $display("SHIFT %0d %b %b", cycle, scan_out, bits);
            scan_in = bits;
        end
        $display("SHIFT end");
        $finish;
    end

endmodule
