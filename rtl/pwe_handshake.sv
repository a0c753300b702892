// ============================================================================
// pwe_handshake.sv: repeating four-phase transfer between clock domains
// ============================================================================

module pwe_handshake #(
    parameter int               WIDTH         = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE   = '0,
    parameter int               SETTLE_CYCLES = 0
) (
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_load,

    input  logic             dst_clk,
    input  logic             dst_rst_n,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_update
);

    // ------------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------------

    logic             src_req;
    logic             src_ack_synced;
    logic [WIDTH-1:0] src_payload;
    logic             dst_ack;

    // The acknowledge synchronizer has no reset, so that after a source reset
    // the next request waits for the true state of the other side.
    pwe_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (src_clk),
        .rst_n (1'b1),
        .d     (dst_ack),
        .q     (src_ack_synced)
    );

    logic src_settled;

    // A source reset drops the request without an acknowledge, and a slower
    // destination may still capture on the old request for up to three of its
    // cycles. The first load after a reset therefore waits SETTLE_CYCLES.
    if (SETTLE_CYCLES > 0) begin : gen_settle
        localparam int COUNT_WIDTH = $clog2(SETTLE_CYCLES + 1);

        logic [COUNT_WIDTH-1:0] settle_count;

        always_ff @(posedge src_clk) begin
            if (!src_rst_n) begin
                settle_count <= '0;
            end else if (!src_settled) begin
                settle_count <= settle_count + 1'b1;
            end
        end

        assign src_settled = (settle_count == COUNT_WIDTH'(SETTLE_CYCLES));
    end else begin : gen_no_settle
        assign src_settled = 1'b1;
    end

    assign src_load = src_rst_n && !src_req && !src_ack_synced && src_settled;

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            src_req <= 1'b0;
        end else if (src_load) begin
            src_req <= 1'b1;
        end else if (src_ack_synced) begin
            src_req <= 1'b0;
        end
    end

    // Held from the load until the next load, which needs the acknowledge low
    // again. No reset, so a source reset cannot change it under a capture.
    always_ff @(posedge src_clk) begin
        if (src_load) begin
            src_payload <= src_data;
        end
    end

    // ------------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------------

    logic dst_req_synced;
    logic dst_capture;

    pwe_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (dst_clk),
        .rst_n (1'b1),
        .d     (src_req),
        .q     (dst_req_synced)
    );

    assign dst_capture = dst_req_synced && !dst_ack;

    // The acknowledge is held high in reset, so that the source drops any
    // request raised before the reset ends and loads a fresh payload once it
    // sees the acknowledge fall.
    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_ack <= 1'b1;
        end else begin
            dst_ack <= dst_req_synced;
        end
    end

    // captured copy
    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_data   <= RESET_VALUE;
            dst_update <= 1'b0;
        end else begin
            dst_update <= dst_capture;
            if (dst_capture) begin
                dst_data <= src_payload;
            end
        end
    end

endmodule
