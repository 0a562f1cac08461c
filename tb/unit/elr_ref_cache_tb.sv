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
  bit          slow_rows = 1'b0;
  bit          slow_slot = 1'b0;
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
      if (slow_slot && int'(fill_addr >> 4) / 32'h0010_0000 == 3) begin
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
