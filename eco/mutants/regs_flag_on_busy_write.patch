--- a/rtl/elr_ctrl_regs.sv
+++ b/rtl/elr_ctrl_regs.sv
@@ -281,14 +281,19 @@
     if (rst_all) begin
       inval_seq <= 1'b0;
       inval_slot <= 4'd0;
-      inval_all <= 1'b0;
     end else if (rst) begin
       inval_seq <= inval_done_seq;
       inval_slot <= 4'd0;
-      inval_all <= 1'b0;
     end else if (global_hit[3] & s_axil_wstrb[0] & ~inval_busy) begin
       inval_seq <= ~inval_seq;
       inval_slot <= s_axil_wdata[3:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_all | rst) begin
+      inval_all <= 1'b0;
+    end else if (global_hit[3] & s_axil_wstrb[0]) begin
       inval_all <= s_axil_wdata[4];
     end
   end
