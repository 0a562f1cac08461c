diff -ruN a/rtl/elr_ctrl_regs.sv b/rtl/elr_ctrl_regs.sv
--- a/rtl/elr_ctrl_regs.sv
+++ b/rtl/elr_ctrl_regs.sv
@@ -71,7 +71,7 @@
   localparam int GLOBAL_WORDS = 16;
   localparam int SLOT_WORDS = 32;
   localparam int BANK_WORDS = 131;
-  localparam logic [31:0] IDENT = 32'h454c5200 | 32'(LANES);
+  localparam logic [31:0] IDENT = 32'h454c5300 | 32'(LANES);
 
   // register map
   function automatic logic [31:0] global_mask(input int word);
