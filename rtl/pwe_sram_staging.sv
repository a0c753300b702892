// ============================================================================
// pwe_sram_staging.sv: 64x64 two-port staging SRAM wrapper
// ============================================================================

module pwe_sram_staging (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata
);

    logic read_clk;
    logic write_clk;

    pwe_sram_clock_gate u_gate_read (
        .clk       (clk),
        .enable    (ren),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    pwe_sram_clock_gate u_gate_write (
        .clk       (clk),
        .enable    (wen),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    fakeregfile_64x64 u_ram (
        .rclk      (read_clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (write_clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
