// ============================================================================
// trf_tb_tests.svh         directed and random runs
// ============================================================================

    // ========================================================================
    // streams: each stream alone, then all four with backpressure
    // ========================================================================

    static task automatic run_streams();
        wait_ports_open();
        for (int t = 0; t < 16; t++) begin
            config_push(t, 16, 64, (t < 8) ? 16 * t : 256 + 16 * (t - 8), 1);
        end

        // load alone
        ld_percent = 55;
        op_percent = 70;
        for (int t = 0; t < 8; t++) stream_push(OP_LOAD, t, 16, t);
        settle();

        // store alone
        full_rate();
        st_percent = 45;
        for (int t = 0; t < 8; t++) stream_push(OP_STORE, t, 16, t);
        settle();

        // operand alone
        full_rate();
        opnd_percent = 40;
        for (int t = 0; t < 8; t++) stream_push(OP_OPERAND, t, 16, t);
        settle();

        // result alone
        full_rate();
        res_percent = 60;
        for (int t = 8; t < 16; t++) stream_push(OP_RESULT, t, 16, t);
        settle();
        full_rate();
        for (int t = 8; t < 16; t++) stream_push(OP_STORE, t, 16, t);
        settle();
        quiet_point();
        check_row_counters("rows moved by each stream alone");

        // all four together
        for (int round = 0; round < 6; round++) begin
            random_backpressure();
            random_ops(50, 0, 15, 0, 512, 0);
            fork
                register_reads_during(600);
                wait_streams_idle();
            join
        end
        full_rate();
        quiet_point();
        check_row_counters("rows moved by all four streams");
        check_tile_table("tile table after mixed traffic");
    endtask

    // ========================================================================
    // tiles: shapes, strides, wrap, dropped ops, overlap
    // ========================================================================

    static task automatic run_tiles();
        int op_a;

        wait_ports_open();

        // rows never written since reset
        pool_sweep(0, OP_STORE, 1);
        pool_sweep(1, OP_OPERAND, 2);
        quiet_point();
        expect_error_state(32'h0, "pool read after reset");

        // zero rows and zero bytes
        config_push(2, 0, 64, 40, 1);
        stream_push(OP_LOAD, 2, 16, 3);
        stream_push(OP_STORE, 2, 16, 4);
        config_push(3, 16, 0, 40, 1);
        stream_push(OP_LOAD, 3, 16, 5);
        settle();
        config_push(4, 16, 64, 40, 1);
        stream_push(OP_STORE, 4, 16, 6);
        stream_push(OP_STORE, 3, 16, 7);
        settle();

        // partial byte widths, written and read
        for (int k = 0; k < 5; k++) begin
            int widths [5] = '{1, 17, 63, 64, 32};
            config_push(5, 16, widths[k], 64, 1);
            stream_push(OP_LOAD, 5, 16, k);
            config_push(6, 16, 64, 64, 1);
            stream_push(OP_STORE, 6, 16, k);
            stream_push(OP_STORE, 5, 16, k);
            config_push(7, 16, widths[4 - k], 64, 1);
            stream_push(OP_OPERAND, 7, 16, k);
            settle();
        end

        // clamped entries
        config_push(7, 31, 127, 500, 3);
        config_push(8, 17, 65, 511, 511);
        quiet_point();
        check_tile_table("clamped tile entries");

        // strides 0, 1, 8, 256, 511 and pool wrap
        begin
            int bases   [8] = '{77, 3, 20, 505, 450, 3, 100, 257};
            int strides [8] = '{0, 8, 511, 1, 8, 511, 256, 1};
            for (int k = 0; k < 8; k++) begin
                config_push(8, 16, 64, bases[k], strides[k]);
                stream_push(OP_LOAD, 8, 16, k);
                stream_push(OP_STORE, 8, 16, k);
                stream_push(OP_OPERAND, 8, 16, k);
                stream_push(OP_RESULT, 8, 16, k);
                stream_push(OP_OPERAND, 8, 16, k + 8);
                stream_push(OP_STORE, 8, 3, k + 8);
                settle();
            end
        end

        // row count of the op against rows of the tile
        config_push(9, 5, 64, 300, 1);
        stream_push(OP_LOAD, 9, 16, 1);
        stream_push(OP_STORE, 9, 16, 2);
        stream_push(OP_STORE, 9, 3, 3);
        stream_push(OP_RESULT, 9, 7, 4);
        stream_push(OP_OPERAND, 9, 16, 5);
        settle();

        // dropped ops set OP_ERROR and move nothing
        quiet_point();
        clear_errors();
        op_push(op_make(OP_LOAD, 9, 0, 1));
        op_push(op_make(OP_STORE, 9, 17, 2));
        op_push(op_make(OP_OPERAND, 9, 31, 3));
        op_push(op_make(5, 9, 4, 4));
        op_push(op_make(6, 9, 16, 5));
        op_push(op_make(7, 9, 1, 6));
        op_push(op_make(OP_RESULT, 9, 0, 7));
        stream_push(OP_STORE, 9, 4, 8);
        quiet_point();
        expect_error_state(32'h4, "dropped ops");
        write_ok(REG_ERR_STATUS, 32'h3);
        read_expect(REG_ERR_STATUS, 32'h4, "ERR_STATUS after clearing other bits");
        write_ok(REG_ERR_STATUS, 32'h4);
        read_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clearing OP_ERROR");

        // overlapping tiles, completed before the reader is accepted
        config_push(10, 16, 64, 200, 1);
        config_push(11, 16, 64, 204, 2);
        stream_push(OP_LOAD, 10, 16, 9);
        wait_op_accepted(STREAM_LD, 9, op_a);
        wait_op_done(op_a);
        stream_push(OP_STORE, 11, 16, 9);
        stream_push(OP_OPERAND, 10, 16, 9);
        settle();

        // overlapping tiles in flight together, whose order is free
        ld_percent = 50;
        stream_push(OP_LOAD, 11, 16, 10);
        stream_push(OP_STORE, 10, 16, 10);
        stream_push(OP_RESULT, 10, 16, 11);
        stream_push(OP_OPERAND, 11, 16, 11);
        settle();
        full_rate();
        stream_push(OP_STORE, 10, 16, 12);
        stream_push(OP_STORE, 11, 16, 12);
        quiet_point();
        check_tile_table("tile table at the end");
    endtask

    // ========================================================================
    // ecc: injected errors, poison and the error log
    // ========================================================================

    static function automatic logic [31:0] inject_value(input bit arm, input int flip_a, input bit a_enable,
                                                        input int flip_b, input bit b_enable);
        return {arm, 4'b0000, b_enable, 10'(flip_b), 5'b00000, a_enable, 10'(flip_a)};
    endfunction

    // One injected write and its read, with the counters and log that follow.
    // Every stored bit flipped through each injection field. Each case
    // flips two bits of one half, so the row must come back uncorrectable,
    // and a flip that fails to happen leaves a corrected row instead.
    static task automatic ecc_sweep();
        int low_bits[$];
        int high_bits[$];

        for (int k = 0; k < 256; k++) low_bits.push_back(k);
        for (int k = 512; k < 522; k++) low_bits.push_back(k);
        low_bits.push_back(532);
        for (int k = 256; k < 512; k++) high_bits.push_back(k);
        for (int k = 522; k < 532; k++) high_bits.push_back(k);

        quiet_point();
        clear_errors();
        for (int k = 0; k < 533; k++) begin
            int a;
            int b;
            int p;
            bit corrected;
            bit uncorrectable;
            logic [9:0] low;
            logic [9:0] high;

            if (k < 267) begin
                a = low_bits[k];
                b = low_bits[(k + 1) % 267];
            end else begin
                a = high_bits[k - 267];
                b = high_bits[(k - 267 + 1) % 266];
            end

            // bank 0, which the partition level's mutants are drawn in
            p = 8 * ((11 + 37 * k) % 64);

            write_ok(REG_INJECT, inject_value(1'b1, a, 1'b1, b, 1'b1));
            config_push(11, 1, 64, p, 1);
            stream_push(OP_LOAD, 11, 1, 13);
            quiet_point();
            score_flip_newest(p, a, b);
            stream_push(OP_STORE, 11, 1, 13);
            quiet_point();

            flip_outcome(a, b, corrected, uncorrectable, low, high);
            if (!uncorrectable) fail($sformatf("ecc sweep: flips %0d and %0d not a double error", a, b));
            uncorrectable_expected += 1;
        end
        expect_error_state(32'h3, "every bit flipped through both fields");
        clear_errors();
    endtask

    // Every bit of both halves corrected once. Each case flips one bit of
    // the low half and one of the high half, so both halves hold a single
    // error, and the row is read back from the SRAM once it has drained.
    static task automatic ecc_correct_sweep();
        quiet_point();
        clear_errors();
        for (int k = 0; k < 267; k++) begin
            int a;
            int b;
            int p;
            bit corrected;
            bit uncorrectable;
            logic [9:0] low;
            logic [9:0] high;

            if (k < 256) begin
                a = k;
                b = 256 + k;
            end else if (k < 266) begin
                a = 512 + (k - 256);
                b = 522 + (k - 256);
            end else begin
                a = 532;
                b = 0;
            end
            p = 8 * ((5 + 29 * k) % 64);

            write_ok(REG_INJECT, inject_value(1'b1, a, 1'b1, b, k < 266));
            config_push(11, 1, 64, p, 1);
            stream_push(OP_LOAD, 11, 1, 14);
            quiet_point();
            score_flip_newest(p, a, (k < 266) ? b : -1);
            stream_push(OP_STORE, 11, 1, 14);
            quiet_point();

            flip_outcome(a, (k < 266) ? b : -1, corrected, uncorrectable, low, high);
            if (uncorrectable || !corrected) fail($sformatf("ecc sweep: flips %0d and %0d not a single error in each half", a, b));
            corrected_expected += 1;
        end
        expect_error_state(32'h0, "every bit of both halves corrected");
    endtask

    static task automatic ecc_case(input int flip_a, input bit a_enable, input int flip_b, input bit b_enable,
                                   input bit poison_in, input int opcode, input string what);
        int           p;
        int           a;
        int           b;
        bit           corrected;
        bit           uncorrectable;
        bit           poisoned;
        logic [9:0]   low;
        logic [9:0]   high;
        logic [31:0]  status;
        logic [31:0]  value;
        op_request_t  request;

        p = (37 + 29 * ecc_case_count) % 512;
        ecc_case_count++;
        quiet_point();
        clear_errors();

        value = inject_value(1'b1, flip_a, a_enable, flip_b, b_enable);
        write_ok(REG_INJECT, value);
        read_expect(REG_INJECT, value, {what, ": INJECT armed"});

        config_push(12, 1, 64, p, 1);
        request             = op_make(OP_LOAD, 12, 1, 1);
        request.poison_mask = poison_in;
        op_push(request);
        quiet_point();
        read_expect(REG_INJECT, value & 32'h7FFF_FFFF, {what, ": INJECT after use"});

        a = (a_enable && flip_a < 533) ? flip_a : -1;
        b = (b_enable && flip_b < 533) ? flip_b : -1;
        score_flip_newest(p, a, b);
        flip_outcome(a, b, corrected, uncorrectable, low, high);
        poisoned = uncorrectable || poison_in;

        capture = 1'b1;
        taken[0].delete();
        taken[1].delete();
        stream_push(opcode, 12, 1, 2);
        stream_push(opcode == OP_STORE ? OP_OPERAND : OP_STORE, 12, 1, 3);
        quiet_point();
        capture = 1'b0;
        for (int side = 0; side < 2; side++) begin
            if (taken[side].size() != 1 || taken[side][0].poison != poisoned) begin
                fail($sformatf("%s: read of pool row %0d gave %0d rows, poison %0b, expected poison %0b",
                               what, p, taken[side].size(),
                               taken[side].size() > 0 ? taken[side][0].poison : 1'b0, poisoned));
            end
        end

        if (corrected) corrected_expected += 2;
        if (poisoned) uncorrectable_expected += 2;
        status = poisoned ? 32'h3 : 32'h0;
        expect_error_state(status, what);
        if (poisoned) begin
            logic [31:0] log_value;
            log_value = {1'b0, 1'(uncorrectable), 1'b0, 10'(high), 10'(low), 6'(p >> 3), 3'(p & 7)};
            read_expect(REG_ERR_LOG, log_value, {what, ": ERR_LOG"});
        end
    endtask

    static task automatic run_ecc();
        int           op;
        int           p;
        int           q;
        logic [31:0]  value;
        op_request_t  request;

        wait_ports_open();
        ecc_case_count = 0;

        // single errors
        ecc_case(5, 1, 0, 0, 0, OP_STORE, "data bit 5");
        ecc_case(300, 1, 0, 0, 0, OP_OPERAND, "data bit 300");
        ecc_case(516, 1, 0, 0, 0, OP_STORE, "low Hamming bit 4");
        ecc_case(521, 1, 0, 0, 0, OP_OPERAND, "low parity bit");
        ecc_case(525, 1, 0, 0, 0, OP_STORE, "high Hamming bit 3");
        ecc_case(531, 1, 0, 0, 0, OP_OPERAND, "high parity bit");
        ecc_case(532, 1, 0, 0, 0, OP_STORE, "poison bit alone");
        ecc_case(0, 0, 532, 1, 1, OP_OPERAND, "poison bit of a poisoned row");
        ecc_case(1, 1, 400, 1, 0, OP_STORE, "one error in each half");
        ecc_case(450, 1, 0, 0, 0, OP_OPERAND, "bit A only");
        ecc_case(0, 0, 33, 1, 0, OP_STORE, "bit B only");

        ecc_correct_sweep();
        ecc_sweep();

        // double errors
        ecc_case(7, 1, 200, 1, 0, OP_STORE, "two data bits of the low half");
        ecc_case(260, 1, 511, 1, 0, OP_OPERAND, "two data bits of the high half");
        ecc_case(100, 1, 515, 1, 0, OP_STORE, "data and check bit of the low half");
        ecc_case(532, 1, 0, 1, 0, OP_OPERAND, "poison bit and data bit 0");
        ecc_case(523, 1, 531, 1, 0, OP_STORE, "high Hamming and parity bits");

        // no flip, poison in
        ecc_case(600, 1, 1000, 1, 0, OP_STORE, "indices past the word");
        ecc_case(0, 0, 0, 0, 1, OP_OPERAND, "poison in on load");

        // disarm before use
        quiet_point();
        clear_errors();
        write_ok(REG_INJECT, inject_value(1'b1, 9, 1'b1, 0, 1'b0));
        write_ok(REG_INJECT, inject_value(1'b0, 9, 1'b1, 0, 1'b0));
        config_push(12, 1, 64, 90, 1);
        stream_push(OP_LOAD, 12, 1, 4);
        quiet_point();
        stream_push(OP_STORE, 12, 1, 5);
        quiet_point();
        expect_error_state(32'h0, "write after disarm");

        // poison in on result, out on operand and store
        config_push(13, 4, 64, 96, 1);
        request             = op_make(OP_RESULT, 13, 4, 6);
        request.poison_mask = 4'b1010;
        op_push(request);
        quiet_point();
        stream_push(OP_OPERAND, 13, 4, 7);
        stream_push(OP_STORE, 13, 4, 7);
        quiet_point();
        uncorrectable_expected = 4;
        expect_error_state(32'h3, "poison in on result");
        clear_errors();

        // poison through operand, result and store
        config_push(0, 4, 64, 128, 1);
        config_push(1, 4, 64, 160, 1);
        request             = op_make(OP_LOAD, 0, 4, 8);
        request.poison_mask = 4'b0100;
        op_push(request);
        quiet_point();
        request              = op_make(OP_OPERAND, 0, 4, 9);
        request.feeds_engine = 1'b1;
        op_push(request);
        request              = op_make(OP_RESULT, 1, 4, 9);
        request.from_engine  = 1'b1;
        op_push(request);
        quiet_point();
        capture = 1'b1;
        taken[0].delete();
        stream_push(OP_STORE, 1, 4, 10);
        quiet_point();
        capture = 1'b0;
        if (taken[0].size() != 4 || taken[0][2].poison !== 1'b1 || taken[0][0].poison !== 1'b0 ||
            taken[0][1].poison !== 1'b0 || taken[0][3].poison !== 1'b0) begin
            fail("poison of operand row 2 did not reach the store through the result stream");
        end
        uncorrectable_expected = 2;
        expect_error_state(32'h3, "poison through the result stream");
        clear_errors();

        // poisoned rows answered from every slot of the write-holding queue:
        // a stride of 8 keeps the tile in one bank, the store follows the
        // load row by row, and a slow load source spaces the writes, so each
        // read finds its row still queued, in each slot in turn
        ld_percent = 20;
        config_push(14, 16, 64, 200, 8);
        request             = op_make(OP_LOAD, 14, 16, 11);
        request.poison_mask = 16'h5555;
        op_push(request);
        stream_push(OP_STORE, 14, 16, 11);
        request             = op_make(OP_LOAD, 14, 16, 12);
        request.poison_mask = 16'hAAAA;
        op_push(request);
        stream_push(OP_STORE, 14, 16, 12);
        quiet_point();
        full_rate();
        uncorrectable_expected = 16;
        expect_error_state(32'h3, "poisoned rows answered from the queue");
        clear_errors();

        // the result row takes the flips when both write streams write at once
        config_push(2, 1, 64, 201, 1);
        config_push(3, 1, 64, 210, 1);
        write_ok(REG_INJECT, inject_value(1'b1, 3, 1'b1, 77, 1'b1));
        ld_percent  = 0;
        res_percent = 0;
        stream_push(OP_LOAD, 2, 1, 11);
        stream_push(OP_RESULT, 3, 1, 11);
        wait_op_accepted(STREAM_RES, 11, op);
        wait_cycles(6);
        ld_percent  = 100;
        res_percent = 100;
        quiet_point();
        score_flip_newest(210, 3, 77);
        stream_push(OP_STORE, 2, 1, 12);
        stream_push(OP_STORE, 3, 1, 13);
        quiet_point();
        read_expect(REG_INJECT, inject_value(1'b0, 3, 1'b1, 77, 1'b1), "INJECT after a same-cycle write");
        uncorrectable_expected = 1;
        expect_error_state(32'h1, "result row took the flips");
        read_expect(REG_ERR_LOG, {1'b0, 1'b1, 1'b0, 10'h0, 10'(data_position(3) ^ data_position(77)), 6'(210 >> 3), 3'(210 & 7)},
                    "ERR_LOG of the result row");
        clear_errors();

        // a queued row is read unflipped, and a stale word logs nothing
        p = 3 + 8 * 15;
        config_push(4, 16, 64, 3, 8);
        stream_push(OP_LOAD, 4, 16, 14);
        quiet_point();
        config_push(5, 1, 64, p, 1);
        write_ok(REG_INJECT, inject_value(1'b1, 20, 1'b1, 40, 1'b1));
        capture = 1'b1;
        taken[1].delete();
        stream_push(OP_OPERAND, 4, 16, 15);
        stream_push(OP_LOAD, 5, 1, 15);
        quiet_point();
        capture = 1'b0;
        q = newest_version(p);
        if (taken[1].size() != 16 || taken[1][15].poison !== 1'b0 || q < 0 ||
            taken[1][15].data !== versions[q].data) begin
            fail("operand row answered from the write queue is not the row as written");
        end
        score_flip_newest(p, 20, 40);
        expect_error_state(32'h0, "row answered from the queue");
        stream_push(OP_STORE, 5, 1, 0);
        quiet_point();
        uncorrectable_expected = 1;
        expect_error_state(32'h1, "flipped row read from the SRAM");
        clear_errors();
        stream_push(OP_OPERAND, 4, 16, 1);
        stream_push(OP_LOAD, 5, 1, 1);
        quiet_point();
        expect_error_state(32'h0, "forwarded row over a corrupt SRAM word");
        stream_push(OP_STORE, 5, 1, 2);
        quiet_point();
        expect_error_state(32'h0, "rewritten row after its drain");

        // two poisoned rows in one cycle: lowest bank logged, overflow set
        config_push(6, 9, 64, 61, 1);
        config_push(7, 9, 64, 130, 1);
        request             = op_make(OP_LOAD, 6, 9, 0);
        request.poison_mask = 1 << 8;
        op_push(request);
        request             = op_make(OP_LOAD, 7, 9, 1);
        request.poison_mask = 1 << 8;
        op_push(request);
        quiet_point();
        clear_errors();
        st_percent   = 0;
        opnd_percent = 0;
        stream_push(OP_STORE, 6, 9, 2);
        stream_push(OP_OPERAND, 7, 9, 2);
        wait_op_accepted(STREAM_OPND, 2, op);
        wait_cycles(30);
        st_percent   = 100;
        opnd_percent = 100;
        quiet_point();
        uncorrectable_expected = 2;
        expect_error_state(32'h3, "two poisoned rows in one cycle");
        read_expect(REG_ERR_LOG, {21'h0, 6'(138 >> 3), 3'(138 & 7)}, "ERR_LOG of the lowest bank");
        clear_errors();
        write_ok(REG_INJECT, 32'h0);
    endtask

    // ========================================================================
    // order: interlock, unordered reads, CONFIG behind a queued op, reuse
    // ========================================================================

    // Ops on different tiles: a read and a write of one pool row issued in
    // the same cycle, where the read must return the old row.
    static task automatic order_same_cycle();
        int           row_p;
        int           op_operand;
        int           op_load;
        logic [511:0] old_row;
        longint       start;

        row_p = 333;
        settle();
        old_row = stored_data(row_p);
        hold_sources();
        start_capture();
        config_push(14, 1, 64, row_p, 1);
        gate_push(OP_RESULT, 13, 404, 1);
        config_push(13, 1, 64, row_p, 1);
        stream_push(OP_OPERAND, 13, 1, 1);
        stream_push(OP_LOAD, 14, 1, 1);
        wait_ops_taken();

        // gate in start+1, read and write in start+3
        start = cycle + 8;
        res_source[0].ready_cycle = start;
        ld_source[0].ready_cycle  = start + 2;
        full_rate();
        settle();
        capture = 1'b0;

        accepted_op(STREAM_OPND, 1, op_operand);
        accepted_op(STREAM_LD, 1, op_load);
        $display("order same cycle: OPERAND %0d, LOAD %0d", read_issue(op_operand), write_issue(op_load));
        if (read_issue(op_operand) != write_issue(op_load)) begin
            fail($sformatf("same-cycle read and write: OPERAND issued in cycle %0d, LOAD in %0d",
                           read_issue(op_operand), write_issue(op_load)));
        end
        expect_row(op_operand, 0, old_row, "same-cycle read and write");
    endtask

    // In-place accumulate of three rows, the engine offering a result beat
    // only for an operand row that it has taken.
    static task automatic order_in_place_short();
        int capacities [2] = '{1, 3};
        int latencies  [2] = '{1, 4};
        for (int round = 0; round < 2; round++) begin
            op_request_t request;
            int          op_operand;
            int          op_result;
            longint      limit;

            settle();
            engine_capacity = capacities[round];
            engine_latency  = latencies[round];
            config_push(14, 3, 64, 360, 1);
            request              = op_make(OP_OPERAND, 14, 3, 2 + round);
            request.feeds_engine = 1'b1;
            op_push(request);
            request              = op_make(OP_RESULT, 14, 3, 2 + round);
            request.from_engine  = 1'b1;
            op_push(request);
            wait_op_accepted(STREAM_RES, 2 + round, op_result);
            accepted_op(STREAM_OPND, 2 + round, op_operand);

            // three rows through the engine take about twenty cycles
            limit = ops[op_result].accept_cycle + 64;
            while ((ops[op_operand].done_cycle < 0 || ops[op_result].done_cycle < 0) && cycle <= limit) begin
                @(posedge clk);
            end
            if (ops[op_operand].done_cycle < 0 || ops[op_result].done_cycle < 0) begin
                fail($sformatf("in-place accumulate of three rows, engine capacity %0d: OPERAND done %0d, RESULT done %0d",
                               capacities[round], ops[op_operand].done_cycle, ops[op_result].done_cycle));
            end
            $display("order in place, engine capacity %0d: OPERAND done %0d, RESULT done %0d",
                     capacities[round], ops[op_operand].done_cycle, ops[op_result].done_cycle);
            settle();
            stream_push(OP_STORE, 14, 3, 2 + round);
        end
        settle();
        engine_capacity = 1 << 30;
        engine_latency  = 1;
    endtask

    // OPERAND ops on tile 13 held behind eight zero rows of tile 12 that fill
    // the operand credits while the sink is stalled, then a RESULT on tile 13
    // whose beat waits in its skid.  Returns the cycle of the first take.
    static task automatic chase_held(input int readers, input int tag, output int op_result,
                                     output longint first_take);
        int op_filler;
        settle();
        opnd_percent = 0;
        config_push(12, 0, 64, 0, 1);
        config_push(13, 1, 64, 340, 1);
        stream_push(OP_OPERAND, 12, 8, tag);
        for (int k = 0; k < readers; k++) stream_push(OP_OPERAND, 13, 1, tag + 1 + k);
        stream_push(OP_RESULT, 13, 1, tag);
        wait_ops_taken();
        wait_cycles(24);
        opnd_percent = 100;
        settle();
        capture = 1'b0;
        accepted_op(STREAM_OPND, tag, op_filler);
        accepted_op(STREAM_RES, tag, op_result);
        first_take = ops[op_filler].first_row_cycle;
    endtask

    // The first free credit comes in the cycle after the first take, so
    // the OPERAND row issues then, and the RESULT row one cycle later.
    static task automatic order_chase_held();
        int           op_operand;
        int           op_result;
        longint       first_take;
        logic [511:0] old_row;

        settle();
        old_row = stored_data(340);
        start_capture();
        chase_held(1, 4, op_result, first_take);
        accepted_op(STREAM_OPND, 5, op_operand);
        $display("order held chase: first take %0d, RESULT %0d", first_take, write_issue(op_result));
        if (write_issue(op_result) < first_take + 2) begin
            fail($sformatf("held chase: RESULT issued in cycle %0d, OPERAND row held until a credit in cycle %0d",
                           write_issue(op_result), first_take + 1));
        end
        expect_row(op_operand, 0, old_row, "held chase");
    endtask

    // With a second OPERAND queued behind the held one, the RESULT row must
    // also wait for the queued op's row, one cycle later again.
    static task automatic order_chase_queued();
        int           op_operand [2];
        int           op_result;
        longint       first_take;
        logic [511:0] old_row;

        settle();
        old_row = stored_data(340);
        start_capture();
        chase_held(2, 7, op_result, first_take);
        accepted_op(STREAM_OPND, 8, op_operand[0]);
        accepted_op(STREAM_OPND, 9, op_operand[1]);
        $display("order queued chase: first take %0d, RESULT %0d", first_take, write_issue(op_result));
        if (write_issue(op_result) < first_take + 3) begin
            fail($sformatf("queued chase: RESULT issued in cycle %0d, second OPERAND row not before cycle %0d",
                           write_issue(op_result), first_take + 2));
        end
        expect_row(op_operand[0], 0, old_row, "queued chase, first OPERAND");
        expect_row(op_operand[1], 0, old_row, "queued chase, second OPERAND");
    endtask

    // Row by row order on one tile for the pairs STORE after LOAD and LOAD
    // after STORE, each checked while the earlier op is still running.
    static task automatic order_rows_follow();
        int           op_load;
        int           op_store;
        logic [511:0] old_rows [16];

        // STORE after a slow LOAD returns every loaded row
        settle();
        config_push(14, 16, 64, 288, 1);
        ld_percent = 25;
        start_capture();
        stream_push(OP_LOAD, 14, 16, 10);
        stream_push(OP_STORE, 14, 16, 10);
        settle();
        full_rate();
        capture  = 1'b0;
        accepted_op(STREAM_LD, 10, op_load);
        accepted_op(STREAM_ST, 10, op_store);
        $display("order STORE after LOAD: first row %0d, LOAD done %0d", ops[op_store].first_row_cycle,
                 ops[op_load].done_cycle);
        if (ops[op_store].first_row_cycle >= ops[op_load].done_cycle) begin
            fail("STORE after LOAD on one tile took no row while the LOAD ran");
        end
        for (int r = 0; r < 16; r++) begin
            expect_row(op_store, r, written_data(op_load, 288 + r), "STORE after LOAD");
        end

        // LOAD after a slow STORE leaves it every old row
        for (int r = 0; r < 16; r++) old_rows[r] = stored_data(288 + r);
        st_percent = 20;
        start_capture();
        stream_push(OP_STORE, 14, 16, 11);
        stream_push(OP_LOAD, 14, 16, 11);
        settle();
        full_rate();
        capture  = 1'b0;
        accepted_op(STREAM_LD, 11, op_load);
        accepted_op(STREAM_ST, 11, op_store);
        $display("order LOAD after STORE: LOAD done %0d, STORE done %0d", ops[op_load].done_cycle,
                 ops[op_store].done_cycle);
        if (ops[op_load].done_cycle >= ops[op_store].done_cycle) begin
            fail("LOAD after STORE on one tile did not complete while the STORE ran");
        end
        for (int r = 0; r < 16; r++) begin
            expect_row(op_store, r, old_rows[r], "LOAD after STORE");
        end
    endtask

    static task automatic run_order();
        int op_load;
        int op_store;
        int op_operand;
        int op_result;

        wait_ports_open();
        pool_fill(15, 0, 512, 0);
        settle();

        // read after write and write after write on one tile
        config_push(0, 16, 64, 0, 1);
        stream_push(OP_LOAD, 0, 16, 1);
        stream_push(OP_STORE, 0, 16, 1);
        stream_push(OP_RESULT, 0, 16, 1);
        stream_push(OP_OPERAND, 0, 16, 1);
        stream_push(OP_LOAD, 0, 16, 2);
        stream_push(OP_STORE, 0, 16, 2);
        settle();

        // write after read on a tile whose rows repeat waits for a stalled
        // reader, since such a tile is never followed row by row
        config_push(2, 16, 64, 64, 64);
        st_percent = 15;
        stream_push(OP_STORE, 2, 16, 3);
        stream_push(OP_LOAD, 2, 16, 3);
        wait_op_accepted(STREAM_LD, 3, op_load);
        op_store = find_op(STREAM_ST, 3);
        wait_op_done(op_load);
        if (ops[op_store].done_cycle < 0 || ops[op_store].done_cycle >= ops[op_load].done_cycle) begin
            fail("LOAD completed before the earlier STORE on its tile");
        end
        full_rate();
        settle();

        // two readers of one tile are not ordered
        st_percent = 0;
        stream_push(OP_STORE, 0, 16, 4);
        stream_push(OP_OPERAND, 0, 16, 4);
        wait_op_accepted(STREAM_OPND, 4, op_operand);
        wait_op_done(op_operand);
        op_store = find_op(STREAM_ST, 4);
        if (ops[op_store].done_cycle >= 0) fail("STORE done while its sink was stalled");
        st_percent = 100;
        settle();

        // RESULT behind OPERAND on a tile that was reconfigured between them
        config_push(1, 16, 64, 32, 1);
        stream_push(OP_OPERAND, 1, 16, 5);
        config_push(1, 16, 64, 32, 2);
        stream_push(OP_RESULT, 1, 16, 5);
        wait_op_accepted(STREAM_RES, 5, op_result);
        op_operand = find_op(STREAM_OPND, 5);
        wait_op_done(op_result);
        if (ops[op_operand].done_cycle < 0 || ops[op_operand].done_cycle > ops[op_result].done_cycle) begin
            fail("RESULT with another copy of its entry completed before the OPERAND ahead of it");
        end
        settle();

        // LOAD behind a stalled STORE on a tile reconfigured between them.
        // The STORE must stay among the first eight of the run, so that its
        // number has bit 3 clear. The LOAD starts in the cycle of the
        // STORE's done pulse and then issues a row in every cycle.
        st_percent = 0;
        stream_push(OP_STORE, 1, 16, 5);
        config_push(1, 16, 64, 32, 3);
        stream_push(OP_LOAD, 1, 16, 5);
        wait_op_accepted(STREAM_LD, 5, op_load);
        op_store = find_op(STREAM_ST, 5);
        wait_cycles(40);
        if (ops[op_load].done_cycle >= 0) begin
            fail("LOAD with another copy of its entry completed while the STORE ahead of it was stalled");
        end
        st_percent = 100;
        wait_op_done(op_load);
        $display("order LOAD behind reconfigured STORE: STORE done %0d, LOAD done %0d",
                 ops[op_store].done_cycle, ops[op_load].done_cycle);
        if (ops[op_store].done_cycle < 0 || ops[op_load].done_cycle != ops[op_store].done_cycle + 17) begin
            fail($sformatf("LOAD with another copy of its entry completed in cycle %0d, expected 17 cycles after the STORE's in %0d",
                           ops[op_load].done_cycle, ops[op_store].done_cycle));
        end
        settle();

        // CONFIG behind a queued op changes only later ops
        config_push(2, 16, 64, 64, 1);
        config_push(3, 16, 64, 96, 1);
        st_percent = 0;
        stream_push(OP_STORE, 3, 16, 6);
        stream_push(OP_STORE, 2, 16, 6);
        stream_push(OP_STORE, 2, 8, 7);
        config_push(2, 16, 64, 400, 3);
        stream_push(OP_STORE, 2, 16, 8);
        wait_cycles(40);
        st_percent = 100;
        settle();

        // pool rows handed to another tile after the completions
        config_push(4, 16, 64, 160, 1);
        stream_push(OP_LOAD, 4, 16, 9);
        wait_op_accepted(STREAM_LD, 9, op_load);
        wait_op_done(op_load);
        config_push(5, 16, 64, 160, 1);
        stream_push(OP_STORE, 5, 16, 9);
        stream_push(OP_LOAD, 5, 16, 10);
        settle();

        // an uncompleted op keeps the rows of its old copy
        ld_percent = 20;
        stream_push(OP_LOAD, 4, 16, 11);
        config_push(4, 16, 64, 480, 1);
        config_push(6, 16, 64, 160, 1);
        stream_push(OP_STORE, 6, 16, 11);
        stream_push(OP_OPERAND, 6, 16, 11);
        wait_op_accepted(STREAM_LD, 11, op_load);
        op_store = find_op(STREAM_ST, 11);
        wait_op_done(op_load);
        if (ops[op_store].done_cycle < 0) fail("STORE on another tile waited for a LOAD over its rows");
        full_rate();
        stream_push(OP_STORE, 6, 16, 12);
        stream_push(OP_STORE, 4, 16, 12);
        settle();

        // exact issue cycles and row chases
        order_same_cycle();
        order_in_place_short();
        order_chase_held();
        order_chase_queued();
        order_rows_follow();

        // ops on different tiles with overlapping rows, random timing
        for (int round = 0; round < 4; round++) begin
            random_backpressure();
            random_ops(60, 8, 15, 200 + 8 * round, 48, 0);
            wait_streams_idle();
        end
        full_rate();
        quiet_point();
    endtask

    // ========================================================================
    // registers: map, responses, counters
    // ========================================================================

    static task automatic run_registers();
        logic [31:0] data;
        logic [31:0] earlier;
        int          response;
        int          id_write;
        int          id_read;

        wait_ports_open();

        // every word address
        for (int address = 0; address < 4096; address += 4) begin
            void'(axi_push(1'b0, 12'(address), 32'h0));
            if (axi_pending.size() > 4) axi_wait_idle();
        end
        axi_wait_idle();

        // address bits 1:0 are ignored
        read_expect(12'h001, ID_VALUE, "ID at offset 1");
        read_expect(12'h003, ID_VALUE, "ID at offset 3");
        read_expect(12'h006, 32'(`TRF_WQ_DEPTH), "CONFIG at offset 6");

        // writes to read-only and unmapped addresses
        begin
            int read_only [8] = '{REG_ID, REG_CONFIG, REG_ERR_LOG, REG_TILE_0 + 20, REG_STREAM_STATE,
                                  REG_CYCLES, REG_LD_ROWS, REG_BANK_WAITS};
            foreach (read_only[k]) begin
                register_write(12'(read_only[k]), 32'hFFFF_FFFF, response);
                if (response != RESP_OKAY) fail($sformatf("write of read-only 0x%03h answered %0d", read_only[k], response));
            end
            read_expect(REG_ID, ID_VALUE, "ID after a write");
            read_expect(REG_CONFIG, 32'(`TRF_WQ_DEPTH), "CONFIG after a write");
        end
        for (int k = 0; k < 24; k++) begin
            logic [11:0] address;
            address = 12'(4 * (k < 12 ? 2 + k : 900 + 7 * k));
            if (register_mapped(address)) continue;
            register_write(address, 32'h1234_5678, response);
            if (response != RESP_SLVERR) fail($sformatf("write of unmapped 0x%03h answered %0d", address, response));
        end

        // INJECT fields read back, and disarm
        write_ok(REG_INJECT, 32'h87FF_07FF);
        read_expect(REG_INJECT, 32'h87FF_07FF, "INJECT written with every field");
        write_ok(REG_INJECT, 32'h0000_0000);
        read_expect(REG_INJECT, 32'h0, "INJECT disarmed");

        // write skews, and a write and a read held together
        begin
            int skews [4] = '{-3, -1, 1, 4};
            foreach (skews[k]) begin
                int id;
                id = axi_push(1'b1, REG_INJECT, 32'h0001_0400 + k);
                axi_accesses[id].skew = skews[k];
                axi_wait_for(id);
                read_expect(REG_INJECT, 32'h0001_0400 + k, "INJECT written with skewed address and data");
            end
        end
        axi_overlap = 1'b1;
        id_write = axi_push(1'b1, REG_INJECT, 32'h0402_0155);
        id_read  = axi_push(1'b0, REG_INJECT, 32'h0);
        axi_wait_idle();
        axi_overlap = 1'b0;
        if (read_value_of(id_read) !== 32'h0402_0155) begin
            fail($sformatf("read held with a write returned 0x%08h, not the written value", read_value_of(id_read)));
        end
        write_ok(REG_INJECT, 32'h0);

        // slow response takers
        axi_ready_percent = 20;
        for (int k = 0; k < 8; k++) read_expect(REG_ID, ID_VALUE, "ID with a slow reader");
        for (int k = 0; k < 4; k++) write_ok(REG_CORRECTED, 32'h0);
        axi_ready_percent = 100;

        // counters against own counts
        for (int t = 0; t < 4; t++) config_push(t, 16, 64, 64 * t, 1);
        for (int t = 0; t < 4; t++) stream_push(OP_LOAD, t, 16, t);
        for (int t = 0; t < 4; t++) stream_push(OP_RESULT, t, 16, t);
        for (int t = 0; t < 4; t++) stream_push(OP_STORE, t, 16 - t, t);
        for (int t = 0; t < 4; t++) stream_push(OP_OPERAND, t, 9, t);
        quiet_point();
        check_row_counters("row counters");
        read_ok(REG_BANK_WAITS, data);
        read_ok(REG_CYCLES, earlier);
        read_ok(REG_CYCLES, data);
        if (data <= earlier) fail("CYCLES does not advance");
        perf_clear();
        check_row_counters("row counters after PERF_CLEAR");
        read_expect(REG_BANK_WAITS, 32'h0, "BANK_WAITS after PERF_CLEAR");
        read_ok(REG_CYCLES, data);
        if (data > 200) fail($sformatf("CYCLES reads %0d soon after PERF_CLEAR", data));

        // bank waits from a conflict
        config_push(4, 16, 64, 5, 8);
        config_push(5, 16, 64, 133, 8);
        stream_push(OP_STORE, 4, 16, 5);
        stream_push(OP_OPERAND, 5, 16, 5);
        quiet_point();
        read_ok(REG_BANK_WAITS, data);
        if (data == 0) fail("BANK_WAITS did not count the store stream's losses to operand");

        // stream state held by a stalled store sink
        st_percent = 0;
        for (int k = 0; k < 4; k++) stream_push(OP_STORE, k, 16, 8 + k);
        wait_cycles(60);
        begin
            int id;
            id = axi_push(1'b0, REG_STREAM_STATE, 32'h0);
            axi_accesses[id].exact = 1'b1;
            axi_wait_for(id);
            if (read_value_of(id) !== 32'h0000_1082) begin
                fail($sformatf("STREAM_STATE reads 0x%08h with a stalled store, expected 0x00001082",
                               read_value_of(id)));
            end
        end
        st_percent = 100;
        quiet_point();
        read_expect(REG_STREAM_STATE, 32'h0, "STREAM_STATE when idle");

        // counters clear on any write
        write_ok(REG_CORRECTED, 32'hDEAD_BEEF);
        write_ok(REG_UNCORRECTABLE, 32'h1);
        read_expect(REG_CORRECTED, 32'h0, "CORRECTED_COUNT after a write");
        read_expect(REG_UNCORRECTABLE, 32'h0, "UNCORRECTABLE_COUNT after a write");
        read_expect(REG_ERR_LOG, 32'h0, "ERR_LOG with no error since reset");
        read_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS with no error since reset");
        check_tile_table("tile table");
    endtask

    // ========================================================================
    // random: mixed traffic on all tiles
    // ========================================================================

    static task automatic run_random();
        wait_ports_open();
        for (int t = 0; t < 16; t++) begin
            int rows;
            int base;
            int stride;
            rows   = 1 + stimulus_below(16);
            base   = stimulus_below(512);
            stride = random_stride();
            config_push(t, rows, 64, base, stride);
        end
        for (int round = 0; round < 10; round++) begin
            int low;
            low = stimulus_below(448);
            random_backpressure();
            if (round % 3 == 0) random_ops(80, 0, 15, 0, 512, 3);
            else random_ops(80, 0, 15, low, 64, 3);
            fork
                register_reads_during(400);
                wait_streams_idle();
            join
        end
        full_rate();
        quiet_point();
        check_row_counters("row counters after random traffic");
        check_tile_table("tile table after random traffic");
        write_ok(REG_ERR_STATUS, 32'h7);
        write_ok(REG_UNCORRECTABLE, 32'h0);
    endtask

    // ========================================================================
    // review: cases named by the design review
    // ========================================================================

    // R1, one pool row: RESULT writes row A in cycle c while the LOAD write
    // of A loses to it, and in cycle c+1 a STORE read of A issues with that
    // LOAD write.  The read must return the RESULT row, not the newer entry.
    static task automatic review_forward_same_row();
        int     row_a;
        int     op_gate;
        int     op_load;
        int     op_result;
        int     op_store;
        longint start;

        row_a = 45;
        settle();
        hold_sources();
        start_capture();
        config_push(9, 1, 64, row_a, 1);
        config_push(11, 1, 64, row_a, 1);
        gate_push(OP_LOAD, 10, 100, 1);
        config_push(10, 1, 64, row_a, 1);
        stream_push(OP_STORE, 10, 1, 1);
        stream_push(OP_LOAD, 11, 1, 2);
        stream_push(OP_RESULT, 9, 1, 1);
        wait_ops_taken();

        // gate in start+1, RESULT in start+2, LOAD and STORE in start+3
        start = cycle + 8;
        ld_source[0].ready_cycle  = start;
        ld_source[1].ready_cycle  = start + 1;
        res_source[0].ready_cycle = start + 1;
        full_rate();
        settle();
        capture = 1'b0;

        accepted_op(STREAM_LD, 1, op_gate);
        accepted_op(STREAM_LD, 2, op_load);
        accepted_op(STREAM_RES, 1, op_result);
        accepted_op(STREAM_ST, 1, op_store);
        $display("review R1 same row: gate %0d, RESULT %0d, LOAD %0d, STORE %0d", write_issue(op_gate),
                 write_issue(op_result), write_issue(op_load), read_issue(op_store));
        if (write_issue(op_load) != read_issue(op_store) || write_issue(op_result) >= read_issue(op_store)) begin
            fail($sformatf("R1 same row: RESULT, LOAD and STORE issued in cycles %0d, %0d and %0d",
                           write_issue(op_result), write_issue(op_load), read_issue(op_store)));
        end
        expect_row(op_store, 0, written_data(op_result, row_a), "R1 same row");
    endtask

    // R1 as found: in bank 3, row 3 is written in cycle c, read in cycle c+1
    // with a write of row 11, the full queue drains row 3 in c+2, and row 19
    // takes the freed entry in c+3.  The read must return row 3's data.
    static task automatic review_forward_refill();
        int     op_gate;
        int     op_store;
        int     op_write [3];
        longint start;

        settle();
        hold_sources();
        start_capture();
        config_push(9, 3, 64, 3, 8);
        config_push(11, 2, 64, 11, 8);
        config_push(12, 1, 64, 19, 8);
        gate_push(OP_LOAD, 10, 108, 3);
        config_push(10, 3, 64, 3, 8);
        stream_push(OP_STORE, 10, 1, 3);
        stream_push(OP_RESULT, 9, 1, 3);
        stream_push(OP_RESULT, 11, 1, 4);
        stream_push(OP_RESULT, 12, 1, 5);
        wait_ops_taken();

        // gate in start+1, row 3 in start+2, read and row 11 in start+3
        start = cycle + 8;
        ld_source[0].ready_cycle  = start;
        res_source[0].ready_cycle = start + 1;
        res_source[1].ready_cycle = start + 2;
        res_source[2].ready_cycle = start + 3;
        full_rate();
        settle();
        capture = 1'b0;

        accepted_op(STREAM_LD, 3, op_gate);
        accepted_op(STREAM_ST, 3, op_store);
        for (int k = 0; k < 3; k++) accepted_op(STREAM_RES, 3 + k, op_write[k]);
        $display("review R1 refill: gate %0d, rows 3, 11 and 19 %0d %0d %0d, read %0d", write_issue(op_gate),
                 write_issue(op_write[0]), write_issue(op_write[1]), write_issue(op_write[2]),
                 read_issue(op_store));
        if (`TRF_WQ_DEPTH == 2) begin
            if (write_issue(op_write[0]) != read_issue(op_store) - 1 ||
                write_issue(op_write[1]) != read_issue(op_store) ||
                write_issue(op_write[2]) != read_issue(op_store) + 2) begin
                fail("R1 refill: rows 3, 11 and 19 did not issue around the read as intended");
            end
        end else begin
            $display("review R1 refill: issue cycles are checked at WQ_DEPTH 2 only");
        end
        expect_row(op_store, 0, written_data(op_write[0], 3), "R1 refill");
    endtask

    // R3, full bank: RESULT writes row A in cycle c, an OPERAND read and a
    // RESULT write of A fill the queue in c+1, and a LOAD write and a STORE
    // read of A are requested in c+2, when the bank grants nothing.  The
    // STORE must be granted in c+3, so its row is at the port by c+9.
    static task automatic review_full_bank();
        int     row_a;
        int     op_gate_read;
        int     op_gate_write;
        int     op_first;
        int     op_second;
        int     op_operand;
        int     op_load;
        int     op_store;
        longint start;
        longint request;

        row_a = 27;
        settle();
        hold_sources();
        start_capture();
        config_push(9, 1, 64, row_a, 1);
        config_push(11, 1, 64, row_a, 1);
        config_push(14, 1, 64, row_a, 1);
        gate_push(OP_RESULT, 13, 116, 6);
        config_push(13, 1, 64, row_a, 1);
        stream_push(OP_OPERAND, 13, 1, 6);
        gate_push(OP_LOAD, 10, 125, 6);
        config_push(10, 1, 64, row_a, 1);
        stream_push(OP_STORE, 10, 1, 6);
        stream_push(OP_RESULT, 9, 1, 7);
        stream_push(OP_RESULT, 11, 1, 8);
        stream_push(OP_LOAD, 14, 1, 7);
        wait_ops_taken();

        // RESULT gate, A, A in start+1 to start+3, LOAD gate in start+2
        start = cycle + 8;
        res_source[0].ready_cycle = start;
        res_source[1].ready_cycle = start + 1;
        res_source[2].ready_cycle = start + 2;
        ld_source[0].ready_cycle  = start + 1;
        ld_source[1].ready_cycle  = start + 2;
        full_rate();
        settle();
        capture = 1'b0;

        accepted_op(STREAM_RES, 6, op_gate_read);
        accepted_op(STREAM_RES, 7, op_first);
        accepted_op(STREAM_RES, 8, op_second);
        accepted_op(STREAM_OPND, 6, op_operand);
        accepted_op(STREAM_LD, 6, op_gate_write);
        accepted_op(STREAM_LD, 7, op_load);
        accepted_op(STREAM_ST, 6, op_store);
        request       = write_issue(op_gate_write) + 2;
        $display("review R3 full bank: RESULT %0d %0d, OPERAND %0d, STORE requested %0d issued %0d, LOAD %0d",
                 write_issue(op_first), write_issue(op_second), read_issue(op_operand), request,
                 read_issue(op_store), write_issue(op_load));
        if (`TRF_WQ_DEPTH == 2) begin
            if (write_issue(op_first) != write_issue(op_gate_read) + 1 ||
                write_issue(op_second) != write_issue(op_first) + 1 ||
                read_issue(op_operand) != write_issue(op_second) ||
                request != write_issue(op_second) + 1 ||
                write_issue(op_load) != read_issue(op_store)) begin
                fail("R3 full bank: the queue did not fill in the cycle before the STORE request");
            end
        end else begin
            $display("review R3 full bank: the full queue is set up at WQ_DEPTH 2 only");
        end
        if (`TRF_WQ_DEPTH >= 2 && ops[op_store].first_row_cycle > request + 1 + RETURN_CYCLES) begin
            fail($sformatf("R3 full bank: STORE requested in cycle %0d reached its port in cycle %0d",
                           request, ops[op_store].first_row_cycle));
        end
        expect_row(op_operand, 0, written_data(op_first, row_a), "R3 full bank, OPERAND");
        expect_row(op_store, 0, written_data(op_second, row_a), "R3 full bank, STORE");
    endtask

    static task automatic run_review();
        int op_operand;
        int op_result;
        int op_store;

        wait_ports_open();

        // R1: a row forwarded from the queue while later writes to its bank
        // drain and refill the entries behind it
        config_push(2, 16, 64, 3, 8);
        config_push(3, 3, 64, 3, 8);
        config_push(4, 2, 64, 11, 8);
        stream_push(OP_LOAD, 2, 16, 0);
        settle();
        for (int offset = 0; offset < 12; offset++) begin
            op_request_t request;
            stream_push(OP_LOAD, 2, 16, 1);
            request            = op_make((offset % 2 == 0) ? OP_OPERAND : OP_STORE, 3, 3, 1);
            request.not_before = cycle + offset;
            op_push(request);
            request            = op_make((offset % 2 == 0) ? OP_STORE : OP_OPERAND, 4, 2, 1);
            request.not_before = cycle + offset + 3;
            op_push(request);
            settle();
            stream_push(OP_STORE, 2, 16, 2);
            settle();
        end

        // R3: reads of one bank get a grant at least every other cycle
        // under back-to-back writes to it
        config_push(5, 16, 64, 3, 8);
        config_push(6, 16, 64, 131, 8);
        config_push(7, 16, 64, 259, 8);
        config_push(8, 16, 64, 387, 8);
        stream_push(OP_RESULT, 6, 16, 3);
        stream_push(OP_RESULT, 7, 16, 3);
        stream_push(OP_OPERAND, 5, 16, 3);
        stream_push(OP_RESULT, 8, 16, 4);
        stream_push(OP_RESULT, 6, 16, 5);
        gap_limit = 2;
        wait_op_accepted(STREAM_OPND, 3, op_operand);
        wait_op_done(op_operand);
        gap_limit = 0;
        settle();
        if (ops[op_operand].last_row_cycle - ops[op_operand].accept_cycle > OPERAND_LATENCY + 2 * 15) begin
            fail($sformatf("R3: operand tile took %0d cycles under writes to its bank",
                           ops[op_operand].last_row_cycle - ops[op_operand].accept_cycle));
        end

        // R7: the store stream loses bank 3 to operand reads, with a queue-full
        // cycle inside the losing run
        config_push(9, 16, 64, 11, 8);
        stream_push(OP_RESULT, 6, 16, 6);
        stream_push(OP_OPERAND, 5, 16, 6);
        stream_push(OP_STORE, 9, 16, 6);
        stream_push(OP_RESULT, 7, 16, 7);
        wait_op_accepted(STREAM_ST, 6, op_store);
        wait_op_done(op_store);
        $display("review R7: store op accepted in cycle %0d gave its first row in cycle %0d",
                 ops[op_store].accept_cycle, ops[op_store].first_row_cycle);
        settle();

        // in-place accumulate: OPERAND tile 0 then RESULT tile 0, through an
        // engine that holds at most two rows
        config_push(0, 16, 64, 40, 1);
        stream_push(OP_LOAD, 0, 16, 8);
        settle();
        engine_capacity = 2;
        for (int round = 0; round < 4; round++) begin
            op_request_t request;
            engine_latency       = 1 + round;
            opnd_percent         = (round < 2) ? 100 : 60;
            request              = op_make(OP_OPERAND, 0, 16, 9 + round);
            request.feeds_engine = 1'b1;
            op_push(request);
            request              = op_make(OP_RESULT, 0, 16, 9 + round);
            request.from_engine  = 1'b1;
            op_push(request);
            wait_op_accepted(STREAM_RES, 9 + round, op_result);
            wait_op_done(op_result);
            settle();
            stream_push(OP_STORE, 0, 16, 9 + round);
            settle();
        end

        // in-place accumulate on a tile with fewer rows than the op
        config_push(1, 6, 48, 200, 3);
        stream_push(OP_LOAD, 1, 16, 13);
        settle();
        begin
            op_request_t request;
            request              = op_make(OP_OPERAND, 1, 16, 14);
            request.feeds_engine = 1'b1;
            op_push(request);
            request              = op_make(OP_RESULT, 1, 16, 14);
            request.from_engine  = 1'b1;
            op_push(request);
        end
        settle();
        stream_push(OP_STORE, 1, 16, 14);
        settle();

        // rows that repeat give no exception: the RESULT waits for the OPERAND
        engine_capacity = 16;
        engine_latency  = 2;
        opnd_percent    = 100;
        config_push(1, 4, 64, 220, 0);
        begin
            op_request_t request;
            request              = op_make(OP_OPERAND, 1, 4, 15);
            request.feeds_engine = 1'b1;
            op_push(request);
            request              = op_make(OP_RESULT, 1, 4, 15);
            request.from_engine  = 1'b1;
            op_push(request);
        end
        wait_op_accepted(STREAM_RES, 15, op_result);
        op_operand = find_op(STREAM_OPND, 15);
        wait_op_done(op_result);
        if (ops[op_operand].done_cycle < 0 || ops[op_operand].done_cycle > ops[op_result].done_cycle) begin
            fail("RESULT on a tile with repeating rows ran ahead of the OPERAND before it");
        end
        settle();
        engine_capacity = 1 << 30;

        // forwarding and a full bank at exact issue cycles
        review_forward_same_row();
        review_forward_refill();
        review_full_bank();
        quiet_point();
    endtask
