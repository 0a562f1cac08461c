module elr_upsample_lane (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              active,
  input  logic              issue,
  input  logic [3:0]        next_phase_x,
  input  logic [3:0]        next_phase_y,
  input  logic              next_cr,
  input  logic              chroma,
  input  logic [8*8*10-1:0] samples,
  output logic [9:0]        sample
);

  // horizontal sums stay within 18 bits, vertical sums within 23: base rows that
  // follow the signs of both filters at phase 8 reach 2,128,352
  localparam int HW = 18;
  localparam int VW = 23;
  localparam int HTERMS = 20;
  localparam int VTERMS = 24;
  localparam int HKEEP = 5;
  localparam int HTERM_WIDTH = 12;
  localparam int VTERM_WIDTH = 17;
  localparam int VKEEP = 6;

  // booth digits per tap, from the coefficient range of each tap over all phases
  localparam int HDIGITS [8] = '{1, 2, 3, 4, 4, 3, 2, 1};
  localparam int VDIGITS [8] = '{1, 2, 3, 4, 4, 4, 4, 2};

  localparam logic signed [7:0] LUMA [16][8] = '{
    '{ 8'sd0,  8'sd0,  8'sd0,   8'sd64, 8'sd0,   8'sd0,   8'sd0,  8'sd0},
    '{ 8'sd0,  8'sd1, -8'sd3,   8'sd63, 8'sd4,  -8'sd2,   8'sd1,  8'sd0},
    '{-8'sd1,  8'sd2, -8'sd5,   8'sd62, 8'sd8,  -8'sd3,   8'sd1,  8'sd0},
    '{-8'sd1,  8'sd3, -8'sd8,   8'sd60, 8'sd13, -8'sd4,   8'sd1,  8'sd0},
    '{-8'sd1,  8'sd4, -8'sd10,  8'sd58, 8'sd17, -8'sd5,   8'sd1,  8'sd0},
    '{-8'sd1,  8'sd4, -8'sd11,  8'sd52, 8'sd26, -8'sd8,   8'sd3, -8'sd1},
    '{-8'sd1,  8'sd3, -8'sd9,   8'sd47, 8'sd31, -8'sd10,  8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd11,  8'sd45, 8'sd34, -8'sd10,  8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd11,  8'sd40, 8'sd40, -8'sd11,  8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd10,  8'sd34, 8'sd45, -8'sd11,  8'sd4, -8'sd1},
    '{-8'sd1,  8'sd4, -8'sd10,  8'sd31, 8'sd47, -8'sd9,   8'sd3, -8'sd1},
    '{-8'sd1,  8'sd3, -8'sd8,   8'sd26, 8'sd52, -8'sd11,  8'sd4, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd5,   8'sd17, 8'sd58, -8'sd10,  8'sd4, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd4,   8'sd13, 8'sd60, -8'sd8,   8'sd3, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd3,   8'sd8,  8'sd62, -8'sd5,   8'sd2, -8'sd1},
    '{ 8'sd0,  8'sd1, -8'sd2,   8'sd4,  8'sd63, -8'sd3,   8'sd1,  8'sd0}
  };

  localparam logic signed [7:0] CHROMA [16][4] = '{
    '{ 8'sd0, 8'sd64, 8'sd0,  8'sd0},
    '{-8'sd2, 8'sd62, 8'sd4,  8'sd0},
    '{-8'sd2, 8'sd58, 8'sd10, -8'sd2},
    '{-8'sd4, 8'sd56, 8'sd14, -8'sd2},
    '{-8'sd4, 8'sd54, 8'sd16, -8'sd2},
    '{-8'sd6, 8'sd52, 8'sd20, -8'sd2},
    '{-8'sd6, 8'sd46, 8'sd28, -8'sd4},
    '{-8'sd4, 8'sd42, 8'sd30, -8'sd4},
    '{-8'sd4, 8'sd36, 8'sd36, -8'sd4},
    '{-8'sd4, 8'sd30, 8'sd42, -8'sd4},
    '{-8'sd4, 8'sd28, 8'sd46, -8'sd6},
    '{-8'sd2, 8'sd20, 8'sd52, -8'sd6},
    '{-8'sd2, 8'sd16, 8'sd54, -8'sd4},
    '{-8'sd2, 8'sd14, 8'sd56, -8'sd4},
    '{-8'sd2, 8'sd10, 8'sd58, -8'sd2},
    '{ 8'sd0, 8'sd4,  8'sd62, -8'sd2}
  };

  // chroma taps sit on taps 2 to 5 horizontally and on rows 4 to 7 vertically
  function automatic logic [7:0] coefficient(logic is_chroma, logic [3:0] phase, int tap, int chroma_first);
    if (!is_chroma) begin
      return LUMA[phase][tap];
    end
    if (tap >= chroma_first && tap < chroma_first + 4) begin
      return CHROMA[phase][tap-chroma_first];
    end
    return 8'd0;
  endfunction

  // digit controls: bit 0 takes the value, bit 1 takes it doubled, bit 2 negates
  function automatic logic [2:0] booth_control(logic [7:0] value, int digit);
    logic [8:0] padded;
    padded = {value, 1'b0};
    case (padded[2*digit +: 3])
      3'b001, 3'b010: return 3'b001;
      3'b011:         return 3'b010;
      3'b100:         return 3'b110;
      3'b101, 3'b110: return 3'b101;
      default:        return 3'b000;
    endcase
  endfunction

  // a negative digit takes the complement, and the missing one comes back through the
  // correction word, as does the sign extension removed by flipping the sign bit
  function automatic logic [VW-1:0] booth_term(logic [VW-1:0] value, logic [2:0] control, logic [2:0] shift, int width);
    logic [VW-1:0] magnitude;
    logic [VW-1:0] term;
    magnitude = ({VW{control[0]}} & value) | ({VW{control[1]}} & (value << 1));
    term = control[2] ? ~magnitude : magnitude;
    term = (term ^ (VW'(1) << (width - 1))) & ((VW'(1) << width) - VW'(1));
    return term << shift;
  endfunction

  function automatic logic [VW-1:0] correction_word(logic [7:0] weights [8], int digits [8], logic [VW-1:0] rounding, int width);
    logic [VW-1:0] correction;
    logic [8:0]    padded;
    correction = rounding;
    for (int tap = 0; tap < 8; tap++) begin
      padded = {weights[tap], 1'b0};
      for (int digit = 0; digit < digits[tap]; digit++) begin
        correction = correction - (VW'(1) << (width - 1 + 2 * digit));
        if (padded[2*digit+2] && !(padded[2*digit+1] && padded[2*digit])) begin
          correction = correction + (VW'(1) << (2 * digit));
        end
      end
    end
    return correction;
  endfunction

  typedef logic [3*HTERMS-1:0] h_controls_t [32];
  typedef logic [3*VTERMS-1:0] v_controls_t [32];
  typedef logic [VW-1:0]       corrections_t [32];

  function automatic h_controls_t h_control_table();
    h_controls_t table_out;
    logic [3*HTERMS-1:0] entry;
    int slot;
    for (int mode = 0; mode < 32; mode++) begin
      entry = '0;
      slot = 0;
      for (int tap = 0; tap < 8; tap++) begin
        for (int digit = 0; digit < HDIGITS[tap]; digit++) begin
          entry[3*slot +: 3] = booth_control(coefficient(mode[4], mode[3:0], tap, 2), digit);
          slot = slot + 1;
        end
      end
      table_out[mode] = entry;
    end
    return table_out;
  endfunction

  function automatic v_controls_t v_control_table();
    v_controls_t table_out;
    logic [3*VTERMS-1:0] entry;
    int slot;
    for (int mode = 0; mode < 32; mode++) begin
      entry = '0;
      slot = 0;
      for (int row = 0; row < 8; row++) begin
        for (int digit = 0; digit < VDIGITS[row]; digit++) begin
          entry[3*slot +: 3] = booth_control(coefficient(mode[4], mode[3:0], row, 4), digit);
          slot = slot + 1;
        end
      end
      table_out[mode] = entry;
    end
    return table_out;
  endfunction

  function automatic corrections_t correction_table(int chroma_first, int digits [8], logic [VW-1:0] rounding, int width);
    corrections_t table_out;
    logic [7:0]   weights [8];
    for (int mode = 0; mode < 32; mode++) begin
      for (int tap = 0; tap < 8; tap++) begin
        weights[tap] = coefficient(mode[4], mode[3:0], tap, chroma_first);
      end
      table_out[mode] = correction_word(weights, digits, rounding, width);
    end
    return table_out;
  endfunction

  localparam h_controls_t  H_CONTROLS    = h_control_table();
  localparam v_controls_t  V_CONTROLS    = v_control_table();
  localparam corrections_t H_CORRECTIONS = correction_table(2, HDIGITS, '0, HTERM_WIDTH);
  localparam corrections_t V_CORRECTIONS = correction_table(4, VDIGITS, VW'(512), VTERM_WIDTH);

  // lane clock
  logic valid_item;
  logic valid_h1;
  logic valid_h2;
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_item <= 1'b0;
      valid_h1 <= 1'b0;
      valid_h2 <= 1'b0;
    end else begin
      valid_item <= issue;
      valid_h1 <= valid_item;
      valid_h2 <= valid_h1;
    end
  end

  elr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (active | valid_item | valid_h1 | valid_h2),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // item stage: horizontal digit controls looked up while the item issues
  logic [2:0]    h_control [HTERMS];
  logic [HW-1:0] h_correction;
  logic [3:0]    item_phase_y;
  logic          item_chroma;
  logic          item_cr;

  always_ff @(posedge lane_clk) begin
    for (int slot = 0; slot < HTERMS; slot++) begin
      h_control[slot] <= H_CONTROLS[{chroma, next_phase_x}][3*slot +: 3];
    end
    h_correction <= HW'(H_CORRECTIONS[{chroma, next_phase_x}]);
    item_phase_y <= next_phase_y;
    item_chroma <= chroma;
    item_cr <= next_cr;
  end

  // horizontal filter, first half: taps and partial compression
  logic [HW-1:0] h1_sum [8][HKEEP];
  logic [2:0]    v_control [VTERMS];
  logic [VW-1:0] v_correction;

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [HW-1:0] term [HTERMS+1];
    logic [HW-1:0] kept [HKEEP];

    always_comb begin
      int slot;
      slot = 0;
      for (int tap = 0; tap < 8; tap++) begin
        for (int digit = 0; digit < HDIGITS[tap]; digit++) begin
          term[slot] = HW'(booth_term(VW'(samples[(row*8+tap)*10 +: 10]), h_control[slot], 3'(2 * digit), HTERM_WIDTH));
          slot = slot + 1;
        end
      end
      term[HTERMS] = h_correction;
    end

    elr_csa_reduce #(
      .INPUTS  (HTERMS + 1),
      .OUTPUTS (HKEEP),
      .WIDTH   (HW)
    ) u_reduce (
      .operand (term),
      .result  (kept)
    );

    always_ff @(posedge lane_clk) begin
      h1_sum[row] <= kept;
    end
  end

  // vertical digit controls, looked up a stage ahead of their use
  logic [3:0] h1_phase_y;
  logic       h1_chroma;
  logic       h1_cr;
  logic       h2_cr;

  always_ff @(posedge lane_clk) begin
    h1_phase_y <= item_phase_y;
    h1_chroma <= item_chroma;
    h1_cr <= item_cr;
    h2_cr <= h1_cr;
    for (int slot = 0; slot < VTERMS; slot++) begin
      v_control[slot] <= V_CONTROLS[{h1_chroma, h1_phase_y}][3*slot +: 3];
    end
    v_correction <= V_CORRECTIONS[{h1_chroma, h1_phase_y}];
  end

  // horizontal filter, second half: t = sum >> 2
  logic signed [15:0] h2_t [8];

  for (genvar row = 0; row < 8; row++) begin : g_finish
    logic [HW-1:0] total;
    always_comb begin
      total = '0;
      for (int index = 0; index < HKEEP; index++) begin
        total = total + h1_sum[row][index];
      end
    end
    always_ff @(posedge lane_clk) begin
      h2_t[row] <= total[17:2];
    end
  end

  // vertical filter, first half, with the rounding offset in the correction word.
  // Cr rows lie in rows 0 to 3 of the window and take the place of the Cb rows here.
  logic signed [15:0] v_row [8];
  logic [VW-1:0]      v_term [VTERMS+1];
  logic [VW-1:0]      v_kept [VKEEP];
  logic [VW-1:0]      v1_sum [VKEEP];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      v_row[row] = h2_t[row];
      v_row[row+4] = h2_cr ? h2_t[row] : h2_t[row+4];
    end
  end

  always_comb begin
    int slot;
    slot = 0;
    for (int row = 0; row < 8; row++) begin
      for (int digit = 0; digit < VDIGITS[row]; digit++) begin
        v_term[slot] = booth_term(VW'(v_row[row]), v_control[slot], 3'(2 * digit), VTERM_WIDTH);
        slot = slot + 1;
      end
    end
    v_term[VTERMS] = v_correction;
  end

  elr_csa_reduce #(
    .INPUTS  (VTERMS + 1),
    .OUTPUTS (VKEEP),
    .WIDTH   (VW)
  ) u_vertical_reduce (
    .operand (v_term),
    .result  (v_kept)
  );

  always_ff @(posedge lane_clk) begin
    v1_sum <= v_kept;
  end

  // vertical filter, second half: round, shift and clip
  logic [VW-1:0] v_total;
  logic signed [12:0] v_scaled;

  always_comb begin
    v_total = '0;
    for (int index = 0; index < VKEEP; index++) begin
      v_total = v_total + v1_sum[index];
    end
  end

  assign v_scaled = v_total[VW-1:10];
  assign sample = v_scaled[12] ? 10'd0 : (v_scaled[11:10] != 2'd0 ? 10'd1023 : v_scaled[9:0]);

endmodule
