// ============================================================================
// trf_bank_ecc_correct.v   single-error correction of one half
// ============================================================================

module trf_bank_ecc_correct #(
    parameter DATA_BITS = 257
) (
    input  wire [DATA_BITS-1:0] data,
    input  wire [9:0]           syndrome,
    output wire [DATA_BITS-1:0] corrected_data,
    output wire                 corrected,
    output wire                 uncorrectable
);

`include "trf_bank_ecc.vh"

    localparam [8:0] LAST_POSITION = data_position(DATA_BITS - 1);

    wire       parity_error = syndrome[9];
    wire [8:0] position     = syndrome[8:0];
    wire       in_range     = position <= LAST_POSITION;

    // Classification
    assign corrected     = parity_error & in_range;
    assign uncorrectable = parity_error ? ~in_range : (position != 9'd0);

    // Data bit flips
    genvar index;
    generate
        for (index = 0; index < DATA_BITS; index = index + 1) begin : g_flip
            localparam [8:0] POSITION = data_position(index);
            assign corrected_data[index] = data[index] ^ (parity_error & (position == POSITION));
        end
    endgenerate

endmodule
