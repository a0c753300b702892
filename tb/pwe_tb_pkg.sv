// ============================================================================
// pwe_tb_pkg.sv: testbench beat contents and check-bit encoder
// ============================================================================

package pwe_tb_pkg;

    localparam int CORES = 16;

    localparam logic [1:0] CMD_LOAD    = 2'd0;
    localparam logic [1:0] CMD_ADVANCE = 2'd1;
    localparam logic [1:0] CMD_OPEN    = 2'd2;
    localparam logic [1:0] CMD_LENGTH  = 2'd3;

    localparam logic [7:0] REG_ID                = 8'd0;
    localparam logic [7:0] REG_CONTROL           = 8'd1;
    localparam logic [7:0] REG_LIMIT             = 8'd2;
    localparam logic [7:0] REG_SCRATCH           = 8'd3;
    localparam logic [7:0] REG_ECC_CORRECTED     = 8'd4;
    localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'd5;
    localparam logic [7:0] REG_CORE_ERROR        = 8'd6;
    localparam logic [7:0] REG_CLEAR             = 8'd7;
    localparam logic [31:0] ID_VALUE             = 32'h5057_4531;

    // ------------------------------------------------------------------------
    // Beat contents
    // ------------------------------------------------------------------------

    // Same mix as the reference model, so expected loads need no data files.
    function automatic logic [63:0] beat_word(input logic [23:0] addr, input logic [2:0] word);
        logic [63:0] v;
        v = {37'd0, addr, word} * 64'h9E37_79B9_7F4A_7C15;
        v = v ^ (v >> 29);
        v = v * 64'hBF58_476D_1CE4_E5B9;
        v = v ^ (v >> 32);
        return v;
    endfunction

    // ------------------------------------------------------------------------
    // (72,64) encoder
    // ------------------------------------------------------------------------

    // Data bit j joins check bit k when bit k of its column code is set. The
    // column codes are the integers from 3 upwards that are not powers of two.
    function automatic logic [447:0] check_masks();
        logic [447:0] masks;
        int j;
        masks = '0;
        j = 0;
        for (int code = 3; code < 128 && j < 64; code++) begin
            if ((code & (code - 1)) != 0) begin
                for (int k = 0; k < 7; k++)
                    if (((code >> k) & 1) != 0)
                        masks[64 * k + j] = 1'b1;
                j++;
            end
        end
        return masks;
    endfunction

    localparam logic [447:0] CHECK_MASKS = check_masks();

    function automatic logic [7:0] ecc_encode(input logic [63:0] data);
        logic [7:0] p;
        for (int k = 0; k < 7; k++)
            p[k] = ^(data & CHECK_MASKS[64 * k +: 64]);
        p[7] = (^data) ^ (^p[6:0]);
        return p;
    endfunction

endpackage
