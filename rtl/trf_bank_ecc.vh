// ============================================================================
// trf_bank_ecc.vh          code word positions of a SEC-DED half
// ============================================================================

// Position of data bit index, skipping the powers of two
function [8:0] data_position;
    input integer index;
    integer count;
    begin
        data_position = 9'd2;
        for (count = 0; count <= index; count = count + 1) begin
            data_position = data_position + 9'd1;
            if ((data_position & (data_position - 9'd1)) == 9'd0)
                data_position = data_position + 9'd1;
        end
    end
endfunction

// Data bits covered by Hamming bit bit_index
function [256:0] hamming_mask;
    input [3:0] bit_index;
    integer index;
    reg [8:0] position;
    begin
        hamming_mask = 257'd0;
        position = 9'd2;
        for (index = 0; index < 257; index = index + 1) begin
            position = position + 9'd1;
            if ((position & (position - 9'd1)) == 9'd0)
                position = position + 9'd1;
            hamming_mask[index] = position[bit_index];
        end
    end
endfunction

// Data bits in the overall parity once the Hamming bits are folded in.
// A data bit enters the parity directly and once more through every
// Hamming bit that covers it, so only positions of even weight remain.
function [256:0] parity_mask;
    input integer data_bits;
    integer index;
    reg [8:0] position;
    begin
        parity_mask = 257'd0;
        position = 9'd2;
        for (index = 0; index < data_bits; index = index + 1) begin
            position = position + 9'd1;
            if ((position & (position - 9'd1)) == 9'd0)
                position = position + 9'd1;
            parity_mask[index] = ~^position;
        end
    end
endfunction
