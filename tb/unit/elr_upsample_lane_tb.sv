// items and their samples come from the reference model: python3 tb/unit/elr_il_vectors.py DIR, then +vectors=DIR/lane
module elr_upsample_lane_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic active = 1'b0;
  logic issue = 1'b0;
  logic [3:0] next_phase_x = '0;
  logic [3:0] next_phase_y = '0;
  logic next_cr = 1'b0;
  logic chroma = 1'b0;
  logic [8*8*10-1:0] samples = '0;
  logic [9:0] sample;

  elr_upsample_lane dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .active       (active),
    .issue        (issue),
    .next_phase_x (next_phase_x),
    .next_phase_y (next_phase_y),
    .next_cr      (next_cr),
    .chroma       (chroma),
    .samples      (samples),
    .sample       (sample)
  );

  always #5 clk = ~clk;

  localparam int MAX_ITEMS = 4096;

  // window in bits 639:0, the model's sample in 649:640, then phases, chroma and Cr
  logic [659:0] items [MAX_ITEMS];
  logic [31:0]  item_count [1];

  int pending [$];
  int checked = 0;
  int failed = 0;
  bit broken;

  // an item issues in the cycle before its samples are registered
  task automatic run_item(logic [659:0] item);
    issue <= 1'b1;
    next_phase_x <= item[653:650];
    next_phase_y <= item[657:654];
    chroma <= item[658];
    next_cr <= item[659];
    @(posedge clk);
    samples <= item[639:0];
    pending.push_back(int'(item[649:640]));
  endtask

  initial begin
    string folder;
    broken = $test$plusargs("break");
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit/il/lane";
    $readmemh({folder, "/count.hex"}, item_count);
    $readmemh({folder, "/items.hex"}, items, 0, int'(item_count[0]) - 1);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    active <= 1'b1;
    @(posedge clk);
    for (int index = 0; index < int'(item_count[0]); index++) begin
      run_item(items[index]);
      if ($urandom_range(0, 7) == 0) begin
        issue <= 1'b0;
        @(posedge clk);
      end
    end
    issue <= 1'b0;
    repeat (8) @(posedge clk);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked != int'(item_count[0]) || checked == 0) $fatal(1, "upsample lane mismatch");
    $finish;
  end

  // the sample of an item stands four edges after its issue edge
  logic [3:0] valid_pipe = '0;
  always @(posedge clk) begin
    valid_pipe <= {valid_pipe[2:0], issue & ~rst};
    if (valid_pipe[3]) begin
      int want;
      want = pending.pop_front();
      if (broken && checked == 100) want = want ^ 1;
      checked++;
      if (sample !== 10'(want)) begin
        failed++;
        if (failed < 10) $display("mismatch item %0d: got %0d want %0d", checked, sample, want);
      end
    end
  end

endmodule
