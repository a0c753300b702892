// ============================================================================
// pwe_secded_correct.sv: (72,64) SEC-DED correction
// ============================================================================

module pwe_secded_correct (
    input  logic [63:0] data,
    input  logic [6:0]  syndrome,
    input  logic        parity,
    output logic [63:0] corrected_data,
    output logic        corrected,
    output logic        uncorrectable
);

    localparam logic [63:0][6:0] CODES = pwe_secded_pkg::column_codes();

    logic [63:0] flip;
    logic        outside_codes;

    // Flip a data bit only on odd parity, so a double error passes unchanged
    always_comb begin
        for (int j = 0; j < 64; j++) begin
            flip[j] = parity && (syndrome == CODES[j]);
        end
    end

    assign corrected_data = data ^ flip;

    // Syndromes 0 to 71 name one bit of the word, 72 to 127 none
    assign outside_codes = syndrome[6] && (syndrome[5:3] != 3'd0);
    assign corrected     = parity && !outside_codes;
    assign uncorrectable = parity ? outside_codes : (syndrome != 7'd0);

endmodule
