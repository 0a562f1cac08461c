module elr_tp_steps #(
  parameter int LANES = 2,
  parameter int CREDITS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic [239:0]          row_main,
  input  logic [239:0]          row_second,
  input  logic                  row_chroma,
  input  logic [4:0]            row_width,
  input  logic [3:0]            row_hcode,
  input  logic [3:0]            row_vcode,
  input  logic                  row_emit,
  input  logic                  row_last,

  output logic                  step_valid,
  output logic                  step_pair,
  output logic                  step_emit,
  output logic                  step_chroma,
  output logic [4:0]            step_column,
  output logic [3:0]            step_hcode,
  output logic [3:0]            step_vcode,
  output logic [2:0]            step_mark,
  output logic [80*LANES-1:0]   step_even_taps,
  output logic [80*LANES-1:0]   step_odd_taps,

  input  logic                  credit_return,
  output logic                  busy
);

  // the row being stepped, shifted left as its columns are used
  logic                 loaded;
  logic [9:0]           main_row [24];
  logic [9:0]           second_row [24];
  logic                 chroma;
  logic [3:0]           hcode;
  logic [3:0]           vcode;
  logic                 emit;
  logic                 last;
  logic [5:0]           beats;
  logic [5:0]           beat;
  logic [4:0]           remaining;
  logic [$clog2(CREDITS + 1)-1:0] credits;
  logic                 issue;
  logic                 pair;
  logic [5:0]           next_beat;
  logic                 row_end;
  logic [2:0]           shift;

  function automatic logic [5:0] beat_count(logic is_chroma, logic [4:0] width);
    if (is_chroma) begin
      return (LANES == 1) ? {width, 1'b0} : {1'b0, width};
    end
    return 6'((32'(width) + LANES - 1) / LANES);
  endfunction

  // whether the next step ends its row is kept ready in a flop, so that row_ready is shallow
  function automatic logic ends_row(logic [5:0] at, logic [5:0] count, logic emitting);
    logic [5:0] after;
    after = at + ((~emitting & (at + 6'd1 < count)) ? 6'd2 : 6'd1);
    return after >= count;
  endfunction

  logic final_step;

  assign pair = ~emit & (beat + 6'd1 < beats);
  assign issue = loaded & (~emit | (credits != '0));
  assign next_beat = beat + (pair ? 6'd2 : 6'd1);
  assign row_end = issue & final_step;
  assign row_ready = ~loaded | row_end;

  // Luma moves on by the lanes' samples at each step, and chroma by a pair of columns
  // once both its Cb and Cr have been taken.
  always_comb begin
    shift = 3'd0;
    if (!chroma) begin
      shift = pair ? 3'(2 * LANES) : 3'(LANES);
    end else if (LANES == 1) begin
      if (pair ? beat[1] : (beat[1:0] == 2'd3)) begin
        shift = 3'd2;
      end
    end else if (pair | beat[0]) begin
      shift = 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (row_ready) begin
      loaded <= row_valid;
    end
  end

  // the row's samples change only when a row is taken or a step uses columns
  logic rows_clk;

  elr_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (row_ready | issue),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int column = 0; column < 24; column++) begin
      if (row_ready) begin
        main_row[column] <= row_main[10 * column +: 10];
        second_row[column] <= row_second[10 * column +: 10];
      end else begin
        for (int amount = 1; amount <= 2 * LANES; amount++) begin
          if (int'(shift) == amount && column + amount < 24) begin
            main_row[column] <= main_row[column + amount];
            second_row[column] <= second_row[column + amount];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      chroma <= row_chroma;
      hcode <= row_hcode;
      vcode <= row_vcode;
      emit <= row_emit;
      last <= row_last;
      beats <= beat_count(row_chroma, row_width);
      beat <= 6'd0;
      final_step <= ends_row(6'd0, beat_count(row_chroma, row_width), row_emit);
      remaining <= row_width;
    end else if (issue) begin
      final_step <= ends_row(next_beat, beats, emit);
      beat <= next_beat;
      if (emit) begin
        remaining <= remaining - 5'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= ($clog2(CREDITS + 1))'(CREDITS);
    end else begin
      credits <= credits - ($clog2(CREDITS + 1))'(issue & emit) + ($clog2(CREDITS + 1))'(credit_return);
    end
  end

  // Each lane's even filter reads from its own column, and the odd one from the next
  // beat's column in a luma pair or from the Cr row in chroma.
  function automatic logic [79:0] window(logic [9:0] samples [24], int start);
    logic [79:0] taps;
    for (int tap = 0; tap < 8; tap++) begin
      taps[10 * tap +: 10] = samples[start + tap];
    end
    return taps;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      step_even_taps[80 * lane +: 80] = window(main_row, lane);
      step_odd_taps[80 * lane +: 80] = pair ? window(main_row, LANES + lane) : window(main_row, lane);
      if (chroma) begin
        if (LANES == 1) begin
          step_even_taps[79:0] = beat[1] ? window(second_row, 0) : window(main_row, 0);
          step_odd_taps[79:0] = beat[1] ? window(second_row, 1) : window(main_row, 1);
        end else if (lane < 2) begin
          step_odd_taps[80 * lane +: 80] = window(second_row, lane);
        end
      end
    end
  end

  logic [1:0] count;

  always_comb begin
    if (chroma) begin
      count = (LANES == 1) ? 2'd1 : 2'd2;
    end else if (remaining < 5'(LANES)) begin
      count = 2'(remaining);
    end else begin
      count = 2'(LANES);
    end
  end

  assign busy = loaded | (credits != ($clog2(CREDITS + 1))'(CREDITS));
  assign step_valid = issue;
  assign step_pair = pair;
  assign step_emit = emit;
  assign step_chroma = chroma;
  assign step_column = beat[4:0];
  assign step_hcode = hcode;
  assign step_vcode = vcode;
  assign step_mark = {last & final_step, count};

endmodule
