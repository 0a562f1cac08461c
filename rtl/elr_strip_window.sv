module elr_strip_window #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      active,
  input  logic                      chroma,
  input  logic                      load_valid,
  input  logic [3:0]                load_slot,
  input  logic [6:0]                load_units,
  input  logic [16*10-1:0]          load_data,
  input  logic                      shift,
  input  logic [LANES*5-1:0]        next_sel,
  output logic [LANES*8*8*10-1:0]   item_samples
);

  localparam int SPAN = 8 + LANES - 1;

  // slots 0 to 7 feed the filters, slot 8 stages the next base row and slot 9 its
  // Cr samples. A chroma pass keeps Cb rows in slots 4 to 7 and Cr rows in slots 0
  // to 3. No item reads past column 27, so the last unit of each row is not kept.
  localparam int COLUMNS = 28;

  logic [9:0] row [10][COLUMNS];

  for (genvar slot = 0; slot < 10; slot++) begin : g_slot
    // Cr slots take each unit's samples from the next group of the load, so that one
    // CbCr word fills a Cb slot and a Cr slot in the same cycle
    localparam int ROTATE = (slot < 4 || slot == 9) ? 4 : 0;
    localparam int FIRST_UNIT = (slot == 9) ? 1 : 0;

    for (genvar unit = FIRST_UNIT; unit < COLUMNS / 4; unit++) begin : g_unit
      logic write;
      logic move;
      logic unit_clk;

      if (slot < 4) begin : g_cr_write
        assign write = load_valid && load_units[unit] && (load_slot == 4'(slot) || (chroma && load_slot == 4'(slot + 4)));
      end else if (slot == 9) begin : g_staging_write
        assign write = load_valid && load_units[unit] && chroma && load_slot == 4'd8;
      end else begin : g_write
        assign write = load_valid && load_units[unit] && load_slot == 4'(slot);
      end
      assign move = slot < 8 && shift;

      elr_clock_gate u_gate (
        .clk         (clk),
        .enable      (move || write),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
      );

      for (genvar sample = 0; sample < 4; sample++) begin : g_sample
        logic [9:0] stored;
        logic [9:0] below;

        if (slot == 3 && unit > 0) begin : g_cr_shift
          assign below = chroma ? row[9][unit*4+sample] : row[4][unit*4+sample];
        end else begin : g_shift
          assign below = row[(slot < 8) ? slot + 1 : slot][unit*4+sample];
        end

        always_ff @(posedge unit_clk) begin
          if (move) begin
            stored <= below;
          end else begin
            stored <= load_data[((unit*4+sample+ROTATE)%16)*10 +: 10];
          end
        end
        assign row[slot][unit*4+sample] = stored;
      end
    end
  end

  // the first items of a pass take the last slot's first four units from the load
  // in the cycle it arrives. They start within the first eight columns, so a short
  // shifter over sixteen columns serves them.
  logic       bypass;
  logic [9:0] arriving [16];

  assign bypass = load_valid && load_slot == 4'd7 && load_units[6:4] == 3'b000;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      arriving[index] = load_units[index/4] ? load_data[index*10 +: 10] : row[7][index];
    end
  end

  // shared selection of the taps of every lane, registered as the item issues
  logic item_clk;

  elr_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  logic [4:0] first;
  logic [1:0] offset [LANES];

  assign first = next_sel[4:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = 2'(next_sel[lane*5 +: 5] - first);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_select
    logic [COLUMNS*10-1:0] source;
    logic [SPAN*10-1:0]    shared;

    always_comb begin
      for (int index = 0; index < COLUMNS; index++) begin
        source[index*10 +: 10] = row[slot][index];
      end
    end

    if (slot == 7) begin : g_bypass
      logic [16*10-1:0] early;
      always_comb begin
        for (int index = 0; index < 16; index++) begin
          early[index*10 +: 10] = arriving[index];
        end
      end
      assign shared = bypass ? (SPAN*10)'(early >> (10 * first[2:0])) : (SPAN*10)'(source >> (10 * first));
    end else begin : g_stored
      assign shared = (SPAN*10)'(source >> (10 * first));
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [79:0] aligned;
      assign aligned = 80'(shared >> (10 * offset[lane]));
      always_ff @(posedge item_clk) begin
        item_samples[(lane*8+slot)*80 +: 80] <= aligned;
      end
    end
  end

endmodule
