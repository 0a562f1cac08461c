module elr_ctrl_regs #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_port,
  input  logic          rst_pin,
  input  logic          rst_all,
  input  logic          scan_en,

  input  logic [11:0]   s_axil_awaddr,
  input  logic [2:0]    s_axil_awprot,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic [2:0]    s_axil_arprot,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  output logic [12:0]   cfg_el_width,
  output logic [12:0]   cfg_el_height,
  output logic [12:0]   cfg_bl_width,
  output logic [12:0]   cfg_bl_height,
  output logic [15:0]   cfg_scale_x,
  output logic [15:0]   cfg_scale_y,
  output logic [13:0]   cfg_el_off_x,
  output logic [13:0]   cfg_el_off_y,
  output logic [13:0]   cfg_bl_off_x,
  output logic [13:0]   cfg_bl_off_y,
  output logic [3:0]    cfg_phase_luma_x,
  output logic [3:0]    cfg_phase_luma_y,
  output logic [3:0]    cfg_phase_chroma_x,
  output logic [3:0]    cfg_phase_chroma_y,
  output logic [11:0]   cfg_el_pitch,
  output logic [11:0]   cfg_bl_pitch,
  output logic [447:0]  cfg_slot_luma,
  output logic [447:0]  cfg_slot_chroma,
  output logic [3:0]    cfg_axi_cache,
  output logic [2:0]    cfg_axi_prot,
  output logic          cfg_ratio_error,
  output logic [55:0]   cfg_bl_luma,
  output logic [55:0]   cfg_bl_chroma,
  output logic [255:0]  cfg_ref_slot,
  output logic [1727:0] cfg_weight,
  output logic [1535:0] cfg_offset,
  output logic [1:0]    cfg_wp_uni,
  output logic [1:0]    cfg_wp_bi,
  output logic [5:0]    cfg_denom_luma,
  output logic [5:0]    cfg_denom_chroma,

  output logic          inval_seq,
  output logic [3:0]    inval_slot,
  output logic          inval_all,
  input  logic          inval_done_seq,
  input  logic          read_error_event,
  input  logic          sweep_busy,
  input  logic          core_busy
);

  localparam int GLOBAL_WORDS = 16;
  localparam int SLOT_WORDS = 32;
  localparam int BANK_WORDS = 131;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [31:0] IDENT = {24'h454c52, REVISION, 4'(LANES)};

  // register map
  function automatic logic [31:0] global_mask(input int word);
    case (word)
      2:       return 32'h0000_007f;
      4, 5:    return 32'h1fff_1fff;
      6:       return 32'hffff_ffff;
      7, 8:    return 32'h3fff_3fff;
      9:       return 32'h0000_ffff;
      10, 11:  return 32'h0000_fff0;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] global_reset(input int word);
    case (word)
      2:       return 32'h0000_0002;
      4:       return {16'd2160, 16'd3840};
      5:       return {16'd1080, 16'd1920};
      6:       return {16'd32768, 16'd32768};
      9:       return 32'h0000_4000;
      10:      return 32'd7680;
      11:      return 32'd3840;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] slot_reset(input int word);
    logic [31:0] base;
    base = word[0] ? 32'h1100_0000 : 32'h1000_0000;
    return base + 32'h0200_0000 * 32'(word / 2);
  endfunction

  function automatic logic [31:0] bank_mask(input int word);
    if (word < 128) begin
      return (word % 4 == 0) ? 32'h0000_000f : 32'h00ff_01ff;
    end
    return (word == 128) ? 32'h0000_0773 : 32'hffff_fff0;
  endfunction

  function automatic logic [31:0] bank_reset(input int bank, input int word);
    if (word < 128) begin
      return (word % 4 == 0) ? 32'((word % 64) / 4) : 32'h0;
    end
    case (word)
      129:     return 32'h0800_0000 + 32'h0080_0000 * 32'(bank);
      130:     return 32'h0840_0000 + 32'h0080_0000 * 32'(bank);
      default: return 32'h0;
    endcase
  endfunction

  // handshakes
  logic write_ready;
  logic write_fire;
  logic write_response;
  logic read_ready;
  logic read_fire;
  logic read_response;

  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign read_fire = read_ready & s_axil_arvalid;

  // ready is raised one cycle after both address and data are seen, so it comes from a flop
  always_ff @(posedge clk) begin
    if (rst_port | rst_pin) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_response & s_axil_awvalid & s_axil_wvalid;
      write_response <= write_fire | (write_response & ~s_axil_bready);
      read_ready <= ~read_ready & ~read_response & s_axil_arvalid;
      read_response <= read_fire | (read_response & ~s_axil_rready);
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bvalid = write_response;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready;
  assign s_axil_rvalid = read_response;
  assign s_axil_rresp = 2'b00;

  // write decode
  logic [9:0] write_word;
  logic [GLOBAL_WORDS-1:0] global_hit;
  logic [SLOT_WORDS-1:0] slot_hit;
  logic [BANK_WORDS-1:0] bank_hit [2];

  assign write_word = s_axil_awaddr[11:2];

  always_comb begin
    for (int word = 0; word < GLOBAL_WORDS; word++) begin
      global_hit[word] = write_fire & (write_word == 10'(word));
    end
    for (int word = 0; word < SLOT_WORDS; word++) begin
      slot_hit[word] = write_fire & (write_word == 10'(32 + word));
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        bank_hit[bank][word] = write_fire & (write_word == 10'(256 * (bank + 1) + word));
      end
    end
  end

  // storage
  logic [31:0] global_value [GLOBAL_WORDS];
  logic [31:0] slot_value [SLOT_WORDS];
  logic [31:0] bank_value [2][BANK_WORDS];

  for (genvar word = 0; word < GLOBAL_WORDS; word++) begin : global_regs
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
      localparam logic [7:0] MASK = 8'(global_mask(word) >> (8 * lane));
      localparam logic [7:0] RESET = 8'(global_reset(word) >> (8 * lane));

      if (MASK != 8'h0) begin : stored
        elr_ctrl_byte #(.MASK(MASK), .RESET(RESET)) u_byte (
          .clk     (clk),
          .rst     (rst),
          .scan_en (scan_en),
          .write   (global_hit[word] & s_axil_wstrb[lane]),
          .data    (s_axil_wdata[8*lane +: 8]),
          .value   (global_value[word][8*lane +: 8])
        );
      end else begin : empty
        assign global_value[word][8*lane +: 8] = 8'h0;
      end
    end
  end

  for (genvar word = 0; word < SLOT_WORDS; word++) begin : slot_regs
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
      localparam logic [7:0] MASK = 8'(32'hffff_fff0 >> (8 * lane));
      localparam logic [7:0] RESET = 8'(slot_reset(word) >> (8 * lane));

      elr_ctrl_byte #(.MASK(MASK), .RESET(RESET)) u_byte (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (slot_hit[word] & s_axil_wstrb[lane]),
        .data    (s_axil_wdata[8*lane +: 8]),
        .value   (slot_value[word][8*lane +: 8])
      );
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    for (genvar word = 0; word < BANK_WORDS; word++) begin : bank_regs
      for (genvar lane = 0; lane < 4; lane++) begin : lanes
        localparam logic [7:0] MASK = 8'(bank_mask(word) >> (8 * lane));
        localparam logic [7:0] RESET = 8'(bank_reset(bank, word) >> (8 * lane));

        if (MASK != 8'h0) begin : stored
          elr_ctrl_byte #(.MASK(MASK), .RESET(RESET)) u_byte (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .write   (bank_hit[bank][word] & s_axil_wstrb[lane]),
            .data    (s_axil_wdata[8*lane +: 8]),
            .value   (bank_value[bank][word][8*lane +: 8])
          );
        end else begin : empty
          assign bank_value[bank][word][8*lane +: 8] = 8'h0;
        end
      end
    end
  end

  // ratio check on the value being written, so the flag never lags the scale
  logic [31:0] scale_written;
  logic scale_out_of_range;
  logic ratio_error;

  for (genvar lane = 0; lane < 4; lane++) begin : scale_merge
    assign scale_written[8*lane +: 8] = s_axil_wstrb[lane] ? s_axil_wdata[8*lane +: 8] : global_value[6][8*lane +: 8];
  end

  assign scale_out_of_range = (scale_written[15:0] < 16'd32768) | (scale_written[15:0] > 16'd43691) | (scale_written[31:16] < 16'd32768) | (scale_written[31:16] > 16'd43691);

  always_ff @(posedge clk) begin
    if (rst) begin
      ratio_error <= 1'b0;
    end else if (global_hit[6]) begin
      ratio_error <= scale_out_of_range;
    end
  end

  // read error, write one to clear; a new error wins over the clear
  logic read_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_error <= 1'b0;
    end else begin
      read_error <= read_error_event | (read_error & ~(global_hit[1] & s_axil_wstrb[0] & s_axil_wdata[1]));
    end
  end

  // invalidate; a control reset alone takes the sequence bit from the core, so it starts no invalidation
  logic inval_busy;

  assign inval_busy = inval_seq ^ inval_done_seq;

  always_ff @(posedge clk) begin
    if (rst_all) begin
      inval_seq <= 1'b0;
      inval_slot <= 4'd0;
      inval_all <= 1'b0;
    end else if (rst) begin
      inval_seq <= inval_done_seq;
      inval_slot <= 4'd0;
      inval_all <= 1'b0;
    end else if (global_hit[3] & s_axil_wstrb[0] & ~inval_busy) begin
      inval_seq <= ~inval_seq;
      inval_slot <= s_axil_wdata[3:0];
      inval_all <= s_axil_wdata[4];
    end
  end

  // read mux, on the address at the handshake so a write in the same cycle is not yet seen
  logic [31:0] status;
  logic [31:0] read_value;
  logic [9:0] read_word;
  logic [31:0] global_read;
  logic [31:0] bank_read;
  logic read_clk;

  assign status = {27'h0, core_busy | sweep_busy | inval_busy, sweep_busy, inval_busy, read_error, ratio_error};
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    case (read_word[3:0])
      4'd0:    global_read = IDENT;
      4'd1:    global_read = status;
      default: global_read = global_value[read_word[3:0]];
    endcase

    if (read_word[7] == 1'b0) begin
      bank_read = bank_value[read_word[9]][{1'b0, read_word[6:0]}];
    end else if (read_word[6:2] == 5'h00 && read_word[1:0] != 2'b11) begin
      // word 131 does not exist, so bit 0 is not looked at for word 130
      bank_read = read_word[1] ? bank_value[read_word[9]][130] : bank_value[read_word[9]][{7'b1000000, read_word[0]}];
    end else begin
      bank_read = 32'h0;
    end
  end

  always_comb begin
    case (read_word[9:8])
      2'b00: begin
        if (read_word[7:4] == 4'h0) begin
          read_value = global_read;
        end else if (read_word[7:5] == 3'b001) begin
          read_value = slot_value[read_word[4:0]];
        end else begin
          read_value = 32'h0;
        end
      end
      2'b11:   read_value = 32'h0;
      default: read_value = bank_read;
    endcase
  end

  elr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= rst ? 32'h0 : read_value;
  end

  // configuration outputs
  assign cfg_axi_cache = global_value[2][3:0];
  assign cfg_axi_prot = global_value[2][6:4];
  assign cfg_el_width = global_value[4][12:0];
  assign cfg_el_height = global_value[4][28:16];
  assign cfg_bl_width = global_value[5][12:0];
  assign cfg_bl_height = global_value[5][28:16];
  assign cfg_scale_x = global_value[6][15:0];
  assign cfg_scale_y = global_value[6][31:16];
  assign cfg_el_off_x = global_value[7][13:0];
  assign cfg_el_off_y = global_value[7][29:16];
  assign cfg_bl_off_x = global_value[8][13:0];
  assign cfg_bl_off_y = global_value[8][29:16];
  assign cfg_phase_luma_x = global_value[9][3:0];
  assign cfg_phase_luma_y = global_value[9][7:4];
  assign cfg_phase_chroma_x = global_value[9][11:8];
  assign cfg_phase_chroma_y = global_value[9][15:12];
  assign cfg_el_pitch = global_value[10][15:4];
  assign cfg_bl_pitch = global_value[11][15:4];
  assign cfg_ratio_error = ratio_error;

  for (genvar slot = 0; slot < 16; slot++) begin : slot_outputs
    assign cfg_slot_luma[28*slot +: 28] = slot_value[2*slot][31:4];
    assign cfg_slot_chroma[28*slot +: 28] = slot_value[2*slot+1][31:4];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : bank_outputs
    assign cfg_bl_luma[28*bank +: 28] = bank_value[bank][129][31:4];
    assign cfg_bl_chroma[28*bank +: 28] = bank_value[bank][130][31:4];
    assign cfg_wp_uni[bank] = bank_value[bank][128][0];
    assign cfg_wp_bi[bank] = bank_value[bank][128][1];
    assign cfg_denom_luma[3*bank +: 3] = bank_value[bank][128][6:4];
    assign cfg_denom_chroma[3*bank +: 3] = bank_value[bank][128][10:8];

    for (genvar list = 0; list < 2; list++) begin : lists
      for (genvar index = 0; index < 16; index++) begin : indices
        localparam int ENTRY = (bank * 2 + list) * 16 + index;
        localparam int WORD = list * 64 + index * 4;

        assign cfg_ref_slot[4*ENTRY +: 4] = bank_value[bank][WORD][3:0];

        for (genvar comp = 0; comp < 3; comp++) begin : comps
          assign cfg_weight[9*(3*ENTRY+comp) +: 9] = bank_value[bank][WORD+1+comp][8:0];
          assign cfg_offset[8*(3*ENTRY+comp) +: 8] = bank_value[bank][WORD+1+comp][23:16];
        end
      end
    end
  end

endmodule
