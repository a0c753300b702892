// ============================================================================
// pwe_top.sv: payload window engine top level
// ============================================================================

module pwe_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    output logic         pb_req_valid,
    input  logic         pb_req_ready,
    output logic [23:0]  pb_req_addr,
    output logic [5:0]   pb_req_tag,
    input  logic         pb_rsp_valid,
    input  logic [511:0] pb_rsp_data,
    input  logic [63:0]  pb_rsp_check,
    input  logic [5:0]   pb_rsp_tag,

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

    input  logic         core4_cmd_valid,
    output logic         core4_cmd_ready,
    input  logic [31:0]  core4_cmd_data,
    output logic         core4_ld_valid,
    output logic [127:0] core4_ld_data,
    output logic         core4_ld_error,

    input  logic         core5_cmd_valid,
    output logic         core5_cmd_ready,
    input  logic [31:0]  core5_cmd_data,
    output logic         core5_ld_valid,
    output logic [127:0] core5_ld_data,
    output logic         core5_ld_error,

    input  logic         core6_cmd_valid,
    output logic         core6_cmd_ready,
    input  logic [31:0]  core6_cmd_data,
    output logic         core6_ld_valid,
    output logic [127:0] core6_ld_data,
    output logic         core6_ld_error,

    input  logic         core7_cmd_valid,
    output logic         core7_cmd_ready,
    input  logic [31:0]  core7_cmd_data,
    output logic         core7_ld_valid,
    output logic [127:0] core7_ld_data,
    output logic         core7_ld_error,

    input  logic         core8_cmd_valid,
    output logic         core8_cmd_ready,
    input  logic [31:0]  core8_cmd_data,
    output logic         core8_ld_valid,
    output logic [127:0] core8_ld_data,
    output logic         core8_ld_error,

    input  logic         core9_cmd_valid,
    output logic         core9_cmd_ready,
    input  logic [31:0]  core9_cmd_data,
    output logic         core9_ld_valid,
    output logic [127:0] core9_ld_data,
    output logic         core9_ld_error,

    input  logic         core10_cmd_valid,
    output logic         core10_cmd_ready,
    input  logic [31:0]  core10_cmd_data,
    output logic         core10_ld_valid,
    output logic [127:0] core10_ld_data,
    output logic         core10_ld_error,

    input  logic         core11_cmd_valid,
    output logic         core11_cmd_ready,
    input  logic [31:0]  core11_cmd_data,
    output logic         core11_ld_valid,
    output logic [127:0] core11_ld_data,
    output logic         core11_ld_error,

    input  logic         core12_cmd_valid,
    output logic         core12_cmd_ready,
    input  logic [31:0]  core12_cmd_data,
    output logic         core12_ld_valid,
    output logic [127:0] core12_ld_data,
    output logic         core12_ld_error,

    input  logic         core13_cmd_valid,
    output logic         core13_cmd_ready,
    input  logic [31:0]  core13_cmd_data,
    output logic         core13_ld_valid,
    output logic [127:0] core13_ld_data,
    output logic         core13_ld_error,

    input  logic         core14_cmd_valid,
    output logic         core14_cmd_ready,
    input  logic [31:0]  core14_cmd_data,
    output logic         core14_ld_valid,
    output logic [127:0] core14_ld_data,
    output logic         core14_ld_error,

    input  logic         core15_cmd_valid,
    output logic         core15_cmd_ready,
    input  logic [31:0]  core15_cmd_data,
    output logic         core15_ld_valid,
    output logic [127:0] core15_ld_data,
    output logic         core15_ld_error,

    input  logic [7:0]   ring_in,
    output logic [7:0]   ring_out,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [41:0]  scan_in,
    output logic [41:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets, control and status
    // ------------------------------------------------------------------------

    logic        prefetch_rst_n;
    logic [3:0]  slice_rst_n;
    logic        top_rst_n;

    logic        cfg_enable;
    logic [6:0]  cfg_limit;
    logic        cfg_clear_ecc;
    logic [15:0] sts_ecc_corrected;
    logic [15:0] sts_ecc_uncorrectable;
    logic [15:0] sts_error;

    // ------------------------------------------------------------------------
    // Fill bus segments
    // ------------------------------------------------------------------------

    logic         prefetch_fill_valid;
    logic [3:0]   prefetch_fill_sel;
    logic [1:0]   prefetch_fill_core;
    logic         prefetch_fill_half;
    logic [4:0]   prefetch_fill_beat;
    logic         prefetch_fill_last;
    logic [1:0]   prefetch_fill_epoch;
    logic         prefetch_fill_poison;
    logic [511:0] prefetch_fill_data;

    logic         slice0_fill_valid;
    logic [3:0]   slice0_fill_sel;
    logic [1:0]   slice0_fill_core;
    logic         slice0_fill_half;
    logic [4:0]   slice0_fill_beat;
    logic         slice0_fill_last;
    logic [1:0]   slice0_fill_epoch;
    logic         slice0_fill_poison;
    logic [511:0] slice0_fill_data;

    logic         slice1_fill_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]   slice1_fill_sel;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]   slice1_fill_core;
    logic         slice1_fill_half;
    logic [4:0]   slice1_fill_beat;
    logic         slice1_fill_last;
    logic [1:0]   slice1_fill_epoch;
    logic         slice1_fill_poison;
    logic [511:0] slice1_fill_data;

    logic         station_fill_valid;
    logic [1:0]   station_fill_sel;
    logic [1:0]   station_fill_core;
    logic         station_fill_half;
    logic [4:0]   station_fill_beat;
    logic         station_fill_last;
    logic [1:0]   station_fill_epoch;
    logic         station_fill_poison;
    logic [511:0] station_fill_data;

    logic         slice2_fill_valid;
    logic [3:0]   slice2_fill_sel;
    logic [1:0]   slice2_fill_core;
    logic         slice2_fill_half;
    logic [4:0]   slice2_fill_beat;
    logic         slice2_fill_last;
    logic [1:0]   slice2_fill_epoch;
    logic         slice2_fill_poison;
    logic [511:0] slice2_fill_data;

    // ------------------------------------------------------------------------
    // Return lane segments
    // ------------------------------------------------------------------------

    logic [15:0]  slice0_ret_credit;
    logic [3:0]   slice0_ret_valid;
    logic [7:0]   slice0_ret_core;
    logic [7:0]   slice0_ret_epoch;
    logic [95:0]  slice0_ret_addr;
    logic [43:0]  slice0_ret_beats;

    // Lane 3 of slices 1 to 3 is never used. Lane 2 of slice 2 carries only
    // the idle tie of slice 3's east input, so the station drops it and
    // slice 1's east lane 2 is tied idle instead.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]  slice1_ret_credit;
    logic [3:0]   slice1_ret_valid;
    logic [7:0]   slice1_ret_core;
    logic [7:0]   slice1_ret_epoch;
    logic [95:0]  slice1_ret_addr;
    logic [43:0]  slice1_ret_beats;

    logic [7:0]   station_ret_credit;
    logic [1:0]   station_ret_valid;
    logic [3:0]   station_ret_core;
    logic [3:0]   station_ret_epoch;
    logic [47:0]  station_ret_addr;
    logic [21:0]  station_ret_beats;

    logic [15:0]  slice2_ret_credit;
    logic [3:0]   slice2_ret_valid;
    logic [7:0]   slice2_ret_core;
    logic [7:0]   slice2_ret_epoch;
    logic [95:0]  slice2_ret_addr;
    logic [43:0]  slice2_ret_beats;

    logic [15:0]  slice3_ret_credit;
    logic [3:0]   slice3_ret_valid;
    logic [7:0]   slice3_ret_core;
    logic [7:0]   slice3_ret_epoch;
    logic [95:0]  slice3_ret_addr;
    logic [43:0]  slice3_ret_beats;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Outputs left open
    // ------------------------------------------------------------------------

    // The east end of the fill bus is open, and the top's scan inputs are read
    // only once the chains are stitched.
    /* verilator lint_off UNUSEDSIGNAL */
    logic         slice3_fill_valid;
    logic [3:0]   slice3_fill_sel;
    logic [1:0]   slice3_fill_core;
    logic         slice3_fill_half;
    logic [4:0]   slice3_fill_beat;
    logic         slice3_fill_last;
    logic [1:0]   slice3_fill_epoch;
    logic         slice3_fill_poison;
    logic [511:0] slice3_fill_data;
    logic [1:0]   scan_in_top;
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains 40 and 41 belong to the top and are stitched by the layout flow.
    assign scan_in_top     = scan_in[41:40];
    assign scan_out[41:40] = 2'b00;

    // ------------------------------------------------------------------------
    // Hub
    // ------------------------------------------------------------------------

    pwe_hub u_hub (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .test_mode             (test_mode),
        .prefetch_rst_n        (prefetch_rst_n),
        .slice_rst_n           (slice_rst_n),
        .top_rst_n             (top_rst_n),
        .ring_in               (ring_in),
        .ring_out              (ring_out),
        .cfg_enable            (cfg_enable),
        .cfg_limit             (cfg_limit),
        .cfg_clear_ecc         (cfg_clear_ecc),
        .sts_ecc_corrected     (sts_ecc_corrected),
        .sts_ecc_uncorrectable (sts_ecc_uncorrectable),
        .sts_error             (sts_error)
    );

    // ------------------------------------------------------------------------
    // Prefetcher
    // ------------------------------------------------------------------------

    pwe_prefetch u_prefetch (
        .clk                   (clk),
        .rst_n                 (prefetch_rst_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .scan_in               (scan_in[7:0]),
        .scan_out              (scan_out[7:0]),
        .pb_req_valid          (pb_req_valid),
        .pb_req_ready          (pb_req_ready),
        .pb_req_addr           (pb_req_addr),
        .pb_req_tag            (pb_req_tag),
        .pb_rsp_valid          (pb_rsp_valid),
        .pb_rsp_data           (pb_rsp_data),
        .pb_rsp_check          (pb_rsp_check),
        .pb_rsp_tag            (pb_rsp_tag),
        .fill_out_valid        (prefetch_fill_valid),
        .fill_out_sel          (prefetch_fill_sel),
        .fill_out_core         (prefetch_fill_core),
        .fill_out_half         (prefetch_fill_half),
        .fill_out_beat         (prefetch_fill_beat),
        .fill_out_last         (prefetch_fill_last),
        .fill_out_epoch        (prefetch_fill_epoch),
        .fill_out_poison       (prefetch_fill_poison),
        .fill_out_data         (prefetch_fill_data),
        .ret_in_credit         (slice0_ret_credit),
        .ret_in_valid          (slice0_ret_valid),
        .ret_in_core           (slice0_ret_core),
        .ret_in_epoch          (slice0_ret_epoch),
        .ret_in_addr           (slice0_ret_addr),
        .ret_in_beats          (slice0_ret_beats),
        .cfg_enable            (cfg_enable),
        .cfg_limit             (cfg_limit),
        .cfg_clear_ecc         (cfg_clear_ecc),
        .sts_ecc_corrected     (sts_ecc_corrected),
        .sts_ecc_uncorrectable (sts_ecc_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Slice 0, cores 0 to 3
    // ------------------------------------------------------------------------

    pwe_slice u_slice0 (
        .clk             (clk),
        .rst_n           (slice_rst_n[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8]),
        .core0_cmd_valid (core0_cmd_valid),
        .core0_cmd_ready (core0_cmd_ready),
        .core0_cmd_data  (core0_cmd_data),
        .core0_ld_valid  (core0_ld_valid),
        .core0_ld_data   (core0_ld_data),
        .core0_ld_error  (core0_ld_error),
        .core1_cmd_valid (core1_cmd_valid),
        .core1_cmd_ready (core1_cmd_ready),
        .core1_cmd_data  (core1_cmd_data),
        .core1_ld_valid  (core1_ld_valid),
        .core1_ld_data   (core1_ld_data),
        .core1_ld_error  (core1_ld_error),
        .core2_cmd_valid (core2_cmd_valid),
        .core2_cmd_ready (core2_cmd_ready),
        .core2_cmd_data  (core2_cmd_data),
        .core2_ld_valid  (core2_ld_valid),
        .core2_ld_data   (core2_ld_data),
        .core2_ld_error  (core2_ld_error),
        .core3_cmd_valid (core3_cmd_valid),
        .core3_cmd_ready (core3_cmd_ready),
        .core3_cmd_data  (core3_cmd_data),
        .core3_ld_valid  (core3_ld_valid),
        .core3_ld_data   (core3_ld_data),
        .core3_ld_error  (core3_ld_error),
        .fill_in_valid   (prefetch_fill_valid),
        .fill_in_sel     (prefetch_fill_sel),
        .fill_in_core    (prefetch_fill_core),
        .fill_in_half    (prefetch_fill_half),
        .fill_in_beat    (prefetch_fill_beat),
        .fill_in_last    (prefetch_fill_last),
        .fill_in_epoch   (prefetch_fill_epoch),
        .fill_in_poison  (prefetch_fill_poison),
        .fill_in_data    (prefetch_fill_data),
        .fill_out_valid  (slice0_fill_valid),
        .fill_out_sel    (slice0_fill_sel),
        .fill_out_core   (slice0_fill_core),
        .fill_out_half   (slice0_fill_half),
        .fill_out_beat   (slice0_fill_beat),
        .fill_out_last   (slice0_fill_last),
        .fill_out_epoch  (slice0_fill_epoch),
        .fill_out_poison (slice0_fill_poison),
        .fill_out_data   (slice0_fill_data),
        .ret_out_credit  (slice0_ret_credit),
        .ret_out_valid   (slice0_ret_valid),
        .ret_out_core    (slice0_ret_core),
        .ret_out_epoch   (slice0_ret_epoch),
        .ret_out_addr    (slice0_ret_addr),
        .ret_out_beats   (slice0_ret_beats),
        .ret_in_credit   (slice1_ret_credit[11:0]),
        .ret_in_valid    (slice1_ret_valid[2:0]),
        .ret_in_core     (slice1_ret_core[5:0]),
        .ret_in_epoch    (slice1_ret_epoch[5:0]),
        .ret_in_addr     (slice1_ret_addr[71:0]),
        .ret_in_beats    (slice1_ret_beats[32:0]),
        .sts_error       (sts_error[3:0])
    );

    // ------------------------------------------------------------------------
    // Slice 1, cores 4 to 7
    // ------------------------------------------------------------------------

    pwe_slice u_slice1 (
        .clk             (clk),
        .rst_n           (slice_rst_n[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16]),
        .core0_cmd_valid (core4_cmd_valid),
        .core0_cmd_ready (core4_cmd_ready),
        .core0_cmd_data  (core4_cmd_data),
        .core0_ld_valid  (core4_ld_valid),
        .core0_ld_data   (core4_ld_data),
        .core0_ld_error  (core4_ld_error),
        .core1_cmd_valid (core5_cmd_valid),
        .core1_cmd_ready (core5_cmd_ready),
        .core1_cmd_data  (core5_cmd_data),
        .core1_ld_valid  (core5_ld_valid),
        .core1_ld_data   (core5_ld_data),
        .core1_ld_error  (core5_ld_error),
        .core2_cmd_valid (core6_cmd_valid),
        .core2_cmd_ready (core6_cmd_ready),
        .core2_cmd_data  (core6_cmd_data),
        .core2_ld_valid  (core6_ld_valid),
        .core2_ld_data   (core6_ld_data),
        .core2_ld_error  (core6_ld_error),
        .core3_cmd_valid (core7_cmd_valid),
        .core3_cmd_ready (core7_cmd_ready),
        .core3_cmd_data  (core7_cmd_data),
        .core3_ld_valid  (core7_ld_valid),
        .core3_ld_data   (core7_ld_data),
        .core3_ld_error  (core7_ld_error),
        .fill_in_valid   (slice0_fill_valid),
        .fill_in_sel     (slice0_fill_sel),
        .fill_in_core    (slice0_fill_core),
        .fill_in_half    (slice0_fill_half),
        .fill_in_beat    (slice0_fill_beat),
        .fill_in_last    (slice0_fill_last),
        .fill_in_epoch   (slice0_fill_epoch),
        .fill_in_poison  (slice0_fill_poison),
        .fill_in_data    (slice0_fill_data),
        .fill_out_valid  (slice1_fill_valid),
        .fill_out_sel    (slice1_fill_sel),
        .fill_out_core   (slice1_fill_core),
        .fill_out_half   (slice1_fill_half),
        .fill_out_beat   (slice1_fill_beat),
        .fill_out_last   (slice1_fill_last),
        .fill_out_epoch  (slice1_fill_epoch),
        .fill_out_poison (slice1_fill_poison),
        .fill_out_data   (slice1_fill_data),
        .ret_out_credit  (slice1_ret_credit),
        .ret_out_valid   (slice1_ret_valid),
        .ret_out_core    (slice1_ret_core),
        .ret_out_epoch   (slice1_ret_epoch),
        .ret_out_addr    (slice1_ret_addr),
        .ret_out_beats   (slice1_ret_beats),
        .ret_in_credit   ({4'd0, station_ret_credit}),
        .ret_in_valid    ({1'b0, station_ret_valid}),
        .ret_in_core     ({2'd0, station_ret_core}),
        .ret_in_epoch    ({2'd0, station_ret_epoch}),
        .ret_in_addr     ({24'd0, station_ret_addr}),
        .ret_in_beats    ({11'd0, station_ret_beats}),
        .sts_error       (sts_error[7:4])
    );

    // ------------------------------------------------------------------------
    // Station ST2, between slices 1 and 2
    // ------------------------------------------------------------------------

    pwe_station u_st2 (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .fill_in_valid   (slice1_fill_valid),
        .fill_in_sel     (slice1_fill_sel[1:0]),
        .fill_in_core    (slice1_fill_core),
        .fill_in_half    (slice1_fill_half),
        .fill_in_beat    (slice1_fill_beat),
        .fill_in_last    (slice1_fill_last),
        .fill_in_epoch   (slice1_fill_epoch),
        .fill_in_poison  (slice1_fill_poison),
        .fill_in_data    (slice1_fill_data),
        .fill_out_valid  (station_fill_valid),
        .fill_out_sel    (station_fill_sel),
        .fill_out_core   (station_fill_core),
        .fill_out_half   (station_fill_half),
        .fill_out_beat   (station_fill_beat),
        .fill_out_last   (station_fill_last),
        .fill_out_epoch  (station_fill_epoch),
        .fill_out_poison (station_fill_poison),
        .fill_out_data   (station_fill_data),
        .ret_in_credit   (slice2_ret_credit[7:0]),
        .ret_in_valid    (slice2_ret_valid[1:0]),
        .ret_in_core     (slice2_ret_core[3:0]),
        .ret_in_epoch    (slice2_ret_epoch[3:0]),
        .ret_in_addr     (slice2_ret_addr[47:0]),
        .ret_in_beats    (slice2_ret_beats[21:0]),
        .ret_out_credit  (station_ret_credit),
        .ret_out_valid   (station_ret_valid),
        .ret_out_core    (station_ret_core),
        .ret_out_epoch   (station_ret_epoch),
        .ret_out_addr    (station_ret_addr),
        .ret_out_beats   (station_ret_beats)
    );

    // ------------------------------------------------------------------------
    // Slice 2, cores 8 to 11
    // ------------------------------------------------------------------------

    pwe_slice u_slice2 (
        .clk             (clk),
        .rst_n           (slice_rst_n[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24]),
        .core0_cmd_valid (core8_cmd_valid),
        .core0_cmd_ready (core8_cmd_ready),
        .core0_cmd_data  (core8_cmd_data),
        .core0_ld_valid  (core8_ld_valid),
        .core0_ld_data   (core8_ld_data),
        .core0_ld_error  (core8_ld_error),
        .core1_cmd_valid (core9_cmd_valid),
        .core1_cmd_ready (core9_cmd_ready),
        .core1_cmd_data  (core9_cmd_data),
        .core1_ld_valid  (core9_ld_valid),
        .core1_ld_data   (core9_ld_data),
        .core1_ld_error  (core9_ld_error),
        .core2_cmd_valid (core10_cmd_valid),
        .core2_cmd_ready (core10_cmd_ready),
        .core2_cmd_data  (core10_cmd_data),
        .core2_ld_valid  (core10_ld_valid),
        .core2_ld_data   (core10_ld_data),
        .core2_ld_error  (core10_ld_error),
        .core3_cmd_valid (core11_cmd_valid),
        .core3_cmd_ready (core11_cmd_ready),
        .core3_cmd_data  (core11_cmd_data),
        .core3_ld_valid  (core11_ld_valid),
        .core3_ld_data   (core11_ld_data),
        .core3_ld_error  (core11_ld_error),
        .fill_in_valid   (station_fill_valid),
        .fill_in_sel     ({2'b00, station_fill_sel}),
        .fill_in_core    (station_fill_core),
        .fill_in_half    (station_fill_half),
        .fill_in_beat    (station_fill_beat),
        .fill_in_last    (station_fill_last),
        .fill_in_epoch   (station_fill_epoch),
        .fill_in_poison  (station_fill_poison),
        .fill_in_data    (station_fill_data),
        .fill_out_valid  (slice2_fill_valid),
        .fill_out_sel    (slice2_fill_sel),
        .fill_out_core   (slice2_fill_core),
        .fill_out_half   (slice2_fill_half),
        .fill_out_beat   (slice2_fill_beat),
        .fill_out_last   (slice2_fill_last),
        .fill_out_epoch  (slice2_fill_epoch),
        .fill_out_poison (slice2_fill_poison),
        .fill_out_data   (slice2_fill_data),
        .ret_out_credit  (slice2_ret_credit),
        .ret_out_valid   (slice2_ret_valid),
        .ret_out_core    (slice2_ret_core),
        .ret_out_epoch   (slice2_ret_epoch),
        .ret_out_addr    (slice2_ret_addr),
        .ret_out_beats   (slice2_ret_beats),
        .ret_in_credit   (slice3_ret_credit[11:0]),
        .ret_in_valid    (slice3_ret_valid[2:0]),
        .ret_in_core     (slice3_ret_core[5:0]),
        .ret_in_epoch    (slice3_ret_epoch[5:0]),
        .ret_in_addr     (slice3_ret_addr[71:0]),
        .ret_in_beats    (slice3_ret_beats[32:0]),
        .sts_error       (sts_error[11:8])
    );

    // ------------------------------------------------------------------------
    // Slice 3, cores 12 to 15
    // ------------------------------------------------------------------------

    pwe_slice u_slice3 (
        .clk             (clk),
        .rst_n           (slice_rst_n[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[39:32]),
        .scan_out        (scan_out[39:32]),
        .core0_cmd_valid (core12_cmd_valid),
        .core0_cmd_ready (core12_cmd_ready),
        .core0_cmd_data  (core12_cmd_data),
        .core0_ld_valid  (core12_ld_valid),
        .core0_ld_data   (core12_ld_data),
        .core0_ld_error  (core12_ld_error),
        .core1_cmd_valid (core13_cmd_valid),
        .core1_cmd_ready (core13_cmd_ready),
        .core1_cmd_data  (core13_cmd_data),
        .core1_ld_valid  (core13_ld_valid),
        .core1_ld_data   (core13_ld_data),
        .core1_ld_error  (core13_ld_error),
        .core2_cmd_valid (core14_cmd_valid),
        .core2_cmd_ready (core14_cmd_ready),
        .core2_cmd_data  (core14_cmd_data),
        .core2_ld_valid  (core14_ld_valid),
        .core2_ld_data   (core14_ld_data),
        .core2_ld_error  (core14_ld_error),
        .core3_cmd_valid (core15_cmd_valid),
        .core3_cmd_ready (core15_cmd_ready),
        .core3_cmd_data  (core15_cmd_data),
        .core3_ld_valid  (core15_ld_valid),
        .core3_ld_data   (core15_ld_data),
        .core3_ld_error  (core15_ld_error),
        .fill_in_valid   (slice2_fill_valid),
        .fill_in_sel     (slice2_fill_sel),
        .fill_in_core    (slice2_fill_core),
        .fill_in_half    (slice2_fill_half),
        .fill_in_beat    (slice2_fill_beat),
        .fill_in_last    (slice2_fill_last),
        .fill_in_epoch   (slice2_fill_epoch),
        .fill_in_poison  (slice2_fill_poison),
        .fill_in_data    (slice2_fill_data),
        .fill_out_valid  (slice3_fill_valid),
        .fill_out_sel    (slice3_fill_sel),
        .fill_out_core   (slice3_fill_core),
        .fill_out_half   (slice3_fill_half),
        .fill_out_beat   (slice3_fill_beat),
        .fill_out_last   (slice3_fill_last),
        .fill_out_epoch  (slice3_fill_epoch),
        .fill_out_poison (slice3_fill_poison),
        .fill_out_data   (slice3_fill_data),
        .ret_out_credit  (slice3_ret_credit),
        .ret_out_valid   (slice3_ret_valid),
        .ret_out_core    (slice3_ret_core),
        .ret_out_epoch   (slice3_ret_epoch),
        .ret_out_addr    (slice3_ret_addr),
        .ret_out_beats   (slice3_ret_beats),
        .ret_in_credit   (12'd0),
        .ret_in_valid    (3'd0),
        .ret_in_core     (6'd0),
        .ret_in_epoch    (6'd0),
        .ret_in_addr     (72'd0),
        .ret_in_beats    (33'd0),
        .sts_error       (sts_error[15:12])
    );

endmodule
