module elr_tp_walk (
  input  logic         clk,
  input  logic         rst,

  input  logic         tp_cmd_valid,
  output logic         tp_cmd_ready,
  input  logic [1:0]   tp_cmd_comp,
  input  logic [11:0]  tp_cmd_x,
  input  logic [11:0]  tp_cmd_y,
  input  logic [4:0]   tp_cmd_w,
  input  logic [6:0]   tp_cmd_h,
  input  logic [15:0]  tp_cmd_mv_x,
  input  logic [15:0]  tp_cmd_mv_y,
  input  logic [3:0]   tp_cmd_slot,

  input  logic [12:0]  cfg_el_width,
  input  logic [12:0]  cfg_el_height,
  input  logic [11:0]  cfg_el_pitch,
  input  logic [447:0] cfg_slot_luma,
  input  logic [447:0] cfg_slot_chroma,

  // pass geometry for the row side
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic         pass_chroma,
  output logic [4:0]   pass_width,
  output logic [6:0]   pass_rows,
  output logic [2:0]   pass_prologue,
  output logic [3:0]   pass_hcode,
  output logic [3:0]   pass_vcode,
  output logic [2:0]   pass_lines,
  output logic [5:0]   pass_first,
  output logic [2:0]   pass_rotate,
  output logic [4:0]   pass_left,
  output logic [4:0]   pass_right,
  output logic [2:0]   pass_edge,

  // one lookup for each line of each reference row, in order
  output logic         look_valid,
  input  logic         look_ready,
  output logic [3:0]   look_slot,
  output logic         look_chroma,
  output logic [12:0]  look_row,
  output logic [9:0]   look_line,
  output logic [27:0]  look_addr,

  output logic         busy
);

  // pass setup, one step a cycle
  logic [3:0]         phase;
  logic               chroma;
  logic [11:0]        cmd_x;
  logic [11:0]        cmd_y;
  logic [4:0]         width;
  logic [6:0]         height;
  logic [15:0]        mv_x;
  logic [15:0]        mv_y;
  logic [3:0]         slot;
  logic [27:0]        plane;
  logic [12:0]        plane_width;
  logic [12:0]        plane_height;
  logic [11:0]        pitch;
  logic signed [16:0] x_int;
  logic signed [16:0] y_int;
  logic [2:0]         x_frac;
  logic [2:0]         y_frac;
  logic signed [16:0] x_base;
  logic signed [16:0] x_first;
  logic signed [16:0] x_last;
  logic signed [16:0] y_first;
  logic signed [16:0] left_raw;
  logic signed [16:0] right_raw;
  logic [12:2]        x_first_clamped;
  logic [12:2]        x_last_clamped;
  logic [12:0]        row_first;
  logic [9:0]         line_first;
  logic [9:0]         line_last;
  logic [24:0]        row_offset;
  logic [24:0]        row_start;
  logic               setup_done;
  logic               handoff;
  logic               issuing;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] DONE = 4'd7;

  logic issue_done;

  assign tp_cmd_ready = phase == IDLE;
  assign setup_done = phase == DONE;
  assign pass_valid = setup_done & (~issuing | issue_done);
  assign handoff = pass_valid & pass_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else if (phase == IDLE) begin
      if (tp_cmd_valid) begin
        phase <= 4'd1;
      end
    end else if (phase == DONE) begin
      if (handoff) begin
        phase <= IDLE;
      end
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign x_first_clamped = 11'(clamp(x_first, $signed({4'd0, plane_width}) - 17'sd1) >>> 2);
  assign x_last_clamped = 11'(clamp(x_last, $signed({4'd0, plane_width}) - 17'sd1) >>> 2);

  function automatic logic signed [16:0] clamp(logic signed [16:0] value, logic signed [16:0] top);
    if (value < 17'sd0) begin
      return 17'sd0;
    end
    if (value > top) begin
      return top;
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        chroma <= tp_cmd_comp != 2'd0;
        cmd_x <= tp_cmd_x;
        cmd_y <= tp_cmd_y;
        width <= tp_cmd_w;
        height <= tp_cmd_h;
        mv_x <= tp_cmd_mv_x;
        mv_y <= tp_cmd_mv_y;
        slot <= tp_cmd_slot;
        plane_width <= (tp_cmd_comp != 2'd0) ? {1'b0, cfg_el_width[12:1]} : cfg_el_width;
        plane_height <= (tp_cmd_comp != 2'd0) ? {1'b0, cfg_el_height[12:1]} : cfg_el_height;
        pitch <= cfg_el_pitch;
      end

      // integer positions and fractions, chroma vectors counting eighths
      4'd1: begin
        x_int <= $signed({5'd0, cmd_x}) + (chroma ? 17'($signed(mv_x) >>> 3) : 17'($signed(mv_x) >>> 2));
        y_int <= $signed({5'd0, cmd_y}) + (chroma ? 17'($signed(mv_y) >>> 3) : 17'($signed(mv_y) >>> 2));
        x_frac <= chroma ? mv_x[2:0] : {1'b0, mv_x[1:0]};
        y_frac <= chroma ? mv_y[2:0] : {1'b0, mv_y[1:0]};
      end

      // Column b of a row buffer is sample x_int - 3 + b. The taps reach 3 left and 4 right
      // in luma, 1 and 2 in chroma, and only the sample itself at fraction 0.
      4'd2: begin
        x_base <= x_int - 17'sd3;
        left_raw <= 17'sd3 - x_int;
        right_raw <= $signed({4'd0, plane_width}) - x_int + 17'sd3;
        if (x_frac == 3'd0) begin
          x_first <= x_int;
          x_last <= x_int + 17'(width) - 17'sd1;
        end else if (chroma) begin
          x_first <= x_int - 17'sd1;
          x_last <= x_int + 17'(width) + 17'sd1;
        end else begin
          x_first <= x_int - 17'sd3;
          x_last <= x_int + 17'(width) + 17'sd3;
        end
        if (y_frac == 3'd0) begin
          y_first <= y_int;
        end else if (chroma) begin
          y_first <= y_int - 17'sd1;
        end else begin
          y_first <= y_int - 17'sd3;
        end
      end

      // lines of 8 luma samples or of 4 CbCr pairs
      4'd3: begin
        line_first <= chroma ? x_first_clamped[11:2] : x_first_clamped[12:3];
        line_last <= chroma ? x_last_clamped[11:2] : x_last_clamped[12:3];
        row_first <= 13'(clamp(y_first, $signed({4'd0, plane_height}) - 17'sd1));
      end

      4'd4: begin
        row_offset <= 25'(row_first[6:0]) * 25'(pitch);
      end

      4'd5: begin
        row_offset <= row_offset + {18'(row_first[12:7]) * 18'(pitch), 7'd0};
      end

      4'd6: begin
        row_start <= row_offset + 25'(line_first);
      end

      default: begin
      end
    endcase
  end

  // plane of the pass being set up, read from its slot register every cycle
  always_ff @(posedge clk) begin
    plane <= chroma ? cfg_slot_chroma[28 * slot +: 28] : cfg_slot_luma[28 * slot +: 28];
  end

  // geometry handed to the row side
  logic [2:0]         prologue;
  logic [4:0]         left_clamped;
  logic [4:0]         right_clamped;
  logic [5:0]         first_offset;

  assign prologue = (y_frac == 3'd0) ? 3'd0 : (chroma ? 3'd3 : 3'd7);
  assign left_clamped = 5'(clamp(left_raw, 17'sd24));
  assign right_clamped = 5'(clamp(right_raw, 17'sd24));
  assign first_offset = 6'((chroma ? $signed({5'd0, line_first, 2'b00}) : $signed({4'd0, line_first, 3'b000})) - x_base);

  assign pass_chroma = chroma;
  assign pass_width = width;
  assign pass_rows = height + 7'(prologue);
  assign pass_prologue = prologue;
  assign pass_hcode = (x_frac == 3'd0) ? 4'd0 : {chroma, x_frac};
  assign pass_vcode = (y_frac == 3'd0) ? 4'd0 : {chroma, y_frac};
  assign pass_lines = 3'(line_last - line_first) + 3'd1;
  assign pass_first = first_offset;
  assign pass_rotate = chroma ? {1'b0, x_base[1:0]} : x_base[2:0];
  assign pass_left = left_clamped;
  assign pass_right = right_clamped;
  assign pass_edge = chroma ? {1'b0, 2'(plane_width - 13'd1)} : 3'(plane_width - 13'd1);

  // lookup issue
  logic               issue_chroma;
  logic [3:0]         issue_slot;
  logic [12:0]        issue_last_row;
  logic [11:0]        issue_pitch;
  logic signed [16:0] issue_y;
  logic [9:0]         issue_line_first;
  logic [2:0]         issue_lines;
  logic [2:0]         issue_line;
  logic [6:0]         issue_rows_left;
  logic [24:0]        issue_row_start;
  logic               issue;
  logic               row_end;
  logic               row_moves;
  logic [24:0]        next_row_start;
  logic [27:0]        look_plane;
  logic [24:0]        look_offset;

  assign issue = look_valid & look_ready;
  assign row_end = issue_line == issue_lines - 3'd1;
  assign issue_done = issue & row_end & (issue_rows_left == 7'd1);
  assign row_moves = (issue_y >= 17'sd0) & (issue_y < $signed({4'd0, issue_last_row}));
  assign next_row_start = row_moves ? issue_row_start + 25'(issue_pitch) : issue_row_start;
  assign look_valid = issuing;
  assign look_slot = issue_slot;
  assign look_chroma = issue_chroma;
  assign look_addr = look_plane + 28'(look_offset);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (handoff) begin
      issuing <= 1'b1;
    end else if (issue_done) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      issue_chroma <= chroma;
      issue_slot <= slot;
      issue_last_row <= plane_height - 13'd1;
      issue_pitch <= pitch;
      issue_y <= y_first;
      issue_line_first <= line_first;
      issue_lines <= pass_lines;
      issue_line <= 3'd0;
      issue_rows_left <= pass_rows;
      issue_row_start <= row_start;
      look_row <= row_first;
      look_line <= line_first;
      look_offset <= row_start;
    end else if (issue) begin
      if (row_end) begin
        issue_line <= 3'd0;
        issue_rows_left <= issue_rows_left - 7'd1;
        issue_y <= issue_y + 17'sd1;
        issue_row_start <= next_row_start;
        look_row <= look_row + 13'(row_moves);
        look_line <= issue_line_first;
        look_offset <= next_row_start;
      end else begin
        issue_line <= issue_line + 3'd1;
        look_line <= look_line + 10'd1;
        look_offset <= look_offset + 25'd1;
      end
    end
  end

  // A lookup's address is the slot register of the cycle before plus the offset in the plane,
  // so a pass held across an invalidation goes on with the slot's new picture.
  always_ff @(posedge clk) begin
    if (handoff) begin
      look_plane <= plane;
    end else begin
      look_plane <= issue_chroma ? cfg_slot_chroma[28 * issue_slot +: 28] : cfg_slot_luma[28 * issue_slot +: 28];
    end
  end

  assign busy = (phase != IDLE) | issuing;

endmodule
