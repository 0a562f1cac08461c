`timescale 1ns/1ps

module elr_link_slice_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;

  elr_link_slice #(.WIDTH(32)) dut (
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
  int stall = 0;
  int gaps = 0;
  int streak = 0;
  int longest = 0;
  logic [31:0] expected[$];

  // inputs change at the falling edge; transfers are counted at the rising edge
  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        // a broken expectation must be caught
        expected.push_back((bad != 0 && sent == bad) ? in_data ^ 32'h1 : in_data);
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
        streak++;
        longest = (streak > longest) ? streak : longest;
      end else begin
        streak = 0;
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
    if ($value$plusargs("bad=%d", bad)) begin
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // full rate, then random stalls on both sides
    repeat (200) @(negedge clk);
    if (longest < 150) begin
      $error("the slice did not pass a beat every cycle at full rate (longest run %0d)", longest);
      errors++;
    end
    stall = 40;
    gaps = 30;
    repeat (3000) @(negedge clk);
    gaps = 100;
    stall = 0;
    repeat (10) @(negedge clk);
    if (received != sent || expected.size() != 0) begin
      $error("sent %0d, received %0d", sent, received);
      errors++;
    end

    // reset drops the content and holds ready low
    gaps = 0;
    stall = 100;
    repeat (5) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (in_ready || out_valid) begin
      $error("ready or valid high in reset");
      errors++;
    end
    rst = 1'b0;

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
