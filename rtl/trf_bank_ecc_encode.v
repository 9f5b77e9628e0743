// ============================================================================
// trf_bank_ecc_encode.v    SEC-DED check bits of one half
// ============================================================================

module trf_bank_ecc_encode #(
    parameter DATA_BITS = 257
) (
    input  wire [DATA_BITS-1:0] data,
    output wire [9:0]           check
);

`include "trf_bank_ecc.vh"

    localparam [256:0] PARITY_MASK = parity_mask(DATA_BITS);

    genvar bit_index;

    // Hamming bits
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_hamming
            localparam [256:0] MASK = hamming_mask(bit_index);
            assign check[bit_index] = ^(data & MASK[DATA_BITS-1:0]);
        end
    endgenerate

    // Overall parity, flattened into one tree of data bits
    assign check[9] = ^(data & PARITY_MASK[DATA_BITS-1:0]);

endmodule
