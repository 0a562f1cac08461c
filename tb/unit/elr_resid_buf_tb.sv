`timescale 1ns/1ps

module elr_resid_buf_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;

  elr_resid_buf dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  int bad = 0;
  int errors = 0;
  int sent = 0;
  int received = 0;
  int stall = 100;
  int gaps = 100;
  logic [31:0] expected[$];

  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        expected.push_back((bad != 0 && sent == bad) ? in_data ^ 32'h10000 : in_data);
        sent++;
      end
      if (out_valid && out_ready) begin
        if (out_data !== expected[0]) begin
          if (errors < 5) begin
            $error("beat %0d: got %h expected %h", received, out_data, expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
        received++;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (!in_valid || in_ready) begin
        in_valid = ($urandom % 100) >= gaps;
        in_data = $urandom;
      end
      out_ready = ($urandom % 100) >= stall;
    end
  end

  initial begin
    int start_count;
    if ($value$plusargs("bad=%d", bad)) begin
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // a beat into the empty buffer is out two edges after it enters
    @(negedge clk);
    gaps = 0;
    @(negedge clk);
    gaps = 100;
    repeat (2) @(negedge clk);
    if (!out_valid) begin
      $error("a beat into the empty buffer did not come straight out");
      errors++;
    end

    // nothing read: 1,024 residuals (512 beats) are taken ahead of their descriptors
    gaps = 0;
    repeat (800) @(negedge clk);
    if (sent < 512 || in_ready) begin
      $error("the buffer took %0d beats while nothing was read", sent);
      errors++;
    end

    // both links at full rate: one beat a cycle each way
    stall = 0;
    repeat (50) @(negedge clk);
    start_count = received;
    repeat (400) @(negedge clk);
    if (received - start_count < 396) begin
      $error("at full rate only %0d beats left in 400 cycles", received - start_count);
      errors++;
    end

    // random traffic, then drain
    stall = 45;
    gaps = 45;
    repeat (5000) @(negedge clk);
    gaps = 100;
    stall = 0;
    repeat (600) @(negedge clk);
    if (received != sent || expected.size() != 0) begin
      $error("sent %0d, received %0d", sent, received);
      errors++;
    end

    $display("%0d beats, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
