// ============================================================================
// pwe_sram_clock_gate.sv: clock gate wrapper for one SRAM clock pin
// ============================================================================

module pwe_sram_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // Sized for the SRAM clock pin's 25 fF, where the register gates' ICGx1
    // breaks the pin's slew limit at SS. The layout takes its SLVT twin.
    ICGx5_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
