// ============================================================================
// pwe_ring_node.sv: configuration ring node and register map
// ============================================================================

module pwe_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,

    output logic        enable,
    output logic [6:0]  limit,
    output logic [15:0] error_clear,
    output logic        ecc_clear,
    input  logic        settings_load,

    input  logic [15:0] ecc_corrected,
    input  logic [15:0] ecc_uncorrectable,
    input  logic [15:0] core_error
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0]  ADDR_ID                = 8'd0;
    localparam logic [7:0]  ADDR_CONTROL           = 8'd1;
    localparam logic [7:0]  ADDR_LIMIT             = 8'd2;
    localparam logic [7:0]  ADDR_SCRATCH           = 8'd3;
    localparam logic [7:0]  ADDR_ECC_CORRECTED     = 8'd4;
    localparam logic [7:0]  ADDR_ECC_UNCORRECTABLE = 8'd5;
    localparam logic [7:0]  ADDR_CORE_ERROR        = 8'd6;
    localparam logic [7:0]  ADDR_CLEAR             = 8'd7;

    localparam logic [31:0] ENGINE_ID              = 32'h5057_4531;
    localparam logic [6:0]  LIMIT_RESET            = 7'd64;

    // ------------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------------

    // Position 0 is outside a frame, 1 is the address byte, 2 to 5 the data.
    logic [2:0]  position;
    logic        frame_mine;
    logic        frame_write;
    logic [7:0]  address;
    logic [31:0] data_word;

    logic        header;
    logic        header_served;
    logic [4:0]  header_hop;
    logic        data_byte;
    logic        last_byte;
    logic        write_strobe;
    logic [31:0] write_value;

    assign header        = (position == 3'd0) && ring_in[7];
    assign header_served = ring_in[5];
    assign header_hop    = ring_in[4:0];
    assign data_byte     = (position >= 3'd2);
    assign last_byte     = (position == 3'd5);
    assign write_strobe  = last_byte && frame_mine && frame_write;
    assign write_value   = {ring_in, data_word[31:8]};

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            position    <= 3'd0;
            frame_mine  <= 1'b0;
            frame_write <= 1'b0;
        end else if (header) begin
            position    <= 3'd1;
            frame_mine  <= !header_served && (header_hop == 5'd0);
            frame_write <= ring_in[6];
        end else if (last_byte) begin
            position    <= 3'd0;
        end else if (position != 3'd0) begin
            position    <= position + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read snapshot and write assembly
    // ------------------------------------------------------------------------

    logic [31:0] read_value;
    logic [31:0] scratch;

    always_comb begin
        case (ring_in)
            ADDR_ID:                read_value = ENGINE_ID;
            ADDR_CONTROL:           read_value = {31'd0, enable};
            ADDR_LIMIT:             read_value = {25'd0, limit};
            ADDR_SCRATCH:           read_value = scratch;
            ADDR_ECC_CORRECTED:     read_value = {16'd0, ecc_corrected};
            ADDR_ECC_UNCORRECTABLE: read_value = {16'd0, ecc_uncorrectable};
            ADDR_CORE_ERROR:        read_value = {16'd0, core_error};
            default:                read_value = 32'd0;
        endcase
    end

    // The whole register is taken at the address byte, so a read reply is
    // never torn by a status transfer that lands inside the frame. Data bytes
    // then shift through from the top, which assembles a write LSB first.
    always_ff @(posedge ring_clk) begin
        if (position == 3'd1) begin
            address   <= ring_in;
            data_word <= read_value;
        end else if (data_byte) begin
            data_word <= {ring_in, data_word[31:8]};
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding register
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out <= 8'h00;
        end else if (header && !header_served && header_hop != 5'd0) begin
            ring_out <= {ring_in[7:5], header_hop - 5'd1};
        end else if (header && !header_served) begin
            ring_out <= {ring_in[7:6], 1'b1, ring_in[4:0]};
        end else if (data_byte && frame_mine && !frame_write) begin
            ring_out <= data_word[7:0];
        end else begin
            ring_out <= ring_in;
        end
    end

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            enable  <= 1'b1;
            limit   <= LIMIT_RESET;
            scratch <= 32'd0;
        end else if (write_strobe) begin
            case (address)
                ADDR_CONTROL: enable  <= write_value[0];
                ADDR_LIMIT:   limit   <= write_value[6:0];
                ADDR_SCRATCH: scratch <= write_value;
                default:      ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pending clears
    // ------------------------------------------------------------------------

    // Clears gather here until the settings transfer takes them. A clear
    // written in the cycle of a load goes with the following transfer.
    logic [15:0] error_clear_written;
    logic        ecc_clear_written;

    assign error_clear_written = (write_strobe && address == ADDR_CORE_ERROR) ? write_value[15:0] : 16'd0;
    assign ecc_clear_written   = write_strobe && address == ADDR_CLEAR && write_value[0];

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            error_clear <= 16'd0;
            ecc_clear   <= 1'b0;
        end else if (settings_load) begin
            error_clear <= error_clear_written;
            ecc_clear   <= ecc_clear_written;
        end else begin
            error_clear <= error_clear | error_clear_written;
            ecc_clear   <= ecc_clear | ecc_clear_written;
        end
    end

endmodule
