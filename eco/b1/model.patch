# ============================================================================
# model.patch              B1 store priority in the reference model
# ============================================================================

--- a/model/trf_model.sv
+++ b/model/trf_model.sv
@@ -108,7 +108,7 @@
   localparam int QUEUE_OPS     = 2;
   localparam int CREDITS       = 8;
   localparam int RETURN_CYCLES = 6;
-  localparam int STORE_WAITS   = 4;
+  localparam int STORE_WAITS   = 3;
 
   // A bank's error report for a read granted in cycle g reaches the registers
   // at the end of cycle g+5, so sts_error rises with the row at the port.
@@ -118,7 +118,7 @@
   localparam int LOW_LAST      = 266;
   localparam int HIGH_LAST     = 265;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4602;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4603;
 
   // ==========================================================================
   // Types
