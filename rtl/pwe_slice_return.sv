// ============================================================================
// pwe_slice_return.sv: return lane register and OPEN message arbiter
// ============================================================================

module pwe_slice_return (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [3:0]        credit,
    input  logic [3:0]        message_valid,
    output logic [3:0]        message_take,
    input  logic [3:0][1:0]   message_epoch,
    input  logic [3:0][23:0]  message_addr,
    input  logic [3:0][10:0]  message_beats,

    output logic [15:0]       ret_out_credit,
    output logic [3:0]        ret_out_valid,
    output logic [7:0]        ret_out_core,
    output logic [7:0]        ret_out_epoch,
    output logic [95:0]       ret_out_addr,
    output logic [43:0]       ret_out_beats,

    input  logic [11:0]       ret_in_credit,
    input  logic [2:0]        ret_in_valid,
    input  logic [5:0]        ret_in_core,
    input  logic [5:0]        ret_in_epoch,
    input  logic [71:0]       ret_in_addr,
    input  logic [32:0]       ret_in_beats
);

    // ------------------------------------------------------------------------
    // Round robin over the message buffers
    // ------------------------------------------------------------------------

    logic [1:0] last_served;
    logic [1:0] pick;
    logic       found;

    always_comb begin
        found = 1'b0;
        pick  = last_served;
        for (int step = 1; step <= 4; step++) begin
            if (!found && message_valid[last_served + 2'(step)]) begin
                found = 1'b1;
                pick  = last_served + 2'(step);
            end
        end
    end

    always_comb begin
        for (int core = 0; core < 4; core++) begin
            message_take[core] = found & (pick == 2'(core));
        end
    end

    // ------------------------------------------------------------------------
    // Lane register
    // ------------------------------------------------------------------------

    logic [3:0]  lane_credit;
    logic        lane_valid;
    logic [1:0]  lane_core;
    logic [1:0]  lane_epoch;
    logic [23:0] lane_addr;
    logic [10:0] lane_beats;
    logic        message_clk;

    pwe_clock_gate u_gate_message (
        .clk       (clk),
        .enable    (found),
        .scan_en   (scan_en),
        .gated_clk (message_clk)
    );

    always_ff @(posedge message_clk) begin
        lane_core  <= pick;
        lane_epoch <= message_epoch[pick];
        lane_addr  <= message_addr[pick];
        lane_beats <= message_beats[pick];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_credit <= 4'd0;
            lane_valid  <= 1'b0;
            last_served <= 2'd3;
        end else begin
            lane_credit <= credit;
            lane_valid  <= found;
            if (found) begin
                last_served <= pick;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane outputs
    // ------------------------------------------------------------------------

    assign ret_out_credit = {ret_in_credit, lane_credit};
    assign ret_out_valid  = {ret_in_valid, lane_valid};
    assign ret_out_core   = {ret_in_core, lane_core};
    assign ret_out_epoch  = {ret_in_epoch, lane_epoch};
    assign ret_out_addr   = {ret_in_addr, lane_addr};
    assign ret_out_beats  = {ret_in_beats, lane_beats};

endmodule
