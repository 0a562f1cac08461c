`timescale 1ns/1ps

module elr_desc_queue_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [111:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [169:0] out_data;
  logic         busy;

  elr_desc_queue dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .busy      (busy)
  );

  int bad = 0;
  int errors = 0;
  int sent = 0;
  int received = 0;
  int stall = 0;
  int gaps = 0;
  logic [169:0] expected[$];

  // the entry the interface and plan describe: the descriptor with its reserved bits 0, then the decoded fields
  function automatic logic [169:0] entry_of(input logic [111:0] descriptor, input int count);
    logic [1:0] comp;
    logic [1:0] lists;
    comp = (descriptor[33:32] == 2'd0) ? 2'd3 : descriptor[33:32];
    lists = {descriptor[35], descriptor[34] | ~descriptor[35]};
    return {lists & descriptor[37:36], lists, comp, 4'(count), 48'd0, descriptor};
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        expected.push_back(entry_of(in_data, (bad != 0 && sent == bad) ? sent + 1 : sent));
        sent++;
      end
      if (out_valid && out_ready) begin
        if (out_data !== expected[0]) begin
          if (errors < 5) begin
            $error("entry %0d: got %h expected %h", received, out_data, expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
        received++;
      end
    end
  end

  bit driving = 1'b0;

  always @(negedge clk) begin
    if (driving) begin
      if (!in_valid || in_ready) begin
        in_valid = ($urandom % 100) >= gaps;
        in_data = {$urandom, $urandom, $urandom, $urandom};
      end
      out_ready = ($urandom % 100) >= stall;
    end
  end

  initial begin
    int held;
    if ($value$plusargs("bad=%d", bad)) begin
    end
    stall = 100;
    gaps = 100;
    out_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // an entry into the empty queue reaches the head one edge after its handshake
    @(negedge clk);
    in_valid = 1'b1;
    in_data = '0;
    @(negedge clk);
    in_valid = 1'b0;
    if (!out_valid) begin
      $error("the bypass did not give the head one edge after the handshake");
      errors++;
    end

    // with the head held, 64 more entries fill the memory and then the input stops
    gaps = 0;
    driving = 1'b1;
    repeat (200) @(negedge clk);
    held = sent;
    if (held != 65 || in_ready) begin
      $error("the queue took %0d entries with its head held, expected 65", held);
      errors++;
    end

    // random traffic on both sides, then drain
    stall = 40;
    gaps = 40;
    repeat (4000) @(negedge clk);
    gaps = 100;
    stall = 0;
    repeat (300) @(negedge clk);
    if (received != sent || expected.size() != 0 || busy) begin
      $error("sent %0d, received %0d, busy %b", sent, received, busy);
      errors++;
    end

    $display("%0d entries, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
