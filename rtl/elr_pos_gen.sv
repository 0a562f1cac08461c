module elr_pos_gen #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [LANES*21-1:0] start_x,
  input  logic [15:0]        start_y,
  input  logic [4:0]         width,
  input  logic [6:0]         height,
  input  logic               chroma,
  input  logic [17:0]        step_x,
  input  logic [15:0]        step_y,
  input  logic               space,
  input  logic               staging_ready,
  input  logic [4:0]         loaded_limit,
  output logic               active,
  output logic               issue,
  output logic               window_shift,
  output logic [LANES*5-1:0] next_sel,
  output logic [LANES*4-1:0] next_phase_x,
  output logic [3:0]         next_phase_y,
  output logic [1:0]         next_count,
  output logic               next_last
);

  // position of the next item: window column in 20:16, sixteenths in 15:12
  logic [20:0]        position [LANES];
  logic [15:0]        fraction_y;
  logic [4:0]         columns_left;
  logic [6:0]         rows_left;

  // pass constants
  logic [LANES*21-1:0] row_start_x;
  logic [4:0]          pass_width;
  logic                pass_chroma;

  logic               row_end;
  logic [1:0]         count;
  logic [4:0]         reach;
  logic               columns_ready;
  logic               rows_ready;
  logic [16:0]        next_y;
  logic               carry;

  assign row_end = columns_left <= 5'(LANES);
  assign count = row_end ? columns_left[1:0] : 2'(LANES);

  // highest window sample the item reads: tap 7 for luma, tap 5 for chroma
  always_comb begin
    logic [4:0] last_column;
    last_column = position[0][20:16];
    for (int lane = 1; lane < LANES; lane++) begin
      if (2'(lane) < count) begin
        last_column = position[lane][20:16];
      end
    end
    reach = last_column + (pass_chroma ? 5'd5 : 5'd7);
  end

  // the carry out of the row step moves the window down one base row as the
  // row's last item issues, which needs the staging row in place
  assign next_y = {1'b0, fraction_y} + {1'b0, step_y};
  assign carry = next_y[16] && !next_last;
  assign columns_ready = reach <= loaded_limit;
  assign rows_ready = !(row_end && carry) || staging_ready;
  assign issue = active && space && columns_ready && rows_ready;
  assign window_shift = issue && row_end && carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue && next_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int lane = 0; lane < LANES; lane++) begin
        position[lane] <= start_x[lane*21 +: 21];
      end
      fraction_y <= start_y;
      columns_left <= width;
      rows_left <= height;
      row_start_x <= start_x;
      pass_width <= width;
      pass_chroma <= chroma;
    end else if (issue) begin
      if (row_end) begin
        for (int lane = 0; lane < LANES; lane++) begin
          position[lane] <= row_start_x[lane*21 +: 21];
        end
        fraction_y <= next_y[15:0];
        columns_left <= pass_width;
        rows_left <= rows_left - 7'd1;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          position[lane] <= position[lane] + 21'(step_x);
        end
        columns_left <= columns_left - 5'(LANES);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_sel[lane*5 +: 5] = position[lane][20:16];
      next_phase_x[lane*4 +: 4] = position[lane][15:12];
    end
  end

  assign next_phase_y = fraction_y[15:12];
  assign next_count = count;
  assign next_last = row_end && rows_left == 7'd1;

endmodule
