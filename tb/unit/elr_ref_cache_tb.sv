`timescale 1ns / 1ps

// reference cache with lookups driven directly and fills answered at the fabric port's side
module elr_ref_cache_tb #(
  parameter int REFS = 16
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // lines of a row are adjacent in memory; rows are 13 lines apart, so bursts meet 4 KB ends
  localparam int PITCH = 13;
  localparam int ROWS = 64;

  logic         look_valid = 1'b0;
  logic         look_ready;
  logic [3:0]   look_slot;
  logic         look_chroma;
  logic [12:0]  look_row;
  logic [9:0]   look_line;
  logic [27:0]  look_addr;
  logic         line_valid;
  logic         line_ready = 1'b0;
  logic [79:0]  line_data;
  logic         fill_valid;
  logic         fill_ready = 1'b0;
  logic [31:0]  fill_addr;
  logic [3:0]   fill_len;
  logic [3:0]   fill_entry;
  logic         rbeat_valid = 1'b0;
  logic         rbeat_client = 1'b1;
  logic [3:0]   rbeat_entry;
  logic [3:0]   rbeat_index;
  logic         rbeat_last;
  logic [127:0] rbeat_data;
  logic         inval_seq = 1'b0;
  logic [3:0]   inval_slot = 4'd0;
  logic         inval_all = 1'b0;
  logic         inval_done_seq;
  logic         sweep_busy;
  logic         busy;

  elr_ref_cache #(
    .REFS (REFS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .look_valid     (look_valid),
    .look_ready     (look_ready),
    .look_slot      (look_slot),
    .look_chroma    (look_chroma),
    .look_row       (look_row),
    .look_line      (look_line),
    .look_addr      (look_addr),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_data      (line_data),
    .fill_req_valid (fill_valid),
    .fill_req_ready (fill_ready),
    .fill_req_addr  (fill_addr),
    .fill_req_len   (fill_len),
    .fill_req_entry (fill_entry),
    .rbeat_valid    (rbeat_valid),
    .rbeat_client   (rbeat_client),
    .rbeat_entry    (rbeat_entry),
    .rbeat_index    (rbeat_index),
    .rbeat_last     (rbeat_last),
    .rbeat_data     (rbeat_data),
    .inval_seq      (inval_seq),
    .inval_slot     (inval_slot),
    .inval_all      (inval_all),
    .inval_done_seq (inval_done_seq),
    .sweep_busy     (sweep_busy),
    .busy           (busy)
  );

  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int fills = 0;
  int beats_sent = 0;
  int breakage = 0;
  int generation [4] = '{0, 0, 0, 0};

  function automatic int address_of(int slot, bit chroma, int row, int line);
    return 32'h0010_0000 * slot + (chroma ? 32'h0008_0000 : 0) + PITCH * row + line;
  endfunction

  // eight samples of a line, from its address and its slot's current picture
  function automatic logic [79:0] samples_of(int address);
    logic [79:0] data;
    int slot;
    slot = address / 32'h0010_0000;
    for (int sample = 0; sample < 8; sample++) begin
      logic [31:0] mixed;
      mixed = 32'(address * 8 + sample + generation[slot] * 32'h0100_0000) * 32'd2654435761;
      data[10 * sample +: 10] = mixed[31:22];
    end
    return data;
  endfunction

  // fabric side: one burst at most per entry, beats in order within it, entries interleaved
  logic        burst_active [16];
  logic        burst_stale [16];
  int          burst_addr [16];
  int          burst_length [16];
  int          burst_sent [16];
  int          burst_due [16];
  int          burst_slot [16];
  bit          slow_rows = 1'b0;
  bit          slow_slot = 1'b0;
  logic [3:0]  slow_slots = 4'd0;
  int          latency_min = 4;
  int          latency_span = 30;

  // lookups in order, with the data each must return
  logic [79:0] expected[$];
  int          lookups[$];

  always @(negedge clk) begin
    cycle++;
    // the port takes no request in a reset, and holds one whose ID still has beats of a
    // read from before a reset
    fill_ready = $urandom_range(0, 99) < 80 && !(burst_active[fill_entry] && burst_stale[fill_entry]) && !rst;
    line_ready = $urandom_range(0, 99) < 80;
    rbeat_valid = 1'b0;
    begin
      int start;
      start = $urandom_range(0, 15);
      for (int step = 0; step < 16; step++) begin
        int entry;
        entry = (start + step) % 16;
        if (!rbeat_valid && burst_active[entry] && burst_due[entry] <= cycle) begin
          logic [127:0] beat;
          beat = '0;
          for (int sample = 0; sample < 8; sample++) begin
            beat[16 * sample +: 16] = {6'($urandom), samples_of(burst_addr[entry] + burst_sent[entry])[10 * sample +: 10]};
          end
          beats_sent++;
          if (breakage == 1 && beats_sent == 100) begin
            beat[0] = ~beat[0];
          end
          rbeat_entry = 4'(entry);
          rbeat_index = 4'(burst_sent[entry]);
          rbeat_last = burst_sent[entry] == burst_length[entry];
          rbeat_data = beat;
          // the port drops beats of reads that a core reset left behind
          rbeat_valid = !burst_stale[entry];
          burst_sent[entry]++;
          if (burst_sent[entry] > burst_length[entry]) begin
            burst_active[entry] = 1'b0;
          end
        end
      end
    end
    #0.1;
    if (fill_valid && fill_ready) begin
      int entry;
      entry = int'(fill_entry);
      fills++;
      if (burst_active[entry]) begin
        $display("ERROR cycle %0d: entry %0d requested while its burst is outstanding", cycle, entry);
        errors++;
      end
      if (int'(fill_addr[11:4]) + int'(fill_len) > 255 || fill_addr[3:0] != 4'd0 || fill_len > 4'd3) begin
        $display("ERROR cycle %0d: fill at %h of %0d beats", cycle, fill_addr, fill_len + 1);
        errors++;
      end
      burst_active[entry] = 1'b1;
      burst_stale[entry] = 1'b0;
      burst_addr[entry] = int'(fill_addr >> 4);
      burst_length[entry] = int'(fill_len);
      burst_sent[entry] = 0;
      burst_due[entry] = cycle + latency_min + $urandom_range(0, latency_span);
      if (slow_rows) begin
        burst_due[entry] = cycle + ((int'(fill_addr >> 4) % 32'h0008_0000) / PITCH >= 56 ? 300 : 3);
      end
      burst_slot[entry] = int'(fill_addr >> 4) / 32'h0010_0000;
      if ((slow_slot && burst_slot[entry] == 3) || slow_slots[burst_slot[entry] % 4]) begin
        burst_due[entry] = cycle + 150 + $urandom_range(0, 50);
      end
    end
    if (look_valid && look_ready) begin
      expected.push_back(samples_of(int'(look_addr)));
    end
    if (line_valid && line_ready && !rst) begin
      logic [79:0] want;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: line with none expected", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        checked++;
        if (line_data != want) begin
          $display("ERROR cycle %0d: line %h, expected %h", cycle, line_data, want);
          errors++;
        end
      end
    end
  end

  // a beat may only land in a way whose tag names a line
  int last_slow_beat = 0;

  always @(posedge clk) begin
    if (dut.land_valid && !rst) begin
      logic [127:0] word;
      word = dut.u_tags.u_mem.mem[dut.land_set];
      if (!word[32 * dut.land_way + 20]) begin
        $display("ERROR cycle %0d: beat lands in set %0d way %0d without its tag", cycle, dut.land_set, dut.land_way);
        errors++;
      end
      if (slow_slot && dut.u_miss.slot[dut.rbeat_entry] == 4'd3) begin
        last_slow_beat = cycle;
      end
    end
  end

  // Each clearing pass starts only when no read of the slots that it clears is outstanding,
  // and no lookup is taken while an invalidation is open.
  int         passes = 0;
  int         clear_start = 0;
  int         last_land [4] = '{0, 0, 0, 0};
  logic [2:0] state_before = 3'd0;

  always @(posedge clk) begin
    if (rbeat_valid && rbeat_client && !rst) begin
      last_land[burst_slot[rbeat_entry] % 4] = cycle;
    end
    if (look_valid && look_ready && !rst && inval_seq != inval_done_seq) begin
      $display("ERROR cycle %0d: lookup taken while an invalidation is open", cycle);
      errors++;
    end
  end

  always @(negedge clk) begin
    #0.15;
    if (!rst && dut.inval_state == 3'd2 && state_before == 3'd1) begin
      passes++;
      clear_start = cycle;
      for (int entry = 0; entry < 16; entry++) begin
        if (burst_active[entry] && !burst_stale[entry] && (inval_all || burst_slot[entry] == int'(inval_slot))) begin
          $display("ERROR cycle %0d: pass over slot %0d (all %b) started with a read of slot %0d outstanding", cycle, inval_slot, inval_all,
                   burst_slot[entry]);
          errors++;
        end
      end
    end
    state_before = dut.inval_state;
  end

  // valid lines in the tags, of one slot or of every slot
  function automatic int lines_of(int slot);
    int count;
    logic [127:0] word;
    count = 0;
    for (int set = 0; set < 256; set++) begin
      word = dut.u_tags.u_mem.mem[set];
      for (int way = 0; way < 4; way++) begin
        if (word[32 * way + 20] && (slot < 0 || int'(word[32 * way + 16 +: 4]) == slot)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit holds(int slot, bit chroma, int row, int line);
    logic [127:0] word;
    logic [20:0] tag;
    word = dut.u_tags.u_mem.mem[{row[3:0], line[3:0]}];
    tag = {1'b1, 4'(slot), chroma, row[12:4], line[9:4]};
    for (int way = 0; way < 4; way++) begin
      if (word[32 * way +: 21] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic start_pass(bit all, int slot);
    @(negedge clk);
    inval_all = all;
    inval_slot = 4'(slot);
    inval_seq = ~inval_seq;
  endtask

  task automatic wait_pass(string what);
    int waited;
    waited = 0;
    while (inval_done_seq != inval_seq && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      $display("ERROR: %s never finished", what);
      errors++;
    end
    // the last set's write is still in the tag SRAM's input flops
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_taken();
    while (lookups.size() != 0 || look_valid) begin
      @(negedge clk);
    end
  endtask

  // one line of each of slots 0 to 3 in every set: rows top to top + 15, lines 0 to 15
  task automatic fill_square(int top);
    for (int row = top; row < top + 16; row++) begin
      for (int slot = 0; slot < 4; slot++) begin
        row_of_lines(slot, 1'b0, row, 0, 16);
      end
    end
    drain();
  endtask

  // lines of the square that the tags hold, as lookup codes
  int held_lines[$];

  task automatic note_held(int top, int slot, int first_set);
    held_lines.delete();
    for (int row = top; row < top + 16; row++) begin
      for (int line = 0; line < 16; line++) begin
        if ((row % 16) * 16 + line >= first_set && holds(slot, 1'b0, row, line)) begin
          held_lines.push_back((slot << 24) | (row << 10) | line);
        end
      end
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #0.05;
    rst = 1'b1;
    lookups.delete();
    expected.delete();
    look_valid = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      burst_stale[entry] = burst_active[entry];
    end
    repeat (3) @(posedge clk);
    #0.05;
    rst = 1'b0;
  endtask

  task automatic look_up_held();
    foreach (held_lines[index]) begin
      lookups.push_back(held_lines[index]);
    end
    drain();
  endtask

  // lookups queue here and go out one a cycle as the cache takes them
  always @(negedge clk) begin
    if (look_valid && look_taken) begin
      look_valid = 1'b0;
    end
    if (!look_valid && lookups.size() != 0 && !rst) begin
      int code;
      code = lookups.pop_front();
      look_slot = 4'(code >> 24);
      look_chroma = code[23];
      look_row = 13'((code >> 10) & 32'h1fff);
      look_line = 10'(code & 32'h3ff);
      look_addr = 28'(address_of(int'(look_slot), look_chroma, int'(look_row), int'(look_line)));
      look_valid = 1'b1;
    end
    #0.2;
    look_taken = look_valid & look_ready;
  end

  logic look_taken = 1'b0;

  task automatic lookup(int slot, bit chroma, int row, int line);
    lookups.push_back((slot << 24) | (int'(chroma) << 23) | (row << 10) | line);
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while ((lookups.size() != 0 || expected.size() != 0 || look_valid) && idle < 20000) begin
      @(negedge clk);
      idle++;
    end
    if (idle >= 20000) begin
      $display("ERROR: lookups never drained");
      errors++;
    end
  endtask

  // a row of a pass: its lines in order
  task automatic row_of_lines(int slot, bit chroma, int row, int first, int count);
    for (int line = first; line < first + count; line++) begin
      lookup(slot, chroma, row, line);
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      breakage = 1;
    end
    for (int entry = 0; entry < 16; entry++) begin
      burst_active[entry] = 1'b0;
      burst_stale[entry] = 1'b0;
    end
    repeat (3) @(posedge clk);
    #0.05;
    rst = 1'b0;
    @(negedge clk);
    #0.2;
    if (!sweep_busy || look_ready) begin
      $display("ERROR: lookups open before the sweep");
      errors++;
    end
    while (sweep_busy) begin
      @(negedge clk);
    end

    // rows of passes over a small area of four slots and both planes
    for (int pass = 0; pass < 200; pass++) begin
      int slot;
      bit chroma;
      int top;
      int first;
      slot = $urandom_range(0, 3);
      chroma = 1'($urandom_range(0, 1));
      top = $urandom_range(0, ROWS - 16);
      first = $urandom_range(0, 9);
      for (int row = top; row < top + $urandom_range(1, 15); row++) begin
        row_of_lines(slot, chroma, row, first, $urandom_range(1, 4));
      end
    end
    drain();

    // A hit and a miss of one full set follow each other, behind a slow fill that holds
    // the hit line's read back: the miss, whose fill is quick, must pick another way.
    slow_rows = 1'b1;
    for (int round = 0; round < 16; round++) begin
      int warm;
      warm = 2 * round;
      for (int slot = 0; slot < 4; slot++) begin
        lookup(slot, 1'b0, warm, 0);
      end
      drain();
      lookup(round % 4, 1'b1, 56 + round % 8, 15);
      lookup((round + 1) % 4, 1'b0, warm, 0);
      lookup((round + 2) % 4, 1'b0, warm, 0);
      lookup(round % 4, 1'b1, warm, 0);
      drain();
    end
    slow_rows = 1'b0;
    latency_min = 4;
    latency_span = 30;

    // single lines scattered over many rows, with slow fills, so that every miss table
    // entry is taken while more lookups are decided
    latency_min = 120;
    latency_span = 80;
    for (int index = 0; index < 150; index++) begin
      lookup($urandom_range(0, 3), 1'($urandom_range(0, 1)), $urandom_range(0, 47), 2 * $urandom_range(0, 5));
    end
    drain();
    latency_min = 4;
    latency_span = 30;

    // the cases that the protocol's model checking found
    begin
      int fills_before;
      int pass_start;

      // one missing line looked up on consecutive cycles: one fill, both get the line
      fills_before = fills;
      lookup(1, 1'b1, 60, 14);
      lookup(1, 1'b1, 60, 14);
      drain();
      if (fills - fills_before != 1) begin
        $display("ERROR: a line looked up twice took %0d fills", fills - fills_before);
        errors++;
      end

      // two missing lines of one set on consecutive cycles, into empty ways and then into
      // valid ways free to evict; each line then hits
      for (int round = 0; round < 2; round++) begin
        int row;
        row = 61 + round;
        if (round == 1) begin
          for (int slot = 0; slot < 4; slot++) begin
            lookup(slot, 1'b0, row, 13);
          end
          drain();
        end
        fills_before = fills;
        lookup(round, 1'b1, row, 13);
        lookup(round + 1, 1'b1, row, 13);
        drain();
        if (fills - fills_before != 2) begin
          $display("ERROR: two lines of one set took %0d fills", fills - fills_before);
          errors++;
        end
        fills_before = fills;
        lookup(round, 1'b1, row, 13);
        lookup(round + 1, 1'b1, row, 13);
        drain();
        if (fills != fills_before) begin
          $display("ERROR: a line of the pair was lost from its set");
          errors++;
        end
      end

      // INVALIDATE while the slot misses, with its beats held back: the pass waits for them
      slow_slot = 1'b1;
      for (int line = 0; line < 6; line++) begin
        lookup(3, 1'b0, 50 + line, 12 + line % 2);
      end
      while (lookups.size() != 0 || look_valid) begin
        @(negedge clk);
      end
      inval_slot = 4'd3;
      inval_seq = ~inval_seq;
      while (dut.inval_state != 3'd2) begin
        @(negedge clk);
      end
      pass_start = cycle;
      drain();
      while (inval_done_seq != inval_seq) begin
        @(negedge clk);
      end
      if (pass_start <= last_slow_beat) begin
        $display("ERROR: the invalidation pass started at cycle %0d before the slot's last beat at %0d", pass_start, last_slow_beat);
        errors++;
      end
      slow_slot = 1'b0;

      // lines 255 to 257 of a row: the burst ends at the 4 KB page
      fills_before = fills;
      for (int line = 255; line < 258; line++) begin
        lookup(0, 1'b0, 0, line);
      end
      drain();
      if (fills - fills_before != 2) begin
        $display("ERROR: lines across a page end took %0d fills", fills - fills_before);
        errors++;
      end
    end

    // slot 2 gets another picture and is invalidated while lookups run
    for (int pass = 0; pass < 20; pass++) begin
      row_of_lines(2, 1'($urandom_range(0, 1)), $urandom_range(0, ROWS - 1), $urandom_range(0, 9), 3);
    end
    drain();
    generation[2]++;
    inval_slot = 4'd2;
    inval_seq = ~inval_seq;
    for (int pass = 0; pass < 60; pass++) begin
      row_of_lines($urandom_range(0, 3), 1'($urandom_range(0, 1)), $urandom_range(0, ROWS - 1), $urandom_range(0, 9), 3);
    end
    drain();
    if (inval_done_seq != inval_seq) begin
      $display("ERROR: invalidation never finished");
      errors++;
    end

    // invalidation of every slot (bit 4 of INVALIDATE)
    begin
      int           fills_before;
      int           passes_before;
      int           kept;
      int           outstanding [4];
      int           slots_outstanding;
      int           count [4];
      int           waited;
      int           sweep_end;
      logic [127:0] tags_before [256];
      int           order [4] = '{1, 3, 0, 2};

      // misses of four slots outstanding, two of them slow, no more than the reference queue
      // takes at once; bits 3:0 name a slot with no lines
      slow_slots = 4'b1010;
      for (int step = 0; step < 4; step++) begin
        for (int line = 0; line < 3; line++) begin
          lookup(order[step], 1'b0, 96 + step, 20 + 2 * line);
        end
      end
      wait_taken();
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        outstanding = '{0, 0, 0, 0};
        for (int entry = 0; entry < 16; entry++) begin
          if (burst_active[entry] && !burst_stale[entry]) begin
            outstanding[burst_slot[entry] % 4]++;
          end
        end
      end while ((outstanding[1] == 0 || outstanding[3] == 0 || outstanding[0] + outstanding[2] == 0) && waited < 100);
      slots_outstanding = 0;
      for (int slot = 0; slot < 4; slot++) begin
        slots_outstanding += int'(outstanding[slot] != 0);
      end
      if (slots_outstanding < 2 || outstanding[1] == 0 || outstanding[3] == 0) begin
        $display("ERROR: reads of only %0d slots outstanding at the write of all", slots_outstanding);
        errors++;
      end
      passes_before = passes;
      start_pass(1'b1, 5);
      drain();
      wait_pass("the pass over every slot with reads outstanding");
      if (passes != passes_before + 1) begin
        $display("ERROR: %0d clearing passes seen for one write of all", passes - passes_before);
        errors++;
      end
      if (clear_start <= last_land[1] || clear_start <= last_land[3]) begin
        $display("ERROR: the pass over every slot started at cycle %0d, before the slow slots' last beats at %0d and %0d", clear_start,
                 last_land[1], last_land[3]);
        errors++;
      end
      if (lines_of(-1) != 0) begin
        $display("ERROR: %0d lines still valid after the pass over every slot with reads outstanding", lines_of(-1));
        errors++;
      end
      $display("pass over every slot with reads of %0d slots outstanding: clearing from cycle %0d, last slow beats at %0d and %0d",
               slots_outstanding, clear_start, last_land[1], last_land[3]);
      slow_slots = 4'd0;
      for (int slot = 0; slot < 4; slot++) begin
        generation[slot]++;
      end
      fills_before = fills;
      for (int step = 0; step < 4; step++) begin
        for (int line = 0; line < 3; line++) begin
          lookup(order[step], 1'b0, 96 + step, 20 + 2 * line);
        end
      end
      drain();
      if (fills == fills_before) begin
        $display("ERROR: lines looked up after the pass over every slot took no fill");
        errors++;
      end

      // every slot holds lines in every set, and bits 3:0 name slot 2
      fill_square(0);
      for (int slot = 0; slot < 4; slot++) begin
        count[slot] = lines_of(slot);
        if (count[slot] < 64) begin
          $display("ERROR: slot %0d holds only %0d lines before the pass", slot, count[slot]);
          errors++;
        end
      end
      start_pass(1'b1, 2);
      wait_pass("the pass over every slot with slot 2 in bits 3:0");
      for (int slot = 0; slot < 4; slot++) begin
        if (lines_of(slot) != 0) begin
          $display("ERROR: slot %0d keeps %0d of %0d lines after the pass over every slot", slot, lines_of(slot), count[slot]);
          errors++;
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        generation[slot]++;
      end
      for (int row = 0; row < 4; row++) begin
        for (int slot = 0; slot < 4; slot++) begin
          row_of_lines(slot, 1'b0, row, 0, 16);
        end
      end
      drain();

      // one slot after a pass over every slot: only that slot's lines go
      fill_square(0);
      for (int slot = 0; slot < 4; slot++) begin
        count[slot] = lines_of(slot);
      end
      start_pass(1'b0, 2);
      wait_pass("the pass over slot 2 after all");
      for (int slot = 0; slot < 4; slot++) begin
        if (slot == 2 ? lines_of(slot) != 0 : lines_of(slot) != count[slot]) begin
          $display("ERROR: slot %0d holds %0d lines after the pass over slot 2, %0d before", slot, lines_of(slot), count[slot]);
          errors++;
        end
      end
      held_lines.delete();
      for (int slot = 0; slot < 4; slot++) begin
        if (slot != 2) begin
          for (int line = 0; line < 16; line++) begin
            if (holds(slot, 1'b0, 5, line)) begin
              held_lines.push_back((slot << 24) | (5 << 10) | line);
            end
          end
        end
      end
      fills_before = fills;
      look_up_held();
      if (fills != fills_before || held_lines.size() < 24) begin
        $display("ERROR: %0d lines of other slots took %0d fills after the pass over slot 2", held_lines.size(), fills - fills_before);
        errors++;
      end
      generation[2]++;
      row_of_lines(2, 1'b0, 5, 0, 16);
      drain();

      // a core reset in the pass over every slot ends it; the pass first waits for slow reads of two slots
      fill_square(16);
      slow_slots = 4'b0110;
      for (int line = 0; line < 8; line++) begin
        lookup(1 + line % 2, 1'b1, 100, 3 * line);
      end
      wait_taken();
      start_pass(1'b1, 0);
      waited = 0;
      while (!(dut.inval_state == 3'd4 && dut.inval_set >= 8'd100) && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 20000) begin
        $display("ERROR: the pass over every slot did not reach set 100");
        errors++;
      end
      core_reset();
      slow_slots = 4'd0;
      if (inval_done_seq != inval_seq) begin
        $display("ERROR: a core reset left the pass over every slot open");
        errors++;
      end
      // the register keeps bit 4 over a core reset
      while (sweep_busy) begin
        @(negedge clk);
      end
      for (int step = 0; step < 40; step++) begin
        @(negedge clk);
        if (dut.inval_state != 3'd0 || inval_done_seq != inval_seq) begin
          $display("ERROR: a clearing pass runs after the core reset and its sweep");
          errors++;
          break;
        end
      end
      if (lines_of(-1) != 0) begin
        $display("ERROR: %0d lines valid after the sweep", lines_of(-1));
        errors++;
      end
      for (int row = 16; row < 20; row++) begin
        row_of_lines(row % 4, 1'b0, row, 0, 16);
      end
      drain();
      fills_before = fills;
      for (int row = 16; row < 20; row++) begin
        row_of_lines(row % 4, 1'b0, row, 0, 16);
      end
      drain();
      if (fills != fills_before) begin
        $display("ERROR: lines cached after the core reset in the pass were fetched again");
        errors++;
      end
      inval_all = 1'b0;

      // A control reset in the pass over every slot returns the slot number and the flag to 0,
      // and the sequence bit to the core's, so the rest of the pass clears slot 0 only.
      fill_square(32);
      for (int set = 0; set < 256; set++) begin
        tags_before[set] = dut.u_tags.u_mem.mem[set];
      end
      start_pass(1'b1, 3);
      waited = 0;
      while (!(dut.inval_state == 3'd4 && dut.inval_set == 8'd128) && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 20000) begin
        $display("ERROR: the pass over every slot did not reach set 128");
        errors++;
      end
      inval_all = 1'b0;
      inval_slot = 4'd0;
      inval_seq = inval_done_seq;
      waited = 0;
      while (dut.inval_state != 3'd0 && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 20000) begin
        $display("ERROR: the pass over every slot did not end after the control reset");
        errors++;
      end
      repeat (2) @(negedge clk);
      kept = 0;
      for (int set = 0; set < 256; set++) begin
        logic [127:0] word;
        word = dut.u_tags.u_mem.mem[set];
        for (int way = 0; way < 4; way++) begin
          if (set <= 126 && word[32 * way + 20]) begin
            $display("ERROR: set %0d way %0d valid, though cleared before the control reset", set, way);
            errors++;
          end
          if (set >= 129) begin
            logic [31:0] want;
            want = tags_before[set][32 * way +: 32];
            if (want[20] && want[19:16] == 4'd0) begin
              want[20] = 1'b0;
            end
            if (word[32 * way +: 21] != want[20:0]) begin
              $display("ERROR: set %0d way %0d tag %h after the control reset in the pass, expected %h", set, way, word[32 * way +: 21],
                       want[20:0]);
              errors++;
            end
            kept += int'(want[20]);
          end
        end
      end
      if (kept < 200) begin
        $display("ERROR: only %0d lines of slots 1 to 3 lay in the sets after the control reset", kept);
        errors++;
      end
      for (int step = 0; step < 40; step++) begin
        @(negedge clk);
        if (dut.inval_state != 3'd0 || inval_done_seq != inval_seq) begin
          $display("ERROR: a clearing pass runs after the control reset");
          errors++;
          break;
        end
      end
      note_held(32, 1, 129);
      fills_before = fills;
      look_up_held();
      if (fills != fills_before || held_lines.size() < 64) begin
        $display("ERROR: %0d kept lines of slot 1 took %0d fills after the control reset in the pass", held_lines.size(),
                 fills - fills_before);
        errors++;
      end
      row_of_lines(0, 1'b0, 40, 0, 16);
      drain();
      $display("control reset in the pass over every slot at set 128: %0d lines of slots 1 to 3 kept after it", kept);

      // a pass over every slot written in the sweep after a core reset starts when the sweep ends
      fill_square(48);
      core_reset();
      @(negedge clk);
      if (!sweep_busy) begin
        $display("ERROR: no sweep after the core reset");
        errors++;
      end
      inval_all = 1'b1;
      inval_slot = 4'd9;
      inval_seq = ~inval_seq;
      passes_before = passes;
      for (int row = 48; row < 52; row++) begin
        row_of_lines(row % 4, 1'b0, row, 0, 16);
      end
      while (sweep_busy) begin
        if (dut.inval_state != 3'd0) begin
          $display("ERROR: the pass over every slot started in the sweep");
          errors++;
          break;
        end
        @(negedge clk);
      end
      sweep_end = cycle;
      wait_pass("the pass over every slot written in the sweep");
      if (passes != passes_before + 1 || clear_start < sweep_end) begin
        $display("ERROR: %0d passes after the write in the sweep, clearing from cycle %0d, sweep ending at %0d", passes - passes_before,
                 clear_start, sweep_end);
        errors++;
      end
      drain();
      inval_all = 1'b0;
    end

    // core resets with fills outstanding
    for (int round = 0; round < 4; round++) begin
      latency_min = 20;
      latency_span = 60;
      for (int pass = 0; pass < 30; pass++) begin
        row_of_lines($urandom_range(0, 3), 1'($urandom_range(0, 1)), $urandom_range(0, ROWS - 1), $urandom_range(0, 9), 4);
      end
      repeat ($urandom_range(20, 200)) @(negedge clk);
      @(posedge clk);
      #0.05;
      rst = 1'b1;
      lookups.delete();
      expected.delete();
      look_valid = 1'b0;
      for (int entry = 0; entry < 16; entry++) begin
        burst_stale[entry] = burst_active[entry];
      end
      repeat (3) @(posedge clk);
      #0.05;
      rst = 1'b0;
      if (inval_done_seq != inval_seq) begin
        $display("ERROR: a core reset left an invalidation open");
        errors++;
      end
      for (int pass = 0; pass < 30; pass++) begin
        row_of_lines($urandom_range(0, 3), 1'($urandom_range(0, 1)), $urandom_range(0, ROWS - 1), $urandom_range(0, 9), 4);
      end
      drain();
    end

    if (checked < 3000) begin
      $display("ERROR: only %0d lines checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS elr_ref_cache_tb REFS=%0d: %0d lines, %0d fills", REFS, checked, fills);
    end else begin
      $display("FAIL elr_ref_cache_tb REFS=%0d: %0d errors", REFS, errors);
      $error("elr_ref_cache_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL elr_ref_cache_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
