// ============================================================================
// trf_bank_ecc_check.v     SEC-DED syndrome of one half
// ============================================================================

module trf_bank_ecc_check #(
    parameter DATA_BITS = 257
) (
    input  wire [DATA_BITS-1:0] data,
    input  wire [9:0]           check,
    output wire [9:0]           syndrome
);

`include "trf_bank_ecc.vh"

    genvar bit_index;

    // Position bits s[8:0]
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_position
            localparam [256:0] MASK = hamming_mask(bit_index);
            assign syndrome[bit_index] = ^(data & MASK[DATA_BITS-1:0]) ^ check[bit_index];
        end
    endgenerate

    // Overall parity e over the whole code word
    assign syndrome[9] = ^{data, check};

endmodule
