// ============================================================================
// pwe_slice.sv: window slice for four handler cores
// ============================================================================

module pwe_slice #(
    parameter int ALIGN_LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         scan_en,
    // Loaded only once the layout flow stitches the scan chains
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    input  logic         core0_cmd_valid,
    output logic         core0_cmd_ready,
    input  logic [31:0]  core0_cmd_data,
    output logic         core0_ld_valid,
    output logic [127:0] core0_ld_data,
    output logic         core0_ld_error,

    input  logic         core1_cmd_valid,
    output logic         core1_cmd_ready,
    input  logic [31:0]  core1_cmd_data,
    output logic         core1_ld_valid,
    output logic [127:0] core1_ld_data,
    output logic         core1_ld_error,

    input  logic         core2_cmd_valid,
    output logic         core2_cmd_ready,
    input  logic [31:0]  core2_cmd_data,
    output logic         core2_ld_valid,
    output logic [127:0] core2_ld_data,
    output logic         core2_ld_error,

    input  logic         core3_cmd_valid,
    output logic         core3_cmd_ready,
    input  logic [31:0]  core3_cmd_data,
    output logic         core3_ld_valid,
    output logic [127:0] core3_ld_data,
    output logic         core3_ld_error,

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

    output logic [15:0]  ret_out_credit,
    output logic [3:0]   ret_out_valid,
    output logic [7:0]   ret_out_core,
    output logic [7:0]   ret_out_epoch,
    output logic [95:0]  ret_out_addr,
    output logic [43:0]  ret_out_beats,

    input  logic [11:0]  ret_in_credit,
    input  logic [2:0]   ret_in_valid,
    input  logic [5:0]   ret_in_core,
    input  logic [5:0]   ret_in_epoch,
    input  logic [71:0]  ret_in_addr,
    input  logic [32:0]  ret_in_beats,

    output logic [3:0]   sts_error
);

    if (ALIGN_LANES < 2 || ALIGN_LANES > 4) begin : g_lanes_check
        $error("ALIGN_LANES must lie in 2..4");
    end

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched by the layout flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Handler ports
    // ------------------------------------------------------------------------

    logic [3:0]         cmd_valid;
    logic [3:0]         cmd_ready;
    logic [3:0][31:0]   cmd_data;
    logic [3:0]         ld_valid;
    logic [3:0][127:0]  ld_data;
    logic [3:0]         ld_error;

    assign cmd_valid = {core3_cmd_valid, core2_cmd_valid, core1_cmd_valid, core0_cmd_valid};
    assign cmd_data  = {core3_cmd_data, core2_cmd_data, core1_cmd_data, core0_cmd_data};

    assign core0_cmd_ready = cmd_ready[0];
    assign core0_ld_valid  = ld_valid[0];
    assign core0_ld_data   = ld_data[0];
    assign core0_ld_error  = ld_error[0];
    assign core1_cmd_ready = cmd_ready[1];
    assign core1_ld_valid  = ld_valid[1];
    assign core1_ld_data   = ld_data[1];
    assign core1_ld_error  = ld_error[1];
    assign core2_cmd_ready = cmd_ready[2];
    assign core2_ld_valid  = ld_valid[2];
    assign core2_ld_data   = ld_data[2];
    assign core2_ld_error  = ld_error[2];
    assign core3_cmd_ready = cmd_ready[3];
    assign core3_ld_valid  = ld_valid[3];
    assign core3_ld_data   = ld_data[3];
    assign core3_ld_error  = ld_error[3];

    // ------------------------------------------------------------------------
    // Fill input
    // ------------------------------------------------------------------------

    logic [3:0]   write_hit;
    logic         write_half;
    logic [4:0]   write_beat;
    logic         write_last;
    logic [1:0]   write_epoch;
    logic         write_poison;
    logic [511:0] write_data;

    pwe_slice_fill u_fill (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .fill_in_valid   (fill_in_valid),
        .fill_in_sel     (fill_in_sel),
        .fill_in_core    (fill_in_core),
        .fill_in_half    (fill_in_half),
        .fill_in_beat    (fill_in_beat),
        .fill_in_last    (fill_in_last),
        .fill_in_epoch   (fill_in_epoch),
        .fill_in_poison  (fill_in_poison),
        .fill_in_data    (fill_in_data),
        .fill_out_valid  (fill_out_valid),
        .fill_out_sel    (fill_out_sel),
        .fill_out_core   (fill_out_core),
        .fill_out_half   (fill_out_half),
        .fill_out_beat   (fill_out_beat),
        .fill_out_last   (fill_out_last),
        .fill_out_epoch  (fill_out_epoch),
        .fill_out_poison (fill_out_poison),
        .fill_out_data   (fill_out_data),
        .write_hit       (write_hit),
        .write_half      (write_half),
        .write_beat      (write_beat),
        .write_last      (write_last),
        .write_epoch     (write_epoch),
        .write_poison    (write_poison),
        .write_data      (write_data)
    );

    // ------------------------------------------------------------------------
    // Cores
    // ------------------------------------------------------------------------

    logic [3:0]         read_request;
    logic [3:0]         read_grant;
    logic [3:0]         read_order;
    logic [3:0][4:0]    read_start;
    logic [3:0]         read_error;
    logic [3:0]         read_zero;
    logic [3:0][255:0]  rdata_even;
    logic [3:0][255:0]  rdata_odd;
    logic [3:0]         lane_valid;
    logic [3:0][127:0]  lane_data;
    logic [3:0]         lane_error;
    logic [3:0]         credit;
    logic [3:0]         message_valid;
    logic [3:0]         message_take;
    logic [3:0][1:0]    message_epoch;
    logic [3:0][23:0]   message_addr;
    logic [3:0][10:0]   message_beats;

    pwe_slice_core u_core0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cmd_valid     (cmd_valid[0]),
        .cmd_ready     (cmd_ready[0]),
        .cmd_data      (cmd_data[0]),
        .ld_valid      (ld_valid[0]),
        .ld_data       (ld_data[0]),
        .ld_error      (ld_error[0]),
        .fill_hit      (write_hit[0]),
        .fill_half     (write_half),
        .fill_beat     (write_beat),
        .fill_last     (write_last),
        .fill_epoch    (write_epoch),
        .fill_poison   (write_poison),
        .fill_data     (write_data),
        .read_request  (read_request[0]),
        .read_grant    (read_grant[0]),
        .read_order    (read_order[0]),
        .read_start    (read_start[0]),
        .read_error    (read_error[0]),
        .read_zero     (read_zero[0]),
        .rdata_even    (rdata_even[0]),
        .rdata_odd     (rdata_odd[0]),
        .lane_valid    (lane_valid[0]),
        .lane_data     (lane_data[0]),
        .lane_error    (lane_error[0]),
        .credit        (credit[0]),
        .message_valid (message_valid[0]),
        .message_take  (message_take[0]),
        .message_epoch (message_epoch[0]),
        .message_addr  (message_addr[0]),
        .message_beats (message_beats[0]),
        .error_pulse   (sts_error[0])
    );

    pwe_slice_core u_core1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cmd_valid     (cmd_valid[1]),
        .cmd_ready     (cmd_ready[1]),
        .cmd_data      (cmd_data[1]),
        .ld_valid      (ld_valid[1]),
        .ld_data       (ld_data[1]),
        .ld_error      (ld_error[1]),
        .fill_hit      (write_hit[1]),
        .fill_half     (write_half),
        .fill_beat     (write_beat),
        .fill_last     (write_last),
        .fill_epoch    (write_epoch),
        .fill_poison   (write_poison),
        .fill_data     (write_data),
        .read_request  (read_request[1]),
        .read_grant    (read_grant[1]),
        .read_order    (read_order[1]),
        .read_start    (read_start[1]),
        .read_error    (read_error[1]),
        .read_zero     (read_zero[1]),
        .rdata_even    (rdata_even[1]),
        .rdata_odd     (rdata_odd[1]),
        .lane_valid    (lane_valid[1]),
        .lane_data     (lane_data[1]),
        .lane_error    (lane_error[1]),
        .credit        (credit[1]),
        .message_valid (message_valid[1]),
        .message_take  (message_take[1]),
        .message_epoch (message_epoch[1]),
        .message_addr  (message_addr[1]),
        .message_beats (message_beats[1]),
        .error_pulse   (sts_error[1])
    );

    pwe_slice_core u_core2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cmd_valid     (cmd_valid[2]),
        .cmd_ready     (cmd_ready[2]),
        .cmd_data      (cmd_data[2]),
        .ld_valid      (ld_valid[2]),
        .ld_data       (ld_data[2]),
        .ld_error      (ld_error[2]),
        .fill_hit      (write_hit[2]),
        .fill_half     (write_half),
        .fill_beat     (write_beat),
        .fill_last     (write_last),
        .fill_epoch    (write_epoch),
        .fill_poison   (write_poison),
        .fill_data     (write_data),
        .read_request  (read_request[2]),
        .read_grant    (read_grant[2]),
        .read_order    (read_order[2]),
        .read_start    (read_start[2]),
        .read_error    (read_error[2]),
        .read_zero     (read_zero[2]),
        .rdata_even    (rdata_even[2]),
        .rdata_odd     (rdata_odd[2]),
        .lane_valid    (lane_valid[2]),
        .lane_data     (lane_data[2]),
        .lane_error    (lane_error[2]),
        .credit        (credit[2]),
        .message_valid (message_valid[2]),
        .message_take  (message_take[2]),
        .message_epoch (message_epoch[2]),
        .message_addr  (message_addr[2]),
        .message_beats (message_beats[2]),
        .error_pulse   (sts_error[2])
    );

    pwe_slice_core u_core3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cmd_valid     (cmd_valid[3]),
        .cmd_ready     (cmd_ready[3]),
        .cmd_data      (cmd_data[3]),
        .ld_valid      (ld_valid[3]),
        .ld_data       (ld_data[3]),
        .ld_error      (ld_error[3]),
        .fill_hit      (write_hit[3]),
        .fill_half     (write_half),
        .fill_beat     (write_beat),
        .fill_last     (write_last),
        .fill_epoch    (write_epoch),
        .fill_poison   (write_poison),
        .fill_data     (write_data),
        .read_request  (read_request[3]),
        .read_grant    (read_grant[3]),
        .read_order    (read_order[3]),
        .read_start    (read_start[3]),
        .read_error    (read_error[3]),
        .read_zero     (read_zero[3]),
        .rdata_even    (rdata_even[3]),
        .rdata_odd     (rdata_odd[3]),
        .lane_valid    (lane_valid[3]),
        .lane_data     (lane_data[3]),
        .lane_error    (lane_error[3]),
        .credit        (credit[3]),
        .message_valid (message_valid[3]),
        .message_take  (message_take[3]),
        .message_epoch (message_epoch[3]),
        .message_addr  (message_addr[3]),
        .message_beats (message_beats[3]),
        .error_pulse   (sts_error[3])
    );

    // ------------------------------------------------------------------------
    // Aligner lanes
    // ------------------------------------------------------------------------

    // Lane l serves core l and, when ALIGN_LANES + l < 4, core l + ALIGN_LANES
    for (genvar lane = 0; lane < ALIGN_LANES; lane++) begin : g_lane
        localparam int CORES = (lane + ALIGN_LANES < 4) ? 2 : 1;

        logic [CORES-1:0]        request;
        logic [CORES-1:0]        grant;
        logic [CORES-1:0]        order;
        logic [CORES-1:0][4:0]   start;
        logic [CORES-1:0]        error;
        logic [CORES-1:0]        zero;
        logic [CORES-1:0][255:0] even;
        logic [CORES-1:0][255:0] odd;
        logic [CORES-1:0]        out_valid;
        logic [127:0]            out_data;
        logic                    out_error;

        for (genvar slot = 0; slot < CORES; slot++) begin : g_slot
            localparam int CORE = lane + slot * ALIGN_LANES;

            assign request[slot]    = read_request[CORE];
            assign order[slot]      = read_order[CORE];
            assign start[slot]      = read_start[CORE];
            assign error[slot]      = read_error[CORE];
            assign zero[slot]       = read_zero[CORE];
            assign even[slot]       = rdata_even[CORE];
            assign odd[slot]        = rdata_odd[CORE];
            assign read_grant[CORE] = grant[slot];
            assign lane_valid[CORE] = out_valid[slot];
            assign lane_data[CORE]  = out_data;
            assign lane_error[CORE] = out_error;
        end

        pwe_slice_lane #(
            .CORES (CORES)
        ) u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .request    (request),
            .grant      (grant),
            .order      (order),
            .start      (start),
            .error      (error),
            .zero       (zero),
            .rdata_even (even),
            .rdata_odd  (odd),
            .out_valid  (out_valid),
            .out_data   (out_data),
            .out_error  (out_error)
        );
    end

    // ------------------------------------------------------------------------
    // Return lane
    // ------------------------------------------------------------------------

    pwe_slice_return u_return (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .credit         (credit),
        .message_valid  (message_valid),
        .message_take   (message_take),
        .message_epoch  (message_epoch),
        .message_addr   (message_addr),
        .message_beats  (message_beats),
        .ret_out_credit (ret_out_credit),
        .ret_out_valid  (ret_out_valid),
        .ret_out_core   (ret_out_core),
        .ret_out_epoch  (ret_out_epoch),
        .ret_out_addr   (ret_out_addr),
        .ret_out_beats  (ret_out_beats),
        .ret_in_credit  (ret_in_credit),
        .ret_in_valid   (ret_in_valid),
        .ret_in_core    (ret_in_core),
        .ret_in_epoch   (ret_in_epoch),
        .ret_in_addr    (ret_in_addr),
        .ret_in_beats   (ret_in_beats)
    );

endmodule
