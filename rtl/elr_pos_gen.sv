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
  logic [20:0] position [LANES];
  logic [15:0] fraction_y;
  logic [4:0]  columns_left;
  logic [6:0]  rows_left;

  // facts of the next item, kept ready so that the issue decision stays short
  logic        row_end;
  logic [1:0]  count;
  logic        last;
  logic [4:0]  reach;

  // pass constants
  logic [LANES*21-1:0] row_start_x;
  logic [4:0]          pass_width;
  logic [2:0]          tap_reach;

  logic [16:0] next_y;
  logic        carry;

  // the carry out of the row step moves the window down one base row as the
  // row's last item issues, which needs the staging row in place
  assign next_y = {1'b0, fraction_y} + {1'b0, step_y};
  assign carry = next_y[16] && !last;
  assign issue = active && space && reach <= loaded_limit && (!(row_end && carry) || staging_ready);
  assign window_shift = issue && row_end && carry;

  // the next item after this one, and the highest window column it reads
  // (tap 7 for luma, tap 5 for chroma, on its last valid lane)
  logic [20:0] following [LANES];
  logic [4:0]  following_left;
  logic        following_row_end;
  logic [1:0]  following_count;
  logic [4:0]  following_reach;
  logic [4:0]  start_columns;
  logic [1:0]  start_count;
  logic [4:0]  start_reach;

  function automatic logic [1:0] lanes_used(logic [4:0] columns);
    return (columns < 5'(LANES)) ? columns[1:0] : 2'(LANES);
  endfunction

  always_comb begin
    following_left = row_end ? pass_width : columns_left - 5'(LANES);
    following_row_end = following_left <= 5'(LANES);
    following_count = lanes_used(following_left);
    for (int lane = 0; lane < LANES; lane++) begin
      following[lane] = row_end ? row_start_x[lane*21 +: 21] : position[lane] + 21'(step_x);
    end
    following_reach = following[0][20:16] + 5'(tap_reach);
    start_columns = width;
    start_count = lanes_used(width);
    start_reach = start_x[20:16] + (chroma ? 5'd5 : 5'd7);
    for (int lane = 1; lane < LANES; lane++) begin
      if (2'(lane) < following_count) begin
        following_reach = following[lane][20:16] + 5'(tap_reach);
      end
      if (2'(lane) < start_count) begin
        start_reach = start_x[lane*21+16 +: 5] + (chroma ? 5'd5 : 5'd7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue && last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int lane = 0; lane < LANES; lane++) begin
        position[lane] <= start_x[lane*21 +: 21];
      end
      fraction_y <= start_y;
      columns_left <= start_columns;
      rows_left <= height;
      row_end <= start_columns <= 5'(LANES);
      count <= start_count;
      last <= start_columns <= 5'(LANES) && height == 7'd1;
      reach <= start_reach;
      row_start_x <= start_x;
      pass_width <= width;
      tap_reach <= chroma ? 3'd5 : 3'd7;
    end else if (issue) begin
      position <= following;
      columns_left <= following_left;
      row_end <= following_row_end;
      count <= following_count;
      reach <= following_reach;
      if (row_end) begin
        fraction_y <= next_y[15:0];
        rows_left <= rows_left - 7'd1;
      end
      last <= following_row_end && (row_end ? rows_left == 7'd2 : rows_left == 7'd1);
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
  assign next_last = last;

endmodule
