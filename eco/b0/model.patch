# ============================================================================
# model.patch              B0 store priority in the reference model
# ============================================================================

--- a/model/trf_model.sv
+++ b/model/trf_model.sv
@@ -106,6 +106,7 @@
   localparam int QUEUE_OPS     = 2;
   localparam int CREDITS       = 8;
   localparam int RETURN_CYCLES = 6;
+  localparam int STORE_WAITS   = 4;
 
   // A bank's error report for a read granted in cycle g reaches the registers
   // at the end of cycle g+5, so sts_error rises with the row at the port.
@@ -115,7 +116,7 @@
   localparam int LOW_LAST      = 266;
   localparam int HIGH_LAST     = 265;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4602;
 
   // ==========================================================================
   // Types
@@ -324,6 +325,7 @@
   logic         wq_poison   [BANKS][WQ_DEPTH];
   flips_t       wq_flips    [BANKS][WQ_DEPTH];
   int           wq_count    [BANKS];
+  int           st_wait     [BANKS];
 
   // Bank reports on their way to the register block, by read stream
   logic         report_valid         [4][8];
@@ -583,6 +585,7 @@
     // Initialization writes zero rows with their (all-zero) check words
     for (int b = 0; b < BANKS; b++) begin
       wq_count[b] = 0;
+      st_wait[b]  = 0;
       for (int e = 0; e < ENTRIES; e++) begin
         sram_data[b][e]  = '0;
         sram_check[b][e] = check_word('0, 1'b0);
@@ -729,7 +732,9 @@
         read_winner[b]  = -1;
         write_winner[b] = -1;
         if (wq_count[b] != WQ_DEPTH) begin
-          if (request[OPERAND] && !zero_row[OPERAND] && row_bank[OPERAND] == 3'(b))
+          if (st_wait[b] >= STORE_WAITS && request[STORE] && !zero_row[STORE] && row_bank[STORE] == 3'(b))
+            read_winner[b] = STORE;
+          else if (request[OPERAND] && !zero_row[OPERAND] && row_bank[OPERAND] == 3'(b))
             read_winner[b] = OPERAND;
           else if (request[STORE] && !zero_row[STORE] && row_bank[STORE] == 3'(b))
             read_winner[b] = STORE;
@@ -745,6 +750,11 @@
           granted[write_winner[b]] = 1'b1;
       end
 
+      // Store wait counts. A cycle lost to a full bank counts as well.
+      for (int b = 0; b < BANKS; b++)
+        if (request[STORE] && !zero_row[STORE] && row_bank[STORE] == 3'(b))
+          st_wait[b] = granted[STORE] ? 0 : st_wait[b] + 1;
+
       waits = 0;
       for (int s = 0; s < 4; s++) begin
         issue[s]    = request[s] && (zero_row[s] || granted[s]);
