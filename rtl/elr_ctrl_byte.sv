module elr_ctrl_byte #(
  parameter logic [7:0] MASK  = 8'hff,
  parameter logic [7:0] RESET = 8'h00
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       write,
  input  logic [7:0] data,
  output logic [7:0] value
);

  localparam int BITS = $countones(MASK);

  logic       load;
  logic       bit_clk;
  logic [7:0] next;

  assign load = write | rst;

  // lanes of four bits or more get their own clock gate, smaller ones an enable
  if (BITS >= 4) begin : gated
    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bit_clk)
    );

    assign next = rst ? RESET : data;
  end else begin : enabled
    assign bit_clk = clk;
    assign next = load ? (rst ? RESET : data) : value;
  end

  for (genvar i = 0; i < 8; i++) begin : bits
    if (MASK[i]) begin : stored
      always_ff @(posedge bit_clk) begin
        value[i] <= next[i];
      end
    end else begin : unused
      assign value[i] = 1'b0;
    end
  end

endmodule
