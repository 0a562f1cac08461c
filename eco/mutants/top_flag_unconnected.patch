--- a/rtl/elr.sv
+++ b/rtl/elr.sv
@@ -452,7 +452,7 @@
     .cfg_slot_chroma (cfg_slot_chroma),
     .inval_seq       (inval_seq),
     .inval_slot      (inval_slot),
-    .inval_all       (inval_all),
+    .inval_all       (1'b0),
     .inval_done_seq  (inval_done_seq),
     .sweep_busy      (sweep_busy),
     .tp_busy         (tp_busy)
