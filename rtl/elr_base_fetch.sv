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
  input  logic [3:0]         phase_luma_x,
  input  logic [3:0]         phase_luma_y,
  input  logic [3:0]         phase_chroma_x,
  input  logic [3:0]         phase_chroma_y,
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

  typedef enum logic [2:0] {IDLE, SETUP, DERIVE, ROWS, DONE} state_t;
  state_t      state;
  logic        target;
  logic [12:0] target_key;
  logic        prefetching;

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

  // set-up products, one multiplier bit a cycle. Steps 0 to 3 give the accumulators of
  // the CTB's first luma column and row and first chroma column and row, steps 4 to 7
  // those of the last ones, and steps 8 and 9 the first row addresses of both planes.
  // The accumulator is formed sixteen times larger, so the rounding of addX needs no
  // multiplier of its own: 16 acc = ((p - elOff) 16 - phase) sf + 32775 + (blOff << 20),
  // less the four low bits.
  logic [3:0]         step;
  logic [4:0]         bit_count;
  logic signed [35:0] product;
  logic signed [35:0] operand;
  logic [15:0]        multiplier;
  logic [15:0]        accumulator_high [8];
  logic [15:0]        fraction [4];
  logic [27:0]        row_base [2];

  logic signed [19:0] step_operand;
  logic [15:0]        clamped_first [2];
  logic [15:0]        step_multiplier;
  logic signed [35:0] step_constant;

  always_comb begin
    logic [15:0]        scale;
    logic [3:0]         phase;
    logic signed [13:0] el_offset;
    logic signed [13:0] bl_offset;
    logic signed [15:0] origin;
    logic [1:0]         axis;
    axis = step[1:0];
    scale = axis[0] ? scale_y : scale_x;
    case (axis)
      2'd0: begin phase = phase_luma_x;   el_offset = el_off_x;         bl_offset = bl_off_x;         origin = {4'd0, target_key[11:6], 6'd0}; end
      2'd1: begin phase = phase_luma_y;   el_offset = el_off_y;         bl_offset = bl_off_y;         origin = {4'd0, target_key[5:0], 6'd0}; end
      2'd2: begin phase = phase_chroma_x; el_offset = el_off_x >>> 1;   bl_offset = bl_off_x >>> 1;   origin = {5'd0, target_key[11:6], 5'd0}; end
      default: begin phase = phase_chroma_y; el_offset = el_off_y >>> 1; bl_offset = bl_off_y >>> 1; origin = {5'd0, target_key[5:0], 5'd0}; end
    endcase
    if (step[2]) begin
      origin = origin + ((axis < 2'd2) ? 16'sd63 : 16'sd31);
    end
    if (step < 4'd8) begin
      step_operand = (20'(origin) - 20'(el_offset)) * 20'sd16 - $signed({16'd0, phase});
      step_multiplier = scale;
      step_constant = 36'sd32775 + (36'(bl_offset) <<< 20);
    end else begin
      // row offsets start from the plane's address, so the product is the first row's address
      step_operand = 20'(clamped_first[step[0]]);
      step_multiplier = {4'd0, bl_pitch};
      step_constant = 36'(step[0] ? bl_chroma[target_key[12]*28 +: 28] : bl_luma[target_key[12]*28 +: 28]);
    end
  end

  // window per component and axis
  logic signed [15:0] need_first [4];
  logic signed [15:0] need_last [4];
  logic signed [15:0] word_first [2];
  logic [4:0]         word_count [2];
  logic signed [15:0] row_first [2];
  logic [6:0]         row_count [2];
  logic [12:0]        plane_height [2];
  logic [12:0]        last_word [2];
  logic [2:0]         edge_unit [2];

  always_comb begin
    plane_height[0] = bl_height;
    plane_height[1] = bl_height >> 1;
    last_word[0] = (bl_width - 13'd1) >> 3;
    last_word[1] = ((bl_width >> 1) - 13'd1) >> 2;
    edge_unit[0] = 3'(bl_width - 13'd1);
    edge_unit[1] = {1'b0, 2'((bl_width >> 1) - 13'd1)};
  end

  // request generation over rows and words, prepared a cycle before it issues
  logic               plane;
  logic [6:0]         row;
  logic signed [15:0] row_unclamped;
  logic [27:0]        row_address;
  logic [4:0]         word;
  logic [15:0]        entry_busy;
  logic [3:0]         free_entry;
  logic               entry_free;
  logic               prepared;
  logic [27:0]        prepared_unit;
  logic [4:0]         prepared_beats;
  logic               prepared_force;
  logic               prepared_partial;
  logic [2:0]         prepared_edge;
  logic               prepared_row_end;

  // geometry of the plane being fetched
  logic signed [15:0] plane_word_first;
  logic [4:0]         plane_word_count;
  logic [6:0]         plane_row_count;
  logic [12:0]        plane_last_word;
  logic [2:0]         plane_edge;
  logic [12:0]        plane_rows;
  logic               issue;

  always_ff @(posedge clk) begin
    if ((state == SETUP && step == 4'd9 && bit_count == 5'd17) || (issue && prepared_row_end && row + 7'd1 == plane_row_count)) begin
      plane_word_first <= word_first[!(state == SETUP)];
      plane_word_count <= word_count[!(state == SETUP)];
      plane_row_count <= row_count[!(state == SETUP)];
      plane_last_word <= last_word[!(state == SETUP)];
      plane_edge <= edge_unit[!(state == SETUP)];
      plane_rows <= plane_height[!(state == SETUP)];
    end
  end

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

  logic [27:0]        request_unit;
  logic [4:0]         request_beats;
  logic               request_row_end;
  logic               request_force;
  logic               request_partial;
  logic [2:0]         request_edge;

  always_comb begin
    logic signed [15:0] absolute_word;
    logic signed [15:0] to_picture;
    logic [8:0]         to_boundary;
    logic [4:0]         remaining;
    absolute_word = plane_word_first + 16'(word);
    to_picture = $signed({3'd0, plane_last_word}) - absolute_word + 16'sd1;
    remaining = plane_word_count - word;
    to_boundary = '0;
    request_force = 1'b0;
    request_partial = 1'b0;
    request_edge = plane_edge;
    request_beats = 5'd1;
    request_row_end = remaining <= 5'd1;
    if (absolute_word < 16'sd0) begin
      request_force = 1'b1;
      request_edge = 3'd0;
      request_unit = row_address;
    end else if (to_picture <= 16'sd0) begin
      request_force = 1'b1;
      request_unit = row_address + 28'(plane_last_word);
    end else begin
      // beats to the window's last word, the picture's last word and the 4 KB boundary
      request_unit = row_address + 28'(absolute_word);
      to_boundary = 9'd256 - {1'b0, request_unit[7:0]};
      request_beats = plane_word_count - word;
      if (to_picture < 16'(request_beats)) begin
        request_beats = 5'(to_picture);
      end
      if (to_boundary < 9'(request_beats)) begin
        request_beats = 5'(to_boundary);
      end
      request_partial = to_picture == 16'(request_beats);
      request_row_end = 16'(remaining) <= to_picture && 9'(remaining) <= to_boundary;
    end
  end

  logic accept;

  assign accept = base_req_valid && base_req_ready;
  assign issue = state == ROWS && prepared && entry_free && (!base_req_valid || base_req_ready);

  // entry table
  logic        entry_half [16];
  logic        entry_chroma [16];
  logic [5:0]  entry_row [16];
  logic [2:0]  entry_word [16];
  logic        entry_force [16];
  logic        entry_partial [16];
  logic [2:0]  entry_edge [16];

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
  logic dropping_target;

  always_comb begin
    demand_present = state != IDLE && target_key == demand_key;
    for (int half = 0; half < 2; half++) begin
      if (key[half] == demand_key && valid[half]) begin
        demand_present = 1'b1;
      end
    end
    demand_target = pass_active ? !pass_half : !last_half;
    abort = demand_valid && !demand_present && state != IDLE && state != DONE && prefetching && target == demand_target;
    start_demand = state == IDLE && demand_valid && !demand_present && outstanding[demand_target] == 5'd0;
    start_prefetch = state == IDLE && !demand_valid && prefetch_wanted && outstanding[!last_half] == 5'd0;
    dropping_target = drop_all || drop_bank[target_key[12]];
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
      prepared <= 1'b0;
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
          end
        end
        SETUP: begin
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd0) begin
            product <= step_constant;
            operand <= 36'(step_operand);
            multiplier <= step_multiplier;
          end else begin
            if (multiplier[0]) begin
              product <= product + operand;
            end
            operand <= operand <<< 1;
            multiplier <= multiplier >> 1;
          end
          if (bit_count == 5'd17) begin
            bit_count <= '0;
            step <= step + 4'd1;
            if (step < 4'd8) begin
              accumulator_high[step[2:0]] <= 16'(product >>> 20);
              if (!step[2]) begin
                fraction[step[1:0]] <= 16'(product >>> 4);
              end
            end else begin
              row_base[step[0]] <= 28'(product);
            end
            if (step == 4'd7) begin
              state <= DERIVE;
              bit_count <= '0;
            end
            if (step == 4'd9) begin
              state <= ROWS;
              plane <= 1'b0;
              row <= '0;
              word <= '0;
              prepared <= 1'b0;
            end
          end
        end
        DERIVE: begin
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd1) begin
            state <= SETUP;
            bit_count <= '0;
          end
        end
        ROWS: begin
          if (!prepared) begin
            prepared <= 1'b1;
            prepared_unit <= request_unit;
            prepared_beats <= request_beats;
            prepared_force <= request_force;
            prepared_partial <= request_partial;
            prepared_edge <= request_edge;
            prepared_row_end <= request_row_end;
          end else if (issue) begin
            prepared <= 1'b0;
            base_req_valid <= 1'b1;
            base_req_addr <= {prepared_unit, 4'd0};
            base_req_len <= 4'(prepared_beats - 5'd1);
            base_req_entry <= free_entry;
            entry_half[free_entry] <= target;
            entry_chroma[free_entry] <= plane;
            entry_row[free_entry] <= row[5:0];
            entry_word[free_entry] <= word[2:0];
            entry_force[free_entry] <= prepared_force;
            entry_partial[free_entry] <= prepared_partial;
            entry_edge[free_entry] <= prepared_edge;
            if (!prepared_row_end) begin
              word <= word + prepared_beats;
            end else begin
              word <= '0;
              row <= row + 7'd1;
              if (row + 7'd1 == plane_row_count) begin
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
            valid[target] <= !dropping_target;
            key[target] <= target_key;
            prefetching <= 1'b0;
          end
        end
      endcase

      if (abort) begin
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
      if (dropping_target && state != IDLE) begin
        state <= IDLE;
        prefetching <= 1'b0;
      end
      if (drop_all || drop_bank[prefetch_key[12]]) begin
        prefetch_wanted <= 1'b0;
      end
    end
  end

  // window bounds, for luma taps -3 to +4 and CbCr taps -1 to +2 around each position,
  // in words of 8 luma samples or 4 CbCr pairs
  always_ff @(posedge clk) begin
    if (state == DERIVE && bit_count == 5'd0) begin
      for (int axis = 0; axis < 4; axis++) begin
        need_first[axis] <= $signed(accumulator_high[axis]) - ((axis < 2) ? 16'sd3 : 16'sd1);
        need_last[axis] <= $signed(accumulator_high[axis+4]) + ((axis < 2) ? 16'sd4 : 16'sd2);
      end
    end
    if (state == DERIVE && bit_count == 5'd1) begin
      word_first[0] <= need_first[0] >>> 3;
      word_first[1] <= need_first[2] >>> 2;
      word_count[0] <= 5'((need_last[0] >>> 3) - (need_first[0] >>> 3) + 16'sd1);
      word_count[1] <= 5'((need_last[2] >>> 2) - (need_first[2] >>> 2) + 16'sd1);
      row_first[0] <= need_first[1];
      row_first[1] <= need_first[3];
      row_count[0] <= 7'(need_last[1] - need_first[1] + 16'sd1);
      row_count[1] <= 7'(need_last[3] - need_first[3] + 16'sd1);
      for (int index = 0; index < 2; index++) begin
        if (need_first[2*index+1] < 16'sd0) begin
          clamped_first[index] <= '0;
        end else if (need_first[2*index+1] > $signed({3'd0, plane_height[index]}) - 16'sd1) begin
          clamped_first[index] <= 16'(plane_height[index] - 13'd1);
        end else begin
          clamped_first[index] <= need_first[2*index+1];
        end
      end
    end
  end

  // running row address: it steps by the pitch while the unclamped row stays inside the plane
  always_ff @(posedge clk) begin
    if (state == SETUP && step == 4'd9 && bit_count == 5'd17) begin
      row_unclamped <= row_first[0];
      row_address <= row_base[0];
    end else if (issue && prepared_row_end) begin
      if (row + 7'd1 == plane_row_count) begin
        row_unclamped <= row_first[1];
        row_address <= row_base[1];
      end else begin
        row_unclamped <= row_unclamped + 16'sd1;
        if (row_unclamped >= 16'sd0 && row_unclamped < $signed({3'd0, plane_rows}) - 16'sd1) begin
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
    logic [127:0] luma_data;
    logic [127:0] chroma_data;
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
      luma_data[unit*16 +: 16] = (replicate_all || (replicate_tail && 3'(unit) > edge_index)) ? edge_sample : beat_data[unit*16 +: 16];
    end
    for (int unit = 0; unit < 4; unit++) begin
      chroma_data[unit*32 +: 32] = (replicate_all || (replicate_tail && 3'(unit) > edge_index)) ? edge_pair : beat_data[unit*32 +: 32];
    end
    write_data = chroma ? chroma_data : luma_data;
  end

  // window constants for the passes
  logic [18:0] luma_x_constant [2];
  logic [15:0] luma_y_constant [2];
  logic [17:0] chroma_x_constant [2];
  logic [15:0] chroma_y_constant [2];

  always_ff @(posedge clk) begin
    if (state == ROWS && row == '0 && word == '0 && !plane) begin
      luma_x_constant[target] <= {3'(need_first[0]), fraction[0]};
      luma_y_constant[target] <= fraction[1];
      chroma_x_constant[target] <= {2'(need_first[2]), fraction[2]};
      chroma_y_constant[target] <= fraction[3];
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
