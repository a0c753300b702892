// ============================================================================
// pwe_prefetch.sv: prefetch partition
// ============================================================================

module pwe_prefetch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // scan_in is read once the layout stitches the chains, and no logic here
    // needs test_mode
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    output logic         pb_req_valid,
    input  logic         pb_req_ready,
    output logic [23:0]  pb_req_addr,
    output logic [5:0]   pb_req_tag,
    // The clock gate model's enable latch reads pb_rsp_valid and read_valid,
    // which lint takes for an asynchronous use beside their registers.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         pb_rsp_valid,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [511:0] pb_rsp_data,
    input  logic [63:0]  pb_rsp_check,
    input  logic [5:0]   pb_rsp_tag,

    output logic         fill_out_valid,
    output logic [3:0]   fill_out_sel,
    output logic [1:0]   fill_out_core,
    output logic         fill_out_half,
    output logic [4:0]   fill_out_beat,
    output logic         fill_out_last,
    output logic [1:0]   fill_out_epoch,
    output logic         fill_out_poison,
    output logic [511:0] fill_out_data,

    input  logic [15:0]  ret_in_credit,
    input  logic [3:0]   ret_in_valid,
    input  logic [7:0]   ret_in_core,
    input  logic [7:0]   ret_in_epoch,
    input  logic [95:0]  ret_in_addr,
    input  logic [43:0]  ret_in_beats,

    input  logic         cfg_enable,
    input  logic [6:0]   cfg_limit,
    input  logic         cfg_clear_ecc,
    output logic [15:0]  sts_ecc_corrected,
    output logic [15:0]  sts_ecc_uncorrectable
);

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic       enable;
    logic [6:0] limit;
    logic       clear_ecc;

    always_ff @(posedge clk) begin
        enable    <= cfg_enable;
        limit     <= cfg_limit;
        clear_ecc <= cfg_clear_ecc;
    end

    // ------------------------------------------------------------------------
    // Window table
    // ------------------------------------------------------------------------

    logic [15:0]       open_hit;
    logic [15:0]       has_credit;
    logic [15:0][23:0] base;
    logic [15:0][9:0]  last_beat;
    logic [15:0][4:0]  next_half;
    logic [15:0][1:0]  epoch;
    logic [1:0][15:0]  take_by_ready;

    pwe_prefetch_window u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .ret_in_credit (ret_in_credit),
        .ret_in_valid  (ret_in_valid),
        .ret_in_core   (ret_in_core),
        .ret_in_epoch  (ret_in_epoch),
        .ret_in_addr   (ret_in_addr),
        .ret_in_beats  (ret_in_beats),
        .pb_req_ready  (pb_req_ready),
        .take_by_ready (take_by_ready),
        .open_hit      (open_hit),
        .has_credit    (has_credit),
        .base          (base),
        .last_beat     (last_beat),
        .next_half     (next_half),
        .epoch         (epoch)
    );

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    logic       head_read;
    logic       quiet_done;
    logic       reserve_valid;
    logic [5:0] reserve_slot;
    logic [3:0] reserve_core;
    logic       reserve_half;
    logic [4:0] reserve_beat;
    logic       reserve_last;
    logic [1:0] reserve_epoch;

    pwe_prefetch_scheduler u_scheduler (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (enable),
        .limit         (limit),
        .head_read     (head_read),
        .quiet_done    (quiet_done),
        .open_hit      (open_hit),
        .has_credit    (has_credit),
        .base          (base),
        .last_beat     (last_beat),
        .next_half     (next_half),
        .epoch         (epoch),
        .take_by_ready (take_by_ready),
        .pb_req_valid  (pb_req_valid),
        .pb_req_ready  (pb_req_ready),
        .pb_req_addr   (pb_req_addr),
        .pb_req_tag    (pb_req_tag),
        .reserve_valid (reserve_valid),
        .reserve_slot  (reserve_slot),
        .reserve_core  (reserve_core),
        .reserve_half  (reserve_half),
        .reserve_beat  (reserve_beat),
        .reserve_last  (reserve_last),
        .reserve_epoch (reserve_epoch)
    );

    // ------------------------------------------------------------------------
    // Response path
    // ------------------------------------------------------------------------

    logic [63:0]  waiting;
    logic         accept_valid;
    logic [5:0]   accept_tag;
    logic         write_valid;
    logic [5:0]   write_tag;
    logic         write_poison;
    logic [511:0] write_data;

    pwe_prefetch_response u_response (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .pb_rsp_valid          (pb_rsp_valid),
        .pb_rsp_data           (pb_rsp_data),
        .pb_rsp_check          (pb_rsp_check),
        .pb_rsp_tag            (pb_rsp_tag),
        .quiet_done            (quiet_done),
        .waiting               (waiting),
        .accept_valid          (accept_valid),
        .accept_tag            (accept_tag),
        .write_valid           (write_valid),
        .write_tag             (write_tag),
        .write_poison          (write_poison),
        .write_data            (write_data),
        .clear_ecc             (clear_ecc),
        .sts_ecc_corrected     (sts_ecc_corrected),
        .sts_ecc_uncorrectable (sts_ecc_uncorrectable)
    );

    // ------------------------------------------------------------------------
    // Staging buffer
    // ------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    logic         read_valid;
    /* verilator lint_on SYNCASYNCNET */
    logic [3:0]   read_core;
    logic         read_half;
    logic [4:0]   read_beat;
    logic         read_last;
    logic [1:0]   read_epoch;
    logic         read_poison;
    logic [511:0] read_data;

    pwe_prefetch_staging u_staging (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .reserve_valid (reserve_valid),
        .reserve_slot  (reserve_slot),
        .reserve_core  (reserve_core),
        .reserve_half  (reserve_half),
        .reserve_beat  (reserve_beat),
        .reserve_last  (reserve_last),
        .reserve_epoch (reserve_epoch),
        .waiting       (waiting),
        .accept_valid  (accept_valid),
        .accept_tag    (accept_tag),
        .write_valid   (write_valid),
        .write_tag     (write_tag),
        .write_poison  (write_poison),
        .write_data    (write_data),
        .head_read     (head_read),
        .read_valid    (read_valid),
        .read_core     (read_core),
        .read_half     (read_half),
        .read_beat     (read_beat),
        .read_last     (read_last),
        .read_epoch    (read_epoch),
        .read_poison   (read_poison),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Fill output
    // ------------------------------------------------------------------------

    pwe_prefetch_fill u_fill (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .read_valid      (read_valid),
        .read_core       (read_core),
        .read_half       (read_half),
        .read_beat       (read_beat),
        .read_last       (read_last),
        .read_epoch      (read_epoch),
        .read_poison     (read_poison),
        .read_data       (read_data),
        .fill_out_valid  (fill_out_valid),
        .fill_out_sel    (fill_out_sel),
        .fill_out_core   (fill_out_core),
        .fill_out_half   (fill_out_half),
        .fill_out_beat   (fill_out_beat),
        .fill_out_last   (fill_out_last),
        .fill_out_epoch  (fill_out_epoch),
        .fill_out_poison (fill_out_poison),
        .fill_out_data   (fill_out_data)
    );

endmodule
