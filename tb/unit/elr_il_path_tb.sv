module elr_il_path_tb;

  parameter int LANES = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                il_cmd_valid = 1'b0;
  logic                il_cmd_ready;
  logic [1:0]          il_cmd_comp = '0;
  logic [11:0]         il_cmd_x = '0;
  logic [11:0]         il_cmd_y = '0;
  logic [4:0]          il_cmd_w = '0;
  logic [6:0]          il_cmd_h = '0;
  logic                il_cmd_bank = 1'b0;
  logic [5:0]          il_cmd_ctb_x = '0;
  logic [5:0]          il_cmd_ctb_y = '0;
  logic                il_out_valid;
  logic                il_out_ready = 1'b1;
  logic [10*LANES-1:0] il_out_sample;
  logic [1:0]          il_out_count;
  logic                il_out_last;
  logic                base_req_valid;
  logic                base_req_ready = 1'b0;
  logic [31:0]         base_req_addr;
  logic [3:0]          base_req_len;
  logic [3:0]          base_req_entry;
  logic                rbeat_valid = 1'b0;
  logic                rbeat_client = 1'b0;
  logic [3:0]          rbeat_entry = '0;
  logic [3:0]          rbeat_index = '0;
  logic                rbeat_last = 1'b0;
  logic [127:0]        rbeat_data = '0;
  logic [12:0]         cfg_el_width = '0;
  logic [12:0]         cfg_el_height = '0;
  logic [12:0]         cfg_bl_width = '0;
  logic [12:0]         cfg_bl_height = '0;
  logic [15:0]         cfg_scale_x = '0;
  logic [15:0]         cfg_scale_y = '0;
  logic [13:0]         cfg_el_off_x = '0;
  logic [13:0]         cfg_el_off_y = '0;
  logic [13:0]         cfg_bl_off_x = '0;
  logic [13:0]         cfg_bl_off_y = '0;
  logic [2:0]          cfg_phase_luma_x = '0;
  logic [2:0]          cfg_phase_luma_y = '0;
  logic [2:0]          cfg_phase_chroma_x = '0;
  logic [2:0]          cfg_phase_chroma_y = '0;
  logic [11:0]         cfg_bl_pitch = '0;
  logic [55:0]         cfg_bl_luma = '0;
  logic [55:0]         cfg_bl_chroma = '0;
  logic                il_busy;

  elr_il_path #(.LANES(LANES)) dut (
    .clk (clk), .rst (rst), .scan_en (1'b0), .*
  );

  // base pictures, with random bits above each sample and in the padding
  int bl_w;
  int bl_h;
  int el_w;
  int el_h;
  int pitch;
  logic [15:0] luma [256][256];
  logic [15:0] cb [128][128];
  logic [15:0] cr [128][128];
  int luma_base [2];
  int chroma_base [2];

  int luma_table [16][8] = '{
    '{ 0, 0,   0, 64,  0,   0, 0,  0}, '{ 0, 1,  -3, 63,  4,  -2, 1,  0},
    '{-1, 2,  -5, 62,  8,  -3, 1,  0}, '{-1, 3,  -8, 60, 13,  -4, 1,  0},
    '{-1, 4, -10, 58, 17,  -5, 1,  0}, '{-1, 4, -11, 52, 26,  -8, 3, -1},
    '{-1, 3,  -9, 47, 31, -10, 4, -1}, '{-1, 4, -11, 45, 34, -10, 4, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1}, '{-1, 4, -10, 34, 45, -11, 4, -1},
    '{-1, 4, -10, 31, 47,  -9, 3, -1}, '{-1, 3,  -8, 26, 52, -11, 4, -1},
    '{ 0, 1,  -5, 17, 58, -10, 4, -1}, '{ 0, 1,  -4, 13, 60,  -8, 3, -1},
    '{ 0, 1,  -3,  8, 62,  -5, 2, -1}, '{ 0, 1,  -2,  4, 63,  -3, 1,  0}
  };

  int chroma_table [16][4] = '{
    '{ 0, 64,  0,  0}, '{-2, 62,  4,  0}, '{-2, 58, 10, -2}, '{-4, 56, 14, -2},
    '{-4, 54, 16, -2}, '{-6, 52, 20, -2}, '{-6, 46, 28, -4}, '{-4, 42, 30, -4},
    '{-4, 36, 36, -4}, '{-4, 30, 42, -4}, '{-4, 28, 46, -6}, '{-2, 20, 52, -6},
    '{-2, 16, 54, -4}, '{-2, 14, 56, -4}, '{-2, 10, 58, -2}, '{ 0,  4, 62, -2}
  };

  function automatic longint floor_div(longint value, longint divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int clip3(int low, int high, int value);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int signed14(logic [13:0] value);
    return int'($signed(value));
  endfunction

  // position in sixteenths, as in the arithmetic of the inter-layer prediction
  function automatic longint ref16(int p, int scale, int el_offset, int bl_offset, int phase);
    longint add;
    add = floor_div(longint'(scale) * phase + 2, 4);
    return floor_div(longint'(p - el_offset) * scale + add + 2048, 4096) - (phase << 2) + (longint'(bl_offset) << 4);
  endfunction

  // the second bank's pictures differ from the first's in a fixed bit pattern
  localparam logic [15:0] BANK_PATTERN = 16'h02A5;

  function automatic int base_sample(int bank, int comp, int x, int y);
    logic [15:0] value;
    if (comp == 0) value = luma[clip3(0, bl_h - 1, y)][clip3(0, bl_w - 1, x)];
    else if (comp == 1) value = cb[clip3(0, bl_h / 2 - 1, y)][clip3(0, bl_w / 2 - 1, x)];
    else value = cr[clip3(0, bl_h / 2 - 1, y)][clip3(0, bl_w / 2 - 1, x)];
    return int'(value[9:0] ^ (bank != 0 ? BANK_PATTERN[9:0] : 10'd0));
  endfunction

  function automatic int upsample(int bank, int comp, int xp, int yp);
    int el_x;
    int el_y;
    int bl_x;
    int bl_y;
    int px;
    int py;
    longint x16;
    longint y16;
    int taps;
    int a;
    longint t [8];
    longint sum;
    el_x = signed14(cfg_el_off_x);
    el_y = signed14(cfg_el_off_y);
    bl_x = signed14(cfg_bl_off_x);
    bl_y = signed14(cfg_bl_off_y);
    px = cfg_phase_luma_x;
    py = cfg_phase_luma_y;
    if (comp != 0) begin
      el_x = el_x >>> 1;
      el_y = el_y >>> 1;
      bl_x = bl_x >>> 1;
      bl_y = bl_y >>> 1;
      px = cfg_phase_chroma_x;
      py = cfg_phase_chroma_y;
    end
    x16 = ref16(xp, cfg_scale_x, el_x, bl_x, px);
    y16 = ref16(yp, cfg_scale_y, el_y, bl_y, py);
    taps = (comp == 0) ? 8 : 4;
    a = (comp == 0) ? 3 : 1;
    for (int n = 0; n < taps; n++) begin
      sum = 0;
      for (int k = 0; k < taps; k++) begin
        int weight;
        weight = (comp == 0) ? luma_table[x16 & 15][k] : chroma_table[x16 & 15][k];
        sum += weight * base_sample(bank, comp, int'(floor_div(x16, 16)) + k - a, int'(floor_div(y16, 16)) + n - a);
      end
      t[n] = floor_div(sum, 4);
    end
    sum = 512;
    for (int n = 0; n < taps; n++) begin
      sum += ((comp == 0) ? luma_table[y16 & 15][n] : chroma_table[y16 & 15][n]) * t[n];
    end
    return clip3(0, 1023, int'(floor_div(sum, 1024)));
  endfunction

  // fabric reads: random acceptance, beats in order within an entry, any order between entries
  typedef struct {
    int unit;
    int beats;
    int sent;
    bit busy;
  } read_t;

  read_t reads [16];
  int fabric_reads = 0;
  int fabric_errors = 0;
  int accept_rate = 70;

  function automatic logic [127:0] memory_word(int unit);
    logic [127:0] word;
    int offset;
    for (int bank = 0; bank < 2; bank++) begin
      if (unit >= luma_base[bank] && unit < luma_base[bank] + bl_h * pitch) begin
        offset = unit - luma_base[bank];
        for (int s = 0; s < 8; s++) begin
          int x;
          x = (offset % pitch) * 8 + s;
          word[s*16 +: 16] = (x < bl_w) ? luma[offset / pitch][x] ^ (bank != 0 ? BANK_PATTERN : 16'd0) : 16'($urandom);
        end
        return word;
      end
      if (unit >= chroma_base[bank] && unit < chroma_base[bank] + (bl_h / 2) * pitch) begin
        offset = unit - chroma_base[bank];
        for (int s = 0; s < 4; s++) begin
          int x;
          x = (offset % pitch) * 4 + s;
          word[s*32 +: 16] = (x < bl_w / 2) ? cb[offset / pitch][x] ^ (bank != 0 ? BANK_PATTERN : 16'd0) : 16'($urandom);
          word[s*32+16 +: 16] = (x < bl_w / 2) ? cr[offset / pitch][x] ^ (bank != 0 ? BANK_PATTERN : 16'd0) : 16'($urandom);
        end
        return word;
      end
    end
    fabric_errors++;
    $display("read outside the base planes at unit %0h", unit);
    return '0;
  endfunction

  function automatic bit inside_planes(int unit);
    for (int bank = 0; bank < 2; bank++) begin
      if (unit >= luma_base[bank] && unit < luma_base[bank] + bl_h * pitch) return 1;
      if (unit >= chroma_base[bank] && unit < chroma_base[bank] + (bl_h / 2) * pitch) return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    base_req_ready <= ($urandom_range(0, 99) < accept_rate);
    if (base_req_valid && base_req_ready) begin
      int unit;
      unit = int'(base_req_addr >> 4);
      fabric_reads++;
      if (base_req_addr[3:0] != 0 || reads[base_req_entry].busy
          || (unit >> 8) != ((unit + int'(base_req_len)) >> 8)
          || !inside_planes(unit) || !inside_planes(unit + int'(base_req_len))) begin
        fabric_errors++;
        $display("bad read: address %h length %0d entry %0d", base_req_addr, base_req_len, base_req_entry);
      end
      reads[base_req_entry] = '{unit, int'(base_req_len) + 1, 0, 1'b1};
    end
    rbeat_valid <= 1'b0;
    if ($urandom_range(0, 3) != 0) begin
      int first;
      first = $urandom_range(0, 15);
      for (int step = 0; step < 16; step++) begin
        int entry;
        entry = (first + step) % 16;
        if (reads[entry].busy) begin
          rbeat_valid <= 1'b1;
          rbeat_client <= 1'b0;
          rbeat_entry <= 4'(entry);
          rbeat_index <= 4'(reads[entry].sent);
          rbeat_last <= reads[entry].sent + 1 == reads[entry].beats;
          rbeat_data <= memory_word(reads[entry].unit + reads[entry].sent);
          reads[entry].sent++;
          if (reads[entry].sent == reads[entry].beats) reads[entry].busy = 1'b0;
          break;
        end
      end
    end
  end

  // expected beats of the passes in order
  typedef struct {
    int sample [LANES];
    int count;
    bit last;
  } beat_t;

  beat_t expected [$];
  int pass_comp;
  int pass_x0;
  int pass_y0;
  int pass_w0;
  int pass_h0;
  int checked = 0;
  int failed = 0;
  int ready_rate = 100;
  bit broken;

  // control outputs are known from the first edge after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({il_cmd_ready, il_out_valid, base_req_valid, il_busy})) begin
      failed++;
      $display("unknown control output");
    end
  end

  always @(posedge clk) begin
    il_out_ready <= ($urandom_range(0, 99) < ready_rate);
    if (il_out_valid && il_out_ready) begin
      beat_t want;
      bit bad;
      if (expected.size() == 0) begin
        failed++;
        $display("beat with nothing expected");
      end else begin
        want = expected.pop_front();
        if (broken && checked == 20) want.sample[0] ^= 1;
        if ($isunknown({il_out_sample, il_out_count, il_out_last})) begin
          failed++;
          $display("unknown bits in beat %0d", checked);
        end
        bad = int'(il_out_count) != want.count || il_out_last != want.last;
        for (int lane = 0; lane < want.count; lane++) begin
          bad |= int'(il_out_sample[lane*10 +: 10]) != want.sample[lane];
        end
        checked++;
        if (bad) begin
          failed++;
          if (failed < 4) $display("pass comp %0d at %0d,%0d w %0d h %0d", pass_comp, pass_x0, pass_y0, pass_w0, pass_h0);
          if (failed < 10) $display("beat %0d: got %0d %0d count %0d last %0d, want %0d %0d count %0d last %0d", checked,
                                    il_out_sample[9:0], il_out_sample[19:10], il_out_count, il_out_last,
                                    want.sample[0], want.sample[LANES-1], want.count, want.last);
        end
      end
    end
  end

  // edges from a command's handshake to the one after which its first beat is valid
  int rate_samples = 0;
  int rate_first = 0;
  int rate_last = 0;
  bit rate_on = 1'b0;
  int edge_count = 0;
  int handshake_edge = 0;
  int latency = 0;
  bit measuring = 1'b0;
  always @(posedge clk) begin
    edge_count++;
    if (il_cmd_valid && il_cmd_ready) handshake_edge = edge_count;
    if (measuring && il_out_valid) begin
      latency = edge_count - 1 - handshake_edge;
      measuring = 1'b0;
    end
  end

  // a pass of the component plane at (x, y), w by h
  int latency_worst = 0;
  int latency_measured = 0;

  task automatic send_pass(int comp, int x, int y, int w, int h, int bank, bit measure);
    int ctb_x;
    int ctb_y;
    int start_cycle;
    pass_comp = comp;
    pass_x0 = x;
    pass_y0 = y;
    pass_w0 = w;
    pass_h0 = h;
    ctb_x = (comp == 0) ? x / 64 : x / 32;
    ctb_y = (comp == 0) ? y / 64 : y / 32;
    for (int r = 0; r < h; r++) begin
      for (int c = 0; c < w; c += LANES) begin
        beat_t beat;
        beat.count = (w - c < LANES) ? w - c : LANES;
        beat.last = (r == h - 1) && (c + LANES >= w);
        for (int lane = 0; lane < LANES; lane++) begin
          beat.sample[lane] = (lane < beat.count) ? upsample(bank, comp, x + c + lane, y + r) : 0;
        end
        expected.push_back(beat);
      end
    end
    il_cmd_valid <= 1'b1;
    il_cmd_comp <= 2'(comp);
    il_cmd_x <= 12'(x);
    il_cmd_y <= 12'(y);
    il_cmd_w <= 5'(w);
    il_cmd_h <= 7'(h);
    il_cmd_bank <= 1'(bank);
    il_cmd_ctb_x <= 6'(ctb_x);
    il_cmd_ctb_y <= 6'(ctb_y);
    @(negedge clk);
    while (!il_cmd_ready) @(negedge clk);
    @(posedge clk);
    il_cmd_valid <= 1'b0;
    if (measure) begin
      measuring = 1'b1;
      wait (!measuring);
      start_cycle = latency;
      latency_measured++;
      if (start_cycle > latency_worst) latency_worst = start_cycle;
      if (start_cycle > 14) $display("pass at %0d,%0d comp %0d: first beat after %0d cycles", x, y, comp, start_cycle);
    end
  endtask


  task automatic drain();
    while (expected.size() != 0 || il_busy) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // a block of the luma plane or of one chroma plane, cut into passes as the scheduler does
  task automatic send_block(int comp, int bx, int by, int bw, int bh, int bank);
    for (int sx = 0; sx < bw; sx += 16) begin
      int w;
      w = (bw - sx < 16) ? bw - sx : 16;
      for (int sy = 0; sy < bh; sy += 512 / w) begin
        int h;
        h = (bh - sy < 512 / w) ? bh - sy : 512 / w;
        if (h > 64) h = 64;
        send_pass(comp, bx + sx, by + sy, w, h, bank, 1'b0);
      end
    end
  endtask

  // offsets 0: none; 1: small offsets and phases; 2: a scaled region well inside the enhancement picture
  task automatic configure(int el_width, int el_height, int bl_width, int bl_height, int offsets);
    el_w = el_width;
    el_h = el_height;
    bl_w = bl_width;
    bl_h = bl_height;
    pitch = (bl_w * 2 + 15) / 16 + 1;
    luma_base[0] = 'h100000;
    luma_base[1] = 'h180000;
    chroma_base[0] = 'h140000;
    chroma_base[1] = 'h1C0000;
    for (int y = 0; y < 256; y++) begin
      for (int x = 0; x < 256; x++) begin
        luma[y][x] = {6'($urandom), 10'($urandom)};
      end
    end
    for (int y = 0; y < 128; y++) begin
      for (int x = 0; x < 128; x++) begin
        cb[y][x] = {6'($urandom), 10'($urandom)};
        cr[y][x] = {6'($urandom), 10'($urandom)};
      end
    end
    cfg_el_width <= 13'(el_w);
    cfg_el_height <= 13'(el_h);
    cfg_bl_width <= 13'(bl_w);
    cfg_bl_height <= 13'(bl_h);
    cfg_scale_x <= 16'((bl_w * 65536 + el_w / 2) / el_w);
    cfg_scale_y <= 16'((bl_h * 65536 + el_h / 2) / el_h);
    cfg_el_off_x <= (offsets == 2) ? 14'(44) : (offsets == 1) ? 14'(-6) : '0;
    cfg_el_off_y <= (offsets == 2) ? 14'(26) : (offsets == 1) ? 14'(8) : '0;
    cfg_bl_off_x <= (offsets == 2) ? 14'(-7) : (offsets == 1) ? 14'(2) : '0;
    cfg_bl_off_y <= (offsets == 2) ? 14'(5) : (offsets == 1) ? 14'(-3) : '0;
    cfg_phase_luma_x <= (offsets != 0) ? 3'd2 : 3'd0;
    cfg_phase_luma_y <= (offsets == 2) ? 3'd7 : (offsets == 1) ? 3'd5 : 3'd0;
    cfg_phase_chroma_x <= (offsets == 2) ? 3'd6 : (offsets == 1) ? 3'd3 : 3'd0;
    cfg_phase_chroma_y <= (offsets == 2) ? 3'd4 : 3'd1;
    cfg_bl_pitch <= 12'(pitch);
    cfg_bl_luma <= {28'(luma_base[1]), 28'(luma_base[0])};
    cfg_bl_chroma <= {28'(chroma_base[1]), 28'(chroma_base[0])};
    repeat (4) @(posedge clk);
  endtask

  // random blocks in raster order of CTBs, each inside its CTB
  task automatic random_blocks(int count);
    for (int index = 0; index < count; index++) begin
      int ctb_x;
      int ctb_y;
      int bw;
      int bh;
      int bx;
      int by;
      int comp;
      int bank;
      ctb_x = $urandom_range(0, (el_w + 63) / 64 - 1);
      ctb_y = $urandom_range(0, (el_h + 63) / 64 - 1);
      bw = 4 * $urandom_range(1, 16);
      bh = 4 * $urandom_range(1, 16);
      bx = ctb_x * 64 + 4 * $urandom_range(0, (64 - bw) / 4);
      by = ctb_y * 64 + 4 * $urandom_range(0, (64 - bh) / 4);
      if (bx + bw > el_w || by + bh > el_h) continue;
      bank = $urandom_range(0, 1);
      comp = $urandom_range(0, 3);
      if (comp == 0 || comp == 3) send_block(0, bx, by, bw, bh, bank);
      if (comp == 1 || comp == 3) begin
        send_block(1, bx / 2, by / 2, bw / 2, bh / 2, bank);
        send_block(2, bx / 2, by / 2, bw / 2, bh / 2, bank);
      end
    end
  endtask

  // latency: a pass whose window is resident, with the path otherwise idle
  task automatic latency_passes();
    for (int index = 0; index < 64; index++) begin
      int comp;
      int x;
      int y;
      int w;
      comp = index % 3;
      x = (comp == 0) ? 64 + 4 * (index % 12) : 32 + 2 * (index % 8);
      y = (comp == 0) ? 4 * (index % 8) : 2 * (index % 8);
      w = (index % 2 == 0) ? 16 : (comp == 0) ? 8 : 4;
      send_pass(comp, x, y, w, 8, 0, 1'b0);
      drain();
      send_pass(comp, x, y, w, 8, 0, 1);
      drain();
    end
  endtask

  // sustained rate of resident passes: output samples per 1,000 cycles from the first beat to the last

  always @(posedge clk) begin
    if (rate_on && il_out_valid && il_out_ready) begin
      if (rate_samples == 0) rate_first = edge_count;
      rate_samples += int'(il_out_count);
      rate_last = edge_count;
    end
  end

  task automatic rate_passes(int comp, int w, int h, int count);
    send_pass(comp, 0, 0, w, h, 0, 1'b0);
    drain();
    rate_samples = 0;
    rate_on = 1'b1;
    for (int index = 0; index < count; index++) begin
      send_pass(comp, (index % (((comp == 0) ? 64 : 32) / w)) * w, 0, w, h, 0, 1'b0);
    end
    drain();
    rate_on = 1'b0;
    $display("FIGURE il_path_samples_per_kcycle %0d (component %0d, %0d by %0d passes)", rate_samples * 1000 / (rate_last - rate_first + 1), comp, w, h);
  endtask

  initial begin
    string test;
    broken = $test$plusargs("break");
    if (!$value$plusargs("test=%s", test)) test = "mixed";
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    if (test == "latency") begin
      configure(256, 128, 128, 64, 0);
      latency_passes();
      drain();
      configure(192, 128, 128, 85, 1);
      latency_passes();
      $display("FIGURE il_path_start_cycles %0d", latency_worst);
      if (latency_worst > 14) failed++;
    end else if (test == "rate") begin
      configure(256, 128, 128, 64, 0);
      rate_passes(0, 16, 32, 8);
      rate_passes(0, 16, 16, 8);
      rate_passes(0, 8, 8, 16);
      rate_passes(1, 16, 16, 8);
      rate_passes(1, 4, 4, 16);
      drain();
      configure(192, 128, 128, 85, 1);
      rate_passes(0, 16, 32, 8);
      rate_passes(1, 16, 16, 8);
    end else if (test == "odd") begin
      configure(200, 136, 132, 90, 1);
      random_blocks(30);
    end else if (test == "offsets") begin
      configure(256, 128, 128, 64, 2);
      random_blocks(30);
      drain();
      configure(192, 128, 128, 85, 2);
      random_blocks(30);
    end else if (test == "stalls") begin
      accept_rate = 30;
      ready_rate = 40;
      configure(192, 128, 128, 85, 1);
      random_blocks(40);
    end else begin
      configure(256, 128, 128, 64, 0);
      random_blocks(30);
      drain();
      configure(192, 128, 128, 85, 1);
      random_blocks(30);
      drain();
      configure(200, 136, 132, 90, 1);
      random_blocks(30);
    end
    drain();
    $display("fabric reads %0d, faults %0d", fabric_reads, fabric_errors);
    $display("%0d passed, %0d failed", checked - failed, failed + fabric_errors);
    if (failed != 0 || fabric_errors != 0 || checked == 0) $fatal(1, "inter-layer path mismatch");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog: %0d beats checked, %0d expected", checked, expected.size());
  end

endmodule
