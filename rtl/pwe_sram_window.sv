// ============================================================================
// pwe_sram_window.sv: 64x256 single-port window SRAM wrapper
// ============================================================================

module pwe_sram_window (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    logic ram_clk;

    pwe_sram_clock_gate u_gate (
        .clk       (clk),
        .enable    (ce),
        .scan_en   (scan_en),
        .gated_clk (ram_clk)
    );

    fakeram7_64x256 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
