# ============================================================================
# bench.patch              B1 store priority runs in the testbench
# ============================================================================

--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -257,6 +257,7 @@
         `include "trf_tb_reset_tests.svh"
         `include "trf_tb_workload.svh"
         `include "trf_tb_b0_tests.svh"
+        `include "trf_tb_b1_tests.svh"
     endclass
 
     // Ports are written here rather than inside the class, because some
@@ -379,6 +380,8 @@
             "b0_hold":          bench::run_b0_hold();
             "b0_operand_bound": bench::run_b0_operand_bound();
             "b0":               bench::run_b0();
+            "b1_table":         bench::run_b1_table();
+            "b1":               bench::run_b1();
             default:            bench::fail($sformatf("unknown test %s", test_name));
         endcase
 
--- a/tb/trf_tb_state.svh
+++ b/tb/trf_tb_state.svh
@@ -34,7 +34,9 @@
     localparam int REG_BANK_WAITS     = 'h0D4;
     localparam int REG_PERF_CLEAR     = 'h0DC;
 
-`ifdef TRF_B0
+`ifdef TRF_B1
+    localparam logic [31:0] ID_VALUE  = 32'h5452_4603;
+`elsif TRF_B0
     localparam logic [31:0] ID_VALUE  = 32'h5452_4602;
 `else
     localparam logic [31:0] ID_VALUE  = 32'h5452_4601;
@@ -47,8 +49,13 @@
     localparam int OPERAND_LATENCY    = 9;
     localparam int RETURN_CYCLES      = 6;
 
+`ifdef TRF_B1
+    localparam int STORE_WAITS        = 3;
+    localparam int STORE_WAIT_LIMIT   = 4;
+`else
     localparam int STORE_WAITS        = 4;
     localparam int STORE_WAIT_LIMIT   = 5;
+`endif
     localparam int OPERAND_WAIT_LIMIT = 3;
 
     localparam int WORKLOAD_STEPS     = 48;
--- a/tb/trf_tb_b0_tests.svh
+++ b/tb/trf_tb_b0_tests.svh
@@ -14,21 +14,22 @@
     // is also full in T+4 and T+6.  The STORE row must then keep its priority
     // and be granted in T+5, and OPERAND row 3, first requested in T+4, is
     // granted in T+7, the latest that the rule allows.
-    static task automatic store_priority_case(input bit hold, input int tag);
-        string  name;
-        int     op_fill;
-        int     op_operand_gate;
-        int     op_store_gate;
-        int     op_operand;
-        int     op_store;
-        int     op_write [4];
-        longint request;
-        longint grant;
-        longint operand_issue [4];
-        longint expected_grant;
-        longint expected_operand;
-
-        name = hold ? "b0 hold" : "b0 R7";
+    //
+    // In revision B1 the count is 3 at the start of T+3, so the STORE row is
+    // granted in T+3 in both cases, before the first LOAD write fills the
+    // bank.  OPERAND row 2 then follows in T+4, or in the hold case in T+5
+    // behind the full bank, the latest that the rule allows, and row 3 in
+    // T+5, or in T+7 behind the second full cycle.
+    static task automatic store_priority_traffic(input bit hold, input int tag, input string name,
+                                                 output longint request, output longint grant,
+                                                 output longint gate_write, output longint operand_issue [4],
+                                                 output longint writes [4]);
+        int op_fill;
+        int op_operand_gate;
+        int op_store_gate;
+        int op_operand;
+        int op_store;
+        int op_write [4];
 
         // rows read by both streams, all in bank 3
         settle();
@@ -83,39 +84,61 @@
             accepted_op(STREAM_LD, tag + 3, op_write[2]);
             accepted_op(STREAM_LD, tag + 4, op_write[3]);
         end
-        request = write_issue(op_store_gate) + 2;
-        grant   = read_issue(op_store);
+        request    = write_issue(op_store_gate) + 2;
+        grant      = read_issue(op_store);
+        gate_write = write_issue(op_operand_gate);
         for (int r = 0; r < 4; r++) operand_issue[r] = taken_cycle(op_operand, r) - RETURN_CYCLES;
+        for (int k = 0; k < 4; k++) writes[k] = (hold || k < 2) ? write_issue(op_write[k]) : -1;
         $display("%s: STORE requested %0d granted %0d, OPERAND rows 0 to 3 %0d %0d %0d %0d, writes %0d %0d%s",
                  name, request, grant, operand_issue[0], operand_issue[1], operand_issue[2],
-                 operand_issue[3], write_issue(op_write[0]), write_issue(op_write[1]),
-                 hold ? $sformatf(" %0d %0d", write_issue(op_write[2]), write_issue(op_write[3])) : "");
+                 operand_issue[3], writes[0], writes[1], hold ? $sformatf(" %0d %0d", writes[2], writes[3]) : "");
+        expect_row(op_store, 0, written_data(op_fill, 131), name);
+    endtask
+
+    static task automatic store_priority_case(input bit hold, input int tag);
+        string  name;
+        longint request;
+        longint grant;
+        longint gate_write;
+        longint operand_issue [4];
+        longint writes [4];
+        longint expected_grant;
+        longint expected_operand [4];
+
+        name = hold ? "b0 hold" : "b0 R7";
+        store_priority_traffic(hold, tag, name, request, grant, gate_write, operand_issue, writes);
 
         if (`TRF_WQ_DEPTH == 2) begin
             // setup: the queue fills in T+2, and in the hold case in T+4
