// ============================================================================
// pwe_slice_core.sv: command port, window state and SRAM pair of one core
// ============================================================================

module pwe_slice_core (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    // Bits 29:24 carry no operand
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         ld_valid,
    output logic [127:0] ld_data,
    output logic         ld_error,

    input  logic         fill_hit,
    input  logic         fill_half,
    input  logic [4:0]   fill_beat,
    input  logic         fill_last,
    input  logic [1:0]   fill_epoch,
    input  logic         fill_poison,
    input  logic [511:0] fill_data,

    output logic         read_request,
    input  logic         read_grant,
    output logic         read_order,
    output logic [4:0]   read_start,
    output logic         read_error,
    output logic         read_zero,
    output logic [255:0] rdata_even,
    output logic [255:0] rdata_odd,
    input  logic         lane_valid,
    input  logic [127:0] lane_data,
    input  logic         lane_error,

    output logic         credit,
    output logic         message_valid,
    input  logic         message_take,
    output logic [1:0]   message_epoch,
    output logic [23:0]  message_addr,
    output logic [10:0]  message_beats,

    output logic         error_pulse
);

    localparam logic [1:0] CMD_LOAD    = 2'd0;
    localparam logic [1:0] CMD_ADVANCE = 2'd1;
    localparam logic [1:0] CMD_OPEN    = 2'd2;
    localparam logic [1:0] CMD_LENGTH  = 2'd3;

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------

    // The head register holds the command being executed. A command accepted
    // while the head stalls goes to the skid register, so cmd_ready can be a
    // register and still take one command per cycle.
    logic        head_valid;
    logic [25:0] head_cmd;
    logic [25:0] head_next;
    logic        head_load;
    logic        head_fire;
    logic        head_clk;
    logic        skid_valid;
    logic        skid_next;
    logic [25:0] skid_cmd;
    logic        skid_load;
    logic        skid_clk;
    logic        accept;
    logic        cmd_ready_q;

    // The ports fall with the partition's reset itself, since their registers
    // only clear at the edge that already resets the logic behind them.
    assign cmd_ready = cmd_ready_q & rst_n;

    assign accept    = cmd_valid & cmd_ready;
    assign head_load = ~head_valid | head_fire;
    assign skid_load = cmd_valid & head_valid & ~skid_valid;
    assign head_next = skid_valid ? skid_cmd : {cmd_data[31:30], cmd_data[23:0]};
    assign skid_next = skid_valid ? ~head_fire : accept & head_valid & ~head_fire;

    pwe_clock_gate u_gate_head (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    pwe_clock_gate u_gate_skid (
        .clk       (clk),
        .enable    (skid_load),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge head_clk) begin
        head_cmd <= head_next;
    end

    always_ff @(posedge skid_clk) begin
        skid_cmd <= {cmd_data[31:30], cmd_data[23:0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            skid_valid  <= 1'b0;
            cmd_ready_q <= 1'b0;
        end else begin
            head_valid  <= skid_valid | accept | (head_valid & ~head_fire);
            skid_valid  <= skid_next;
            cmd_ready_q <= ~skid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------

    logic        window_open;
    logic [1:0]  epoch;
    logic [4:0]  first_half;
    logic [5:0]  packet_halves;
    logic [1:0]  half_valid;
    logic [63:0] poison;
    logic        first_pending;
    logic [10:0] length_beats;
    logic        half_base;

    assign half_base = first_half[0];

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    logic [1:0]  head_op;
    logic        is_load;
    logic        is_advance;
    logic        is_open;
    logic        is_length;

    assign head_op    = head_cmd[25:24];
    assign is_load    = head_valid & (head_op == CMD_LOAD);
    assign is_advance = head_valid & (head_op == CMD_ADVANCE);
    assign is_open    = head_valid & (head_op == CMD_OPEN);
    assign is_length  = head_valid & (head_op == CMD_LENGTH);

    // ------------------------------------------------------------------------
    // Fill write
    // ------------------------------------------------------------------------

    logic fill_write;

    assign fill_write = fill_hit & window_open & (fill_epoch == epoch);

    // ------------------------------------------------------------------------
    // Load issue
    // ------------------------------------------------------------------------

    logic [11:0] offset;
    logic [5:0]  beat_last;
    logic [5:0]  word_next;
    logic        half_first;
    logic        half_last;
    logic        halves_ready;
    logic        offset_wrap;
    logic        load_fire;
    logic [5:0]  read_addr_even;
    logic [5:0]  read_addr_odd;

    assign offset       = head_cmd[11:0];
    assign beat_last    = offset[11:6] + {5'd0, offset[5:0] > 6'd48};
    assign word_next    = offset[11:6] + 6'd1;
    assign half_first   = half_base ^ offset[11];
    assign half_last    = half_base ^ beat_last[5];
    assign halves_ready = half_valid[half_first] & half_valid[half_last];
    assign offset_wrap  = (offset[11:4] == 8'hff) & (offset[3:0] != 4'd0);

    // No window: the load answers in its own slot and waits for nothing
    assign read_request = is_load & (~window_open | (halves_ready & ~fill_write));
    assign load_fire    = read_request & read_grant;

    // Odd bank holds the first word or the one after it
    assign read_addr_odd  = {half_first, offset[10:6]};
    assign read_addr_even = offset[5] ? {half_base ^ word_next[5], word_next[4:0]} : read_addr_odd;

    assign read_order = offset[5];
    assign read_start = offset[4:0];
    assign read_zero  = ~window_open;
    assign read_error = ~window_open
                      | poison[{half_first, offset[10:6]}]
                      | poison[{half_last, beat_last[4:0]}];

    // ------------------------------------------------------------------------
    // Advance, open and length
    // ------------------------------------------------------------------------

    logic       advance_fire;
    logic       advance_step;
    logic       next_in_packet;
    logic       after_in_packet;
    logic       open_fire;
    logic [5:0] open_halves;
    logic [10:0] length_next;

    assign next_in_packet  = ({1'b0, first_half} + 6'd1) < packet_halves;
    assign after_in_packet = ({1'b0, first_half} + 6'd2) < packet_halves;

    assign advance_fire = is_advance & (~window_open | half_valid[~half_base]);
    assign advance_step = advance_fire & window_open & next_in_packet;
    assign credit       = advance_step & after_in_packet;

    assign open_fire   = is_open & ~first_pending & ~message_valid;
    assign open_halves = length_beats[10:5] + {5'd0, length_beats[4:0] != 5'd0};

    // Length 0 is taken as one byte
    assign length_next = (head_cmd[15:0] == 16'd0)
                       ? 11'd1
                       : {1'b0, head_cmd[15:6]} + {10'd0, head_cmd[5:0] != 6'd0};

    assign head_fire = load_fire | advance_fire | open_fire | is_length;

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------

    logic error_event;

    // read_error also stands for a LOAD without an open window
    assign error_event = (load_fire & (read_error | offset_wrap))
                       | (advance_fire & ~(window_open & next_in_packet));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_open   <= 1'b0;
            epoch         <= 2'd0;
            first_pending <= 1'b0;
            length_beats  <= 11'd1024;
            message_valid <= 1'b0;
            error_pulse   <= 1'b0;
        end else begin
            if (fill_write) begin
                first_pending <= 1'b0;
            end
            if (open_fire) begin
                window_open   <= 1'b1;
                epoch         <= epoch + 2'd1;
                first_pending <= 1'b1;
            end
            if (is_length) begin
                length_beats <= length_next;
            end
            if (open_fire) begin
                message_valid <= 1'b1;
            end else if (message_take) begin
                message_valid <= 1'b0;
            end
            error_pulse <= error_event;
        end
    end

    // Commands are applied after the fill write, so an OPEN or ADVANCE at the
    // same edge wins over a beat of the old window.
    always_ff @(posedge clk) begin
        if (fill_write) begin
            poison[{fill_half, fill_beat}] <= fill_poison;
            if (fill_last) begin
                half_valid[fill_half] <= 1'b1;
            end
        end
        if (advance_step) begin
            half_valid[half_base] <= ~after_in_packet;
            if (half_base) begin
                poison[63:32] <= 32'd0;
            end else begin
                poison[31:0] <= 32'd0;
            end
            first_half <= first_half + 5'd1;
        end
        if (open_fire) begin
            half_valid    <= {open_halves == 6'd1, 1'b0};
            poison        <= 64'd0;
            first_half    <= 5'd0;
            packet_halves <= open_halves;
        end
    end

    // ------------------------------------------------------------------------
    // Message buffer
    // ------------------------------------------------------------------------

    logic message_clk;

    pwe_clock_gate u_gate_message (
        .clk       (clk),
        .enable    (open_fire),
        .scan_en   (scan_en),
        .gated_clk (message_clk)
    );

    always_ff @(posedge message_clk) begin
        message_epoch <= epoch + 2'd1;
        message_addr  <= head_cmd[23:0];
        message_beats <= length_beats;
    end

    // ------------------------------------------------------------------------
    // SRAM pair
    // ------------------------------------------------------------------------

    logic       sram_ce;
    logic [5:0] sram_addr_even;
    logic [5:0] sram_addr_odd;

    // Fill writes take the port first; a load that meets one has not fired
    assign sram_ce        = fill_write | (load_fire & window_open);
    assign sram_addr_even = fill_write ? {fill_half, fill_beat} : read_addr_even;
    assign sram_addr_odd  = fill_write ? {fill_half, fill_beat} : read_addr_odd;

    pwe_sram_window u_sram_even (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (sram_ce),
        .we      (fill_write),
        .addr    (sram_addr_even),
        .wdata   (fill_data[255:0]),
        .rdata   (rdata_even)
    );

    pwe_sram_window u_sram_odd (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (sram_ce),
        .we      (fill_write),
        .addr    (sram_addr_odd),
        .wdata   (fill_data[511:256]),
        .rdata   (rdata_odd)
    );

    // ------------------------------------------------------------------------
    // Load output registers
    // ------------------------------------------------------------------------

    logic load_clk;
    logic load_enable;

    // A load still in the lane at the reset edge is dropped, so ld_data keeps
    // the last answered load's data while ld_valid is low.
    assign load_enable = lane_valid & rst_n;

    pwe_clock_gate u_gate_load (
        .clk       (clk),
        .enable    (load_enable),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
        ld_data <= lane_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ld_valid <= 1'b0;
            ld_error <= 1'b0;
        end else begin
            ld_valid <= lane_valid;
            ld_error <= lane_valid & lane_error;
        end
    end

endmodule
