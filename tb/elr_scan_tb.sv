`timescale 1ns/1ps

module elr_scan_tb;

  localparam int Chains = 16;
  localparam int ComparedBits = 128;
  localparam real HalfPeriod = 5.0;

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

  // chain lengths and inversions traced from the netlist, one word a chain: length * 2 + odd
  logic [31:0]  plan [0:Chains-1];
  int           length [Chains];
  bit           inverts [Chains];
  bit           shifted [Chains][$];
  logic [31:0]  random_state [Chains];
  int           compared [Chains];
  int           mismatches [Chains];
  int           unknowns [Chains];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    string path;
    int    longest;
    int    cycles;
    int    total_compared;
    int    failing;
    string failing_chains;
    bit    expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("ERROR: no +chains file");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(path, plan);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = int'(plan[chain] >> 1);
      inverts[chain] = plan[chain][0];
      random_state[chain] = 32'h9E37_79B9 * 32'(chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + ComparedBits;

    // shift mode: both clock ports carry the shift clock and every other input rests
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    resid_valid = 1'b0;
    resid_data = '0;
    rec_ready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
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

    // before edge t, scan_out shows the bit that went in at edge t - length
    for (int t = 0; t < cycles; t++) begin
      #(HalfPeriod / 2.0);
      for (int chain = 0; chain < Chains; chain++) begin
        if (t >= length[chain]) begin
          expected = shifted[chain][t - length[chain]] ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] + unknowns[chain] == 0)
              $display("ERROR: chain %0d: first wrong bit at cycle %0d: got %b, expected %b", chain, t, scan_out[chain],
                       expected);
            if ($isunknown(scan_out[chain]))
              unknowns[chain]++;
            else
              mismatches[chain]++;
          end
        end
        random_state[chain] = xorshift(random_state[chain]);
        shifted[chain].push_back(random_state[chain][7]);
        scan_in[chain] = random_state[chain][7];
      end
      #(HalfPeriod / 2.0);
      clk_core = 1'b1;
      clk_ctrl = 1'b1;
      #(HalfPeriod);
      clk_core = 1'b0;
      clk_ctrl = 1'b0;
    end

    total_compared = 0;
    failing = 0;
    failing_chains = "";
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               inverts[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain], unknowns[chain]);
      total_compared += compared[chain];
      if (mismatches[chain] + unknowns[chain] > 0) begin
        failing++;
        failing_chains = {failing_chains, $sformatf(" %0d", chain)};
      end
    end
    if (failing == 0)
      $display("scan_shift: %0d shift cycles, %0d bits compared, every chain right", cycles, total_compared);
    else
      $display("scan_shift: %0d shift cycles, %0d bits compared, %0d of %0d chains wrong:%s", cycles, total_compared, failing, Chains,
               failing_chains);
    if (failing == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
