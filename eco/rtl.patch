diff -ruN a/rtl/elr.sv b/rtl/elr.sv
--- a/rtl/elr.sv
+++ b/rtl/elr.sv
@@ -127,6 +127,7 @@
   logic [5:0]    cfg_denom_chroma;
   logic          inval_seq;
   logic [3:0]    inval_slot;
+  logic          inval_all;
   logic          inval_done_seq;
   logic          read_error_event;
   logic          sweep_busy;
@@ -190,6 +191,7 @@
     .cfg_denom_chroma   (cfg_denom_chroma),
     .inval_seq          (inval_seq),
     .inval_slot         (inval_slot),
+    .inval_all          (inval_all),
     .inval_done_seq     (inval_done_seq),
     .read_error_event   (read_error_event),
     .sweep_busy         (sweep_busy),
@@ -450,6 +452,7 @@
     .cfg_slot_chroma (cfg_slot_chroma),
     .inval_seq       (inval_seq),
     .inval_slot      (inval_slot),
+    .inval_all       (inval_all),
     .inval_done_seq  (inval_done_seq),
     .sweep_busy      (sweep_busy),
     .tp_busy         (tp_busy)
diff -ruN a/rtl/elr_ctrl_regs.sv b/rtl/elr_ctrl_regs.sv
--- a/rtl/elr_ctrl_regs.sv
+++ b/rtl/elr_ctrl_regs.sv
@@ -61,6 +61,7 @@
 
   output logic          inval_seq,
   output logic [3:0]    inval_slot,
+  output logic          inval_all,
   input  logic          inval_done_seq,
   input  logic          read_error_event,
   input  logic          sweep_busy,
@@ -280,12 +281,15 @@
     if (rst_all) begin
       inval_seq <= 1'b0;
       inval_slot <= 4'd0;
+      inval_all <= 1'b0;
     end else if (rst) begin
       inval_seq <= inval_done_seq;
       inval_slot <= 4'd0;
+      inval_all <= 1'b0;
     end else if (global_hit[3] & s_axil_wstrb[0] & ~inval_busy) begin
       inval_seq <= ~inval_seq;
       inval_slot <= s_axil_wdata[3:0];
+      inval_all <= s_axil_wdata[4];
     end
   end
 
diff -ruN a/rtl/elr_miss_sched.sv b/rtl/elr_miss_sched.sv
--- a/rtl/elr_miss_sched.sv
+++ b/rtl/elr_miss_sched.sv
@@ -48,6 +48,7 @@
   output logic [1:0]   land_way,
 
   input  logic [3:0]   inval_slot,
+  input  logic         inval_all,
   output logic         slot_filling,
   output logic         busy
 );
@@ -260,7 +261,7 @@
     for (int entry = 0; entry < 16; entry++) begin
       if (state[entry] != FREE) begin
         busy = 1'b1;
-        if (slot[entry] == inval_slot) begin
+        if (inval_all || slot[entry] == inval_slot) begin
           slot_filling = 1'b1;
         end
       end
diff -ruN a/rtl/elr_ref_cache.sv b/rtl/elr_ref_cache.sv
--- a/rtl/elr_ref_cache.sv
+++ b/rtl/elr_ref_cache.sv
@@ -33,6 +33,7 @@
 
   input  logic         inval_seq,
   input  logic [3:0]   inval_slot,
+  input  logic         inval_all,
   output logic         inval_done_seq,
   output logic         sweep_busy,
   output logic         busy
@@ -266,15 +267,15 @@
   // every allocation. A position shared by all sets often evicted the line just filled.
   assign victim_start = tag_rdata[22:21];
 
-  // the invalidation pass clears the slot's ways
+  // the invalidation pass clears the slot's ways, or every way; a pass over every slot writes each set
   logic [127:0] cleared_word;
   logic         clears;
 
   always_comb begin
     cleared_word = tag_rdata;
-    clears = 1'b0;
+    clears = inval_all;
     for (int way = 0; way < 4; way++) begin
-      if (tag_rdata[32 * way + 20] && tag_rdata[32 * way + 16 +: 4] == inval_slot) begin
+      if (tag_rdata[32 * way + 20] && (inval_all || tag_rdata[32 * way + 16 +: 4] == inval_slot)) begin
         cleared_word[32 * way + 20] = 1'b0;
         clears = 1'b1;
       end
@@ -428,6 +429,7 @@
     .land_set       (land_set),
     .land_way       (land_way),
     .inval_slot     (inval_slot),
+    .inval_all      (inval_all),
     .slot_filling   (slot_filling),
     .busy           (miss_busy)
   );
diff -ruN a/rtl/elr_tp_path.sv b/rtl/elr_tp_path.sv
--- a/rtl/elr_tp_path.sv
+++ b/rtl/elr_tp_path.sv
@@ -43,6 +43,7 @@
 
   input  logic                  inval_seq,
   input  logic [3:0]            inval_slot,
+  input  logic                  inval_all,
   output logic                  inval_done_seq,
   output logic                  sweep_busy,
   output logic                  tp_busy
@@ -160,6 +161,7 @@
     .rbeat_data     (rbeat_data),
     .inval_seq      (inval_seq),
     .inval_slot     (inval_slot),
+    .inval_all      (inval_all),
     .inval_done_seq (inval_done_seq),
     .sweep_busy     (sweep_busy),
     .busy           (cache_busy)
