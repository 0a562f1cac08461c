module elr_pos_gen_tb;

  parameter int LANES = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [LANES*21-1:0] start_x = '0;
  logic [15:0] start_y = '0;
  logic [4:0] width = '0;
  logic [6:0] height = '0;
  logic chroma = 1'b0;
  logic [17:0] step_x = '0;
  logic [15:0] step_y = '0;
  logic space = 1'b0;
  logic staging_ready = 1'b0;
  logic [4:0] loaded_limit = '0;
  logic active;
  logic issue;
  logic window_shift;
  logic [LANES*5-1:0] next_sel;
  logic [LANES*4-1:0] next_phase_x;
  logic [3:0] next_phase_y;
  logic [1:0] next_count;
  logic next_last;

  elr_pos_gen #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  typedef struct {
    int sel [LANES];
    int phase [LANES];
    int phase_y;
    int count;
    bit last;
    bit row_start;
    bit shift;
  } item_t;

  item_t expected [$];
  int checked = 0;
  int failed = 0;
  bit broken;

  task automatic plan_pass(int x0, int sfx, int y0, int sfy, int w, int h);
    longint y;
    longint following;
    for (int r = 0; r < h; r++) begin
      y = longint'(y0) + longint'(r) * sfy;
      following = longint'(y0) + longint'(r + 1) * sfy;
      for (int c = 0; c < w; c += LANES) begin
        item_t item;
        for (int lane = 0; lane < LANES; lane++) begin
          longint x;
          x = longint'(x0) + longint'(c + lane) * sfx;
          item.sel[lane] = int'((x >> 16) & 31);
          item.phase[lane] = int'((x >> 12) & 15);
        end
        item.phase_y = int'((y >> 12) & 15);
        item.count = (w - c < LANES) ? w - c : LANES;
        item.last = (r == h - 1) && (c + LANES >= w);
        item.row_start = (c == 0);
        item.shift = (c + LANES >= w) && (r < h - 1) && ((y >> 16) != (following >> 16));
        expected.push_back(item);
      end
    end
  endtask

  // staging row refills a few cycles after each shift
  int refill = 0;
  always @(posedge clk) begin
    space <= ($urandom_range(0, 9) < 8);
    if (window_shift) begin
      staging_ready <= 1'b0;
      refill = $urandom_range(1, 6);
    end else if (refill > 0) begin
      refill--;
      if (refill == 0) staging_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      item_t want;
      bit bad;
      want = expected.pop_front();
      if (broken && checked == 50) want.phase_y ^= 1;
      bad = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < want.count) begin
          bad |= int'(next_sel[lane*5 +: 5]) != want.sel[lane];
          bad |= int'(next_phase_x[lane*4 +: 4]) != want.phase[lane];
        end
      end
      bad |= int'(next_phase_y) != want.phase_y;
      bad |= int'(next_count) != want.count;
      bad |= next_last != want.last;
      bad |= window_shift != want.shift;
      bad |= int'(next_sel[(want.count-1)*5 +: 5]) + (chroma ? 5 : 7) > int'(loaded_limit);
      bad |= window_shift && !staging_ready;
      checked++;
      if (bad) begin
        failed++;
        if (failed < 10) $display("item %0d: sel %0d phase %0d/%0d count %0d last %0d shift %0d, want sel %0d phase %0d/%0d shift %0d",
                                  checked, next_sel[4:0], next_phase_x[3:0], next_phase_y, next_count, next_last, window_shift,
                                  want.sel[0], want.phase[0], want.phase_y, want.shift);
      end
    end
  end

  initial begin
    int passes;
    broken = $test$plusargs("break");
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    passes = 0;
    for (int round = 0; round < 400; round++) begin
      int sfx, sfy, x0, y0, w, h;
      sfx = (round % 3 == 0) ? 32768 : (round % 3 == 1) ? 43691 : $urandom_range(32768, 43691);
      sfy = (round % 4 == 0) ? 32768 : (round % 4 == 1) ? 43691 : $urandom_range(32768, 43691);
      x0 = $urandom_range(0, 7) * 65536 + $urandom_range(0, 65535);
      y0 = $urandom_range(0, 65535);
      w = 2 * $urandom_range(1, 8);
      h = $urandom_range(1, (round % 5 == 0) ? 64 : 12);
      plan_pass(x0, sfx, y0, sfy, w, h);
      @(negedge clk);
      start = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        start_x[lane*21 +: 21] = 21'(x0 + lane * sfx);
      end
      start_y = 16'(y0);
      width = 5'(w);
      height = 7'(h);
      chroma = round[0];
      step_x = 18'(LANES * sfx);
      step_y = 16'(sfy);
      loaded_limit = 5'd15;
      staging_ready = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat ($urandom_range(0, 12)) @(negedge clk);
      loaded_limit = 5'd31;
      wait (!active);
      passes++;
    end
    repeat (4) @(posedge clk);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || expected.size() != 0 || passes != 400) $fatal(1, "position generator mismatch");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
