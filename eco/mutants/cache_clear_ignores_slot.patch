--- a/rtl/elr_ref_cache.sv
+++ b/rtl/elr_ref_cache.sv
@@ -275,7 +275,7 @@
     cleared_word = tag_rdata;
     clears = inval_all;
     for (int way = 0; way < 4; way++) begin
-      if (tag_rdata[32 * way + 20] && (inval_all || tag_rdata[32 * way + 16 +: 4] == inval_slot)) begin
+      if (tag_rdata[32 * way + 20] && (inval_all || 1'b1)) begin
         cleared_word[32 * way + 20] = 1'b0;
         clears = 1'b1;
       end
