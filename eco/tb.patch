diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -61,7 +61,8 @@
                              run applies; the failing line names the edge
 all control outputs          no unknown value after reset (seen by the four-state simulator)
 ``STATUS``                   ``sweep_busy`` after every core reset and cleared within 1,000
-                             cycles, ``inval_busy`` set while a fill of the slot is held back
+                             cycles, ``inval_busy`` set while a held-back fill of the slot, or
+                             of any slot after a write of ``INVALIDATE`` bit 4, is outstanding
                              (``+inval_hold``), all bits clear at the end of the run
 control reset in a clearing  ``inval_busy`` and ``busy`` read 1 in the last ``clk_ctrl`` cycle
 pass                         before the reset, with no read outstanding and no block in flight,
@@ -142,12 +143,19 @@
                        1,000 cycles, and ``inval_busy`` must read 1 throughout. R beats are
                        held for 200 cycles so that misses gather, and the highest miss table
                        entry not yet tried that has a fill outstanding (AXI ID ``{1, entry}``)
-                       is the one kept back. The run fails unless all 16 entries are tried
+                       is the one kept back. In up to every other round, when fills of two or
+                       more slots are outstanding, ``INVALIDATE`` is written with bit 4 set and
+                       bits 3:0 naming another slot than the held fill's. A write of that
+                       other slot alone follows while the pass waits and must be ignored, and
+                       ``INVALIDATE`` must read 0. The run fails unless all 16 entries are
+                       tried and four rounds clear every slot
 ``+ctrl_reset``        a control reset while blocks run and a read waits on AR. Four blocks
                        (or the case's section 3) are decoded around it and checked by count.
                        An access goes out in the first cycle after it, every register reads
-                       its reset value, and the registers are written again and every slot
-                       invalidated before the later blocks, which are checked in full
+                       its reset value, and the registers are written again. One write of
+                       ``INVALIDATE`` with bit 4 set, and bits 3:0 naming a slot that the
+                       blocks around the reset did not read, then clears every slot before the
+                       later blocks, which are checked in full
 ``+bank_rewrite``      each bank in turn is written with other values while no block names
                        it, then restored before its next block
 ``+rate_check``        every block is sent twice in a row, and with two lanes the copy, whose
@@ -163,7 +171,8 @@
                        and the control reset falls ``+inval_delay`` cycles later (0 to 31,
                        drawn from the seed) for 40 to 103 ``clk_ctrl`` cycles. Software then
                        waits until ``busy`` reads 0, writes the registers again, invalidates
-                       every slot and then the replaced slot, and the whole case follows
+                       every slot with 16 writes, one a slot, and then the replaced slot, and
+                       the whole case follows
 ``+overlap_resets=N``  N power-on resets in the last quarter of the case, each with misses
                        gathered behind held R beats and one read waiting on AR. A core reset
                        starts, and two ``clk_core`` cycles later the control reset. In even
diff -ruN a/tb/elr_tb.sv b/tb/elr_tb.sv
--- a/tb/elr_tb.sv
+++ b/tb/elr_tb.sv
@@ -1748,6 +1748,22 @@
     $display("control reset planned over blocks %0d to %0d", ctrl_first, ctrl_end - 1);
   endtask
 
+  // the lowest slot below 8 that no block from first to end reads with the reset values
+  function automatic int unread_slot(input int first, input int last);
+    logic [15:0] read;
+    read = '0;
+    for (int j = first; j < last; j++) begin
+      if ((desc_mem[j][34] || !desc_mem[j][35]) && !desc_mem[j][36])
+        read[desc_mem[j][43:40]] = 1;
+      if (desc_mem[j][35] && !desc_mem[j][37])
+        read[desc_mem[j][47:44]] = 1;
+    end
+    for (int slot = 0; slot < 8; slot++)
+      if (!read[slot])
+        return slot;
+    return 7;
+  endfunction
+
   initial begin
     logic [31:0] data;
     longint      start;
@@ -1792,16 +1808,17 @@
         fail($sformatf("ID read right after the control reset gives %h", data));
       check_reset_values("after the control reset");
 
-      // software writes the registers again and drops the lines fetched with the reset values
+      // Software writes the registers again and drops the lines fetched with the reset values, with
+      // one write of bit 4. Bits 3:0 name a slot that the blocks around the reset did not read.
       apply_case_registers();
       attr_before = 7'h02;
-      for (int s = 0; s < 16; s++) begin
-        write_reg(AddrInvalidate, 32'(s));
-        wait_status_clear(StatusInvalBusy, 4000, "invalidation after the control reset");
-      end
+      write_reg(AddrInvalidate, 32'h10 | 32'(unread_slot(ctrl_first, ctrl_end)));
+      expect_status(StatusInvalBusy, 1'b1, "after the write of INVALIDATE bit 4");
+      expect_reg(AddrInvalidate, 32'h0, 32'hFFFF_FFFF, "INVALIDATE in the pass over every slot");
+      wait_status_clear(StatusInvalBusy, 4000, "invalidation of every slot after the control reset");
       reset_planes_ok = 0;
       desc_limit = desc_count;
-      $display("registers written again at cycle %0d", cycle);
+      $display("registers written again and every slot invalidated (bits 3:0 %0d) by cycle %0d", unread_slot(ctrl_first, ctrl_end), cycle);
     end
     ctrl_reset_done = 1;
   end
@@ -1932,17 +1949,46 @@
     return found;
   endfunction
 
+  // the slot that the case's blocks read whose picture holds the address, -1 when none or two do
+  function automatic int named_slot_of(input logic [31:0] addr);
+    logic [15:0] named;
+    int          found;
+    named = '0;
+    for (int j = 0; j < desc_count; j++)
+      for (int s = 0; s < 16; s++)
+        if (block_reads_slot(j, s))
+          named[s] = 1;
+    found = -1;
+    for (int s = 0; s < 16; s++)
+      for (int plane = 0; plane < 2; plane++)
+        if (named[s] && planes_meet(slot_plane(s, plane), {addr, addr})) begin
+          if (found >= 0 && found != s)
+            return -1;
+          found = s;
+        end
+    return found;
+  endfunction
+
+  // When fills of two or more slots are outstanding, up to every other round writes bit 4 instead,
+  // with bits 3:0 naming another slot than the held fill's. A write of that other slot alone
+  // follows while the pass waits, and it must be ignored.
   initial begin
     int          id;
     int          slot;
+    int          other;
     int          tested;
     int          attempts;
+    int          all_rounds;
+    int          slots_out;
+    bit          all_round;
     logic [15:0] entries;
+    logic [15:0] slots_seen;
     longint      start;
     logic [31:0] data;
     wait (traffic_on);
     tested = 0;
     attempts = 0;
+    all_rounds = 0;
     entries = '0;
     if (inval_hold) begin
       while (entries != 16'hFFFF && attempts < InvalAttempts && out_block < desc_count) begin
@@ -1952,26 +1998,46 @@
         // misses gather while no beat returns; the highest entry not yet tested is taken
         hold_rvalid = 1;
         core_cycles(InvalGatherCycles);
+        slots_seen = '0;
+        for (int entry = 0; entry < 16; entry++)
+          if (fabric.active[16 + entry] && named_slot_of(fabric.burst_addr[16 + entry]) >= 0)
+            slots_seen[named_slot_of(fabric.burst_addr[16 + entry])] = 1;
+        slots_out = $countones(slots_seen);
+        all_round = slots_out >= 2 && 2 * all_rounds <= tested;
         id = -1;
         slot = -1;
         for (int entry = 0; entry < 16; entry++)
-          if (!entries[entry] && fabric.active[16 + entry] && slot_of(fabric.burst_addr[16 + entry]) >= 0) begin
+          if (!entries[entry] && fabric.active[16 + entry]
+              && (all_round ? named_slot_of(fabric.burst_addr[16 + entry]) : slot_of(fabric.burst_addr[16 + entry])) >= 0) begin
             id = 16 + entry;
-            slot = slot_of(fabric.burst_addr[id]);
+            slot = all_round ? named_slot_of(fabric.burst_addr[id]) : slot_of(fabric.burst_addr[id]);
           end
         if (id < 0) begin
           hold_rvalid = 0;
           continue;
         end
+        other = slot;
+        for (int s = 15; s >= 0; s--)
+          if (slots_seen[s] && s != slot)
+            other = s;
 
         keep_id = id;
         hold_rvalid = 0;
-        write_reg(AddrInvalidate, 32'(slot));
+        if (all_round) begin
+          write_reg(AddrInvalidate, 32'h10 | 32'(other));
+          write_reg(AddrInvalidate, 32'(other));
+          expect_reg(AddrInvalidate, 32'h0, 32'hFFFF_FFFF, "INVALIDATE in the pass over every slot");
+        end else
+          write_reg(AddrInvalidate, 32'(slot));
         start = cycle;
         while (cycle - start < InvalHoldCycles) begin
           read_reg(AddrStatus, data);
           if (!data[StatusInvalBusy]) begin
-            fail($sformatf("inval_busy clear while the fill with ID %0d of slot %0d is outstanding", id, slot));
+            if (all_round)
+              fail($sformatf("inval_busy clear in the pass over every slot (bits 3:0 %0d) with the fill of ID %0d of slot %0d held",
+                             other, id, slot));
+            else
+              fail($sformatf("inval_busy clear while the fill with ID %0d of slot %0d is outstanding", id, slot));
             break;
           end
         end
@@ -1980,11 +2046,20 @@
         wait_status_clear(StatusInvalBusy, 4000, "invalidation after its held fill");
         entries[id - 16] = 1;
         tested++;
-        $display("slot %0d invalidated with the fill of ID %0d held, pass over %0d cycles after it", slot, id, cycle - start);
+        if (all_round) begin
+          all_rounds++;
+          $display("every slot invalidated (bits 3:0 %0d) with the fill of ID %0d of slot %0d held and fills of %0d slots outstanding,",
+                   other, id, slot, slots_out);
+          $display("  pass over %0d cycles after it", cycle - start);
+        end else
+          $display("slot %0d invalidated with the fill of ID %0d held, pass over %0d cycles after it", slot, id, cycle - start);
       end
-      $display("invalidation waited for a held fill on %0d of 16 miss table entries in %0d attempts", tested, attempts);
+      $display("invalidation waited for a held fill on %0d of 16 miss table entries in %0d attempts, %0d of them over every slot", tested,
+               attempts, all_rounds);
       if (tested < 16)
         fail($sformatf("only %0d of 16 miss table entries held a fill to wait for", tested));
+      if (all_rounds < 4)
+        fail($sformatf("only %0d rounds invalidated every slot with fills of two slots outstanding", all_rounds));
     end
     inval_done = 1;
   end
diff -ruN a/tb/unit/elr_ctrl_regs_tb.sv b/tb/unit/elr_ctrl_regs_tb.sv
--- a/tb/unit/elr_ctrl_regs_tb.sv
+++ b/tb/unit/elr_ctrl_regs_tb.sv
@@ -61,6 +61,7 @@
   logic [5:0]    cfg_denom_chroma;
   logic          inval_seq;
   logic [3:0]    inval_slot;
+  logic          inval_all;
   logic          inval_done_seq;
   logic          read_error_event;
   logic          sweep_busy;
@@ -124,6 +125,7 @@
     .cfg_denom_chroma   (cfg_denom_chroma),
     .inval_seq          (inval_seq),
     .inval_slot         (inval_slot),
+    .inval_all          (inval_all),
     .inval_done_seq     (inval_done_seq),
     .read_error_event   (read_error_event),
     .sweep_busy         (sweep_busy),
@@ -356,6 +358,79 @@
     end
   end
 
+  // The invalidation outputs are checked at every falling edge against the bench's own copy,
+  // which changes only on an accepted INVALIDATE write and on either reset.
+  logic expected_seq;
+  logic [3:0] expected_slot;
+  logic expected_all;
+  bit   tracking = 1'b0;
+  int   all_writes = 0;
+  int   ignored_all_writes = 0;
+  int   other_bit4_writes = 0;
+  int   resets_with_all = 0;
+
+  always @(posedge clk) begin
+    if (rst_all) begin
+      if (expected_all === 1'b1) begin
+        resets_with_all++;
+      end
+      tracking = 1'b1;
+      expected_seq = 1'b0;
+      expected_slot = 4'd0;
+      expected_all = 1'b0;
+    end else if (rst) begin
+      if (expected_all === 1'b1) begin
+        resets_with_all++;
+      end
+      expected_seq = inval_done_seq;
+      expected_slot = 4'd0;
+      expected_all = 1'b0;
+    end else if (awready && awvalid && wvalid) begin
+      if (awaddr[11:2] == 10'd3 && wstrb[0]) begin
+        if (expected_seq == inval_done_seq) begin
+          all_writes += int'(wdata[4]);
+          expected_seq = ~expected_seq;
+          expected_slot = wdata[3:0];
+          expected_all = wdata[4];
+        end else begin
+          ignored_all_writes += int'(wdata[4]);
+        end
+      end else if (wdata[4]) begin
+        other_bit4_writes++;
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    if (tracking && (inval_all !== expected_all || inval_seq !== expected_seq || inval_slot !== expected_slot)) begin
+      if (errors < 10) begin
+        $error("inval_all %b seq %b slot %0d, expected %b %b %0d", inval_all, inval_seq, inval_slot, expected_all, expected_seq,
+               expected_slot);
+      end
+      errors++;
+    end
+  end
+
+  task automatic power_on();
+    @(negedge clk);
+    rst_all = 1'b1;
+    rst_port = 1'b1;
+    rst = 1'b1;
+    inval_done_seq = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_all = 1'b0;
+    rst_port = 1'b0;
+    @(negedge clk);
+    rst = 1'b0;
+  endtask
+
+  task automatic expect_inval(input logic all, input logic [3:0] slot, input string what);
+    if (inval_all !== all || inval_slot !== slot) begin
+      $error("%s: inval_all %b slot %0d, expected %b %0d", what, inval_all, inval_slot, all, slot);
+      errors++;
+    end
+  endtask
+
   // scale factors around the ends of 32768 to 43691
   logic [31:0] scales [8] = '{32'h8000_8000, 32'hAAAB_AAAB, 32'h7fff_8000, 32'h8000_AAAC, 32'hAAAC_8000, 32'h8000_7fff, 32'h0001_0001, 32'h9000_A000};
 
@@ -493,6 +568,94 @@
     end
     check_outputs();
 
+    // invalidate every slot: bit 4 sets inval_all, and bits 3:0 are stored beside it
+    write(12'h00c, 32'h0000_001f, 4'h1);
+    expect_inval(1'b1, 4'd15, "all with slot 15");
+    check(12'h004, 32'h4);
+    check(12'h00c, 32'h0);
+
+    // writes while the pass runs complete and change nothing, and inval_busy stays
+    write(12'h00c, 32'h0000_0003, 4'h1);
+    write(12'h00c, 32'h0000_0012, 4'h1);
+    write(12'h00c, 32'hffff_ffe0, 4'hf);
+    expect_inval(1'b1, 4'd15, "writes while busy");
+    check(12'h004, 32'h4);
+    check(12'h00c, 32'h0);
+    inval_done_seq = inval_seq;
+    check(12'h004, 32'h0);
+
+    // bit 4 in a write whose byte 0 is not strobed starts nothing
+    write(12'h00c, 32'h0000_0000, 4'he);
+    expect_inval(1'b1, 4'd15, "byte 0 not strobed");
+    check(12'h004, 32'h0);
+
+    // one slot after all: the flag drops
+    write(12'h00c, 32'h0000_0006, 4'h1);
+    expect_inval(1'b0, 4'd6, "one slot after all");
+    write(12'h00c, 32'h0000_0010, 4'h1);
+    expect_inval(1'b0, 4'd6, "all while one slot is busy");
+    check(12'h004, 32'h4);
+    inval_done_seq = inval_seq;
+    check(12'h004, 32'h0);
+
+    // bit 4 written to other registers, used and unused
+    write(12'h008, 32'h0000_0012, 4'hf);
+    write(12'h004, 32'h0000_0010, 4'hf);
+    write(12'h010, 32'h0010_0010, 4'hf);
+    write(12'h080, 32'h1000_0010, 4'hf);
+    write(12'h40c, 32'h0000_0010, 4'hf);
+    write(12'h030, 32'h0000_0010, 4'hf);
+    write(12'h80c, 32'h0000_0010, 4'hf);
+    write(12'hc0c, 32'h0000_0010, 4'hf);
+    expect_inval(1'b0, 4'd6, "bit 4 in other registers");
+    check(12'h004, 32'h0);
+
+    // an all-slot write while the tag sweep runs is taken, and the core starts it later
+    sweep_busy = 1'b1;
+    write(12'h00c, 32'h0000_0010, 4'h1);
+    expect_inval(1'b1, 4'd0, "all during the sweep");
+    check(12'h004, 32'hc);
+    sweep_busy = 1'b0;
+    check(12'h004, 32'h4);
+    inval_done_seq = inval_seq;
+
+    // a control reset in the pass: slot and flag to 0, and inval_busy clear at once
+    write(12'h00c, 32'h0000_0015, 4'h1);
+    expect_inval(1'b1, 4'd5, "all with slot 5");
+    check(12'h004, 32'h4);
+    reset_pulse();
+    reset_model();
+    expect_inval(1'b0, 4'd0, "control reset in the pass");
+    if (inval_seq !== inval_done_seq) begin
+      $error("control reset left inval_busy set");
+      errors++;
+    end
+    check(12'h004, 32'h0);
+    check(12'h00c, 32'h0);
+    write(12'h00c, 32'h0000_0011, 4'h1);
+    expect_inval(1'b1, 4'd1, "all after the control reset");
+    inval_done_seq = inval_seq;
+    check(12'h004, 32'h0);
+
+    // a power-on reset clears the flag too
+    write(12'h00c, 32'h0000_0018, 4'h1);
+    expect_inval(1'b1, 4'd8, "all before power-on");
+    power_on();
+    reset_model();
+    expect_inval(1'b0, 4'd0, "power-on reset");
+    check(12'h004, 32'h0);
+    for (address = 0; address < 4096; address += 4) begin
+      check_model(address);
+    end
+    check_outputs();
+
+    $display("%0d all-slot writes taken, %0d ignored while busy, %0d other writes with bit 4, %0d resets with the flag set",
+             all_writes, ignored_all_writes, other_bit4_writes, resets_with_all);
+    if (all_writes < 5 || ignored_all_writes < 2 || other_bit4_writes < 100 || resets_with_all < 2) begin
+      $error("the invalidation cases were not all reached");
+      errors++;
+    end
+
     $display("%0d errors", errors);
     if (errors == 0) begin
       $display("PASS");
diff -ruN a/tb/unit/elr_ref_cache_tb.sv b/tb/unit/elr_ref_cache_tb.sv
--- a/tb/unit/elr_ref_cache_tb.sv
+++ b/tb/unit/elr_ref_cache_tb.sv
@@ -38,6 +38,7 @@
   logic [127:0] rbeat_data;
   logic         inval_seq = 1'b0;
   logic [3:0]   inval_slot = 4'd0;
+  logic         inval_all = 1'b0;
   logic         inval_done_seq;
   logic         sweep_busy;
   logic         busy;
@@ -71,6 +72,7 @@
     .rbeat_data     (rbeat_data),
     .inval_seq      (inval_seq),
     .inval_slot     (inval_slot),
+    .inval_all      (inval_all),
     .inval_done_seq (inval_done_seq),
     .sweep_busy     (sweep_busy),
     .busy           (busy)
@@ -108,8 +110,10 @@
   int          burst_length [16];
   int          burst_sent [16];
   int          burst_due [16];
+  int          burst_slot [16];
   bit          slow_rows = 1'b0;
   bit          slow_slot = 1'b0;
+  logic [3:0]  slow_slots = 4'd0;
   int          latency_min = 4;
   int          latency_span = 30;
 
@@ -175,7 +179,8 @@
       if (slow_rows) begin
         burst_due[entry] = cycle + ((int'(fill_addr >> 4) % 32'h0008_0000) / PITCH >= 56 ? 300 : 3);
       end
-      if (slow_slot && int'(fill_addr >> 4) / 32'h0010_0000 == 3) begin
+      burst_slot[entry] = int'(fill_addr >> 4) / 32'h0010_0000;
+      if ((slow_slot && burst_slot[entry] == 3) || slow_slots[burst_slot[entry] % 4]) begin
         burst_due[entry] = cycle + 150 + $urandom_range(0, 50);
       end
     end
@@ -215,6 +220,142 @@
     end
   end
 
+  // Each clearing pass starts only when no read of the slots that it clears is outstanding,
+  // and no lookup is taken while an invalidation is open.
+  int         passes = 0;
+  int         clear_start = 0;
+  int         last_land [4] = '{0, 0, 0, 0};
+  logic [2:0] state_before = 3'd0;
+
+  always @(posedge clk) begin
+    if (rbeat_valid && rbeat_client && !rst) begin
+      last_land[burst_slot[rbeat_entry] % 4] = cycle;
+    end
+    if (look_valid && look_ready && !rst && inval_seq != inval_done_seq) begin
+      $display("ERROR cycle %0d: lookup taken while an invalidation is open", cycle);
+      errors++;
+    end
+  end
+
+  always @(negedge clk) begin
+    #0.15;
+    if (!rst && dut.inval_state == 3'd2 && state_before == 3'd1) begin
+      passes++;
+      clear_start = cycle;
+      for (int entry = 0; entry < 16; entry++) begin
+        if (burst_active[entry] && !burst_stale[entry] && (inval_all || burst_slot[entry] == int'(inval_slot))) begin
+          $display("ERROR cycle %0d: pass over slot %0d (all %b) started with a read of slot %0d outstanding", cycle, inval_slot, inval_all,
+                   burst_slot[entry]);
+          errors++;
+        end
+      end
+    end
+    state_before = dut.inval_state;
+  end
+
+  // valid lines in the tags, of one slot or of every slot
+  function automatic int lines_of(int slot);
+    int count;
+    logic [127:0] word;
+    count = 0;
+    for (int set = 0; set < 256; set++) begin
+      word = dut.u_tags.u_mem.mem[set];
+      for (int way = 0; way < 4; way++) begin
+        if (word[32 * way + 20] && (slot < 0 || int'(word[32 * way + 16 +: 4]) == slot)) begin
+          count++;
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic bit holds(int slot, bit chroma, int row, int line);
+    logic [127:0] word;
+    logic [20:0] tag;
+    word = dut.u_tags.u_mem.mem[{row[3:0], line[3:0]}];
+    tag = {1'b1, 4'(slot), chroma, row[12:4], line[9:4]};
+    for (int way = 0; way < 4; way++) begin
+      if (word[32 * way +: 21] == tag) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic start_pass(bit all, int slot);
+    @(negedge clk);
+    inval_all = all;
+    inval_slot = 4'(slot);
+    inval_seq = ~inval_seq;
+  endtask
+
+  task automatic wait_pass(string what);
+    int waited;
+    waited = 0;
+    while (inval_done_seq != inval_seq && waited < 20000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 20000) begin
+      $display("ERROR: %s never finished", what);
+      errors++;
+    end
+    // the last set's write is still in the tag SRAM's input flops
+    repeat (2) @(negedge clk);
+  endtask
+
+  task automatic wait_taken();
+    while (lookups.size() != 0 || look_valid) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // one line of each of slots 0 to 3 in every set: rows top to top + 15, lines 0 to 15
+  task automatic fill_square(int top);
+    for (int row = top; row < top + 16; row++) begin
+      for (int slot = 0; slot < 4; slot++) begin
+        row_of_lines(slot, 1'b0, row, 0, 16);
+      end
+    end
+    drain();
+  endtask
+
+  // lines of the square that the tags hold, as lookup codes
+  int held_lines[$];
+
+  task automatic note_held(int top, int slot, int first_set);
+    held_lines.delete();
+    for (int row = top; row < top + 16; row++) begin
+      for (int line = 0; line < 16; line++) begin
+        if ((row % 16) * 16 + line >= first_set && holds(slot, 1'b0, row, line)) begin
+          held_lines.push_back((slot << 24) | (row << 10) | line);
+        end
+      end
+    end
+  endtask
+
+  task automatic core_reset();
+    @(posedge clk);
+    #0.05;
+    rst = 1'b1;
+    lookups.delete();
+    expected.delete();
+    look_valid = 1'b0;
+    for (int entry = 0; entry < 16; entry++) begin
+      burst_stale[entry] = burst_active[entry];
+    end
+    repeat (3) @(posedge clk);
+    #0.05;
+    rst = 1'b0;
+  endtask
+
+  task automatic look_up_held();
+    foreach (held_lines[index]) begin
+      lookups.push_back(held_lines[index]);
+    end
+    drain();
+  endtask
+
   // lookups queue here and go out one a cycle as the cache takes them
   always @(negedge clk) begin
     if (look_valid && look_taken) begin
@@ -425,6 +566,307 @@
       errors++;
     end
 
+    // invalidation of every slot (bit 4 of INVALIDATE)
+    begin
+      int           fills_before;
+      int           passes_before;
+      int           kept;
+      int           outstanding [4];
+      int           slots_outstanding;
+      int           count [4];
+      int           waited;
+      int           sweep_end;
+      logic [127:0] tags_before [256];
+      int           order [4] = '{1, 3, 0, 2};
+
+      // misses of four slots outstanding, two of them slow, no more than the reference queue
+      // takes at once; bits 3:0 name a slot with no lines
+      slow_slots = 4'b1010;
+      for (int step = 0; step < 4; step++) begin
+        for (int line = 0; line < 3; line++) begin
+          lookup(order[step], 1'b0, 96 + step, 20 + 2 * line);
+        end
+      end
+      wait_taken();
+      waited = 0;
+      do begin
+        @(negedge clk);
+        waited++;
+        outstanding = '{0, 0, 0, 0};
+        for (int entry = 0; entry < 16; entry++) begin
+          if (burst_active[entry] && !burst_stale[entry]) begin
+            outstanding[burst_slot[entry] % 4]++;
+          end
+        end
+      end while ((outstanding[1] == 0 || outstanding[3] == 0 || outstanding[0] + outstanding[2] == 0) && waited < 100);
+      slots_outstanding = 0;
+      for (int slot = 0; slot < 4; slot++) begin
+        slots_outstanding += int'(outstanding[slot] != 0);
+      end
+      if (slots_outstanding < 2 || outstanding[1] == 0 || outstanding[3] == 0) begin
+        $display("ERROR: reads of only %0d slots outstanding at the write of all", slots_outstanding);
+        errors++;
+      end
+      passes_before = passes;
+      start_pass(1'b1, 5);
+      drain();
+      wait_pass("the pass over every slot with reads outstanding");
+      if (passes != passes_before + 1) begin
+        $display("ERROR: %0d clearing passes seen for one write of all", passes - passes_before);
+        errors++;
+      end
+      if (clear_start <= last_land[1] || clear_start <= last_land[3]) begin
+        $display("ERROR: the pass over every slot started at cycle %0d, before the slow slots' last beats at %0d and %0d", clear_start,
+                 last_land[1], last_land[3]);
+        errors++;
+      end
+      if (lines_of(-1) != 0) begin
+        $display("ERROR: %0d lines still valid after the pass over every slot with reads outstanding", lines_of(-1));
+        errors++;
+      end
+      $display("pass over every slot with reads of %0d slots outstanding: clearing from cycle %0d, last slow beats at %0d and %0d",
+               slots_outstanding, clear_start, last_land[1], last_land[3]);
+      slow_slots = 4'd0;
+      for (int slot = 0; slot < 4; slot++) begin
+        generation[slot]++;
+      end
+      fills_before = fills;
+      for (int step = 0; step < 4; step++) begin
+        for (int line = 0; line < 3; line++) begin
+          lookup(order[step], 1'b0, 96 + step, 20 + 2 * line);
+        end
+      end
+      drain();
+      if (fills == fills_before) begin
+        $display("ERROR: lines looked up after the pass over every slot took no fill");
+        errors++;
+      end
+
+      // every slot holds lines in every set, and bits 3:0 name slot 2
+      fill_square(0);
+      for (int slot = 0; slot < 4; slot++) begin
+        count[slot] = lines_of(slot);
+        if (count[slot] < 64) begin
+          $display("ERROR: slot %0d holds only %0d lines before the pass", slot, count[slot]);
+          errors++;
+        end
+      end
+      start_pass(1'b1, 2);
+      wait_pass("the pass over every slot with slot 2 in bits 3:0");
+      for (int slot = 0; slot < 4; slot++) begin
+        if (lines_of(slot) != 0) begin
+          $display("ERROR: slot %0d keeps %0d of %0d lines after the pass over every slot", slot, lines_of(slot), count[slot]);
+          errors++;
+        end
+      end
+      for (int slot = 0; slot < 4; slot++) begin
+        generation[slot]++;
+      end
+      for (int row = 0; row < 4; row++) begin
+        for (int slot = 0; slot < 4; slot++) begin
+          row_of_lines(slot, 1'b0, row, 0, 16);
+        end
+      end
+      drain();
+
+      // one slot after a pass over every slot: only that slot's lines go
+      fill_square(0);
+      for (int slot = 0; slot < 4; slot++) begin
+        count[slot] = lines_of(slot);
+      end
+      start_pass(1'b0, 2);
+      wait_pass("the pass over slot 2 after all");
+      for (int slot = 0; slot < 4; slot++) begin
+        if (slot == 2 ? lines_of(slot) != 0 : lines_of(slot) != count[slot]) begin
+          $display("ERROR: slot %0d holds %0d lines after the pass over slot 2, %0d before", slot, lines_of(slot), count[slot]);
+          errors++;
+        end
+      end
+      held_lines.delete();
+      for (int slot = 0; slot < 4; slot++) begin
+        if (slot != 2) begin
+          for (int line = 0; line < 16; line++) begin
+            if (holds(slot, 1'b0, 5, line)) begin
+              held_lines.push_back((slot << 24) | (5 << 10) | line);
+            end
+          end
+        end
+      end
+      fills_before = fills;
+      look_up_held();
+      if (fills != fills_before || held_lines.size() < 24) begin
+        $display("ERROR: %0d lines of other slots took %0d fills after the pass over slot 2", held_lines.size(), fills - fills_before);
+        errors++;
+      end
+      generation[2]++;
+      row_of_lines(2, 1'b0, 5, 0, 16);
+      drain();
+
+      // a core reset in the pass over every slot ends it; the pass first waits for slow reads of two slots
+      fill_square(16);
+      slow_slots = 4'b0110;
+      for (int line = 0; line < 8; line++) begin
+        lookup(1 + line % 2, 1'b1, 100, 3 * line);
+      end
+      wait_taken();
+      start_pass(1'b1, 0);
+      waited = 0;
+      while (!(dut.inval_state == 3'd4 && dut.inval_set >= 8'd100) && waited < 20000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (waited >= 20000) begin
+        $display("ERROR: the pass over every slot did not reach set 100");
+        errors++;
+      end
+      core_reset();
+      slow_slots = 4'd0;
+      if (inval_done_seq != inval_seq) begin
+        $display("ERROR: a core reset left the pass over every slot open");
+        errors++;
+      end
+      // the register keeps bit 4 over a core reset
+      while (sweep_busy) begin
+        @(negedge clk);
+      end
+      for (int step = 0; step < 40; step++) begin
+        @(negedge clk);
+        if (dut.inval_state != 3'd0 || inval_done_seq != inval_seq) begin
+          $display("ERROR: a clearing pass runs after the core reset and its sweep");
+          errors++;
+          break;
+        end
+      end
+      if (lines_of(-1) != 0) begin
+        $display("ERROR: %0d lines valid after the sweep", lines_of(-1));
+        errors++;
+      end
+      for (int row = 16; row < 20; row++) begin
+        row_of_lines(row % 4, 1'b0, row, 0, 16);
+      end
+      drain();
+      fills_before = fills;
+      for (int row = 16; row < 20; row++) begin
+        row_of_lines(row % 4, 1'b0, row, 0, 16);
+      end
+      drain();
+      if (fills != fills_before) begin
+        $display("ERROR: lines cached after the core reset in the pass were fetched again");
+        errors++;
+      end
+      inval_all = 1'b0;
+
+      // A control reset in the pass over every slot returns the slot number and the flag to 0,
+      // and the sequence bit to the core's, so the rest of the pass clears slot 0 only.
+      fill_square(32);
+      for (int set = 0; set < 256; set++) begin
+        tags_before[set] = dut.u_tags.u_mem.mem[set];
+      end
+      start_pass(1'b1, 3);
+      waited = 0;
+      while (!(dut.inval_state == 3'd4 && dut.inval_set == 8'd128) && waited < 20000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (waited >= 20000) begin
+        $display("ERROR: the pass over every slot did not reach set 128");
+        errors++;
+      end
+      inval_all = 1'b0;
+      inval_slot = 4'd0;
+      inval_seq = inval_done_seq;
+      waited = 0;
+      while (dut.inval_state != 3'd0 && waited < 20000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (waited >= 20000) begin
+        $display("ERROR: the pass over every slot did not end after the control reset");
+        errors++;
+      end
+      repeat (2) @(negedge clk);
+      kept = 0;
+      for (int set = 0; set < 256; set++) begin
+        logic [127:0] word;
+        word = dut.u_tags.u_mem.mem[set];
+        for (int way = 0; way < 4; way++) begin
+          if (set <= 126 && word[32 * way + 20]) begin
+            $display("ERROR: set %0d way %0d valid, though cleared before the control reset", set, way);
+            errors++;
+          end
+          if (set >= 129) begin
+            logic [31:0] want;
+            want = tags_before[set][32 * way +: 32];
+            if (want[20] && want[19:16] == 4'd0) begin
+              want[20] = 1'b0;
+            end
+            if (word[32 * way +: 21] != want[20:0]) begin
+              $display("ERROR: set %0d way %0d tag %h after the control reset in the pass, expected %h", set, way, word[32 * way +: 21],
+                       want[20:0]);
+              errors++;
+            end
+            kept += int'(want[20]);
+          end
+        end
+      end
+      if (kept < 200) begin
+        $display("ERROR: only %0d lines of slots 1 to 3 lay in the sets after the control reset", kept);
+        errors++;
+      end
+      for (int step = 0; step < 40; step++) begin
+        @(negedge clk);
+        if (dut.inval_state != 3'd0 || inval_done_seq != inval_seq) begin
+          $display("ERROR: a clearing pass runs after the control reset");
+          errors++;
+          break;
+        end
+      end
+      note_held(32, 1, 129);
+      fills_before = fills;
+      look_up_held();
+      if (fills != fills_before || held_lines.size() < 64) begin
+        $display("ERROR: %0d kept lines of slot 1 took %0d fills after the control reset in the pass", held_lines.size(),
+                 fills - fills_before);
+        errors++;
+      end
+      row_of_lines(0, 1'b0, 40, 0, 16);
+      drain();
+      $display("control reset in the pass over every slot at set 128: %0d lines of slots 1 to 3 kept after it", kept);
+
+      // a pass over every slot written in the sweep after a core reset starts when the sweep ends
+      fill_square(48);
+      core_reset();
+      @(negedge clk);
+      if (!sweep_busy) begin
+        $display("ERROR: no sweep after the core reset");
+        errors++;
+      end
+      inval_all = 1'b1;
+      inval_slot = 4'd9;
+      inval_seq = ~inval_seq;
+      passes_before = passes;
+      for (int row = 48; row < 52; row++) begin
+        row_of_lines(row % 4, 1'b0, row, 0, 16);
+      end
+      while (sweep_busy) begin
+        if (dut.inval_state != 3'd0) begin
+          $display("ERROR: the pass over every slot started in the sweep");
+          errors++;
+          break;
+        end
+        @(negedge clk);
+      end
+      sweep_end = cycle;
+      wait_pass("the pass over every slot written in the sweep");
+      if (passes != passes_before + 1 || clear_start < sweep_end) begin
+        $display("ERROR: %0d passes after the write in the sweep, clearing from cycle %0d, sweep ending at %0d", passes - passes_before,
+                 clear_start, sweep_end);
+        errors++;
+      end
+      drain();
+      inval_all = 1'b0;
+    end
+
     // core resets with fills outstanding
     for (int round = 0; round < 4; round++) begin
       latency_min = 20;
diff -ruN a/tb/unit/elr_tp_path_tb.sv b/tb/unit/elr_tp_path_tb.sv
--- a/tb/unit/elr_tp_path_tb.sv
+++ b/tb/unit/elr_tp_path_tb.sv
@@ -48,6 +48,7 @@
   logic [447:0] slot_chroma;
   logic         inval_seq = 1'b0;
   logic [3:0]   inval_slot = 4'd0;
+  logic         inval_all = 1'b0;
   logic         inval_done_seq;
   logic         sweep_busy;
   logic         tp_busy;
@@ -106,6 +107,7 @@
     .cfg_slot_chroma (slot_chroma),
     .inval_seq       (inval_seq),
     .inval_slot      (inval_slot),
+    .inval_all       (inval_all),
     .inval_done_seq  (inval_done_seq),
     .sweep_busy      (sweep_busy),
     .tp_busy         (tp_busy)
