// ============================================================================
// trf_tb_axi.svh           AXI4-Lite master and register checks
// ============================================================================

    // ========================================================================
    // Defaults and flush
    // ========================================================================

    static task automatic axi_defaults();
        axi_overlap       = 1'b0;
        axi_ready_percent = 100;
        axi_gap_percent   = 0;
    endtask

    static task automatic axi_flush_all();
        axi_accesses.delete();
        axi_pending.delete();
        model_pending.delete();
        axi_write_active = -1;
        axi_read_active  = -1;
        axi_wait         = 0;
        model_access     = -1;
        error_mask       = 1'b0;
        error_mask_end   = -1;
    endtask

    // ========================================================================
    // Test side
    // ========================================================================

    static function automatic int axi_push(input bit write, input logic [11:0] address,
                                           input logic [31:0] data);
        axi_access_t access;
        access.write            = write;
        access.address          = address;
        access.data             = data;
        access.skew             = 0;
        access.apply_model      = 1'b1;
        access.compare          = 1'b1;
        access.exact            = 1'b0;
        access.started          = 1'b0;
        access.address_done     = 1'b0;
        access.data_done        = !write;
        access.first_handshake  = -1;
        access.last_handshake   = -1;
        access.quiet            = 1'b0;
        access.touched_by_reset = 1'b0;
        access.cut              = 1'b0;
        access.partial          = 1'b0;
        access.dropped          = 1'b0;
        access.answered         = 1'b0;
        access.response         = -1;
        access.read_data        = '0;
        access.finished         = 1'b0;
        access.wait_cycles      = 0;
        axi_accesses.push_back(access);
        axi_pending.push_back(axi_accesses.size() - 1);
        return axi_accesses.size() - 1;
    endfunction

    static task automatic axi_wait_for(input int id);
        longint limit;
        limit = cycle + 4000;
        while (!axi_accesses[id].finished) begin
            @(posedge clk);
            if (cycle > limit) fail($sformatf("register access to 0x%03h never finished", axi_accesses[id].address));
        end
    endtask

    static task automatic axi_wait_idle();
        longint limit;
        limit = cycle + 20000;
        while (axi_pending.size() > 0 || axi_write_active >= 0 || axi_read_active >= 0 ||
               model_pending.size() > 0 || model_access >= 0) begin
            @(posedge clk);
            if (cycle > limit) fail("register port never became idle");
        end
        repeat (2) @(posedge clk);
    endtask

    static task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                         output int response);
        int id;
        id = axi_push(1'b1, address, data);
        axi_wait_for(id);
        response = axi_accesses[id].response;
    endtask

    static task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                                        output int response);
        int id;
        id = axi_push(1'b0, address, 32'h0);
        axi_wait_for(id);
        data     = axi_accesses[id].read_data;
        response = axi_accesses[id].response;
    endtask

    static task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
        int response;
        register_write(address, data, response);
        if (response != RESP_OKAY) fail($sformatf("write of 0x%03h answered %0d", address, response));
    endtask

    static function automatic logic [31:0] read_value_of(input int id);
        return axi_accesses[id].read_data;
    endfunction

    static task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
        int response;
        register_read(address, data, response);
        if (response != RESP_OKAY) fail($sformatf("read of 0x%03h answered %0d", address, response));
    endtask

    static task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_ok(address, data);
        if (data !== expected) begin
            fail($sformatf("cycle %0d: %s: register 0x%03h reads 0x%08h, expected 0x%08h",
                           cycle, what, address, data, expected));
        end
    endtask

    // Applies a register write to the model alone, for a write that the
    // design is known to have performed without answering it.
    static task automatic model_write_direct(input logic [11:0] address, input logic [31:0] data);
        int id;
        id = axi_push(1'b1, address, data);
        void'(axi_pending.pop_back());
        axi_accesses[id].started  = 1'b1;
        axi_accesses[id].answered = 1'b1;
        axi_accesses[id].compare  = 1'b0;
        axi_accesses[id].finished = 1'b1;
        model_pending.push_back(id);
        while (model_pending.size() > 0 || model_access >= 0) @(posedge clk);
    endtask

    // ========================================================================
    // Cycle side: start of an aclk cycle
    // ========================================================================

    // Called in the clk cycle that begins with a rising aclk edge, before the
    // inputs of this aclk cycle are set.
    static task automatic axi_edge(input bit judge);
        bit entering_clk_reset;
        aclk_cycle++;
        aresetn_at_previous_edge = aresetn_at_edge;
        aresetn_at_edge          = aresetn;
        // The slave sees the clk reset at the first aclk edge after a clk
        // edge that samples rst_n low (interface definition, section 6.3).
        entering_clk_reset       = !rst_n_at_previous_edge && !slave_saw_clk_reset;
        rst_n_at_aclk_edge       = rst_n;
        slave_saw_clk_reset      = !rst_n_at_previous_edge;

        if (!aresetn_at_edge) begin
            if (axi_write_active >= 0) axi_drop(axi_write_active);
            if (axi_read_active >= 0) axi_drop(axi_read_active);
            axi_write_active = -1;
            axi_read_active  = -1;
        end

        if (!judge) return;

        if (!aresetn_at_edge || !aresetn_at_previous_edge) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
                fail($sformatf("cycle %0d: AXI ready or response high in aresetn or the aclk cycle after it (aw %b w %b ar %b b %b r %b)",
                               cycle, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
            end
        end
        if (slave_saw_clk_reset) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
                fail($sformatf("cycle %0d: AXI ready high while the clk domain is in reset", cycle));
            end
        end

        if (entering_clk_reset) begin
            if (axi_write_active >= 0) axi_mark_cut(axi_write_active, s_axi_bvalid === 1'b1);
            if (axi_read_active >= 0) axi_mark_cut(axi_read_active, s_axi_rvalid === 1'b1);
        end
        if (!rst_n || !aresetn_at_edge) begin
            if (axi_write_active >= 0) axi_accesses[axi_write_active].touched_by_reset = 1'b1;
            if (axi_read_active >= 0) axi_accesses[axi_read_active].touched_by_reset = 1'b1;
        end

        // response stability
        if (aresetn_at_edge && aresetn_at_previous_edge) begin
            if (bvalid_before && (s_axi_bvalid !== 1'b1 || int'(s_axi_bresp) != bresp_before)) begin
                fail($sformatf("cycle %0d: write response changed before it was taken", cycle));
            end
            if (rvalid_before && (s_axi_rvalid !== 1'b1 || int'(s_axi_rresp) != rresp_before ||
                                  s_axi_rdata !== rdata_before)) begin
                fail($sformatf("cycle %0d: read response changed before it was taken", cycle));
            end
        end
    endtask

    static task automatic axi_drop(input int id);
        axi_accesses[id].dropped  = 1'b1;
        axi_accesses[id].finished = 1'b1;
        release_error_mask(id);
    endtask

    // Ends the hold on the sts_error comparison for a write to ERR_STATUS
    // that reaches the model, or that never will.
    static task automatic release_error_mask(input int id);
        if (axi_accesses[id].write && {axi_accesses[id].address[11:2], 2'b00} == REG_ERR_STATUS) begin
            error_mask     = 1'b0;
            error_mask_end = cycle + 2;
        end
    endtask

    // A response that appears in the cycle in which the slave sees rst_n may
    // be either the normal answer or SLVERR.
    static task automatic axi_mark_cut(input int id, input bit answered_now);
        if (axi_accesses[id].answered) return;
        if (answered_now) begin
            axi_accesses[id].partial = 1'b1;
        end else if (axi_accesses[id].address_done && axi_accesses[id].data_done) begin
            axi_accesses[id].cut = 1'b1;
        end else if (axi_accesses[id].address_done || axi_accesses[id].data_done) begin
            axi_accesses[id].partial = 1'b1;
        end
    endtask

    // ========================================================================
    // Cycle side: inputs of this aclk cycle
    // ========================================================================

    static task automatic axi_drive();
        bit live;
        live = aresetn_at_edge && next_aresetn;

        if (live && axi_wait == 0 && axi_pending.size() > 0 && drive_percent(100 - axi_gap_percent)) begin
            int  id;
            bit  can_start;
            id        = axi_pending[0];
            can_start = 1'b0;
            if (axi_accesses[id].write && axi_write_active < 0 && (axi_overlap || axi_read_active < 0)) can_start = 1'b1;
            if (!axi_accesses[id].write && axi_read_active < 0 && (axi_overlap || axi_write_active < 0)) can_start = 1'b1;
            if (can_start) begin
                void'(axi_pending.pop_front());
                axi_accesses[id].started = 1'b1;
                if (axi_accesses[id].write) axi_write_active = id;
                else axi_read_active = id;
            end
        end
        if (axi_wait > 0) axi_wait--;

        next_s_axi_awvalid = 1'b0;
        next_s_axi_wvalid  = 1'b0;
        next_s_axi_arvalid = 1'b0;
        if (live && axi_write_active >= 0) begin
            int id;
            id = axi_write_active;
            axi_accesses[id].wait_cycles++;
            if (!axi_accesses[id].address_done &&
                axi_accesses[id].wait_cycles > ((axi_accesses[id].skew < 0) ? -axi_accesses[id].skew : 0)) begin
                next_s_axi_awvalid = 1'b1;
            end
            if (!axi_accesses[id].data_done &&
                axi_accesses[id].wait_cycles > ((axi_accesses[id].skew > 0) ? axi_accesses[id].skew : 0)) begin
                next_s_axi_wvalid = 1'b1;
            end
            next_s_axi_awaddr = axi_accesses[id].address;
            next_s_axi_wdata  = axi_accesses[id].data;
        end
        if (live && axi_read_active >= 0) begin
            int id;
            id = axi_read_active;
            if (!axi_accesses[id].address_done) next_s_axi_arvalid = 1'b1;
            next_s_axi_araddr = axi_accesses[id].address;
        end
        next_s_axi_wstrb  = 4'(xorshift(drive_state));
        next_s_axi_bready = live && drive_percent(axi_ready_percent);
        next_s_axi_rready = live && drive_percent(axi_ready_percent);
    endtask

    // ========================================================================
    // Cycle side: handshakes of this aclk cycle
    // ========================================================================

    static task automatic axi_handshakes(input bit judge);
        bit live;
        live = aresetn_at_edge && aresetn_at_previous_edge;

        if (axi_write_active >= 0) begin
            int id;
            id = axi_write_active;
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                axi_accesses[id].address_done = 1'b1;
                axi_handshake_mark(id);
            end
            if (s_axi_wvalid && s_axi_wready === 1'b1) begin
                axi_accesses[id].data_done = 1'b1;
                axi_handshake_mark(id);
            end
        end
        if (axi_read_active >= 0) begin
            int id;
            id = axi_read_active;
            if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                axi_accesses[id].address_done = 1'b1;
                axi_handshake_mark(id);
            end
        end

        if (judge && live) begin
            if (s_axi_bvalid === 1'b1) axi_response(1'b1, int'(s_axi_bresp), 32'h0);
            if (s_axi_rvalid === 1'b1) axi_response(1'b0, int'(s_axi_rresp), s_axi_rdata);
            if (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1) fail($sformatf("cycle %0d: BVALID unknown", cycle));
            if (s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1) fail($sformatf("cycle %0d: RVALID unknown", cycle));
        end

        bvalid_before = live && (s_axi_bvalid === 1'b1) && !s_axi_bready;
        bresp_before  = int'(s_axi_bresp);
        rvalid_before = live && (s_axi_rvalid === 1'b1) && !s_axi_rready;
        rresp_before  = int'(s_axi_rresp);
        rdata_before  = s_axi_rdata;

        if (live && s_axi_bvalid === 1'b1 && s_axi_bready && axi_write_active >= 0) begin
            axi_accesses[axi_write_active].finished = 1'b1;
            axi_write_active = -1;
            axi_wait         = 1;
        end
        if (live && s_axi_rvalid === 1'b1 && s_axi_rready && axi_read_active >= 0) begin
            axi_accesses[axi_read_active].finished = 1'b1;
            axi_read_active = -1;
            axi_wait        = 1;
        end

        if (judge && live) axi_check_timeouts();
    endtask

    static task automatic axi_handshake_mark(input int id);
        if (axi_accesses[id].first_handshake < 0) begin
            axi_accesses[id].first_handshake = cycle;
            axi_accesses[id].quiet           = (outstanding_ops() == 0) && !op_offering &&
                                               (last_activity < cycle);
            for (int s = 0; s < 4; s++) axi_accesses[id].counted_mark[s] = counted_rows[s];
            if (axi_accesses[id].write && {axi_accesses[id].address[11:2], 2'b00} == REG_ERR_STATUS) begin
                error_mask = 1'b1;
            end
        end
        axi_accesses[id].last_handshake      = cycle;
        axi_accesses[id].last_handshake_aclk = aclk_cycle;
    endtask

    // A response in this aclk cycle.  Each access is answered once, after
    // all of its handshakes.
    static task automatic axi_response(input bit write, input int response, input logic [31:0] data);
        int    id;
        string kind;
        kind = "read";
        if (write) kind = "write";
        id   = write ? axi_write_active : axi_read_active;
        if (id < 0 || !axi_accesses[id].address_done || !axi_accesses[id].data_done) begin
            fail($sformatf("cycle %0d: %s response with no accepted access", cycle, kind));
            return;
        end
        if (axi_accesses[id].answered) return;
        axi_accesses[id].answered     = 1'b1;
        axi_accesses[id].response     = response;
        axi_accesses[id].read_data    = data;

        if (response != RESP_OKAY && response != RESP_SLVERR) begin
            fail($sformatf("cycle %0d: %s of 0x%03h answered with response %0d", cycle, kind,
                           axi_accesses[id].address, response));
        end
        if (response == RESP_SLVERR && !write && data !== 32'h0) begin
            fail($sformatf("cycle %0d: SLVERR read of 0x%03h returned data 0x%08h", cycle,
                           axi_accesses[id].address, data));
        end
        if (!axi_accesses[id].touched_by_reset &&
            (aclk_cycle - axi_accesses[id].last_handshake_aclk) > RESPONSE_LIMIT) begin
            fail($sformatf("cycle %0d: %s of 0x%03h answered %0d aclk cycles after its last handshake",
                           cycle, kind, axi_accesses[id].address,
                           aclk_cycle - axi_accesses[id].last_handshake_aclk));
        end

        if (axi_accesses[id].cut) begin
            if (response != RESP_SLVERR) begin
                fail($sformatf("cycle %0d: %s of 0x%03h cut by rst_n answered %0d, not SLVERR", cycle,
                               kind, axi_accesses[id].address, response));
            end
            axi_accesses[id].apply_model = 1'b0;
            release_error_mask(id);
            return;
        end
        if (axi_accesses[id].partial && response == RESP_SLVERR && register_mapped(axi_accesses[id].address)) begin
            axi_accesses[id].apply_model = 1'b0;
            release_error_mask(id);
            return;
        end

        if (response != (register_mapped(axi_accesses[id].address) ? RESP_OKAY : RESP_SLVERR)) begin
            fail($sformatf("cycle %0d: %s of 0x%03h answered %0d against the register map", cycle,
                           kind, axi_accesses[id].address, response));
        end
        if (!write && {axi_accesses[id].address[11:2], 2'b00} == REG_ID && data !== ID_VALUE) begin
            fail($sformatf("cycle %0d: ID reads 0x%08h", cycle, data));
        end
        if (!write && {axi_accesses[id].address[11:2], 2'b00} == REG_CONFIG && data !== 32'(`TRF_WQ_DEPTH)) begin
            fail($sformatf("cycle %0d: CONFIG reads 0x%08h, WQ_DEPTH is %0d", cycle, data, `TRF_WQ_DEPTH));
        end
        if (axi_accesses[id].apply_model) model_pending.push_back(id);
    endtask

    static task automatic axi_check_timeouts();
        int ids [2];
        ids[0] = axi_write_active;
        ids[1] = axi_read_active;
        foreach (ids[i]) begin
            int id;
            id = ids[i];
            if (id >= 0 && !axi_accesses[id].answered && !axi_accesses[id].touched_by_reset &&
                axi_accesses[id].address_done && axi_accesses[id].data_done &&
                (aclk_cycle - axi_accesses[id].last_handshake_aclk) > RESPONSE_LIMIT) begin
                fail($sformatf("cycle %0d: access to 0x%03h not answered within %0d aclk cycles",
                               cycle, axi_accesses[id].address, RESPONSE_LIMIT));
            end
        end
    endtask

    // ========================================================================
    // Model register port
    // ========================================================================

    // Drives the next answered access onto the model's register port for
    // this clk cycle.  Called before the quarter-cycle settle.
    static task automatic model_port_drive();
        next_reg_req   = 1'b0;
        next_reg_write = 1'b0;
        model_access = -1;
        if (model_pending.size() > 0 && rst_n_at_edge && next_rst_n) begin
            model_access = model_pending.pop_front();
            next_reg_req      = 1'b1;
            next_reg_write    = axi_accesses[model_access].write;
            next_reg_addr     = axi_accesses[model_access].address;
            next_reg_wdata    = axi_accesses[model_access].data;
        end else if (!rst_n_at_edge || !next_rst_n) begin
            model_pending.delete();
            error_mask = 1'b0;
        end
    endtask

    // Compares the model's answer with the design's, after the settle.
    static task automatic model_port_check();
        int          id;
        int          offset;
        logic [31:0] dut_data;
        logic [31:0] model_data;
        int          model_response;
        bit          exact;
        string       what;

        if (model_access < 0) return;
        id = model_access;
        release_error_mask(id);
        if (!axi_accesses[id].compare) return;

        offset         = {axi_accesses[id].address[11:2], 2'b00};
        model_response = model_reg_error ? RESP_SLVERR : RESP_OKAY;
        what           = $sformatf("read of 0x%03h", axi_accesses[id].address);
        if (axi_accesses[id].write) what = $sformatf("write of 0x%03h", axi_accesses[id].address);
        if (model_reg_error !== 1'b0 && model_reg_error !== 1'b1) begin
            fail($sformatf("cycle %0d: model reg_error unknown for %s", cycle, what));
        end
        if (axi_accesses[id].response != model_response) begin
            fail($sformatf("cycle %0d: %s: design answered %0d, model %0d", cycle, what,
                           axi_accesses[id].response, model_response));
        end
        if (axi_accesses[id].write) return;

        dut_data   = axi_accesses[id].read_data;
        model_data = model_reg_rdata;
        exact      = axi_accesses[id].quiet && (last_activity < axi_accesses[id].first_handshake) &&
                     (outstanding_ops() == 0);
        if (offset == REG_CYCLES) begin
            if (dut_data > model_data || (model_data - dut_data) > 32'(cycle - axi_accesses[id].first_handshake + 8)) begin
                fail($sformatf("cycle %0d: CYCLES reads %0d, model %0d, access began in cycle %0d",
                               cycle, dut_data, model_data, axi_accesses[id].first_handshake));
            end
            return;
        end
        if (axi_accesses[id].exact) exact = 1'b1;
        if (!register_mapped(axi_accesses[id].address) || offset == REG_ID || offset == REG_CONFIG ||
            offset == REG_PERF_CLEAR) exact = 1'b1;
        if (offset >= REG_TILE_0 && offset <= 12'h07C && last_config < axi_accesses[id].first_handshake) exact = 1'b1;
        if (exact) begin
            if (dut_data !== model_data) begin
                fail($sformatf("cycle %0d: %s: design 0x%08h, model 0x%08h", cycle, what, dut_data, model_data));
            end
            return;
        end
        if (offset >= REG_LD_ROWS && offset <= REG_RES_ROWS) begin
            int     stream;
            longint moved;
            stream = (offset - REG_LD_ROWS) / 4;
            moved  = counted_rows[stream] - axi_accesses[id].counted_mark[stream];
            if (dut_data > model_data + 2 || longint'(model_data) - longint'(dut_data) > moved + 2) begin
                fail($sformatf("cycle %0d: %s: design %0d, model %0d, %0d rows moved meanwhile", cycle,
                               what, dut_data, model_data, moved));
            end
        end
        if (offset == REG_BANK_WAITS) begin
            if (dut_data > model_data ||
                longint'(model_data - dut_data) > 4 * (cycle - axi_accesses[id].first_handshake + 8)) begin
                fail($sformatf("cycle %0d: %s: design %0d, model %0d", cycle, what, dut_data, model_data));
            end
        end
    endtask
