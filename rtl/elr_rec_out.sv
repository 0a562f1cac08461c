module elr_rec_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [19:0] in_samples,
  input  logic [1:0]  in_count,
  input  logic [1:0]  in_comp,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_row_start,
  input  logic        in_inter_layer,
  input  logic [3:0]  in_tag,
  input  logic [2:0]  in_flight,
  output logic        credit,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,

  output logic        busy
);

  // the output register plus six behind it cover the combiner's four stages and the credit's delay
  localparam int SLOTS = 6;
  localparam int DEPTH = SLOTS + 1;

  function automatic logic [2:0] step(input logic [2:0] pointer);
    return (pointer == 3'(SLOTS - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  logic [31:0] beat;

  assign beat = {in_tag, in_inter_layer, in_row_start, in_last, in_first, in_comp, in_count, in_samples};

  logic [2:0] stored;
  logic [2:0] head;
  logic [2:0] tail;
  logic [31:0] slots [SLOTS];
  logic advance;
  logic direct;
  logic kept;

  // rec_ready only enables the output register and steps the pointers
  assign advance = rec_ready | ~rec_valid;
  assign direct = advance & (stored == 3'd0);
  assign kept = in_valid & ~direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      stored <= 3'd0;
      head <= 3'd0;
      tail <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (advance) begin
        rec_valid <= (stored != 3'd0) | in_valid;
      end
      stored <= stored + {2'd0, kept} - {2'd0, advance & (stored != 3'd0)};
      if (advance & (stored != 3'd0)) begin
        head <= step(head);
      end
      if (kept) begin
        tail <= step(tail);
      end
      credit <= 4'(stored) + {3'd0, rec_valid} + 4'(in_flight) + 4'd2 <= 4'(DEPTH);
    end
  end

  // head never passes 5, so head[1] is left out above 3 and no read goes past the last slot
  logic [31:0] head_data;

  assign head_data = head[2] ? slots[{2'b10, head[0]}] : slots[{1'b0, head[1:0]}];

  logic out_clk;

  elr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst | (advance & ((stored != 3'd0) | in_valid))),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      rec_data <= 32'h0;
    end else begin
      rec_data <= (stored != 3'd0) ? head_data : beat;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : fifo
    logic slot_clk;

    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (tail == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [31:0] entry_data;

    always_ff @(posedge slot_clk) begin
      entry_data <= beat;
    end

    assign slots[slot] = entry_data;
  end

  assign busy = rec_valid | (stored != 3'd0);

endmodule
