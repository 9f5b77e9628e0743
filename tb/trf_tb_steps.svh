// ============================================================================
// trf_tb_steps.svh         reusable steps of the directed runs
// ============================================================================

    // ========================================================================
    // Op lookup
    // ========================================================================

    static function automatic int find_op(input int stream, input int tag);
        for (int k = ops.size() - 1; k >= 0; k--) begin
            if (ops[k].stream == stream && ops[k].tag == tag) return k;
        end
        return -1;
    endfunction

    static task automatic wait_op_accepted(input int stream, input int tag, output int op);
        longint limit;
        limit = cycle + 4000;
        op    = find_op(stream, tag);
        while (op < 0) begin
            @(posedge clk);
            op = find_op(stream, tag);
            if (cycle > limit) fail($sformatf("op of stream %0d with tag %0d never accepted", stream, tag));
        end
    endtask

    static task automatic accepted_op(input int stream, input int tag, output int op);
        op = find_op(stream, tag);
        if (op < 0) fail($sformatf("no %s op with tag %0d was accepted", stream_name(stream), tag));
    endtask

    static task automatic wait_op_done(input int op);
        longint limit;
        limit = cycle + 20000;
        while (ops[op].done_cycle < 0) begin
            @(posedge clk);
            if (cycle > limit) fail($sformatf("op %0d never completed", op));
        end
    endtask

    // ========================================================================
    // Quiet points
    // ========================================================================

    static task automatic quiet_point();
        settle();
        axi_wait_idle();
        wait_cycles(4);
    endtask

    static task automatic clear_errors();
        write_ok(REG_ERR_STATUS, 32'h7);
        write_ok(REG_CORRECTED, 32'h0);
        write_ok(REG_UNCORRECTABLE, 32'h0);
        corrected_expected     = 0;
        uncorrectable_expected = 0;
    endtask

    static task automatic expect_error_state(input logic [31:0] status, input string what);
        read_expect(REG_ERR_STATUS, status, what);
        read_expect(REG_CORRECTED, 32'(corrected_expected), what);
        read_expect(REG_UNCORRECTABLE, 32'(uncorrectable_expected), what);
    endtask

    static task automatic check_row_counters(input string what);
        read_expect(REG_LD_ROWS, 32'(counted_rows[STREAM_LD]), what);
        read_expect(REG_ST_ROWS, 32'(counted_rows[STREAM_ST]), what);
        read_expect(REG_OPND_ROWS, 32'(counted_rows[STREAM_OPND]), what);
        read_expect(REG_RES_ROWS, 32'(counted_rows[STREAM_RES]), what);
    endtask

    static task automatic perf_clear();
        write_ok(REG_PERF_CLEAR, 32'h1);
        for (int s = 0; s < 4; s++) counted_rows[s] = 0;
    endtask

    // Reads every tile entry and compares it with the bench's own table.
    static task automatic check_tile_table(input string what);
        for (int t = 0; t < 16; t++) begin
            logic [31:0] expected;
            expected = {2'b00, 9'(table_stride[t]), 9'(table_base[t]), 7'(table_bytes[t]), 5'(table_rows[t])};
            read_expect(12'(REG_TILE_0 + 4 * t), expected, what);
        end
    endtask

    // ========================================================================
    // Pool access
    // ========================================================================

    // Reads all 512 pool rows through the store stream, 16 at a time.
    static task automatic pool_sweep(input int tile, input int opcode, input int tag);
        for (int chunk = 0; chunk < 32; chunk++) begin
            config_push(tile, 16, 64, 16 * chunk, 1);
            stream_push(opcode, tile, 16, tag);
        end
    endtask

    // Loads random rows into pool rows base to base+count-1, stride 1.
    static task automatic pool_fill(input int tile, input int base, input int count, input int tag);
        for (int start = 0; start < count; start += 16) begin
            int rows;
            rows = (count - start > 16) ? 16 : count - start;
            config_push(tile, rows, 64, (base + start) % 512, 1);
            stream_push(OP_LOAD, tile, rows, tag);
        end
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    static function automatic int random_stride();
        case (stimulus_below(10))
            0:       return 0;
            1:       return 8;
            2:       return 511;
            3:       return 2;
            4:       return stimulus_below(512);
            default: return 1;
        endcase
    endfunction

    // Queues count random ops on tiles first_tile to last_tile, whose rows
    // lie in pool rows pool_low to pool_low+pool_span-1 when stride is 1.
    // Each draw is a statement of its own, because simulators may evaluate
    // the arguments of one call in any order.
    static task automatic random_ops(input int count, input int first_tile, input int last_tile,
                                     input int pool_low, input int pool_span, input int bad_percent);
        for (int k = 0; k < count; k++) begin
            int          pick;
            int          tile;
            int          opcode;
            int          rows;
            int          bytes;
            int          base;
            int          stride;
            int          tag;
            op_request_t request;
            tile = first_tile + stimulus_below(last_tile - first_tile + 1);
            pick = stimulus_below(100);
            if (pick < 10) begin
                rows = 1 + stimulus_below(16);
                if (stimulus_below(8) == 0) rows = stimulus_below(32);
                bytes = 64;
                if (stimulus_below(6) == 0) bytes = stimulus_below(128);
                base   = pool_low + stimulus_below(pool_span);
                stride = random_stride();
                config_push(tile, rows, bytes, base, stride);
            end else begin
                opcode = 1 + stimulus_below(4);
                rows   = 1 + stimulus_below(16);
                tag    = stimulus_below(16);
                if (pick < 10 + bad_percent) begin
                    case (stimulus_below(3))
                        0:       rows = 0;
                        1:       rows = 17 + stimulus_below(15);
                        default: opcode = 5 + stimulus_below(3);
                    endcase
                end
                request = op_make(opcode, tile, rows, tag);
                if (stimulus_below(40) == 0) request.poison_mask = stimulus_random() & 32'hFFFF;
                op_push(request);
            end
        end
    endtask

    static task automatic random_backpressure();
        op_percent   = 30 + stimulus_below(71);
        ld_percent   = 30 + stimulus_below(71);
        res_percent  = 30 + stimulus_below(71);
        st_percent   = 30 + stimulus_below(71);
        opnd_percent = 30 + stimulus_below(71);
        axi_gap_percent = stimulus_below(50);
    endtask

    static task automatic full_rate();
        op_percent   = 100;
        ld_percent   = 100;
        res_percent  = 100;
        st_percent   = 100;
        opnd_percent = 100;
        axi_gap_percent = 0;
    endtask

    // Keeps register reads of random addresses going while traffic runs.
    static task automatic register_reads_during(input int cycles);
        longint stop;
        stop = cycle + cycles;
        while (cycle < stop) begin
            if (axi_pending.size() < 2) begin
                logic [11:0] address;
                case (stimulus_below(4))
                    0:       address = 12'(stimulus_below(4096));
                    1:       address = 12'(REG_TILE_0 + 4 * stimulus_below(16));
                    2:       address = 12'(REG_CYCLES + 4 * stimulus_below(6));
                    default: address = 12'(4 * stimulus_below(64));
                endcase
                void'(axi_push(1'b0, address, 32'h0));
            end
            wait_cycles(1 + stimulus_below(12));
        end
    endtask

    // ========================================================================
    // Issue cycles
    // ========================================================================

    // Holds both write sources, so that beats can be placed on chosen cycles
    // once the ops ahead of them are in their generators.
    static task automatic hold_sources();
        ld_percent  = 0;
        res_percent = 0;
    endtask

    static task automatic wait_ops_taken();
        longint limit;
        limit = cycle + 400;
        while (op_queue.size() > 0 || op_offering) begin
            @(posedge clk);
            if (cycle > limit) fail($sformatf("cycle %0d: queued ops never accepted", cycle));
        end
        wait_cycles(4);
    endtask

    // A one-row op on tile, which must complete before a read that follows
    // it on the same tile with a new entry may start.  A gate whose row is
    // issued in cycle k lets that read issue in cycle k+2.
    static task automatic gate_push(input int opcode, input int tile, input int gate_row, input int tag);
        config_push(tile, 1, 64, gate_row, 1);
        stream_push(opcode, tile, 1, tag);
    endtask

    // Issue cycle of the last row of a write op, from its done pulse.
    static function automatic longint write_issue(input int op);
        if (ops[op].done_cycle < 0) return -1;
        return ops[op].done_cycle - 1;
    endfunction

    // Issue cycle of the first row of a read op, valid only where that row
    // found its port empty and the sink ready.
    static function automatic longint read_issue(input int op);
        if (ops[op].first_row_cycle < 0) return -1;
        return ops[op].first_row_cycle - RETURN_CYCLES;
    endfunction

    // ========================================================================
    // Row data
    // ========================================================================

    static function automatic logic [511:0] written_data(input int op, input int p);
        for (int k = 0; k < row_versions[p].size(); k++) begin
            if (versions[row_versions[p][k]].writer == op) return versions[row_versions[p][k]].data;
        end
        return 'x;
    endfunction

    static function automatic logic [511:0] stored_data(input int p);
        int v;
        v = newest_version(p);
        if (v < 0) return '0;
        return versions[v].data;
    endfunction

    static function automatic logic [511:0] taken_data(input int op, input int row);
        int side;
        side = (ops[op].stream == STREAM_OPND);
        for (int k = 0; k < taken[side].size(); k++) begin
            if (taken[side][k].op == op && taken[side][k].row == row) return taken[side][k].data;
        end
        return 'x;
    endfunction

    static task automatic start_capture();
        capture = 1'b1;
        taken[0].delete();
        taken[1].delete();
    endtask

    static task automatic expect_row(input int op, input int row, input logic [511:0] expected,
                                     input string what);
        logic [511:0] data;
        data = taken_data(op, row);
        if (data !== expected) begin
            fail($sformatf("%s: %s row %0d of tile %0d returned %s, expected %s", what,
                           stream_name(ops[op].stream), row, ops[op].tile, short_row(data),
                           short_row(expected)));
        end
    endtask
