// ============================================================================
// trf_tb_extra_tests.svh   writers behind live readers on single tiles
// ============================================================================

    // ========================================================================
    // readers: a LOAD behind a stalled read op on one tile
    // ========================================================================

    // Tags repeat over the run, so an op is looked for only among those
    // accepted after the index given.
    static task automatic wait_new_op(input int stream, input int tag, input int first, output int op);
        longint limit;
        limit = cycle + 4000;
        op    = -1;
        while (op < 0) begin
            for (int k = ops.size() - 1; k >= first; k--) begin
                if (ops[k].stream == stream && ops[k].tag == tag) op = k;
            end
            if (op < 0) begin
                @(posedge clk);
                if (cycle > limit) fail($sformatf("op of stream %0d with tag %0d never accepted", stream, tag));
            end
        end
    endtask

    // A LOAD behind a STORE on a tile that a CONFIG changed between them
    // waits for the whole STORE. It starts in the cycle of the STORE's done
    // pulse and then issues a row in every cycle.
    static task automatic readers_store_stale(input int tile, input int tag);
        int op_load;
        int op_store;
        int first;
        first      = ops.size();
        st_percent = 0;
        stream_push(OP_STORE, tile, 16, tag);
        config_push(tile, 16, 64, 16 * tile, 3);
        stream_push(OP_LOAD, tile, 16, tag);
        wait_new_op(STREAM_ST, tag, first, op_store);
        wait_new_op(STREAM_LD, tag, first, op_load);
        wait_cycles(40);
        if (ops[op_load].done_cycle >= 0) begin
            fail($sformatf("tile %0d: LOAD with another copy of its entry completed while the STORE ahead of it was stalled",
                           tile));
        end
        st_percent = 100;
        wait_op_done(op_load);
        $display("readers tile %0d STORE, CONFIG, LOAD: STORE done %0d, LOAD done %0d", tile,
                 ops[op_store].done_cycle, ops[op_load].done_cycle);
        if (ops[op_store].done_cycle < 0 || ops[op_load].done_cycle != ops[op_store].done_cycle + 17) begin
            fail($sformatf("tile %0d: LOAD completed in cycle %0d, expected 17 cycles after the STORE's in %0d",
                           tile, ops[op_load].done_cycle, ops[op_store].done_cycle));
        end
        settle();
    endtask

    // A LOAD behind an OPERAND on a tile whose entry is unchanged follows
    // it row by row. With the operand sink stalled the OPERAND issues its
    // eight credited rows and waits, so the LOAD issues rows 0 to 7 and
    // must not complete until the sink runs again.
    static task automatic readers_operand_live(input int tile, input int tag);
        int op_load;
        int op_operand;
        int first;
        first        = ops.size();
        opnd_percent = 0;
        stream_push(OP_OPERAND, tile, 16, tag);
        stream_push(OP_LOAD, tile, 16, tag);
        wait_new_op(STREAM_OPND, tag, first, op_operand);
        wait_new_op(STREAM_LD, tag, first, op_load);
        wait_cycles(40);
        if (ops[op_load].done_cycle >= 0) begin
            fail($sformatf("tile %0d: LOAD completed while the OPERAND ahead of it was stalled", tile));
        end
        opnd_percent = 100;
        wait_op_done(op_load);
        wait_op_done(op_operand);
        $display("readers tile %0d OPERAND, LOAD: OPERAND done %0d, LOAD done %0d", tile,
                 ops[op_operand].done_cycle, ops[op_load].done_cycle);
        settle();
    endtask

    static task automatic run_readers();
        wait_ports_open();
        pool_fill(15, 0, 512, 0);
        settle();
        for (int tile = 0; tile < 16; tile++) begin
            config_push(tile, 16, 64, 16 * tile, 1);
        end
        settle();

        // every tile, so that each tile's records are used
        for (int tile = 0; tile < 16; tile++) begin
            readers_store_stale(tile, tile);
        end
        for (int tile = 0; tile < 16; tile++) begin
            config_push(tile, 16, 64, 16 * tile, 1);
            readers_operand_live(tile, tile);
        end
        quiet_point();
        check_row_counters("row counters after the reader cases");
    endtask
