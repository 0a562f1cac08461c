diff -ruN a/rtl/elr_ctrl_regs.sv b/rtl/elr_ctrl_regs.sv
--- a/rtl/elr_ctrl_regs.sv
+++ b/rtl/elr_ctrl_regs.sv
@@ -289,7 +289,7 @@
     end else if (global_hit[3] & s_axil_wstrb[0] & ~inval_busy) begin
       inval_seq <= ~inval_seq;
       inval_slot <= s_axil_wdata[3:0];
-      inval_all <= s_axil_wdata[4];
+      inval_all <= 1'b0;
     end
   end
 
