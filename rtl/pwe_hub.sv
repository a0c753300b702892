// ============================================================================
// pwe_hub.sv: resets, ring node, domain crossings and error bits
// ============================================================================

module pwe_hub (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_mode,

    output logic        prefetch_rst_n,
    output logic [3:0]  slice_rst_n,
    output logic        top_rst_n,

    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,

    output logic        cfg_enable,
    output logic [6:0]  cfg_limit,
    output logic        cfg_clear_ecc,
    input  logic [15:0] sts_ecc_corrected,
    input  logic [15:0] sts_ecc_uncorrectable,
    input  logic [15:0] sts_error
);

    // ------------------------------------------------------------------------
    // Reset synchronizers and partition resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic ring_reset_n;

    pwe_reset_sync u_core_reset (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_n_raw (rst_n),
        .reset_n     (core_reset_n)
    );

    pwe_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .test_mode   (test_mode),
        .reset_n_raw (ring_rst_n),
        .reset_n     (ring_reset_n)
    );

    // partition reset registers
    always_ff @(posedge clk) begin
        prefetch_rst_n <= core_reset_n;
        slice_rst_n    <= {4{core_reset_n}};
        top_rst_n      <= core_reset_n;
    end

    // ------------------------------------------------------------------------
    // Ring node
    // ------------------------------------------------------------------------

    logic        ring_enable;
    logic [6:0]  ring_limit;
    logic [15:0] ring_error_clear;
    logic        ring_ecc_clear;
    logic        settings_load;
    logic [47:0] status_ring;

    pwe_ring_node u_ring_node (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_reset_n),
        .ring_in           (ring_in),
        .ring_out          (ring_out),
        .enable            (ring_enable),
        .limit             (ring_limit),
        .error_clear       (ring_error_clear),
        .ecc_clear         (ring_ecc_clear),
        .settings_load     (settings_load),
        .ecc_corrected     (status_ring[15:0]),
        .ecc_uncorrectable (status_ring[31:16]),
        .core_error        (status_ring[47:32])
    );

    // ------------------------------------------------------------------------
    // Settings and clears, ring to core
    // ------------------------------------------------------------------------

    localparam logic [24:0] SETTINGS_RESET = {16'd0, 1'b0, 7'd64, 1'b1};

    logic [24:0] settings_core;
    logic        settings_update;
    logic [15:0] error_clear_mask;

    pwe_handshake #(
        .WIDTH         (25),
        .RESET_VALUE   (SETTINGS_RESET),
        .SETTLE_CYCLES (0)
    ) u_settings (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_reset_n),
        .src_data   ({ring_error_clear, ring_ecc_clear, ring_limit, ring_enable}),
        .src_load   (settings_load),
        .dst_clk    (clk),
        .dst_rst_n  (top_rst_n),
        .dst_data   (settings_core),
        .dst_update (settings_update)
    );

    assign cfg_enable       = settings_core[0];
    assign cfg_limit        = settings_core[7:1];
    assign error_clear_mask = settings_update ? settings_core[24:9] : 16'd0;

    // Clears act once per transfer, in the cycle after the copy is taken.
    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            cfg_clear_ecc <= 1'b0;
        end else begin
            cfg_clear_ecc <= settings_update && settings_core[8];
        end
    end

    // ------------------------------------------------------------------------
    // Sticky error bits
    // ------------------------------------------------------------------------

    // An error pulse in the cycle of a clear wins, since it is the newer event.
    logic [15:0] core_error;

    always_ff @(posedge clk) begin
        if (!top_rst_n) begin
            core_error <= 16'd0;
        end else begin
            core_error <= (core_error & ~error_clear_mask) | sts_error;
        end
    end

    // ------------------------------------------------------------------------
    // Status, core to ring
    // ------------------------------------------------------------------------

    // The core side waits 40 core cycles after its reset before the first
    // load, four ring cycles, to outlast a capture on the dropped request.
    pwe_handshake #(
        .WIDTH         (48),
        .RESET_VALUE   (48'd0),
        .SETTLE_CYCLES (40)
    ) u_status (
        .src_clk    (clk),
        .src_rst_n  (top_rst_n),
        .src_data   ({core_error, sts_ecc_uncorrectable, sts_ecc_corrected}),
        /* verilator lint_off PINCONNECTEMPTY */
        .src_load   (),
        .dst_clk    (ring_clk),
        .dst_rst_n  (ring_reset_n),
        .dst_data   (status_ring),
        .dst_update ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

endmodule
