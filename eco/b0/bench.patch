# ============================================================================
# bench.patch              B0 store priority runs in the testbench
# ============================================================================

--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -256,6 +256,7 @@
         `include "trf_tb_tests.svh"
         `include "trf_tb_reset_tests.svh"
         `include "trf_tb_workload.svh"
+        `include "trf_tb_b0_tests.svh"
     endclass
 
     // Ports are written here rather than inside the class, because some
@@ -360,20 +361,25 @@
         drive_state    = 32'h85EB_CA6B ^ (run_seed * 32'd2654435761);
         if (stimulus_state == 0) stimulus_state = 32'h1;
         if (drive_state == 0) drive_state = 32'h1;
-        $display("bench: test=%s seed=%0d period_ns=%0.3f WQ_DEPTH=%0d", test_name, run_seed, period_ns, `TRF_WQ_DEPTH);
+        $display("bench: test=%s seed=%0d period_ns=%0.3f WQ_DEPTH=%0d ID=0x%08h", test_name, run_seed, period_ns,
+                 `TRF_WQ_DEPTH, ID_VALUE);
 
         case (test_name)
-            "workload":  bench::run_workload();
-            "streams":   bench::run_streams();
-            "tiles":     bench::run_tiles();
-            "ecc":       bench::run_ecc();
-            "resets":    bench::run_resets();
-            "handshake": bench::run_handshake();
-            "review":    bench::run_review();
-            "order":     bench::run_order();
-            "registers": bench::run_registers();
-            "random":    bench::run_random();
-            default:     bench::fail($sformatf("unknown test %s", test_name));
+            "workload":         bench::run_workload();
+            "streams":          bench::run_streams();
+            "tiles":            bench::run_tiles();
+            "ecc":              bench::run_ecc();
+            "resets":           bench::run_resets();
+            "handshake":        bench::run_handshake();
+            "review":           bench::run_review();
+            "order":            bench::run_order();
+            "registers":        bench::run_registers();
+            "random":           bench::run_random();
+            "b0_r7":            bench::run_b0_r7();
+            "b0_hold":          bench::run_b0_hold();
+            "b0_operand_bound": bench::run_b0_operand_bound();
+            "b0":               bench::run_b0();
+            default:            bench::fail($sformatf("unknown test %s", test_name));
         endcase
 
         bench::bench_finish();
