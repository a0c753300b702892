// ============================================================================
// pwe_slice_fill.sv: fill bus feedthrough and fill input register
// ============================================================================

module pwe_slice_fill (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fill_in_valid,
    input  logic [3:0]   fill_in_sel,
    input  logic [1:0]   fill_in_core,
    input  logic         fill_in_half,
    input  logic [4:0]   fill_in_beat,
    input  logic         fill_in_last,
    input  logic [1:0]   fill_in_epoch,
    input  logic         fill_in_poison,
    input  logic [511:0] fill_in_data,

    output logic         fill_out_valid,
    output logic [3:0]   fill_out_sel,
    output logic [1:0]   fill_out_core,
    output logic         fill_out_half,
    output logic [4:0]   fill_out_beat,
    output logic         fill_out_last,
    output logic [1:0]   fill_out_epoch,
    output logic         fill_out_poison,
    output logic [511:0] fill_out_data,

    output logic [3:0]   write_hit,
    output logic         write_half,
    output logic [4:0]   write_beat,
    output logic         write_last,
    output logic [1:0]   write_epoch,
    output logic         write_poison,
    output logic [511:0] write_data
);

    // ------------------------------------------------------------------------
    // Feedthrough
    // ------------------------------------------------------------------------

    assign fill_out_valid  = fill_in_valid;
    assign fill_out_sel    = {1'b0, fill_in_sel[3:1]};
    assign fill_out_core   = fill_in_core;
    assign fill_out_half   = fill_in_half;
    assign fill_out_beat   = fill_in_beat;
    assign fill_out_last   = fill_in_last;
    assign fill_out_epoch  = fill_in_epoch;
    assign fill_out_poison = fill_in_poison;
    assign fill_out_data   = fill_in_data;

    // ------------------------------------------------------------------------
    // Fill input register
    // ------------------------------------------------------------------------

    logic       take;
    logic       write_valid;
    logic [1:0] write_core;
    logic       fill_clk;

    assign take = fill_in_valid & fill_in_sel[0];

    pwe_clock_gate u_gate_fill (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        write_core   <= fill_in_core;
        write_half   <= fill_in_half;
        write_beat   <= fill_in_beat;
        write_last   <= fill_in_last;
        write_epoch  <= fill_in_epoch;
        write_poison <= fill_in_poison;
        write_data   <= fill_in_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= take;
        end
    end

    always_comb begin
        for (int core = 0; core < 4; core++) begin
            write_hit[core] = write_valid & (write_core == 2'(core));
        end
    end

endmodule
