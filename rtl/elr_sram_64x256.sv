module elr_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the macro's clock pin draws its energy on every edge, so it runs only in cycles with an access
  logic memory_clk;

  elr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // no access while scan shifts the address and data flops
  fakeram7_64x256 u_mem (
    .clk     (memory_clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
