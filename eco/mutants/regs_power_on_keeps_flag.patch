--- a/rtl/elr_ctrl_regs.sv
+++ b/rtl/elr_ctrl_regs.sv
@@ -281,7 +281,6 @@
     if (rst_all) begin
       inval_seq <= 1'b0;
       inval_slot <= 4'd0;
-      inval_all <= 1'b0;
     end else if (rst) begin
       inval_seq <= inval_done_seq;
       inval_slot <= 4'd0;
