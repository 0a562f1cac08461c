--- a/rtl/elr_ctrl_regs.sv
+++ b/rtl/elr_ctrl_regs.sv
@@ -285,7 +285,6 @@
     end else if (rst) begin
       inval_seq <= inval_done_seq;
       inval_slot <= 4'd0;
-      inval_all <= 1'b0;
     end else if (global_hit[3] & s_axil_wstrb[0] & ~inval_busy) begin
       inval_seq <= ~inval_seq;
       inval_slot <= s_axil_wdata[3:0];
