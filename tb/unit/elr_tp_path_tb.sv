`timescale 1ns / 1ps

// temporal path and fabric port against an out-of-order AXI memory
module elr_tp_path_tb #(
  parameter int LANES = 2
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_all = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // small pictures, so that vectors reach every edge and sets collide
  localparam int WIDTH = 72;
  localparam int HEIGHT = 40;
  localparam int PITCH = 10;
  localparam int SLOTS = 3;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_comp;
  logic [11:0]  cmd_x;
  logic [11:0]  cmd_y;
  logic [4:0]   cmd_w;
  logic [6:0]   cmd_h;
  logic [15:0]  cmd_mv_x;
  logic [15:0]  cmd_mv_y;
  logic [3:0]   cmd_slot;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [16*LANES-1:0] out_sample;
  logic [1:0]   out_count;
  logic         out_last;
  logic         fill_valid;
  logic         fill_ready;
  logic [31:0]  fill_addr;
  logic [3:0]   fill_len;
  logic [3:0]   fill_entry;
  logic         rbeat_valid;
  logic         rbeat_client;
  logic [3:0]   rbeat_entry;
  logic [3:0]   rbeat_index;
  logic         rbeat_last;
  logic [127:0] rbeat_data;
  logic [447:0] slot_luma;
  logic [447:0] slot_chroma;
  logic         inval_seq = 1'b0;
  logic [3:0]   inval_slot = 4'd0;
  logic         inval_all = 1'b0;
  logic         inval_done_seq;
  logic         sweep_busy;
  logic         tp_busy;

  logic [31:0]  m_axi_araddr;
  logic [4:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata;
  logic [4:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic         read_error_event;

  elr_tp_path #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tp_cmd_valid    (cmd_valid),
    .tp_cmd_ready    (cmd_ready),
    .tp_cmd_comp     (cmd_comp),
    .tp_cmd_x        (cmd_x),
    .tp_cmd_y        (cmd_y),
    .tp_cmd_w        (cmd_w),
    .tp_cmd_h        (cmd_h),
    .tp_cmd_mv_x     (cmd_mv_x),
    .tp_cmd_mv_y     (cmd_mv_y),
    .tp_cmd_slot     (cmd_slot),
    .tp_out_valid    (out_valid),
    .tp_out_ready    (out_ready),
    .tp_out_sample   (out_sample),
    .tp_out_count    (out_count),
    .tp_out_last     (out_last),
    .fill_req_valid  (fill_valid),
    .fill_req_ready  (fill_ready),
    .fill_req_addr   (fill_addr),
    .fill_req_len    (fill_len),
    .fill_req_entry  (fill_entry),
    .rbeat_valid     (rbeat_valid),
    .rbeat_client    (rbeat_client),
    .rbeat_entry     (rbeat_entry),
    .rbeat_index     (rbeat_index),
    .rbeat_last      (rbeat_last),
    .rbeat_data      (rbeat_data),
    .cfg_el_width    (13'(WIDTH)),
    .cfg_el_height   (13'(HEIGHT)),
    .cfg_el_pitch    (12'(PITCH)),
    .cfg_slot_luma   (slot_luma),
    .cfg_slot_chroma (slot_chroma),
    .inval_seq       (inval_seq),
    .inval_slot      (inval_slot),
    .inval_all       (inval_all),
    .inval_done_seq  (inval_done_seq),
    .sweep_busy      (sweep_busy),
    .tp_busy         (tp_busy)
  );

  elr_fabric_port u_port (
    .clk              (clk),
    .rst              (rst),
    .rst_all          (rst_all),
    .rst_early        (rst_all),
    .scan_en          (scan_en),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arid       (m_axi_arid),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .base_req_valid   (1'b0),
    .base_req_ready   (),
    .base_req_addr    (32'd0),
    .base_req_len     (4'd0),
    .base_req_entry   (4'd0),
    .fill_req_valid   (fill_valid),
    .fill_req_ready   (fill_ready),
    .fill_req_addr    (fill_addr),
    .fill_req_len     (fill_len),
    .fill_req_entry   (fill_entry),
    .rbeat_valid      (rbeat_valid),
    .rbeat_client     (rbeat_client),
    .rbeat_entry      (rbeat_entry),
    .rbeat_index      (rbeat_index),
    .rbeat_last       (rbeat_last),
    .rbeat_data       (rbeat_data),
    .cfg_axi_cache    (4'd2),
    .cfg_axi_prot     (3'd0),
    .read_error_event (read_error_event)
  );

  // pictures of each slot
  int luma [SLOTS][HEIGHT][WIDTH];
  int blue [SLOTS][HEIGHT / 2][WIDTH / 2];
  int red [SLOTS][HEIGHT / 2][WIDTH / 2];

  function automatic int luma_base(int slot);
    return 32'h2000_0000 + slot * 32'h0010_0000;
  endfunction

  function automatic int chroma_base(int slot);
    return 32'h2800_0000 + slot * 32'h0010_0000;
  endfunction

  int errors = 0;
  int checked = 0;
  int reads = 0;
  int breakage = 0;
  int cycle = 0;

  task automatic new_picture(int slot);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        luma[slot][y][x] = $urandom_range(0, 1023);
      end
    end
    for (int y = 0; y < HEIGHT / 2; y++) begin
      for (int x = 0; x < WIDTH / 2; x++) begin
        blue[slot][y][x] = $urandom_range(0, 1023);
        red[slot][y][x] = $urandom_range(0, 1023);
      end
    end
  endtask

  // a 16-byte beat of memory; reads outside the planes are errors
  function automatic logic [127:0] memory_beat(logic [31:0] address);
    logic [127:0] data;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int plane = 0; plane < 2; plane++) begin
        int base;
        int rows;
        base = plane == 0 ? luma_base(slot) : chroma_base(slot);
        rows = plane == 0 ? HEIGHT : HEIGHT / 2;
        if (int'(address) >= base && int'(address) < base + rows * PITCH * 16) begin
          int offset;
          int row;
          int line;
          offset = int'(address) - base;
          row = offset / (PITCH * 16);
          line = (offset % (PITCH * 16)) / 16;
          if (line * 8 >= WIDTH) begin
            $display("ERROR: read beyond the picture width at %h", address);
            errors++;
          end
          for (int word = 0; word < 8; word++) begin
            int value;
            if (plane == 0) begin
              value = (8 * line + word < WIDTH) ? luma[slot][row][8 * line + word] : 0;
            end else begin
              value = (4 * line + word / 2 < WIDTH / 2)
                      ? ((word % 2 == 0) ? blue[slot][row][4 * line + word / 2] : red[slot][row][4 * line + word / 2]) : 0;
            end
            data[16 * word +: 16] = {6'($urandom), 10'(value)};
          end
          return data;
        end
      end
    end
    $display("ERROR: read outside the planes at %h", address);
    errors++;
    return '0;
  endfunction

  `include "elr_tp_golden.svh"

  // AXI memory: bursts return after a random delay, interleaved across IDs
  logic         burst_active [32];
  logic [31:0]  burst_addr [32];
  int           burst_left [32];
  int           burst_beat [32];
  int           burst_due [32];
  int           latency_min = 4;
  int           latency_span = 40;
  int           arready_rate = 70;
  int           rvalid_rate = 80;
  logic         r_taken = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (m_axi_rvalid && r_taken) begin
      m_axi_rvalid = 1'b0;
    end
    if (!m_axi_rvalid && $urandom_range(0, 99) < rvalid_rate) begin
      int start;
      start = $urandom_range(0, 31);
      for (int step = 0; step < 32; step++) begin
        int id;
        id = (start + step) % 32;
        if (burst_active[id] && burst_due[id] <= cycle && !m_axi_rvalid) begin
          m_axi_rvalid = 1'b1;
          m_axi_rid = 5'(id);
          m_axi_rdata = memory_beat(burst_addr[id] + 32'(burst_beat[id]) * 32'd16);
          m_axi_rlast = burst_left[id] == 0;
          if (breakage == 1 && reads == 40) begin
            m_axi_rdata[0] = ~m_axi_rdata[0];
          end
        end
      end
    end
    m_axi_arready = !rst_all && !hold_arready && $urandom_range(0, 99) < arready_rate;
    out_ready = $urandom_range(0, 99) < out_rate;
    #0.1;
    r_taken = m_axi_rvalid & m_axi_rready;
    if (r_taken) begin
      int id;
      id = int'(m_axi_rid);
      if (burst_left[id] == 0) begin
        burst_active[id] = 1'b0;
      end else begin
        burst_left[id]--;
        burst_beat[id]++;
      end
    end
    if (m_axi_arvalid && m_axi_arready) begin
      int id;
      id = int'(m_axi_arid);
      reads++;
      if (burst_active[id]) begin
        $display("ERROR: ID %0d reused while outstanding", id);
        errors++;
      end
      if ({1'b0, m_axi_araddr[11:4]} + {1'b0, m_axi_arlen} > 9'd255) begin
        $display("ERROR: burst at %h crosses 4 KB", m_axi_araddr);
        errors++;
      end
      burst_active[id] = 1'b1;
      burst_addr[id] = m_axi_araddr;
      burst_left[id] = int'(m_axi_arlen);
      burst_beat[id] = 0;
      burst_due[id] = cycle + latency_min + $urandom_range(0, latency_span);
    end
    check_output();
  end

  int out_rate = 70;
  bit hold_arready = 1'b0;

  task automatic check_output();
    if (out_valid && out_ready && !rst) begin
      check_beat(48'(out_sample), int'(out_count), out_last);
    end
  endtask

  task automatic send_pass(int slot, bit chroma, int x, int y, int w, int h, int mv_x, int mv_y);
    expect_pass(slot, chroma, x, y, w, h, mv_x, mv_y);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_comp = chroma ? 2'd1 : 2'd0;
    cmd_x = 12'(x);
    cmd_y = 12'(y);
    cmd_w = 5'(w);
    cmd_h = 7'(h);
    cmd_mv_x = 16'(mv_x);
    cmd_mv_y = 16'(mv_y);
    cmd_slot = 4'(slot);
    #0.2;
    while (!cmd_ready) begin
      @(negedge clk);
      #0.2;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic random_pass(int slot_count);
    bit chroma;
    int w;
    int h;
    int x;
    int y;
    chroma = 1'($urandom_range(0, 1));
    w = 2 * $urandom_range(1, 8);
    h = $urandom_range(1, 8);
    x = 2 * $urandom_range(0, ((chroma ? WIDTH / 2 : WIDTH) - w) / 2);
    y = $urandom_range(0, (chroma ? HEIGHT / 2 : HEIGHT) - h);
    send_pass($urandom_range(0, slot_count - 1), chroma, x, y, w, h,
              $urandom_range(0, 1) ? $urandom_range(0, 400) - 200 : $urandom_range(0, 64) - 32,
              $urandom_range(0, 1) ? $urandom_range(0, 300) - 150 : $urandom_range(0, 64) - 32);
  endtask

  function automatic int pass_bound(bit chroma);
    int beats;
    int pair_steps;
    beats = chroma ? ((LANES == 1) ? 8 : 4) : (8 + LANES - 1) / LANES;
    pair_steps = (beats + 1) / 2;
    return (chroma ? 3 : 7) * (pair_steps > 3 ? pair_steps : 3) + (chroma ? 4 : 8) * (beats > 3 ? beats : 3);
  endfunction

  task automatic drain();
    int idle;
    idle = 0;
    while (expected.size() != 0 && idle < 20000) begin
      @(negedge clk);
      idle++;
    end
  endtask

  // the fabric holds arready low across the reset, so that a read waits presented on AR
  task automatic reset_core(bit all);
    hold_arready = 1'b1;
    repeat (4) @(negedge clk);
    @(posedge clk);
    #0.05;
    rst = 1'b1;
    rst_all = all;
    expected.delete();
    repeat (5) @(posedge clk);
    #0.05;
    rst = 1'b0;
    rst_all = 1'b0;
    fork
      begin
        repeat (3) @(negedge clk);
        hold_arready = 1'b0;
      end
    join_none
  endtask

  // a pass in the first cycle that lookups are open after the sweep
  task automatic pass_after_sweep();
    @(negedge clk);
    #0.2;
    while (sweep_busy) begin
      @(negedge clk);
      #0.2;
    end
    send_pass(0, 1'b0, 8, 8, 8, 8, 5, 7);
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      breakage = 1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      new_picture(slot);
    end
    for (int slot = 0; slot < 16; slot++) begin
      slot_luma[28 * slot +: 28] = 28'(luma_base(slot % SLOTS) >> 4);
      slot_chroma[28 * slot +: 28] = 28'(chroma_base(slot % SLOTS) >> 4);
    end
    for (int id = 0; id < 32; id++) begin
      burst_active[id] = 1'b0;
    end
    repeat (4) @(posedge clk);
    #0.05;
    rst = 1'b0;
    rst_all = 1'b0;
    @(negedge clk);
    #0.2;
    if (!sweep_busy) begin
      $display("ERROR: no tag sweep after the reset");
      errors++;
    end

    // six lines of one set while the fills are slow: the fifth and sixth find every way pending
    latency_min = 60;
    latency_span = 40;
    for (int round = 0; round < 2; round++) begin
      for (int chroma = 0; chroma < 2; chroma++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          send_pass(slot, chroma == 1, 0, 0, 2, 1, 0, 0);
        end
      end
    end
    drain();

    // A set whose four ways are all pending stalls a lookup, and two lookups of another
    // set queue behind it: one hits, and the next misses in the cycle after, so its
    // victim must leave the line just hit alone while the stalled fill is slow.
    for (int round = 0; round < 8; round++) begin
      int warm;
      int stalled;
      warm = 2 * round;
      stalled = 2 * round + 1;
      latency_min = 4;
      latency_span = 4;
      for (int slot = 0; slot < SLOTS; slot++) begin
        send_pass(slot, 1'b0, 0, warm, 2, 1, 0, 0);
      end
      send_pass(0, 1'b1, 0, warm, 2, 1, 0, 0);
      drain();
      latency_min = 100;
      latency_span = 250;
      for (int slot = 0; slot < SLOTS; slot++) begin
        send_pass(slot, 1'b0, 0, stalled, 2, 1, 0, 0);
      end
      send_pass(0, 1'b1, 0, stalled, 2, 1, 0, 0);
      send_pass(1, 1'b1, 0, stalled, 2, 1, 0, 0);
      send_pass(round % SLOTS, 1'b0, 0, warm, 2, 1, 0, 0);
      send_pass(1, 1'b1, 0, warm, 2, 1, 0, 0);
      drain();
    end

    // one column of lines in three slots and both planes: six lines to a set
    latency_min = 30;
    latency_span = 70;
    for (int pass = 0; pass < 150; pass++) begin
      bit chroma;
      int h;
      chroma = 1'($urandom_range(0, 1));
      h = $urandom_range(1, 8);
      send_pass($urandom_range(0, SLOTS - 1), chroma, 0, $urandom_range(0, (chroma ? HEIGHT / 2 : HEIGHT) - h),
                2 * $urandom_range(1, chroma ? 2 : 4), h, 0, $urandom_range(0, 64) - 32);
    end
    drain();
    latency_min = 4;
    latency_span = 40;

    // phases of both planes, then random passes over every edge
    for (int x_frac = 0; x_frac < 4; x_frac++) begin
      for (int y_frac = 0; y_frac < 4; y_frac++) begin
        send_pass(0, 1'b0, 16, 8, 16, 8, 16 + x_frac, 12 + y_frac);
      end
    end
    for (int frac = 0; frac < 8; frac++) begin
      send_pass(1, 1'b1, 4, 2, 8, 4, 8 + frac, 8 + 7 - frac);
    end
    for (int pass = 0; pass < 150; pass++) begin
      random_pass(SLOTS);
    end
    drain();

    // a new picture in slot 1, then its invalidation
    new_picture(1);
    @(negedge clk);
    inval_slot = 4'd1;
    inval_seq = ~inval_seq;
    for (int pass = 0; pass < 60; pass++) begin
      random_pass(SLOTS);
    end
    drain();
    if (inval_done_seq != inval_seq) begin
      $display("ERROR: invalidation never finished");
      errors++;
    end

    // core resets in mid-traffic, with reads outstanding
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          for (int pass = 0; pass < 30; pass++) begin
            random_pass(SLOTS);
          end
        end
        begin
          repeat ($urandom_range(50, 400)) @(negedge clk);
        end
      join_any
      disable fork;
      cmd_valid = 1'b0;
      reset_core(1'b0);
      // a pass in the first cycle after the reset, whose lookups wait for the sweep
      send_pass(1, 1'b1, 2, 2, 6, 3, 9, 3);
      pass_after_sweep();
      for (int pass = 0; pass < 30; pass++) begin
        random_pass(SLOTS);
      end
      drain();
    end

    // sustained rate with every port open: a spread of blocks that partly miss, then one block over and over
    latency_min = 16;
    latency_span = 32;
    out_rate = 100;
    arready_rate = 100;
    rvalid_rate = 100;
    for (int round = 0; round < 2; round++) begin
      int start;
      int reads_before;
      start = cycle;
      reads_before = reads;
      for (int pass = 0; pass < 16; pass++) begin
        int x;
        int y;
        x = (round == 0) ? 8 * (pass % 4) : 8;
        y = (round == 0) ? 8 * (pass / 4) : 8;
        send_pass(2, 1'b0, x, y, 8, 8, 6, 10);
        send_pass(2, 1'b1, x / 2, y / 2, 4, 4, 6, 10);
      end
      drain();
      $display("%s: 16 luma 8x8 and 16 chroma 4x4 passes in %0d cycles with %0d reads",
               round == 0 ? "spread" : "repeated", cycle - start, reads - reads_before);
      // with every line hitting, each row costs its three lines or its steps, whichever is more
      if (round == 1 && cycle - start > 16 * (pass_bound(1'b0) + pass_bound(1'b1)) + 200) begin
        $display("ERROR: repeated passes slower than their rows allow");
        errors++;
      end
    end

    if (expected.size() != 0) begin
      $display("ERROR: %0d beats missing", expected.size());
      errors++;
    end
    if (checked < 5000) begin
      $display("ERROR: only %0d samples checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS elr_tp_path_tb LANES=%0d: %0d samples, %0d reads", LANES, checked, reads);
    end else begin
      $display("FAIL elr_tp_path_tb LANES=%0d: %0d errors", LANES, errors);
      $error("elr_tp_path_tb failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL elr_tp_path_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
