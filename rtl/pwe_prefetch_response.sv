// ============================================================================
// pwe_prefetch_response.sv: response input, ECC pipeline and counters
// ============================================================================

module pwe_prefetch_response (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         pb_rsp_valid,
    input  logic [511:0] pb_rsp_data,
    input  logic [63:0]  pb_rsp_check,
    input  logic [5:0]   pb_rsp_tag,

    input  logic         quiet_done,
    input  logic [63:0]  waiting,
    output logic         accept_valid,
    output logic [5:0]   accept_tag,

    output logic         write_valid,
    output logic [5:0]   write_tag,
    output logic         write_poison,
    output logic [511:0] write_data,

    input  logic         clear_ecc,
    output logic [15:0]  sts_ecc_corrected,
    output logic [15:0]  sts_ecc_uncorrectable
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic         input_valid;
    logic [5:0]   input_tag;
    logic [511:0] input_data;
    logic [63:0]  input_check;
    logic         input_clk;

    pwe_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (pb_rsp_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= pb_rsp_valid;
        end
    end

    always_ff @(posedge input_clk) begin
        input_tag   <= pb_rsp_tag;
        input_data  <= pb_rsp_data;
        input_check <= pb_rsp_check;
    end

    // A response counts only while its slot waits, so a second response to
    // the same tag finds the slot cleared at the edge before and is dropped.
    assign accept_valid = input_valid && quiet_done && waiting[input_tag];
    assign accept_tag   = input_tag;

    // ------------------------------------------------------------------------
    // ECC stage 1: syndromes
    // ------------------------------------------------------------------------

    logic [7:0][6:0] input_syndrome;
    logic [7:0]      input_parity;

    for (genvar word = 0; word < 8; word++) begin : g_syndrome
        pwe_secded_syndrome u_syndrome (
            .data     (input_data[64 * word +: 64]),
            .check    (input_check[8 * word +: 8]),
            .syndrome (input_syndrome[word]),
            .parity   (input_parity[word])
        );
    end

    // Also read by the stage 2 gate's enable latch
    /* verilator lint_off SYNCASYNCNET */
    logic            stage1_valid;
    /* verilator lint_on SYNCASYNCNET */
    logic [5:0]      stage1_tag;
    logic [511:0]    stage1_data;
    logic [7:0][6:0] stage1_syndrome;
    logic [7:0]      stage1_parity;
    logic            stage1_clk;

    pwe_clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (input_valid),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= accept_valid;
        end
    end

    always_ff @(posedge stage1_clk) begin
        stage1_tag      <= input_tag;
        stage1_data     <= input_data;
        stage1_syndrome <= input_syndrome;
        stage1_parity   <= input_parity;
    end

    // ------------------------------------------------------------------------
    // ECC stage 2: correction
    // ------------------------------------------------------------------------

    logic [511:0] stage1_corrected_data;
    logic [7:0]   stage1_corrected;
    logic [7:0]   stage1_uncorrectable;

    for (genvar word = 0; word < 8; word++) begin : g_correct
        pwe_secded_correct u_correct (
            .data           (stage1_data[64 * word +: 64]),
            .syndrome       (stage1_syndrome[word]),
            .parity         (stage1_parity[word]),
            .corrected_data (stage1_corrected_data[64 * word +: 64]),
            .corrected      (stage1_corrected[word]),
            .uncorrectable  (stage1_uncorrectable[word])
        );
    end

    logic         stage2_valid;
    logic [5:0]   stage2_tag;
    logic [511:0] stage2_data;
    logic         stage2_poison;
    logic         stage2_corrected;
    logic         stage2_clk;

    pwe_clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage1_valid),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge stage2_clk) begin
        stage2_tag       <= stage1_tag;
        stage2_data      <= stage1_corrected_data;
        stage2_poison    <= |stage1_uncorrectable;
        stage2_corrected <= |stage1_corrected;
    end

    assign write_valid  = stage2_valid;
    assign write_tag    = stage2_tag;
    assign write_poison = stage2_poison;
    assign write_data   = stage2_data;

    // ------------------------------------------------------------------------
    // ECC counters
    // ------------------------------------------------------------------------

    // A clear wins over a beat counted at the same edge
    always_ff @(posedge clk) begin
        if (!rst_n || clear_ecc) begin
            sts_ecc_corrected     <= '0;
            sts_ecc_uncorrectable <= '0;
        end else if (stage2_valid) begin
            if (stage2_poison) begin
                if (sts_ecc_uncorrectable != 16'hffff) begin
                    sts_ecc_uncorrectable <= sts_ecc_uncorrectable + 16'd1;
                end
            end else if (stage2_corrected) begin
                if (sts_ecc_corrected != 16'hffff) begin
                    sts_ecc_corrected <= sts_ecc_corrected + 16'd1;
                end
            end
        end
    end

endmodule
