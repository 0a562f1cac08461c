module elr_tb;

  localparam int MaxRegs = 4096;
  localparam int MaxBlocks = 8192;
  localparam int MaxBeats = 65536;
  localparam int MaxResid = 65536;
  localparam int LatencyBound = 24;
  localparam int RateGoal = 529;
  localparam int ResetDeferCycles = 640;
  localparam int InvalHoldCycles = 1000;
  localparam int InvalGatherCycles = 200;
  localparam int InvalAttempts = 64;
  localparam int BusyLimit = 20000;
  localparam int OverlapDeferCycles = 2000;
  localparam int CtrlCoreDeferCycles = 3000;
  localparam int ReplaceHeldReads = 8;
  localparam int ReplaceWriteCycles = 200;
  localparam int ReplaceHoldCycles = 1000;

  localparam logic [23:0] IdBlock = 24'h454C52;
  localparam logic [3:0] IdRevision = 4'd1;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h004;
  localparam logic [11:0] AddrAxiAttr = 12'h008;
  localparam logic [11:0] AddrInvalidate = 12'h00C;
  localparam logic [11:0] AddrElSize = 12'h010;
  localparam logic [11:0] AddrScale = 12'h018;
  localparam logic [11:0] AddrElOffset = 12'h01C;
  localparam logic [11:0] AddrElPitch = 12'h028;
  localparam logic [11:0] AddrSlotLuma = 12'h080;
  localparam logic [11:0] AddrSlotChroma = 12'h084;

  localparam int StatusRatioError = 0;
  localparam int StatusReadError = 1;
  localparam int StatusInvalBusy = 2;
  localparam int StatusSweepBusy = 3;
  localparam int StatusBusy = 4;

  // ports of the design

  logic         clk_core;
  logic         clk_ctrl;
  logic         rst_core_n;
  logic         rst_ctrl_n;

  logic         desc_valid;
  logic         desc_ready;
  logic [159:0] desc_data;
  logic         resid_valid;
  logic         resid_ready;
  logic [31:0]  resid_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [31:0]  rec_data;

  logic [31:0]  m_axi_araddr;
  logic [4:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [4:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  elr dut (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_ctrl),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .resid_valid    (resid_valid),
    .resid_ready    (resid_ready),
    .resid_data     (resid_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // memory model on the fabric port

  logic         checks_on;
  logic         hold_arready;
  logic         hold_rvalid;
  int           keep_id;
  logic         defer_reads;
  int           defer_cycles;
  int           errors_wanted;
  logic         reset_planes_ok;
  logic [6:0]   attr_now;
  logic [6:0]   attr_before;
  logic         attr_before_ok;
  logic         keep_fabric;
  logic         old_picture;
  logic [63:0]  old_luma;
  logic [63:0]  old_chroma;
  int           fabric_outstanding;
  int           fabric_reads;
  int           fabric_beats;
  int           fabric_errors_sent;
  int           fabric_faults;
  int           fabric_most;
  longint       fabric_activity;

  elr_tb_fabric fabric (
    .clk             (clk_core),
    .power_on        (!rst_core_n && !rst_ctrl_n),
    .hold_arready    (hold_arready),
    .hold_rvalid     (hold_rvalid),
    .keep_id         (keep_id),
    .defer_reads     (defer_reads),
    .defer_cycles    (defer_cycles),
    .errors_wanted   (errors_wanted),
    .reset_planes_ok (reset_planes_ok),
    .attr            (attr_now),
    .attr_before     (attr_before),
    .attr_before_ok  (attr_before_ok),
    .keep_reads      (keep_fabric),
    .old_picture     (old_picture),
    .old_luma        (old_luma),
    .old_chroma      (old_chroma),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .outstanding     (fabric_outstanding),
    .reads           (fabric_reads),
    .beats           (fabric_beats),
    .errors_sent     (fabric_errors_sent),
    .faults          (fabric_faults),
    .most_outstanding (fabric_most),
    .last_activity   (fabric_activity)
  );

  // case files

  string        case_name;
  string        folder;
  logic [31:0]  counts [0:4];
  logic [43:0]  regs_mem [0:MaxRegs-1];
  logic [159:0] desc_mem [0:MaxBlocks-1];
  logic [31:0]  resid_mem [0:MaxResid-1];
  logic [31:0]  expect_mem [0:MaxBeats-1];
  logic [71:0]  blocks_mem [0:MaxBlocks-1];
  int           reg_count;
  int           desc_count;
  int           resid_count;
  int           expect_count;

  int           block_beat [0:MaxBlocks];
  int           block_resid [0:MaxBlocks];
  logic [7:0]   block_section [0:MaxBlocks-1];
  logic         count_only [0:MaxBlocks-1];
  logic         block_copy [0:MaxBlocks-1];
  longint       beat_first_time [0:MaxBlocks-1];
  longint       beat_last_time [0:MaxBlocks-1];

  // the case before its blocks are doubled
  logic [159:0] desc_single [0:MaxBlocks-1];
  logic [31:0]  resid_single [0:MaxResid-1];
  logic [31:0]  expect_single [0:MaxBeats-1];
  int           beat_single [0:MaxBlocks];
  int           resid_single_start [0:MaxBlocks];
  logic [7:0]   section_single [0:MaxBlocks-1];

  // register values that the case sets, by word address
  logic [31:0]  image [0:1023];
  logic         image_written [0:1023];

  // run settings

  real          period_ns;
  real          skew_ns;
  int           seed;
  int           stall;
  int           core_resets;
  int           read_errors;
  bit           regtest;
  bit           ratio_check;
  bit           latency_check;
  bit           figures;
  bit           ctrl_reset;
  bit           bank_rewrite;
  bit           attr_write;
  bit           rate_check;
  bit           short_reset;
  bit           inval_hold;
  bit           inval_reset;
  bit           trust_inval_busy;
  bit           slot_replace;
  bit           sweep_status;
  int           ctrl_core_resets;
  int           overlap_resets;
  int           overlap_edges;
  int           inval_delay;
  int           inval_slot;
  int           inval_round;
  longint       cycle_limit;
  int           error_limit;
  int           desc_gap_pct;
  int           rec_stall_pct;
  int           lite_stall_pct;
  int           lanes;

  // state shared between the processes

  bit           setup_done;
  bit           traffic_on;
  bit           desc_enable;
  int           desc_limit;
  bit           links_held;
  bit           rec_hold;
  bit           rec_open;
  bit           bank_request [0:1];
  int           errors;
  bit           finished;
  int           core_reset_count;
  bit           lite_busy;
  longint       cycle;
  longint       ctrl_cycle;
  longint       last_progress;
  longint       lite_activity;
  logic [2:0]   core_pin_history;
  logic [2:0]   ctrl_pin_history;
  logic [1:0]   power_on_history;
  int           core_edge;
  int           core_release;
  int           power_on_edge;
  int           power_on_release;
  int           power_on_judged;
  int           ctrl_edge;
  int           ctrl_release;
  bit           rready_kept;

  bit           core_reset_done;
  bit           ctrl_reset_done;
  bit           bank_done;
  bit           error_done;
  bit           attr_done;
  bit           inval_done;
  bit           inval_reset_done;
  bit           overlap_done;
  bit           replace_done;
  bit           ctrl_core_done;

  // link drivers and output monitor

  int           desc_next;
  logic         desc_present;
  int           resid_next;
  logic         resid_present;
  logic         rec_take;
  int           out_index;
  int           out_sub;
  int           out_block;
  int           tag_base;
  int           idle_run;
  int           rec_streak;
  longint       desc_time [0:MaxBlocks-1];
  bit           desc_taken [0:MaxBlocks-1];
  longint       first_valid_time [0:MaxBlocks-1];
  bit           first_valid_seen [0:MaxBlocks-1];
  longint       section1_start;
  longint       section1_end;
  longint       section1_samples;
  int           mismatches;
  logic         rec_pending;
  logic [31:0]  rec_last_data;
  logic [31:0]  desc_random;
  logic [31:0]  resid_random;
  logic [31:0]  rec_random;
  logic [31:0]  lite_random;

  assign desc_valid = desc_present && !links_held;
  assign resid_valid = resid_present && !links_held;
  assign rec_ready = rec_take && !links_held;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  task automatic count_error();
    errors++;
    if (errors >= error_limit && !finished) begin
      $display("ERROR: stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic fail(input string text);
    $display("ERROR: at cycle %0d: %s", cycle, text);
    count_error();
  endtask

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    total = errors + fabric_faults;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // settings and case

  initial begin
    finished = 0;
    setup_done = 0;
    traffic_on = 0;
    desc_enable = 0;
    // no beat is taken before the power-on reset has acted
    links_held = 1;
    rec_hold = 0;
    rec_open = 0;
    bank_request[0] = 0;
    bank_request[1] = 0;
    errors = 0;
    core_reset_count = 0;
    lite_busy = 0;
    core_reset_done = 0;
    ctrl_reset_done = 0;
    bank_done = 0;
    error_done = 0;
    attr_done = 0;
    inval_done = 0;
    inval_reset_done = 0;
    overlap_done = 0;
    replace_done = 0;
    ctrl_core_done = 0;
    keep_id = -1;
    checks_on = 0;
    hold_arready = 0;
    hold_rvalid = 0;
    defer_reads = 0;
    defer_cycles = 0;
    errors_wanted = 0;
    reset_planes_ok = 0;
    attr_now = 7'h02;
    attr_before = 7'h02;
    attr_before_ok = 0;
    old_picture = 0;
    old_luma = '0;
    old_chroma = '0;
    lanes = 2;

    clk_core = 0;
    clk_ctrl = 0;
    rst_core_n = 0;
    rst_ctrl_n = 0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    skew_ns = period_ns / 8.0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall))
      stall = 1;
    if (!$value$plusargs("core_resets=%d", core_resets))
      core_resets = 0;
    if (!$value$plusargs("read_errors=%d", read_errors))
      read_errors = 0;
    if (!$value$plusargs("overlap_resets=%d", overlap_resets))
      overlap_resets = 0;
    if (!$value$plusargs("ctrl_core_resets=%d", ctrl_core_resets))
      ctrl_core_resets = 0;
    if (!$value$plusargs("overlap_edges=%d", overlap_edges))
      overlap_edges = 1;
    if (!$value$plusargs("inval_delay=%d", inval_delay))
      inval_delay = int'(xorshift(32'(seed) * 32'd7919) % 32);
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 1000000;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 40;
    regtest = $test$plusargs("regtest");
    ratio_check = $test$plusargs("ratio_check");
    latency_check = $test$plusargs("latency_check");
    figures = $test$plusargs("figures");
    ctrl_reset = $test$plusargs("ctrl_reset");
    bank_rewrite = $test$plusargs("bank_rewrite");
    attr_write = $test$plusargs("attr_write");
    rate_check = $test$plusargs("rate_check");
    short_reset = $test$plusargs("short_reset");
    inval_hold = $test$plusargs("inval_hold");
    inval_reset = $test$plusargs("inval_reset");
    trust_inval_busy = $test$plusargs("trust_inval_busy");
    keep_fabric = $test$plusargs("keep_fabric");
    slot_replace = $test$plusargs("slot_replace");
    sweep_status = $test$plusargs("sweep_status");

    desc_gap_pct = stall == 0 ? 0 : stall == 1 ? 20 : 50;
    rec_stall_pct = stall == 0 ? 0 : stall == 1 ? 20 : 50;
    lite_stall_pct = stall == 0 ? 0 : stall == 1 ? 30 : 60;
    desc_random = 32'h1234_5679 ^ (32'(seed) * 32'h0019_660D);
    resid_random = 32'h8765_4323 ^ (32'(seed) * 32'h3C6E_F372);
    rec_random = 32'h0BAD_F00D ^ (32'(seed) * 32'h9E37_79B9);
    lite_random = 32'h5EED_1234 ^ (32'(seed) * 32'h2545_F491);

    if (rate_check && stall != 0)
      fail("+rate_check needs every link ready (+stall=0)");
    load_case();
    if (errors > 0) begin
      $display("ERROR: the case is not run");
      finish_run();
    end
    setup_done = 1;
  end

  task automatic load_case();
    int first;
    int last;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < MaxBeats; i++)
      expect_mem[i] = '1;
    for (int i = 0; i < MaxBlocks; i++) begin
      desc_mem[i] = '1;
      count_only[i] = 0;
      desc_taken[i] = 0;
      first_valid_seen[i] = 0;
      desc_time[i] = 0;
      first_valid_time[i] = 0;
    end
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "regs.hex"}, regs_mem);
    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "resid.hex"}, resid_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "blocks.hex"}, blocks_mem);
    reg_count = counts[0];
    desc_count = counts[1];
    resid_count = counts[2];
    expect_count = counts[3];
    $display("case %s: %0d register writes, %0d blocks, %0d residual beats, %0d output beats", case_name, reg_count, desc_count,
             resid_count, expect_count);

    if (reg_count > MaxRegs || desc_count > MaxBlocks || resid_count > MaxResid || expect_count > MaxBeats || desc_count == 0) begin
      fail("case is empty or larger than the bench's tables");
      finish_run();
    end

    for (int j = 0; j < desc_count; j++) begin
      block_section[j] = blocks_mem[j][71:64];
      block_beat[j] = int'(blocks_mem[j][63:32]);
      block_resid[j] = int'(blocks_mem[j][31:0]);
    end
    block_beat[desc_count] = expect_count;
    block_resid[desc_count] = resid_count;

    // the case must agree with itself before the design is judged on it
    if (&desc_mem[desc_count - 1] || (desc_count < MaxBlocks && !(&desc_mem[desc_count])))
      fail("desc.hex does not hold the number of descriptors in counts.hex");
    if (&expect_mem[expect_count - 1] || (expect_count < MaxBeats && !(&expect_mem[expect_count])))
      fail("expect.hex does not hold the number of beats in counts.hex");
    for (int j = 0; j < desc_count; j++) begin
      first = block_beat[j];
      last = block_beat[j + 1] - 1;
      if (last < first || block_resid[j + 1] < block_resid[j] || block_section[j] > 3)
        fail($sformatf("blocks.hex line %0d is out of order", j));
      else begin
        if (expect_mem[first][24] !== 1'b1 || expect_mem[last][25] !== 1'b1)
          fail($sformatf("expect.hex: block %0d does not begin with first and end with last", j));
        for (int i = first; i <= last; i++)
          if (expect_mem[i][31:28] !== 4'(j))
            fail($sformatf("expect.hex line %0d: tag %0d in block %0d", i, expect_mem[i][31:28], j));
      end
    end

    for (int a = 0; a < 1024; a++) begin
      image[a] = reset_value(12'(a * 4));
      image_written[a] = 0;
    end
    for (int i = 0; i < reg_count; i++) begin
      image[regs_mem[i][43:34]] = regs_mem[i][31:0];
      image_written[regs_mem[i][43:34]] = 1;
    end

    // descriptors the interface allows: on the 4-sample grid, inside the picture and one 64x64 region
    for (int j = 0; j < desc_count; j++)
      if (!block_legal(j))
        fail($sformatf("desc.hex line %0d: block at %0d, %0d of %0d by %0d breaks the interface's rules", j, desc_mem[j][11:0],
                       desc_mem[j][23:12], 4 * (desc_mem[j][27:24] + 1), 4 * (desc_mem[j][31:28] + 1)));

    for (int j = 0; j < MaxBlocks; j++) begin
      block_copy[j] = 0;
      beat_first_time[j] = -1;
      beat_last_time[j] = -1;
    end
    if (rate_check)
      double_blocks();
    if (inval_reset)
      repeat_case();
  endtask

  // The first half of the case goes ahead of the whole case, so that every reference line of
  // the first round is looked up again in the second.
  task automatic repeat_case();
    int blocks;
    int beats;
    int resids;
    blocks = desc_count / 2;
    beats = block_beat[blocks];
    resids = block_resid[blocks];
    if (desc_count + blocks > MaxBlocks || expect_count + beats > MaxBeats || resid_count + resids > MaxResid) begin
      fail("case too large to repeat");
      return;
    end
    for (int j = desc_count - 1; j >= 0; j--) begin
      desc_mem[blocks + j] = desc_mem[j];
      block_section[blocks + j] = block_section[j];
      block_beat[blocks + j] = beats + block_beat[j];
      block_resid[blocks + j] = resids + block_resid[j];
    end
    for (int i = expect_count - 1; i >= 0; i--)
      expect_mem[beats + i] = expect_mem[i];
    for (int i = resid_count - 1; i >= 0; i--)
      resid_mem[resids + i] = resid_mem[i];
    inval_round = blocks;
    desc_count = desc_count + blocks;
    expect_count = expect_count + beats;
    resid_count = resid_count + resids;
    block_beat[desc_count] = expect_count;
    block_resid[desc_count] = resid_count;
    $display("blocks 0 to %0d sent ahead of the case: %0d blocks, %0d beats", blocks - 1, desc_count, expect_count);
  endtask

  // Every block is sent twice in a row. The copy finds its reference lines cached and its
  // base window resident, so it must leave at the full rate.
  task automatic double_blocks();
    int to;
    if (2 * desc_count > MaxBlocks || 2 * expect_count > MaxBeats || 2 * resid_count > MaxResid) begin
      fail("case too large to double");
      return;
    end
    for (int j = 0; j < desc_count; j++) begin
      desc_single[j] = desc_mem[j];
      section_single[j] = block_section[j];
    end
    for (int j = 0; j <= desc_count; j++) begin
      beat_single[j] = block_beat[j];
      resid_single_start[j] = block_resid[j];
    end
    for (int i = 0; i < expect_count; i++)
      expect_single[i] = expect_mem[i];
    for (int i = 0; i < resid_count; i++)
      resid_single[i] = resid_mem[i];

    for (int j = 0; j < desc_count; j++)
      for (int copy = 0; copy < 2; copy++) begin
        desc_mem[2 * j + copy] = desc_single[j];
        block_section[2 * j + copy] = section_single[j];
        block_copy[2 * j + copy] = copy[0];
        block_beat[2 * j + copy] = 2 * beat_single[j] + copy * (beat_single[j + 1] - beat_single[j]);
        block_resid[2 * j + copy] = 2 * resid_single_start[j] + copy * (resid_single_start[j + 1] - resid_single_start[j]);
        to = block_beat[2 * j + copy];
        for (int i = beat_single[j]; i < beat_single[j + 1]; i++) begin
          expect_mem[to] = {4'(2 * j + copy), expect_single[i][27:0]};
          to++;
        end
        to = block_resid[2 * j + copy];
        for (int i = resid_single_start[j]; i < resid_single_start[j + 1]; i++) begin
          resid_mem[to] = resid_single[i];
          to++;
        end
      end
    desc_count = 2 * desc_count;
    expect_count = 2 * expect_count;
    resid_count = 2 * resid_count;
    block_beat[desc_count] = expect_count;
    block_resid[desc_count] = resid_count;
    $display("every block sent twice: %0d blocks, %0d beats", desc_count, expect_count);
  endtask

  function automatic bit block_legal(input int j);
    int x;
    int y;
    int width;
    int height;
    x = int'(desc_mem[j][11:0]);
    y = int'(desc_mem[j][23:12]);
    width = 4 * (int'(desc_mem[j][27:24]) + 1);
    height = 4 * (int'(desc_mem[j][31:28]) + 1);
    if (x % 4 != 0 || y % 4 != 0)
      return 0;
    if (x + width > int'(image[AddrElSize >> 2][12:0]) || y + height > int'(image[AddrElSize >> 2][28:16]))
      return 0;
    return x / 64 == (x + width - 1) / 64 && y / 64 == (y + height - 1) / 64;
  endfunction

  // register map

  function automatic bit is_bank(input logic [11:0] addr);
    return addr >= 12'h400 && addr < 12'hC00;
  endfunction

  function automatic logic [11:0] bank_offset(input logic [11:0] addr);
    return addr & 12'h3FF;
  endfunction

  function automatic bit is_register(input logic [11:0] addr);
    logic [11:0] offset;
    if (addr[1:0] != 2'b00)
      return 0;
    if (addr <= 12'h02C || (addr >= 12'h080 && addr <= 12'h0FC))
      return 1;
    if (is_bank(addr)) begin
      offset = bank_offset(addr);
      return offset <= 12'h208;
    end
    return 0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    logic [11:0] offset;
    int          bank;
    if (!is_register(addr))
      return 32'h0;
    if (addr >= 12'h080 && addr <= 12'h0FC)
      return (addr[2] ? 32'h1100_0000 : 32'h1000_0000) + 32'h0200_0000 * 32'(addr[6:3]);
    if (is_bank(addr)) begin
      offset = bank_offset(addr);
      bank = addr >= 12'h800 ? 1 : 0;
      if (offset == 12'h204)
        return 32'h0800_0000 + 32'h0080_0000 * 32'(bank);
      if (offset == 12'h208)
        return 32'h0840_0000 + 32'h0080_0000 * 32'(bank);
      if (offset < 12'h200 && offset[3:0] == 4'h0)
        return 32'(offset[7:4]);
      return 32'h0;
    end
    case (addr)
      12'h000: return {IdBlock, IdRevision, 4'(lanes)};
      12'h008: return 32'h0000_0002;
      12'h010: return 32'h0870_0F00;
      12'h014: return 32'h0438_0780;
      12'h018: return 32'h8000_8000;
      12'h024: return 32'h0000_4000;
      12'h028: return 32'h0000_1E00;
      12'h02C: return 32'h0000_0F00;
      default: return 32'h0;
    endcase
  endfunction

  // bits that hold a value written by software
  function automatic logic [31:0] stored_bits(input logic [11:0] addr);
    logic [11:0] offset;
    if (!is_register(addr))
      return 32'h0;
    if (addr >= 12'h080 && addr <= 12'h0FC)
      return 32'hFFFF_FFF0;
    if (is_bank(addr)) begin
      offset = bank_offset(addr);
      if (offset == 12'h200)
        return 32'h0000_0773;
      if (offset == 12'h204 || offset == 12'h208)
        return 32'hFFFF_FFF0;
      if (offset[3:0] == 4'h0)
        return 32'h0000_000F;
      return 32'h00FF_01FF;
    end
    case (addr)
      12'h008: return 32'h0000_007F;
      12'h010, 12'h014: return 32'h1FFF_1FFF;
      12'h018: return 32'hFFFF_FFFF;
      12'h01C, 12'h020: return 32'h3FFF_3FFF;
      12'h024: return 32'h0000_FFFF;
      12'h028, 12'h02C: return 32'h0000_FFF0;
      default: return 32'h0;
    endcase
  endfunction

  // a different word for every register, whose stored bits never equal the reset value
  function automatic logic [31:0] own_value(input logic [11:0] addr);
    logic [15:0] count;
    logic [31:0] value;
    logic [31:0] stored;
    count = 16'(addr >> 2) + 16'd1;
    value = {count[15:8] ^ 8'hA5, count[7:0], count[7:0] ^ 8'h3C, count[7:0] * 8'd5};
    stored = stored_bits(addr);
    if (((value ^ reset_value(addr)) & stored) == 0)
      value = value ^ (stored & -stored);
    return value;
  endfunction

  function automatic bit block_touches_il(input int j);
    logic l0;
    logic l1;
    l0 = desc_mem[j][34] || !desc_mem[j][35];
    l1 = desc_mem[j][35];
    return (l0 && desc_mem[j][36]) || (l1 && desc_mem[j][37]);
  endfunction

  // clocks: clk_ctrl is clk_core divided by two, rising edges aligned

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    wait (setup_done);
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(low_ns);
    forever begin
      clk_core = 1;
      clk_ctrl = 1;
      #(high_ns);
      clk_core = 0;
      #(low_ns);
      clk_core = 1;
      clk_ctrl = 0;
      #(high_ns);
      clk_core = 0;
      #(low_ns);
    end
  end

  // descriptor link

  function automatic bit desc_allowed(input int j);
    if (!desc_enable || j >= desc_count || j >= desc_limit)
      return 0;
    if (bank_request[desc_mem[j][39]])
      return 0;
    // a latency block goes alone, its residuals waiting and its predecessors done
    if (block_section[j] == 8'd2)
      return out_block == j && resid_next >= block_resid[j + 1] && idle_run >= 4;
    return 1;
  endfunction

  always @(posedge clk_core) begin
    int  next;
    desc_random = xorshift(desc_random);
    next = desc_next;
    if (desc_valid && desc_ready) begin
      desc_time[desc_next] <= cycle;
      desc_taken[desc_next] <= 1;
      if (block_section[desc_next] == 8'd1 && section1_start < 0)
        section1_start <= cycle;
      last_progress <= cycle;
      next = desc_next + 1;
    end
    if (links_held) begin
      // the parser restarts with the first block not completed
      next = out_block;
      desc_present <= desc_allowed(next);
      desc_data <= desc_mem[next];
    end else if (!desc_present || (desc_valid && desc_ready)) begin
      if (desc_allowed(next) && int'(desc_random % 100) >= desc_gap_pct) begin
        desc_present <= 1;
        desc_data <= desc_mem[next];
      end else
        desc_present <= 0;
    end
    desc_next <= next;
  end

  // residual link

  always @(posedge clk_core) begin
    int next;
    resid_random = xorshift(resid_random);
    next = resid_next;
    if (resid_valid && resid_ready) begin
      last_progress <= cycle;
      next = resid_next + 1;
    end
    if (links_held) begin
      next = block_resid[out_block];
      resid_present <= desc_enable && next < resid_count;
      resid_data <= resid_mem[next];
    end else if (!resid_present || (resid_valid && resid_ready)) begin
      if (desc_enable && next < resid_count && int'(resid_random % 100) >= desc_gap_pct) begin
        resid_present <= 1;
        resid_data <= resid_mem[next];
      end else
        resid_present <= 0;
    end
    resid_next <= next;
  end

  // output monitor

  function automatic logic [31:0] expected_beat(input int index, input int sub, input int block);
    logic [31:0] beat;
    beat = expect_mem[index];
    beat[31:28] = 4'(block - tag_base);
    if (lanes == 1 && beat[21:20] == 2'd2) begin
      if (sub == 0)
        beat = {beat[31:26], 1'b0, beat[24], beat[23:22], 2'd1, 10'd0, beat[9:0]};
      else
        beat = {beat[31:27], 1'b0, beat[25], 1'b0, beat[23:22], 2'd1, 10'd0, beat[19:10]};
    end
    return beat;
  endfunction

  always @(posedge clk_core) begin
    logic [31:0] expected;
    logic [31:0] mask;
    bit          split;
    rec_random = xorshift(rec_random);

    if (links_held) begin
      out_index <= block_beat[out_block];
      out_sub <= 0;
      tag_base <= out_block;
    end else if (rec_valid && rec_ready) begin
      last_progress <= cycle;
      if (out_block >= desc_count)
        fail($sformatf("output beat %h after the last expected beat", rec_data));
      else begin
        expected = expected_beat(out_index, out_sub, out_block);
        mask = count_only[out_block] || block_section[out_block] == 8'd3 ? 32'hFFF0_0000 : 32'hFFFF_FFFF;
        if (((rec_data ^ expected) & mask) != 0 || $isunknown(rec_data)) begin
          mismatches <= mismatches + 1;
          if (mismatches < 20)
            fail($sformatf("mismatch in block %0d beat %0d sample pair %0d: got %h, expected %h", out_block,
                           out_index - block_beat[out_block], out_sub, rec_data, expected));
          else
            count_error();
        end
        if (block_section[out_block] == 8'd1) begin
          section1_samples <= section1_samples + longint'(rec_data[21:20]);
          section1_end <= cycle;
        end
        if (beat_first_time[out_block] < 0)
          beat_first_time[out_block] <= cycle;
        beat_last_time[out_block] <= cycle;
        split = lanes == 1 && expect_mem[out_index][21:20] == 2'd2;
        if (split && out_sub == 0)
          out_sub <= 1;
        else begin
          out_sub <= 0;
          out_index <= out_index + 1;
          if (out_index + 1 == block_beat[out_block + 1])
            out_block <= out_block + 1;
        end
      end
    end

    // first rec_valid of a latency block
    if (rec_valid && !links_held && out_block < desc_count && desc_taken[out_block] && !first_valid_seen[out_block]) begin
      first_valid_seen[out_block] <= 1;
      first_valid_time[out_block] <= cycle;
    end

    rec_take <= rec_open || (!rec_hold && int'(rec_random % 100) >= rec_stall_pct);
  end

  always @(posedge clk_core) begin
    if (rec_valid && rec_ready)
      rec_streak <= rec_streak + 1;
    else
      rec_streak <= 0;
  end

  always @(posedge clk_core) begin
    if (!m_axi_arvalid && fabric_outstanding == 0 && !rec_valid)
      idle_run <= idle_run + 1;
    else
      idle_run <= 0;
  end

  initial begin
    desc_next = 0;
    desc_present = 0;
    desc_data = '0;
    resid_next = 0;
    resid_present = 0;
    resid_data = '0;
    rec_take = 0;
    out_index = 0;
    out_sub = 0;
    out_block = 0;
    tag_base = 0;
    idle_run = 0;
    rec_streak = 0;
    section1_start = -1;
    section1_end = 0;
    section1_samples = 0;
    mismatches = 0;
    rec_pending = 0;
    rec_last_data = '0;
    cycle = 0;
    ctrl_cycle = 0;
    last_progress = 0;
    lite_activity = 0;
    core_pin_history = 3'b111;
    ctrl_pin_history = 3'b111;
    power_on_history = 2'b00;
    core_edge = 0;
    core_release = -1;
    power_on_edge = 0;
    power_on_judged = 0;
    power_on_release = -1;
    ctrl_edge = 0;
    ctrl_release = -1;
    rready_kept = 0;
    desc_limit = MaxBlocks;
  end

  // Edge 0 of a reset is the first edge that samples it asserted and R the first that samples it
  // released. The histories hold the samples of the edges before the current one, so an output
  // low from edge a to R + b is checked where the pin was low a to b + 1 edges earlier.

  function automatic string reset_edge(input int number, input int release_edge);
    if (release_edge < 0 || number < release_edge)
      return $sformatf("edge %0d", number);
    return $sformatf("edge R + %0d (R = %0d)", number - release_edge, release_edge);
  endfunction

  task automatic count_edge(input logic asserted, input logic asserted_before, inout int number, inout int release_edge);
    if (asserted && !asserted_before) begin
      number = 0;
      release_edge = -1;
    end else
      number++;
    if (!asserted && asserted_before)
      release_edge = number;
  endtask

  // core-side rules: resets, stalls, unknowns, watchdog

  always @(posedge clk_core) begin
    logic power_on;
    cycle <= cycle + 1;
    power_on = !rst_core_n && !rst_ctrl_n;
    count_edge(!rst_core_n, !core_pin_history[0], core_edge, core_release);
    count_edge(power_on, power_on_history[0], power_on_edge, power_on_release);
    core_pin_history <= {core_pin_history[1:0], rst_core_n};
    power_on_history <= {power_on_history[0], power_on};

    // low at edges 2 to R + 1 of a core reset, rec_valid to R + 2
    if (!core_pin_history[1] && (desc_ready !== 1'b0 || resid_ready !== 1'b0))
      fail($sformatf("desc_ready %b, resid_ready %b at %s of a core reset", desc_ready, resid_ready,
                     reset_edge(core_edge, core_release)));
    if ((!core_pin_history[1] || !core_pin_history[2]) && rec_valid !== 1'b0)
      fail($sformatf("rec_valid %b at %s of a core reset", rec_valid, reset_edge(core_edge, core_release)));

    // A core reset alone leaves m_axi_rready high from edge 0 to R + 1, so that beats of reads
    // issued before it are still taken. A power-on reset that begins within it ends the check.
    if (!rst_core_n && core_pin_history[0])
      rready_kept = !power_on && m_axi_rready === 1'b1;
    else if (power_on)
      rready_kept = 0;
    if (rready_kept && (!core_pin_history[0] || !core_pin_history[1]) && m_axi_rready !== 1'b1)
      fail($sformatf("m_axi_rready %b at %s of a core reset alone", m_axi_rready, reset_edge(core_edge, core_release)));

    // low at edges 1 to R + 1 of the power-on reset
    if (power_on_history != 2'b00) begin
      power_on_judged <= power_on_judged + 1;
      if (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0)
        fail($sformatf("m_axi_arvalid %b, m_axi_rready %b at %s of the power-on reset", m_axi_arvalid, m_axi_rready,
                       reset_edge(power_on_edge, power_on_release)));
    end

    if (checks_on && core_pin_history[1]) begin
      if ($isunknown({desc_ready, resid_ready, rec_valid}))
        fail("desc_ready, resid_ready or rec_valid unknown after reset");
      if (rec_pending && !rec_valid)
        fail("rec_valid withdrawn before rec_ready");
      if (rec_pending && rec_valid && rec_data !== rec_last_data)
        fail($sformatf("rec_data changed from %h to %h while stalled", rec_last_data, rec_data));
    end
    rec_pending <= rec_valid && !rec_ready;
    rec_last_data <= rec_data;

    if (setup_done && traffic_on) begin
      if (cycle - last_progress > 20000 && cycle - lite_activity > 20000 && cycle - fabric_activity > 20000) begin
        fail($sformatf("watchdog: nothing moved for 20000 cycles (block %0d of %0d, descriptor %0d, residual beat %0d of %0d)",
                       out_block, desc_count, desc_next, resid_next, resid_count));
        finish_run();
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles (block %0d of %0d, descriptor %0d)", cycle_limit, out_block, desc_count,
                     desc_next));
      finish_run();
    end
  end

  // control-side rules: resets, responses, unknowns

  int          lite_aw_count;
  int          lite_w_count;
  int          lite_b_count;
  int          lite_ar_count;
  int          lite_r_count;
  logic        lite_b_pending;
  logic        lite_r_pending;
  logic [1:0]  lite_b_last;
  logic [33:0] lite_r_last;

  initial begin
    lite_aw_count = 0;
    lite_w_count = 0;
    lite_b_count = 0;
    lite_ar_count = 0;
    lite_r_count = 0;
    lite_b_pending = 0;
    lite_r_pending = 0;
    lite_b_last = '0;
    lite_r_last = '0;
  end

  always @(posedge clk_ctrl) begin
    bit in_reset;
    ctrl_cycle <= ctrl_cycle + 1;
    count_edge(!rst_ctrl_n, !ctrl_pin_history[0], ctrl_edge, ctrl_release);
    ctrl_pin_history <= {ctrl_pin_history[1:0], rst_ctrl_n};

    // low at edges 1 to R + 1 of a control reset
    in_reset = !ctrl_pin_history[0] || !ctrl_pin_history[1];
    if (in_reset) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready or valid high at %s of a control reset (aw %b w %b b %b ar %b r %b)",
                       reset_edge(ctrl_edge, ctrl_release), s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                       s_axil_rvalid));
      lite_aw_count <= 0;
      lite_w_count <= 0;
      lite_b_count <= 0;
      lite_ar_count <= 0;
      lite_r_count <= 0;
    end else begin
      if (checks_on) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
          fail("AXI4-Lite ready or valid unknown after reset");
        if (s_axil_bvalid && $isunknown(s_axil_bresp))
          fail("s_axil_bresp unknown");
        if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata}))
          fail("s_axil_rdata or s_axil_rresp unknown");
        if (s_axil_bvalid && (lite_b_count >= lite_aw_count || lite_b_count >= lite_w_count))
          fail("s_axil_bvalid without a write taken");
        if (s_axil_rvalid && lite_r_count >= lite_ar_count)
          fail("s_axil_rvalid without a read taken");
        if (lite_b_pending && (!s_axil_bvalid || s_axil_bresp != lite_b_last))
          fail("B response withdrawn or changed before s_axil_bready");
        if (lite_r_pending && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != lite_r_last))
          fail("R response withdrawn or changed before s_axil_rready");
      end
      lite_aw_count <= lite_aw_count + (s_axil_awvalid && s_axil_awready ? 1 : 0);
      lite_w_count <= lite_w_count + (s_axil_wvalid && s_axil_wready ? 1 : 0);
      lite_b_count <= lite_b_count + (s_axil_bvalid && s_axil_bready ? 1 : 0);
      lite_ar_count <= lite_ar_count + (s_axil_arvalid && s_axil_arready ? 1 : 0);
      lite_r_count <= lite_r_count + (s_axil_rvalid && s_axil_rready ? 1 : 0);
    end
    lite_b_pending <= !in_reset && s_axil_bvalid && !s_axil_bready;
    lite_r_pending <= !in_reset && s_axil_rvalid && !s_axil_rready;
    lite_b_last <= s_axil_bresp;
    lite_r_last <= {s_axil_rresp, s_axil_rdata};
  end

  // procedures change inputs a skew after the edge and sample outputs at the edge, because an initial
  // process in Verilator runs a non-blocking assignment as a blocking one, which races the flops

  task automatic core_align();
    @(posedge clk_core);
    #(skew_ns);
  endtask

  task automatic ctrl_align();
    @(posedge clk_ctrl);
    #(skew_ns);
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
    #(skew_ns);
  endtask

  // AXI4-Lite master, one access at a time

  task automatic lite_acquire();
    while (lite_busy)
      @(posedge clk_ctrl);
    lite_busy = 1;
  endtask

  task automatic lite_release();
    lite_busy = 0;
  endtask

  function automatic logic lite_ready_draw();
    lite_random = xorshift(lite_random);
    return int'(lite_random % 100) >= lite_stall_pct;
  endfunction

  task automatic lite_wait_b();
    bit         done;
    logic [1:0] response;
    s_axil_bready = lite_ready_draw();
    forever begin
      @(posedge clk_ctrl);
      done = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      #(skew_ns);
      if (done)
        break;
      s_axil_bready = lite_ready_draw();
    end
    s_axil_bready = 0;
    if (response != 2'b00)
      fail($sformatf("write response %b, not OKAY", response));
    lite_activity = cycle;
  endtask

  task automatic lite_wait_r(output logic [31:0] data);
    bit         done;
    logic [1:0] response;
    s_axil_rready = lite_ready_draw();
    forever begin
      @(posedge clk_ctrl);
      done = s_axil_rvalid && s_axil_rready;
      response = s_axil_rresp;
      data = s_axil_rdata;
      #(skew_ns);
      if (done)
        break;
      s_axil_rready = lite_ready_draw();
    end
    s_axil_rready = 0;
    if (response != 2'b00)
      fail($sformatf("read response %b, not OKAY", response));
    lite_activity = cycle;
  endtask

  // with align clear, the access goes out in the current cycle
  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, input bit align);
    bit address_wait;
    bit data_wait;
    bit address_taken;
    bit data_taken;
    if (align)
      ctrl_align();
    s_axil_awaddr = addr;
    s_axil_awprot = 3'b000;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    address_wait = 1;
    data_wait = 1;
    while (address_wait || data_wait) begin
      @(posedge clk_ctrl);
      address_taken = s_axil_awready;
      data_taken = s_axil_wready;
      #(skew_ns);
      if (address_wait && address_taken) begin
        address_wait = 0;
        s_axil_awvalid = 0;
      end
      if (data_wait && data_taken) begin
        data_wait = 0;
        s_axil_wvalid = 0;
      end
    end
    lite_wait_b();
  endtask

  task automatic lite_read(input logic [11:0] addr, output logic [31:0] data, input bit align);
    bit taken;
    if (align)
      ctrl_align();
    s_axil_araddr = addr;
    s_axil_arprot = 3'b000;
    s_axil_arvalid = 1;
    do begin
      @(posedge clk_ctrl);
      taken = s_axil_arready;
      #(skew_ns);
    end while (!taken);
    s_axil_arvalid = 0;
    lite_wait_r(data);
  endtask

  // a read and a write presented in one cycle
  task automatic read_while_write(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] value);
    bit address_wait;
    bit data_wait;
    bit read_wait;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    ctrl_align();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    address_wait = 1;
    data_wait = 1;
    read_wait = 1;
    while (address_wait || data_wait || read_wait) begin
      @(posedge clk_ctrl);
      address_taken = s_axil_awready;
      data_taken = s_axil_wready;
      read_taken = s_axil_arready;
      #(skew_ns);
      if (address_wait && address_taken) begin
        address_wait = 0;
        s_axil_awvalid = 0;
      end
      if (data_wait && data_taken) begin
        data_wait = 0;
        s_axil_wvalid = 0;
      end
      if (read_wait && read_taken) begin
        read_wait = 0;
        s_axil_arvalid = 0;
      end
    end
    fork
      lite_wait_b();
      lite_wait_r(value);
    join
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    lite_acquire();
    lite_write(addr, data, 4'hF, 1);
    lite_release();
  endtask

  task automatic write_bytes(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    lite_acquire();
    lite_write(addr, data, strobe, 1);
    lite_release();
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    lite_acquire();
    lite_read(addr, data, 1);
    lite_release();
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (((data ^ value) & mask) != 0)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic expect_status(input int bit_index, input logic value, input string what);
    logic [31:0] data;
    read_reg(AddrStatus, data);
    if (data[bit_index] !== value)
      fail($sformatf("%s: STATUS %h, bit %0d should be %b", what, data, bit_index, value));
  endtask

  task automatic wait_status_clear(input int bit_index, input int limit, input string what);
    logic [31:0] data;
    longint      start;
    start = cycle;
    forever begin
      read_reg(AddrStatus, data);
      if (!data[bit_index])
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS bit %0d still set after %0d cycles", what, bit_index, limit));
        break;
      end
    end
  endtask

  // register checks

  task automatic check_reset_values(input string what);
    logic [31:0] data;
    logic [11:0] addr;
    read_reg(AddrId, data);
    if (data != {IdBlock, IdRevision, 4'(lanes)})
      fail($sformatf("%s: ID reads %h", what, data));
    // the busy bits follow the core, which a control reset does not reach
    expect_reg(AddrStatus, 32'h0, 32'hFFFF_FFE3, what);
    for (int a = 2; a < 1024; a++) begin
      addr = 12'(a * 4);
      if (is_register(addr) && addr != AddrInvalidate)
        expect_reg(addr, reset_value(addr), 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic register_test();
    logic [31:0] old_value;
    logic [11:0] addr;
    logic [11:0] spare [0:9];

    check_reset_values("reset value");

    // all ones read back as the stored bits, then each register takes a value of its own
    for (int a = 2; a < 1024; a++) begin
      addr = 12'(a * 4);
      if (is_register(addr) && addr != AddrInvalidate) begin
        write_reg(addr, 32'hFFFF_FFFF);
        expect_reg(addr, stored_bits(addr), 32'hFFFF_FFFF, "all ones");
        if (addr == AddrScale)
          expect_status(StatusRatioError, 1'b1, "SCALE of 65535");
        write_reg(addr, own_value(addr));
      end
    end

    // Each value is read back only once every register has been written, so that a write
    // that also lands in another register's bytes shows there.
    for (int a = 2; a < 1024; a++) begin
      addr = 12'(a * 4);
      if (is_register(addr) && addr != AddrInvalidate)
        expect_reg(addr, own_value(addr) & stored_bits(addr), 32'hFFFF_FFFF, "value of its own");
    end
    for (int a = 2; a < 1024; a++) begin
      addr = 12'(a * 4);
      if (is_register(addr) && addr != AddrInvalidate)
        write_reg(addr, reset_value(addr));
    end
    expect_status(StatusRatioError, 1'b0, "SCALE back to 32768");

    // read-only registers ignore writes, and a zero leaves a W1C bit alone
    write_reg(AddrId, 32'h0);
    expect_reg(AddrId, reset_value(AddrId), 32'hFFFF_FFF0, "ID after a write");
    write_reg(AddrStatus, 32'hFFFF_FFFF);
    expect_reg(AddrStatus, 32'h0, 32'hFFFF_FFE3, "STATUS after writing ones");

    // byte strobes
    write_bytes(AddrElSize, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(AddrElSize, 32'h0870_0FFF, 32'hFFFF_FFFF, "EL_SIZE byte 0");
    write_bytes(AddrElSize, 32'hAAAA_AAAA, 4'b1010);
    expect_reg(AddrElSize, 32'h0A70_0AFF, 32'hFFFF_FFFF, "EL_SIZE bytes 1 and 3");
    write_reg(AddrElSize, reset_value(AddrElSize));

    // addresses that no register uses
    spare[0] = 12'h030;
    spare[1] = 12'h07C;
    spare[2] = 12'h100;
    spare[3] = 12'h3FC;
    spare[4] = 12'h60C;
    spare[5] = 12'h7FC;
    spare[6] = 12'hA10;
    spare[7] = 12'hBFC;
    spare[8] = 12'hC00;
    spare[9] = 12'hFFC;
    for (int i = 0; i < 10; i++) begin
      write_reg(spare[i], 32'hFFFF_FFFF);
      expect_reg(spare[i], 32'h0, 32'hFFFF_FFFF, "unused address");
    end

    // a read beside a write returns the value from before it
    write_reg(AddrElOffset, 32'h0012_0034);
    lite_acquire();
    read_while_write(AddrElOffset, 32'h0056_0078, old_value);
    lite_release();
    if (old_value != 32'h0012_0034)
      fail($sformatf("read beside a write returned %h, expected the old value 00120034", old_value));
    expect_reg(AddrElOffset, 32'h0056_0078, 32'hFFFF_FFFF, "write beside a read");
    write_reg(AddrElOffset, 32'h0);

    // invalidation runs and ends
    write_reg(AddrInvalidate, 32'h3);
    wait_status_clear(StatusInvalBusy, 2000, "INVALIDATE");

    check_reset_values("after the register test");
    $display("register test done at cycle %0d", cycle);
  endtask

  task automatic apply_case_registers();
    for (int i = 0; i < reg_count; i++)
      write_reg(regs_mem[i][43:32], regs_mem[i][31:0]);
    attr_before = attr_now;
    attr_now = image[AddrAxiAttr >> 2][6:0];
  endtask

  // SCALE outside 1.5 to 2.0 stops the block before it reads anything

  task automatic ratio_test();
    logic [31:0] legal;
    int          reads_before;
    legal = image[AddrScale >> 2];

    write_reg(AddrScale, {16'd43691, 16'd43691});
    expect_status(StatusRatioError, 1'b0, "ratio 1.5");
    write_reg(AddrScale, {16'd32768, 16'd43692});
    expect_status(StatusRatioError, 1'b1, "horizontal factor 43692");
    write_reg(AddrScale, {16'd32767, 16'd32768});
    expect_status(StatusRatioError, 1'b1, "vertical factor 32767");
    write_reg(AddrScale, 32'h0000_0000);
    expect_status(StatusRatioError, 1'b1, "factor 0");

    // nearest to 1.0, since 65536 does not fit the field
    write_reg(AddrScale, {16'd65535, 16'd65535});
    expect_status(StatusRatioError, 1'b1, "ratio 1.0");
    reads_before = fabric_reads;
    desc_enable = 1;
    hold_still(300, reads_before, "ratio 1.0");

    // 65536 / 1.49
    write_reg(AddrScale, {16'd43984, 16'd43984});
    expect_status(StatusRatioError, 1'b1, "ratio 1.49");
    hold_still(300, reads_before, "ratio 1.49");

    write_reg(AddrScale, legal);
    expect_status(StatusRatioError, 1'b0, "legal ratio");
    $display("ratio check done at cycle %0d", cycle);
  endtask

  task automatic hold_still(input int count, input int reads_before, input string what);
    bit waiting;
    repeat (count) begin
      @(posedge clk_core);
      if (desc_valid && desc_ready)
        fail($sformatf("%s: descriptor taken during a ratio error", what));
      if (m_axi_arvalid)
        fail($sformatf("%s: fabric read presented during a ratio error", what));
    end
    waiting = desc_valid;
    #(skew_ns);
    if (!waiting)
      fail($sformatf("%s: no descriptor was waiting", what));
    if (fabric_reads != reads_before)
      fail($sformatf("%s: %0d fabric reads during a ratio error", what, fabric_reads - reads_before));
  endtask

  // main sequence

  int ctrl_first;
  int ctrl_end;

  initial begin
    logic [31:0] data;
    longint      started;
    wait (setup_done);

    // power-on: both resets for ten control cycles
    repeat (10)
      ctrl_align();
    rst_core_n = 1;
    rst_ctrl_n = 1;
    links_held = 0;

    // an access in the first cycle after the reset
    lite_acquire();
    lite_read(AddrId, data, 0);
    lite_release();
    checks_on = 1;
    lanes = int'(data[3:0]);
    if (data[31:8] != IdBlock || data[7:4] != IdRevision || lanes < 1 || lanes > 3) begin
      fail($sformatf("ID reads %h: block %h, REVISION %0d and 1 to 3 lanes expected", data, IdBlock, IdRevision));
      finish_run();
    end
    $display("ID %h: %0d lanes", data, lanes);

    // the tag sweep of the power-on reset
    expect_status(StatusSweepBusy, 1'b1, "after power-on");
    if (sweep_status)
      sweep_status_test();
    wait_status_clear(StatusSweepBusy, 1000, "power-on sweep");

    if (regtest)
      register_test();

    apply_case_registers();

    if (slot_replace)
      plan_slot_replace();

    if (ctrl_reset)
      plan_ctrl_reset();
    if (inval_reset)
      plan_inval_reset();
    if (ratio_check)
      ratio_test();

    desc_enable = 1;
    traffic_on = 1;

    wait (out_block >= desc_count);
    wait (core_reset_done && ctrl_reset_done && bank_done && error_done && attr_done && inval_done && inval_reset_done &&
          overlap_done && replace_done && ctrl_core_done);

    // quiet after the last beat, reads all answered, nothing busy
    core_cycles(64);
    if (rec_valid)
      fail("rec_valid after the last expected beat");
    started = cycle;
    while (fabric_outstanding != 0 && cycle - started < 5000)
      @(posedge clk_core);
    if (fabric_outstanding != 0)
      fail($sformatf("%0d fabric reads still unanswered at the end", fabric_outstanding));
    expect_reg(AddrStatus, 32'h0, 32'hFFFF_FFFF, "STATUS at the end");

    report();
    finish_run();
  end

  task automatic report();
    longint worst;
    int     measured;
    longint latency;
    longint rate;
    $display("%0d blocks, %0d beats, %0d fabric reads (%0d beats, at most %0d outstanding), %0d core resets, %0d cycles",
             desc_count, expect_count, fabric_reads, fabric_beats, fabric_most, core_reset_count, cycle);

    if (section1_start >= 0 && section1_end > section1_start) begin
      $display("section 1: %0d samples from cycle %0d to %0d", section1_samples, section1_start, section1_end);
      rate = section1_samples * 1000 / (section1_end - section1_start + 1);
      if (figures)
        $display("FIGURE bipred_samples_per_kcycle %0d", rate);
      // the goals assume every link ready
      if (figures && stall == 0 && rate < RateGoal)
        fail($sformatf("section 1 gives %0d samples per 1000 cycles, below the goal of %0d", rate, RateGoal));
    end else if (figures)
      fail("no section 1 blocks to measure");

    if (rate_check)
      check_rates();

    // blocks sent again after a core reset find no window resident, so only runs without one are timed
    worst = -1;
    measured = 0;
    if (core_reset_count == 0)
      for (int j = 0; j < desc_count; j++)
        if (block_section[j] == 8'd2) begin
          latency = first_valid_time[j] - desc_time[j];
          if (!first_valid_seen[j])
            fail($sformatf("latency block %0d: no rec_valid seen", j));
          else begin
            measured++;
            if (latency > worst)
              worst = latency;
            if (latency_check)
              $display("latency block %0d: %0d cycles", j, latency);
            if (latency_check && latency > LatencyBound)
              fail($sformatf("latency block %0d started after %0d cycles, more than %0d", j, latency, LatencyBound));
          end
        end
    if (measured > 0) begin
      $display("section 2: %0d blocks, worst start %0d cycles", measured, worst);
      if (figures)
        $display("FIGURE il_start_cycles %0d", worst);
      if (figures && stall == 0 && worst > LatencyBound)
        fail($sformatf("a section 2 block starts after %0d cycles, more than the goal of %0d", worst, LatencyBound));
    end else if (figures || latency_check)
      fail("no section 2 blocks to measure");
  endtask

  // With two lanes, every link ready and every line cached, a block gives two samples a cycle,
  // or one when it is bi-predicted. A block is timed from its first beat to its last.
  task automatic check_rates();
    longint samples;
    longint cycles;
    longint rate;
    longint worst;
    longint needed;
    int     slow;
    worst = -1;
    slow = 0;
    for (int v = 1; v < desc_count; v += 2) begin
      samples = 0;
      for (int i = block_beat[v]; i < block_beat[v + 1]; i++)
        samples += longint'(expect_mem[i][21:20]);
      cycles = beat_last_time[v] - beat_first_time[v] + 1;
      rate = samples * 1000 / cycles;
      needed = desc_mem[v][34] && desc_mem[v][35] ? 1000 : 2000;
      if (worst < 0 || rate * 2000 / needed < worst)
        worst = rate * 2000 / needed;
      if (lanes == 2 && rate < needed) begin
        slow++;
        if (slow <= 10)
          fail($sformatf("copy of block %0d gives %0d samples per 1000 cycles (%0d samples in %0d cycles), below %0d",
                         v / 2, rate, samples, cycles, needed));
      end
    end
    $display("cached copies: %0d of %0d below the rate, the slowest at %0d per 1000 of the uni-predicted rate", slow,
             desc_count / 2, worst);
  endtask

  // core reset in mid-block with fills outstanding

  initial begin
    int     target;
    longint start;
    wait (traffic_on);
    for (int r = 0; r < core_resets; r++) begin
      target = desc_count * (r + 1) / (core_resets + 1);
      do
        @(posedge clk_core);
      while (out_block < desc_count && !(out_block >= target && out_index > block_beat[out_block] && fabric_outstanding > 0));
      if (out_block >= desc_count) begin
        fail("the traffic ended before the core reset found fills outstanding");
        break;
      end
      #(skew_ns);

      // Resets alternate between reads held outstanding with one waiting on AR, and the
      // output stalled, so that the reset also finds the pipeline full.
      if (r % 2 == 0) begin
        hold_arready = 1;
        hold_rvalid = 1;
        start = cycle;
        while (!m_axi_arvalid && cycle - start < 300)
          @(posedge clk_core);
      end else begin
        rec_hold = 1;
        core_cycles(60);
      end
      $display("core reset at cycle %0d in block %0d beat %0d with %0d reads outstanding, %0d waiting on AR and %0d on rec_ready",
               cycle, out_block, out_index - block_beat[out_block], fabric_outstanding, m_axi_arvalid, rec_valid);
      #(skew_ns);
      rst_core_n = 0;
      links_held = 1;
      rec_hold = 0;
      core_reset_count++;

      // Reads held at the reset stay outstanding past the tag sweep, so that the fills issued
      // after it meet IDs still in use.
      defer_cycles = ResetDeferCycles;
      defer_reads = hold_rvalid;
      core_cycles(1);
      defer_reads = 0;
      hold_rvalid = 0;
      core_cycles(2);
      hold_arready = 0;
      core_cycles(int'(xorshift(32'(seed + r)) % 12));

      // every link offers its next transfer in the first cycle after the reset
      rst_core_n = 1;
      links_held = 0;
      expect_status(StatusSweepBusy, 1'b1, "after the core reset");
      wait_status_clear(StatusSweepBusy, 1000, "sweep after the core reset");
    end

    // The pin goes low for a single cycle while beats stream out. The links stay held up to
    // the edge at which the block takes the reset, because ready may still be high before it.
    // rec_ready is kept high for a while before the pulse, so that the output has room and the
    // combiner takes a beat in the cycle in which only the pin stage is in reset.
    if (short_reset) begin
      target = desc_count - 1;
      do
        @(posedge clk_core);
      while (out_block < desc_count && !(out_block >= target && out_index > block_beat[out_block] + 8));
      rec_open = 1;
      do
        @(posedge clk_core);
      while (out_block < desc_count && rec_streak < 16);
      rec_open = 0;
      if (out_block >= desc_count)
        fail("the traffic ended before the one-cycle core reset found beats streaming");
      else begin
        #(skew_ns);
        $display("one-cycle core reset at cycle %0d in block %0d beat %0d with %0d reads outstanding", cycle, out_block,
                 out_index - block_beat[out_block], fabric_outstanding);
        rst_core_n = 0;
        links_held = 1;
        core_reset_count++;
        core_cycles(1);
        rst_core_n = 1;
        core_cycles(1);
        links_held = 0;
        expect_status(StatusSweepBusy, 1'b1, "after the one-cycle core reset");
        wait_status_clear(StatusSweepBusy, 1000, "sweep after the one-cycle core reset");
      end
    end
    core_reset_done = 1;
  end

  // control reset: blocks from ctrl_first to ctrl_end are checked by count only

  task automatic plan_ctrl_reset();
    ctrl_first = -1;
    for (int j = 0; j < desc_count; j++)
      if (block_section[j] == 8'd3) begin
        if (ctrl_first < 0)
          ctrl_first = j;
        ctrl_end = j + 1;
      end
    if (ctrl_first < 0) begin
      ctrl_first = desc_count / 3;
      while (ctrl_first < desc_count - 1 && block_touches_il(ctrl_first))
        ctrl_first++;
      ctrl_end = ctrl_first + 4 < desc_count ? ctrl_first + 4 : desc_count;
    end
    if (ctrl_first < 1 || ctrl_end >= desc_count)
      fail("the case leaves no room for blocks before and after the control reset");
    for (int j = ctrl_first; j < ctrl_end; j++)
      count_only[j] = 1;
    desc_limit = ctrl_first + 1;
    $display("control reset planned over blocks %0d to %0d", ctrl_first, ctrl_end - 1);
  endtask

  // the lowest slot below 8 that no block from first to end reads with the reset values
  function automatic int unread_slot(input int first, input int last);
    logic [15:0] read;
    read = '0;
    for (int j = first; j < last; j++) begin
      if ((desc_mem[j][34] || !desc_mem[j][35]) && !desc_mem[j][36])
        read[desc_mem[j][43:40]] = 1;
      if (desc_mem[j][35] && !desc_mem[j][37])
        read[desc_mem[j][47:44]] = 1;
    end
    for (int slot = 0; slot < 8; slot++)
      if (!read[slot])
        return slot;
    return 7;
  endfunction

  initial begin
    logic [31:0] data;
    longint      start;
    wait (traffic_on);
    if (ctrl_reset) begin
      wait (out_block >= ctrl_first && desc_next > ctrl_first);
      start = cycle;
      while (fabric_outstanding == 0 && !m_axi_arvalid && cycle - start < 2000 && out_block == ctrl_first)
        @(posedge clk_core);
      #(skew_ns);

      // hold a read on AR across the reset, so that its attributes are seen not to move
      hold_arready = 1;
      start = cycle;
      while (!m_axi_arvalid && cycle - start < 300)
        @(posedge clk_core);
      lite_acquire();
      ctrl_align();
      $display("control reset at cycle %0d in block %0d with %0d reads outstanding and %0d waiting on AR", cycle, out_block,
               fabric_outstanding, m_axi_arvalid);
      rst_ctrl_n = 0;
      reset_planes_ok = 1;
      attr_before = attr_now;
      attr_before_ok = 1;
      attr_now = 7'h02;
      repeat (3)
        ctrl_align();
      desc_limit = ctrl_end;
      repeat (10)
        ctrl_align();
      hold_arready = 0;
      repeat (10)
        ctrl_align();
      while (out_block < ctrl_end)
        ctrl_align();

      // an access in the first cycle after the reset
      rst_ctrl_n = 1;
      lite_read(AddrId, data, 0);
      lite_release();
      if (data != {IdBlock, IdRevision, 4'(lanes)})
        fail($sformatf("ID read right after the control reset gives %h", data));
      check_reset_values("after the control reset");

      // Software writes the registers again and drops the lines fetched with the reset values, with
      // one write of bit 4. Bits 3:0 name a slot that the blocks around the reset did not read.
      apply_case_registers();
      attr_before = 7'h02;
      write_reg(AddrInvalidate, 32'h10 | 32'(unread_slot(ctrl_first, ctrl_end)));
      expect_status(StatusInvalBusy, 1'b1, "after the write of INVALIDATE bit 4");
      expect_reg(AddrInvalidate, 32'h0, 32'hFFFF_FFFF, "INVALIDATE in the pass over every slot");
      wait_status_clear(StatusInvalBusy, 4000, "invalidation of every slot after the control reset");
      reset_planes_ok = 0;
      desc_limit = desc_count;
      $display("registers written again and every slot invalidated (bits 3:0 %0d) by cycle %0d", unread_slot(ctrl_first, ctrl_end), cycle);
    end
    ctrl_reset_done = 1;
  end

  // a bank rewritten while blocks of the other bank run, then restored before its next block

  function automatic bit bank_free(input int bank);
    for (int j = out_block; j < desc_next && j < desc_count; j++)
      if (desc_mem[j][39] == bank)
        return 0;
    if (desc_present && desc_data[39] == bank)
      return 0;
    return 1;
  endfunction

  function automatic bit bank_word(input logic [11:0] addr);
    return is_register(addr) && (image_written[addr >> 2] || image_written[(addr ^ 12'hC00) >> 2] || bank_offset(addr) < 12'h040);
  endfunction

  initial begin
    int          bank;
    int          rounds;
    logic [11:0] addr;
    logic [31:0] twin;
    wait (traffic_on);
    rounds = 0;
    if (bank_rewrite)
      while (desc_next < desc_count - 2) begin
        bank = rounds % 2;
        bank_request[bank] = 1;
        core_cycles(2);
        while (!bank_free(bank) && out_block < desc_count)
          @(posedge clk_core);
        for (int a = 0; a < 256; a++) begin
          addr = 12'h400 + 12'h400 * 12'(bank) + 12'(a * 4);
          twin = image[(addr ^ 12'hC00) >> 2];
          if (bank_word(addr))
            write_reg(addr, twin != image[addr >> 2] ? twin : image[addr >> 2] ^ 32'h11);
        end
        for (int a = 0; a < 256; a++) begin
          addr = 12'h400 + 12'h400 * 12'(bank) + 12'(a * 4);
          if (bank_word(addr))
            write_reg(addr, image[addr >> 2]);
        end
        bank_request[bank] = 0;
        $display("bank %0d changed and restored by cycle %0d, block %0d", bank, cycle, out_block);
        rounds++;
        core_cycles(200);
      end
    bank_done = 1;
  end

  // error responses set read_error, which only a one clears

  initial begin
    wait (traffic_on);
    if (read_errors > 0) begin
      expect_status(StatusReadError, 1'b0, "before any error response");
      for (int e = 1; e <= read_errors; e++) begin
        core_cycles(200 + int'(xorshift(32'(seed * 7 + e)) % 400));
        errors_wanted = e;
        while (fabric_errors_sent < e && out_block < desc_count)
          @(posedge clk_core);
        if (fabric_errors_sent < e) begin
          fail("the traffic ended before an error response could be sent");
          break;
        end
        while (m_axi_rvalid && m_axi_rresp != 2'b00)
          @(posedge clk_core);
        core_cycles(20);
        expect_status(StatusReadError, 1'b1, "after an error response");
        write_reg(AddrStatus, 32'hFFFF_FFFD);
        expect_status(StatusReadError, 1'b1, "after writing 0 to read_error");
        write_reg(AddrStatus, 32'h0000_0002);
        expect_status(StatusReadError, 1'b0, "after writing 1 to read_error");
      end
    end
    error_done = 1;
  end

  // AXI_ATTR written while a read waits on AR

  initial begin
    longint start;
    wait (traffic_on);
    if (attr_write) begin
      core_cycles(500);
      hold_arready = 1;
      start = cycle;
      while (!m_axi_arvalid && cycle - start < 2000)
        @(posedge clk_core);
      #(skew_ns);
      if (!m_axi_arvalid)
        fail("no read presented to hold while AXI_ATTR changes");
      attr_before = attr_now;
      attr_before_ok = 1;
      attr_now = 7'h35;
      write_reg(AddrAxiAttr, 32'h0000_0035);
      core_cycles(40);
      hold_arready = 0;
      core_cycles(3000);
      attr_before_ok = 0;
    end
    attr_done = 1;
  end

  // Invalidation with one fill of the slot held back. The miss table's entry e reads with ID
  // {1, e}, so each round waits for that ID on a read of some slot, keeps its beats back and
  // invalidates the slot. inval_busy must stay set while the fill is outstanding.

  function automatic int slot_of(input logic [31:0] addr);
    longint pitch;
    longint height;
    longint first;
    int     found;
    pitch = longint'(image[AddrElPitch >> 2][15:4]) * 16;
    height = longint'(image[AddrElSize >> 2][28:16]);
    found = -1;
    for (int s = 0; s < 16; s++)
      for (int plane = 0; plane < 2; plane++) begin
        first = longint'({image[(AddrSlotLuma >> 2) + 2 * s + plane][31:4], 4'h0});
        if (longint'(addr) >= first && longint'(addr) < first + pitch * (plane == 0 ? height : height / 2)) begin
          if (found >= 0 && found != s)
            return -1;
          found = s;
        end
      end
    return found;
  endfunction

  // the slot that the case's blocks read whose picture holds the address, -1 when none or two do
  function automatic int named_slot_of(input logic [31:0] addr);
    logic [15:0] named;
    int          found;
    named = '0;
    for (int j = 0; j < desc_count; j++)
      for (int s = 0; s < 16; s++)
        if (block_reads_slot(j, s))
          named[s] = 1;
    found = -1;
    for (int s = 0; s < 16; s++)
      for (int plane = 0; plane < 2; plane++)
        if (named[s] && planes_meet(slot_plane(s, plane), {addr, addr})) begin
          if (found >= 0 && found != s)
            return -1;
          found = s;
        end
    return found;
  endfunction

  // When fills of two or more slots are outstanding, up to every other round writes bit 4 instead,
  // with bits 3:0 naming another slot than the held fill's. A write of that other slot alone
  // follows while the pass waits, and it must be ignored.
  initial begin
    int          id;
    int          slot;
    int          other;
    int          tested;
    int          attempts;
    int          all_rounds;
    int          slots_out;
    bit          all_round;
    logic [15:0] entries;
    logic [15:0] slots_seen;
    longint      start;
    logic [31:0] data;
    wait (traffic_on);
    tested = 0;
    attempts = 0;
    all_rounds = 0;
    entries = '0;
    if (inval_hold) begin
      while (entries != 16'hFFFF && attempts < InvalAttempts && out_block < desc_count) begin
        attempts++;
        core_cycles(50);

        // misses gather while no beat returns; the highest entry not yet tested is taken
        hold_rvalid = 1;
        core_cycles(InvalGatherCycles);
        slots_seen = '0;
        for (int entry = 0; entry < 16; entry++)
          if (fabric.active[16 + entry] && named_slot_of(fabric.burst_addr[16 + entry]) >= 0)
            slots_seen[named_slot_of(fabric.burst_addr[16 + entry])] = 1;
        slots_out = $countones(slots_seen);
        all_round = slots_out >= 2 && 2 * all_rounds <= tested;
        id = -1;
        slot = -1;
        for (int entry = 0; entry < 16; entry++)
          if (!entries[entry] && fabric.active[16 + entry]
              && (all_round ? named_slot_of(fabric.burst_addr[16 + entry]) : slot_of(fabric.burst_addr[16 + entry])) >= 0) begin
            id = 16 + entry;
            slot = all_round ? named_slot_of(fabric.burst_addr[id]) : slot_of(fabric.burst_addr[id]);
          end
        if (id < 0) begin
          hold_rvalid = 0;
          continue;
        end
        other = slot;
        for (int s = 15; s >= 0; s--)
          if (slots_seen[s] && s != slot)
            other = s;

        keep_id = id;
        hold_rvalid = 0;
        if (all_round) begin
          write_reg(AddrInvalidate, 32'h10 | 32'(other));
          write_reg(AddrInvalidate, 32'(other));
          expect_reg(AddrInvalidate, 32'h0, 32'hFFFF_FFFF, "INVALIDATE in the pass over every slot");
        end else
          write_reg(AddrInvalidate, 32'(slot));
        start = cycle;
        while (cycle - start < InvalHoldCycles) begin
          read_reg(AddrStatus, data);
          if (!data[StatusInvalBusy]) begin
            if (all_round)
              fail($sformatf("inval_busy clear in the pass over every slot (bits 3:0 %0d) with the fill of ID %0d of slot %0d held",
                             other, id, slot));
            else
              fail($sformatf("inval_busy clear while the fill with ID %0d of slot %0d is outstanding", id, slot));
            break;
          end
        end
        keep_id = -1;
        start = cycle;
        wait_status_clear(StatusInvalBusy, 4000, "invalidation after its held fill");
        entries[id - 16] = 1;
        tested++;
        if (all_round) begin
          all_rounds++;
          $display("every slot invalidated (bits 3:0 %0d) with the fill of ID %0d of slot %0d held and fills of %0d slots outstanding,",
                   other, id, slot, slots_out);
          $display("  pass over %0d cycles after it", cycle - start);
        end else
          $display("slot %0d invalidated with the fill of ID %0d held, pass over %0d cycles after it", slot, id, cycle - start);
      end
      $display("invalidation waited for a held fill on %0d of 16 miss table entries in %0d attempts, %0d of them over every slot", tested,
               attempts, all_rounds);
      if (tested < 16)
        fail($sformatf("only %0d of 16 miss table entries held a fill to wait for", tested));
      if (all_rounds < 4)
        fail($sformatf("only %0d rounds invalidated every slot with fills of two slots outstanding", all_rounds));
    end
    inval_done = 1;
  end

  // Control reset during the invalidation of a slot. The slot first holds an older picture, which
  // the first round of blocks reads. Its new picture is then put in and the slot invalidated, and
  // the control reset falls in that clearing pass. Software follows the rule for a control reset,
  // and the second round, which looks up every line of the first again, must be exact.

  function automatic bit block_reads_slot(input int j, input int slot);
    logic        list0;
    logic        list1;
    logic [11:0] bank_base;
    list0 = desc_mem[j][34] || !desc_mem[j][35];
    list1 = desc_mem[j][35];
    bank_base = 12'h400 + 12'h400 * 12'(desc_mem[j][39]);
    if (list0 && !desc_mem[j][36] && int'(image[(bank_base + 12'h010 * 12'(desc_mem[j][43:40])) >> 2][3:0]) == slot)
      return 1;
    if (list1 && !desc_mem[j][37] && int'(image[(bank_base + 12'h100 + 12'h010 * 12'(desc_mem[j][47:44])) >> 2][3:0]) == slot)
      return 1;
    return 0;
  endfunction

  function automatic logic [63:0] slot_plane(input int slot, input int plane);
    longint first;
    longint size;
    first = longint'({image[(AddrSlotLuma >> 2) + 2 * slot + plane][31:4], 4'h0});
    size = longint'(image[AddrElPitch >> 2][15:4]) * 16 * longint'(image[AddrElSize >> 2][28:16]);
    if (plane == 1)
      size = size / 2;
    return {32'(first), 32'(first + size - 1)};
  endfunction

  function automatic bit planes_meet(input logic [63:0] a, input logic [63:0] b);
    return a[63:32] <= b[31:0] && b[63:32] <= a[31:0];
  endfunction

  task automatic plan_inval_reset();
    int users [0:15];
    int best;
    int checked;
    for (int slot = 0; slot < 16; slot++) begin
      users[slot] = 0;
      for (int j = inval_round; j < desc_count; j++)
        if (block_reads_slot(j, slot))
          users[slot]++;
    end
    best = 0;
    for (int slot = 1; slot < 16; slot++)
      if (users[slot] > users[best])
        best = slot;
    inval_slot = best;
    if (users[best] == 0)
      fail("no block of the case reads a temporal reference");

    // the slot's picture must lie apart from every other picture that a block reads
    for (int slot = 0; slot < 16; slot++)
      if (slot != inval_slot && users[slot] > 0)
        for (int plane = 0; plane < 2; plane++)
          for (int other = 0; other < 2; other++)
            if (planes_meet(slot_plane(inval_slot, plane), slot_plane(slot, other)))
              fail($sformatf("slot %0d shares memory with slot %0d, so its picture cannot be replaced alone", inval_slot, slot));

    old_luma = slot_plane(inval_slot, 0);
    old_chroma = slot_plane(inval_slot, 1);
    old_picture = 1;
    checked = 0;
    for (int j = 0; j < inval_round; j++)
      if (block_reads_slot(j, inval_slot)) begin
        count_only[j] = 1;
        checked++;
      end
    desc_limit = inval_round;
    $display("slot %0d holds an older picture for blocks 0 to %0d, %0d of which read it and are checked by count", inval_slot,
             inval_round - 1, checked);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int          reset_cycles;
    wait (traffic_on);
    if (inval_reset) begin
      wait (out_block >= inval_round);
      wait_status_clear(StatusBusy, BusyLimit, "first round");

      // the slot takes its new picture and is invalidated
      old_picture = 0;
      write_reg(AddrSlotLuma + 12'(8 * inval_slot), image[(AddrSlotLuma >> 2) + 2 * inval_slot]);
      write_reg(AddrSlotChroma + 12'(8 * inval_slot), image[(AddrSlotChroma >> 2) + 2 * inval_slot]);
      write_reg(AddrInvalidate, 32'(inval_slot));
      core_cycles(inval_delay);

      // STATUS is read in the last clk_ctrl cycle before the reset
      lite_acquire();
      lite_read(AddrStatus, status_before, 1);
      if (!status_before[StatusInvalBusy] || !status_before[StatusBusy])
        fail($sformatf("the invalidation of slot %0d ended before the control reset: STATUS %h", inval_slot, status_before));
      if (fabric_outstanding != 0 || m_axi_arvalid || desc_next != out_block)
        fail($sformatf("the invalidation of slot %0d may still wait: %0d reads outstanding, %0d on AR, %0d blocks in flight",
                       inval_slot, fabric_outstanding, m_axi_arvalid, desc_next - out_block));
      $display("control reset at cycle %0d during the clearing pass of slot %0d: STATUS %h, no read outstanding, no block in flight",
               cycle, inval_slot, status_before);
      rst_ctrl_n = 0;
      reset_planes_ok = 1;
      attr_before = attr_now;
      attr_before_ok = 1;
      attr_now = 7'h02;
      reset_cycles = 40 + int'(xorshift(32'(seed) * 32'd104729) % 64);
      repeat (reset_cycles)
        ctrl_align();

      // an access in the first cycle after the reset
      rst_ctrl_n = 1;
      lite_read(AddrId, data, 0);
      if (data != {IdBlock, IdRevision, 4'(lanes)})
        fail($sformatf("ID read right after the control reset gives %h", data));
      lite_read(AddrStatus, status_after, 1);
      lite_release();
      $display("control reset held for %0d clk_ctrl cycles; STATUS %h after it", reset_cycles, status_after);

      if (trust_inval_busy) begin
        // Wrong on purpose: software takes inval_busy for the end of the invalidation, writes
        // INVALIDATE again at once and skips the rule for a control reset.
        $display("software skips the wait for STATUS.busy and the invalidation of every slot");
        write_reg(AddrInvalidate, 32'(inval_slot));
        wait_status_clear(StatusInvalBusy, BusyLimit, "invalidation written at once");
        apply_case_registers();
      end else begin
        wait_status_clear(StatusBusy, BusyLimit, "control reset during an invalidation");
        $display("STATUS.busy clear at cycle %0d", cycle);
        apply_case_registers();
        for (int slot = 0; slot < 16; slot++) begin
          write_reg(AddrInvalidate, 32'(slot));
          wait_status_clear(StatusInvalBusy, BusyLimit, "invalidation after the control reset");
        end
        write_reg(AddrSlotLuma + 12'(8 * inval_slot), image[(AddrSlotLuma >> 2) + 2 * inval_slot]);
        write_reg(AddrSlotChroma + 12'(8 * inval_slot), image[(AddrSlotChroma >> 2) + 2 * inval_slot]);
        write_reg(AddrInvalidate, 32'(inval_slot));
        wait_status_clear(StatusInvalBusy, BusyLimit, "invalidation of the replaced slot");
        $display("registers written again, every slot and then slot %0d invalidated", inval_slot);
      end
      reset_planes_ok = 0;
      attr_before_ok = 0;
      desc_limit = desc_count;
      $display("second round from block %0d at cycle %0d", inval_round, cycle);
    end
    inval_reset_done = 1;
  end

  // Both resets overlap while reads are outstanding, which is a power-on reset of the SoC. The
  // fabric model drops every read in flight, the links and the register master restart, and
  // software writes the registers again. In even resets the control reset lasts ten clk_ctrl
  // cycles inside the core reset. In odd ones the core reset ends after +overlap_edges clk_core
  // edges of overlap, one by default, and the control reset goes on alone.

  initial begin
    int          target;
    longint      start;
    int          judged_before;
    logic [31:0] data;
    wait (traffic_on);
    wait (inval_reset_done);
    for (int r = 0; r < overlap_resets; r++) begin
      target = desc_count - (overlap_resets - r) * desc_count / 8;
      do
        @(posedge clk_core);
      while (out_block < desc_count && !(out_block >= target && out_index > block_beat[out_block] && fabric_outstanding > 0));
      if (out_block >= desc_count) begin
        fail("the traffic ended before the overlapped reset found reads outstanding");
        break;
      end
      #(skew_ns);

      // misses gather while no beat returns, and one read waits on AR
      hold_rvalid = 1;
      start = cycle;
      while (fabric_outstanding < 4 && cycle - start < 200)
        @(posedge clk_core);
      hold_arready = 1;
      start = cycle;
      while (!m_axi_arvalid && cycle - start < 300)
        @(posedge clk_core);

      // the register master is reset with the block, so it holds no access across the reset
      lite_acquire();
      ctrl_align();
      judged_before = power_on_judged;
      rst_core_n = 0;
      links_held = 1;
      desc_enable = 0;
      core_reset_count++;

      // a fabric that missed the reset would answer its reads only after new ones have gone out
      defer_cycles = OverlapDeferCycles;
      defer_reads = 1;
      ctrl_align();
      defer_reads = 0;
      rst_ctrl_n = 0;
      reset_planes_ok = 1;
      attr_before = attr_now;
      attr_before_ok = 1;
      attr_now = 7'h02;
      if (fabric_outstanding == 0)
        fail("no read outstanding at the overlapped reset");
      $display("overlapped reset %0d at cycle %0d in block %0d beat %0d with %0d reads outstanding and %0d waiting on AR", r, cycle,
               out_block, out_index - block_beat[out_block], fabric_outstanding, m_axi_arvalid);

      if (r % 2 == 0) begin
        repeat (10)
          ctrl_align();
        hold_rvalid = 0;
        hold_arready = 0;
        rst_ctrl_n = 1;
        lite_read(AddrId, data, 0);
        rst_core_n = 1;
        links_held = 0;
      end else begin
        core_cycles(overlap_edges);
        rst_core_n = 1;
        links_held = 0;
        hold_rvalid = 0;
        hold_arready = 0;
        repeat (3)
          ctrl_align();
        rst_ctrl_n = 1;
        lite_read(AddrId, data, 0);
      end
      lite_release();
      if (data != {IdBlock, IdRevision, 4'(lanes)})
        fail($sformatf("ID read right after the overlapped reset gives %h", data));
      $display("power-on reset over %0d clk_core edges; m_axi_arvalid and m_axi_rready judged at %0d edges", power_on_release,
               power_on_judged - judged_before);

      // the steps after a power-on reset
      expect_status(StatusSweepBusy, 1'b1, "after the overlapped reset");
      wait_status_clear(StatusSweepBusy, 1000, "sweep after the overlapped reset");
      expect_reg(AddrElSize, reset_value(AddrElSize), 32'hFFFF_FFFF, "after the overlapped reset");
      expect_reg(AddrSlotLuma, reset_value(AddrSlotLuma), 32'hFFFF_FFFF, "after the overlapped reset");
      apply_case_registers();
      reset_planes_ok = 0;
      attr_before_ok = 0;
      desc_enable = 1;
      $display("registers written again at cycle %0d; block %0d is sent again", cycle, out_block);
    end
    overlap_done = 1;
  end

  // STATUS.busy covers inval_busy and sweep_busy. An INVALIDATE written in a tag sweep waits for
  // its end, and STATUS is read back to back from the write until both bits have cleared. A read
  // takes a few clk_ctrl cycles, so the rounds start their reads up to five clk_ctrl cycles late
  // and release the core pin at either phase of clk_ctrl, which lets some read sample each
  // clk_core cycle around the end of the sweep.

  function automatic bit status_consistent(input logic [31:0] data);
    return !(data[StatusInvalBusy] || data[StatusSweepBusy]) || data[StatusBusy];
  endfunction

  task automatic sweep_status_round(input logic [31:0] invalidate, input int delay, input string what);
    logic [31:0] data;
    logic [7:0]  last;
    longint      start;
    bit          inval_seen;
    string       trace;
    write_reg(AddrInvalidate, invalidate);
    lite_acquire();
    repeat (delay)
      ctrl_align();
    start = cycle;
    inval_seen = 0;
    last = 8'hFF;
    trace = "";
    forever begin
      lite_read(AddrStatus, data, 0);
      if (data[7:0] != last)
        trace = {trace, $sformatf(" %h", data[7:0])};
      last = data[7:0];
      if (!status_consistent(data))
        fail($sformatf("%s: STATUS %h, busy clear while inval_busy is %b and sweep_busy %b", what, data, data[StatusInvalBusy],
                       data[StatusSweepBusy]));
      if (data[StatusInvalBusy])
        inval_seen = 1;
      if (!data[StatusInvalBusy] && !data[StatusSweepBusy])
        break;
      if (cycle - start > 4000) begin
        fail($sformatf("%s: inval_busy or sweep_busy still set after 4000 cycles", what));
        break;
      end
    end
    lite_release();
    if (!inval_seen)
      fail($sformatf("%s: inval_busy never read 1 after the write of INVALIDATE %h", what, invalidate));
    $display("%s: INVALIDATE %h, STATUS read as%s by cycle %0d", what, invalidate, trace, cycle);
  endtask

  task automatic sweep_status_test();
    logic [31:0] data;
    int          stall_pct;

    // The rounds take every response at once, whatever the stall level, so that their reads
    // follow each other closely enough to sample every clk_core cycle at the end of the sweep.
    stall_pct = lite_stall_pct;
    lite_stall_pct = 0;
    sweep_status_round(32'h5, 0, "power-on sweep");
    for (int r = 0; r < 12; r++) begin
      // one-cycle core reset with nothing running
      ctrl_align();
      if (r >= 6)
        core_cycles(1);
      rst_core_n = 0;
      links_held = 1;
      core_reset_count++;
      core_cycles(1);
      rst_core_n = 1;
      links_held = 0;
      sweep_status_round(r % 2 == 0 ? 32'(r % 16 + 1) : 32'h10 | 32'(r % 16), r % 6, $sformatf("one-cycle core reset %0d", r));
    end

    // STATUS read while the core pin is held low
    ctrl_align();
    rst_core_n = 0;
    links_held = 1;
    core_reset_count++;
    core_cycles(4);
    read_reg(AddrStatus, data);
    $display("STATUS %h while rst_core_n is held low", data);
    if (!status_consistent(data))
      fail($sformatf("STATUS %h during a core reset: busy clear while inval_busy is %b and sweep_busy %b", data,
                     data[StatusInvalBusy], data[StatusSweepBusy]));
    core_cycles(4);
    rst_core_n = 1;
    links_held = 0;
    sweep_status_round(32'h10, 0, "core reset held over a STATUS read");
    lite_stall_pct = stall_pct;
  endtask

  // Slot 0 is pointed at the old picture, which slot 1 names, while nothing runs. The reads of a
  // count-only block of slot 0 are then held back, and while its lookups wait software puts the
  // new picture back and invalidates the slot. From the STATUS read that shows inval_busy clear,
  // no read may fall in the old picture, and the copy of the block must be exact.

  bit          stale_watch;
  logic [63:0] stale_luma;
  logic [63:0] stale_chroma;
  logic        ar_waiting;
  int          stale_reads;

  initial begin
    stale_reads = 0;
    stale_watch = 0;
    stale_luma = '0;
    stale_chroma = '0;
    ar_waiting = 0;
  end

  always @(posedge clk_core) begin
    logic [63:0] span;
    span[63:32] = {m_axi_araddr[31:4], 4'h0};
    span[31:0] = span[63:32] + 32'(({24'h0, m_axi_arlen} + 1) * 16) - 1;
    if (stale_watch && m_axi_arvalid === 1'b1 && !ar_waiting && (planes_meet(span, stale_luma) || planes_meet(span, stale_chroma))) begin
      if (stale_reads == 0)
        fail($sformatf("read %h to %h of the replaced picture of slot 0 after its invalidation ended", span[63:32], span[31:0]));
      stale_reads++;
    end
    ar_waiting <= m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
  end

  task automatic plan_slot_replace();
    int first;
    first = -1;
    for (int j = desc_count - 1; j >= 0; j--)
      if (block_section[j] == 8'd3)
        first = j;
    if (first < 0 || block_section[desc_count - 1] == 8'd3)
      fail("+slot_replace needs count-only blocks, each followed by its copy");
    for (int j = 0; j < desc_count; j++)
      if (block_section[j] == 8'd3 && desc_mem[j] != desc_mem[j + 1])
        fail($sformatf("count-only block %0d is not followed by its copy", j));
    for (int j = 0; j < desc_count; j++)
      for (int slot = 1; slot < 16; slot++)
        if (block_reads_slot(j, slot))
          fail($sformatf("block %0d reads slot %0d, where +slot_replace allows slot 0 alone", j, slot));
    for (int plane = 0; plane < 2; plane++)
      for (int other = 0; other < 2; other++)
        if (planes_meet(slot_plane(0, plane), slot_plane(1, other)))
          fail("slots 0 and 1 share memory, so slot 0 cannot be replaced");
    desc_limit = first > 0 ? first : 0;
  endtask

  initial begin
    longint start;
    int     held;
    wait (traffic_on);
    if (slot_replace) begin
      for (int j = 0; j < desc_count; j++)
        if (block_section[j] == 8'd3) begin
          desc_limit = j;
          wait (out_block >= j);
          stale_watch = 0;
          if (stale_reads > 1)
            fail($sformatf("%0d reads of the replaced picture in the round of block %0d", stale_reads, j - 2));
          stale_reads = 0;

          // the old picture goes into slot 0 while nothing runs
          write_reg(AddrSlotLuma, image[(AddrSlotLuma >> 2) + 2]);
          write_reg(AddrSlotChroma, image[(AddrSlotChroma >> 2) + 2]);
          write_reg(AddrInvalidate, 32'h0);
          wait_status_clear(StatusInvalBusy, BusyLimit, "slot 0 pointed at the old picture");

          // the block's first reads are held while its lookups queue up behind them
          hold_rvalid = 1;
          desc_limit = j + 1;
          start = cycle;
          while (fabric_outstanding < ReplaceHeldReads && cycle - start < 2000)
            @(posedge clk_core);
          #(skew_ns);
          if (fabric_outstanding < ReplaceHeldReads)
            fail($sformatf("block %0d: only %0d reads outstanding to hold", j, fabric_outstanding));
          core_cycles(ReplaceWriteCycles);
          held = fabric_outstanding;
          write_reg(AddrSlotLuma, image[AddrSlotLuma >> 2]);
          write_reg(AddrSlotChroma, image[AddrSlotChroma >> 2]);
          write_reg(AddrInvalidate, 32'h0);
          expect_status(StatusInvalBusy, 1'b1, "slot 0 invalidated with its reads held");
          core_cycles(ReplaceHoldCycles);
          hold_rvalid = 0;

          // From here a read of the old picture could only fill a line of slot 0.
          wait_status_clear(StatusInvalBusy, BusyLimit, "slot 0 invalidated with its reads held");
          stale_luma = slot_plane(1, 0);
          stale_chroma = slot_plane(1, 1);
          stale_watch = 1;
          $display("block %0d: slot 0 replaced with %0d reads held, inval_busy clear at cycle %0d", j, held, cycle);
          desc_limit = j + 2;
        end
      desc_limit = desc_count;
      wait (out_block >= desc_count);
      core_cycles(64);
      stale_watch = 0;
      if (stale_reads > 1)
        fail($sformatf("%0d reads of the replaced picture in the last round", stale_reads));
    end
    replace_done = 1;
  end

  // A control reset ends at a clk_ctrl edge and the core pin falls right after that edge, so that
  // no clk_core edge samples both pins low. The two are then a control reset alone followed by a
  // core reset alone. Reads are outstanding, answered 200 to 400 cycles later in even rounds and
  // only after software's recovery in odd ones, where one read also waits on AR.

  initial begin
    int          target;
    longint      start;
    logic [31:0] data;
    wait (traffic_on);
    for (int r = 0; r < ctrl_core_resets; r++) begin
      target = desc_count * (r + 1) / (ctrl_core_resets + 1);
      do
        @(posedge clk_core);
      while (out_block < desc_count && !(out_block >= target && out_index > block_beat[out_block] && fabric_outstanding > 0));
      if (out_block >= desc_count) begin
        fail("the traffic ended before the control and core resets found reads outstanding");
        break;
      end
      #(skew_ns);

      // misses gather while no beat returns, and in odd rounds one read waits on AR
      hold_rvalid = 1;
      start = cycle;
      while (fabric_outstanding < 4 && cycle - start < 200)
        @(posedge clk_core);
      if (r % 2 == 1) begin
        hold_arready = 1;
        start = cycle;
        while (!m_axi_arvalid && cycle - start < 300)
          @(posedge clk_core);
      end
      #(skew_ns);

      // beats of the control reset's window would carry the reset values, so none is taken
      rec_hold = 1;
      defer_cycles = r % 2 == 0 ? 200 + int'(xorshift(32'(seed * 31 + r)) % 201) : CtrlCoreDeferCycles;
      defer_reads = 1;
      core_cycles(1);
      defer_reads = 0;
      hold_rvalid = 0;

      lite_acquire();
      ctrl_align();
      $display("control reset %0d at cycle %0d in block %0d with %0d reads outstanding and %0d waiting on AR", r, cycle, out_block,
               fabric_outstanding, m_axi_arvalid);
      rst_ctrl_n = 0;
      reset_planes_ok = 1;
      attr_before = attr_now;
      attr_before_ok = 1;
      attr_now = 7'h02;
      repeat (3)
        ctrl_align();

      // released just after a clk_ctrl edge, and the core pin low from the next clk_core edge
      rst_ctrl_n = 1;
      rst_core_n = 0;
      links_held = 1;
      desc_enable = 0;
      rec_hold = 0;
      core_reset_count++;
      core_cycles(3);
      rst_core_n = 1;
      links_held = 0;
      lite_read(AddrId, data, 0);
      lite_release();
      if (data != {IdBlock, IdRevision, 4'(lanes)})
        fail($sformatf("ID read after the control reset gives %h", data));
      core_cycles(8);
      hold_arready = 0;

      // software's steps after a control reset
      wait_status_clear(StatusBusy, BusyLimit, "control reset followed by a core reset");
      expect_reg(AddrElSize, reset_value(AddrElSize), 32'hFFFF_FFFF, "after the control reset");
      expect_reg(AddrSlotLuma, reset_value(AddrSlotLuma), 32'hFFFF_FFFF, "after the control reset");
      apply_case_registers();
      write_reg(AddrInvalidate, 32'h10);
      wait_status_clear(StatusInvalBusy, BusyLimit, "invalidation of every slot after the control reset");
      reset_planes_ok = 0;
      attr_before_ok = 0;
      desc_enable = 1;
      $display("registers written again and every slot invalidated at cycle %0d with %0d reads outstanding; block %0d is sent again",
               cycle, fabric_outstanding, out_block);
    end
    ctrl_core_done = 1;
  end

endmodule
