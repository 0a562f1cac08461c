`timescale 1ns / 1ps

// walker, row fill, stepper, lanes and output queue, with lines served by the bench in order
module elr_tp_walk_tb #(
  parameter int LANES = 2
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // picture geometry: small, so that vectors reach every edge
  localparam int WIDTH = 40;
  localparam int HEIGHT = 24;
  localparam int PITCH = 6;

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
  logic [447:0] slot_luma;
  logic [447:0] slot_chroma;

  logic         pass_valid;
  logic         pass_ready;
  logic [48:0]  pass_fields;
  logic         queued_valid;
  logic         queued_ready;
  logic [48:0]  queued_fields;
  logic         look_valid;
  logic         look_ready;
  logic [3:0]   look_slot;
  logic         look_chroma;
  logic [12:0]  look_row;
  logic [9:0]   look_line;
  logic [27:0]  look_addr;
  logic         walk_busy;
  logic         line_valid = 1'b0;
  logic         line_ready;
  logic [79:0]  line_data;

  logic         row_valid;
  logic         row_ready;
  logic [239:0] row_main;
  logic [239:0] row_second;
  logic         row_chroma;
  logic [4:0]   row_width;
  logic [3:0]   row_hcode;
  logic [3:0]   row_vcode;
  logic         row_emit;
  logic         row_last;

  logic                step_valid;
  logic                step_pair;
  logic                step_emit;
  logic                step_chroma;
  logic [4:0]          step_column;
  logic [3:0]          step_hcode;
  logic [3:0]          step_vcode;
  logic [2:0]          step_mark;
  logic [80*LANES-1:0] even_taps;
  logic [80*LANES-1:0] odd_taps;
  logic                lane_valid [LANES];
  logic [15:0]         lane_sample [LANES];
  logic [2:0]          lane_mark [LANES];
  logic [16*LANES+2:0] beat_in;
  logic                out_valid;
  logic                out_ready = 1'b0;
  logic [16*LANES+2:0] out_beat;

  elr_tp_walk u_walk (
    .clk             (clk),
    .rst             (rst),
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
    .cfg_el_width    (13'(WIDTH)),
    .cfg_el_height   (13'(HEIGHT)),
    .cfg_el_pitch    (12'(PITCH)),
    .cfg_slot_luma   (slot_luma),
    .cfg_slot_chroma (slot_chroma),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_chroma     (pass_fields[48]),
    .pass_width      (pass_fields[47:43]),
    .pass_rows       (pass_fields[42:36]),
    .pass_prologue   (pass_fields[35:33]),
    .pass_hcode      (pass_fields[32:29]),
    .pass_vcode      (pass_fields[28:25]),
    .pass_lines      (pass_fields[24:22]),
    .pass_first      (pass_fields[21:16]),
    .pass_rotate     (pass_fields[15:13]),
    .pass_left       (pass_fields[12:8]),
    .pass_right      (pass_fields[7:3]),
    .pass_edge       (pass_fields[2:0]),
    .look_valid      (look_valid),
    .look_ready      (look_ready),
    .look_slot       (look_slot),
    .look_chroma     (look_chroma),
    .look_row        (look_row),
    .look_line       (look_line),
    .look_addr       (look_addr),
    .busy            (walk_busy)
  );

  elr_tp_fifo #(
    .WIDTH (49),
    .DEPTH (4)
  ) u_pass_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (pass_valid),
    .push_ready (pass_ready),
    .push_data  (pass_fields),
    .pop_valid  (queued_valid),
    .pop_ready  (queued_ready),
    .pop_data   (queued_fields)
  );

  elr_tp_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_valid    (queued_valid),
    .pass_ready    (queued_ready),
    .pass_chroma   (queued_fields[48]),
    .pass_width    (queued_fields[47:43]),
    .pass_rows     (queued_fields[42:36]),
    .pass_prologue (queued_fields[35:33]),
    .pass_hcode    (queued_fields[32:29]),
    .pass_vcode    (queued_fields[28:25]),
    .pass_lines    (queued_fields[24:22]),
    .pass_first    (queued_fields[21:16]),
    .pass_rotate   (queued_fields[15:13]),
    .pass_left     (queued_fields[12:8]),
    .pass_right    (queued_fields[7:3]),
    .pass_edge     (queued_fields[2:0]),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_main      (row_main),
    .row_second    (row_second),
    .row_chroma    (row_chroma),
    .row_width     (row_width),
    .row_hcode     (row_hcode),
    .row_vcode     (row_vcode),
    .row_emit      (row_emit),
    .row_last      (row_last)
  );

  elr_tp_steps #(
    .LANES   (LANES),
    .CREDITS (8)
  ) u_steps (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_main       (row_main),
    .row_second     (row_second),
    .row_chroma     (row_chroma),
    .row_width      (row_width),
    .row_hcode      (row_hcode),
    .row_vcode      (row_vcode),
    .row_emit       (row_emit),
    .row_last       (row_last),
    .step_valid     (step_valid),
    .step_pair      (step_pair),
    .step_emit      (step_emit),
    .step_chroma    (step_chroma),
    .step_column    (step_column),
    .step_hcode     (step_hcode),
    .step_vcode     (step_vcode),
    .step_mark      (step_mark),
    .step_even_taps (even_taps),
    .step_odd_taps  (odd_taps),
    .credit_return  (out_valid & out_ready),
    .busy           ()
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    elr_interp_lane #(
      .LANES     (LANES),
      .MARK_BITS (3)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .step_valid     (step_valid),
      .step_pair      (step_pair),
      .step_emit      (step_emit),
      .step_chroma    (step_chroma),
      .step_column    (step_column),
      .step_hcode     (step_hcode),
      .step_vcode     (step_vcode),
      .step_even_taps (even_taps[80 * lane +: 80]),
      .step_odd_taps  (odd_taps[80 * lane +: 80]),
      .step_mark      (step_mark),
      .out_valid      (lane_valid[lane]),
      .out_sample     (lane_sample[lane]),
      .out_mark       (lane_mark[lane])
    );
    assign beat_in[16 * lane +: 16] = lane_sample[lane];
  end

  assign beat_in[16 * LANES +: 3] = lane_mark[0];

  elr_tp_fifo #(
    .WIDTH (16 * LANES + 3),
    .DEPTH (8)
  ) u_out_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (lane_valid[0]),
    .push_ready (),
    .push_data  (beat_in),
    .pop_valid  (out_valid),
    .pop_ready  (out_ready),
    .pop_data   (out_beat)
  );

  // picture: luma, Cb and Cr of each slot
  int luma [2][HEIGHT][WIDTH];
  int blue [2][HEIGHT / 2][WIDTH / 2];
  int red [2][HEIGHT / 2][WIDTH / 2];

  int errors = 0;
  int checked = 0;
  int lookups = 0;
  int breakage = 0;

  `include "elr_tp_golden.svh"

  // lines served in order after a random delay
  typedef struct {
    logic [79:0] data;
  } line_t;

  line_t served[$];
  int server_rate = 100;
  int cycle = 0;
  bit open_ports = 1'b0;

  function automatic logic [79:0] line_of(int slot, bit chroma, int row, int line);
    logic [79:0] data;
    data = '0;
    for (int word = 0; word < 8; word++) begin
      int value;
      if (!chroma) begin
        value = (8 * line + word < WIDTH) ? luma[slot][row][8 * line + word] : 0;
      end else if (4 * line + word / 2 < WIDTH / 2) begin
        value = (word % 2 == 0) ? blue[slot][row][4 * line + word / 2] : red[slot][row][4 * line + word / 2];
      end else begin
        value = 0;
      end
      data[10 * word +: 10] = 10'(value);
    end
    return data;
  endfunction

  always @(negedge clk) begin
    if (line_valid && line_ready_seen) begin
      line_valid = 1'b0;
    end
    if (!line_valid && served.size() != 0 && $urandom_range(0, 99) < server_rate) begin
      line_t line;
      line = served.pop_front();
      line_valid = 1'b1;
      line_data = line.data;
    end
    cycle++;
    look_ready = ($urandom_range(0, 99) < 80 || open_ports) && served.size() < 16;
    out_ready = $urandom_range(0, 99) < 70 || open_ports;
    #0.1;
    line_ready_seen = line_ready;
    if (look_valid && look_ready) begin
      int slot;
      int expected_addr;
      line_t line;
      slot = int'(look_slot);
      expected_addr = (look_chroma ? 32'h0100_0000 : 32'h0200_0000) + slot * 32'h10_0000
                      + int'(look_row) * PITCH + int'(look_line);
      if (int'(look_addr) != expected_addr) begin
        $display("ERROR: lookup address %h, expected %h", look_addr, expected_addr);
        errors++;
      end
      if (int'(look_row) >= (look_chroma ? HEIGHT / 2 : HEIGHT)
          || (look_chroma ? 4 * int'(look_line) >= WIDTH / 2 : 8 * int'(look_line) >= WIDTH)) begin
        $display("ERROR: lookup outside the plane, row %0d line %0d", look_row, look_line);
        errors++;
      end
      line.data = line_of(slot, look_chroma, int'(look_row), int'(look_line));
      if (breakage == 1 && lookups == 500) begin
        line.data[5] = ~line.data[5];
      end
      served.push_back(line);
      lookups++;
    end
    if (out_valid && out_ready) begin
      check_beat(48'(out_beat[16 * LANES - 1:0]), int'(out_beat[16 * LANES +: 2]), out_beat[16 * LANES + 2]);
    end
  end

  logic line_ready_seen = 1'b0;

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
    #0.1;
    while (!cmd_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      breakage = 1;
    end
    for (int slot = 0; slot < 2; slot++) begin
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
    end
    for (int slot = 0; slot < 16; slot++) begin
      slot_luma[28 * slot +: 28] = 28'(32'h0200_0000 + slot * 32'h10_0000);
      slot_chroma[28 * slot +: 28] = 28'(32'h0100_0000 + slot * 32'h10_0000);
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // every phase inside the picture, then vectors past every edge
    for (int x_frac = 0; x_frac < 4; x_frac++) begin
      for (int y_frac = 0; y_frac < 4; y_frac++) begin
        send_pass(0, 1'b0, 8, 4, 16, 4, 16 + x_frac, 12 + y_frac);
      end
    end
    for (int frac = 0; frac < 8; frac++) begin
      send_pass(1, 1'b1, 4, 2, 8, 2, 8 + frac, 8 + 7 - frac);
    end
    for (int pass = 0; pass < 150; pass++) begin
      bit chroma;
      int w;
      int h;
      int x;
      int y;
      chroma = 1'($urandom_range(0, 1));
      w = 2 * $urandom_range(1, 8);
      h = $urandom_range(1, 6);
      x = 2 * $urandom_range(0, ((chroma ? WIDTH / 2 : WIDTH) - w) / 2);
      y = $urandom_range(0, (chroma ? HEIGHT / 2 : HEIGHT) - h);
      send_pass($urandom_range(0, 1), chroma, x, y, w, h,
                $urandom_range(0, 1) ? $urandom_range(0, 400) - 200 : $urandom_range(0, 32) - 16,
                $urandom_range(0, 1) ? $urandom_range(0, 300) - 150 : $urandom_range(0, 32) - 16);
    end
    while (expected.size() != 0 && cycle < 200000) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    // sustained rate of 8x8 luma and 4x4 chroma passes with every port open
    server_rate = 100;
    open_ports = 1'b1;
    for (int component = 0; component < 2; component++) begin
      int start;
      int lookups_before;
      int beats;
      int rows_before;
      int rows_after;
      int bound;
      start = cycle;
      lookups_before = lookups;
      for (int pass = 0; pass < 20; pass++) begin
        send_pass(0, component == 1, 8, 4, component == 1 ? 4 : 8, component == 1 ? 4 : 8, 7, 7);
      end
      while (expected.size() != 0) begin
        @(negedge clk);
      end
      $display("%s passes: %0d cycles and %0d lookups for 20", component == 1 ? "chroma 4x4" : "luma 8x8",
               cycle - start, lookups - lookups_before);
      // each row costs its three lines or its steps, whichever is more
      beats = (component == 1) ? ((LANES == 1) ? 8 : 4) : (8 + LANES - 1) / LANES;
      rows_before = (component == 1) ? 3 : 7;
      rows_after = (component == 1) ? 4 : 8;
      bound = 20 * (rows_before * ((beats + 1) / 2 > 3 ? (beats + 1) / 2 : 3) + rows_after * (beats > 3 ? beats : 3)) + 60;
      if (cycle - start > bound) begin
        $display("ERROR: passes slower than a line or a step a cycle on each row");
        errors++;
      end
    end
    open_ports = 1'b0;

    if (expected.size() != 0) begin
      $display("ERROR: %0d beats missing", expected.size());
      errors++;
    end
    if (checked < 2000) begin
      $display("ERROR: only %0d samples checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS elr_tp_walk_tb LANES=%0d: %0d samples, %0d lookups", LANES, checked, lookups);
    end else begin
      $display("FAIL elr_tp_walk_tb LANES=%0d: %0d errors", LANES, errors);
      $error("elr_tp_walk_tb failed");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL elr_tp_walk_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
