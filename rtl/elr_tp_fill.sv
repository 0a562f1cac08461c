module elr_tp_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_valid,
  output logic         pass_ready,
  input  logic         pass_chroma,
  input  logic [4:0]   pass_width,
  input  logic [6:0]   pass_rows,
  input  logic [2:0]   pass_prologue,
  input  logic [3:0]   pass_hcode,
  input  logic [3:0]   pass_vcode,
  input  logic [2:0]   pass_lines,
  input  logic [5:0]   pass_first,
  input  logic [2:0]   pass_rotate,
  input  logic [4:0]   pass_left,
  input  logic [4:0]   pass_right,
  input  logic [2:0]   pass_edge,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [79:0]  line_data,

  // one reference row, luma or Cb in main and Cr in second
  output logic         row_valid,
  input  logic         row_ready,
  output logic [239:0] row_main,
  output logic [239:0] row_second,
  output logic         row_chroma,
  output logic [4:0]   row_width,
  output logic [3:0]   row_hcode,
  output logic [3:0]   row_vcode,
  output logic         row_emit,
  output logic         row_last
);

  // current pass
  logic               active;
  logic               chroma;
  logic [4:0]         width;
  logic [6:0]         rows;
  logic [2:0]         prologue;
  logic [3:0]         hcode;
  logic [3:0]         vcode;
  logic [2:0]         lines;
  logic signed [6:0]  first;
  logic [2:0]         rotate;
  logic [4:0]         left;
  logic [4:0]         right;
  logic [2:0]         edge_sample;
  logic [2:0]         line;
  logic [6:0]         row;
  logic signed [6:0]  line_start;
  logic               take;
  logic               row_done;
  logic               pass_done;
  logic               complete [2];
  logic               filling;
  logic               taking;

  assign take = line_valid & line_ready;
  assign row_done = take & (line == lines - 3'd1);
  assign pass_done = row_done & (row == rows - 7'd1);
  assign pass_ready = ~active | pass_done;
  assign line_ready = active & ~complete[filling];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (pass_ready) begin
      active <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_ready) begin
      chroma <= pass_chroma;
      width <= pass_width;
      rows <= pass_rows;
      prologue <= pass_prologue;
      hcode <= pass_hcode;
      vcode <= pass_vcode;
      lines <= pass_lines;
      first <= $signed({pass_first[5], pass_first});
      rotate <= pass_rotate;
      left <= pass_left;
      right <= pass_right;
      edge_sample <= pass_edge;
      line <= 3'd0;
      row <= 7'd0;
      line_start <= $signed({pass_first[5], pass_first});
    end else if (take) begin
      if (row_done) begin
        line <= 3'd0;
        row <= row + 7'd1;
        line_start <= first;
      end else begin
        line <= line + 3'd1;
        line_start <= line_start + (chroma ? 7'sd4 : 7'sd8);
      end
    end
  end

  // samples of the line, eight luma or four pairs of Cb and Cr
  logic [9:0] luma [8];
  logic [9:0] blue [4];
  logic [9:0] red [4];
  logic [9:0] luma_turned [8];
  logic [9:0] blue_turned [4];
  logic [9:0] red_turned [4];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      luma[index] = line_data[10 * index +: 10];
      luma_turned[index] = line_data[10 * 3'(3'(index) + rotate) +: 10];
    end
    for (int index = 0; index < 4; index++) begin
      blue[index] = line_data[20 * index +: 10];
      red[index] = line_data[20 * index + 10 +: 10];
      blue_turned[index] = line_data[20 * 2'(2'(index) + rotate[1:0]) +: 10];
      red_turned[index] = line_data[20 * 2'(2'(index) + rotate[1:0]) + 10 +: 10];
    end
  end

  // Two row buffers take turns, so that the next row fills while a finished one waits
  // for the stepper. Columns left of the picture take its first sample, columns right
  // of it its last.
  logic [9:0] main_buffer [2][24];
  logic [9:0] second_buffer [2][24];
  logic       first_line;
  logic       last_line;
  logic       written [24];
  logic [9:0] main_in [24];
  logic [9:0] second_in [24];

  assign first_line = line == 3'd0;
  assign last_line = line == lines - 3'd1;

  always_comb begin
    for (int column = 0; column < 24; column++) begin
      logic              outside_left;
      logic              outside_right;
      logic signed [7:0] distance;
      logic              covered;
      outside_left = 5'(column) < left;
      outside_right = 5'(column) >= right;
      distance = 8'sd0 + 8'(column) - 8'(line_start);
      covered = (distance >= 8'sd0) & (distance < (chroma ? 8'sd4 : 8'sd8));
      if (outside_left) begin
        written[column] = first_line;
        main_in[column] = chroma ? blue[0] : luma[0];
        second_in[column] = red[0];
      end else if (outside_right) begin
        written[column] = last_line;
        main_in[column] = chroma ? blue[edge_sample[1:0]] : luma[edge_sample];
        second_in[column] = red[edge_sample[1:0]];
      end else begin
        written[column] = covered;
        main_in[column] = chroma ? blue_turned[column % 4] : luma_turned[column % 8];
        second_in[column] = red_turned[column % 4];
      end
    end
  end

  // a clock gate for each column of each buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar column = 0; column < 24; column++) begin : g_column
      logic       column_clk;
      logic [9:0] main_held;
      logic [9:0] second_held;

      elr_clock_gate u_gate (
        .clk         (clk),
        .enable      (take & (filling == 1'(buffer)) & written[column]),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk) begin
        main_held <= main_in[column];
        second_held <= second_in[column];
      end

      assign main_buffer[buffer][column] = main_held;
      assign second_buffer[buffer][column] = second_held;
    end
  end

  always_comb begin
    for (int column = 0; column < 24; column++) begin
      row_main[10 * column +: 10] = main_buffer[taking][column];
      row_second[10 * column +: 10] = second_buffer[taking][column];
    end
  end

  // each row waits with its own copy of the pass fields
  logic       done_chroma [2];
  logic [4:0] done_width [2];
  logic [3:0] done_hcode [2];
  logic [3:0] done_vcode [2];
  logic       done_emit [2];
  logic       done_last [2];

  assign row_valid = complete[taking];
  assign row_chroma = done_chroma[taking];
  assign row_width = done_width[taking];
  assign row_hcode = done_hcode[taking];
  assign row_vcode = done_vcode[taking];
  assign row_emit = done_emit[taking];
  assign row_last = done_last[taking];

  always_ff @(posedge clk) begin
    if (rst) begin
      complete[0] <= 1'b0;
      complete[1] <= 1'b0;
      filling <= 1'b0;
      taking <= 1'b0;
    end else begin
      if (row_valid && row_ready) begin
        complete[taking] <= 1'b0;
        taking <= ~taking;
      end
      if (row_done) begin
        complete[filling] <= 1'b1;
        filling <= ~filling;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      done_chroma[filling] <= chroma;
      done_width[filling] <= width;
      done_hcode[filling] <= hcode;
      done_vcode[filling] <= vcode;
      done_emit[filling] <= row >= 7'(prologue);
      done_last[filling] <= row == rows - 7'd1;
    end
  end

endmodule
