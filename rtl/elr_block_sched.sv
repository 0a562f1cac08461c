module elr_block_sched (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          head_valid,
  output logic          head_ready,
  input  logic [169:0]  head_data,

  input  logic          cfg_ratio_error,
  input  logic [255:0]  cfg_ref_slot,
  input  logic [1727:0] cfg_weight,
  input  logic [1535:0] cfg_offset,
  input  logic [1:0]    cfg_wp_uni,
  input  logic [1:0]    cfg_wp_bi,
  input  logic [5:0]    cfg_denom_luma,
  input  logic [5:0]    cfg_denom_chroma,

  output logic          il_cmd_valid,
  input  logic          il_cmd_ready,
  output logic [1:0]    il_cmd_comp,
  output logic [11:0]   il_cmd_x,
  output logic [11:0]   il_cmd_y,
  output logic [4:0]    il_cmd_w,
  output logic [6:0]    il_cmd_h,
  output logic          il_cmd_bank,
  output logic [5:0]    il_cmd_ctb_x,
  output logic [5:0]    il_cmd_ctb_y,

  output logic          tp_cmd_valid,
  input  logic          tp_cmd_ready,
  output logic [1:0]    tp_cmd_comp,
  output logic [11:0]   tp_cmd_x,
  output logic [11:0]   tp_cmd_y,
  output logic [4:0]    tp_cmd_w,
  output logic [6:0]    tp_cmd_h,
  output logic [15:0]   tp_cmd_mv_x,
  output logic [15:0]   tp_cmd_mv_y,
  output logic [3:0]    tp_cmd_slot,

  output logic          pass_push,
  output logic [78:0]   pass_data,
  input  logic          pass_space,

  output logic          busy
);

  localparam logic [1:0] UNI = 2'd0;
  localparam logic [1:0] PARK = 2'd1;
  localparam logic [1:0] COMBINE = 2'd2;
  localparam logic [1:0] TWIN = 2'd3;

  // block registers
  logic active;
  logic [111:0] block;
  logic block_chroma;
  logic [1:0] block_lists;
  logic [1:0] block_il;
  logic [3:0] block_tag;
  logic [3:0] block_slot [2];
  logic signed [8:0] block_weight [2][3];
  logic signed [7:0] block_offset [2][3];
  logic block_wp_uni;
  logic block_wp_bi;
  logic [2:0] block_denom_luma;
  logic [2:0] block_denom_chroma;

  // settings of the head's bank, read when its first pass issues
  logic head_bank;
  logic [3:0] head_index [2];
  logic [3:0] head_slot [2];
  logic signed [8:0] head_weight [2][3];
  logic signed [7:0] head_offset [2][3];

  assign head_bank = head_data[39];
  assign head_index[0] = head_data[43:40];
  assign head_index[1] = head_data[47:44];

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      head_slot[list] = cfg_ref_slot[4*((head_bank ? 32 : 0) + 16 * list + int'(head_index[list])) +: 4];
      for (int comp = 0; comp < 3; comp++) begin
        head_weight[list][comp] = cfg_weight[9*(3*((head_bank ? 32 : 0) + 16 * list + int'(head_index[list])) + comp) +: 9];
        head_offset[list][comp] = cfg_offset[8*(3*((head_bank ? 32 : 0) + 16 * list + int'(head_index[list])) + comp) +: 8];
      end
    end
  end

  // the block being cut: the registers, or the queue head when a new block starts
  logic [111:0] current;
  logic current_chroma;
  logic [1:0] current_lists;
  logic [1:0] current_il;
  logic current_bi;
  logic current_twin;
  logic current_paired;
  logic [3:0] current_slot [2];
  logic [11:0] current_x;
  logic [11:0] current_y;

  assign current = active ? block : head_data[111:0];
  assign current_chroma = active ? block_chroma : head_data[165];
  assign current_lists = active ? block_lists : head_data[167:166];
  assign current_il = active ? block_il : head_data[169:168];
  assign current_bi = current_lists == 2'b11;
  // both lists of a bi-predicted inter-layer block upsample the same base window with zero motion,
  // so one pass serves as both predictions and only the other bi-predicted blocks park their list 0
  assign current_twin = current_bi & (current_il == 2'b11);
  assign current_paired = current_bi & ~current_twin;
  assign current_slot[0] = active ? block_slot[0] : head_slot[0];
  assign current_slot[1] = active ? block_slot[1] : head_slot[1];
  assign current_x = current[11:0];
  assign current_y = current[23:12];

  // lead position: component (luma, then chroma), strip and row half of the next sub-block
  logic lead_comp;
  logic [1:0] lead_strip;
  logic lead_row;
  logic lead_done;
  logic position_comp;
  logic [1:0] position_strip;
  logic position_row;

  assign position_comp = active ? lead_comp : ~head_data[164];
  assign position_strip = active ? lead_strip : 2'd0;
  assign position_row = active & lead_row;

  // sub-block geometry, from the size fields: strips of 16 with a last one of 2 to 16 columns, and a
  // parked strip wider than 8 cut in two passes when it is taller than half the park allows
  logic [11:0] comp_x;
  logic [11:0] comp_y;
  logic [1:0] last_strip;
  logic [4:0] last_width;
  logic [6:0] comp_height;
  logic [6:0] second_height;
  logic [6:0] half_rows;
  logic wide_last;
  logic final_strip;
  logic split;
  logic [4:0] sub_width;
  logic [6:0] sub_height;
  logic [11:0] sub_x;
  logic [11:0] sub_y;
  logic more_rows;
  logic more_strips;
  logic last_comp;
  logic last_sub;

  always_comb begin
    if (~position_comp) begin
      comp_x = current_x;
      comp_y = current_y;
      last_strip = current[27:26];
      last_width = {3'(current[25:24]) + 3'd1, 2'b00};
      wide_last = current[25];
      comp_height = {5'(current[31:28]) + 5'd1, 2'b00};
      second_height = {1'b0, 4'(current[30:28]) + 4'd1, 2'b00};
      half_rows = 7'd32;
    end else begin
      comp_x = {1'b0, current_x[11:1]};
      comp_y = {1'b0, current_y[11:1]};
      last_strip = {1'b0, current[27]};
      last_width = {4'(current[26:24]) + 4'd1, 1'b0};
      wide_last = current[26];
      comp_height = {1'b0, 5'(current[31:28]) + 5'd1, 1'b0};
      second_height = {2'b00, 4'(current[30:28]) + 4'd1, 1'b0};
      half_rows = 7'd16;
    end

    final_strip = position_strip == last_strip;
    sub_width = final_strip ? last_width : 5'd16;
    split = current_paired & (~final_strip | wide_last) & current[31];
    if (~split) begin
      sub_height = comp_height;
    end else begin
      sub_height = position_row ? second_height : half_rows;
    end
    sub_x = comp_x + {6'd0, position_strip, 4'd0};
    sub_y = comp_y + (position_row ? {5'd0, half_rows} : 12'd0);
    more_rows = split & ~position_row;
    more_strips = ~final_strip;
    last_comp = position_comp | ~current_chroma;
    last_sub = ~more_rows & ~more_strips & last_comp;
  end

  // sub-blocks whose list 0 pass has gone to the park
  logic [1:0] held;
  logic hold_comp [2];
  logic [11:0] hold_x [2];
  logic [11:0] hold_y [2];
  logic [4:0] hold_width [2];
  logic [6:0] hold_height [2];
  logic hold_last [2];
  logic out_started;
  logic [1:0] current_held;
  logic current_lead_done;
  logic current_out_started;

  assign current_held = active ? held : 2'd0;
  assign current_lead_done = active & lead_done;
  assign current_out_started = active & out_started;

  // next pass
  logic park_pass;
  logic combine_pass;
  logic pass_list;
  logic to_tp;
  logic next_comp;
  logic [11:0] next_x;
  logic [11:0] next_y;
  logic [4:0] next_width;
  logic [6:0] next_height;
  logic next_first;
  logic next_last;
  logic block_done;
  logic target_free;
  logic available;
  logic issue;
  logic p_valid;

  // list 0 runs one sub-block ahead, so the park half of the next sub-block fills while the current one drains
  assign park_pass = current_paired & ~current_lead_done & (current_held != 2'd2);
  assign combine_pass = current_paired & ~park_pass;
  assign pass_list = combine_pass | (~current_bi & ~current_lists[0]);
  assign to_tp = ~current_il[pass_list];

  always_comb begin
    if (combine_pass) begin
      next_comp = hold_comp[0];
      next_x = hold_x[0];
      next_y = hold_y[0];
      next_width = hold_width[0];
      next_height = hold_height[0];
      next_last = hold_last[0];
      block_done = current_lead_done & (current_held == 2'd1);
    end else begin
      next_comp = position_comp;
      next_x = sub_x;
      next_y = sub_y;
      next_width = sub_width;
      next_height = sub_height;
      next_last = last_sub;
      block_done = ~current_paired & last_sub;
    end
  end

  assign next_first = ~current_out_started;
  assign target_free = to_tp ? (~tp_cmd_valid | tp_cmd_ready) : (~il_cmd_valid | il_cmd_ready);
  assign available = active | (head_valid & ~cfg_ratio_error);
  assign issue = available & target_free & pass_space;
  assign head_ready = issue & ~active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      lead_comp <= 1'b0;
      lead_strip <= 2'd0;
      lead_row <= 1'b0;
      lead_done <= 1'b0;
      held <= 2'd0;
      out_started <= 1'b0;
    end else if (issue) begin
      active <= ~block_done;
      if (~combine_pass) begin
        if (more_rows) begin
          lead_comp <= position_comp;
          lead_strip <= position_strip;
          lead_row <= 1'b1;
        end else if (more_strips) begin
          lead_comp <= position_comp;
          lead_strip <= position_strip + 2'd1;
          lead_row <= 1'b0;
        end else begin
          lead_comp <= 1'b1;
          lead_strip <= 2'd0;
          lead_row <= 1'b0;
        end
        lead_done <= last_sub;
      end else begin
        lead_done <= current_lead_done;
      end
      if (park_pass) begin
        held <= current_held + 2'd1;
      end else if (combine_pass) begin
        held <= current_held - 2'd1;
      end else begin
        held <= 2'd0;
      end
      out_started <= current_out_started | ~park_pass;
    end
  end

  // hold queue
  logic hold_clk;

  elr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (issue & current_paired),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (park_pass & (current_held == 2'(entry))) begin
        hold_comp[entry] <= position_comp;
        hold_x[entry] <= sub_x;
        hold_y[entry] <= sub_y;
        hold_width[entry] <= sub_width;
        hold_height[entry] <= sub_height;
        hold_last[entry] <= last_sub;
      end else if (combine_pass & (entry == 0)) begin
        hold_comp[0] <= hold_comp[1];
        hold_x[0] <= hold_x[1];
        hold_y[0] <= hold_y[1];
        hold_width[0] <= hold_width[1];
        hold_height[0] <= hold_height[1];
        hold_last[0] <= hold_last[1];
      end
    end
  end

  // block registers load with the first pass of each block
  logic block_clk;

  elr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (head_ready),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= head_data[111:0];
    block_chroma <= head_data[165];
    block_lists <= head_data[167:166];
    block_il <= head_data[169:168];
    block_tag <= head_data[163:160];
    block_slot <= head_slot;
    block_weight <= head_weight;
    block_offset <= head_offset;
    block_wp_uni <= head_bank ? cfg_wp_uni[1] : cfg_wp_uni[0];
    block_wp_bi <= head_bank ? cfg_wp_bi[1] : cfg_wp_bi[0];
    block_denom_luma <= head_bank ? cfg_denom_luma[5:3] : cfg_denom_luma[2:0];
    block_denom_chroma <= head_bank ? cfg_denom_chroma[5:3] : cfg_denom_chroma[2:0];
  end

  // commands
  logic il_clk;
  logic tp_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      il_cmd_valid <= 1'b0;
      tp_cmd_valid <= 1'b0;
    end else begin
      il_cmd_valid <= (issue & ~to_tp) | (il_cmd_valid & ~il_cmd_ready);
      tp_cmd_valid <= (issue & to_tp) | (tp_cmd_valid & ~tp_cmd_ready);
    end
  end

  elr_clock_gate u_il_gate (
    .clk         (clk),
    .enable      (issue & ~to_tp),
    .test_enable (scan_en),
    .gated_clk   (il_clk)
  );

  elr_clock_gate u_tp_gate (
    .clk         (clk),
    .enable      (issue & to_tp),
    .test_enable (scan_en),
    .gated_clk   (tp_clk)
  );

  always_ff @(posedge il_clk) begin
    il_cmd_comp <= {1'b0, next_comp};
    il_cmd_x <= next_x;
    il_cmd_y <= next_y;
    il_cmd_w <= next_width;
    il_cmd_h <= next_height;
    il_cmd_bank <= current[39];
    il_cmd_ctb_x <= current_x[11:6];
    il_cmd_ctb_y <= current_y[11:6];
  end

  always_ff @(posedge tp_clk) begin
    tp_cmd_comp <= {1'b0, next_comp};
    tp_cmd_x <= next_x;
    tp_cmd_y <= next_y;
    tp_cmd_w <= next_width;
    tp_cmd_h <= next_height;
    tp_cmd_mv_x <= pass_list ? current[95:80] : current[63:48];
    tp_cmd_mv_y <= pass_list ? current[111:96] : current[79:64];
    tp_cmd_slot <= current_slot[pass_list];
  end

  // pass stage: weights join one cycle later, from the block registers of the same block
  logic p_clk;
  logic p_source;
  logic [1:0] p_kind;
  logic [4:0] p_width;
  logic p_comp;
  logic p_first;
  logic p_last;
  logic p_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= issue;
    end
  end

  elr_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_source <= to_tp;
    p_kind <= park_pass ? PARK : (combine_pass ? COMBINE : (current_twin ? TWIN : UNI));
    p_width <= next_width;
    p_comp <= next_comp;
    p_first <= next_first & ~park_pass;
    p_last <= next_last & ~park_pass;
    p_list <= pass_list;
  end

  // weights of the pass: luma, or Cb and Cr for a chroma pass
  typedef struct packed {
    logic signed [8:0] weight_new;
    logic signed [8:0] weight_park;
    logic signed [10:0] round_offset;
  } weighting_t;

  function automatic weighting_t weighting(input logic [1:0] kind, input logic list, input int comp);
    weighting_t result;
    logic signed [10:0] offset_0;
    logic signed [10:0] offset_1;
    logic bi;
    offset_0 = 11'(block_offset[0][comp]) <<< 2;
    offset_1 = 11'(block_offset[1][comp]) <<< 2;
    bi = (kind == COMBINE) | (kind == TWIN);
    if (bi & block_wp_bi) begin
      result.weight_new = block_weight[1][comp];
      result.weight_park = block_weight[0][comp];
      result.round_offset = offset_0 + offset_1 + 11'sd1;
    end else if (kind == UNI & block_wp_uni) begin
      result.weight_new = block_weight[list][comp];
      result.weight_park = 9'sd0;
      result.round_offset = ((list ? offset_1 : offset_0) <<< 1) + 11'sd1;
    end else begin
      result.weight_new = 9'sd1;
      result.weight_park = bi ? 9'sd1 : 9'sd0;
      result.round_offset = 11'sd1;
    end
    return result;
  endfunction

  weighting_t first_weighting;
  weighting_t cr_weighting;
  logic p_bi;
  logic explicit;
  logic [3:0] shift;

  // always_comb, as the function reads the block registers besides its arguments
  always_comb begin
    first_weighting = weighting(p_kind, p_list, p_comp ? 1 : 0);
    cr_weighting = weighting(p_kind, p_list, 2);
  end

  assign p_bi = (p_kind == COMBINE) | (p_kind == TWIN);
  assign explicit = p_bi ? block_wp_bi : block_wp_uni;
  assign shift = (explicit ? {1'b0, p_comp ? block_denom_chroma : block_denom_luma} : 4'd0) + (p_bi ? 4'd5 : 4'd4);

  assign pass_push = p_valid;
  assign pass_data = {shift, cr_weighting, first_weighting, block[38], block_il == block_lists, block_tag, p_last, p_first, p_comp, p_width, p_kind, p_source};

  assign busy = active | il_cmd_valid | tp_cmd_valid | p_valid;

endmodule
