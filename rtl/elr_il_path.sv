module elr_il_path #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  il_cmd_valid,
  output logic                  il_cmd_ready,
  input  logic [1:0]            il_cmd_comp,
  // a pass lies inside its CTB, so only the position within the CTB is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           il_cmd_x,
  input  logic [11:0]           il_cmd_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]            il_cmd_w,
  input  logic [6:0]            il_cmd_h,
  input  logic                  il_cmd_bank,
  input  logic [5:0]            il_cmd_ctb_x,
  input  logic [5:0]            il_cmd_ctb_y,

  output logic                  il_out_valid,
  input  logic                  il_out_ready,
  output logic [10*LANES-1:0]   il_out_sample,
  output logic [1:0]            il_out_count,
  output logic                  il_out_last,

  output logic                  base_req_valid,
  input  logic                  base_req_ready,
  output logic [31:0]           base_req_addr,
  output logic [3:0]            base_req_len,
  output logic [3:0]            base_req_entry,
  input  logic                  rbeat_valid,
  input  logic                  rbeat_client,
  input  logic [3:0]            rbeat_entry,
  input  logic [3:0]            rbeat_index,
  input  logic                  rbeat_last,
  input  logic [127:0]          rbeat_data,

  input  logic [12:0]           cfg_el_width,
  input  logic [12:0]           cfg_el_height,
  input  logic [12:0]           cfg_bl_width,
  input  logic [12:0]           cfg_bl_height,
  input  logic [15:0]           cfg_scale_x,
  input  logic [15:0]           cfg_scale_y,
  input  logic [13:0]           cfg_el_off_x,
  input  logic [13:0]           cfg_el_off_y,
  input  logic [13:0]           cfg_bl_off_x,
  input  logic [13:0]           cfg_bl_off_y,
  input  logic [3:0]            cfg_phase_luma_x,
  input  logic [3:0]            cfg_phase_luma_y,
  input  logic [3:0]            cfg_phase_chroma_x,
  input  logic [3:0]            cfg_phase_chroma_y,
  input  logic [11:0]           cfg_bl_pitch,
  input  logic [55:0]           cfg_bl_luma,
  input  logic [55:0]           cfg_bl_chroma,

  output logic                  il_busy
);

  localparam int DEPTH = 8;

  // columns between the positions of one item: a chroma item is one Cb or Cr pair,
  // and one lane walks a pair column by column
  localparam int CHROMA_STEP = (LANES == 1) ? 1 : 2;

  // configuration registers, whose changes drop the windows built from them
  logic [12:0] el_width;
  logic [12:0] el_height;
  logic [12:0] bl_width;
  logic [12:0] bl_height;
  logic [15:0] scale_x;
  logic [15:0] scale_y;
  logic [13:0] el_off_x;
  logic [13:0] el_off_y;
  logic [13:0] bl_off_x;
  logic [13:0] bl_off_y;
  logic [3:0]  phase_luma_x;
  logic [3:0]  phase_luma_y;
  logic [3:0]  phase_chroma_x;
  logic [3:0]  phase_chroma_y;
  logic [11:0] bl_pitch;
  logic [55:0] bl_luma;
  logic [55:0] bl_chroma;
  logic        drop_all;
  logic [1:0]  drop_bank;
  logic        geometry_changed;

  assign geometry_changed = {cfg_el_width, cfg_el_height, cfg_bl_width, cfg_bl_height, cfg_scale_x, cfg_scale_y,
                             cfg_el_off_x, cfg_el_off_y, cfg_bl_off_x, cfg_bl_off_y, cfg_phase_luma_x, cfg_phase_luma_y,
                             cfg_phase_chroma_x, cfg_phase_chroma_y, cfg_bl_pitch}
                         != {el_width, el_height, bl_width, bl_height, scale_x, scale_y,
                             el_off_x, el_off_y, bl_off_x, bl_off_y, phase_luma_x, phase_luma_y,
                             phase_chroma_x, phase_chroma_y, bl_pitch};

  always_ff @(posedge clk) begin
    el_width <= cfg_el_width;
    el_height <= cfg_el_height;
    bl_width <= cfg_bl_width;
    bl_height <= cfg_bl_height;
    scale_x <= cfg_scale_x;
    scale_y <= cfg_scale_y;
    el_off_x <= cfg_el_off_x;
    el_off_y <= cfg_el_off_y;
    bl_off_x <= cfg_bl_off_x;
    bl_off_y <= cfg_bl_off_y;
    phase_luma_x <= cfg_phase_luma_x;
    phase_luma_y <= cfg_phase_luma_y;
    phase_chroma_x <= cfg_phase_chroma_x;
    phase_chroma_y <= cfg_phase_chroma_y;
    bl_pitch <= cfg_bl_pitch;
    bl_luma <= cfg_bl_luma;
    bl_chroma <= cfg_bl_chroma;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_all <= 1'b1;
      drop_bank <= '0;
    end else begin
      drop_all <= geometry_changed;
      drop_bank[0] <= {cfg_bl_luma[27:0], cfg_bl_chroma[27:0]} != {bl_luma[27:0], bl_chroma[27:0]};
      drop_bank[1] <= {cfg_bl_luma[55:28], cfg_bl_chroma[55:28]} != {bl_luma[55:28], bl_chroma[55:28]};
    end
  end

  // command stage
  logic        command_valid;
  logic [1:0]  command_comp;
  logic [5:0]  command_x;
  logic [5:0]  command_y;
  logic [4:0]  command_w;
  logic [6:0]  command_h;
  logic [12:0] command_key;

  assign il_cmd_ready = !command_valid;

  logic [1:0]  resident;
  logic [25:0] keys;
  logic [37:0] luma_x;
  logic [31:0] luma_y;
  logic [35:0] chroma_x;
  logic [31:0] chroma_y;
  logic [1:0]  hit;
  logic        half;
  logic        start;

  logic        pos_active;
  logic        fill_active;
  logic        setup_active;
  logic        window_free;
  logic        staging_pending;

  localparam int DEPTH_BITS = $clog2(DEPTH);

  logic         cache_write_valid;
  logic [2:0]   cache_write_memory;
  logic [7:0]   cache_write_address;
  logic [127:0] cache_write_data;
  logic         fetch_busy;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      hit[index] = resident[index] && keys[index*13 +: 13] == command_key;
    end
  end

  assign half = hit[1];
  assign window_free = !pos_active && !fill_active && !setup_active;
  assign start = command_valid && hit != 2'b00 && window_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else if (il_cmd_valid && il_cmd_ready) begin
      command_valid <= 1'b1;
    end else if (start) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (il_cmd_valid && il_cmd_ready) begin
      command_comp <= il_cmd_comp;
      command_x <= il_cmd_x[5:0];
      command_y <= il_cmd_y[5:0];
      command_w <= il_cmd_w;
      command_h <= il_cmd_h;
      command_key <= {il_cmd_bank, il_cmd_ctb_x, il_cmd_ctb_y};
    end
  end

  // pass set-up: the first row and word come from the window's fractions and a
  // small product, so the first read leaves in the cycle after the command
  logic        chroma;
  logic [18:0] fraction_x [2];
  logic [15:0] fraction_y [2];
  logic [22:0] product_x;
  logic [21:0] product_y;
  logic [5:0]  column_in_ctb;
  logic [5:0]  row_in_ctb;
  logic [22:0] position_x;
  logic [21:0] position_y;
  logic [6:0]  first_column;
  logic [5:0]  first_row;
  logic [2:0]  first_word;

  assign chroma = command_comp != 2'd0;
  // both halves are summed and the hit picks one, to keep the key compare off the adders
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      fraction_x[index] = chroma ? {1'b0, chroma_x[index*18 +: 18]} : luma_x[index*19 +: 19];
      fraction_y[index] = chroma ? chroma_y[index*16 +: 16] : luma_y[index*16 +: 16];
    end
  end

  assign column_in_ctb = chroma ? {1'b0, command_x[4:0]} : command_x[5:0];
  assign row_in_ctb = chroma ? {1'b0, command_y[4:0]} : command_y[5:0];
  assign product_x = 23'(column_in_ctb) * 23'(scale_x);
  assign product_y = 22'(row_in_ctb) * 22'(scale_y);
  assign position_x = half ? 23'(fraction_x[1]) + product_x : 23'(fraction_x[0]) + product_x;
  assign position_y = half ? 22'(fraction_y[1]) + product_y : 22'(fraction_y[0]) + product_y;
  assign first_column = position_x[22:16];
  assign first_row = position_y[21:16];
  assign first_word = chroma ? 3'(first_column >> 2) : 3'(first_column >> 3);

  // pass constants
  logic        pass_chroma;
  logic [17:0] pass_step;
  logic        pass_half;
  logic [2:0]  pass_word;
  logic [5:0]  pass_row;
  logic [20:0] pass_x;
  logic [15:0] pass_y;
  logic [4:0]  pass_w;
  logic [6:0]  pass_h;
  logic        pass_tag;
  logic [5:0]  pass_span;
  logic [2:0]  pass_groups;
  logic [1:0]  setup_step;

  // The position generator starts from a flop of its own, since its start fans out
  // widely. Its step follows the pass a cycle later, which is before its first use.
  logic pos_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_start <= 1'b0;
    end else begin
      pos_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    pass_step <= 18'(scale_x) * 18'(pass_chroma ? CHROMA_STEP : LANES);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_step <= '0;
      pass_tag <= 1'b0;
    end else if (start) begin
      setup_step <= 2'd1;
      pass_tag <= !pass_tag;
    end else if (setup_step != 2'd0) begin
      setup_step <= setup_step + 2'd1;
    end
  end

  assign setup_active = setup_step != 2'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      pass_chroma <= chroma;
      pass_half <= half;
      pass_word <= first_word;
      pass_row <= first_row;
      pass_w <= command_w;
      pass_h <= command_h;
      pass_y <= position_y[15:0];
      // window column of the first tap: luma words start at column 0, CbCr words at column 4
      pass_x <= chroma ? {2'd0, 3'd2 + {1'b0, first_column[1:0]}, position_x[15:0]}
                       : {2'd0, first_column[2:0], position_x[15:0]};
    end
    if (setup_step == 2'd1) begin
      pass_span <= 6'((22'(pass_x) + 22'(pass_w - 5'd1) * 22'(scale_x)) >> 16);
    end
  end

  // words of the strip per row, known before the fill needs them
  always_comb begin
    logic [5:0] reach;
    if (pass_chroma) begin
      reach = pass_span + 6'd5;
      pass_groups = 3'(reach >> 2);
    end else begin
      reach = pass_span + 6'd7;
      pass_groups = 3'(reach >> 4) + 3'd1;
    end
  end

  // window loads: a fill takes the strip's first group in every row, then the
  // next group, so the first item waits only for the first two words of each row
  logic [2:0]  load_group;
  logic [2:0]  load_slot;
  logic        staging_active;
  logic        staging_ready;
  logic [5:0]  next_row;
  logic        window_shift;

  logic        read_valid;
  logic        read_fill;
  logic [2:0]  read_group;
  logic [2:0]  read_slot;
  logic [5:0]  read_row;
  logic        read_last;
  logic [2:0]  read_word;
  logic [7:0]  even_address;
  logic [7:0]  odd_address;
  logic [7:0]  chroma_address;

  always_comb begin
    logic [4:0] luma_word;
    logic [4:0] even_word;
    logic [4:0] odd_word;
    if (start) begin
      read_valid = 1'b1;
      read_fill = 1'b1;
      read_group = '0;
      read_slot = chroma ? 3'd4 : 3'd0;
      read_row = first_row;
      read_word = first_word;
    end else begin
      read_valid = fill_active || staging_active;
      read_fill = fill_active;
      read_group = load_group;
      read_slot = fill_active ? load_slot : 3'd0;
      read_row = fill_active ? pass_row + 6'(load_slot) - (pass_chroma ? 6'd4 : 6'd0) : next_row;
      read_word = pass_word;
    end
    luma_word = 5'(read_word) + {1'b0, read_group, 1'b0};
    even_word = (luma_word + 5'd1) >> 1;
    odd_word = luma_word >> 1;
    even_address = {read_row, 2'b00} + {3'd0, even_word};
    odd_address = {read_row, 2'b00} + {3'd0, odd_word};
    chroma_address = {read_row[4:0], 3'b000} + 8'(read_word) + 8'(read_group);
    // the first read of a pass is on group 0, whose words never pass the row's fourth pair
    if (start) begin
      even_address = {first_row, 2'((first_word + 3'd1) >> 1)};
      odd_address = {first_row, 2'(first_word >> 1)};
      chroma_address = {first_row[4:0], first_word};
    end
  end

  // the fill's last group is counted once the set-up knows it
  assign read_last = (read_fill ? read_slot == 3'd7 : 1'b1) && (setup_step == 2'd1 || setup_step == 2'd2 ? 1'b0 : read_group == pass_groups - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b0;
      staging_active <= 1'b0;
    end else begin
      if (start) begin
        fill_active <= 1'b1;
        load_group <= '0;
        load_slot <= chroma ? 3'd5 : 3'd1;
        staging_active <= 1'b0;
      end else if (fill_active) begin
        load_slot <= load_slot + 3'd1;
        if (load_slot == 3'd7) begin
          load_slot <= pass_chroma ? 3'd4 : 3'd0;
          load_group <= load_group + 3'd1;
          if (read_last) begin
            fill_active <= 1'b0;
            load_group <= '0;
          end
        end
      end else if (staging_active) begin
        load_group <= load_group + 3'd1;
        if (read_last) begin
          staging_active <= 1'b0;
          load_group <= '0;
        end
      end else if (pos_active && !staging_ready && !staging_pending && !setup_active) begin
        staging_active <= 1'b1;
        load_group <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_row <= first_row + (chroma ? 6'd4 : 6'd8);
    end else if (window_shift) begin
      next_row <= next_row + 6'd1;
    end
  end

  // loads in flight: the address register, then the memory
  logic        flight_valid [2];
  logic        flight_fill [2];
  logic        flight_last [2];
  logic [2:0]  flight_slot [2];
  logic [2:0]  flight_group [2];
  logic        flight_tag [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= read_valid;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    flight_fill[0] <= read_fill;
    flight_last[0] <= read_last;
    flight_slot[0] <= read_slot;
    flight_group[0] <= read_group;
    flight_tag[0] <= start ? !pass_tag : pass_tag;
    flight_fill[1] <= flight_fill[0];
    flight_last[1] <= flight_last[0];
    flight_slot[1] <= flight_slot[0];
    flight_group[1] <= flight_group[0];
    flight_tag[1] <= flight_tag[0];
  end

  assign staging_pending = (flight_valid[0] && !flight_fill[0]) || (flight_valid[1] && !flight_fill[1]);

  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic [127:0] chroma_data;
  logic         load_valid;
  logic [3:0]   load_target;
  logic [6:0]   load_units;
  logic [159:0] load_data;
  logic         load_current;

  assign load_current = flight_valid[1] && flight_tag[1] == pass_tag;
  assign load_valid = flight_valid[1];
  assign load_target = flight_fill[1] ? {1'b0, flight_slot[1]} : 4'd8;

  // A luma group covers four units of four samples, a CbCr word one unit after the
  // first. The window's Cr slots (and luma rows 0 to 3) take a unit from the load's
  // next group of four, so a CbCr word puts its Cb samples in the unit's own group and
  // its Cr samples in the next one, and luma data for rows 0 to 3 comes rotated.
  always_comb begin
    logic [127:0] low;
    logic [127:0] high;
    logic [159:0] luma;
    low = pass_word[0] ? odd_data : even_data;
    high = pass_word[0] ? even_data : odd_data;
    for (int sample = 0; sample < 8; sample++) begin
      luma[sample*10 +: 10] = low[sample*16 +: 10];
      luma[(sample+8)*10 +: 10] = high[sample*16 +: 10];
    end
    if (pass_chroma) begin
      load_units = 7'(1) << (flight_group[1] + 3'd1);
      for (int sample = 0; sample < 16; sample++) begin
        load_data[sample*10 +: 10] = chroma_data[(sample % 4) * 32 + ((sample / 4) % 2 == int'(flight_group[1][0]) ? 16 : 0) +: 10];
      end
    end else begin
      load_units = flight_group[1][0] ? 7'h70 : 7'h0F;
      load_data = (flight_fill[1] && flight_slot[1] < 3'd4) ? {luma[119:0], luma[159:120]} : luma;
    end
  end

  // columns the items may read, counting the fill's last row in the cycle it lands
  // while that row's load stays within the first sixteen columns
  logic [4:0] limit;
  logic [4:0] loaded_limit;
  logic [4:0] group_limit;

  assign group_limit = pass_chroma ? 5'd7 + {flight_group[1], 2'b00} : {flight_group[1][0], 4'b1111};
  assign loaded_limit = (load_current && flight_fill[1] && flight_slot[1] == 3'd7 && group_limit <= 5'd15) ? group_limit : limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= '0;
      staging_ready <= 1'b0;
    end else begin
      if (start) begin
        limit <= '0;
        staging_ready <= 1'b0;
      end else begin
        if (load_current && flight_fill[1] && flight_slot[1] == 3'd7) begin
          limit <= flight_last[1] ? 5'd31 : group_limit;
        end
        if (window_shift) begin
          staging_ready <= 1'b0;
        end else if (load_current && !flight_fill[1] && flight_last[1]) begin
          staging_ready <= 1'b1;
        end
      end
    end
  end

  // position generator
  logic                 issue;
  logic [LANES*5-1:0]   next_sel;
  logic [LANES*4-1:0]   next_phase_x;
  logic [3:0]           next_phase_y;
  logic                 next_cr;
  logic [1:0]           next_count;
  logic                 next_last;
  logic [DEPTH_BITS:0]  outstanding;
  logic                 space;

  assign space = outstanding < (DEPTH_BITS+1)'(DEPTH);

  elr_pos_gen #(
    .LANES (LANES)
  ) u_pos_gen (
    .clk            (clk),
    .rst            (rst),
    .start          (pos_start),
    .start_x        (pass_x),
    .start_y        (pass_y),
    .width          (pass_w),
    .height         (pass_h),
    .chroma         (pass_chroma),
    .lane_step      (scale_x),
    .step_x         (pass_step),
    .step_y         (scale_y),
    .space          (space),
    .staging_ready  (staging_ready),
    .loaded_limit   (loaded_limit),
    .active         (pos_active),
    .issue          (issue),
    .window_shift   (window_shift),
    .next_sel       (next_sel),
    .next_phase_x   (next_phase_x),
    .next_phase_y   (next_phase_y),
    .next_cr        (next_cr),
    .next_count     (next_count),
    .next_last      (next_last)
  );

  // strip window and lanes
  logic [LANES*8*8*10-1:0] item_samples;
  logic [10*LANES-1:0]     lane_sample;

  elr_strip_window #(
    .LANES (LANES)
  ) u_window (
    .clk           (clk),
    .scan_en       (scan_en),
    .active        (pos_active),
    .chroma        (pass_chroma),
    .load_valid    (load_valid),
    .load_slot     (load_target),
    .load_units    (load_units),
    .load_data     (load_data),
    .shift         (window_shift),
    .next_sel      (next_sel),
    .item_samples  (item_samples)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    elr_upsample_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .active       (pos_active),
      .issue        (issue),
      .next_phase_x (next_phase_x[lane*4 +: 4]),
      .next_phase_y (next_phase_y),
      .next_cr      (next_cr),
      .chroma       (pass_chroma),
      .samples      (item_samples[lane*640 +: 640]),
      .sample       (lane_sample[lane*10 +: 10])
    );
  end

  // item sideband follows the lanes' four stages into the output queue
  logic [3:0] stage_valid;
  logic [1:0] stage_count [4];
  logic       stage_last [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_count[0] <= next_count;
    stage_last[0] <= next_last;
    for (int stage = 1; stage < 4; stage++) begin
      stage_count[stage] <= stage_count[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
  end

  // output queue, with room held for every item in flight
  localparam int ENTRY = 10 * LANES + 3;

  logic [ENTRY-1:0]      queue [DEPTH];
  logic [DEPTH_BITS-1:0] write_pointer;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic [DEPTH_BITS:0]   queued;
  logic                  push;
  logic                  pop;
  logic [10*LANES-1:0]   masked_sample;

  assign push = stage_valid[3];
  assign pop = il_out_valid && il_out_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      masked_sample[lane*10 +: 10] = (2'(lane) < stage_count[3]) ? lane_sample[lane*10 +: 10] : 10'd0;
    end
  end

  // the queue's head is the output register, loaded straight from the lanes when the queue is empty
  logic take;
  logic [ENTRY-1:0] pushed;
  logic [ENTRY-1:0] head;

  assign take = !il_out_valid || pop;
  assign pushed = {stage_last[3], stage_count[3], masked_sample};

  always_ff @(posedge clk) begin
    if (push && !(take && queued == '0)) begin
      queue[write_pointer] <= pushed;
    end
    if (take) begin
      head <= (queued != '0) ? queue[read_pointer] : pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      outstanding <= '0;
      il_out_valid <= 1'b0;
    end else begin
      if (push && !(take && queued == '0)) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take && queued != '0) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queued <= queued + (DEPTH_BITS+1)'(push && !(take && queued == '0)) - (DEPTH_BITS+1)'(take && queued != '0);
      if (take) begin
        il_out_valid <= queued != '0 || push;
      end
      outstanding <= outstanding + (DEPTH_BITS+1)'(issue) - (DEPTH_BITS+1)'(pop);
    end
  end

  assign {il_out_last, il_out_count, il_out_sample} = head;

  // base windows
  elr_base_fetch u_fetch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .el_width       (el_width),
    .el_height      (el_height),
    .bl_width       (bl_width),
    .bl_height      (bl_height),
    .scale_x        (scale_x),
    .scale_y        (scale_y),
    .el_off_x       (el_off_x),
    .el_off_y       (el_off_y),
    .bl_off_x       (bl_off_x),
    .bl_off_y       (bl_off_y),
    .phase_luma_x   (phase_luma_x),
    .phase_luma_y   (phase_luma_y),
    .phase_chroma_x (phase_chroma_x),
    .phase_chroma_y (phase_chroma_y),
    .bl_pitch       (bl_pitch),
    .bl_luma        (bl_luma),
    .bl_chroma      (bl_chroma),
    .drop_all       (drop_all),
    .drop_bank      (drop_bank),
    .demand_valid   (command_valid && hit == 2'b00),
    .demand_key     (command_key),
    .pass_start     (start),
    .pass_half      (start ? half : pass_half),
    .pass_active    (pos_active || fill_active || setup_active),
    .resident       (resident),
    .keys           (keys),
    .luma_x         (luma_x),
    .luma_y         (luma_y),
    .chroma_x       (chroma_x),
    .chroma_y       (chroma_y),
    .base_req_valid (base_req_valid),
    .base_req_ready (base_req_ready),
    .base_req_addr  (base_req_addr),
    .base_req_len   (base_req_len),
    .base_req_entry (base_req_entry),
    .rbeat_valid    (rbeat_valid),
    .rbeat_client   (rbeat_client),
    .rbeat_entry    (rbeat_entry),
    .rbeat_index    (rbeat_index),
    .rbeat_last     (rbeat_last),
    .rbeat_data     (rbeat_data),
    .write_valid    (cache_write_valid),
    .write_memory   (cache_write_memory),
    .write_address  (cache_write_address),
    .write_data     (cache_write_data),
    .busy           (fetch_busy)
  );

  elr_base_cache u_cache (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .write_valid         (cache_write_valid),
    .write_memory        (cache_write_memory),
    .write_address       (cache_write_address),
    .write_data          (cache_write_data),
    .read_valid          (read_valid),
    .read_half           (start ? half : pass_half),
    .read_chroma         (start ? chroma : pass_chroma),
    .read_even_address   (even_address),
    .read_odd_address    (odd_address),
    .read_chroma_address (chroma_address),
    .even_data           (even_data),
    .odd_data            (odd_data),
    .chroma_data         (chroma_data)
  );

  assign il_busy = command_valid || setup_active || fill_active || staging_active || pos_active
                || outstanding != '0 || fetch_busy || flight_valid[0] || flight_valid[1];

endmodule
