# ============================================================================
# rtl.patch                B0 store priority in the bank arbiter
# ============================================================================

--- a/rtl/trf_arbiter.v
+++ b/rtl/trf_arbiter.v
@@ -49,13 +49,22 @@
     wire opnd_blocked = |(full & opnd_select);
     wire res_blocked  = |(full & res_select);
 
+    // The store wait count follows the STORE generator's current row, whose
+    // bank_select names the bank. It never passes 5, so bit 2 is the
+    // priority, and it reaches 4 only while STORE requests, so the OPERAND
+    // grant takes no STORE request term.
+    reg  [2:0] st_waits;
+    wire       st_priority = st_waits[2];
+
     // read and write priority
-    wire st_loses = bank_request[OPND] & |(opnd_select & st_select);
-    wire ld_loses = bank_request[RES] & |(res_select & ld_select);
+    wire shared_read = |(opnd_select & st_select);
+    wire st_loses    = bank_request[OPND] & shared_read & ~st_priority;
+    wire opnd_loses  = st_priority & shared_read;
+    wire ld_loses    = bank_request[RES] & |(res_select & ld_select);
 
     wire [3:0] bank_grant;
 
-    assign bank_grant[OPND] = bank_request[OPND] & ~opnd_blocked;
+    assign bank_grant[OPND] = bank_request[OPND] & ~opnd_blocked & ~opnd_loses;
     assign bank_grant[ST]   = bank_request[ST] & ~st_blocked & ~st_loses;
     assign bank_grant[RES]  = bank_request[RES] & ~res_blocked;
     assign bank_grant[LD]   = bank_request[LD] & ~ld_blocked & ~ld_loses;
@@ -66,6 +75,16 @@
 
     assign bank_waits_inc = {2'b00, waiting[0]} + {2'b00, waiting[1]} + {2'b00, waiting[2]} + {2'b00, waiting[3]};
 
+    // store wait count
+    always @(posedge clk) begin
+        if (!rst_n)
+            st_waits <= 3'd0;
+        else if (bank_grant[ST])
+            st_waits <= 3'd0;
+        else if (bank_request[ST])
+            st_waits <= st_waits + 3'd1;
+    end
+
     // ------------------------------------------------------------------------
     // Queue occupancy shadow
     // ------------------------------------------------------------------------
--- a/rtl/trf_regs.v
+++ b/rtl/trf_regs.v
@@ -66,7 +66,7 @@
     localparam [11:0] OFFSET_PERF_CLEAR          = 12'h0DC;
 
     localparam [23:0] ID_DEVICE   = 24'h545246;
-    localparam [7:0]  ID_REVISION = 8'h01;
+    localparam [7:0]  ID_REVISION = 8'h02;
     localparam [1:0]  WQ_DEPTH = `TRF_WQ_DEPTH;
 
     // ------------------------------------------------------------------------
