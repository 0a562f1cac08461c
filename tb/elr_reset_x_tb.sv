`timescale 1ns/1ps

module elr_reset_x_tb;

  localparam logic [11:0] AddrStatus = 12'h004;
  localparam logic [11:0] AddrAxiAttr = 12'h008;
  localparam int StatusSweepBusy = 3;
  localparam int CycleLimit = 20000;
  localparam int ReadLatency = 6;

  // outputs are known from the fourth control edge of the power-on reset, since a reset is
  // taken at the second edge after its pin falls and the outputs follow two cycles later
  localparam int WatchFromCtrlEdge = 4;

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

  elr dut (.*);

  // clocks: clk_ctrl is clk_core divided by two, rising edges aligned

  initial begin
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    #0.5;
    forever begin
      clk_core = 1'b1;
      clk_ctrl = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
      clk_core = 1'b1;
      clk_ctrl = 1'b0;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  // unknown control outputs

  int     cycle = 0;
  int     ctrl_edges = 0;
  bit     watching = 0;
  int     watched = 0;
  int     unknown_cycles = 0;
  int     first_unknown = -1;
  string  first_names = "";

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(desc_ready))
      names = {names, " desc_ready"};
    if ($isunknown(resid_ready))
      names = {names, " resid_ready"};
    if ($isunknown(rec_valid))
      names = {names, " rec_valid"};
    if ($isunknown(m_axi_arvalid))
      names = {names, " m_axi_arvalid"};
    if ($isunknown(m_axi_rready))
      names = {names, " m_axi_rready"};
    if ($isunknown(s_axil_awready))
      names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))
      names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid))
      names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp))
      names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready))
      names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid))
      names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp))
      names = {names, " s_axil_rresp"};

    // payloads only while their valid is high
    if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arcache, m_axi_arprot}))
      names = {names, " m_axi_ar payload"};
    if (rec_valid === 1'b1 && $isunknown(rec_data))
      names = {names, " rec_data"};
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
      names = {names, " s_axil_rdata"};
    return names;
  endfunction

  always @(posedge clk_ctrl) begin
    ctrl_edges++;
    if (ctrl_edges == WatchFromCtrlEdge)
      watching = 1;
  end

  always @(negedge clk_core) begin
    string names;
    cycle++;
    if (watching) begin
      watched++;
      names = unknown_outputs();
      if (names != "") begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          first_names = names;
        end
        if (unknown_cycles < 5)
          $display("ERROR: cycle %0d: unknown:%s", cycle, names);
        unknown_cycles++;
      end
    end
    if (cycle > CycleLimit)
      finish_run("cycle limit reached");
  end

  // an input forced unknown for a few cycles, to show that the check sees it

  string  unknown_input = "";

  task automatic force_unknown(input logic on);
    case (unknown_input)
      "desc_valid":
        desc_valid = on ? 1'bx : 1'b0;
      "s_axil_arvalid":
        s_axil_arvalid = on ? 1'bx : 1'b0;
      default:
        ;
    endcase
  endtask

  // fabric memory: every burst is answered in order after a fixed latency, the data made from the address

  logic [31:0]  burst_addr [$];
  logic [4:0]   burst_id [$];
  logic [7:0]   burst_len [$];
  int           burst_due [$];
  int           beat = 0;
  int           reads = 0;
  int           beats = 0;
  bit           fabric_quiet = 0;

  initial begin
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = 1'b0;
    forever begin
      @(posedge clk_core);
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
        burst_addr.push_back(m_axi_araddr);
        burst_id.push_back(m_axi_arid);
        burst_len.push_back(m_axi_arlen);
        burst_due.push_back(cycle + ReadLatency);
        reads++;
      end
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
        beats++;
        if (beat == int'(burst_len[0])) begin
          beat = 0;
          void'(burst_addr.pop_front());
          void'(burst_id.pop_front());
          void'(burst_len.pop_front());
          void'(burst_due.pop_front());
        end else begin
          beat++;
        end
      end
      #0.125;
      if (!fabric_quiet) begin
        m_axi_arready = (cycle % 3) != 0;
        if (burst_addr.size() > 0 && cycle >= burst_due[0]) begin
          m_axi_rvalid = 1'b1;
          m_axi_rid = burst_id[0];
          m_axi_rlast = beat == int'(burst_len[0]);
          m_axi_rdata = {4{burst_addr[0] + 32'(16 * beat)}} & {8{16'h03FF}};
        end else begin
          m_axi_rvalid = 1'b0;
          m_axi_rlast = 1'b0;
        end
      end
    end
  end

  // reconstructed samples are always taken

  int     out_beats = 0;
  bit     block_done = 0;

  always @(posedge clk_core) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      out_beats++;
      if (rec_data[25] === 1'b1)
        block_done = 1;
    end
  end

  // AXI4-Lite master

  task automatic ctrl_edge();
    @(posedge clk_ctrl);
    #0.125;
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken = 0;
    bit data_taken = 0;
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_awprot = 3'b000;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(address_taken && data_taken) && waited < 100) begin
      @(posedge clk_ctrl);
      address_taken |= s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
      data_taken |= s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
      #0.125;
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
      waited++;
    end
    while (!(s_axil_bvalid === 1'b1) && waited < 100) begin
      ctrl_edge();
      waited++;
    end
    ctrl_edge();
    s_axil_bready = 1'b0;
    if (waited >= 100)
      finish_run("register write not answered");
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    bit taken = 0;
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arprot = 3'b000;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!taken && waited < 100) begin
      @(posedge clk_ctrl);
      taken = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
      #0.125;
      if (taken)
        s_axil_arvalid = 1'b0;
      waited++;
    end
    data = 'x;
    while (waited < 100) begin
      @(posedge clk_ctrl);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        break;
      end
      waited++;
    end
    #0.125;
    s_axil_rready = 1'b0;
    if (waited >= 100)
      finish_run("register read not answered");
  endtask

  task automatic finish_run(input string reason);
    bit passed;
    fabric_quiet = 1;
    if (reason != "")
      $display("ERROR: %s", reason);
    passed = reason == "" && unknown_cycles == 0;
    if (unknown_cycles == 0)
      $display("reset_x: %0d cycles watched, no unknown output, %0d fabric reads, %0d output beats", watched, reads, out_beats);
    else
      $display("reset_x: %0d cycles watched, %0d with an unknown output, the first at cycle %0d:%s, %0d fabric reads, %0d output beats",
               watched, unknown_cycles, first_unknown, first_names, reads, out_beats);
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // power-on, a register write, one temporal block and its reads

  initial begin
    logic [31:0] status;
    int          polls;

    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    resid_valid = 1'b0;
    resid_data = '0;
    rec_ready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("unknown=%s", unknown_input));

    repeat (10)
      ctrl_edge();
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (4)
      ctrl_edge();

    lite_write(AddrAxiAttr, 32'h0000_0033);

    // the tag sweep of the power-on reset ends before temporal lookups start
    polls = 0;
    do begin
      lite_read(AddrStatus, status);
      polls++;
    end while (status[StatusSweepBusy] !== 1'b0 && polls < 400);
    if (polls >= 400)
      finish_run("sweep_busy never cleared");

    if (unknown_input != "") begin
      @(posedge clk_core);
      #0.125;
      force_unknown(1'b1);
      repeat (3)
        @(posedge clk_core);
      #0.125;
      force_unknown(1'b0);
    end

    // 8x8 luma and chroma at (64, 64), list 0 index 0, vector (1.25, -0.75)
    @(posedge clk_core);
    #0.125;
    desc_data = '0;
    desc_data[11:0] = 12'd64;
    desc_data[23:12] = 12'd64;
    desc_data[27:24] = 4'd1;
    desc_data[31:28] = 4'd1;
    desc_data[33:32] = 2'd3;
    desc_data[34] = 1'b1;
    desc_data[63:48] = 16'sd5;
    desc_data[79:64] = -16'sd3;
    desc_valid = 1'b1;
    do
      @(posedge clk_core);
    while (desc_ready !== 1'b1 && cycle < CycleLimit);
    #0.125;
    desc_valid = 1'b0;

    while (!block_done && cycle < CycleLimit)
      @(posedge clk_core);
    if (!block_done)
      finish_run("the block never left");
    if (reads == 0)
      finish_run("the block made no fabric read");
    repeat (64)
      @(posedge clk_core);
    finish_run("");
  end

endmodule
