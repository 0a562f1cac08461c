module elr_link_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;
  logic [WIDTH-1:0] tail_data;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // ready for the next cycle comes from a flop, so the slice holds two entries
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  assign out_valid = count != 2'd0;

  // head takes the input when it empties, else the tail moves up
  assign head_load = (push & (count == 2'd0 | (count == 2'd1 & pop))) | (pop & count == 2'd2);
  assign tail_load = push & count == 2'd1 & ~pop;

  elr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  elr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= (count == 2'd2) ? tail_data : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

endmodule
