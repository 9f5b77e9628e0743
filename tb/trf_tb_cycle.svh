// ============================================================================
// trf_tb_cycle.svh         per-cycle loop and model comparison
// ============================================================================

    // ========================================================================
    // Start of a run
    // ========================================================================

    static task automatic bench_start();
        failed          = 1'b0;
        cycle           = 0;
        cycle_limit     = 400000;
        watchdog_cycles = 3000;
        judging         = 1'b0;
        axi_judging     = 1'b0;
        trace_from      = -1;
        trace_to        = -2;
        if ($value$plusargs("trace_from=%d", trace_from)) trace_to = trace_from + 100;
        void'($value$plusargs("trace_to=%d", trace_to));

        next_scan_en       = 1'b0;
        next_scan_in       = '0;
        next_tile_valid    = 1'b0;
        next_tile_opcode   = '0;
        next_tile_thread   = '0;
        next_tile_index    = '0;
        next_tile_rows     = '0;
        next_tile_bytes    = '0;
        next_tile_base     = '0;
        next_tile_stride   = '0;
        next_tile_tag      = '0;
        next_ld_valid      = 1'b0;
        next_ld_data       = '0;
        next_ld_poison     = 1'b0;
        next_st_ready      = 1'b0;
        next_opnd_ready    = 1'b0;
        next_res_valid     = 1'b0;
        next_res_data      = '0;
        next_res_poison    = 1'b0;
        next_s_axi_awvalid = 1'b0;
        next_s_axi_awaddr  = '0;
        next_s_axi_wvalid  = 1'b0;
        next_s_axi_wdata   = '0;
        next_s_axi_wstrb   = '0;
        next_s_axi_bready  = 1'b0;
        next_s_axi_arvalid = 1'b0;
        next_s_axi_araddr  = '0;
        next_s_axi_rready  = 1'b0;
        next_reg_req       = 1'b0;
        next_reg_write     = 1'b0;
        next_reg_addr      = '0;
        next_reg_wdata     = '0;

        // Both resets start at their minimum length from time 0.
        next_rst_n     = 1'b0;
        next_aresetn   = 1'b0;
        clk_reset_left = 3;
        axi_reset_left = 1;

        rst_n_at_edge            = 1'b0;
        rst_n_at_previous_edge   = 1'b0;
        aclk_cycle               = 0;
        aresetn_at_edge          = 1'b0;
        aresetn_at_previous_edge = 1'b0;
        rst_n_at_aclk_edge       = 1'b0;
        slave_saw_clk_reset      = 1'b1;
        bvalid_before            = 1'b0;
        rvalid_before            = 1'b0;
        bresp_before             = 0;
        rresp_before             = 0;
        rdata_before             = '0;
        reset_release            = 1 << 30;
        ports_open               = 1 << 30;
        op_accepted_before       = 1'b0;
        last_activity            = 0;
        last_config              = 0;

        drive_defaults();
        drive_flush();
        axi_defaults();
        axi_flush_all();
        score_reset();
    endtask

    // ========================================================================
    // Test side: resets
    // ========================================================================

    static task automatic pulse_rst_n(input int cycles);
        clk_reset_left = cycles;
    endtask

    static task automatic pulse_aresetn(input int aclk_cycles);
        axi_reset_left = aclk_cycles;
    endtask

    // ========================================================================
    // Output comparison
    // ========================================================================

    static task automatic compare_bit(input string port, input logic dut_value, input logic model_value);
        if (dut_value !== model_value) begin
            fail($sformatf("cycle %0d: port %s design %b model %b", cycle, port, dut_value, model_value));
        end
    endtask

    static task automatic compare_tag(input string port, input logic [3:0] dut_value, input logic [3:0] model_value);
        if (dut_value !== model_value) begin
            fail($sformatf("cycle %0d: port %s design %0h model %0h", cycle, port, dut_value, model_value));
        end
    endtask

    static task automatic compare_row(input string port, input logic [511:0] dut_value, input logic [511:0] model_value);
        if (dut_value !== model_value) begin
            fail($sformatf("cycle %0d: port %s design %0h model %0h", cycle, port, dut_value, model_value));
        end
    endtask

    static task automatic compare_outputs();
        compare_bit("tile_ready", dut_tile_ready, model_tile_ready);
        compare_bit("ld_ready", dut_ld_ready, model_ld_ready);
        compare_bit("res_ready", dut_res_ready, model_res_ready);
        compare_bit("st_valid", dut_st_valid, model_st_valid);
        if (dut_st_valid === 1'b1) begin
            compare_row("st_data", dut_st_data, model_st_data);
            compare_bit("st_poison", dut_st_poison, model_st_poison);
        end
        compare_bit("opnd_valid", dut_opnd_valid, model_opnd_valid);
        if (dut_opnd_valid === 1'b1) begin
            compare_row("opnd_data", dut_opnd_data, model_opnd_data);
            compare_bit("opnd_poison", dut_opnd_poison, model_opnd_poison);
        end
        compare_bit("sts_ld_done", dut_sts_ld_done, model_sts_ld_done);
        compare_tag("sts_ld_tag", dut_sts_ld_tag, model_sts_ld_tag);
        compare_bit("sts_st_done", dut_sts_st_done, model_sts_st_done);
        compare_tag("sts_st_tag", dut_sts_st_tag, model_sts_st_tag);
        compare_bit("sts_opnd_done", dut_sts_opnd_done, model_sts_opnd_done);
        compare_tag("sts_opnd_tag", dut_sts_opnd_tag, model_sts_opnd_tag);
        compare_bit("sts_res_done", dut_sts_res_done, model_sts_res_done);
        compare_tag("sts_res_tag", dut_sts_res_tag, model_sts_res_tag);
        compare_bit("sts_busy", dut_sts_busy, model_sts_busy);
        if (!error_mask && cycle > error_mask_end) begin
            compare_bit("sts_error", dut_sts_error, model_sts_error);
        end
    endtask

    // ========================================================================
    // Own checks of the clk-domain ports
    // ========================================================================

    static task automatic check_reset_outputs();
        if (!rst_n_at_edge) begin
            if (dut_tile_ready !== 1'b0 || dut_ld_ready !== 1'b0 || dut_res_ready !== 1'b0 ||
                dut_st_valid !== 1'b0 || dut_opnd_valid !== 1'b0 || dut_sts_ld_done !== 1'b0 ||
                dut_sts_st_done !== 1'b0 || dut_sts_opnd_done !== 1'b0 || dut_sts_res_done !== 1'b0 ||
                dut_sts_ld_tag !== 4'h0 || dut_sts_st_tag !== 4'h0 || dut_sts_opnd_tag !== 4'h0 ||
                dut_sts_res_tag !== 4'h0 || dut_sts_busy !== 1'b0 || dut_sts_error !== 1'b0) begin
                fail($sformatf("cycle %0d: an output is not low while rst_n is sampled low", cycle));
            end
        end else if (cycle < ports_open) begin
            if (dut_tile_ready !== 1'b0 || dut_ld_ready !== 1'b0 || dut_res_ready !== 1'b0) begin
                fail($sformatf("cycle %0d: a ready is high %0d cycles after reset release, before %0d",
                               cycle, cycle - reset_release, INIT_CYCLES));
            end
        end
    endtask

    static task automatic check_status_outputs();
        if (dut_sts_ld_done !== 1'b1 && dut_sts_ld_tag !== 4'h0) fail($sformatf("cycle %0d: sts_ld_tag not zero without done", cycle));
        if (dut_sts_st_done !== 1'b1 && dut_sts_st_tag !== 4'h0) fail($sformatf("cycle %0d: sts_st_tag not zero without done", cycle));
        if (dut_sts_opnd_done !== 1'b1 && dut_sts_opnd_tag !== 4'h0) fail($sformatf("cycle %0d: sts_opnd_tag not zero without done", cycle));
        if (dut_sts_res_done !== 1'b1 && dut_sts_res_tag !== 4'h0) fail($sformatf("cycle %0d: sts_res_tag not zero without done", cycle));
        if (op_accepted_before && dut_tile_ready === 1'b1) begin
            fail($sformatf("cycle %0d: tile_ready high in the cycle after an op handshake", cycle));
        end
    endtask

    static task automatic check_busy();
        bit expected;
        expected = accepted_ops > done_pulses;
        if (dut_sts_busy !== expected) begin
            fail($sformatf("cycle %0d: sts_busy %b with %0d ops accepted and %0d done", cycle,
                           dut_sts_busy, accepted_ops, done_pulses));
        end
    endtask

    static task automatic watchdog();
        if (cycle > cycle_limit) fail($sformatf("cycle %0d: run exceeded its cycle limit", cycle));
        if ((outstanding_ops() > 0 || op_offering) && cycle - last_activity > watchdog_cycles) begin
            fail($sformatf("cycle %0d: no progress for %0d cycles with %0d ops outstanding", cycle,
                           watchdog_cycles, outstanding_ops()));
        end
    endtask

    // ========================================================================
    // Trace
    // ========================================================================

    // One line a cycle with the handshake signals of the design (D) and the
    // model (M), for cycles given by +trace_from and +trace_to.
    static task automatic trace_cycle();
        $display("trace %0d rst %b tile v%b op%0d t%0d r%0d D%b M%b | ld v%b D%b M%b | res v%b D%b M%b | st r%b D%b%b M%b%b | opnd r%b D%b%b M%b%b | done D%b%b%b%b M%b%b%b%b busy D%b M%b err D%b M%b",
                 cycle, rst_n, tile_valid, tile_opcode, {tile_thread, tile_index}, tile_rows,
                 dut_tile_ready, model_tile_ready, ld_valid, dut_ld_ready, model_ld_ready,
                 res_valid, dut_res_ready, model_res_ready,
                 st_ready, dut_st_valid, dut_st_poison, model_st_valid, model_st_poison,
                 opnd_ready, dut_opnd_valid, dut_opnd_poison, model_opnd_valid, model_opnd_poison,
                 dut_sts_ld_done, dut_sts_st_done, dut_sts_opnd_done, dut_sts_res_done,
                 model_sts_ld_done, model_sts_st_done, model_sts_opnd_done, model_sts_res_done,
                 dut_sts_busy, model_sts_busy, dut_sts_error, model_sts_error);
        if (cycle_aclk_edge) begin
            $display("trace %0d aclk aresetn %b aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d %h | model port %b%b %h %h",
                     cycle, aresetn, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                     s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
                     s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata, reg_req, reg_write,
                     reg_addr, model_reg_rdata);
        end
    endtask

    // ========================================================================
    // The loop
    // ========================================================================

    // Inputs change at the falling edge of clk, so the design and the model
    // sample them at the next rising edge.  Outputs are read at the falling
    // edge, and the handshakes of the cycle are counted a quarter period
    // later, once inputs have settled.
    static task automatic cycle_begin();
        bit live;

        cycle                  = edge_count;
        cycle_aclk_edge        = aclk;
        rst_n_at_previous_edge = rst_n_at_edge;
        rst_n_at_edge          = rst_n;

        if (cycle_aclk_edge) begin
            if (!aresetn) axi_judging = 1'b1;
            axi_edge(axi_judging);
        end

        // reset edges
        if (!rst_n_at_edge) begin
            judging = 1'b1;
            if (rst_n_at_previous_edge || cycle <= 1) begin
                drive_flush();
                score_reset();
                expect_done[0] = 1'b0;
                expect_done[1] = 1'b0;
            end
            reset_release = 1 << 30;
            ports_open    = 1 << 30;
        end else if (!rst_n_at_previous_edge) begin
            reset_release = cycle;
            ports_open    = cycle + INIT_CYCLES;
        end

        if (judging) begin
            compare_outputs();
            check_reset_outputs();
            check_status_outputs();
        end

        // resets for the next edge
        if (clk_reset_left > 0) begin
            next_rst_n = 1'b0;
            clk_reset_left--;
        end else begin
            next_rst_n = 1'b1;
        end
        if (cycle_aclk_edge) begin
            if (axi_reset_left > 0) begin
                next_aresetn = 1'b0;
                axi_reset_left--;
            end else begin
                next_aresetn = 1'b1;
            end
        end

        live = rst_n_at_edge && judging;
        drive_inputs(live);
        model_port_drive();
        if (cycle_aclk_edge) axi_drive();
    endtask

    static task automatic cycle_end();
        if (cycle >= trace_from && cycle <= trace_to) trace_cycle();

        op_accepted_before = 1'b0;
        if (judging && rst_n_at_edge) begin
            if (dut_sts_ld_done === 1'b1) score_done(STREAM_LD, int'(dut_sts_ld_tag));
            if (dut_sts_st_done === 1'b1) score_done(STREAM_ST, int'(dut_sts_st_tag));
            if (dut_sts_opnd_done === 1'b1) score_done(STREAM_OPND, int'(dut_sts_opnd_tag));
            if (dut_sts_res_done === 1'b1) score_done(STREAM_RES, int'(dut_sts_res_tag));
            check_busy();
            score_cycle_checks();
            check_operand_latency();
            op_accepted_before = op_offering && dut_tile_ready === 1'b1;
            drive_handshakes();
        end
        if (judging) model_port_check();
        if (cycle_aclk_edge) axi_handshakes(axi_judging);
        if (judging) watchdog();
    endtask

    // ========================================================================
    // Test side: waiting
    // ========================================================================

    static task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    static task automatic wait_ports_open();
        longint limit;
        limit = cycle + 4000;
        while (!(rst_n_at_edge && cycle >= ports_open + 1 && clk_reset_left == 0)) begin
            @(posedge clk);
            if (cycle > limit) fail("ports never opened after reset");
        end
    endtask

    // Waits until every queued op and beat has been taken and every
    // accepted op has completed.
    static task automatic wait_streams_idle();
        longint limit;
        limit = cycle + 60000;
        while (op_queue.size() > 0 || op_offering || outstanding_ops() > 0 ||
               ld_source.size() > 0 || res_source.size() > 0) begin
            @(posedge clk);
            if (cycle > limit) fail($sformatf("cycle %0d: streams never became idle", cycle));
        end
    endtask

    // Idle streams and a few cycles more, so that every write queue drains.
    static task automatic settle();
        wait_streams_idle();
        wait_cycles(8);
        score_mark_drained();
    endtask
