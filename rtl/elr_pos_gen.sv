module elr_pos_gen #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [20:0]        start_x,
  input  logic [15:0]        start_y,
  input  logic [4:0]         width,
  input  logic [6:0]         height,
  input  logic               chroma,
  input  logic [15:0]        lane_step,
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
  output logic               next_cr,
  output logic [1:0]         next_count,
  output logic               next_last
);

  // a chroma group is one pair of columns, given as its Cb beat and then its Cr beat;
  // one lane walks the pair twice, column by column
  localparam int CHROMA_LANES = (LANES == 1) ? 1 : 2;
  localparam int LAST_PART = (LANES == 1) ? 3 : 1;

  // position of the next item: window column in 20:16, sixteenths in 15:12
  logic [20:0] position [LANES];
  logic [20:0] ahead [LANES];
  logic [20:0] pair_start;
  logic [3:0]  phase_y;
  logic [4:0]  columns_left;
  logic [6:0]  rows_left;
  logic [1:0]  part;

  // facts of the next item, kept ready so that the issue decision stays short
  logic        row_end;
  logic [1:0]  count;
  logic        last;
  logic [4:0]  reach;
  logic        group_last;
  logic        group_row_end;
  logic        group_final;

  // pass constants
  logic [20:0] row_start_x [LANES];
  logic [4:0]  row_start_reach;
  logic [4:0]  pass_width;
  logic [2:0]  tap_reach;
  logic        pass_chroma;
  logic [4:0]  group_width;

  // The two cycles after the start form the other lanes' positions, then their first
  // steps (through the loop's own adders), the first reach and the first row step. No
  // item could issue then anyway, since the window's first rows are still being read.
  logic [1:0]  warming;

  // the vertical fraction of the next row is kept a row ahead, so that its carry
  // comes from a register
  logic [16:0] next_y;
  logic        carry;

  // the carry out of the row step moves the window down one base row as the
  // row's last item issues, which needs the staging row in place
  assign carry = next_y[16] && !last;
  assign issue = active && space && reach <= loaded_limit && (!(row_end && carry) || staging_ready);
  assign window_shift = issue && row_end && carry;

  // the next group after this one, and the highest window column it reads
  // (tap 7 for luma, tap 5 for chroma, on its last valid lane). Each lane's step is
  // summed a group ahead, so that neither the position nor the reach waits on an adder.
  logic [20:0] following [LANES];
  logic [20:0] stepped [LANES];
  logic [4:0]  ahead_reach [LANES];
  logic [20:0] lane_start [LANES];
  logic [4:0]  lane_reach [LANES];
  logic [4:0]  following_left;
  logic        following_row_end;
  logic        following_final;
  logic [1:0]  following_count;
  logic [4:0]  following_reach;
  logic [4:0]  first_reach;
  logic [4:0]  pair_reach;
  logic [4:0]  start_group;
  logic        moves;
  logic        next_group_last;

  function automatic logic [1:0] lanes_used(logic [4:0] columns, logic is_chroma);
    if (is_chroma) begin
      return 2'(CHROMA_LANES);
    end
    return (columns < 5'(LANES)) ? columns[1:0] : 2'(LANES);
  endfunction

  always_comb begin
    following_left = row_end ? pass_width : columns_left - group_width;
    following_row_end = following_left <= group_width;
    following_final = following_row_end && (row_end ? rows_left == 7'd2 : rows_left == 7'd1);
    following_count = lanes_used(following_left, pass_chroma);
    for (int lane = 0; lane < LANES; lane++) begin
      following[lane] = row_end ? row_start_x[lane] : ahead[lane];
      ahead_reach[lane] = ahead[lane][20:16] + 5'(tap_reach);
      lane_start[lane] = position[0] + 21'(lane_step) * 21'(lane);
      lane_reach[lane] = position[lane][20:16] + 5'(tap_reach);
    end
    following_reach = ahead_reach[0];
    first_reach = lane_reach[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (2'(lane) < following_count) begin
        following_reach = ahead_reach[lane];
      end
      if (2'(lane) < count) begin
        first_reach = lane_reach[lane];
      end
    end
    if (row_end) begin
      following_reach = row_start_reach;
    end
    if (LANES == 1 && !group_last && part == 2'd1) begin
      following[0] = pair_start;
      following_reach = pair_reach;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      stepped[lane] = following[lane] + 21'(step_x);
    end
    start_group = chroma ? 5'd2 : 5'(LANES);
  end

  // two lanes keep their position over a pair, one lane steps within it
  assign moves = group_last || LANES == 1;
  assign next_group_last = !pass_chroma || (!group_last && part == 2'(LAST_PART - 1));

  // one lane returns to the pair's first column for its Cr beat
  if (LANES == 1) begin : g_pair
    always_ff @(posedge clk) begin
      if (issue && part == 2'd0) begin
        pair_start <= position[0];
        pair_reach <= reach;
      end
    end
  end else begin : g_no_pair
    assign pair_start = '0;
    assign pair_reach = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      warming <= '0;
      active <= 1'b0;
    end else if (start) begin
      warming <= 2'd1;
      active <= 1'b0;
    end else if (warming == 2'd1) begin
      warming <= 2'd2;
    end else if (warming == 2'd2) begin
      warming <= '0;
      active <= 1'b1;
    end else if (issue && last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position[0] <= start_x;
      phase_y <= start_y[15:12];
      next_y <= {1'b0, start_y};
      columns_left <= width;
      rows_left <= height;
      part <= '0;
      group_last <= !chroma;
      group_row_end <= width <= start_group;
      group_final <= width <= start_group && height == 7'd1;
      row_end <= !chroma && width <= start_group;
      last <= !chroma && width <= start_group && height == 7'd1;
      count <= lanes_used(width, chroma);
      pass_width <= width;
      tap_reach <= chroma ? 3'd5 : 3'd7;
      pass_chroma <= chroma;
      group_width <= start_group;
    end else if (warming == 2'd1) begin
      position <= lane_start;
      ahead <= lane_start;
      row_start_x <= lane_start;
    end else if (warming == 2'd2) begin
      ahead <= stepped;
      reach <= first_reach;
      row_start_reach <= first_reach;
      next_y <= {1'b0, next_y[15:0]} + {1'b0, step_y};
    end else if (issue) begin
      part <= group_last ? 2'd0 : part + 2'd1;
      group_last <= next_group_last;
      if (moves) begin
        position <= following;
        ahead <= stepped;
        reach <= following_reach;
      end
      if (group_last) begin
        columns_left <= following_left;
        group_row_end <= following_row_end;
        group_final <= following_final;
        count <= following_count;
        row_end <= next_group_last && following_row_end;
        last <= next_group_last && following_final;
      end else begin
        row_end <= next_group_last && group_row_end;
        last <= next_group_last && group_final;
      end
      if (row_end) begin
        phase_y <= next_y[15:12];
        next_y <= {1'b0, next_y[15:0]} + {1'b0, step_y};
        rows_left <= rows_left - 7'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_sel[lane*5 +: 5] = position[lane][20:16];
      next_phase_x[lane*4 +: 4] = position[lane][15:12];
    end
  end

  assign next_phase_y = phase_y;
  assign next_cr = part[LANES == 1 ? 1 : 0];
  assign next_count = count;
  assign next_last = last;

endmodule
