// ============================================================================
// trf_tb_score.svh         own scoreboard of ops, rows and pool
// ============================================================================

    // ========================================================================
    // Reset of the scoreboard
    // ========================================================================

    static task automatic score_reset();
        for (int t = 0; t < 16; t++) begin
            table_rows[t]   = 0;
            table_bytes[t]  = 0;
            table_base[t]   = 0;
            table_stride[t] = 0;
        end
        ops.delete();
        for (int s = 0; s < 4; s++) begin
            pending_ops[s].delete();
            rows_moved[s]   = 0;
            counted_rows[s] = 0;
        end
        for (int s = 0; s < 2; s++) begin
            write_rows[s].delete();
            beats_in[s].delete();
            read_rows[s].delete();
            expect_done[s] = 1'b0;
        end
        versions.delete();
        for (int p = 0; p < 512; p++) begin
            row_versions[p].delete();
        end
        accepted_ops           = 0;
        done_pulses            = 0;
        corrected_expected     = 0;
        uncorrectable_expected = 0;
    endtask

    // ========================================================================
    // Op acceptance
    // ========================================================================

    static function automatic int stream_of(input int opcode);
        case (opcode)
            OP_LOAD:    return STREAM_LD;
            OP_STORE:   return STREAM_ST;
            OP_OPERAND: return STREAM_OPND;
            OP_RESULT:  return STREAM_RES;
            default:    return -1;
        endcase
    endfunction

    static function automatic string stream_name(input int stream);
        case (stream)
            STREAM_LD:   return "load";
            STREAM_ST:   return "store";
            STREAM_OPND: return "operand";
            default:     return "result";
        endcase
    endfunction

    static function automatic string read_name(input int side);
        return stream_name(side ? STREAM_OPND : STREAM_ST);
    endfunction

    static function automatic int pool_row(input int op, input int row);
        return (ops[op].base + row * ops[op].stride) % 512;
    endfunction

    static function automatic bit bank_row(input int op, input int row);
        return row < ops[op].rows;
    endfunction

    static function automatic int outstanding_ops();
        int total;
        total = 0;
        for (int s = 0; s < 4; s++) total += pending_ops[s].size();
        return total;
    endfunction

    static function automatic bit writer_outstanding_on_tile(input int tile);
        for (int s = 0; s < 4; s += 3) begin
            for (int k = 0; k < pending_ops[s].size(); k++) begin
                if (ops[pending_ops[s][k]].tile == tile) return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Called for an op handshake in the current cycle.
    static task automatic score_accept(input int opcode, input int thread, input int index,
                                       input int rows, input int bytes, input int base,
                                       input int stride, input int tag, input bit feeds_engine);
        int         tile;
        int         stream;
        int         op;
        stream_op_t record;

        tile          = thread * 8 + index;
        last_activity = cycle;
        if (opcode == OP_CONFIG) begin
            last_config        = cycle;
            table_rows[tile]   = (rows > 16) ? 16 : rows;
            table_bytes[tile]  = (bytes > 64) ? 64 : bytes;
            table_base[tile]   = base;
            table_stride[tile] = stride;
            return;
        end

        stream = stream_of(opcode);
        if (stream < 0 || rows == 0 || rows > 16) return;

        record.stream          = stream;
        record.tile            = tile;
        record.count           = rows;
        record.tag             = tag;
        record.rows            = table_rows[tile];
        record.bytes           = table_bytes[tile];
        record.base            = table_base[tile];
        record.stride          = table_stride[tile];
        record.feeds_engine    = feeds_engine;
        record.accept_cycle    = cycle;
        record.done_cycle      = -1;
        record.rows_moved      = 0;
        record.first_row_cycle = -1;
        record.last_row_cycle  = -1;
        record.latency_watch   = 1'b0;

        // An OPERAND op with nothing ahead of it on its stream or its tile
        // starts at once, so its first row must meet the latency limit.
        if (stream == STREAM_OPND && pending_ops[STREAM_OPND].size() == 0 &&
            !writer_outstanding_on_tile(tile)) begin
            record.latency_watch = 1'b1;
        end

        op = ops.size();
        ops.push_back(record);
        pending_ops[stream].push_back(op);
        accepted_ops++;
        last_activity = cycle;

        for (int r = 0; r < rows; r++) begin
            row_ref_t entry;
            entry.op  = op;
            entry.row = r;
            if (stream == STREAM_LD || stream == STREAM_RES) begin
                write_rows[stream == STREAM_RES].push_back(entry);
            end else begin
                read_rows[stream == STREAM_OPND].push_back(entry);
            end
        end
        pair_beats(STREAM_LD);
        pair_beats(STREAM_RES);
    endtask

    // ========================================================================
    // Write beats
    // ========================================================================

    static task automatic score_beat(input int stream, input logic [511:0] data, input bit poison);
        beat_t beat;
        beat.data   = data;
        beat.poison = poison;
        beats_in[stream == STREAM_RES].push_back(beat);
        rows_moved[stream]++;
        counted_rows[stream]++;
        last_activity = cycle;
        pair_beats(stream);
    endtask

    // The k-th beat of a write stream belongs to the k-th row of that
    // stream's ops in acceptance order.
    static task automatic pair_beats(input int stream);
        int       side;
        row_ref_t entry;
        beat_t    beat;
        version_t version;
        int       p;
        side = (stream == STREAM_RES);
        while (beats_in[side].size() > 0 && write_rows[side].size() > 0) begin
            entry = write_rows[side].pop_front();
            beat  = beats_in[side].pop_front();
            ops[entry.op].rows_moved++;
            if (bank_row(entry.op, entry.row)) begin
                p               = pool_row(entry.op, entry.row);
                version.data    = beat.data & byte_mask(ops[entry.op].bytes);
                version.poison  = beat.poison;
                version.writer  = entry.op;
                version.flip_a  = -1;
                version.flip_b  = -1;
                version.drained = 1'b0;
                versions.push_back(version);
                row_versions[p].push_back(versions.size() - 1);
            end
        end
    endtask

    // ========================================================================
    // Version order
    // ========================================================================

    // Last issue cycle of a writer, or a far cycle while it runs.
    static function automatic longint writer_done(input int writer);
        if (writer < 0) return -1;
        if (ops[writer].done_cycle < 0) return 64'h7FFF_FFFF_FFFF;
        return ops[writer].done_cycle - 1;
    endfunction

    // True when write later is issued after write earlier in every legal
    // order.  Index -1 stands for the zero row of initialization.
    static function automatic bit issued_after(input int later, input int earlier);
        int wl;
        int we;
        if (earlier < 0) return later >= 0;
        if (later < 0) return 1'b0;
        wl = versions[later].writer;
        we = versions[earlier].writer;
        if (wl == we) return later > earlier;
        if (ops[wl].tile == ops[we].tile && ops[wl].accept_cycle > ops[we].accept_cycle) return 1'b1;
        if (ops[we].done_cycle >= 0 && ops[wl].accept_cycle > writer_done(we)) return 1'b1;
        return 1'b0;
    endfunction

    // True when a write is issued before every row of read op reader.
    static function automatic bit issued_before_read(input int v, input int reader);
        int w;
        if (v < 0) return 1'b1;
        w = versions[v].writer;
        if (ops[w].tile == ops[reader].tile && ops[w].accept_cycle < ops[reader].accept_cycle) return 1'b1;
        if (ops[w].done_cycle >= 0 && writer_done(w) <= ops[reader].accept_cycle) return 1'b1;
        return 1'b0;
    endfunction

    // True when a write can be issued before a row of reader taken now.
    static function automatic bit may_precede_read(input int v, input int reader);
        int w;
        if (v < 0) return 1'b1;
        w = versions[v].writer;
        if (ops[w].accept_cycle >= cycle) return 1'b0;
        if (ops[w].tile == ops[reader].tile && ops[w].accept_cycle > ops[reader].accept_cycle) return 1'b0;
        return 1'b1;
    endfunction

    // ========================================================================
    // Read rows
    // ========================================================================

    // Checks one row taken at a read port against the versions of its pool
    // row that the order rules allow.
    static task automatic score_read(input int stream, input logic [511:0] data, input bit poison);
        row_ref_t     entry;
        int           side;
        int           p;
        int           bytes;
        logic [511:0] mask;
        int           candidates [$];
        bit           matched;
        string        list;

        side = (stream == STREAM_OPND);
        if (read_rows[side].size() == 0) begin
            fail($sformatf("cycle %0d: %s row taken with no op for it", cycle,
                           read_name(side)));
            return;
        end
        entry = read_rows[side].pop_front();
        ops[entry.op].rows_moved++;
        rows_moved[stream]++;
        counted_rows[stream]++;
        last_activity = cycle;
        if (ops[entry.op].first_row_cycle < 0) ops[entry.op].first_row_cycle = cycle;
        ops[entry.op].last_row_cycle = cycle;

        if (entry.row == ops[entry.op].count - 1) begin
            expect_done[side]       = 1'b1;
            expect_done_cycle[side] = cycle + 1;
        end

        if (!bank_row(entry.op, entry.row)) begin
            if (data !== '0 || poison !== 1'b0) begin
                fail($sformatf("cycle %0d: %s zero row %0d of tile %0d returned %s poison %0b",
                               cycle, read_name(side), entry.row,
                               ops[entry.op].tile, short_row(data), poison));
            end
            return;
        end

        bytes = ops[entry.op].bytes;
        mask  = byte_mask(bytes);
        if ((data & ~mask) !== '0) begin
            fail($sformatf("cycle %0d: %s row %0d of tile %0d has bytes at or past %0d set: %s",
                           cycle, read_name(side), entry.row, ops[entry.op].tile,
                           bytes, short_row(data)));
            return;
        end

        p = pool_row(entry.op, entry.row);
        candidates.push_back(-1);
        for (int k = 0; k < row_versions[p].size(); k++) candidates.push_back(row_versions[p][k]);

        matched = 1'b0;
        list    = "";
        foreach (candidates[i]) begin
            int  v;
            bit  allowed;
            v       = candidates[i];
            allowed = may_precede_read(v, entry.op);
            if (allowed) begin
                foreach (candidates[j]) begin
                    if (issued_after(candidates[j], v) && issued_before_read(candidates[j], entry.op)) begin
                        allowed = 1'b0;
                    end
                end
            end
            if (allowed) begin
                list = {list, $sformatf(" v%0d", v)};
                if (version_matches(v, data, poison, mask)) matched = 1'b1;
            end
        end
        if (!matched) begin
            fail($sformatf("cycle %0d: %s row %0d of tile %0d (pool row %0d) returned %s poison %0b, allowed versions%s",
                           cycle, read_name(side), entry.row, ops[entry.op].tile, p,
                           short_row(data), poison, list));
        end
    endtask

    static function automatic bit version_matches(input int v, input logic [511:0] data, input bit poison,
                                                  input logic [511:0] mask);
        logic [511:0] expected;
        bit           expected_poison;
        bit           corrected;
        bit           uncorrectable;
        logic [9:0]   low;
        logic [9:0]   high;
        if (v < 0) return (data === '0) && (poison === 1'b0);
        expected        = versions[v].data & mask;
        expected_poison = versions[v].poison;
        if (versions[v].flip_a < 0 && versions[v].flip_b < 0) begin
            return (data === expected) && (poison === expected_poison);
        end

        // A flipped word gives the row as written while it is queued, and
        // the decoded row once drained.
        flip_outcome(versions[v].flip_a, versions[v].flip_b, corrected, uncorrectable, low, high);
        if (!versions[v].drained && data === expected && poison === expected_poison) return 1'b1;
        if (uncorrectable) return poison === 1'b1;
        return (data === expected) && (poison === expected_poison);
    endfunction

    // ========================================================================
    // Completions
    // ========================================================================

    static task automatic score_done(input int stream, input int tag);
        int    op;
        int    side;
        string name;
        name = stream_name(stream);
        done_pulses++;
        last_activity = cycle;
        if (pending_ops[stream].size() == 0) begin
            fail($sformatf("cycle %0d: %s done pulse with tag %0d and no op outstanding", cycle, name, tag));
            return;
        end
        op = pending_ops[stream].pop_front();
        if (ops[op].tag != tag) begin
            fail($sformatf("cycle %0d: %s done tag %0d, oldest op has tag %0d", cycle, name, tag, ops[op].tag));
            return;
        end
        if (ops[op].rows_moved != ops[op].count) begin
            fail($sformatf("cycle %0d: %s op with tag %0d done after %0d of %0d rows", cycle, name,
                           tag, ops[op].rows_moved, ops[op].count));
            return;
        end
        ops[op].done_cycle = cycle;
        if (stream == STREAM_ST || stream == STREAM_OPND) begin
            side = (stream == STREAM_OPND);
            if (!expect_done[side] || expect_done_cycle[side] != cycle) begin
                fail($sformatf("cycle %0d: %s done pulse not in the cycle after its last row", cycle, name));
                return;
            end
            expect_done[side] = 1'b0;
        end
    endtask

    static task automatic score_cycle_checks();
        for (int side = 0; side < 2; side++) begin
            if (expect_done[side] && expect_done_cycle[side] < cycle) begin
                fail($sformatf("cycle %0d: %s done pulse missing after last row", cycle,
                               read_name(side)));
            end
        end
    endtask

    // ========================================================================
    // Pool image
    // ========================================================================

    // Marks every version as having reached the SRAM.  Called once the
    // streams have been idle for long enough to drain every queue.
    static task automatic score_mark_drained();
        foreach (versions[v]) versions[v].drained = 1'b1;
    endtask

    static task automatic score_flip_newest(input int p, input int flip_a, input int flip_b);
        int v;
        if (row_versions[p].size() == 0) begin
            fail($sformatf("no write of pool row %0d to attach injected flips to", p));
            return;
        end
        v = row_versions[p][row_versions[p].size() - 1];
        versions[v].flip_a = flip_a;
        versions[v].flip_b = flip_b;
    endtask

    static function automatic int newest_version(input int p);
        if (row_versions[p].size() == 0) return -1;
        return row_versions[p][row_versions[p].size() - 1];
    endfunction
