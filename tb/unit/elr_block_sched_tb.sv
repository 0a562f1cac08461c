`timescale 1ns/1ps

// back end from the descriptor queue to the output slice; both prediction paths are modelled here
module elr_block_sched_tb #(
  parameter int LANES = 2
);

  localparam int SLICES = (LANES == 1) ? 1 : 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  int seed = 1;
  int blocks = 60;
  int stall = 30;
  int gaps = 20;
  int bad = 0;
  bit extremes = 1'b0;
  int shape = 0;

  // descriptor and residual inputs
  logic         desc_valid;
  logic         desc_ready;
  logic [111:0] desc_data;
  logic         resid_in_valid;
  logic         resid_in_ready;
  logic [31:0]  resid_in_data;

  // configuration
  logic          cfg_ratio_error;
  logic [255:0]  cfg_ref_slot;
  logic [1727:0] cfg_weight;
  logic [1535:0] cfg_offset;
  logic [1:0]    cfg_wp_uni;
  logic [1:0]    cfg_wp_bi;
  logic [5:0]    cfg_denom_luma;
  logic [5:0]    cfg_denom_chroma;

  logic         head_valid;
  logic         head_ready;
  logic [169:0] head_data;
  logic         queue_busy;

  elr_desc_queue u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data),
    .busy      (queue_busy)
  );

  logic        il_cmd_valid;
  logic        il_cmd_ready;
  logic [1:0]  il_cmd_comp;
  logic [11:0] il_cmd_x;
  logic [11:0] il_cmd_y;
  logic [4:0]  il_cmd_w;
  logic [6:0]  il_cmd_h;
  logic        il_cmd_bank;
  logic [5:0]  il_cmd_ctb_x;
  logic [5:0]  il_cmd_ctb_y;
  logic        tp_cmd_valid;
  logic        tp_cmd_ready;
  logic [1:0]  tp_cmd_comp;
  logic [11:0] tp_cmd_x;
  logic [11:0] tp_cmd_y;
  logic [4:0]  tp_cmd_w;
  logic [6:0]  tp_cmd_h;
  logic [15:0] tp_cmd_mv_x;
  logic [15:0] tp_cmd_mv_y;
  logic [3:0]  tp_cmd_slot;
  logic        pass_push;
  logic [78:0] pass_data;
  logic        pass_space;
  logic        sched_busy;

  elr_block_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .head_data        (head_data),
    .cfg_ratio_error  (cfg_ratio_error),
    .cfg_ref_slot     (cfg_ref_slot),
    .cfg_weight       (cfg_weight),
    .cfg_offset       (cfg_offset),
    .cfg_wp_uni       (cfg_wp_uni),
    .cfg_wp_bi        (cfg_wp_bi),
    .cfg_denom_luma   (cfg_denom_luma),
    .cfg_denom_chroma (cfg_denom_chroma),
    .il_cmd_valid     (il_cmd_valid),
    .il_cmd_ready     (il_cmd_ready),
    .il_cmd_comp      (il_cmd_comp),
    .il_cmd_x         (il_cmd_x),
    .il_cmd_y         (il_cmd_y),
    .il_cmd_w         (il_cmd_w),
    .il_cmd_h         (il_cmd_h),
    .il_cmd_bank      (il_cmd_bank),
    .il_cmd_ctb_x     (il_cmd_ctb_x),
    .il_cmd_ctb_y     (il_cmd_ctb_y),
    .tp_cmd_valid     (tp_cmd_valid),
    .tp_cmd_ready     (tp_cmd_ready),
    .tp_cmd_comp      (tp_cmd_comp),
    .tp_cmd_x         (tp_cmd_x),
    .tp_cmd_y         (tp_cmd_y),
    .tp_cmd_w         (tp_cmd_w),
    .tp_cmd_h         (tp_cmd_h),
    .tp_cmd_mv_x      (tp_cmd_mv_x),
    .tp_cmd_mv_y      (tp_cmd_mv_y),
    .tp_cmd_slot      (tp_cmd_slot),
    .pass_push        (pass_push),
    .pass_data        (pass_data),
    .pass_space       (pass_space),
    .busy             (sched_busy)
  );

  logic        resid_valid;
  logic        resid_ready;
  logic [31:0] resid_data;

  elr_resid_buf u_resid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (resid_in_valid),
    .in_ready  (resid_in_ready),
    .in_data   (resid_in_data),
    .out_valid (resid_valid),
    .out_ready (resid_ready),
    .out_data  (resid_data)
  );

  logic                il_out_valid;
  logic                il_out_ready;
  logic [10*LANES-1:0] il_out_sample;
  logic [1:0]          il_out_count;
  logic                il_out_last;
  logic                tp_out_valid;
  logic                tp_out_ready;
  logic [16*LANES-1:0] tp_out_sample;
  logic [1:0]          tp_out_count;
  logic                tp_out_last;
  logic        park_write_valid;
  logic        park_write_ready;
  logic [31:0] park_write_data;
  logic        park_write_last;
  logic        park_read_valid;
  logic        park_read_ready;
  logic [31:0] park_read_data;
  logic        park_busy;
  logic        out_valid;
  logic [19:0] out_samples;
  logic [1:0]  out_count;
  logic [1:0]  out_comp;
  logic        out_first;
  logic        out_last;
  logic        out_row_start;
  logic        out_inter_layer;
  logic [3:0]  out_tag;
  logic [2:0]  in_flight;
  logic        credit;
  logic        combiner_busy;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic        output_busy;

  elr_combiner #(.LANES(LANES)) u_combiner (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .pass_push        (pass_push),
    .pass_data        (pass_data),
    .pass_space       (pass_space),
    .il_out_valid     (il_out_valid),
    .il_out_ready     (il_out_ready),
    .il_out_sample    (il_out_sample),
    .il_out_count     (il_out_count),
    .il_out_last      (il_out_last),
    .tp_out_valid     (tp_out_valid),
    .tp_out_ready     (tp_out_ready),
    .tp_out_sample    (tp_out_sample),
    .tp_out_count     (tp_out_count),
    .tp_out_last      (tp_out_last),
    .resid_valid      (resid_valid),
    .resid_ready      (resid_ready),
    .resid_data       (resid_data),
    .park_write_valid (park_write_valid),
    .park_write_ready (park_write_ready),
    .park_write_data  (park_write_data),
    .park_write_last  (park_write_last),
    .park_read_valid  (park_read_valid),
    .park_read_ready  (park_read_ready),
    .park_read_data   (park_read_data),
    .out_valid        (out_valid),
    .out_samples      (out_samples),
    .out_count        (out_count),
    .out_comp         (out_comp),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_row_start    (out_row_start),
    .out_inter_layer  (out_inter_layer),
    .out_tag          (out_tag),
    .in_flight        (in_flight),
    .credit           (credit),
    .busy             (combiner_busy)
  );

  elr_bipred_park u_park (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .write_valid (park_write_valid),
    .write_ready (park_write_ready),
    .write_data  (park_write_data),
    .write_last  (park_write_last),
    .read_valid  (park_read_valid),
    .read_ready  (park_read_ready),
    .read_data   (park_read_data),
    .busy        (park_busy)
  );

  elr_rec_out u_rec_out (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .in_valid       (out_valid),
    .in_samples     (out_samples),
    .in_count       (out_count),
    .in_comp        (out_comp),
    .in_first       (out_first),
    .in_last        (out_last),
    .in_row_start   (out_row_start),
    .in_inter_layer (out_inter_layer),
    .in_tag         (out_tag),
    .in_flight      (in_flight),
    .credit         (credit),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .busy           (output_busy)
  );

  // sample values the path models return
  function automatic int upsampled(input int comp, input int x, input int y, input int bank);
    return (x * 5 + y * 3 + comp * 100 + bank * 7) % 1024;
  endfunction

  function automatic int temporal(input int comp, input int x, input int y, input int mv_x, input int mv_y, input int slot);
    int value;
    value = (x * 37 + y * 11 + mv_x * 3 + mv_y * 5 + slot * 101 + comp * 17) % 50128;
    if (value < 0) begin
      value += 50128;
    end
    // the ends of the intermediate range appear at known positions
    if (x % 29 == 3) begin
      value = 0;
    end
    if (x % 29 == 5) begin
      value = 50127;
    end
    return value - 16880;
  endfunction

  // path models: a command becomes a list of beats, which stream after its latency with random gaps;
  // the temporal path gives p - 8192
  typedef struct {
    int count;
    int sample [3];
    bit last;
    longint start;
  } beat_t;

  beat_t il_beats[$];
  beat_t tp_beats[$];
  beat_t il_head;
  beat_t tp_head;
  bit il_have = 1'b0;
  bit tp_have = 1'b0;
  int il_waiting = 0;
  int tp_waiting = 0;
  longint cycle = 0;
  logic il_show;
  logic tp_show;
  logic il_accept;
  logic tp_accept;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a chroma pass gives Cb(x), Cb(x + 1), Cr(x), Cr(x + 1) for each pair of columns
  task automatic make_beats(ref beat_t beats[$], input bit inter_layer, input int comp, input int x, input int y, input int w, input int h, input int bank, input int mv_x, input int mv_y, input int slot);
    longint start;
    int width;
    start = cycle + 4 + ($urandom % 8);
    width = (comp == 0) ? LANES : ((LANES == 1) ? 1 : 2);
    for (int row = 0; row < h; row++) begin
      for (int column = 0; column < w; column += (comp == 0) ? width : 2) begin
        for (int part = 0; part < ((comp == 0) ? 1 : 2); part++) begin
          for (int offset = 0; offset < ((comp == 0) ? width : 2); offset += width) begin
            beat_t beat;
            int plane;
            plane = (comp == 0) ? 0 : 1 + part;
            beat.count = (w - column - offset < width) ? w - column - offset : width;
            for (int lane = 0; lane < 3; lane++) begin
              beat.sample[lane] = 0;
              if (lane < beat.count) begin
                if (inter_layer) begin
                  beat.sample[lane] = upsampled(plane, x + column + offset + lane, y + row, bank);
                end else begin
                  beat.sample[lane] = temporal(plane, x + column + offset + lane, y + row, mv_x, mv_y, slot) - 8192;
                end
              end
            end
            beat.last = 1'b0;
            beat.start = start;
            beats.push_back(beat);
          end
        end
      end
    end
    beats[beats.size() - 1].last = 1'b1;
  endtask

  always_comb begin
    il_out_valid = il_have && il_head.start <= cycle && il_show;
    il_out_count = 2'(il_head.count);
    il_out_last = il_head.last;
    tp_out_valid = tp_have && tp_head.start <= cycle && tp_show;
    tp_out_count = 2'(tp_head.count);
    tp_out_last = tp_head.last;
    for (int lane = 0; lane < LANES; lane++) begin
      il_out_sample[10*lane +: 10] = 10'(il_head.sample[lane]);
      tp_out_sample[16*lane +: 16] = 16'(tp_head.sample[lane]);
    end
  end

  // queue sizes live in plain variables, which the simulators track as ordinary signals
  assign il_cmd_ready = il_accept & (il_waiting < 3);
  assign tp_cmd_ready = tp_accept & (tp_waiting < 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      il_show <= 1'b1;
      tp_show <= 1'b1;
      il_accept <= 1'b1;
      tp_accept <= 1'b1;
    end else begin
      int il_done;
      int tp_done;
      il_show <= ($urandom % 100) >= gaps;
      tp_show <= ($urandom % 100) >= gaps;
      il_accept <= ($urandom % 100) >= gaps;
      tp_accept <= ($urandom % 100) >= gaps;
      if (il_cmd_valid && il_cmd_ready) begin
        make_beats(il_beats, 1'b1, int'(il_cmd_comp), int'(il_cmd_x), int'(il_cmd_y), int'(il_cmd_w), int'(il_cmd_h), int'(il_cmd_bank), 0, 0, 0);
      end
      if (tp_cmd_valid && tp_cmd_ready) begin
        make_beats(tp_beats, 1'b0, int'(tp_cmd_comp), int'(tp_cmd_x), int'(tp_cmd_y), int'(tp_cmd_w), int'(tp_cmd_h), 0, int'($signed(tp_cmd_mv_x)), int'($signed(tp_cmd_mv_y)), int'(tp_cmd_slot));
      end
      il_done = (il_out_valid && il_out_ready && il_out_last) ? 1 : 0;
      tp_done = (tp_out_valid && tp_out_ready && tp_out_last) ? 1 : 0;
      il_waiting <= il_waiting + ((il_cmd_valid && il_cmd_ready) ? 1 : 0) - il_done;
      tp_waiting <= tp_waiting + ((tp_cmd_valid && tp_cmd_ready) ? 1 : 0) - tp_done;
      if (!il_have || (il_out_valid && il_out_ready)) begin
        il_have <= il_beats.size() > 0;
        if (il_beats.size() > 0) begin
          il_head <= il_beats.pop_front();
        end
      end
      if (!tp_have || (tp_out_valid && tp_out_ready)) begin
        tp_have <= tp_beats.size() > 0;
        if (tp_beats.size() > 0) begin
          tp_head <= tp_beats.pop_front();
        end
      end
    end
  end

  // golden output
  logic [31:0] expected[$];
  logic [31:0] residuals[$];
  int sent_blocks = 0;

  function automatic int clip(input longint value);
    return (value < 0) ? 0 : ((value > 1023) ? 1023 : int'(value));
  endfunction

  function automatic int weight_of(input int bank, input int list, input int index, input int comp);
    return int'($signed(cfg_weight[9*(3*((bank * 2 + list) * 16 + index) + comp) +: 9]));
  endfunction

  function automatic int offset_of(input int bank, input int list, input int index, input int comp);
    return int'($signed(cfg_offset[8*(3*((bank * 2 + list) * 16 + index) + comp) +: 8]));
  endfunction

  task automatic make_block(input logic [111:0] descriptor, input int tag);
    int x;
    int y;
    int width;
    int height;
    int comps;
    bit use_0;
    bit use_1;
    bit bi;
    bit inter_layer;
    bit has_resid;
    int bank;
    int index [2];
    int mv_x [2];
    int mv_y [2];
    bit il [2];
    int slot [2];
    int beats_total;
    int beat_number;
    logic [31:0] beats[$];

    x = int'(descriptor[11:0]);
    y = int'(descriptor[23:12]);
    width = 4 * (int'(descriptor[27:24]) + 1);
    height = 4 * (int'(descriptor[31:28]) + 1);
    comps = (descriptor[33:32] == 2'd0) ? 3 : int'(descriptor[33:32]);
    use_1 = descriptor[35];
    use_0 = descriptor[34] | ~descriptor[35];
    bi = use_0 & use_1;
    il[0] = descriptor[36];
    il[1] = descriptor[37];
    inter_layer = (~use_0 | il[0]) & (~use_1 | il[1]);
    has_resid = descriptor[38];
    bank = int'(descriptor[39]);
    index[0] = int'(descriptor[43:40]);
    index[1] = int'(descriptor[47:44]);
    mv_x[0] = int'($signed(descriptor[63:48]));
    mv_y[0] = int'($signed(descriptor[79:64]));
    mv_x[1] = int'($signed(descriptor[95:80]));
    mv_y[1] = int'($signed(descriptor[111:96]));
    for (int list = 0; list < 2; list++) begin
      slot[list] = int'(cfg_ref_slot[4*((bank * 2 + list) * 16 + index[list]) +: 4]);
    end

    for (int comp = 0; comp < 2; comp++) begin
      int comp_x;
      int comp_y;
      int comp_w;
      int comp_h;
      int denom;
      if (comp == 0 && comps[0] == 1'b0) continue;
      if (comp == 1 && comps[1] == 1'b0) continue;
      comp_x = (comp == 0) ? x : x / 2;
      comp_y = (comp == 0) ? y : y / 2;
      comp_w = (comp == 0) ? width : width / 2;
      comp_h = (comp == 0) ? height : height / 2;
      denom = (comp == 0) ? int'(cfg_denom_luma[3*bank +: 3]) : int'(cfg_denom_chroma[3*bank +: 3]);
      for (int strip = 0; strip < comp_w; strip += 16) begin
        int strip_w;
        strip_w = (comp_w - strip > 16) ? 16 : comp_w - strip;
        for (int row = 0; row < comp_h; row++) begin
          int order [$];
          int planes [$];
          order.delete();
          planes.delete();
          // sample order of the row: luma left to right, chroma Cb pair then Cr pair
          for (int column = 0; column < strip_w; column++) begin
            if (comp == 0) begin
              order.push_back(column);
              planes.push_back(0);
            end
          end
          for (int pair = 0; pair < strip_w; pair += 2) begin
            if (comp == 1) begin
              for (int plane = 1; plane <= 2; plane++) begin
                order.push_back(pair);
                planes.push_back(plane);
                order.push_back(pair + 1);
                planes.push_back(plane);
              end
            end
          end
          for (int first = 0; first < order.size(); first += SLICES) begin
            int samples [2];
            for (int lane = 0; lane < SLICES; lane++) begin
              longint p [2];
              longint pred;
              int residual;
              int sx;
              int sy;
              int plane;
              plane = planes[first + lane];
              sx = comp_x + strip + order[first + lane];
              sy = comp_y + row;
              for (int list = 0; list < 2; list++) begin
                if (il[list]) begin
                  p[list] = longint'(upsampled(plane, sx, sy, bank)) << 4;
                end else begin
                  p[list] = temporal(plane, sx, sy, mv_x[list], mv_y[list], slot[list]);
                end
              end
              if (bi) begin
                if (cfg_wp_bi[bank]) begin
                  longint log2wd;
                  longint o0;
                  longint o1;
                  log2wd = denom + 4;
                  o0 = longint'(offset_of(bank, 0, index[0], plane)) << 2;
                  o1 = longint'(offset_of(bank, 1, index[1], plane)) << 2;
                  pred = (p[0] * weight_of(bank, 0, index[0], plane) + p[1] * weight_of(bank, 1, index[1], plane) + ((o0 + o1 + 1) << log2wd)) >>> (log2wd + 1);
                end else begin
                  pred = (p[0] + p[1] + 16) >>> 5;
                end
              end else begin
                int list;
                list = use_0 ? 0 : 1;
                if (cfg_wp_uni[bank]) begin
                  longint log2wd;
                  log2wd = denom + 4;
                  pred = ((p[list] * weight_of(bank, list, index[list], plane) + (longint'(1) << (log2wd - 1))) >>> log2wd) + (longint'(offset_of(bank, list, index[list], plane)) << 2);
                end else begin
                  pred = (p[list] + 8) >>> 4;
                end
              end
              residual = 0;
              if (has_resid) begin
                residual = int'($signed(16'($urandom)));
                if ($urandom % 4 == 0) begin
                  residual = residual % 40;
                end
                if (extremes && $urandom % 3 == 0) begin
                  residual = ($urandom % 2 == 0) ? -32768 : 32767;
                end
                residuals.push_back(32'(residual));
              end
              samples[lane] = clip(longint'(clip(pred)) + residual);
            end
            beats.push_back({4'(tag), inter_layer, first == 0, 1'b0, 1'b0, 2'(planes[first]), 2'(SLICES), (SLICES == 2) ? 10'(samples[1]) : 10'd0, 10'(samples[0])});
          end
        end
      end
    end
    beats[0][24] = 1'b1;
    beats[beats.size() - 1][25] = 1'b1;
    foreach (beats[i]) begin
      expected.push_back(beats[i]);
    end
  endtask

  // stimulus
  logic [111:0] descriptors[$];
  int twin_blocks = 0;

  function automatic logic [111:0] random_descriptor();
    logic [111:0] d;
    int width_m1;
    int height_m1;
    d = '0;
    width_m1 = ($urandom % 3 == 0) ? $urandom % 16 : $urandom % 4;
    height_m1 = ($urandom % 3 == 0) ? $urandom % 16 : $urandom % 4;
    d[11:0] = 12'(4 * ($urandom % 200));
    d[23:12] = 12'(4 * ($urandom % 200));
    d[27:24] = 4'(width_m1);
    d[31:28] = 4'(height_m1);
    d[33:32] = 2'($urandom);
    d[37:34] = 4'($urandom);
    d[38] = ($urandom % 3) != 0;
    d[39] = 1'($urandom);
    d[43:40] = 4'($urandom);
    d[47:44] = 4'($urandom);
    d[63:48] = 16'($urandom % 512) - 16'd256;
    d[79:64] = 16'($urandom % 512) - 16'd256;
    d[95:80] = 16'($urandom % 512) - 16'd256;
    d[111:96] = 16'($urandom % 512) - 16'd256;
    return d;
  endfunction

  logic [8:0] weight_ends [6] = '{9'h100, 9'h0ff, 9'h1ff, 9'h000, 9'h001, 9'h080};
  logic [7:0] offset_ends [4] = '{8'h80, 8'h7f, 8'h00, 8'hff};

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("blocks=%d", blocks)) begin
    end
    if ($value$plusargs("stall=%d", stall)) begin
    end
    if ($value$plusargs("gaps=%d", gaps)) begin
    end
    if ($value$plusargs("bad=%d", bad)) begin
    end
    verbose = $test$plusargs("verbose");
    extremes = $test$plusargs("extremes");
    // +shape=1: every block 8x8 bi-predicted from two temporal lists; +shape=2: every block 16x16 uni-predicted
    if ($value$plusargs("shape=%d", shape)) begin
    end
    void'($urandom(seed));

    cfg_ratio_error = 1'b0;
    for (int i = 0; i < 64; i++) begin
      cfg_ref_slot[4*i +: 4] = 4'($urandom);
    end
    for (int i = 0; i < 192; i++) begin
      cfg_weight[9*i +: 9] = 9'($urandom);
      cfg_offset[8*i +: 8] = 8'($urandom);
      // with +extremes every weight and offset sits at an end of its range or next to zero
      if (extremes) begin
        cfg_weight[9*i +: 9] = weight_ends[$urandom % 6];
        cfg_offset[8*i +: 8] = offset_ends[$urandom % 4];
      end
    end
    cfg_wp_uni = 2'b10;
    cfg_wp_bi = 2'b10;
    cfg_denom_luma = extremes ? 6'o70 : 6'($urandom);
    cfg_denom_chroma = extremes ? 6'o07 : 6'($urandom);

    for (int i = 0; i < blocks; i++) begin
      logic [111:0] d;
      d = random_descriptor();
      // a few blocks at the largest size
      if (i % 17 == 5) begin
        d[31:24] = 8'hff;
      end
      if (shape != 0) begin
        d[31:24] = (shape == 1) ? 8'h11 : 8'h33;
        d[33:32] = 2'd3;
        d[37:34] = (shape == 1) ? 4'b0011 : 4'b0001;
      end
      descriptors.push_back(d);
      if (d[37:34] == 4'b1111) begin
        twin_blocks++;
      end
      make_block(d, i);
    end
    // a broken expectation must be caught
    if (bad != 0) begin
      expected[bad] = expected[bad] ^ 32'h1;
    end
  end

  // drive descriptors and residuals
  int desc_index = 0;
  int resid_index = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      resid_in_valid <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        desc_index <= desc_index + 1;
      end
      if (!desc_valid || desc_ready) begin
        if (desc_index + (desc_valid ? 1 : 0) < descriptors.size() && ($urandom % 100) >= gaps) begin
          desc_valid <= 1'b1;
          desc_data <= descriptors[desc_index + (desc_valid ? 1 : 0)];
        end else begin
          desc_valid <= 1'b0;
        end
      end
      if (resid_in_valid && resid_in_ready) begin
        resid_index <= resid_index + 2;
      end
      if (!resid_in_valid || resid_in_ready) begin
        int next;
        next = resid_index + (resid_in_valid ? 2 : 0);
        if (next < residuals.size() && ($urandom % 100) >= gaps) begin
          resid_in_valid <= 1'b1;
          resid_in_data <= {residuals[next + 1][15:0], residuals[next][15:0]};
        end else begin
          resid_in_valid <= 1'b0;
        end
      end
      rec_ready <= ($urandom % 100) >= stall;
    end
  end

  // pass trace with +verbose
  bit verbose = 1'b0;

  always_ff @(posedge clk) begin
    if (verbose) begin
      if (pass_push) begin
        $display("%0d pass kind %0d source %0d width %0d chroma %0d first %0d last %0d", cycle, pass_data[2:1], pass_data[0], pass_data[7:3], pass_data[8], pass_data[9], pass_data[10]);
      end
      if (il_cmd_valid && il_cmd_ready) begin
        $display("%0d il command comp %0d at %0d,%0d size %0dx%0d", cycle, il_cmd_comp, il_cmd_x, il_cmd_y, il_cmd_w, il_cmd_h);
      end
      if (tp_cmd_valid && tp_cmd_ready) begin
        $display("%0d tp command comp %0d at %0d,%0d size %0dx%0d", cycle, tp_cmd_comp, tp_cmd_x, tp_cmd_y, tp_cmd_w, tp_cmd_h);
      end
      if (rec_valid && rec_ready) begin
        $display("%0d beat %h", cycle, rec_data);
      end
      if (out_valid) begin
        $display("%0d combined %h %h last %0d", cycle, out_samples, out_tag, out_last);
      end
    end
  end

  // a bi-predicted inter-layer block takes one pass for both lists and never parks
  int twin_passes = 0;
  int parked_twins = 0;

  always_ff @(posedge clk) begin
    if (!rst && pass_push) begin
      if (pass_data[2:1] == 2'd3) begin
        twin_passes <= twin_passes + 1;
      end
      if (pass_data[2:1] == 2'd1 && pass_data[15]) begin
        parked_twins <= parked_twins + 1;
      end
    end
  end

  // check every beat
  int received = 0;
  int errors = 0;
  longint first_beat = 0;
  longint last_beat = 0;

  always_ff @(posedge clk) begin
    if (!rst && rec_valid && rec_ready) begin
      if (received >= expected.size()) begin
        $error("extra beat %h", rec_data);
        errors++;
      end else if (rec_data !== expected[received]) begin
        if (errors < 10) begin
          $error("beat %0d: got %h expected %h", received, rec_data, expected[received]);
        end
        errors++;
      end
      received <= received + 1;
      if (received == 0) begin
        first_beat = cycle;
      end
      last_beat = cycle;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (received < expected.size() && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (received != expected.size()) begin
      $error("received %0d of %0d beats", received, expected.size());
      errors++;
    end
    if (queue_busy || sched_busy || combiner_busy || park_busy || output_busy) begin
      $error("units still busy at the end");
      errors++;
    end
    if (parked_twins != 0) begin
      $error("%0d park passes of bi-predicted inter-layer blocks", parked_twins);
      errors++;
    end
    if (twin_passes < twin_blocks) begin
      $error("%0d twin passes for %0d bi-predicted inter-layer blocks", twin_passes, twin_blocks);
      errors++;
    end
    $display("%0d blocks, %0d beats, %0d cycles, %0d errors", blocks, received, cycle, errors);
    $display("%0d bi-predicted inter-layer blocks in %0d twin passes", twin_blocks, twin_passes);
    $display("%0d samples per 1,000 cycles from the first beat to the last", 1000 * SLICES * received / (last_beat - first_beat + 1));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
