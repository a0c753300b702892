// ============================================================================
// pwe_secded_pkg.sv: (72,64) SEC-DED column codes
// ============================================================================

package pwe_secded_pkg;

    // Data bit j carries the (j+1)-th integer above zero that is not a power
    // of two (3, 5, 6, 7, 9, ...), so the last data bit has code 71.
    function automatic logic [63:0][6:0] column_codes();
        logic [63:0][6:0] codes;
        int               count;
        codes = '0;
        count = 0;
        for (int value = 3; value < 128; value++) begin
            if (count < 64 && (value & (value - 1)) != 0) begin
                codes[count] = value[6:0];
                count++;
            end
        end
        return codes;
    endfunction

    // Row k selects the data bits that check bit k covers
    function automatic logic [6:0][63:0] check_masks();
        logic [63:0][6:0] codes;
        logic [6:0][63:0] masks;
        codes = column_codes();
        for (int k = 0; k < 7; k++) begin
            for (int j = 0; j < 64; j++) begin
                masks[k][j] = codes[j][k];
            end
        end
        return masks;
    endfunction

endpackage
