# ============================================================================
# rtl.patch                B1 store priority from a count of 3
# ============================================================================

--- a/rtl/trf_arbiter.v
+++ b/rtl/trf_arbiter.v
@@ -50,11 +50,11 @@
     wire res_blocked  = |(full & res_select);
 
     // The store wait count follows the STORE generator's current row, whose
-    // bank_select names the bank. It never passes 5, so bit 2 is the
-    // priority, and it reaches 4 only while STORE requests, so the OPERAND
-    // grant takes no STORE request term.
+    // bank_select names the bank. It never passes 4, and priority is any
+    // count of 3 or more. It reaches 3 only while STORE requests, so the
+    // OPERAND grant takes no STORE request term.
     reg  [2:0] st_waits;
-    wire       st_priority = st_waits[2];
+    wire       st_priority = st_waits[2] | (st_waits[1] & st_waits[0]);
 
     // read and write priority
     wire shared_read = |(opnd_select & st_select);
--- a/rtl/trf_regs.v
+++ b/rtl/trf_regs.v
@@ -66,7 +66,7 @@
     localparam [11:0] OFFSET_PERF_CLEAR          = 12'h0DC;
 
     localparam [23:0] ID_DEVICE   = 24'h545246;
-    localparam [7:0]  ID_REVISION = 8'h02;
+    localparam [7:0]  ID_REVISION = 8'h03;
     localparam [1:0]  WQ_DEPTH = `TRF_WQ_DEPTH;
 
     // ------------------------------------------------------------------------
