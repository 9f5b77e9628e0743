// ============================================================================
// trf_tb_reset_tests.svh   reset runs and register transfer sweep
// ============================================================================

    // ========================================================================
    // State after rst_n
    // ========================================================================

    static task automatic expect_clean_after_rst_n(input string what);
        logic [31:0] data;
        quiet_point();
        read_expect(REG_INJECT, 32'h0, what);
        read_expect(REG_ERR_STATUS, 32'h0, what);
        read_expect(REG_ERR_LOG, 32'h0, what);
        read_expect(REG_CORRECTED, 32'h0, what);
        read_expect(REG_UNCORRECTABLE, 32'h0, what);
        read_expect(REG_STREAM_STATE, 32'h0, what);
        read_expect(REG_BANK_WAITS, 32'h0, what);
        check_row_counters(what);
        read_ok(REG_CYCLES, data);
        if (data > 2000) fail($sformatf("%s: CYCLES reads %0d", what, data));
        check_tile_table(what);
        pool_sweep(0, OP_STORE, 1);
        quiet_point();
        expect_error_state(32'h0, what);
    endtask

    static task automatic start_traffic(input int count);
        for (int t = 0; t < 16; t++) begin
            int base;
            int stride;
            base   = stimulus_below(512);
            stride = random_stride();
            config_push(t, 16, 64, base, stride);
        end
        random_backpressure();
        op_percent = 100;
        random_ops(count, 0, 15, 0, 512, 2);
    endtask

    static task automatic register_traffic(input int count);
        for (int k = 0; k < count; k++) begin
            int          id;
            int          word;
            logic [31:0] data;
            if (stimulus_below(3) == 0) begin
                word = stimulus_below(16);
                data = stimulus_random();
                id   = axi_push(1'b1, 12'(REG_TILE_0 + 4 * word), data);
            end else begin
                word = stimulus_below(64);
                id   = axi_push(1'b0, 12'(4 * word), 32'h0);
            end
            axi_accesses[id].skew = stimulus_below(5) - 2;
        end
    endtask

    // ========================================================================
    // resets: each reset alone and together, mid-traffic and at minimum length
    // ========================================================================

    static task automatic run_resets();
        int lengths [4] = '{4, 5, 9, 4};
        int op;

        wait_ports_open();

        // rst_n alone in mid-traffic
        for (int k = 0; k < 4; k++) begin
            start_traffic(40);
            register_traffic(6);
            wait_cycles(40 + stimulus_below(120));
            if (outstanding_ops() == 0) fail("no traffic in flight when rst_n was applied");
            pulse_rst_n(lengths[k]);
            wait_ports_open();
            full_rate();
            axi_wait_idle();
            expect_clean_after_rst_n($sformatf("after rst_n of %0d cycles in traffic", lengths[k]));
        end

        // aresetn alone in mid-traffic
        for (int k = 0; k < 3; k++) begin
            start_traffic(40);
            register_traffic(8);
            wait_cycles(40 + stimulus_below(60));
            if (outstanding_ops() == 0) fail("no traffic in flight when aresetn was applied");
            pulse_aresetn(2 + k);
            wait_streams_idle();
            full_rate();
            axi_wait_idle();
            quiet_point();
            read_expect(REG_ID, ID_VALUE, "ID after aresetn in traffic");
            check_row_counters("row counters across aresetn");
            check_tile_table("tile table across aresetn");
        end

        // an access in the first cycle after rst_n ends
        pulse_rst_n(4);
        wait_cycles(2);
        config_push(0, 16, 64, 32, 1);
        stream_push(OP_LOAD, 0, 16, 1);
        stream_push(OP_STORE, 0, 16, 1);
        void'(axi_push(1'b0, REG_ID, 32'h0));
        wait_ports_open();
        wait_op_accepted(STREAM_ST, 1, op);
        if (ops[op].accept_cycle < reset_release + INIT_CYCLES) fail("op accepted before the ports opened");
        quiet_point();

        // an access in the first cycle after aresetn ends
        pulse_aresetn(2);
        wait_cycles(1);
        begin
            int id;
            id = axi_push(1'b1, REG_INJECT, inject_value(1'b0, 5, 1'b1, 6, 1'b1));
        end
        void'(axi_push(1'b0, REG_INJECT, 32'h0));
        stream_push(OP_OPERAND, 0, 16, 2);
        stream_push(OP_LOAD, 0, 4, 2);
        quiet_point();
        read_expect(REG_INJECT, inject_value(1'b0, 5, 1'b1, 6, 1'b1), "INJECT written right after aresetn");
        write_ok(REG_INJECT, 32'h0);

        // minimum lengths alone and together from a state left by traffic
        for (int variant = 0; variant < 4; variant++) begin
            start_traffic(30);
            register_traffic(6);
            wait_cycles(30 + stimulus_below(80));
            case (variant)
                0: pulse_rst_n(4);
                1: pulse_aresetn(2);
                2: begin
                    pulse_rst_n(4);
                    pulse_aresetn(2);
                end
                default: begin
                    pulse_aresetn(2);
                    wait_cycles(1);
                    pulse_rst_n(4);
                end
            endcase
            wait_cycles(12);
            if (variant != 1) begin
                wait_ports_open();
                full_rate();
                axi_wait_idle();
                expect_clean_after_rst_n($sformatf("after minimum resets, variant %0d", variant));
            end else begin
                wait_streams_idle();
                full_rate();
                axi_wait_idle();
                quiet_point();
                check_row_counters("row counters across a minimum aresetn");
            end
        end
    endtask

    // ========================================================================
    // handshake: each reset in each cycle of a register transfer
    // ========================================================================

    static task automatic handshake_iteration(input bit use_aresetn, input bit write, input int offset);
        logic [31:0] armed;
        logic [31:0] swept;
        logic [31:0] data;
        int          id;
        int          readback;
        string       what;

        what  = $sformatf("rst_n %0d clk cycles into a", offset);
        if (use_aresetn) what = $sformatf("aresetn %0d clk cycles into a", offset);
        if (write) what = {what, " write of INJECT"};
        else what = {what, " read of ID"};
        armed = inject_value(1'b1, 100 + offset, 1'b1, 0, 1'b0);
        swept = inject_value(1'b1, 200 + offset, 1'b1, 0, 1'b0);

        // The last access before the swept one arms INJECT, and its flip is
        // used, so a repeated access shows as an armed INJECT.
        quiet_point();
        if (offset % 2 == 1) read_expect(REG_ID, ID_VALUE, what);
        write_ok(REG_INJECT, armed);
        config_push(14, 1, 64, 300, 1);
        stream_push(OP_LOAD, 14, 1, 1);
        quiet_point();
        score_flip_newest(300, 100 + offset, -1);

        id = axi_push(write, write ? REG_INJECT : REG_ID, swept);
        while (!axi_accesses[id].started) @(posedge clk);
        wait_cycles(offset);
        if (use_aresetn) pulse_aresetn(2);
        else pulse_rst_n(4);
        wait_cycles(10);
        if (!use_aresetn) wait_ports_open();
        axi_wait_idle();

        if (!use_aresetn) begin
            if (!axi_accesses[id].answered || axi_accesses[id].dropped) begin
                fail($sformatf("%s: access not answered", what));
            end
            read_expect(REG_INJECT, 32'h0, {what, ": INJECT after rst_n"});
            wait_cycles(40);
            read_expect(REG_INJECT, 32'h0, {what, ": INJECT some cycles later"});
        end else begin
            readback = axi_push(1'b0, REG_INJECT, 32'h0);
            axi_accesses[readback].compare = 1'b0;
            axi_wait_for(readback);
            data = read_value_of(readback);
            if (data === armed) fail($sformatf("%s: INJECT armed again by an access the bus never made", what));
            if (data !== (armed & 32'h7FFF_FFFF) && !(write && data === swept)) begin
                fail($sformatf("%s: INJECT reads 0x%08h", what, data));
            end
            if (write && data === swept && !axi_accesses[id].answered) model_write_direct(REG_INJECT, swept);
            read_expect(REG_INJECT, data, {what, ": INJECT after aresetn"});
            write_ok(REG_INJECT, 32'h0);
        end

        // A clean row shows that no injection was armed behind the bench.
        config_push(15, 1, 64, 301, 1);
        stream_push(OP_LOAD, 15, 1, 2);
        quiet_point();
        stream_push(OP_STORE, 15, 1, 2);
        quiet_point();
        read_expect(REG_CORRECTED, 32'h0, {what, ": no correction"});
        read_expect(REG_ERR_STATUS, 32'h0, {what, ": no error"});
    endtask

    static task automatic run_handshake();
        wait_ports_open();
        for (int kind = 0; kind < 2; kind++) begin
            for (int write = 0; write < 2; write++) begin
                for (int offset = 0; offset < 32; offset++) begin
                    handshake_iteration(kind == 1, write == 1, offset);
                end
            end
        end
    endtask
