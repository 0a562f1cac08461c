module elr_combiner #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pass_push,
  input  logic [78:0]           pass_data,
  output logic                  pass_space,

  input  logic                  il_out_valid,
  output logic                  il_out_ready,
  input  logic [10*LANES-1:0]   il_out_sample,
  input  logic [1:0]            il_out_count,
  input  logic                  il_out_last,

  input  logic                  tp_out_valid,
  output logic                  tp_out_ready,
  input  logic [16*LANES-1:0]   tp_out_sample,
  input  logic [1:0]            tp_out_count,
  input  logic                  tp_out_last,

  input  logic                  resid_valid,
  output logic                  resid_ready,
  input  logic [31:0]           resid_data,

  output logic                  park_write_valid,
  input  logic                  park_write_ready,
  output logic [31:0]           park_write_data,
  output logic                  park_write_last,
  input  logic                  park_read_valid,
  output logic                  park_read_ready,
  input  logic [31:0]           park_read_data,

  output logic                  out_valid,
  output logic [19:0]           out_samples,
  output logic [1:0]            out_count,
  output logic [1:0]            out_comp,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_row_start,
  output logic                  out_inter_layer,
  output logic [3:0]            out_tag,
  output logic [2:0]            in_flight,
  input  logic                  credit,

  output logic                  busy
);

  // two slices carry every lane count above one; the park and the output take two samples a cycle
  localparam int SLICES = (LANES == 1) ? 1 : 2;
  localparam int QUEUE = 7;

  localparam logic [1:0] PARK = 2'd1;
  localparam logic [1:0] COMBINE = 2'd2;
  localparam logic [1:0] TWIN = 2'd3;

  // pass queue: seven entries and a head register; an entry always passes through the queue, so the
  // scheduler's weighting logic ends at a register
  logic [78:0] queue [QUEUE];
  logic [2:0] queue_count;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [78:0] pass;
  logic pass_valid;
  logic pass_done;
  logic pass_load;
  logic pass_enter;
  logic [78:0] next_pass;
  logic [3:0] pass_total;

  function automatic logic [2:0] step(input logic [2:0] pointer);
    return (pointer == 3'(QUEUE - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign pass_load = ~pass_valid | pass_done;
  assign pass_total = {1'b0, queue_count} + {3'd0, pass_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      queue_count <= 3'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      pass_space <= 1'b0;
    end else begin
      if (pass_load) begin
        pass_valid <= queue_count != 3'd0;
      end
      if (pass_push) begin
        queue_tail <= step(queue_tail);
      end
      if (pass_enter) begin
        queue_head <= step(queue_head);
      end
      queue_count <= queue_count + {2'd0, pass_push} - {2'd0, pass_enter};
      // room for the entry in flight in the scheduler and one more
      pass_space <= pass_total + {3'd0, pass_push} <= 4'(QUEUE - 1);
    end
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : pass_queue
    logic entry_clk;

    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_push & (queue_tail == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [78:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= pass_data;
    end

    assign queue[entry] = entry_data;
  end

  logic pass_clk;

  assign pass_enter = pass_load & (queue_count != 3'd0);
  // queue_head never passes 6, so entry 6 also stands for 7 and no read goes past the last entry
  assign next_pass = ~queue_head[2] ? queue[{1'b0, queue_head[1:0]}]
                     : queue_head[1] ? queue[6] : queue[{2'b10, queue_head[0]}];

  elr_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enter),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // operand selects of the park products, decoded as the pass loads so that the kind decode stays
  // off the path of the parked samples
  logic pass_parked;
  logic pass_twin;

  always_ff @(posedge pass_clk) begin
    pass <= next_pass;
    pass_parked <= next_pass[2:1] == COMBINE;
    pass_twin <= next_pass[2:1] == TWIN;
  end

  // pass fields; a chroma pass carries the weighting of Cb and of Cr
  logic pass_source;
  logic [1:0] pass_kind;
  logic [4:0] pass_width;
  logic pass_chroma;
  logic pass_first;
  logic pass_last;
  logic [3:0] pass_tag;
  logic pass_inter_layer;
  logic pass_resid;
  logic [28:0] first_weighting;
  logic [28:0] cr_weighting;
  logic [3:0] pass_shift;

  assign pass_source = pass[0];
  assign pass_kind = pass[2:1];
  assign pass_width = pass[7:3];
  assign pass_chroma = pass[8];
  assign pass_first = pass[9];
  assign pass_last = pass[10];
  assign pass_tag = pass[14:11];
  assign pass_inter_layer = pass[15];
  assign pass_resid = pass[16];
  assign first_weighting = pass[45:17];
  assign cr_weighting = pass[74:46];
  assign pass_shift = pass[78:75];

  // source select; samples travel as q = p - 8192, which fits 16 bits over the whole range of p,
  // and the temporal path already delivers them so
  logic source_valid;
  logic source_last;
  logic [1:0] source_count;
  logic [15:0] source_q [LANES];
  logic [15:0] upsampled_q [LANES];

  assign source_valid = pass_source ? tp_out_valid : il_out_valid;
  assign source_last = pass_source ? tp_out_last : il_out_last;
  assign source_count = pass_source ? tp_out_count : il_out_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [9:0] upsampled;
    logic [15:0] temporal;

    assign upsampled = il_out_sample[10*lane +: 10];
    assign temporal = tp_out_sample[16*lane +: 16];
    assign upsampled_q[lane] = {{3{~upsampled[9]}}, upsampled[8:0], 4'd0};
    assign source_q[lane] = pass_source ? temporal : upsampled_q[lane];
  end

  // acceptance
  logic output_pass;
  logic accept_ready;
  logic take;
  logic front_valid;
  logic front_last;
  logic [15:0] front_q [SLICES];
  logic [15:0] twin_q [SLICES];
  logic odd;
  logic pair_end;

  assign output_pass = pass_kind != PARK;
  assign accept_ready = pass_valid & (output_pass ? credit : park_write_ready) & (~(output_pass & pass_resid) | resid_valid) & ((pass_kind != COMBINE) | park_read_valid);
  assign take = accept_ready & front_valid;
  assign pass_done = take & front_last;
  assign pair_end = (SLICES == 2) | odd;

  if (LANES == 3) begin : regroup
    // three-sample beats are regrouped into pairs; rows are even, so a pair never spans two rows
    logic [15:0] buffer [4];
    logic [2:0] filled;
    logic [2:0] after;
    logic last_seen;
    logic beat_ready;
    logic beat_fire;
    logic [2:0] arriving;

    assign front_valid = filled >= 3'd2;
    assign front_q[0] = buffer[0];
    assign front_q[1] = buffer[1];
    assign twin_q[0] = buffer[0];
    assign twin_q[1] = buffer[1];
    assign front_last = last_seen & (filled == 3'd2);
    assign after = filled - (take ? 3'd2 : 3'd0);
    assign beat_ready = pass_valid & ~last_seen & (after <= 3'd1);
    assign beat_fire = beat_ready & source_valid;
    assign arriving = beat_fire ? {1'b0, source_count} : 3'd0;
    assign il_out_ready = beat_ready & ~pass_source;
    assign tp_out_ready = beat_ready & pass_source;

    always_ff @(posedge clk) begin
      if (rst) begin
        filled <= 3'd0;
        last_seen <= 1'b0;
      end else begin
        filled <= after + arriving;
        if (pass_done) begin
          last_seen <= 1'b0;
        end else if (beat_fire & source_last) begin
          last_seen <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int position = 0; position < 4; position++) begin
        if (beat_fire && 3'(position) >= after && 3'(position) < after + arriving) begin
          buffer[position] <= source_q[position - int'(after)];
        end else if (take && position < 2) begin
          buffer[position] <= buffer[position + 2];
        end
      end
    end
  end else begin : direct
    assign front_valid = source_valid;
    assign front_last = source_last;
    assign il_out_ready = accept_ready & ~pass_source;
    assign tp_out_ready = accept_ready & pass_source;

    // a twin pass reads the upsampling path only, so its second operand skips the source select
    for (genvar slice = 0; slice < SLICES; slice++) begin : slices
      assign front_q[slice] = source_q[slice];
      assign twin_q[slice] = upsampled_q[slice];
    end
  end

  // pass position; a chroma row gives Cb(x), Cb(x + 1), Cr(x), Cr(x + 1) for each pair of columns
  logic [5:0] column;
  logic [5:0] column_next;
  logic [5:0] row_samples;
  logic started;
  logic [15:0] held_q;
  logic [1:0] beat_comp;
  logic [28:0] beat_weighting;
  logic [28:0] next_weighting;
  logic signed [8:0] weight_new;
  logic signed [8:0] weight_park;
  logic signed [10:0] round_offset;

  assign row_samples = pass_chroma ? {pass_width, 1'b0} : {1'b0, pass_width};
  assign column_next = (column + 6'(SLICES) == row_samples) ? 6'd0 : column + 6'(SLICES);
  assign beat_comp = pass_chroma ? (column[1] ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= 6'd0;
      started <= 1'b0;
      odd <= 1'b0;
    end else if (take) begin
      column <= column_next;
      started <= ~front_last;
      odd <= (SLICES == 1) & ~odd;
    end
  end

  // the weighting of the next beat is chosen a cycle ahead, which keeps the choice out of the products
  assign next_weighting = pass_enter ? next_pass[45:17] : ((pass_chroma & column_next[1]) ? cr_weighting : first_weighting);

  always_ff @(posedge clk) begin
    if (pass_enter | take) begin
      beat_weighting <= next_weighting;
    end
  end

  assign {weight_new, weight_park, round_offset} = beat_weighting;

  // a single lane parks and reads two samples a word
  always_ff @(posedge clk) begin
    if (take & ~odd) begin
      held_q <= front_q[0];
    end
  end

  assign resid_ready = take & output_pass & pass_resid & pair_end;
  assign park_read_ready = take & (pass_kind == COMBINE) & pair_end;
  assign park_write_valid = take & (pass_kind == PARK) & pair_end;
  assign park_write_data = (SLICES == 2) ? {front_q[SLICES-1], front_q[0]} : {front_q[0], held_q};
  assign park_write_last = front_last;

  // stage m: products, each weight split into its signed top four bits and its low five
  logic m_valid;
  logic m_clk;
  logic signed [19:0] m_new_high [SLICES];
  logic signed [20:0] m_new_low [SLICES];
  logic signed [19:0] m_park_high [SLICES];
  logic signed [20:0] m_park_low [SLICES];
  logic signed [15:0] m_resid [SLICES];
  logic signed [21:0] m_round;
  logic signed [9:0] m_weight_sum;
  logic [3:0] m_shift;
  logic [9:0] m_side;
  logic [9:0] side;
  logic signed [9:0] weight_sum;

  assign side = {pass_tag, pass_inter_layer, column == 6'd0, pass_last & front_last, pass_first & ~started, beat_comp};
  // q = p - 8192, so the sum takes 8192 times each weight back
  assign weight_sum = 10'(weight_new) + 10'(weight_park);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= take & output_pass;
    end
  end

  elr_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (take & output_pass),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : stage_m
    logic signed [15:0] parked;
    logic signed [15:0] park_operand;
    logic signed [15:0] residual;
    logic [17:0] slice_weights;
    logic signed [8:0] slice_new;
    logic signed [8:0] slice_park;

    // each slice keeps its own copy of the weights, which halves their fan-out into the products
    always_ff @(posedge clk) begin
      if (pass_enter | take) begin
        slice_weights <= next_weighting[28:11];
      end
    end

    assign {slice_new, slice_park} = slice_weights;

    if (SLICES == 2) begin : pair
      assign parked = park_read_data[16*slice +: 16];
      assign residual = resid_data[16*slice +: 16];
    end else begin : single
      assign parked = odd ? park_read_data[31:16] : park_read_data[15:0];
      assign residual = odd ? resid_data[31:16] : resid_data[15:0];
    end

    // the upsampled sample of a twin pass stands for both lists, and a uni pass multiplies zero so
    // that nothing unknown enters the sum
    assign park_operand = pass_parked ? parked : (pass_twin ? twin_q[slice] : 16'sd0);

    always_ff @(posedge m_clk) begin
      m_new_high[slice] <= $signed(front_q[slice]) * $signed(slice_new[8:5]);
      m_new_low[slice] <= $signed(front_q[slice]) * $signed({1'b0, slice_new[4:0]});
      m_park_high[slice] <= park_operand * $signed(slice_park[8:5]);
      m_park_low[slice] <= park_operand * $signed({1'b0, slice_park[4:0]});
      m_resid[slice] <= pass_resid ? residual : 16'sd0;
    end
  end

  always_ff @(posedge m_clk) begin
    m_round <= 22'(round_offset) <<< (pass_shift - 4'd1);
    m_weight_sum <= weight_sum;
    m_shift <= pass_shift;
    m_side <= side;
  end

  // stage s: sum
  logic s_valid;
  logic s_clk;
  logic signed [25:0] s_sum [SLICES];
  logic signed [15:0] s_resid [SLICES];
  logic [3:0] s_shift;
  logic [9:0] s_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= m_valid;
    end
  end

  elr_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (m_valid),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : stage_s
    always_ff @(posedge s_clk) begin
      s_sum[slice] <= (26'(m_new_high[slice]) <<< 5) + 26'(m_new_low[slice]) + (26'(m_park_high[slice]) <<< 5) + 26'(m_park_low[slice]) + 26'(m_round) + (26'(m_weight_sum) <<< 13);
      s_resid[slice] <= m_resid[slice];
    end
  end

  always_ff @(posedge s_clk) begin
    s_shift <= m_shift;
    s_side <= m_side;
  end

  // stage t: shift and clip the prediction
  logic t_valid;
  logic t_clk;
  logic [9:0] t_pred [SLICES];
  logic signed [15:0] t_resid [SLICES];
  logic [9:0] t_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= s_valid;
    end
  end

  elr_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (s_valid),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : stage_t
    logic signed [25:0] shifted;
    logic below;
    logic above;

    assign shifted = s_sum[slice] >>> s_shift;
    assign below = shifted[25];
    assign above = ~below & (shifted[24:10] != 15'd0);

    always_ff @(posedge t_clk) begin
      t_pred[slice] <= below ? 10'd0 : (above ? 10'd1023 : shifted[9:0]);
      t_resid[slice] <= s_resid[slice];
    end
  end

  always_ff @(posedge t_clk) begin
    t_side <= s_side;
  end

  // stage c: residual and final clip
  logic c_valid;
  logic c_clk;
  logic [9:0] c_sample [SLICES];
  logic [9:0] c_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= t_valid;
    end
  end

  elr_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : stage_c
    logic signed [16:0] reconstructed;

    assign reconstructed = 17'(t_pred[slice]) + 17'(t_resid[slice]);

    always_ff @(posedge c_clk) begin
      if (reconstructed[16]) begin
        c_sample[slice] <= 10'd0;
      end else if (reconstructed[15:10] != 6'd0) begin
        c_sample[slice] <= 10'd1023;
      end else begin
        c_sample[slice] <= reconstructed[9:0];
      end
    end
  end

  always_ff @(posedge c_clk) begin
    c_side <= t_side;
  end

  // to the output slice
  assign out_valid = c_valid;
  assign out_samples = (SLICES == 2) ? {c_sample[SLICES-1], c_sample[0]} : {10'd0, c_sample[0]};
  assign out_count = 2'(SLICES);
  assign out_comp = c_side[1:0];
  assign out_first = c_side[2];
  assign out_last = c_side[3];
  assign out_row_start = c_side[4];
  assign out_inter_layer = c_side[5];
  assign out_tag = c_side[9:6];
  assign in_flight = {2'd0, m_valid} + {2'd0, s_valid} + {2'd0, t_valid} + {2'd0, c_valid};
  assign busy = pass_valid | (queue_count != 3'd0) | m_valid | s_valid | t_valid | c_valid;

endmodule
