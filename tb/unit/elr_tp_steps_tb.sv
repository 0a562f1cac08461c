`timescale 1ns/1ps

module elr_tp_steps_tb;

  localparam int LANES = 2;
  localparam int CREDITS = 8;
  localparam int ROWS = 3000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                row_valid = 1'b0;
  logic                row_ready;
  logic [239:0]        row_main = '0;
  logic [239:0]        row_second = '0;
  logic                row_chroma = 1'b0;
  logic [4:0]          row_width = '0;
  logic [3:0]          row_hcode = '0;
  logic [3:0]          row_vcode = '0;
  logic                row_emit = 1'b0;
  logic                row_last = 1'b0;
  logic                step_valid;
  logic                step_pair;
  logic                step_emit;
  logic                step_chroma;
  logic [4:0]          step_column;
  logic [3:0]          step_hcode;
  logic [3:0]          step_vcode;
  logic [2:0]          step_mark;
  logic [80*LANES-1:0] step_even_taps;
  logic [80*LANES-1:0] step_odd_taps;
  logic                credit_return = 1'b0;
  logic                busy;

  elr_tp_steps #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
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
    .step_even_taps (step_even_taps),
    .step_odd_taps  (step_odd_taps),
    .credit_return  (credit_return),
    .busy           (busy)
  );

  // Expected steps, built when a row is taken. A row of b beats takes b steps when it emits and
  // b / 2 rounded up when it does not, since the horizontal stage gives two results a cycle to the
  // leading rows. Luma moves on by the lanes' samples a beat, chroma by two columns once Cb and Cr
  // of a beat pair are taken. Every step shows eight columns to each filter: the even one from its
  // lane's column, the odd one from the next beat's column in a luma pair or from the Cr row.
  typedef struct packed {
    logic                pair;
    logic                emit;
    logic                chroma;
    logic [4:0]          column;
    logic [3:0]          hcode;
    logic [3:0]          vcode;
    logic                final_mark;
    logic [1:0]          count;
    logic [80*LANES-1:0] even_taps;
    logic [80*LANES-1:0] odd_taps;
  } step_t;

  step_t expected [$];
  int    errors = 0;
  int    rows_taken = 0;
  int    steps_seen = 0;
  int    pair_steps = 0;
  int    unshifted_chroma = 0;
  int    in_flight = 0;
  int    gap_rate = 30;
  int    credit_rate = 70;
  logic  credit_queue [$];

  function automatic logic [79:0] window(logic [9:0] columns [24], int start);
    logic [79:0] taps;
    for (int tap = 0; tap < 8; tap++)
      taps[10 * tap +: 10] = columns[start + tap];
    return taps;
  endfunction

  // columns move down by amount, and the top ones keep their samples
  function automatic void shift_row(ref logic [9:0] columns [24], input int amount);
    for (int column = 0; column < 24; column++)
      if (column + amount < 24)
        columns[column] = columns[column + amount];
  endfunction

  task automatic expect_row();
    logic [9:0] main_row [24];
    logic [9:0] second_row [24];
    int         beats;
    int         beat;
    int         remaining;
    int         amount;
    step_t      step;
    for (int column = 0; column < 24; column++) begin
      main_row[column] = row_main[10 * column +: 10];
      second_row[column] = row_second[10 * column +: 10];
    end
    beats = row_chroma ? int'(row_width) : (int'(row_width) + LANES - 1) / LANES;
    beat = 0;
    remaining = int'(row_width);
    while (beat < beats) begin
      step.pair = !row_emit && beat + 1 < beats;
      step.emit = row_emit;
      step.chroma = row_chroma;
      step.column = 5'(beat);
      step.hcode = row_hcode;
      step.vcode = row_vcode;
      step.final_mark = row_last && beat + (step.pair ? 2 : 1) >= beats;
      step.count = row_chroma ? 2'd2 : 2'(remaining < LANES ? remaining : LANES);
      for (int lane = 0; lane < LANES; lane++) begin
        step.even_taps[80 * lane +: 80] = window(main_row, lane);
        if (row_chroma && lane < 2)
          step.odd_taps[80 * lane +: 80] = window(second_row, lane);
        else
          step.odd_taps[80 * lane +: 80] = window(main_row, step.pair ? LANES + lane : lane);
      end
      expected.push_back(step);

      if (row_chroma)
        amount = (step.pair || beat % 2 == 1) ? 2 : 0;
      else
        amount = (step.pair ? 2 : 1) * LANES;
      shift_row(main_row, amount);
      shift_row(second_row, amount);
      if (row_emit)
        remaining -= LANES;
      beat += step.pair ? 2 : 1;
    end
  endtask

  // the mark's count is checked on emitting steps only, where the lanes use it
  task automatic check_step();
    step_t want;
    logic  mismatch;
    if (expected.size() == 0) begin
      if (errors < 10)
        $error("step at column %0d with no row left to step", step_column);
      errors++;
      return;
    end
    want = expected.pop_front();
    mismatch = step_pair !== want.pair || step_emit !== want.emit || step_chroma !== want.chroma
               || step_column !== want.column || step_hcode !== want.hcode || step_vcode !== want.vcode
               || step_mark[2] !== want.final_mark || (want.emit && step_mark[1:0] !== want.count)
               || step_even_taps !== want.even_taps || step_odd_taps !== want.odd_taps;
    if (mismatch) begin
      if (errors < 10) begin
        $error("step %0d: pair %b emit %b chroma %b column %0d mark %b, expected pair %b emit %b chroma %b column %0d mark %b",
               steps_seen, step_pair, step_emit, step_chroma, step_column, step_mark, want.pair, want.emit, want.chroma,
               want.column, {want.final_mark, want.count});
        if (step_even_taps !== want.even_taps)
          $display("  even taps %h, expected %h", step_even_taps, want.even_taps);
        if (step_odd_taps !== want.odd_taps)
          $display("  odd taps %h, expected %h", step_odd_taps, want.odd_taps);
      end
      errors++;
    end
    if (step_pair)
      pair_steps++;
  endtask

  // outputs are sampled at the rising edge, inputs change at the falling edge
  always @(posedge clk) begin
    if (!rst) begin
      if (step_valid) begin
        check_step();
        steps_seen++;
        if (step_emit) begin
          in_flight++;
          credit_queue.push_back(1'b1);
        end
        if (step_chroma && !step_pair && step_column[0] == 1'b0)
          unshifted_chroma++;
      end
      if (row_valid && row_ready) begin
        expect_row();
        rows_taken++;
      end
      if (credit_return)
        in_flight--;
      if (in_flight > CREDITS) begin
        if (errors < 10)
          $error("%0d emitting steps without a credit back, more than %0d", in_flight, CREDITS);
        errors++;
      end
    end
  end

  task automatic new_row();
    logic chroma;
    chroma = $urandom_range(0, 2) == 0;
    row_chroma = chroma;
    row_width = chroma ? 5'(2 * $urandom_range(1, 4)) : 5'(4 * $urandom_range(1, 4));
    row_emit = $urandom_range(0, 2) != 0;
    row_last = row_emit && $urandom_range(0, 3) == 0;
    row_hcode = 4'($urandom);
    row_vcode = 4'($urandom);
    for (int word = 0; word < 8; word++) begin
      row_main[32 * word +: 32] = $urandom;
      row_second[32 * word +: 32] = $urandom;
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      if (row_valid && row_ready) begin
        row_valid = 1'b0;
        if (rows_taken < ROWS)
          new_row();
      end
      if (!row_valid && rows_taken < ROWS)
        row_valid = $urandom_range(0, 99) >= gap_rate;

      credit_return = 1'b0;
      if (credit_queue.size() != 0 && $urandom_range(0, 99) < credit_rate) begin
        void'(credit_queue.pop_front());
        credit_return = 1'b1;
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    new_row();
    rst = 1'b0;

    // rows back to back with credits returned at once, then gaps and slow credits
    gap_rate = 0;
    credit_rate = 100;
    wait (rows_taken >= ROWS / 2);
    gap_rate = 40;
    credit_rate = 20;
    wait (rows_taken >= ROWS);
    repeat (400) @(negedge clk);

    if (expected.size() != 0) begin
      $error("%0d expected steps never issued", expected.size());
      errors++;
    end
    if (busy || credit_queue.size() != 0) begin
      $error("busy %b with %0d credits not returned after the last row", busy, credit_queue.size());
      errors++;
    end
    $display("%0d rows, %0d steps (%0d pairs, %0d chroma steps without a shift)", rows_taken, steps_seen, pair_steps,
             unshifted_chroma);
    if (errors == 0 && steps_seen > 0)
      $display("PASS elr_tp_steps_tb");
    else begin
      $display("FAIL elr_tp_steps_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("FAIL elr_tp_steps_tb: watchdog");
    $fatal(1);
  end

endmodule
