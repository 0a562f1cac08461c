module elr_upsample_lane_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic active = 1'b0;
  logic issue = 1'b0;
  logic [3:0] next_phase_x = '0;
  logic [3:0] next_phase_y = '0;
  logic chroma = 1'b0;
  logic [8*8*10-1:0] samples = '0;
  logic [9:0] sample;

  elr_upsample_lane dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .active       (active),
    .issue        (issue),
    .next_phase_x (next_phase_x),
    .next_phase_y (next_phase_y),
    .chroma       (chroma),
    .samples      (samples),
    .sample       (sample)
  );

  always #5 clk = ~clk;

  int luma_table [16][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0}, '{ 0, 1,  -3, 63,  4,  -2, 1,  0},
    '{-1, 2,  -5, 62,  8,  -3, 1,  0}, '{-1, 3,  -8, 60, 13,  -4, 1,  0},
    '{-1, 4, -10, 58, 17,  -5, 1,  0}, '{-1, 4, -11, 52, 26,  -8, 3, -1},
    '{-1, 3,  -9, 47, 31, -10, 4, -1}, '{-1, 4, -11, 45, 34, -10, 4, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1}, '{-1, 4, -10, 34, 45, -11, 4, -1},
    '{-1, 4, -10, 31, 47,  -9, 3, -1}, '{-1, 3,  -8, 26, 52, -11, 4, -1},
    '{ 0, 1,  -5, 17, 58, -10, 4, -1}, '{ 0, 1,  -4, 13, 60,  -8, 3, -1},
    '{ 0, 1,  -3,  8, 62,  -5, 2, -1}, '{ 0, 1,  -2,  4, 63,  -3, 1,  0}
  };

  int chroma_table [16][4] = '{
    '{ 0, 64,  0,  0}, '{-2, 62,  4,  0}, '{-2, 58, 10, -2}, '{-4, 56, 14, -2},
    '{-4, 54, 16, -2}, '{-6, 52, 20, -2}, '{-6, 46, 28, -4}, '{-4, 42, 30, -4},
    '{-4, 36, 36, -4}, '{-4, 30, 42, -4}, '{-4, 28, 46, -6}, '{-2, 20, 52, -6},
    '{-2, 16, 54, -4}, '{-2, 14, 56, -4}, '{-2, 10, 58, -2}, '{ 0,  4, 62, -2}
  };

  function automatic int weight(bit is_chroma, int phase, int tap, int first);
    if (!is_chroma) return luma_table[phase][tap];
    if (tap >= first && tap < first + 4) return chroma_table[phase][tap-first];
    return 0;
  endfunction

  function automatic int floor_div(int value, int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int expected(logic [8*8*10-1:0] rows, bit is_chroma, int phase_x, int phase_y);
    int t [8];
    int sum;
    for (int row = 0; row < 8; row++) begin
      sum = 0;
      for (int tap = 0; tap < 8; tap++) begin
        sum += weight(is_chroma, phase_x, tap, 2) * int'(rows[(row*8+tap)*10 +: 10]);
      end
      t[row] = floor_div(sum, 4);
    end
    sum = 512;
    for (int row = 0; row < 8; row++) begin
      sum += weight(is_chroma, phase_y, row, 4) * t[row];
    end
    sum = floor_div(sum, 1024);
    return (sum < 0) ? 0 : (sum > 1023) ? 1023 : sum;
  endfunction

  int pending [$];
  int checked = 0;
  int failed = 0;
  bit broken;

  // items issue in the cycle before their samples are registered
  task automatic run_item(bit is_chroma, int phase_x, int phase_y, int pattern);
    logic [8*8*10-1:0] rows;
    for (int index = 0; index < 64; index++) begin
      case (pattern)
        0: rows[index*10 +: 10] = 10'($urandom_range(0, 1023));
        1: rows[index*10 +: 10] = ((index % 8) % 2 == 0) ? 10'd1023 : 10'd0;
        2: rows[index*10 +: 10] = ((index % 8) % 2 == 0) ? 10'd0 : 10'd1023;
        3: rows[index*10 +: 10] = (((index / 8) + (index % 8)) % 2 == 0) ? 10'd1023 : 10'd0;
        default: rows[index*10 +: 10] = $urandom_range(0, 1) ? 10'd1023 : 10'd0;
      endcase
    end
    issue <= 1'b1;
    chroma <= is_chroma;
    next_phase_x <= 4'(phase_x);
    next_phase_y <= 4'(phase_y);
    @(posedge clk);
    samples <= rows;
    pending.push_back(expected(rows, is_chroma, phase_x, phase_y));
  endtask

  initial begin
    broken = $test$plusargs("break");
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    active <= 1'b1;
    @(posedge clk);
    for (int round = 0; round < 3000; round++) begin
      run_item(round % 3 == 0, $urandom_range(0, 15), $urandom_range(0, 15), (round < 600) ? (round % 5) : 0);
      if ($urandom_range(0, 7) == 0) begin
        issue <= 1'b0;
        @(posedge clk);
      end
    end
    issue <= 1'b0;
    repeat (8) @(posedge clk);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked != 3000) $fatal(1, "upsample lane mismatch");
    $finish;
  end

  // the sample of an item stands four edges after its issue edge
  logic [3:0] valid_pipe = '0;
  always @(posedge clk) begin
    valid_pipe <= {valid_pipe[2:0], issue & ~rst};
    if (valid_pipe[3]) begin
      int want;
      want = pending.pop_front();
      if (broken && checked == 100) want = want ^ 1;
      checked++;
      if (sample !== 10'(want)) begin
        failed++;
        if (failed < 10) $display("mismatch item %0d: got %0d want %0d", checked, sample, want);
      end
    end
  end

endmodule
