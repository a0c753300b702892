// ============================================================================
// pwe_station.sv: fill and return bus station ST2
// ============================================================================

module pwe_station (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fill_in_valid,
    input  logic [1:0]   fill_in_sel,
    input  logic [1:0]   fill_in_core,
    input  logic         fill_in_half,
    input  logic [4:0]   fill_in_beat,
    input  logic         fill_in_last,
    input  logic [1:0]   fill_in_epoch,
    input  logic         fill_in_poison,
    input  logic [511:0] fill_in_data,

    output logic         fill_out_valid,
    output logic [1:0]   fill_out_sel,
    output logic [1:0]   fill_out_core,
    output logic         fill_out_half,
    output logic [4:0]   fill_out_beat,
    output logic         fill_out_last,
    output logic [1:0]   fill_out_epoch,
    output logic         fill_out_poison,
    output logic [511:0] fill_out_data,

    input  logic [7:0]   ret_in_credit,
    input  logic [1:0]   ret_in_valid,
    input  logic [3:0]   ret_in_core,
    input  logic [3:0]   ret_in_epoch,
    input  logic [47:0]  ret_in_addr,
    input  logic [21:0]  ret_in_beats,

    output logic [7:0]   ret_out_credit,
    output logic [1:0]   ret_out_valid,
    output logic [3:0]   ret_out_core,
    output logic [3:0]   ret_out_epoch,
    output logic [47:0]  ret_out_addr,
    output logic [21:0]  ret_out_beats
);

    // ------------------------------------------------------------------------
    // Fill register
    // ------------------------------------------------------------------------

    // Only beats for slices 2 and 3 are taken. The others would be dropped
    // downstream anyway, and this keeps the gated register still for them.
    // The condition is written out twice, since lint flags a net that feeds
    // both the gate's latch model and a flip-flop.
    logic fill_clk;

    pwe_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_in_valid && (fill_in_sel != 2'b00)),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_out_valid <= 1'b0;
        end else begin
            fill_out_valid <= fill_in_valid && (fill_in_sel != 2'b00);
        end
    end

    always_ff @(posedge fill_clk) begin
        fill_out_sel    <= fill_in_sel;
        fill_out_core   <= fill_in_core;
        fill_out_half   <= fill_in_half;
        fill_out_beat   <= fill_in_beat;
        fill_out_last   <= fill_in_last;
        fill_out_epoch  <= fill_in_epoch;
        fill_out_poison <= fill_in_poison;
        fill_out_data   <= fill_in_data;
    end

    // ------------------------------------------------------------------------
    // Return lane registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_out_credit <= 8'd0;
            ret_out_valid  <= 2'b00;
        end else begin
            ret_out_credit <= ret_in_credit;
            ret_out_valid  <= ret_in_valid;
        end
    end

    logic message_clk;

    pwe_clock_gate u_message_gate (
        .clk       (clk),
        .enable    (ret_in_valid != 2'b00),
        .scan_en   (scan_en),
        .gated_clk (message_clk)
    );

    always_ff @(posedge message_clk) begin
        ret_out_core  <= ret_in_core;
        ret_out_epoch <= ret_in_epoch;
        ret_out_addr  <= ret_in_addr;
        ret_out_beats <= ret_in_beats;
    end

endmodule
