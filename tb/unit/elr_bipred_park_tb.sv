`timescale 1ns/1ps

module elr_bipred_park_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [31:0] write_data = '0;
  logic        write_last = 1'b0;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [31:0] read_data;
  logic        busy;

  elr_bipred_park dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .write_last  (write_last),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data),
    .busy        (busy)
  );

  int bad = 0;
  int errors = 0;
  int written = 0;
  int received = 0;
  int passes = 0;
  int left = 0;
  int stall = 30;
  int gaps = 30;
  bit writing = 1'b1;
  logic [31:0] expected[$];

  always @(posedge clk) begin
    if (!rst) begin
      if (write_valid && write_ready) begin
        expected.push_back((bad != 0 && written == bad) ? write_data ^ 32'h8000 : write_data);
        written++;
        passes += write_last ? 1 : 0;
      end
      if (read_valid && read_ready) begin
        if (read_data !== expected[0]) begin
          if (errors < 5) begin
            $error("word %0d: got %h expected %h", received, read_data, expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
        received++;
      end
    end
  end

  // passes of 1 to 256 words, the ends of the range among them
  always @(negedge clk) begin
    if (!rst) begin
      if (!write_valid || write_ready) begin
        if (write_valid) begin
          left--;
        end
        if (left == 0) begin
          case ($urandom % 6)
            0:       left = 256;
            1:       left = 1;
            default: left = 1 + $urandom % 64;
          endcase
        end
        write_valid = writing && ($urandom % 100) >= gaps;
        write_data = $urandom;
        write_last = left == 1;
      end
      read_ready = ($urandom % 100) >= stall;
    end
  end

  initial begin
    if ($value$plusargs("bad=%d", bad)) begin
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (20000) @(negedge clk);
    // the writer stops at a pass end, then everything drains
    wait (write_valid && write_ready && write_last);
    @(negedge clk);
    writing = 1'b0;
    write_valid = 1'b0;
    stall = 0;
    repeat (600) @(negedge clk);
    if (received != written || expected.size() != 0 || busy) begin
      $error("wrote %0d words, read %0d, busy %b", written, received, busy);
      errors++;
    end

    $display("%0d passes, %0d words, %0d errors", passes, received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
