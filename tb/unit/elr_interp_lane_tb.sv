`timescale 1ns / 1ps

module elr_interp_lane_tb #(
  parameter int LANES = 2
);

  localparam int COLUMNS = (16 + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic        step_valid = 1'b0;
  logic        step_pair;
  logic        step_emit;
  logic        step_chroma;
  logic [4:0]  step_column;
  logic [3:0]  step_hcode;
  logic [3:0]  step_vcode;
  logic [79:0] even_taps [LANES];
  logic [79:0] odd_taps [LANES];
  logic [7:0]  step_mark;
  logic        out_valid [LANES];
  logic [15:0] out_sample [LANES];
  logic [7:0]  out_mark [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    elr_interp_lane #(
      .LANES     (LANES),
      .MARK_BITS (8)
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
      .step_even_taps (even_taps[lane]),
      .step_odd_taps  (odd_taps[lane]),
      .step_mark      (step_mark),
      .out_valid      (out_valid[lane]),
      .out_sample     (out_sample[lane]),
      .out_mark       (out_mark[lane])
    );
  end

  // filters as the plan's arithmetic section lists them
  int luma_filter [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };
  int chroma_filter [8][4] = '{
    '{0, 64, 0, 0},
    '{-2, 58, 10, -2},
    '{-4, 54, 16, -2},
    '{-6, 46, 28, -4},
    '{-4, 36, 36, -4},
    '{-4, 28, 46, -6},
    '{-2, 16, 54, -4},
    '{-2, 10, 58, -2}
  };

  // reference blocks of luma or Cb and Cr: row q is yInt - 3 + q, column b is xInt - 3 + b
  int reference [2][80][40];
  int errors = 0;
  int checked = 0;
  int breakage = 0;

  // expected beats, in the order the lanes give them
  typedef struct {
    int value [3];
    bit used [3];
    int mark;
  } beat_t;

  beat_t expected[$];

  function automatic int golden(int component, int r, int c, bit chroma, int x_frac, int y_frac);
    int sum;
    int h;
    if (!chroma) begin
      if (x_frac == 0 && y_frac == 0) begin
        return reference[component][r + 3][c + 3] << 4;
      end
      if (y_frac == 0) begin
        sum = 0;
        for (int k = 0; k < 8; k++) sum += luma_filter[x_frac][k] * reference[component][r + 3][c + k];
        return sum >>> 2;
      end
      if (x_frac == 0) begin
        sum = 0;
        for (int k = 0; k < 8; k++) sum += luma_filter[y_frac][k] * reference[component][r + k][c + 3];
        return sum >>> 2;
      end
      sum = 0;
      for (int n = 0; n < 8; n++) begin
        h = 0;
        for (int k = 0; k < 8; k++) h += luma_filter[x_frac][k] * reference[component][r + n][c + k];
        sum += luma_filter[y_frac][n] * (h >>> 2);
      end
      return sum >>> 6;
    end
    if (x_frac == 0 && y_frac == 0) begin
      return reference[component][r + 3][c + 3] << 4;
    end
    if (y_frac == 0) begin
      sum = 0;
      for (int k = 0; k < 4; k++) sum += chroma_filter[x_frac][k] * reference[component][r + 3][c + k + 2];
      return sum >>> 2;
    end
    if (x_frac == 0) begin
      sum = 0;
      for (int k = 0; k < 4; k++) sum += chroma_filter[y_frac][k] * reference[component][r + k + 2][c + 3];
      return sum >>> 2;
    end
    sum = 0;
    for (int n = 0; n < 4; n++) begin
      h = 0;
      for (int k = 0; k < 4; k++) h += chroma_filter[x_frac][k] * reference[component][r + n + 2][c + k + 2];
      sum += chroma_filter[y_frac][n] * (h >>> 2);
    end
    return sum >>> 6;
  endfunction

  function automatic logic [79:0] window(int component, int q, int b);
    logic [79:0] taps;
    for (int t = 0; t < 8; t++) begin
      taps[10 * t +: 10] = (b + t < 40) ? 10'(reference[component][q][b + t]) : 10'd0;
    end
    return taps;
  endfunction

  // the sample that a lane gives in beat m of a row: chroma rows give Cb(x),
  // Cb(x + 1), Cr(x), Cr(x + 1) for each pair of columns, at most two a beat
  function automatic void place(bit chroma, int m, int lane, output int component, output int column, output bit used);
    int lanes;
    int position;
    lanes = (chroma && LANES > 2) ? 2 : LANES;
    component = 0;
    column = m * LANES + lane;
    used = 1'b1;
    if (chroma) begin
      position = m * lanes + lane;
      component = (position / 2) % 2;
      column = 2 * (position / 4) + position % 2;
      used = lane < lanes;
    end
  endfunction

  int mark_count = 0;

  task automatic step(bit chroma, bit pair, bit emit, int m, int q, int hcode, int vcode, int gap_percent);
    while ($urandom_range(0, 99) < gap_percent) begin
      step_valid = 1'b0;
      @(negedge clk);
    end
    step_valid = 1'b1;
    step_pair = pair;
    step_emit = emit;
    step_chroma = chroma;
    step_column = 5'(m);
    step_hcode = 4'(hcode);
    step_vcode = 4'(vcode);
    step_mark = 8'(mark_count);
    for (int lane = 0; lane < LANES; lane++) begin
      int component;
      int column;
      bit used;
      place(chroma, m - m % 2, lane, component, column, used);
      even_taps[lane] = window(component, q, column);
      place(chroma, m - m % 2 + 1, lane, component, column, used);
      odd_taps[lane] = window(component, q, column);
      if (breakage == 1 && mark_count == 290) begin
        even_taps[lane] = even_taps[lane] ^ {8{10'h020}};
        odd_taps[lane] = odd_taps[lane] ^ {8{10'h020}};
      end
    end
    mark_count++;
    @(negedge clk);
    step_valid = 1'b0;
  endtask

  task automatic run_pass(int width, int height, bit chroma, int x_frac, int y_frac, int gap_percent);
    int first;
    int prologue;
    int beats;
    int hcode;
    int vcode;
    for (int component = 0; component < 2; component++) begin
      for (int q = 0; q < 80; q++) begin
        for (int b = 0; b < 40; b++) begin
          reference[component][q][b] = (q % 5 == 0) ? ((b % 2 == 0) ? 0 : 1023) : $urandom_range(0, 1023);
        end
      end
    end
    hcode = (x_frac == 0) ? 0 : (chroma ? 8 + x_frac : x_frac);
    vcode = (y_frac == 0) ? 0 : (chroma ? 8 + y_frac : y_frac);
    first = (y_frac == 0) ? 3 : (chroma ? 2 : 0);
    prologue = (y_frac == 0) ? 0 : (chroma ? 3 : 7);
    if (chroma) begin
      beats = (LANES == 1) ? 2 * width : width;
    end else begin
      beats = (width + LANES - 1) / LANES;
    end
    for (int row = 0; row < prologue + height; row++) begin
      int q;
      q = first + row;
      if (row < prologue) begin
        for (int m = 0; m < beats; m += 2) begin
          step(chroma, m + 1 < beats, 1'b0, m, q, hcode, vcode, gap_percent);
        end
      end else begin
        for (int m = 0; m < beats; m++) begin
          beat_t beat;
          for (int lane = 0; lane < LANES; lane++) begin
            int component;
            int column;
            bit used;
            place(chroma, m, lane, component, column, used);
            used = used && column < width;
            beat.value[lane] = used ? golden(component, row - prologue, column, chroma, x_frac, y_frac) : 0;
            beat.used[lane] = used;
          end
          beat.mark = mark_count % 256;
          expected.push_back(beat);
          step(chroma, 1'b0, 1'b1, m, q, hcode, vcode, gap_percent);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    #0.1;
    for (int lane = 1; lane < LANES; lane++) begin
      if (out_valid[lane] != out_valid[0]) begin
        $display("ERROR lane %0d: out of step with lane 0", lane);
        errors++;
      end
    end
    if (out_valid[0]) begin
      if (expected.size() == 0) begin
        $display("ERROR: output with none expected");
        errors++;
      end else begin
        beat_t beat;
        beat = expected.pop_front();
        for (int lane = 0; lane < LANES; lane++) begin
          int got;
          got = int'($signed(out_sample[lane])) + 8192;
          if (beat.mark != int'(out_mark[lane])) begin
            $display("ERROR lane %0d: mark %0d, expected %0d", lane, out_mark[lane], beat.mark);
            errors++;
          end
          if (beat.used[lane]) begin
            checked++;
            if (got != beat.value[lane]) begin
              $display("ERROR lane %0d: p %0d, expected %0d", lane, got, beat.value[lane]);
              errors++;
            end
          end
        end
      end
    end
  end

  initial begin
    if ($test$plusargs("break")) begin
      breakage = 1;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // every phase of both planes, then random shapes with gaps between steps
    for (int x_frac = 0; x_frac < 4; x_frac++) begin
      for (int y_frac = 0; y_frac < 4; y_frac++) begin
        run_pass(16, 4, 1'b0, x_frac, y_frac, 0);
      end
    end
    for (int x_frac = 0; x_frac < 8; x_frac++) begin
      for (int y_frac = 0; y_frac < 8; y_frac++) begin
        run_pass((x_frac == y_frac) ? 16 : 8, 2, 1'b1, x_frac, y_frac, 0);
      end
    end
    for (int pass = 0; pass < 60; pass++) begin
      bit chroma;
      chroma = 1'($urandom_range(0, 1));
      run_pass(2 * $urandom_range(1, 8), $urandom_range(1, 12), chroma,
               $urandom_range(0, chroma ? 7 : 3), $urandom_range(0, chroma ? 7 : 3), 20);
    end
    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d beats missing", expected.size());
      errors++;
    end
    if (checked < 1000) begin
      $display("ERROR: only %0d samples checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS elr_interp_lane_tb LANES=%0d: %0d samples", LANES, checked);
    end else begin
      $display("FAIL elr_interp_lane_tb LANES=%0d: %0d errors", LANES, errors);
      $error("elr_interp_lane_tb failed");
    end
    $finish;
  end

  initial begin
    #500000;
    $display("FAIL elr_interp_lane_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
