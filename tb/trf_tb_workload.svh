// ============================================================================
// trf_tb_workload.svh      dot-product workload and throughput figure
// ============================================================================

    // ========================================================================
    // Window bookkeeping
    // ========================================================================

    static function automatic longint moves_so_far();
        return rows_moved[0] + rows_moved[1] + rows_moved[2] + rows_moved[3];
    endfunction

    static task automatic workload_window();
        if (workload_active) begin
            longint moves;
            moves = moves_so_far();
            if (window_start < 0 && moves >= WORKLOAD_EDGE) begin
                window_start       = cycle;
                window_start_moves = moves;
                window_start_rows  = rows_moved;
            end
            if (window_end < 0 && moves >= workload_total - WORKLOAD_EDGE) begin
                window_end       = cycle;
                window_end_moves = moves;
                window_end_rows  = rows_moved;
            end
        end
    endtask

    // ========================================================================
    // Program of one thread
    // ========================================================================

    static function automatic int workload_tile(input int thread, input int index);
        return 8 * thread + index;
    endfunction

    static task automatic workload_configure(input int thread);
        for (int index = 0; index < 6; index++) begin
            int base;
            int stride;
            if (thread == 0) begin
                base   = 16 * index;
                stride = 1;
            end else begin
                base   = (index < 4) ? 256 + index : 320 + (index - 4);
                stride = 4;
            end
            config_push(workload_tile(thread, index), 16, 64, base, stride);
        end
    endtask

    static task automatic workload_push(input int opcode, input int thread, input int index, input int step,
                                        input bit engine);
        op_request_t request;
        request = op_make(opcode, workload_tile(thread, index), 16, (2 * step + thread) % 16);
        if (opcode == OP_OPERAND) request.feeds_engine = engine;
        if (opcode == OP_RESULT) request.from_engine = 1'b1;
        op_push(request);
        workload_total += 16;
    endtask

    // One step of one thread: the next X block is loaded, the current one
    // is streamed through the engine into Y, and the previous Y is stored.
    static task automatic workload_step(input int thread, input int step);
        int current;
        int next;
        int weights;
        current = step % 2;
        next    = 1 - current;
        weights = (step / WORKLOAD_COLUMN) % 2;
        if (step % WORKLOAD_COLUMN == 0) begin
            workload_push(OP_OPERAND, thread, 4 + weights, step, 1'b0);
        end
        if (step % WORKLOAD_COLUMN == WORKLOAD_COLUMN / 2 && step / WORKLOAD_COLUMN < WORKLOAD_STEPS / WORKLOAD_COLUMN - 1) begin
            workload_push(OP_LOAD, thread, 5 - weights, step, 1'b0);
        end
        if (step < WORKLOAD_STEPS - 1) workload_push(OP_LOAD, thread, next, step, 1'b0);
        workload_push(OP_OPERAND, thread, current, step, 1'b1);
        workload_push(OP_RESULT, thread, 2 + current, step, 1'b0);
        if (step > 0) workload_push(OP_STORE, thread, 2 + next, step, 1'b0);
    endtask

    // ========================================================================
    // workload run
    // ========================================================================

    static task automatic run_workload();
        real figure;

        wait_ports_open();
        idle_noise      = 1'b0;
        engine_capacity = 8;
        engine_latency  = 4;
        ld_percent      = 94;
        st_percent      = 94;
        workload_total  = 0;
        window_start    = -1;
        window_end      = -1;

        workload_configure(0);
        workload_configure(1);
        for (int thread = 0; thread < 2; thread++) begin
            workload_push(OP_LOAD, thread, 4, 0, 1'b0);
            workload_push(OP_LOAD, thread, 0, 0, 1'b0);
        end
        for (int step = 0; step < WORKLOAD_STEPS; step++) begin
            workload_step(0, step);
            workload_step(1, step);
        end
        for (int thread = 0; thread < 2; thread++) begin
            workload_push(OP_STORE, thread, 2 + (WORKLOAD_STEPS - 1) % 2, WORKLOAD_STEPS, 1'b0);
        end

        workload_active = 1'b1;
        wait_streams_idle();
        workload_active = 1'b0;
        quiet_point();
        check_row_counters("row counters after the workload");

        if (moves_so_far() != workload_total) begin
            fail($sformatf("workload moved %0d rows of %0d", moves_so_far(), workload_total));
        end
        if (window_start < 0 || window_end <= window_start) fail("workload window never closed");
        figure = real'(window_end_moves - window_start_moves) / real'(window_end - window_start);
        $display("workload: %0d rows, window cycles %0d to %0d, %0d rows in it",
                 workload_total, window_start, window_end, window_end_moves - window_start_moves);
        $display("workload: rows in the window by stream: load %0d, store %0d, operand %0d, result %0d",
                 window_end_rows[0] - window_start_rows[0], window_end_rows[1] - window_start_rows[1],
                 window_end_rows[2] - window_start_rows[2], window_end_rows[3] - window_start_rows[3]);
        $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
        $display("FIGURE window_end_ns %0.1f", real'(window_end) * period_ns);
        $display("FIGURE row_moves_per_cycle %0.3f", figure);
    endtask
