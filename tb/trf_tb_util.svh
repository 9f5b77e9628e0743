// ============================================================================
// trf_tb_util.svh          failure, random numbers, SEC-DED positions
// ============================================================================

    // ========================================================================
    // Failure and completion
    // ========================================================================

    static task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s", reason);
        end
        $finish;
    endtask

    static task automatic bench_finish();
        if (!failed) begin
            $display("bench: %0d cycles", cycle);
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    // Every run draws from its own xorshift generators, seeded from +seed,
    // so that a run repeats on any simulator and from any start state.
    static function automatic int unsigned xorshift(inout int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    static function automatic int unsigned stimulus_random();
        return xorshift(stimulus_state);
    endfunction

    static function automatic int stimulus_below(input int limit);
        if (limit <= 1) return 0;
        return int'(stimulus_random() % limit);
    endfunction

    static function automatic bit drive_percent(input int percent);
        if (percent >= 100) return 1'b1;
        if (percent <= 0) return 1'b0;
        return (xorshift(drive_state) % 100) < percent;
    endfunction

    static function automatic logic [511:0] random_row_from(inout int unsigned state);
        logic [511:0] row;
        for (int word = 0; word < 16; word++) begin
            row[32*word +: 32] = xorshift(state);
        end
        return row;
    endfunction

    static function automatic logic [511:0] random_row();
        return random_row_from(stimulus_state);
    endfunction

    // ========================================================================
    // Row helpers
    // ========================================================================

    static function automatic logic [511:0] byte_mask(input int bytes);
        logic [511:0] mask;
        mask = '0;
        for (int k = 0; k < 64; k++) begin
            if (k < bytes) mask[8*k +: 8] = 8'hFF;
        end
        return mask;
    endfunction

    static function automatic logic [511:0] engine_function(input logic [511:0] row);
        logic [511:0] result;
        for (int word = 0; word < 16; word++) begin
            result[32*word +: 32] = row[32*word +: 32] + 32'h0101_0101;
        end
        return result;
    endfunction

    static function automatic string short_row(input logic [511:0] row);
        return $sformatf("%0h..%0h", row[511:448], row[63:0]);
    endfunction

    // ========================================================================
    // SEC-DED positions
    // ========================================================================

    // Code word position of data bit index of one half.  Positions start at
    // 3 and skip every power of two, which holds a Hamming bit.
    static function automatic int data_position(input int index);
        int position;
        int count;
        position = 3;
        count    = 0;
        while (1) begin
            if ((position & (position - 1)) != 0) begin
                if (count == index) return position;
                count++;
            end
            position++;
        end
    endfunction

    // Half (0 low, 1 high) and position of a stored word bit as INJECT numbers
    // it.  Position 0 is the parity bit.  Returns half -1 for no bit.
    static function automatic void stored_bit_place(input int bit_index, output int half, output int position);
        half     = -1;
        position = 0;
        if (bit_index < 256) begin
            half     = 0;
            position = data_position(bit_index);
        end else if (bit_index < 512) begin
            half     = 1;
            position = data_position(bit_index - 256);
        end else if (bit_index < 521) begin
            half     = 0;
            position = 1 << (bit_index - 512);
        end else if (bit_index == 521) begin
            half     = 0;
            position = 0;
        end else if (bit_index < 531) begin
            half     = 1;
            position = 1 << (bit_index - 522);
        end else if (bit_index == 531) begin
            half     = 1;
            position = 0;
        end else if (bit_index == 532) begin
            half     = 0;
            position = data_position(256);
        end
    endfunction

    // Outcome of a read from the SRAM of a word with the given flips.  Each
    // index is -1 when unused.
    static function automatic void flip_outcome(input int flip_a, input int flip_b,
                                                output bit corrected, output bit uncorrectable,
                                                output logic [9:0] low_syndrome,
                                                output logic [9:0] high_syndrome);
        int half;
        int position;
        int count [2];
        int s [2];
        count[0] = 0;
        count[1] = 0;
        s[0]     = 0;
        s[1]     = 0;
        if (flip_a >= 0) begin
            stored_bit_place(flip_a, half, position);
            if (half >= 0) begin
                count[half]++;
                s[half] = s[half] ^ position;
            end
        end
        if (flip_b >= 0) begin
            stored_bit_place(flip_b, half, position);
            if (half >= 0) begin
                count[half]++;
                s[half] = s[half] ^ position;
            end
        end
        low_syndrome  = {1'(count[0] & 1), 9'(s[0])};
        high_syndrome = {1'(count[1] & 1), 9'(s[1])};
        uncorrectable = (count[0] >= 2) || (count[1] >= 2);
        corrected     = !uncorrectable && ((count[0] == 1) || (count[1] == 1));
    endfunction

    // ========================================================================
    // Register map
    // ========================================================================

    static function automatic bit register_mapped(input logic [11:0] address);
        int offset;
        offset = {address[11:2], 2'b00};
        if (offset == REG_ID || offset == REG_CONFIG) return 1'b1;
        if (offset >= REG_ERR_STATUS && offset <= REG_INJECT) return 1'b1;
        if (offset >= REG_TILE_0 && offset <= 12'h07C) return 1'b1;
        if (offset == REG_STREAM_STATE) return 1'b1;
        if (offset >= REG_CYCLES && offset <= REG_BANK_WAITS) return 1'b1;
        if (offset == REG_PERF_CLEAR) return 1'b1;
        return 1'b0;
    endfunction

