// configurations, base pictures, passes and the model's samples: python3 tb/unit/elr_il_vectors.py DIR,
// then +vectors=DIR/path/TEST with TEST one of mixed, offsets, latency, rate and stalls
module elr_il_path_tb;

  parameter int LANES = 2;

  localparam int CHROMA_LANES = (LANES == 1) ? 1 : 2;
  localparam int MAX_CONFIGS = 8;
  localparam int MAX_PASSES = 4096;
  localparam int MAX_SAMPLES = 262144;
  localparam int MEMORY_WORDS = 1 << 20;
  localparam int MEMORY_BASE = 'h1000_0000;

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
  logic [3:0]          cfg_phase_luma_x = '0;
  logic [3:0]          cfg_phase_luma_y = '0;
  logic [3:0]          cfg_phase_chroma_x = '0;
  logic [3:0]          cfg_phase_chroma_y = 4'd4;
  logic [11:0]         cfg_bl_pitch = '0;
  logic [55:0]         cfg_bl_luma = '0;
  logic [55:0]         cfg_bl_chroma = '0;
  logic                il_busy;

  elr_il_path #(.LANES(LANES)) dut (
    .clk (clk), .rst (rst), .scan_en (1'b0), .*
  );

  // vectors
  logic [31:0]  counts [3];
  logic [31:0]  configs [MAX_CONFIGS*16];
  logic [63:0]  passes [MAX_PASSES];
  logic [9:0]   samples [MAX_SAMPLES];
  logic [127:0] memory [MEMORY_WORDS];

  // base planes of the configuration in use, in 16-byte units
  int plane_first [4];
  int plane_end [4];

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

  function automatic bit inside_planes(int unit);
    for (int plane = 0; plane < 4; plane++) begin
      if (unit >= plane_first[plane] && unit < plane_end[plane]) return 1;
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
          int word;
          word = reads[entry].unit + reads[entry].sent - (MEMORY_BASE >> 4);
          rbeat_valid <= 1'b1;
          rbeat_client <= 1'b0;
          rbeat_entry <= 4'(entry);
          rbeat_index <= 4'(reads[entry].sent);
          rbeat_last <= reads[entry].sent + 1 == reads[entry].beats;
          rbeat_data <= (word >= 0 && word < MEMORY_WORDS) ? memory[word] : 128'(0);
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
  int next_sample = 0;
  int pass_index = 0;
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
          if (failed < 10) $display("beat %0d: got %0d %0d count %0d last %0d, want %0d %0d count %0d last %0d", checked,
                                    il_out_sample[9:0], il_out_sample[10*LANES-1 -: 10], il_out_count, il_out_last,
                                    want.sample[0], want.sample[LANES-1], want.count, want.last);
        end
      end
    end
  end

  // edges from a command's handshake to the one after which its first beat is valid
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

  // sustained rate of resident passes: output samples per 1,000 cycles from the first beat to the last
  int rate_samples = 0;
  int rate_first = 0;
  int rate_last = 0;
  bit rate_on = 1'b0;

  always @(posedge clk) begin
    if (rate_on && il_out_valid && il_out_ready) begin
      if (rate_samples == 0) rate_first = edge_count;
      rate_samples += int'(il_out_count);
      rate_last = edge_count;
    end
  end

  task automatic drain();
    while (expected.size() != 0 || il_busy) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // the model's samples in the order of the interface, grouped into beats: luma rows LANES
  // columns a beat, chroma as Cb and Cr pairs, a pair a beat (one sample a beat with one lane)
  task automatic expect_pass(bit chroma, int w, int h);
    int lanes;
    lanes = chroma ? CHROMA_LANES : LANES;
    for (int r = 0; r < h; r++) begin
      for (int c = 0; c < (chroma ? 2 * w : w); c += lanes) begin
        beat_t beat;
        int columns;
        columns = chroma ? 2 * w : w;
        beat.count = (columns - c < lanes) ? columns - c : lanes;
        beat.last = (r == h - 1) && (c + lanes >= columns);
        for (int lane = 0; lane < LANES; lane++) begin
          beat.sample[lane] = (lane < beat.count) ? int'(samples[next_sample + lane]) : 0;
        end
        next_sample += beat.count;
        expected.push_back(beat);
      end
    end
  endtask

  int config_index = -1;
  int latency_worst = 0;
  int latency_measured = 0;

  task automatic configure(int index);
    int base;
    base = index * 16;
    drain();
    cfg_el_width <= 13'(configs[base]);
    cfg_el_height <= 13'(configs[base + 1]);
    cfg_bl_width <= 13'(configs[base + 2]);
    cfg_bl_height <= 13'(configs[base + 3]);
    cfg_scale_x <= 16'(configs[base + 4]);
    cfg_scale_y <= 16'(configs[base + 5]);
    cfg_el_off_x <= 14'(configs[base + 6]);
    cfg_el_off_y <= 14'(configs[base + 7]);
    cfg_bl_off_x <= 14'(configs[base + 8]);
    cfg_bl_off_y <= 14'(configs[base + 9]);
    {cfg_phase_chroma_y, cfg_phase_chroma_x, cfg_phase_luma_y, cfg_phase_luma_x} <= 16'(configs[base + 10]);
    cfg_bl_pitch <= 12'(configs[base + 11]);
    cfg_bl_luma <= {28'(configs[base + 14]), 28'(configs[base + 12])};
    cfg_bl_chroma <= {28'(configs[base + 15]), 28'(configs[base + 13])};
    for (int bank = 0; bank < 2; bank++) begin
      int pitch;
      pitch = int'(configs[base + 11]);
      plane_first[2 * bank] = int'(configs[base + 12 + 2 * bank]);
      plane_end[2 * bank] = plane_first[2 * bank] + int'(configs[base + 3]) * pitch;
      plane_first[2 * bank + 1] = int'(configs[base + 13 + 2 * bank]);
      plane_end[2 * bank + 1] = plane_first[2 * bank + 1] + int'(configs[base + 3]) / 2 * pitch;
    end
    config_index = index;
    repeat (4) @(posedge clk);
  endtask

  task automatic send_pass(logic [63:0] line);
    bit chroma;
    int w;
    int h;
    chroma = line[4];
    w = int'(line[33:29]);
    h = int'(line[40:34]);
    if (int'(line[3:0]) != config_index) configure(int'(line[3:0]));
    if (line[54]) drain();
    if (line[56]) begin
      rate_samples = 0;
      rate_on = 1'b1;
    end
    expect_pass(chroma, w, h);
    il_cmd_valid <= 1'b1;
    il_cmd_comp <= {1'b0, chroma};
    il_cmd_x <= line[16:5];
    il_cmd_y <= line[28:17];
    il_cmd_w <= 5'(w);
    il_cmd_h <= 7'(h);
    il_cmd_bank <= line[41];
    il_cmd_ctb_x <= line[47:42];
    il_cmd_ctb_y <= line[53:48];
    @(negedge clk);
    while (!il_cmd_ready) @(negedge clk);
    @(posedge clk);
    il_cmd_valid <= 1'b0;
    if (line[55]) begin
      measuring = 1'b1;
      wait (!measuring);
      latency_measured++;
      if (latency > latency_worst) latency_worst = latency;
      if (latency > 14) $display("pass %0d (chroma %0d at %0d,%0d): first beat after %0d cycles", pass_index, chroma, line[16:5], line[28:17], latency);
    end
    if (line[57]) begin
      drain();
      rate_on = 1'b0;
      $display("FIGURE il_path_samples_per_kcycle %0d (chroma %0d, %0d by %0d passes)", rate_samples * 1000 / (rate_last - rate_first + 1), chroma, w, h);
    end
    pass_index++;
  endtask

  initial begin
    string folder;
    broken = $test$plusargs("break");
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit/il/path/mixed";
    if ($test$plusargs("stalls")) begin
      accept_rate = 30;
      ready_rate = 40;
    end
    $readmemh({folder, "/count.hex"}, counts);
    $readmemh({folder, "/configs.hex"}, configs, 0, int'(counts[0]) * 16 - 1);
    $readmemh({folder, "/passes.hex"}, passes, 0, int'(counts[1]) - 1);
    $readmemh({folder, "/samples.hex"}, samples, 0, int'(counts[2]) - 1);
    $readmemh({folder, "/mem.hex"}, memory);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int index = 0; index < int'(counts[1]); index++) begin
      send_pass(passes[index]);
    end
    drain();
    if (latency_measured != 0) begin
      $display("FIGURE il_path_start_cycles %0d over %0d passes", latency_worst, latency_measured);
      if (latency_worst > 14) failed++;
    end
    $display("fabric reads %0d, faults %0d", fabric_reads, fabric_errors);
    $display("%0d passed, %0d failed", checked - failed, failed + fabric_errors);
    if (failed != 0 || fabric_errors != 0 || checked == 0 || next_sample != int'(counts[2])) $fatal(1, "inter-layer path mismatch");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog: %0d beats checked, %0d expected", checked, expected.size());
  end

endmodule
