module elr_interp_lane #(
  parameter int LANES = 2,
  parameter int MARK_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 step_valid,
  input  logic                 step_pair,
  input  logic                 step_emit,
  input  logic                 step_chroma,
  input  logic [4:0]           step_column,
  input  logic [3:0]           step_hcode,
  input  logic [3:0]           step_vcode,
  input  logic [79:0]          step_even_taps,
  input  logic [79:0]          step_odd_taps,
  input  logic [MARK_BITS-1:0] step_mark,

  output logic                 out_valid,
  output logic [15:0]          out_sample,
  output logic [MARK_BITS-1:0] out_mark
);

  // a chroma row holds Cb and Cr, up to 32 samples, but needs only three earlier rows
  localparam int LUMA_COLUMNS = (16 + LANES - 1) / LANES;
  localparam int CHROMA_COLUMNS = (LANES == 1) ? 32 : 16;
  localparam int SLOTS = (LUMA_COLUMNS > CHROMA_COLUMNS / 2) ? LUMA_COLUMNS : CHROMA_COLUMNS / 2;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // codes 0 for the whole sample, 1 to 3 for luma quarter phases, 9 to 15 for chroma eighths
  function automatic logic [55:0] horizontal_taps(logic [3:0] code);
    case (code)
      4'd1:    return {7'd0, 7'd1, 7'd5, 7'd17, 7'd58, 7'd10, 7'd4, 7'd1};
      4'd2:    return {7'd1, 7'd4, 7'd11, 7'd40, 7'd40, 7'd11, 7'd4, 7'd1};
      4'd3:    return {7'd1, 7'd4, 7'd10, 7'd58, 7'd17, 7'd5, 7'd1, 7'd0};
      4'd9:    return {7'd0, 7'd0, 7'd2, 7'd10, 7'd58, 7'd2, 7'd0, 7'd0};
      4'd10:   return {7'd0, 7'd0, 7'd2, 7'd16, 7'd54, 7'd4, 7'd0, 7'd0};
      4'd11:   return {7'd0, 7'd0, 7'd4, 7'd28, 7'd46, 7'd6, 7'd0, 7'd0};
      4'd12:   return {7'd0, 7'd0, 7'd4, 7'd36, 7'd36, 7'd4, 7'd0, 7'd0};
      4'd13:   return {7'd0, 7'd0, 7'd6, 7'd46, 7'd28, 7'd4, 7'd0, 7'd0};
      4'd14:   return {7'd0, 7'd0, 7'd4, 7'd54, 7'd16, 7'd2, 7'd0, 7'd0};
      4'd15:   return {7'd0, 7'd0, 7'd2, 7'd58, 7'd10, 7'd2, 7'd0, 7'd0};
      default: return {7'd0, 7'd0, 7'd0, 7'd0, 7'd64, 7'd0, 7'd0, 7'd0};
    endcase
  endfunction

  // vertical taps are signed; chroma sits on the four newest rows
  function automatic logic [63:0] vertical_taps(logic [3:0] code);
    case (code)
      4'd1:    return {8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1};
      4'd2:    return {-8'sd1, 8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1};
      4'd3:    return {-8'sd1, 8'sd4, -8'sd10, 8'sd58, 8'sd17, -8'sd5, 8'sd1, 8'sd0};
      4'd9:    return {-8'sd2, 8'sd10, 8'sd58, -8'sd2, 32'd0};
      4'd10:   return {-8'sd2, 8'sd16, 8'sd54, -8'sd4, 32'd0};
      4'd11:   return {-8'sd4, 8'sd28, 8'sd46, -8'sd6, 32'd0};
      4'd12:   return {-8'sd4, 8'sd36, 8'sd36, -8'sd4, 32'd0};
      4'd13:   return {-8'sd6, 8'sd46, 8'sd28, -8'sd4, 32'd0};
      4'd14:   return {-8'sd4, 8'sd54, 8'sd16, -8'sd2, 32'd0};
      4'd15:   return {-8'sd2, 8'sd58, 8'sd10, -8'sd2, 32'd0};
      default: return {8'sd64, 56'd0};
    endcase
  endfunction

  // step register
  logic                 step_clk;
  logic                 s_valid;
  logic                 s_pair;
  logic                 s_emit;
  logic                 s_chroma;
  logic [4:0]           s_column;
  logic [55:0]          s_coefficients;
  logic [3:0]           s_vcode;
  logic [79:0]          s_taps [2];
  logic [MARK_BITS-1:0] s_mark;

  elr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= step_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    s_pair <= step_pair;
    s_emit <= step_emit;
    s_chroma <= step_chroma;
    s_column <= step_column;
    s_coefficients <= horizontal_taps(step_hcode);
    s_vcode <= step_vcode;
    s_taps[0] <= step_even_taps;
    s_taps[1] <= step_odd_taps;
    s_mark <= step_mark;
  end

  // A sample that a tap does not use is held at zero, so that storage never written
  // (history rows and row ends beyond a pass) stays out of the sum in four-state
  // simulation as it does in the gates.
  function automatic logic [16:0] sample_times(logic [9:0] sample, logic [6:0] coefficient);
    return 17'(sample & {10{coefficient != 7'd0}}) * 17'(coefficient);
  endfunction

  function automatic logic signed [22:0] row_times(logic [15:0] row, logic [7:0] coefficient);
    return 23'($signed(row & {16{coefficient != 8'd0}})) * 23'($signed(coefficient));
  endfunction

  // horizontal filters, even and odd history columns: products first, then their sum
  logic [16:0] h_product [2][8];

  always_comb begin
    for (int filter = 0; filter < 2; filter++) begin
      for (int tap = 0; tap < 8; tap++) begin
        h_product[filter][tap] = sample_times(s_taps[filter][10 * tap +: 10], s_coefficients[7 * tap +: 7]);
      end
    end
  end

  logic                 h1_clk;
  logic                 h1_valid;
  logic                 h1_pair;
  logic                 h1_emit;
  logic                 h1_chroma;
  logic [4:0]           h1_column;
  logic [3:0]           h1_vcode;
  logic [16:0]          h1_product [2][8];
  logic [MARK_BITS-1:0] h1_mark;

  elr_clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (s_valid),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= s_valid;
    end
  end

  always_ff @(posedge h1_clk) begin
    h1_pair <= s_pair;
    h1_emit <= s_emit;
    h1_chroma <= s_chroma;
    h1_column <= s_column;
    h1_vcode <= s_vcode;
    h1_product <= h_product;
    h1_mark <= s_mark;
  end

  // taps 0, 2, 5 and 7 are never positive, taps 1, 3, 4 and 6 never negative
  logic [18:0] h_total [2];
  logic [15:0] h_result [2];

  always_comb begin
    for (int filter = 0; filter < 2; filter++) begin
      h_total[filter] = 19'(h1_product[filter][1]) + 19'(h1_product[filter][3])
                        + 19'(h1_product[filter][4]) + 19'(h1_product[filter][6])
                        - 19'(h1_product[filter][0]) - 19'(h1_product[filter][2])
                        - 19'(h1_product[filter][5]) - 19'(h1_product[filter][7]);
      h_result[filter] = h_total[filter][17:2];
    end
  end

  logic                 h2_clk;
  logic                 h2_valid;
  logic                 h2_pair;
  logic                 h2_emit;
  logic                 h2_chroma;
  logic [4:0]           h2_column;
  logic [3:0]           h2_vcode;
  logic [15:0]          h2_result [2];
  logic [MARK_BITS-1:0] h2_mark;

  elr_clock_gate u_h2_gate (
    .clk         (clk),
    .enable      (h1_valid),
    .test_enable (scan_en),
    .gated_clk   (h2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge h2_clk) begin
    h2_pair <= h1_pair;
    h2_emit <= h1_emit;
    h2_chroma <= h1_chroma;
    h2_column <= h1_column;
    h2_vcode <= h1_vcode;
    h2_result <= h_result;
    h2_mark <= h1_mark;
  end

  // history: seven earlier rows of each luma column, shifted up as the column
  // takes its new row; in chroma a slot holds two columns of three rows each,
  // the lower slots' in rows 4 to 6 and the upper slots' in rows 1 to 3
  logic [SLOT_BITS-1:0] slot;
  logic                 upper;
  logic [111:0]         history [SLOTS];
  logic [111:0]         slot_rows;
  logic [15:0]          newest;

  assign slot = h2_column[SLOT_BITS-1:0];
  assign upper = h2_chroma & h2_column[SLOT_BITS];

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic         chosen;
    logic         shift_high;
    logic         shift_low;
    logic         high_clk;
    logic         low_clk;
    logic [47:0]  high_rows;
    logic [63:0]  low_rows;

    assign chosen = h2_valid & ((slot == SLOT_BITS'(index))
                                | (h2_pair & (slot == SLOT_BITS'(index - 1))));
    assign shift_high = chosen & ~upper;
    assign shift_low = chosen & (~h2_chroma | upper);

    elr_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (shift_high),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    elr_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (shift_low),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    // oldest row in the low bits
    always_ff @(posedge high_clk) begin
      high_rows <= {h2_result[index % 2], high_rows[47:16]};
    end

    always_ff @(posedge low_clk) begin
      low_rows <= {h2_chroma ? h2_result[index % 2] : high_rows[15:0], low_rows[63:16]};
    end

    assign history[index] = {high_rows, low_rows};
  end

  assign slot_rows = history[slot];
  assign newest = h2_result[h2_column[0]];

  // vertical filter
  logic                 v1_clk;
  logic                 v1_valid;
  logic [15:0]          v1_rows [8];
  logic [63:0]          v1_coefficients;
  logic [MARK_BITS-1:0] v1_mark;
  logic                 emit;

  assign emit = h2_valid & h2_emit;

  elr_clock_gate u_v1_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (v1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= emit;
    end
  end

  always_ff @(posedge v1_clk) begin
    for (int row = 0; row < 4; row++) begin
      v1_rows[row] <= slot_rows[16 * row +: 16];
    end
    for (int row = 4; row < 7; row++) begin
      v1_rows[row] <= upper ? slot_rows[16 * (row - 3) +: 16] : slot_rows[16 * row +: 16];
    end
    v1_rows[7] <= newest;
    v1_coefficients <= vertical_taps(h2_vcode);
    v1_mark <= h2_mark;
  end

  logic signed [22:0] v_product [8];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      v_product[tap] = row_times(v1_rows[tap], v1_coefficients[8 * tap +: 8]);
    end
  end

  logic                 v2_clk;
  logic                 v2_valid;
  logic signed [22:0]   v2_product [8];
  logic [MARK_BITS-1:0] v2_mark;

  elr_clock_gate u_v2_gate (
    .clk         (clk),
    .enable      (v1_valid),
    .test_enable (scan_en),
    .gated_clk   (v2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      v2_valid <= 1'b0;
    end else begin
      v2_valid <= v1_valid;
    end
  end

  always_ff @(posedge v2_clk) begin
    v2_product <= v_product;
    v2_mark <= v1_mark;
  end

  // the intermediate leaves as p - 8192, which fits 16 bits
  logic signed [22:0] v_total;
  logic               out_clk;

  assign v_total = v2_product[0] + v2_product[1] + v2_product[2] + v2_product[3]
                   + v2_product[4] + v2_product[5] + v2_product[6] + v2_product[7] - 23'sd524288;

  elr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (v2_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= v2_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    out_sample <= 16'(v_total >>> 6);
    out_mark <= v2_mark;
  end

endmodule
