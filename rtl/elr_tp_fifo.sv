module elr_tp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  push;
  logic                  pop;

  assign push_ready = count != (INDEX_BITS + 1)'(DEPTH);
  assign pop_valid = count != '0;
  assign push = push_valid & push_ready;
  assign pop = pop_valid & pop_ready;
  // an index past the last entry never occurs, and the guard keeps it out of the read
  assign pop_data = (32'(read_index) < DEPTH) ? entries[read_index] : entries[0];

  // each place has its own clock gate, opened by the push that fills it
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic             place_clk;
    logic [WIDTH-1:0] held;

    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_BITS'(place))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held <= push_data;
    end

    assign entries[place] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

endmodule
