// ============================================================================
// pwe_reset_sync.sv: reset release synchronizer with test bypass
// ============================================================================

module pwe_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic reset_n_raw,
    output logic reset_n
);

    logic reset_n_synced;

    // The raw port drives the data input, not the reset, so that only the
    // first stage ever samples it. The stages themselves need no reset.
    pwe_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (reset_n_raw),
        .q     (reset_n_synced)
    );

    assign reset_n = test_mode ? reset_n_raw : reset_n_synced;

endmodule
