// ============================================================================
// pwe_slice_lane.sv: aligner lane for one or two cores
// ============================================================================

module pwe_slice_lane #(
    parameter int CORES = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic [CORES-1:0]        request,
    output logic [CORES-1:0]        grant,
    input  logic [CORES-1:0]        order,
    input  logic [CORES-1:0][4:0]   start,
    input  logic [CORES-1:0]        error,
    input  logic [CORES-1:0]        zero,
    input  logic [CORES-1:0][255:0] rdata_even,
    input  logic [CORES-1:0][255:0] rdata_odd,

    output logic [CORES-1:0]        out_valid,
    output logic [127:0]            out_data,
    output logic                    out_error
);

    logic         issue_valid;
    logic         issue_order;
    logic [4:0]   issue_start;
    logic         issue_error;
    logic         issue_zero;
    logic [255:0] word_even;
    logic [255:0] word_odd;
    logic         select_valid;
    logic [255:0] select_data;
    logic [3:0]   select_start;
    logic         select_error;
    logic         select_clk;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    if (CORES == 2) begin : g_pair
        logic turn;
        logic pick;
        logic issue_core;
        logic select_core;

        // Round robin: turn names the core that wins the next tie
        assign grant[0] = request[0] & (~request[1] | ~turn);
        assign grant[1] = request[1] & (~request[0] | turn);
        assign pick     = grant[1];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                turn <= 1'b0;
            end else if (grant[0]) begin
                turn <= 1'b1;
            end else if (grant[1]) begin
                turn <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            issue_core  <= pick;
            issue_order <= order[pick];
            issue_start <= start[pick];
            issue_error <= error[pick];
            issue_zero  <= zero[pick];
        end

        assign word_even = issue_core ? rdata_even[1] : rdata_even[0];
        assign word_odd  = issue_core ? rdata_odd[1] : rdata_odd[0];

        always_ff @(posedge select_clk) begin
            select_core <= issue_core;
        end

        assign out_valid[0] = select_valid & ~select_core;
        assign out_valid[1] = select_valid & select_core;
    end else begin : g_single
        assign grant = request;

        always_ff @(posedge clk) begin
            issue_order <= order[0];
            issue_start <= start[0];
            issue_error <= error[0];
            issue_zero  <= zero[0];
        end

        assign word_even = rdata_even[0];
        assign word_odd  = rdata_odd[0];

        assign out_valid[0] = select_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= |grant;
        end
    end

    // ------------------------------------------------------------------------
    // Select stage
    // ------------------------------------------------------------------------

    logic [255:0] word_first;
    logic [127:0] word_second;
    logic [255:0] select_next;

    // Keep the 32 bytes that hold the 16 wanted, in window order
    assign word_first  = issue_order ? word_odd : word_even;
    assign word_second = issue_order ? word_even[127:0] : word_odd[127:0];

    always_comb begin
        if (issue_zero) begin
            select_next = 256'd0;
        end else if (issue_start[4]) begin
            select_next = {word_second, word_first[255:128]};
        end else begin
            select_next = word_first;
        end
    end

    pwe_clock_gate u_gate_select (
        .clk       (clk),
        .enable    (issue_valid),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_data  <= select_next;
        select_start <= issue_start[3:0];
        select_error <= issue_error;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= issue_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Byte rotation
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            out_data[8*i +: 8] = select_data[8*(i + int'(select_start)) +: 8];
        end
    end

    assign out_error = select_error;

endmodule
