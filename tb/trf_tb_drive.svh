// ============================================================================
// trf_tb_drive.svh         tile-op driver, row sources and sinks
// ============================================================================

    // ========================================================================
    // Defaults and flush
    // ========================================================================

    static task automatic drive_defaults();
        op_percent      = 100;
        ld_percent      = 100;
        res_percent     = 100;
        st_percent      = 100;
        opnd_percent    = 100;
        idle_noise      = 1'b1;
        engine_capacity = 1 << 30;
        engine_latency  = 1;
        gap_limit       = 0;
        capture         = 1'b0;
    endtask

    static task automatic drive_flush();
        op_queue.delete();
        ld_source.delete();
        res_source.delete();
        op_offering       = 1'b0;
        ld_offering       = 1'b0;
        res_offering      = 1'b0;
        engine_held       = 0;
        last_operand_take = -1;
        last_operand_op   = -1;
        taken[0].delete();
        taken[1].delete();
    endtask

    // ========================================================================
    // Test side: queue ops and beats
    // ========================================================================

    static function automatic op_request_t op_make(input int opcode, input int tile, input int rows,
                                                   input int tag);
        op_request_t request;
        request.opcode       = opcode;
        request.thread       = tile / 8;
        request.index        = tile % 8;
        request.rows         = rows;
        request.bytes        = 0;
        request.base         = 0;
        request.stride       = 0;
        request.tag          = tag;
        request.from_engine  = 1'b0;
        request.feeds_engine = 1'b0;
        request.poison_mask  = 0;
        request.not_before   = 0;
        return request;
    endfunction

    static function automatic op_request_t config_make(input int tile, input int rows, input int bytes,
                                                       input int base, input int stride);
        op_request_t request;
        request        = op_make(OP_CONFIG, tile, rows, 0);
        request.bytes  = bytes;
        request.base   = base;
        request.stride = stride;
        return request;
    endfunction

    // Queues an op and, for a write op that will move rows, its beats.
    static task automatic op_push(input op_request_t request);
        bit moves;
        moves = (request.rows >= 1) && (request.rows <= 16);
        if (request.opcode == OP_LOAD && moves) begin
            for (int r = 0; r < request.rows; r++) begin
                source_beat_t beat;
                beat.data        = random_row();
                beat.poison      = request.poison_mask[r];
                beat.ready_cycle = 0;
                ld_source.push_back(beat);
            end
        end
        if (request.opcode == OP_RESULT && moves && !request.from_engine) begin
            for (int r = 0; r < request.rows; r++) begin
                source_beat_t beat;
                beat.data        = random_row();
                beat.poison      = request.poison_mask[r];
                beat.ready_cycle = 0;
                res_source.push_back(beat);
            end
        end
        op_queue.push_back(request);
    endtask

    static task automatic config_push(input int tile, input int rows, input int bytes,
                                      input int base, input int stride);
        op_push(config_make(tile, rows, bytes, base, stride));
    endtask

    static task automatic stream_push(input int opcode, input int tile, input int rows, input int tag);
        op_push(op_make(opcode, tile, rows, tag));
    endtask

    // ========================================================================
    // Cycle side: drive inputs for this cycle
    // ========================================================================

    static task automatic drive_inputs(input bit port_side_live);
        int unsigned noise;

        // tile ops
        if (!op_offering && port_side_live && op_queue.size() > 0) begin
            if (cycle >= op_queue[0].not_before && drive_percent(op_percent)) begin
                op_current  = op_queue.pop_front();
                op_offering = 1'b1;
            end
        end
        if (op_offering) begin
            next_tile_valid  = 1'b1;
            next_tile_opcode = 3'(op_current.opcode);
            next_tile_thread = 1'(op_current.thread);
            next_tile_index  = 3'(op_current.index);
            next_tile_rows   = 5'(op_current.rows);
            next_tile_bytes  = 7'(op_current.bytes);
            next_tile_base   = 9'(op_current.base);
            next_tile_stride = 9'(op_current.stride);
            next_tile_tag    = 4'(op_current.tag);
            if (idle_noise && op_current.opcode != OP_CONFIG) begin
                next_tile_bytes  = 7'(xorshift(drive_state));
                next_tile_base   = 9'(xorshift(drive_state));
                next_tile_stride = 9'(xorshift(drive_state));
            end
            if (idle_noise && op_current.opcode == OP_CONFIG) begin
                next_tile_tag = 4'(xorshift(drive_state));
            end
        end else begin
            next_tile_valid = 1'b0;
            if (idle_noise) begin
                {next_tile_opcode, next_tile_thread, next_tile_index, next_tile_rows} = 12'(xorshift(drive_state));
                {next_tile_bytes, next_tile_base, next_tile_stride, next_tile_tag} = 29'(xorshift(drive_state));
            end
        end

        // load source
        if (!ld_offering && port_side_live && ld_source.size() > 0) begin
            if (cycle >= ld_source[0].ready_cycle && drive_percent(ld_percent)) begin
                ld_offering = 1'b1;
            end
        end
        next_ld_valid = ld_offering;
        if (ld_offering) begin
            next_ld_data   = ld_source[0].data;
            next_ld_poison = ld_source[0].poison;
        end else if (idle_noise) begin
            noise          = xorshift(drive_state);
            next_ld_data   = {16{noise}};
            next_ld_poison = 1'(xorshift(drive_state));
        end

        // result source
        if (!res_offering && port_side_live && res_source.size() > 0) begin
            if (cycle >= res_source[0].ready_cycle && drive_percent(res_percent)) begin
                res_offering = 1'b1;
            end
        end
        next_res_valid = res_offering;
        if (res_offering) begin
            next_res_data   = res_source[0].data;
            next_res_poison = res_source[0].poison;
        end else if (idle_noise) begin
            noise           = xorshift(drive_state);
            next_res_data   = {16{noise}};
            next_res_poison = 1'(xorshift(drive_state));
        end

        // sinks
        next_st_ready   = port_side_live && drive_percent(st_percent);
        next_opnd_ready = port_side_live && (engine_held < engine_capacity) && drive_percent(opnd_percent);
    endtask

    // ========================================================================
    // Cycle side: handshakes of this cycle
    // ========================================================================

    static task automatic drive_handshakes();
        int op;

        if (op_offering && dut_tile_ready === 1'b1) begin
            score_accept(op_current.opcode, op_current.thread, op_current.index,
                         op_current.rows, op_current.bytes, op_current.base,
                         op_current.stride, op_current.tag, op_current.feeds_engine);
            op_offering = 1'b0;
        end

        if (ld_offering && dut_ld_ready === 1'b1) begin
            source_beat_t beat;
            beat = ld_source.pop_front();
            score_beat(STREAM_LD, beat.data, beat.poison);
            ld_offering = 1'b0;
        end

        if (res_offering && dut_res_ready === 1'b1) begin
            source_beat_t beat;
            beat = res_source.pop_front();
            score_beat(STREAM_RES, beat.data, beat.poison);
            res_offering = 1'b0;
            if (engine_held > 0) engine_held--;
        end

        if (st_ready && dut_st_valid === 1'b1) begin
            read_take(STREAM_ST, dut_st_data, dut_st_poison, op);
        end

        if (opnd_ready && dut_opnd_valid === 1'b1) begin
            read_take(STREAM_OPND, dut_opnd_data, dut_opnd_poison, op);
            if (op >= 0 && ops[op].feeds_engine) begin
                source_beat_t beat;
                beat.data        = engine_function(dut_opnd_data);
                beat.poison      = dut_opnd_poison;
                beat.ready_cycle = cycle + engine_latency;
                res_source.push_back(beat);
                engine_held++;
            end
        end
    endtask

    static task automatic read_take(input int stream, input logic [511:0] data, input bit poison,
                                    output int op);
        int side;
        side = (stream == STREAM_OPND);
        op   = -1;
        if (read_rows[side].size() > 0) op = read_rows[side][0].op;
        if (capture && op >= 0) begin
            taken_row_t row;
            row.data   = data;
            row.poison = poison;
            row.op     = op;
            row.row    = read_rows[side][0].row;
            taken[side].push_back(row);
        end
        if (stream == STREAM_OPND && gap_limit > 0 && op >= 0) begin
            if (op == last_operand_op && cycle - last_operand_take > gap_limit) begin
                fail($sformatf("cycle %0d: operand row %0d cycles after the previous one, limit %0d",
                               cycle, cycle - last_operand_take, gap_limit));
            end
        end
        if (stream == STREAM_OPND) begin
            last_operand_take = cycle;
            last_operand_op   = op;
        end
        score_read(stream, data, poison);
    endtask

    // An OPERAND op that starts at once must offer its first row within
    // the latency limit of its handshake.
    static task automatic check_operand_latency();
        int op;
        if (read_rows[1].size() == 0) return;
        if (read_rows[1][0].row != 0) return;
        op = read_rows[1][0].op;
        if (!ops[op].latency_watch) return;
        if (dut_opnd_valid === 1'b1) begin
            assert (cycle - ops[op].accept_cycle <= OPERAND_LATENCY)
            else fail($sformatf("cycle %0d: operand first row %0d cycles after its handshake",
                                cycle, cycle - ops[op].accept_cycle));
            ops[op].latency_watch = 1'b0;
        end else if (cycle - ops[op].accept_cycle > OPERAND_LATENCY) begin
            fail($sformatf("cycle %0d: operand op accepted in cycle %0d has no row after %0d cycles",
                           cycle, ops[op].accept_cycle, OPERAND_LATENCY));
        end
    endtask
