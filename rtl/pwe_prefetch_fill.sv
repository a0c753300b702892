// ============================================================================
// pwe_prefetch_fill.sv: fill bus output register
// ============================================================================

module pwe_prefetch_fill (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         read_valid,
    input  logic [3:0]   read_core,
    input  logic         read_half,
    input  logic [4:0]   read_beat,
    input  logic         read_last,
    input  logic [1:0]   read_epoch,
    input  logic         read_poison,
    input  logic [511:0] read_data,

    output logic         fill_out_valid,
    output logic [3:0]   fill_out_sel,
    output logic [1:0]   fill_out_core,
    output logic         fill_out_half,
    output logic [4:0]   fill_out_beat,
    output logic         fill_out_last,
    output logic [1:0]   fill_out_epoch,
    output logic         fill_out_poison,
    output logic [511:0] fill_out_data
);

    logic beat_clk;

    pwe_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    // Select stays zero between beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_out_valid <= 1'b0;
            fill_out_sel   <= '0;
        end else begin
            fill_out_valid <= read_valid;
            fill_out_sel   <= read_valid ? (4'b0001 << read_core[3:2]) : 4'b0000;
        end
    end

    always_ff @(posedge beat_clk) begin
        fill_out_core   <= read_core[1:0];
        fill_out_half   <= read_half;
        fill_out_beat   <= read_beat;
        fill_out_last   <= read_last;
        fill_out_epoch  <= read_epoch;
        fill_out_poison <= read_poison;
        fill_out_data   <= read_data;
    end

endmodule
