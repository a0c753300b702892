// ============================================================================
// ICGx5_ASAP7_75t_R.v: simulation model of the SRAM clock gate
// ============================================================================

module ICGx5_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    // transparent while the clock is low
    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