-            if (write_issue(op_operand_gate) != request - 2 ||
-                write_issue(op_write[0]) != request || write_issue(op_write[1]) != request + 1 ||
+            if (gate_write != request - 2 || writes[0] != request || writes[1] != request + 1 ||
                 operand_issue[0] != request || operand_issue[1] != request + 1 ||
-                operand_issue[2] != request + 3 ||
-                (hold && (write_issue(op_write[2]) != request + 3 || write_issue(op_write[3]) != request + 5))) begin
+                (hold && (writes[2] != request + 3 || writes[3] != request + 5))) begin
                 fail($sformatf("%s: the reads and writes of bank 3 did not meet as intended", name));
             end
 
             // the rule
-            expected_grant   = request + STORE_WAITS + (hold ? 1 : 0);
-            expected_operand = hold ? request + 4 + OPERAND_WAIT_LIMIT : request + 5;
+`ifdef TRF_B1
+            expected_grant      = request + STORE_WAITS;
+            expected_operand[2] = hold ? request + 2 + OPERAND_WAIT_LIMIT : request + 4;
+            expected_operand[3] = hold ? request + 7 : request + 5;
+`else
+            expected_grant      = request + STORE_WAITS + (hold ? 1 : 0);
+            expected_operand[2] = request + 3;
+            expected_operand[3] = hold ? request + 4 + OPERAND_WAIT_LIMIT : request + 5;
+`endif
             assert (grant == expected_grant)
             else fail($sformatf("%s: STORE row requested in cycle %0d granted in %0d, expected %0d",
                                 name, request, grant, expected_grant));
-            assert (operand_issue[3] == expected_operand)
-            else fail($sformatf("%s: OPERAND row 3 granted in cycle %0d, expected %0d", name,
-                                operand_issue[3], expected_operand));
+            for (int r = 2; r < 4; r++) begin
+                assert (operand_issue[r] == expected_operand[r])
+                else fail($sformatf("%s: OPERAND row %0d granted in cycle %0d, expected %0d", name, r,
+                                    operand_issue[r], expected_operand[r]));
+            end
         end else begin
             $display("%s: exact cycles are checked at WQ_DEPTH 2 only", name);
             assert (grant <= request + STORE_WAIT_LIMIT)
             else fail($sformatf("%s: STORE row requested in cycle %0d granted in %0d", name, request, grant));
         end
-        expect_row(op_store, 0, written_data(op_fill, 131), name);
     endtask
 
     // ========================================================================
@@ -192,9 +215,9 @@
     endtask
 
     // Every read bank row is granted within its limit: three cycles for
-    // OPERAND and five for STORE.  The run must also reach both limits, an
-    // OPERAND row granted after three cycles and a STORE row granted by its
-    // priority, or it has not tested them.
+    // OPERAND and five for STORE, four in revision B1.  The run must also
+    // reach both limits, an OPERAND row granted after three cycles and a
+    // STORE row granted by its priority, or it has not tested them.
     static task automatic operand_bound_traffic();
         longint operand_late;
         longint store_late;
@@ -223,8 +246,8 @@
         operand_late = wait_counts[1][OPERAND_WAIT_LIMIT];
         store_late   = wait_counts[0][STORE_WAITS] + wait_counts[0][STORE_WAIT_LIMIT];
         if (operand_late == 0 || store_late == 0) begin
-            fail($sformatf("b0 bound: %0d OPERAND rows after 3 cycles and %0d STORE rows after 4 or 5, both must be seen",
-                           operand_late, store_late));
+            fail($sformatf("b0 bound: %0d OPERAND rows after %0d cycles and %0d STORE rows after %0d or %0d, both must be seen",
+                           operand_late, OPERAND_WAIT_LIMIT, store_late, STORE_WAITS, STORE_WAIT_LIMIT));
         end
     endtask
 
--- /dev/null
+++ b/tb/trf_tb_b1_tests.svh
@@ -0,0 +1,72 @@
+// ============================================================================
+// trf_tb_b1_tests.svh      store priority runs of revision B1
+// ============================================================================
+
+    // ========================================================================
+    // Worked table
+    // ========================================================================
+
+    // The R7 meeting of bank 3 in revision B1, with T as cycle 1 of the
+    // table and cycle 5 added, in which OPERAND has the bank back.  Only the
+    // grants of bank 3 are seen at the ports, so the queue and the count are
+    // checked through them.  Under B0's rule cycle 4 grants OPERAND and cycle
+    // 5 the STORE row.
+    static task automatic store_priority_table(input int tag);
+        string  expected [5];
+        string  granted [5];
+        longint request;
+        longint grant;
+        longint gate_write;
+        longint operand_issue [4];
+        longint writes [4];
+
+        if (`TRF_WQ_DEPTH != 2) fail("b1 table: the table holds at WQ_DEPTH 2 only");
+        store_priority_traffic(1'b0, tag, "b1 table", request, grant, gate_write, operand_issue, writes);
+
+        // bank 3 grants by cycle
+        for (int k = 0; k < 5; k++) begin
+            longint now;
+            string  seen;
+            now  = request + k;
+            seen = "";
+            for (int r = 0; r < 4; r++) begin
+                if (operand_issue[r] == now) seen = "OPERAND";
+            end
+            if (grant == now) seen = (seen == "") ? "STORE" : {seen, " and STORE"};
+            if (writes[0] == now || writes[1] == now) seen = (seen == "") ? "a write" : {seen, " and a write"};
+            granted[k] = (seen == "") ? "nothing" : seen;
+            $display("b1 table: cycle %0d, bank 3 granted %s", k + 1, granted[k]);
+        end
+
+        // the table
+        expected = '{"OPERAND and a write", "OPERAND and a write", "nothing", "STORE", "OPERAND"};
+        if (gate_write != request - 2) fail("b1 table: the OPERAND gate was not written in cycle -1");
+        assert (grant == request + 3)
+        else fail($sformatf("b1 table: STORE row requested in cycle 1 granted in cycle %0d, expected 4",
+                            grant - request + 1));
+        for (int k = 0; k < 5; k++) begin
+            assert (granted[k] == expected[k])
+            else fail($sformatf("b1 table: cycle %0d, bank 3 granted %s, expected %s", k + 1, granted[k],
+                                expected[k]));
+        end
+    endtask
+
+    // ========================================================================
+    // Runs
+    // ========================================================================
+
+    static task automatic run_b1_table();
+        wait_ports_open();
+        store_priority_table(11);
+        quiet_point();
+    endtask
+
+    // B0's cases run with B1's cycles, as test=b0 does in a B1 build.
+    static task automatic run_b1();
+        wait_ports_open();
+        store_priority_table(11);
+        store_priority_case(1'b0, 1);
+        store_priority_case(1'b1, 6);
+        operand_bound_traffic();
+        quiet_point();
+    endtask
