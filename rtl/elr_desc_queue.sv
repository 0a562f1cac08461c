module elr_desc_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [111:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [169:0] out_data,

  output logic         busy
);

  // fields decoded on the way in: 163:160 tag, 165:164 components, 167:166 lists used,
  // 169:168 inter-layer flag of each used list; the reserved bits 159:112 are kept as 0
  localparam int DEPTH = 64;

  logic [1:0] comp;
  logic [1:0] lists;
  logic [3:0] tag;
  logic [9:0] decoded;

  assign comp = (in_data[33:32] == 2'd0) ? 2'd3 : in_data[33:32];
  assign lists = {in_data[35], in_data[34] | ~in_data[35]};
  assign decoded = {lists & in_data[37:36], lists, comp, tag};

  // queue state
  logic [6:0] stored;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic read_port;
  logic read_data;
  logic push;
  logic pop;
  logic head_free;
  logic bypass;
  logic read_issue;
  logic write_issue;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;

  // the single port serves a refill of the head first, then a write
  assign read_issue = (stored != 7'd0) & ~read_port & ~read_data & head_free;
  assign bypass = (stored == 7'd0) & ~read_port & ~read_data & head_free;
  assign in_ready = bypass | (~read_issue & (stored != 7'(DEPTH)));
  assign write_issue = push & ~bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_port <= 1'b0;
      read_data <= 1'b0;
      out_valid <= 1'b0;
      tag <= 4'd0;
    end else begin
      stored <= stored + {6'd0, write_issue} - {6'd0, read_issue};
      write_pointer <= write_pointer + {5'd0, write_issue};
      read_pointer <= read_pointer + {5'd0, read_issue};
      read_port <= read_issue;
      read_data <= read_port;
      out_valid <= read_data | (push & bypass) | (out_valid & ~pop);
      tag <= tag + {3'd0, push};
    end
  end

  // memory port, every input from a flop
  logic memory_enable;
  logic memory_write;
  logic [5:0] memory_address;
  logic [111:0] memory_descriptor;
  logic [9:0] memory_decoded;
  logic [255:0] memory_out;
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
    memory_descriptor <= in_data;
    memory_decoded <= decoded;
  end

  elr_sram_64x256 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_enable),
    .we      (memory_write),
    .addr    (memory_address),
    .wdata   ({86'd0, memory_decoded, 48'd0, memory_descriptor}),
    .rdata   (memory_out)
  );

  // head register
  logic head_clk;
  logic [111:0] head_descriptor;
  logic [9:0] head_decoded;

  elr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_data | (push & bypass)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_descriptor <= read_data ? memory_out[111:0] : in_data;
    head_decoded <= read_data ? memory_out[169:160] : decoded;
  end

  assign out_data = {head_decoded, 48'd0, head_descriptor};

  assign busy = out_valid | read_port | read_data | (stored != 7'd0);

endmodule