--- /dev/null
+++ b/tb/trf_tb_b0_tests.svh
@@ -0,0 +1,245 @@
+// ============================================================================
+// trf_tb_b0_tests.svh      store priority runs of revision B0
+// ============================================================================
+
+    // ========================================================================
+    // Store priority at exact cycles
+    // ========================================================================
+
+    // A STORE row of bank 3 and OPERAND rows of bank 3 are first requested
+    // in one cycle T, and RESULT writes of bank 3 in T and T+1 fill the queue
+    // for T+2.  The STORE row loses T, T+1 and T+3 to the OPERAND rows and
+    // T+2 to the full bank, and must be granted with priority in T+4.  The
+    // hold case adds LOAD writes of bank 3 in T+3 and T+5, so that the bank
+    // is also full in T+4 and T+6.  The STORE row must then keep its priority
+    // and be granted in T+5, and OPERAND row 3, first requested in T+4, is
+    // granted in T+7, the latest that the rule allows.
+    static task automatic store_priority_case(input bit hold, input int tag);
+        string  name;
+        int     op_fill;
+        int     op_operand_gate;
+        int     op_store_gate;
+        int     op_operand;
+        int     op_store;
+        int     op_write [4];
+        longint request;
+        longint grant;
+        longint operand_issue [4];
+        longint expected_grant;
+        longint expected_operand;
+
+        name = hold ? "b0 hold" : "b0 R7";
+
+        // rows read by both streams, all in bank 3
+        settle();
+        config_push(2, 16, 64, 259, 8);
+        stream_push(OP_LOAD, 2, 16, tag);
+        config_push(2, 1, 64, 131, 8);
+        stream_push(OP_LOAD, 2, 1, tag + 1);
+        settle();
+        accepted_op(STREAM_LD, tag + 1, op_fill);
+
+        hold_sources();
+        start_capture();
+        config_push(9, 1, 64, 11, 8);
+        config_push(11, 1, 64, 19, 8);
+        config_push(12, 1, 64, 27, 8);
+        config_push(14, 1, 64, 35, 8);
+        gate_push(OP_RESULT, 13, 116, tag);
+        config_push(13, 16, 64, 259, 8);
+        stream_push(OP_OPERAND, 13, 16, tag);
+        gate_push(OP_LOAD, 10, 125, tag + 2);
+        config_push(10, 1, 64, 131, 8);
+        stream_push(OP_STORE, 10, 1, tag);
+        stream_push(OP_RESULT, 9, 1, tag + 1);
+        stream_push(OP_RESULT, 11, 1, tag + 2);
+        if (hold) begin
+            stream_push(OP_LOAD, 12, 1, tag + 3);
+            stream_push(OP_LOAD, 14, 1, tag + 4);
+        end
+        wait_ops_taken();
+
+        // both gates in T-2, RESULT writes in T and T+1, LOAD writes in T+3 and T+5
+        request = cycle + 8;
+        res_source[0].ready_cycle = request - 3;
+        ld_source[0].ready_cycle  = request - 3;
+        res_source[1].ready_cycle = request - 1;
+        res_source[2].ready_cycle = request;
+        if (hold) begin
+            ld_source[1].ready_cycle = request + 2;
+            ld_source[2].ready_cycle = request + 4;
+        end
+        full_rate();
+        settle();
+        capture = 1'b0;
+
+        accepted_op(STREAM_RES, tag, op_operand_gate);
+        accepted_op(STREAM_LD, tag + 2, op_store_gate);
+        accepted_op(STREAM_OPND, tag, op_operand);
+        accepted_op(STREAM_ST, tag, op_store);
+        accepted_op(STREAM_RES, tag + 1, op_write[0]);
+        accepted_op(STREAM_RES, tag + 2, op_write[1]);
+        if (hold) begin
+            accepted_op(STREAM_LD, tag + 3, op_write[2]);
+            accepted_op(STREAM_LD, tag + 4, op_write[3]);
+        end
+        request = write_issue(op_store_gate) + 2;
+        grant   = read_issue(op_store);
+        for (int r = 0; r < 4; r++) operand_issue[r] = taken_cycle(op_operand, r) - RETURN_CYCLES;
+        $display("%s: STORE requested %0d granted %0d, OPERAND rows 0 to 3 %0d %0d %0d %0d, writes %0d %0d%s",
+                 name, request, grant, operand_issue[0], operand_issue[1], operand_issue[2],
+                 operand_issue[3], write_issue(op_write[0]), write_issue(op_write[1]),
+                 hold ? $sformatf(" %0d %0d", write_issue(op_write[2]), write_issue(op_write[3])) : "");
+
+        if (`TRF_WQ_DEPTH == 2) begin
+            // setup: the queue fills in T+2, and in the hold case in T+4
+            if (write_issue(op_operand_gate) != request - 2 ||
+                write_issue(op_write[0]) != request || write_issue(op_write[1]) != request + 1 ||
+                operand_issue[0] != request || operand_issue[1] != request + 1 ||
+                operand_issue[2] != request + 3 ||
+                (hold && (write_issue(op_write[2]) != request + 3 || write_issue(op_write[3]) != request + 5))) begin
+                fail($sformatf("%s: the reads and writes of bank 3 did not meet as intended", name));
+            end
+
+            // the rule
+            expected_grant   = request + STORE_WAITS + (hold ? 1 : 0);
+            expected_operand = hold ? request + 4 + OPERAND_WAIT_LIMIT : request + 5;
+            assert (grant == expected_grant)
+            else fail($sformatf("%s: STORE row requested in cycle %0d granted in %0d, expected %0d",
+                                name, request, grant, expected_grant));
+            assert (operand_issue[3] == expected_operand)
+            else fail($sformatf("%s: OPERAND row 3 granted in cycle %0d, expected %0d", name,
+                                operand_issue[3], expected_operand));
+        end else begin
+            $display("%s: exact cycles are checked at WQ_DEPTH 2 only", name);
+            assert (grant <= request + STORE_WAIT_LIMIT)
+            else fail($sformatf("%s: STORE row requested in cycle %0d granted in %0d", name, request, grant));
+        end
+        expect_row(op_store, 0, written_data(op_fill, 131), name);
+    endtask
+
+    // ========================================================================
+    // Random reads and writes on shared banks
+    // ========================================================================
+
+    // Most entries keep a tile in one bank, bank 3 by preference, so that
+    // STORE, OPERAND and write rows meet there.
+    static task automatic shared_bank_config(input int tile);
+        int rows;
+        int stride;
+        int base;
+        int bank;
+
+        rows = 1 + stimulus_below(16);
+        case (stimulus_below(6))
+            0, 1, 2: stride = 8;
+            3:       stride = 16;
+            4:       stride = 1;
+            default: stride = stimulus_below(512);
+        endcase
+        base = stimulus_below(512);
+        if (stride % 8 == 0) begin
+            bank = 3;
+            if (stimulus_below(4) == 0) bank = stimulus_below(8);
+            base = 8 * (base / 8) + bank;
+        end
+        config_push(tile, rows, 64, base, stride);
+    endtask
+
+    // Reads use tiles 0 to 7 and writes tiles 8 to 15, so that no read op
+    // waits for another op and each read row's request cycle follows from
+    // the ports.
+    static task automatic shared_bank_ops(input int count);
+        for (int k = 0; k < count; k++) begin
+            int pick;
+            int tile;
+            int rows;
+            int tag;
+            int opcode;
+
+            pick = stimulus_below(100);
+            rows = 1 + stimulus_below(16);
+            tag  = stimulus_below(16);
+            if (pick < 8) begin
+                tile = stimulus_below(16);
+                shared_bank_config(tile);
+            end else if (pick < 80) begin
+                tile   = stimulus_below(8);
+                opcode = (pick < 44) ? OP_STORE : OP_OPERAND;
+                stream_push(opcode, tile, rows, tag);
+            end else begin
+                tile   = 8 + stimulus_below(8);
+                opcode = (pick < 90) ? OP_LOAD : OP_RESULT;
+                stream_push(opcode, tile, rows, tag);
+            end
+        end
+    endtask
+
+    // ========================================================================
+    // Runs
+    // ========================================================================
+
+    static task automatic run_b0_r7();
+        wait_ports_open();
+        store_priority_case(1'b0, 1);
+        quiet_point();
+    endtask
+
+    static task automatic run_b0_hold();
+        wait_ports_open();
+        store_priority_case(1'b1, 6);
+        quiet_point();
+    endtask
+
+    // Every read bank row is granted within its limit: three cycles for
+    // OPERAND and five for STORE.  The run must also reach both limits, an
+    // OPERAND row granted after three cycles and a STORE row granted by its
+    // priority, or it has not tested them.
+    static task automatic operand_bound_traffic();
+        longint operand_late;
+        longint store_late;
+
+        for (int t = 0; t < 16; t++) shared_bank_config(t);
+        full_rate();
+        for (int side = 0; side < 2; side++) begin
+            for (int k = 0; k < 8; k++) wait_counts[side][k] = 0;
+        end
+        wait_watch = 1'b1;
+        for (int round = 0; round < 32; round++) begin
+            op_percent  = 50 + stimulus_below(51);
+            ld_percent  = 30 + stimulus_below(71);
+            res_percent = 30 + stimulus_below(71);
+            shared_bank_ops(120);
+            wait_streams_idle();
+        end
+        wait_watch = 1'b0;
+        full_rate();
+
+        $display("b0 bound: OPERAND bank rows granted after 0 to 3 cycles: %0d %0d %0d %0d",
+                 wait_counts[1][0], wait_counts[1][1], wait_counts[1][2], wait_counts[1][3]);
+        $display("b0 bound: STORE bank rows granted after 0 to 5 cycles: %0d %0d %0d %0d %0d %0d",
+                 wait_counts[0][0], wait_counts[0][1], wait_counts[0][2], wait_counts[0][3],
+                 wait_counts[0][4], wait_counts[0][5]);
+        operand_late = wait_counts[1][OPERAND_WAIT_LIMIT];
+        store_late   = wait_counts[0][STORE_WAITS] + wait_counts[0][STORE_WAIT_LIMIT];
+        if (operand_late == 0 || store_late == 0) begin
+            fail($sformatf("b0 bound: %0d OPERAND rows after 3 cycles and %0d STORE rows after 4 or 5, both must be seen",
+                           operand_late, store_late));
+        end
+    endtask
+
+    static task automatic run_b0_operand_bound();
+        wait_ports_open();
+        operand_bound_traffic();
+        quiet_point();
+    endtask
+
+    // The sign-off bench takes at most twelve runs, so the three B0 cases
+    // also run as one.
+    static task automatic run_b0();
+        wait_ports_open();
+        store_priority_case(1'b0, 1);
+        store_priority_case(1'b1, 6);
+        operand_bound_traffic();
+        quiet_point();
+    endtask
--- a/tb/trf_tb_drive.svh
+++ b/tb/trf_tb_drive.svh
@@ -31,6 +31,8 @@
         last_operand_op   = -1;
         taken[0].delete();
         taken[1].delete();
+        wait_last_issue[0] = -1;
+        wait_last_issue[1] = -1;
     endtask
 
     // ========================================================================
@@ -234,6 +236,7 @@
             row.poison = poison;
             row.op     = op;
             row.row    = read_rows[side][0].row;
+            row.cycle  = cycle;
             taken[side].push_back(row);
         end
         if (stream == STREAM_OPND && gap_limit > 0 && op >= 0) begin
@@ -246,9 +249,43 @@
             last_operand_take = cycle;
             last_operand_op   = op;
         end
+        if (wait_watch && op >= 0) check_read_wait(side, op, read_rows[side][0].row);
         score_read(stream, data, poison);
     endtask
 
+    // With both sinks ready in every cycle, a read row issued in cycle g is
+    // taken in g+6, and its first request is the cycle after the row before
+    // it on its stream, or two cycles after its op's handshake for a first
+    // row that comes later.  A zero row issues when requested, which checks
+    // the derivation on every zero row.
+    static task automatic check_read_wait(input int side, input int op, input int row);
+        longint issue;
+        longint request;
+        longint waited;
+        int     limit;
+
+        if (st_percent < 100 || opnd_percent < 100 || engine_held >= engine_capacity) begin
+            fail($sformatf("cycle %0d: read waits are timed with sinks that are not always ready", cycle));
+        end
+        issue   = cycle - RETURN_CYCLES;
+        request = wait_last_issue[side] + 1;
+        if (row == 0 && ops[op].accept_cycle + 2 > request) request = ops[op].accept_cycle + 2;
+        waited  = issue - request;
+        wait_last_issue[side] = issue;
+
+        if (waited < 0 || (!bank_row(op, row) && waited != 0)) begin
+            fail($sformatf("cycle %0d: %s row %0d of tile %0d issued in %0d against a request in %0d",
+                           cycle, read_name(side), row, ops[op].tile, issue, request));
+        end
+        if (!bank_row(op, row)) return;
+        limit = side ? OPERAND_WAIT_LIMIT : STORE_WAIT_LIMIT;
+        assert (waited <= limit)
+        else fail($sformatf("cycle %0d: %s bank row %0d of tile %0d (bank %0d) requested in %0d and granted in %0d, limit %0d cycles",
+                            cycle, read_name(side), row, ops[op].tile, pool_row(op, row) % 8,
+                            request, issue, limit));
+        wait_counts[side][(waited > 7) ? 7 : waited]++;
+    endtask
+
     // An OPERAND op that starts at once must offer its first row within
     // the latency limit of its handshake.
     static task automatic check_operand_latency();
--- a/tb/trf_tb_state.svh
+++ b/tb/trf_tb_state.svh
@@ -34,7 +34,11 @@
     localparam int REG_BANK_WAITS     = 'h0D4;
     localparam int REG_PERF_CLEAR     = 'h0DC;
 
+`ifdef TRF_B0
+    localparam logic [31:0] ID_VALUE  = 32'h5452_4602;
+`else
     localparam logic [31:0] ID_VALUE  = 32'h5452_4601;
+`endif
     localparam int RESP_OKAY          = 0;
     localparam int RESP_SLVERR        = 2;
 
@@ -43,6 +47,10 @@
     localparam int OPERAND_LATENCY    = 9;
     localparam int RETURN_CYCLES      = 6;
 
+    localparam int STORE_WAITS        = 4;
+    localparam int STORE_WAIT_LIMIT   = 5;
+    localparam int OPERAND_WAIT_LIMIT = 3;
+
     localparam int WORKLOAD_STEPS     = 48;
     localparam int WORKLOAD_COLUMN    = 8;
     localparam int WORKLOAD_EDGE      = 1024;
@@ -105,6 +113,7 @@
         bit           poison;
         int           op;
         int           row;
+        longint       cycle;
     } taken_row_t;
 
     // One write of one pool row, with the flips injected into its stored word.
@@ -303,3 +312,7 @@
     longint       window_end_moves;
     longint       window_start_rows [4];
     longint       window_end_rows [4];
+
+    bit           wait_watch;
+    longint       wait_last_issue [2];
+    longint       wait_counts [2][8];
--- a/tb/trf_tb_steps.svh
+++ b/tb/trf_tb_steps.svh
@@ -270,6 +270,16 @@
         return 'x;
     endfunction
 
+    // Take cycle of a captured read row, or -1.
+    static function automatic longint taken_cycle(input int op, input int row);
+        int side;
+        side = (ops[op].stream == STREAM_OPND);
+        for (int k = 0; k < taken[side].size(); k++) begin
+            if (taken[side][k].op == op && taken[side][k].row == row) return taken[side][k].cycle;
+        end
+        return -1;
+    endfunction
+
     static task automatic start_capture();
         capture = 1'b1;
         taken[0].delete();
