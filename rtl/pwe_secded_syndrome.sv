// ============================================================================
// pwe_secded_syndrome.sv: (72,64) SEC-DED syndrome and parity
// ============================================================================

module pwe_secded_syndrome (
    input  logic [63:0] data,
    input  logic [7:0]  check,
    output logic [6:0]  syndrome,
    output logic        parity
);

    localparam logic [6:0][63:0] MASKS = pwe_secded_pkg::check_masks();

    logic [6:0] recomputed;

    always_comb begin
        for (int k = 0; k < 7; k++) begin
            recomputed[k] = ^(data & MASKS[k]);
        end
    end

    assign syndrome = check[6:0] ^ recomputed;
    assign parity   = ^{data, check};

endmodule
