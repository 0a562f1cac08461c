`timescale 1ns/1ps

module elr_rec_out_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic        in_valid;
  logic [31:0] in_beat;
  logic [2:0]  in_flight;
  logic        credit;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [31:0] rec_data;
  logic        busy;

  elr_rec_out dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_samples     (in_beat[19:0]),
    .in_count       (in_beat[21:20]),
    .in_comp        (in_beat[23:22]),
    .in_first       (in_beat[24]),
    .in_last        (in_beat[25]),
    .in_row_start   (in_beat[26]),
    .in_inter_layer (in_beat[27]),
    .in_tag         (in_beat[31:28]),
    .in_flight      (in_flight),
    .credit         (credit),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .busy           (busy)
  );

  // the combiner's four stages: a beat enters when credit is high and leaves the last stage into the slice
  logic        stage_valid [4];
  logic [31:0] stage_beat [4];
  logic        offer;
  int bad = 0;
  int errors = 0;
  int sent = 0;
  int received = 0;
  int stall = 0;
  int gaps = 0;
  logic [31:0] expected[$];
  logic [31:0] shown;
  logic        shown_valid = 1'b0;

  assign in_valid = stage_valid[3];
  assign in_beat = stage_beat[3];
  assign in_flight = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]);

  always @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= offer & credit;
      stage_beat[0] <= $urandom;
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_beat[stage] <= stage_beat[stage - 1];
      end
      if (in_valid) begin
        expected.push_back((bad != 0 && sent == bad) ? in_beat ^ 32'h4 : in_beat);
        sent++;
      end
      if (rec_valid && rec_ready) begin
        if (rec_data !== expected[0]) begin
          if (errors < 5) begin
            $error("beat %0d: got %h expected %h", received, rec_data, expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
        received++;
      end
      // a beat shown and not taken stays as it was
      if (shown_valid && (!rec_valid || rec_data !== shown)) begin
        $error("rec_ beat withdrawn or changed before it was taken");
        errors++;
      end
      shown_valid <= rec_valid && !rec_ready;
      shown <= rec_data;
    end
  end

  always @(negedge clk) begin
    offer = ($urandom % 100) >= gaps;
    rec_ready = !rst && ($urandom % 100) >= stall;
  end

  initial begin
    int start_count;
    if ($value$plusargs("bad=%d", bad)) begin
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // rec_ready always high: a beat every cycle
    repeat (20) @(negedge clk);
    start_count = received;
    repeat (300) @(negedge clk);
    if (received - start_count < 299) begin
      $error("only %0d beats in 300 cycles at full rate", received - start_count);
      errors++;
    end

    // random stalls, long ones too
    stall = 50;
    gaps = 20;
    repeat (4000) @(negedge clk);
    stall = 95;
    repeat (2000) @(negedge clk);
    gaps = 100;
    stall = 0;
    repeat (30) @(negedge clk);
    if (received != sent || expected.size() != 0 || busy) begin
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
