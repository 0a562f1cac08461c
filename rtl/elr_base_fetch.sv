module elr_base_fetch (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // registered configuration
  input  logic [12:0]        el_width,
  input  logic [12:0]        el_height,
  input  logic [12:0]        bl_width,
  input  logic [12:0]        bl_height,
  input  logic [15:0]        scale_x,
  input  logic [15:0]        scale_y,
  input  logic signed [13:0] el_off_x,
  input  logic signed [13:0] el_off_y,
  input  logic signed [13:0] bl_off_x,
  input  logic signed [13:0] bl_off_y,
  input  logic [2:0]         phase_luma_x,
  input  logic [2:0]         phase_luma_y,
  input  logic [2:0]         phase_chroma_x,
  input  logic [2:0]         phase_chroma_y,
  input  logic [11:0]        bl_pitch,
  input  logic [55:0]        bl_luma,
  input  logic [55:0]        bl_chroma,
  input  logic               drop_all,
  input  logic [1:0]         drop_bank,

  // windows wanted by the passes
  input  logic               demand_valid,
  input  logic [12:0]        demand_key,
  input  logic               pass_start,
  input  logic               pass_half,
  input  logic               pass_active,

  // window state of each half
  output logic [1:0]         resident,
  output logic [25:0]        keys,
  output logic [37:0]        luma_x,
  output logic [31:0]        luma_y,
  output logic [35:0]        chroma_x,
  output logic [31:0]        chroma_y,

  // fabric requests and returning beats
  output logic               base_req_valid,
  input  logic               base_req_ready,
  output logic [31:0]        base_req_addr,
  output logic [3:0]         base_req_len,
  output logic [3:0]         base_req_entry,
  input  logic               rbeat_valid,
  input  logic               rbeat_client,
  input  logic [3:0]         rbeat_entry,
  // windows are at most eight words wide, so no burst is longer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         rbeat_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               rbeat_last,
  input  logic [127:0]       rbeat_data,

  // cache writes
  output logic               write_valid,
  output logic [2:0]         write_memory,
  output logic [7:0]         write_address,
  output logic [127:0]       write_data,
  output logic               busy
);

  // key: bank in bit 12, CTB column in 11:6, CTB row in 5:0
  logic [12:0] key [2];
  logic [1:0]  valid;
  logic [4:0]  outstanding [2];
  logic        last_half;

  // window geometry of the fetch in progress
  typedef enum logic [2:0] {IDLE, SETUP, ROWS, DONE} state_t;
  state_t      state;
  logic        target;
  logic [12:0] target_key;
  logic        prefetching;

  // set-up products: luma x, luma y, chroma x, chroma y, luma rows, chroma rows
  logic [2:0]         step;
  logic [3:0]         bit_count;
  logic signed [31:0] product;
  logic signed [31:0] accumulator [4];
  logic [23:0]        row_base [2];

  // next window in raster order
  logic [6:0]  ctb_columns;
  logic [6:0]  ctb_rows;
  logic [12:0] next_key;
  logic        next_exists;
  logic        prefetch_wanted;
  logic [12:0] prefetch_key;

  assign ctb_columns = 7'((el_width + 13'd63) >> 6);
  assign ctb_rows = 7'((el_height + 13'd63) >> 6);

  always_comb begin
    logic [12:0] current;
    current = key[pass_half];
    next_exists = 1'b1;
    if (7'(current[11:6]) + 7'd1 < ctb_columns) begin
      next_key = {current[12], current[11:6] + 6'd1, current[5:0]};
    end else begin
      next_key = {current[12], 6'd0, current[5:0] + 6'd1};
      next_exists = 7'(current[5:0]) + 7'd1 < ctb_rows;
    end
  end

  // window per component and axis, from the accumulators of the CTB's first sample
  logic signed [15:0] first_ref [4];
  logic signed [15:0] last_ref [4];
  logic signed [15:0] first_need [4];
  logic signed [15:0] last_need [4];

  always_comb begin
    logic signed [31:0] span;
    for (int axis = 0; axis < 4; axis++) begin
      span = (axis < 2) ? 32'sd63 : 32'sd31;
      first_ref[axis] = 16'(accumulator[axis] >>> 16);
      last_ref[axis] = 16'((accumulator[axis] + span * $signed({16'd0, (axis % 2 == 0) ? scale_x : scale_y})) >>> 16);
      first_need[axis] = first_ref[axis] - ((axis < 2) ? 16'sd3 : 16'sd1);
      last_need[axis] = last_ref[axis] + ((axis < 2) ? 16'sd4 : 16'sd2);
    end
  end

  // luma words hold 8 samples, CbCr words 4 pairs
  logic signed [15:0] word_first [2];
  logic [4:0]         word_count [2];
  logic signed [15:0] row_first [2];
  logic [6:0]         row_count [2];
  logic [12:0]        plane_width [2];
  logic [12:0]        plane_height [2];
  logic [12:0]        last_word [2];
  logic [2:0]         edge_unit [2];

  always_comb begin
    plane_width[0] = bl_width;
    plane_height[0] = bl_height;
    plane_width[1] = bl_width >> 1;
    plane_height[1] = bl_height >> 1;
    word_first[0] = first_need[0] >>> 3;
    word_first[1] = first_need[2] >>> 2;
    word_count[0] = 5'((last_need[0] >>> 3) - word_first[0] + 16'sd1);
    word_count[1] = 5'((last_need[2] >>> 2) - word_first[1] + 16'sd1);
    row_first[0] = first_need[1];
    row_first[1] = first_need[3];
    row_count[0] = 7'(last_need[1] - first_need[1] + 16'sd1);
    row_count[1] = 7'(last_need[3] - first_need[3] + 16'sd1);
    last_word[0] = (plane_width[0] - 13'd1) >> 3;
    last_word[1] = (plane_width[1] - 13'd1) >> 2;
    edge_unit[0] = 3'(plane_width[0] - 13'd1);
    edge_unit[1] = {1'b0, 2'(plane_width[1] - 13'd1)};
  end

  // set-up operands
  logic signed [15:0] multiplicand;
  logic [15:0]        multiplier;
  logic signed [31:0] offset_term;

  always_comb begin
    logic [15:0]        scale;
    logic [2:0]         phase;
    logic signed [13:0] el_offset;
    logic signed [13:0] bl_offset;
    logic [11:0]        origin;
    logic signed [15:0] first_row;
    scale = step[0] ? scale_y : scale_x;
    case (step)
      3'd0: begin phase = phase_luma_x;   el_offset = el_off_x;        bl_offset = bl_off_x;        origin = {target_key[11:6], 6'd0}; end
      3'd1: begin phase = phase_luma_y;   el_offset = el_off_y;        bl_offset = bl_off_y;        origin = {target_key[5:0], 6'd0}; end
      3'd2: begin phase = phase_chroma_x; el_offset = el_off_x >>> 1;  bl_offset = bl_off_x >>> 1;  origin = {1'b0, target_key[11:6], 5'd0}; end
      default: begin phase = phase_chroma_y; el_offset = el_off_y >>> 1; bl_offset = bl_off_y >>> 1; origin = {1'b0, target_key[5:0], 5'd0}; end
    endcase
    // acc = (p - elOff) sf + ((sf phase + 2) >> 2) + 2048 - (phase << 14) + (blOff << 16)
    offset_term = 32'sd2048 + $signed(32'((({16'd0, scale} * 32'(phase)) + 32'd2) >> 2))
                - $signed(32'(phase) << 14) + ($signed(32'(bl_offset)) <<< 16);
    first_row = step[0] ? row_first[1] : row_first[0];
    if (step < 3'd4) begin
      multiplicand = $signed({4'd0, origin}) - 16'(el_offset);
      multiplier = scale;
    end else begin
      // first row of the plane window, clamped into the picture
      if (first_row < 16'sd0) begin
        multiplicand = 16'sd0;
      end else if (first_row > $signed({3'd0, plane_height[step[0]]}) - 16'sd1) begin
        multiplicand = $signed({3'd0, plane_height[step[0]]}) - 16'sd1;
      end else begin
        multiplicand = first_row;
      end
      multiplier = {4'd0, bl_pitch};
    end
  end

  // request generation over rows and words
  logic               plane;
  logic [6:0]         row;
  logic signed [15:0] row_unclamped;
  logic [27:0]        row_address;
  logic [4:0]         word;
  logic [15:0]        entry_busy;
  logic [3:0]         free_entry;
  logic               entry_free;

  always_comb begin
    entry_free = 1'b0;
    free_entry = '0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        entry_free = 1'b1;
        free_entry = 4'(entry);
      end
    end
  end

  logic               request_ready;
  logic [27:0]        request_unit;
  logic [4:0]         request_beats;
  logic               request_force;
  logic               request_partial;
  logic [2:0]         request_edge;
  logic signed [15:0] absolute_word;

  always_comb begin
    logic [8:0] to_boundary;
    logic [4:0] in_picture;
    absolute_word = word_first[plane] + 16'(word);
    request_force = 1'b0;
    request_partial = 1'b0;
    request_edge = 3'd0;
    request_beats = 5'd1;
    if (absolute_word < 16'sd0) begin
      request_force = 1'b1;
      request_unit = row_address;
    end else if (absolute_word > $signed({3'd0, last_word[plane]})) begin
      request_force = 1'b1;
      request_edge = edge_unit[plane];
      request_unit = row_address + 28'(last_word[plane]);
    end else begin
      request_unit = row_address + 28'(absolute_word);
      // beats to the 4 KB boundary, to the picture's last word and to the window's last word
      to_boundary = 9'd256 - {1'b0, request_unit[7:0]};
      in_picture = 5'(($signed({3'd0, last_word[plane]}) - absolute_word + 16'sd1 > 16'sd16) ? 16'sd16 :
                      ($signed({3'd0, last_word[plane]}) - absolute_word + 16'sd1));
      request_beats = word_count[plane] - word;
      if (in_picture < request_beats) begin
        request_beats = in_picture;
      end
      if (to_boundary < 9'(request_beats)) begin
        request_beats = 5'(to_boundary);
      end
      request_partial = absolute_word + 16'(request_beats) - 16'sd1 == $signed({3'd0, last_word[plane]});
      request_edge = edge_unit[plane];
    end
    request_ready = state == ROWS && entry_free && (!base_req_valid || base_req_ready);
  end

  // entry table
  logic        entry_half [16];
  logic        entry_chroma [16];
  logic [5:0]  entry_row [16];
  logic [2:0]  entry_word [16];
  logic        entry_force [16];
  logic        entry_partial [16];
  logic [2:0]  entry_edge [16];

  logic        accept;
  assign accept = base_req_valid && base_req_ready;

  logic        issue;
  assign issue = request_ready;

  // beats, registered at the boundary
  logic         beat_valid;
  logic [3:0]   beat_entry;
  logic [2:0]   beat_index;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rbeat_valid && !rbeat_client;
    end
  end

  elr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rbeat_valid && !rbeat_client),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_entry <= rbeat_entry;
    beat_index <= rbeat_index[2:0];
    beat_last <= rbeat_last;
    beat_data <= rbeat_data;
  end

  // sequencer
  logic start_demand;
  logic start_prefetch;
  logic demand_present;
  logic demand_target;
  logic abort;

  always_comb begin
    demand_present = state != IDLE && target_key == demand_key;
    for (int half = 0; half < 2; half++) begin
      if (key[half] == demand_key && valid[half]) begin
        demand_present = 1'b1;
      end
    end
    demand_target = pass_active ? !pass_half : !last_half;
    abort = demand_valid && !demand_present && state != IDLE && prefetching && target == demand_target;
    start_demand = state == IDLE && demand_valid && !demand_present && outstanding[demand_target] == 5'd0;
    start_prefetch = state == IDLE && !demand_valid && prefetch_wanted && outstanding[!last_half] == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      valid <= '0;
      entry_busy <= '0;
      outstanding[0] <= '0;
      outstanding[1] <= '0;
      base_req_valid <= 1'b0;
      prefetch_wanted <= 1'b0;
      last_half <= 1'b0;
      prefetching <= 1'b0;
    end else begin
      if (pass_start) begin
        last_half <= pass_half;
        prefetch_wanted <= next_exists && !(key[!pass_half] == next_key && valid[!pass_half])
                           && !(state != IDLE && target_key == next_key);
        prefetch_key <= next_key;
      end else if (start_prefetch) begin
        prefetch_wanted <= 1'b0;
      end

      if (accept) begin
        base_req_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_demand || start_prefetch) begin
            state <= SETUP;
            target <= start_demand ? demand_target : !last_half;
            target_key <= start_demand ? demand_key : prefetch_key;
            prefetching <= !start_demand;
            valid[start_demand ? demand_target : !last_half] <= 1'b0;
            step <= '0;
            bit_count <= '0;
            product <= '0;
          end
        end
        SETUP: begin
          // one multiplier bit a cycle
          if (multiplier[bit_count]) begin
            product <= product + ($signed(32'(multiplicand)) <<< bit_count);
          end
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd15) begin
            bit_count <= '0;
            product <= '0;
            if (step < 3'd4) begin
              accumulator[step[1:0]] <= product + (multiplier[15] ? ($signed(32'(multiplicand)) <<< 15) : 32'sd0) + offset_term;
            end else begin
              row_base[step[0]] <= 24'(product + (multiplier[15] ? ($signed(32'(multiplicand)) <<< 15) : 32'sd0));
            end
            step <= step + 3'd1;
            if (step == 3'd5) begin
              state <= ROWS;
              plane <= 1'b0;
              row <= '0;
              word <= '0;
            end
          end
        end
        ROWS: begin
          if (issue) begin
            base_req_valid <= 1'b1;
            base_req_addr <= {request_unit, 4'd0};
            base_req_len <= 4'(request_beats - 5'd1);
            base_req_entry <= free_entry;
            entry_half[free_entry] <= target;
            entry_chroma[free_entry] <= plane;
            entry_row[free_entry] <= row[5:0];
            entry_word[free_entry] <= word[2:0];
            entry_force[free_entry] <= request_force;
            entry_partial[free_entry] <= request_partial;
            entry_edge[free_entry] <= request_edge;
            if (word + request_beats < word_count[plane]) begin
              word <= word + request_beats;
            end else begin
              word <= '0;
              row <= row + 7'd1;
              if (row + 7'd1 == row_count[plane]) begin
                row <= '0;
                plane <= 1'b1;
                if (plane) begin
                  state <= DONE;
                end
              end
            end
          end
        end
        default: begin
          if (outstanding[target] == 5'd0) begin
            state <= IDLE;
            valid[target] <= !(drop_all || drop_bank[target_key[12]]);
            key[target] <= target_key;
            prefetching <= 1'b0;
          end
        end
      endcase

      if (state != IDLE && state != DONE && abort) begin
        state <= IDLE;
        prefetching <= 1'b0;
      end

      // entries and beats in flight
      for (int half = 0; half < 2; half++) begin
        logic up;
        logic down;
        up = issue && target == 1'(half);
        down = beat_valid && beat_last && entry_half[beat_entry] == 1'(half);
        outstanding[half] <= outstanding[half] + 5'(up) - 5'(down);
      end
      if (issue) begin
        entry_busy[free_entry] <= 1'b1;
      end
      if (beat_valid && beat_last) begin
        entry_busy[beat_entry] <= 1'b0;
      end

      // a changed base picture or geometry drops the windows that used it
      for (int half = 0; half < 2; half++) begin
        if (drop_all || drop_bank[key[half][12]]) begin
          valid[half] <= 1'b0;
        end
      end
      if (drop_all || drop_bank[target_key[12]]) begin
        if (state != IDLE) begin
          state <= IDLE;
          prefetching <= 1'b0;
        end
      end
      if (drop_all || drop_bank[prefetch_key[12]]) begin
        prefetch_wanted <= 1'b0;
      end
    end
  end

  // running row address: it steps by the pitch while the unclamped row stays inside the plane
  always_ff @(posedge clk) begin
    if (state == SETUP && step == 3'd5 && bit_count == 4'd15) begin
      row_unclamped <= row_first[0];
      row_address <= bl_luma[target_key[12]*28 +: 28] + 28'(row_base[0]);
    end else if (state == ROWS && issue && word + request_beats >= word_count[plane]) begin
      if (row + 7'd1 == row_count[plane]) begin
        row_unclamped <= row_first[1];
        row_address <= bl_chroma[target_key[12]*28 +: 28] + 28'(row_base[1]);
      end else begin
        row_unclamped <= row_unclamped + 16'sd1;
        if (row_unclamped + 16'sd1 >= 16'sd1 && row_unclamped + 16'sd1 <= $signed({3'd0, plane_height[plane]}) - 16'sd1) begin
          row_address <= row_address + 28'(bl_pitch);
        end
      end
    end
  end

  // steer each beat by entry and index, replicating edge samples of partial and outside words
  always_comb begin
    logic [2:0]  slot;
    logic        chroma;
    logic        replicate_all;
    logic        replicate_tail;
    logic [2:0]  edge_index;
    logic [31:0] edge_pair;
    logic [15:0] edge_sample;
    chroma = entry_chroma[beat_entry];
    slot = entry_word[beat_entry] + beat_index;
    edge_index = entry_edge[beat_entry];
    replicate_all = entry_force[beat_entry];
    replicate_tail = entry_partial[beat_entry] && beat_last;
    edge_sample = beat_data[edge_index*16 +: 16];
    edge_pair = beat_data[edge_index[1:0]*32 +: 32];
    write_valid = beat_valid;
    write_memory = (entry_half[beat_entry] ? 3'd3 : 3'd0) + (chroma ? 3'd2 : {2'd0, slot[0]});
    write_address = chroma ? {entry_row[beat_entry][4:0], slot[2:0]} : {entry_row[beat_entry], slot[2:1]};
    for (int unit = 0; unit < 8; unit++) begin
      if (chroma) begin
        if (unit < 4) begin
          write_data[unit*32 +: 32] = (replicate_all || (replicate_tail && 3'(unit) > edge_index)) ? edge_pair : beat_data[unit*32 +: 32];
        end
      end else begin
        write_data[unit*16 +: 16] = (replicate_all || (replicate_tail && 3'(unit) > edge_index)) ? edge_sample : beat_data[unit*16 +: 16];
      end
    end
  end

  // window constants for the passes
  logic [18:0] luma_x_constant [2];
  logic [15:0] luma_y_constant [2];
  logic [17:0] chroma_x_constant [2];
  logic [15:0] chroma_y_constant [2];

  always_ff @(posedge clk) begin
    if (state == ROWS && row == '0 && word == '0 && !plane) begin
      luma_x_constant[target] <= {3'(first_need[0]), accumulator[0][15:0]};
      luma_y_constant[target] <= accumulator[1][15:0];
      chroma_x_constant[target] <= {2'(first_need[2]), accumulator[2][15:0]};
      chroma_y_constant[target] <= accumulator[3][15:0];
    end
  end

  assign resident = valid;
  assign keys = {key[1], key[0]};
  assign luma_x = {luma_x_constant[1], luma_x_constant[0]};
  assign luma_y = {luma_y_constant[1], luma_y_constant[0]};
  assign chroma_x = {chroma_x_constant[1], chroma_x_constant[0]};
  assign chroma_y = {chroma_y_constant[1], chroma_y_constant[0]};
  assign busy = state != IDLE || base_req_valid || entry_busy != '0 || beat_valid;

endmodule
