module elr_resid_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  // beats pass as words of two through the memory unless everything ahead of them has drained
  localparam int SLOTS = 6;
  localparam int WORDS = 256;

  function automatic logic [2:0] step(input logic [2:0] pointer, input int amount);
    logic [3:0] sum;
    sum = {1'b0, pointer} + 4'(amount);
    return (sum >= 4'(SLOTS)) ? 3'(sum - 4'(SLOTS)) : sum[2:0];
  endfunction

  logic [2:0] count;
  logic [2:0] head;
  logic [2:0] tail;
  logic [31:0] slots [SLOTS];

  logic half_valid;
  logic [31:0] half_data;
  logic [8:0] stored;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic read_port;
  logic read_data;

  logic push;
  logic pop;
  logic drained;
  logic bypass;
  logic flush;
  logic read_issue;
  logic write_issue;
  logic [2:0] in_flight;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign drained = (stored == 9'd0) & ~read_port & ~read_data;
  assign bypass = drained & ~half_valid & (count != 3'(SLOTS));
  assign flush = drained & half_valid & (count != 3'(SLOTS));
  assign in_flight = {read_port & read_data, read_port ^ read_data, 1'b0};
  assign read_issue = (stored != 9'd0) & ~read_port & (4'(count) + 4'(in_flight) + 4'd2 <= 4'(SLOTS));
  assign in_ready = bypass | flush | ~half_valid | (~read_issue & (stored != 9'(WORDS)));
  assign write_issue = push & half_valid & ~flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      stored <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      read_port <= 1'b0;
      read_data <= 1'b0;
    end else begin
      if (flush) begin
        half_valid <= push;
      end else if (push & ~bypass) begin
        half_valid <= ~half_valid;
      end
      stored <= stored + {8'd0, write_issue} - {8'd0, read_issue};
      write_pointer <= write_pointer + {7'd0, write_issue};
      read_pointer <= read_pointer + {7'd0, read_issue};
      read_port <= read_issue;
      read_data <= read_port;
    end
  end

  logic half_clk;

  elr_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (push & ~bypass & ~write_issue),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= in_data;
  end

  // memory port, every input from a flop
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_out;
  logic address_clk;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= read_issue | write_issue;
      memory_write <= write_issue;
    end
  end

  elr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_issue | write_issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  elr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    memory_address <= read_issue ? read_pointer : write_pointer;
  end

  always_ff @(posedge data_clk) begin
    memory_data <= {in_data, half_data};
  end

  elr_sram_256x64 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_enable),
    .we      (memory_write),
    .addr    (memory_address),
    .wdata   (memory_data),
    .rdata   (memory_out)
  );

  // output fifo
  logic single;
  logic [31:0] single_data;

  assign single = bypass & push | flush;
  assign single_data = flush ? half_data : in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      count <= count + (read_data ? 3'd2 : {2'd0, single}) - {2'd0, pop};
      head <= step(head, pop ? 1 : 0);
      tail <= step(tail, read_data ? 2 : (single ? 1 : 0));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : fifo
    logic first;
    logic second;
    logic slot_clk;

    assign first = (tail == 3'(slot)) & (single | read_data);
    assign second = (step(tail, 1) == 3'(slot)) & read_data;

    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (first | second),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [31:0] entry_data;

    always_ff @(posedge slot_clk) begin
      if (second) begin
        entry_data <= memory_out[63:32];
      end else if (read_data) begin
        entry_data <= memory_out[31:0];
      end else begin
        entry_data <= single_data;
      end
    end

    assign slots[slot] = entry_data;
  end

  assign out_valid = count != 3'd0;
  // head never passes 5, so head[1] is left out above 3 and no read goes past the last slot
  assign out_data = head[2] ? slots[{2'b10, head[0]}] : slots[{1'b0, head[1:0]}];

endmodule
