// passes and the model's positions: python3 tb/unit/elr_il_vectors.py DIR, then +vectors=DIR/pos
module elr_pos_gen_tb;

  parameter int LANES = 2;

  localparam int CHROMA_STEP = (LANES == 1) ? 1 : 2;
  localparam int MAX_LINES = 16384;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [20:0] start_x = '0;
  logic [15:0] start_y = '0;
  logic [4:0] width = '0;
  logic [6:0] height = '0;
  logic chroma = 1'b0;
  logic [15:0] lane_step = '0;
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
  logic next_cr;
  logic [1:0] next_count;
  logic next_last;

  elr_pos_gen #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  // a pass header (bit 95 set), then a line for each column and each row of the pass
  logic [95:0] lines [MAX_LINES];
  logic [31:0] counts [2];

  typedef struct {
    int sel [LANES];
    int phase [LANES];
    int phase_y;
    int count;
    bit cr;
    bit last;
    bit shift;
  } item_t;

  item_t expected [$];
  int checked = 0;
  int failed = 0;
  bit broken;

  int column_sel [16];
  int column_phase [16];
  int row_phase [64];
  bit row_step [64];

  // items of a pass in the order of the interface: luma rows LANES columns an item, chroma
  // rows a pair at a time, its Cb beat and then its Cr beat
  task automatic plan_pass(int w, int h, bit is_chroma);
    int lanes;
    lanes = is_chroma ? CHROMA_STEP : LANES;
    for (int r = 0; r < h; r++) begin
      for (int c = 0; c < w; c += is_chroma ? 2 : LANES) begin
        for (int part = 0; part < (is_chroma ? 2 * (2 / lanes) : 1); part++) begin
          item_t item;
          int first;
          bit group_end;
          first = c + (is_chroma ? (part % (2 / lanes)) * lanes : 0);
          group_end = !is_chroma || part == 2 * (2 / lanes) - 1;
          item.count = (w - first < lanes) ? w - first : lanes;
          for (int lane = 0; lane < LANES; lane++) begin
            item.sel[lane] = (lane < item.count) ? column_sel[first + lane] : 0;
            item.phase[lane] = (lane < item.count) ? column_phase[first + lane] : 0;
          end
          item.phase_y = row_phase[r];
          item.cr = is_chroma && part >= (2 / lanes);
          item.last = group_end && (r == h - 1) && (first + lanes >= w);
          item.shift = group_end && (first + lanes >= w) && (r < h - 1) && row_step[r];
          expected.push_back(item);
        end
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
      bad |= next_cr != want.cr;
      bad |= next_last != want.last;
      bad |= window_shift != want.shift;
      bad |= int'(next_sel[(want.count-1)*5 +: 5]) + (chroma ? 5 : 7) > int'(loaded_limit);
      bad |= window_shift && !staging_ready;
      checked++;
      if (bad) begin
        failed++;
        if (failed < 10) $display("item %0d: sel %0d phase %0d/%0d cr %0d count %0d last %0d shift %0d, want sel %0d phase %0d/%0d cr %0d count %0d last %0d shift %0d",
                                  checked, next_sel[4:0], next_phase_x[3:0], next_phase_y, next_cr, next_count, next_last, window_shift,
                                  want.sel[0], want.phase[0], want.phase_y, want.cr, want.count, want.last, want.shift);
      end
    end
  end

  initial begin
    string folder;
    int passes;
    int line;
    broken = $test$plusargs("break");
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit/il/pos";
    $readmemh({folder, "/count.hex"}, counts);
    $readmemh({folder, "/passes.hex"}, lines, 0, int'(counts[0]) - 1);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    passes = 0;
    line = 0;
    while (line < int'(counts[0])) begin
      logic [95:0] header;
      int sfx;
      int w;
      int h;
      header = lines[line];
      line++;
      if (!header[95]) $fatal(1, "vector line %0d is not a pass header", line);
      sfx = int'(header[55:40]);
      w = int'(header[79:72]);
      h = int'(header[87:80]);
      for (int c = 0; c < w; c++) begin
        column_sel[c] = int'(lines[line][7:0]);
        column_phase[c] = int'(lines[line][11:8]);
        line++;
      end
      for (int r = 0; r < h; r++) begin
        row_phase[r] = int'(lines[line][3:0]);
        row_step[r] = lines[line][8];
        line++;
      end
      plan_pass(w, h, header[88]);
      @(negedge clk);
      start = 1'b1;
      start_x = header[20:0];
      lane_step = 16'(sfx);
      start_y = header[39:24];
      width = 5'(w);
      height = 7'(h);
      chroma = header[88];
      step_x = 18'((header[88] ? CHROMA_STEP : LANES) * sfx);
      step_y = header[71:56];
      loaded_limit = 5'd15;
      staging_ready = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat ($urandom_range(0, 12)) @(negedge clk);
      loaded_limit = 5'd31;
      wait (expected.size() == 0);
      @(negedge clk);
      if (active) begin
        failed++;
        $display("pass %0d: still active after its last item", passes);
      end
      passes++;
    end
    repeat (4) @(posedge clk);
    $display("%0d passes, %0d items passed, %0d failed", passes, checked - failed, failed);
    if (failed != 0 || expected.size() != 0 || passes != int'(counts[1]) || checked == 0) $fatal(1, "position generator mismatch");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
