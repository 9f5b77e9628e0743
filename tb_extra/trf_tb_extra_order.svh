// ============================================================================
// trf_tb_extra_order.svh   register clears against events in nearby cycles
// ============================================================================

    // ========================================================================
    // Tiles, pool rows and trial kinds
    // ========================================================================

    localparam int TILE_DROP       = 0;
    localparam int TILE_POISONED   = 3;
    localparam int TILE_EARLIER    = 4;
    localparam int TILE_LOAD       = 5;
    localparam int TILE_STORE      = 6;
    localparam int TILE_RESULT     = 7;
    localparam int TILE_OPERAND    = 8;

    localparam int POOL_POISONED   = 77;
    localparam int POOL_EARLIER    = 130;
    localparam int POOL_LOAD       = 200;
    localparam int POOL_STORE      = 210;
    localparam int POOL_RESULT     = 220;
    localparam int POOL_OPERAND    = 229;

    localparam int FIRST_OFFSET    = -4;
    localparam int LAST_OFFSET     = 3;
    localparam int PLAN_LEAD       = 24;
    localparam int PLAN_TAIL       = 8;

    typedef enum int {
        TRIAL_ROW,
        TRIAL_DROP,
        TRIAL_ROW_OVER
    } order_trial_t;

    // ========================================================================
    // Order state
    // ========================================================================

    static bit           order_watch;
    static bit           error_seen [longint];
    static int           clear_delay;

    static bit           plan_active;
    static order_trial_t plan_kind;
    static logic [2:0]   plan_start;
    static logic [2:0]   plan_mask;
    static longint       plan_from;
    static longint       plan_to;
    static longint       plan_clear;
    static longint       plan_event;
    static longint       measured_event;

    static int           poisoned_reads;
    static int           logged_row;

    // ========================================================================
    // Sampling
    // ========================================================================

    // Called from the top after the bench's own handshake count, while the
    // ports still show the cycle.
    static task automatic order_sample();
        if (!order_watch) return;
        error_seen[cycle] = (dut_sts_error === 1'b1);
        if (!plan_active || cycle < plan_from || cycle > plan_to) return;

        if (measured_event < 0) begin
            if (plan_kind == TRIAL_DROP && tile_valid === 1'b1 && dut_tile_ready === 1'b1 && tile_rows == 5'd0) begin
                measured_event = cycle + 1;
            end
            if (plan_kind != TRIAL_DROP && dut_st_valid === 1'b1) measured_event = cycle - 1;
            if (measured_event >= 0 && measured_event != plan_event) begin
                fail($sformatf("status_order: %s in cycle %0d, planned for %0d", event_name(plan_kind),
                               measured_event, plan_event));
            end
        end

        // high two cycles after the event, whatever the clear's timing
        if (measured_event >= 0 && cycle == measured_event + 2 && !error_seen[cycle]) begin
            fail($sformatf("status_order: cycle %0d: sts_error low two cycles after the %s in cycle %0d, with a clear of 0x%0h performed in cycle %0d",
                           cycle, event_name(plan_kind), measured_event, plan_mask, plan_clear));
        end
        // every cycle, from the clear's cycle P
        if (error_seen[cycle] != (planned_status(cycle) != 3'b000)) begin
            fail($sformatf("status_order: cycle %0d: sts_error %0b, expected %0b, with ERR_STATUS 0x%0h before, a clear of 0x%0h performed in cycle %0d and the %s in cycle %0d",
                           cycle, error_seen[cycle], planned_status(cycle) != 3'b000, plan_start, plan_mask,
                           plan_clear, event_name(plan_kind), plan_event));
        end
    endtask

    static function automatic string trial_name(input order_trial_t kind);
        case (kind)
            TRIAL_ROW:  return "row";
            TRIAL_DROP: return "dropped op";
            default:    return "row over UNCORRECTABLE";
        endcase
    endfunction

    static function automatic string offset_name(input int offset);
        if (offset < 0) return $sformatf("-%0d", -offset);
        return $sformatf("+%0d", offset);
    endfunction

    static function automatic string event_name(input order_trial_t kind);
        if (kind == TRIAL_DROP) return "dropped op";
        return "poisoned row's return";
    endfunction

    // ========================================================================
    // Expected ERR_STATUS and ERR_LOG
    // ========================================================================

    // A clear or an event in cycle x shows from cycle x+2, and a clear acts
    // ahead of the events of its own cycle.
    static function automatic logic [2:0] planned_status(input longint at);
        logic [2:0] status;
        status = plan_start;
        for (longint x = plan_from - 2; x <= at - 2; x++) begin
            if (x == plan_clear) status = status & ~plan_mask;
            if (x == plan_event) status = status_after_event(status, plan_kind);
        end
        return status;
    endfunction

    static function automatic logic [2:0] status_after_event(input logic [2:0] status, input order_trial_t kind);
        if (kind == TRIAL_DROP) return status | 3'b100;
        if (status[0]) return status | 3'b010;
        return status | 3'b001;
    endfunction

    // A poisoned row is logged when UNCORRECTABLE is clear as it arrives.
    static function automatic bit planned_logged();
        logic [2:0] status;
        status = plan_start;
        if (plan_clear <= plan_event) status = status & ~plan_mask;
        return (plan_kind != TRIAL_DROP) && !status[0];
    endfunction

    // ========================================================================
    // Placed accesses
    // ========================================================================

    // Returns once the inputs of cycle target are the next to be driven.
    static task automatic wait_until(input longint target);
        if (cycle >= target) fail($sformatf("order cases: cycle %0d planned too late, now %0d", target, cycle));
        while (cycle < target - 1) @(posedge clk);
    endtask

    static function automatic longint aclk_cycle_after(input longint earliest);
        longint start;
        start = cycle_aclk_edge ? cycle : cycle + 1;
        while (start < earliest) start += 2;
        return start;
    endfunction

    // A write whose handshake is in cycle start. The model is given it
    // separately, in the cycle in which the design performs it.
    static task automatic design_write_at(input logic [11:0] address, input logic [31:0] data,
                                          input longint start, output int id);
        wait_until(start);
        id = axi_push(1'b1, address, data);
        axi_accesses[id].apply_model = 1'b0;
    endtask

    static task automatic model_write_now(input logic [11:0] address, input logic [31:0] data);
        int id;
        if (model_pending.size() > 0) fail("order cases: the model's register port is busy at a placed write");
        id = axi_push(1'b1, address, data);
        void'(axi_pending.pop_back());
        axi_accesses[id].started  = 1'b1;
        axi_accesses[id].answered = 1'b1;
        axi_accesses[id].compare  = 1'b0;
        axi_accesses[id].finished = 1'b1;
        model_pending.push_back(id);
    endtask

    static task automatic check_write_start(input int id, input longint start, input string what);
        if (axi_accesses[id].first_handshake != start) begin
            fail($sformatf("%s: write handshake in cycle %0d, planned for %0d", what,
                           axi_accesses[id].first_handshake, start));
        end
    endtask

    // ========================================================================
    // Clear cycle
    // ========================================================================

    // The register port gives no fixed cycle for a write, so the delay from
    // the write's handshake to the cycle P in which the clk side performs
    // it is taken from a clear with no event near: sts_error falls in P+2.
    // Each write starts on an aclk edge, so the delay holds for every write.
    static task automatic calibrate_clear(input string what, output int delay);
        longint start;
        longint fall;
        int     id;

        op_push(op_make(OP_LOAD, TILE_DROP, 0, 0));
        quiet_point();
        error_seen.delete();
        start = aclk_cycle_after(cycle + PLAN_LEAD);
        wait_until(start);
        id = axi_push(1'b1, REG_ERR_STATUS, 32'h4);
        axi_wait_for(id);
        while (cycle < start + 20) @(posedge clk);
        check_write_start(id, start, what);

        fall = -1;
        for (longint c = start + 20; c >= start; c--) begin
            if (!error_seen.exists(c)) fail($sformatf("%s: sts_error not sampled in cycle %0d", what, c));
            if (!error_seen[c]) fall = c;
        end
        if (!error_seen[start] || fall < 0) begin
            fail($sformatf("%s: sts_error did not fall within 20 cycles of a clear of OP_ERROR", what));
        end
        delay = int'(fall - 2 - start);
        $display("%s: clear with handshake in cycle %0d, sts_error fell in %0d, performed %0d cycles after the handshake",
                 what, start, fall, delay);
        quiet_point();
        read_expect(REG_ERR_STATUS, 32'h0, {what, ": status after the clear"});
    endtask

    static task automatic find_clear_delay(input string what);
        int again;
        calibrate_clear(what, clear_delay);
        calibrate_clear(what, again);
        if (again != clear_delay) begin
            fail($sformatf("%s: a clear performed %0d and then %0d cycles after its handshake", what,
                           clear_delay, again));
        end
    endtask

    // ========================================================================
    // status_order: ERR_STATUS clears against error events
    // ========================================================================

    static task automatic poisoned_load(input int tile);
        op_request_t request;
        request             = op_make(OP_LOAD, tile, 1, tile);
        request.poison_mask = 1;
        op_push(request);
    endtask

    static task automatic status_trial(input order_trial_t kind, input logic [2:0] mask, input int offset);
        op_request_t request;
        longint      start;
        longint      fall;
        logic [2:0]  final_status;
        int          id;
        string       what;

        what = $sformatf("status_order %s, clear 0x%0h, event in P%s", trial_name(kind), mask, offset_name(offset));

        plan_start = 3'b000;
        if (kind == TRIAL_ROW_OVER) begin
            stream_push(OP_STORE, TILE_EARLIER, 1, 1);
            quiet_point();
            poisoned_reads++;
            logged_row = POOL_EARLIER;
            plan_start = 3'b001;
        end
        read_expect(REG_ERR_STATUS, 32'(plan_start), {what, ": status before the trial"});

        // plan
        error_seen.delete();
        start          = aclk_cycle_after(cycle + PLAN_LEAD);
        plan_kind      = kind;
        plan_mask      = mask;
        plan_from      = cycle + 1;
        plan_clear     = start + clear_delay;
        plan_event     = plan_clear + offset;
        plan_to        = ((plan_event > plan_clear) ? plan_event : plan_clear) + PLAN_TAIL;
        measured_event = -1;

        // A dropped op leaves the op register in the cycle after its
        // handshake. A STORE row starts at once and issues two cycles after
        // its handshake, and its bank returns it five cycles later.
        if (kind == TRIAL_DROP) begin
            request            = op_make(OP_LOAD, TILE_DROP, 0, 0);
            request.not_before = plan_event - 1;
        end else begin
            request            = op_make(OP_STORE, TILE_POISONED, 1, 2);
            request.not_before = plan_event - 7;
        end
        op_push(request);
        plan_active = 1'b1;

        design_write_at(REG_ERR_STATUS, 32'(mask), start, id);
        wait_until(plan_clear);
        model_write_now(REG_ERR_STATUS, 32'(mask));
        while (cycle < plan_to) @(posedge clk);
        plan_active = 1'b0;

        check_write_start(id, start, what);
        if (measured_event < 0) fail($sformatf("%s: the %s was not seen", what, event_name(kind)));

        // after the trial
        final_status = planned_status(plan_to);
        if (kind != TRIAL_DROP) poisoned_reads++;
        if (planned_logged()) logged_row = POOL_POISONED;
        quiet_point();
        read_expect(REG_ERR_STATUS, 32'(final_status), {what, ": ERR_STATUS after the trial"});
        read_expect(REG_ERR_LOG, 32'(logged_row), {what, ": ERR_LOG after the trial"});
        read_expect(REG_UNCORRECTABLE, 32'(poisoned_reads), {what, ": UNCORRECTABLE_COUNT after the trial"});

        fall = -1;
        for (longint c = plan_to; c > plan_from; c--) begin
            if (error_seen[c - 1] && !error_seen[c]) fall = c;
        end
        $display("%s: P %0d, event %0d, sts_error %s, ERR_STATUS 0x%0h, ERR_LOG 0x%03h", what, plan_clear,
                 measured_event, (fall < 0) ? "never low after rising" : $sformatf("low from P+%0d", fall - plan_clear),
                 final_status, logged_row);

        write_ok(REG_ERR_STATUS, 32'h7);
        read_expect(REG_ERR_STATUS, 32'h0, {what, ": ERR_STATUS after the closing clear"});
    endtask

    static task automatic status_sweep(input order_trial_t kind, input logic [2:0] mask);
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            status_trial(kind, mask, offset);
        end
    endtask

    static task automatic run_status_order();
        wait_ports_open();
        order_watch = 1'b1;
        config_push(TILE_POISONED, 1, 64, POOL_POISONED, 1);
        config_push(TILE_EARLIER, 1, 64, POOL_EARLIER, 1);
        poisoned_load(TILE_POISONED);
        poisoned_load(TILE_EARLIER);
        quiet_point();
        write_ok(REG_UNCORRECTABLE, 32'h0);
        poisoned_reads = 0;
        logged_row     = 0;

        find_clear_delay("status_order");

        status_sweep(TRIAL_ROW, 3'b001);
        status_sweep(TRIAL_ROW, 3'b111);
        status_sweep(TRIAL_DROP, 3'b001);
        status_sweep(TRIAL_DROP, 3'b100);
        status_sweep(TRIAL_DROP, 3'b111);
        status_sweep(TRIAL_ROW_OVER, 3'b001);
        status_sweep(TRIAL_ROW_OVER, 3'b010);
        status_sweep(TRIAL_ROW_OVER, 3'b111);
        quiet_point();
        order_watch = 1'b0;
    endtask

    // ========================================================================
    // counter_order: PERF_CLEAR against row counts
    // ========================================================================

    static function automatic int trial_op(input int stream, input int first);
        for (int k = first; k < ops.size(); k++) begin
            if (ops[k].stream == stream) return k;
        end
        return -1;
    endfunction

    // The model is left out of these reads, so that a miscount is reported
    // against the rule it breaks rather than as a difference from the model.
    static task automatic read_counter(input logic [11:0] address, output int value);
        int id;
        id = axi_push(1'b0, address, 32'h0);
        axi_accesses[id].compare = 1'b0;
        axi_wait_for(id);
        if (axi_accesses[id].response != RESP_OKAY) begin
            fail($sformatf("counter_order: read of 0x%03h answered %0d", address, axi_accesses[id].response));
        end
        value = int'(axi_accesses[id].read_data);
    endtask

    static task automatic counter_trial(input int offset);
        op_request_t request;
        longint      start;
        longint      perform;
        longint      moment;
        int          first;
        int          id;
        int          load;
        int          store;
        int          operand;
        int          result;
        int          counts [4];
        int          expected;
        string       what;

        what = $sformatf("counter_order, rows and beats in P%s", offset_name(offset));

        // stalled reads and a RESULT waiting for its beat
        first        = ops.size();
        st_percent   = 0;
        opnd_percent = 0;
        stream_push(OP_STORE, TILE_STORE, 1, 3);
        stream_push(OP_OPERAND, TILE_OPERAND, 1, 3);
        stream_push(OP_RESULT, TILE_RESULT, 1, 3);

        start   = aclk_cycle_after(cycle + 40);
        perform = start + clear_delay;
        moment  = perform + offset;

        // The LOAD beat waits in the skid, and its op starts one cycle after
        // the handshake, so the row issues two cycles after it. The RESULT
        // row issues in the cycle after its beat's handshake.
        res_source[res_source.size() - 1].ready_cycle = moment - 1;
        request            = op_make(OP_LOAD, TILE_LOAD, 1, 3);
        request.not_before = moment - 2;
        op_push(request);

        for (longint next = cycle + 1; next <= moment + 1; next++) begin
            wait_until(next);
            if (next == start) begin
                id = axi_push(1'b1, REG_PERF_CLEAR, 32'h1);
                axi_accesses[id].apply_model = 1'b0;
            end
            if (next == perform) model_write_now(REG_PERF_CLEAR, 32'h1);
            if (next == moment) begin
                st_percent   = 100;
                opnd_percent = 100;
            end
            if (next == moment + 1) begin
                st_percent   = 0;
                opnd_percent = 0;
            end
        end
        st_percent   = 100;
        opnd_percent = 100;
        quiet_point();

        // placement
        check_write_start(id, start, what);
        load    = trial_op(STREAM_LD, first);
        store   = trial_op(STREAM_ST, first);
        operand = trial_op(STREAM_OPND, first);
        result  = trial_op(STREAM_RES, first);
        if (load < 0 || store < 0 || operand < 0 || result < 0) fail($sformatf("%s: an op was not accepted", what));
        if (write_issue(load) != moment || write_issue(result) != moment ||
            ops[store].first_row_cycle != moment || ops[operand].first_row_cycle != moment) begin
            fail($sformatf("%s: LOAD row issued in %0d, RESULT row in %0d, STORE beat taken in %0d, OPERAND beat in %0d, all planned for %0d",
                           what, write_issue(load), write_issue(result), ops[store].first_row_cycle,
                           ops[operand].first_row_cycle, moment));
        end

        // counts
        read_counter(REG_LD_ROWS, counts[STREAM_LD]);
        read_counter(REG_ST_ROWS, counts[STREAM_ST]);
        read_counter(REG_OPND_ROWS, counts[STREAM_OPND]);
        read_counter(REG_RES_ROWS, counts[STREAM_RES]);
        $display("%s: PERF_CLEAR performed in %0d, LD_ROWS %0d, ST_ROWS %0d, OPND_ROWS %0d, RES_ROWS %0d", what,
                 perform, counts[STREAM_LD], counts[STREAM_ST], counts[STREAM_OPND], counts[STREAM_RES]);
        if (counts[STREAM_LD] != counts[STREAM_ST]) begin
            fail($sformatf("%s: LD_ROWS reads %0d and ST_ROWS %0d after a LOAD row and a STORE beat in one cycle",
                           what, counts[STREAM_LD], counts[STREAM_ST]));
        end
        if (counts[STREAM_RES] != counts[STREAM_OPND]) begin
            fail($sformatf("%s: RES_ROWS reads %0d and OPND_ROWS %0d after a RESULT row and an OPERAND beat in one cycle",
                           what, counts[STREAM_RES], counts[STREAM_OPND]));
        end
        expected = (offset >= 0) ? 1 : 0;
        for (int s = 0; s < 4; s++) begin
            if (counts[s] != expected) begin
                fail($sformatf("%s: %s count reads %0d, expected %0d with the clear performed in cycle %0d",
                               what, stream_name(s), counts[s], expected, perform));
            end
        end
    endtask

    static task automatic run_counter_order();
        wait_ports_open();
        order_watch = 1'b1;
        config_push(TILE_LOAD, 1, 64, POOL_LOAD, 1);
        config_push(TILE_STORE, 1, 64, POOL_STORE, 1);
        config_push(TILE_RESULT, 1, 64, POOL_RESULT, 1);
        config_push(TILE_OPERAND, 1, 64, POOL_OPERAND, 1);
        quiet_point();

        find_clear_delay("counter_order");

        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
            counter_trial(offset);
        end
        perf_clear();
        quiet_point();
        order_watch = 1'b0;
    endtask
