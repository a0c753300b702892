// ============================================================================
// pwe_prefetch_staging.sv: 64-slot in-order staging buffer
// ============================================================================

module pwe_prefetch_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         reserve_valid,
    input  logic [5:0]   reserve_slot,
    input  logic [3:0]   reserve_core,
    input  logic         reserve_half,
    input  logic [4:0]   reserve_beat,
    input  logic         reserve_last,
    input  logic [1:0]   reserve_epoch,

    output logic [63:0]  waiting,
    input  logic         accept_valid,
    input  logic [5:0]   accept_tag,

    input  logic         write_valid,
    input  logic [5:0]   write_tag,
    input  logic         write_poison,
    input  logic [511:0] write_data,

    output logic         head_read,
    output logic         read_valid,
    output logic [3:0]   read_core,
    output logic         read_half,
    output logic [4:0]   read_beat,
    output logic         read_last,
    output logic [1:0]   read_epoch,
    output logic         read_poison,
    output logic [511:0] read_data
);

    // ------------------------------------------------------------------------
    // Slot states
    // ------------------------------------------------------------------------

    logic [63:0] filled;
    logic [5:0]  head;
    logic [5:0]  head_after;
    logic        head_filled_next;

    // head_read is kept equal to filled[head] one cycle ahead, so the read
    // enable and the scheduler's slot count start from a register.
    always_comb begin
        if (head_read) begin
            head_filled_next = filled[head_after] || (write_valid && write_tag == head_after);
        end else begin
            head_filled_next = write_valid && write_tag == head;
        end
    end

    // A slot waits from its reservation to its first response, and is filled
    // from its SRAM write to its head read. The two never meet on one slot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting    <= '0;
            filled     <= '0;
            head       <= 6'd0;
            head_after <= 6'd1;
            head_read  <= 1'b0;
        end else begin
            for (int slot = 0; slot < 64; slot++) begin
                if (reserve_valid && reserve_slot == slot[5:0]) begin
                    waiting[slot] <= 1'b1;
                end else if (accept_valid && accept_tag == slot[5:0]) begin
                    waiting[slot] <= 1'b0;
                end

                if (write_valid && write_tag == slot[5:0]) begin
                    filled[slot] <= 1'b1;
                end else if (head_read && head == slot[5:0]) begin
                    filled[slot] <= 1'b0;
                end
            end
            if (head_read) begin
                head       <= head_after;
                head_after <= head_after + 6'd1;
            end
            head_read <= head_filled_next;
        end
    end

    // ------------------------------------------------------------------------
    // Slot metadata
    // ------------------------------------------------------------------------

    logic [63:0][3:0] slot_core;
    logic [63:0]      slot_half;
    logic [63:0][4:0] slot_beat;
    logic [63:0]      slot_last;
    logic [63:0][1:0] slot_epoch;
    logic [63:0]      slot_poison;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 64; slot++) begin
            if (reserve_valid && reserve_slot == slot[5:0]) begin
                slot_core[slot]  <= reserve_core;
                slot_half[slot]  <= reserve_half;
                slot_beat[slot]  <= reserve_beat;
                slot_last[slot]  <= reserve_last;
                slot_epoch[slot] <= reserve_epoch;
            end
            if (write_valid && write_tag == slot[5:0]) begin
                slot_poison[slot] <= write_poison;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head read
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= head_read;
        end
    end

    always_ff @(posedge clk) begin
        if (head_read) begin
            read_core   <= slot_core[head];
            read_half   <= slot_half[head];
            read_beat   <= slot_beat[head];
            read_last   <= slot_last[head];
            read_epoch  <= slot_epoch[head];
            read_poison <= slot_poison[head];
        end
    end

    // ------------------------------------------------------------------------
    // Staging SRAMs
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 8; bank++) begin : g_sram
        pwe_sram_staging u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ren     (head_read),
            .raddr   (head),
            .rdata   (read_data[64 * bank +: 64]),
            .wen     (write_valid),
            .waddr   (write_tag),
            .wdata   (write_data[64 * bank +: 64])
        );
    end

endmodule
