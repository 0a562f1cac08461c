--- a/rtl/elr_miss_sched.sv
+++ b/rtl/elr_miss_sched.sv
@@ -261,7 +261,7 @@
     for (int entry = 0; entry < 16; entry++) begin
       if (state[entry] != FREE) begin
         busy = 1'b1;
-        if (inval_all || slot[entry] == inval_slot) begin
+        if (slot[entry] == inval_slot) begin
           slot_filling = 1'b1;
         end
       end
