diff --git a/rtl/part/lre_node_bank.sv b/rtl/part/lre_node_bank.sv
index cc9af07..1649134 100644
--- a/rtl/part/lre_node_bank.sv
+++ b/rtl/part/lre_node_bank.sv
@@ -306,7 +306,10 @@ module lre_node_bank #(
   assign insert0 = !slot0[63];
   assign insert1 = slot0[63] && !slot1[63] && !hit0;
   assign bucket_full = slot0[63] && slot1[63] && !hit0 && !hit1;
-  assign drop = bucket_full && (compare_probe_count == LAST_PROBE);
+  // Once this bank's table is full, a key that meets a full bucket is dropped at
+  // once instead of probing the rest of the bank. The flag joins the probe-count
+  // side, away from the macro's compare path.
+  assign drop = bucket_full && (compare_probe_count == LAST_PROBE || table_full);
 
   // Slot 1 takes the key whenever it is empty behind a filled slot 0, and only
   // its valid bit waits for the compare, to keep the compare's fan-out small.
diff --git a/rtl/part/lre_part_ctrl.sv b/rtl/part/lre_part_ctrl.sv
index 589dc10..0ab87ce 100644
--- a/rtl/part/lre_part_ctrl.sv
+++ b/rtl/part/lre_part_ctrl.sv
@@ -40,7 +40,8 @@ module lre_part_ctrl #(
   localparam logic [2:0] STATUS_TABLE_FULL = 3'd2;
   localparam logic [2:0] STATUS_NO_REFERENCE = 3'd3;
 
-  // A region holds at most 8,192 codes, so its k-mer and build-cycle counts fit these widths
+  // A region holds at most 8,192 codes, so its k-mer count fits. Its build can run past 2^20 cycles, so the
+  // build-cycle count saturates.
   localparam int RETIRE_WIDTH = 16;
   localparam int ELAPSED_WIDTH = 20;
 
@@ -167,7 +168,8 @@ module lre_part_ctrl #(
       if (bank_table_full != '0)
         table_full <= 1'b1;
       retired <= retired + RETIRE_WIDTH'(retire_count);
-      elapsed <= elapsed + ELAPSED_WIDTH'(1);
+      if (elapsed != '1)
+        elapsed <= elapsed + ELAPSED_WIDTH'(1);
       if (bank_retire != '0)
         last_retire <= elapsed;
     end
