module elr_bipred_park (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,
  input  logic        write_last,

  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data,

  output logic        busy
);

  // each memory is one half; the halves fill and drain in turn, in pass order
  localparam int SLOTS = 4;

  logic [1:0] full;
  logic [8:0] words [2];
  logic write_half;
  logic [7:0] write_pointer;
  logic read_half;
  logic [7:0] read_pointer;
  logic write_fire;
  logic read_issue;
  logic read_port;
  logic read_port_half;
  logic read_out;
  logic read_out_half;
  logic [2:0] count;
  logic [1:0] head;
  logic [1:0] tail;
  logic pop;

  assign write_ready = ~full[write_half];
  assign write_fire = write_valid & write_ready;
  assign pop = read_valid & read_ready;
  assign read_issue = full[read_half] & (count + {2'd0, read_port} + {2'd0, read_out} + 3'd1 <= 3'(SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      write_half <= 1'b0;
      write_pointer <= 8'd0;
      read_half <= 1'b0;
      read_pointer <= 8'd0;
      read_port <= 1'b0;
      read_out <= 1'b0;
    end else begin
      if (write_fire) begin
        if (write_last) begin
          full[write_half] <= 1'b1;
          write_half <= ~write_half;
          write_pointer <= 8'd0;
        end else begin
          write_pointer <= write_pointer + 8'd1;
        end
      end
      if (read_issue) begin
        if ({1'b0, read_pointer} + 9'd1 == words[read_half]) begin
          full[read_half] <= 1'b0;
          read_half <= ~read_half;
          read_pointer <= 8'd0;
        end else begin
          read_pointer <= read_pointer + 8'd1;
        end
      end
      read_port <= read_issue;
      read_out <= read_port;
    end
  end

  always_ff @(posedge clk) begin
    read_port_half <= read_half;
    read_out_half <= read_port_half;
    if (write_fire & write_last) begin
      words[write_half] <= {1'b0, write_pointer} + 9'd1;
    end
  end

  // two memories, every input from a flop
  logic [31:0] memory_out [2];

  for (genvar half = 0; half < 2; half++) begin : halves
    logic writing;
    logic reading;
    logic memory_enable;
    logic memory_write;
    logic [7:0] memory_address;
    logic [31:0] memory_data;
    logic address_clk;
    logic data_clk;

    assign writing = write_fire & (write_half == 1'(half));
    assign reading = read_issue & (read_half == 1'(half));

    always_ff @(posedge clk) begin
      if (rst) begin
        memory_enable <= 1'b0;
        memory_write <= 1'b0;
      end else begin
        memory_enable <= writing | reading;
        memory_write <= writing;
      end
    end

    elr_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (writing | reading),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    elr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (writing),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
      memory_address <= writing ? write_pointer : read_pointer;
    end

    always_ff @(posedge data_clk) begin
      memory_data <= write_data;
    end

    elr_sram_256x32 u_memory (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (memory_enable),
      .we      (memory_write),
      .addr    (memory_address),
      .wdata   (memory_data),
      .rdata   (memory_out[half])
    );
  end

  // read fifo
  logic [31:0] slots [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      count <= count + {2'd0, read_out} - {2'd0, pop};
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, read_out};
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : fifo
    logic slot_clk;

    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_out & (tail == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [31:0] entry_data;

    always_ff @(posedge slot_clk) begin
      entry_data <= memory_out[read_out_half];
    end

    assign slots[slot] = entry_data;
  end

  assign read_valid = count != 3'd0;
  assign read_data = slots[head];
  assign busy = (full != 2'b00) | read_valid | read_port | read_out | (write_pointer != 8'd0);

endmodule
