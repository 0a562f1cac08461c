`timescale 1ns/1ps

module elr_ctrl_regs_tb #(
  parameter int LANES = 2
);

  logic clk = 1'b0;
  logic rst;
  logic rst_port;
  logic rst_all;

  always #1 clk = ~clk;

  logic [11:0]   awaddr;
  logic          awvalid;
  logic          awready;
  logic [31:0]   wdata;
  logic [3:0]    wstrb;
  logic          wvalid;
  logic          wready;
  logic [1:0]    bresp;
  logic          bvalid;
  logic          bready;
  logic [11:0]   araddr;
  logic          arvalid;
  logic          arready;
  logic [31:0]   rdata;
  logic [1:0]    rresp;
  logic          rvalid;
  logic          rready;

  logic [12:0]   cfg_el_width;
  logic [12:0]   cfg_el_height;
  logic [12:0]   cfg_bl_width;
  logic [12:0]   cfg_bl_height;
  logic [15:0]   cfg_scale_x;
  logic [15:0]   cfg_scale_y;
  logic [13:0]   cfg_el_off_x;
  logic [13:0]   cfg_el_off_y;
  logic [13:0]   cfg_bl_off_x;
  logic [13:0]   cfg_bl_off_y;
  logic [3:0]    cfg_phase_luma_x;
  logic [3:0]    cfg_phase_luma_y;
  logic [3:0]    cfg_phase_chroma_x;
  logic [3:0]    cfg_phase_chroma_y;
  logic [11:0]   cfg_el_pitch;
  logic [11:0]   cfg_bl_pitch;
  logic [447:0]  cfg_slot_luma;
  logic [447:0]  cfg_slot_chroma;
  logic [3:0]    cfg_axi_cache;
  logic [2:0]    cfg_axi_prot;
  logic          cfg_ratio_error;
  logic [55:0]   cfg_bl_luma;
  logic [55:0]   cfg_bl_chroma;
  logic [255:0]  cfg_ref_slot;
  logic [1727:0] cfg_weight;
  logic [1535:0] cfg_offset;
  logic [1:0]    cfg_wp_uni;
  logic [1:0]    cfg_wp_bi;
  logic [5:0]    cfg_denom_luma;
  logic [5:0]    cfg_denom_chroma;
  logic          inval_seq;
  logic [3:0]    inval_slot;
  logic          inval_all;
  logic          inval_done_seq;
  logic          read_error_event;
  logic          sweep_busy;
  logic          core_busy;

  elr_ctrl_regs #(.LANES(LANES)) dut (
    .clk                (clk),
    .rst                (rst),
    .rst_port           (rst_port),
    .rst_pin            (rst_port),
    .rst_all            (rst_all),
    .scan_en            (1'b0),
    .s_axil_awaddr      (awaddr),
    .s_axil_awprot      (3'd0),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (wstrb),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (wready),
    .s_axil_bresp       (bresp),
    .s_axil_bvalid      (bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arprot      (3'd0),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (arready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp       (rresp),
    .s_axil_rvalid      (rvalid),
    .s_axil_rready      (rready),
    .cfg_el_width       (cfg_el_width),
    .cfg_el_height      (cfg_el_height),
    .cfg_bl_width       (cfg_bl_width),
    .cfg_bl_height      (cfg_bl_height),
    .cfg_scale_x        (cfg_scale_x),
    .cfg_scale_y        (cfg_scale_y),
    .cfg_el_off_x       (cfg_el_off_x),
    .cfg_el_off_y       (cfg_el_off_y),
    .cfg_bl_off_x       (cfg_bl_off_x),
    .cfg_bl_off_y       (cfg_bl_off_y),
    .cfg_phase_luma_x   (cfg_phase_luma_x),
    .cfg_phase_luma_y   (cfg_phase_luma_y),
    .cfg_phase_chroma_x (cfg_phase_chroma_x),
    .cfg_phase_chroma_y (cfg_phase_chroma_y),
    .cfg_el_pitch       (cfg_el_pitch),
    .cfg_bl_pitch       (cfg_bl_pitch),
    .cfg_slot_luma      (cfg_slot_luma),
    .cfg_slot_chroma    (cfg_slot_chroma),
    .cfg_axi_cache      (cfg_axi_cache),
    .cfg_axi_prot       (cfg_axi_prot),
    .cfg_ratio_error    (cfg_ratio_error),
    .cfg_bl_luma        (cfg_bl_luma),
    .cfg_bl_chroma      (cfg_bl_chroma),
    .cfg_ref_slot       (cfg_ref_slot),
    .cfg_weight         (cfg_weight),
    .cfg_offset         (cfg_offset),
    .cfg_wp_uni         (cfg_wp_uni),
    .cfg_wp_bi          (cfg_wp_bi),
    .cfg_denom_luma     (cfg_denom_luma),
    .cfg_denom_chroma   (cfg_denom_chroma),
    .inval_seq          (inval_seq),
    .inval_slot         (inval_slot),
    .inval_all          (inval_all),
    .inval_done_seq     (inval_done_seq),
    .read_error_event   (read_error_event),
    .sweep_busy         (sweep_busy),
    .core_busy          (core_busy)
  );

  int errors = 0;
  int bad = 0;

  // register map from the interface's tables
  function automatic logic [31:0] mask_of(input int address);
    int offset;
    case (address)
      12'h008: return 32'h0000_007f;
      12'h010, 12'h014: return 32'h1fff_1fff;
      12'h018: return 32'hffff_ffff;
      12'h01c, 12'h020: return 32'h3fff_3fff;
      12'h024: return 32'h0000_ffff;
      12'h028, 12'h02c: return 32'h0000_fff0;
      default: begin
      end
    endcase
    if (address >= 12'h080 && address < 12'h100) begin
      return 32'hffff_fff0;
    end
    if (address >= 12'h400 && address < 12'hc00) begin
      offset = address % 12'h400;
      if (offset < 12'h200) begin
        return (offset % 16 == 0) ? 32'h0000_000f : 32'h00ff_01ff;
      end
      if (offset == 12'h200) begin
        return 32'h0000_0773;
      end
      if (offset == 12'h204 || offset == 12'h208) begin
        return 32'hffff_fff0;
      end
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_of(input int address);
    int offset;
    int bank;
    case (address)
      12'h008: return 32'h0000_0002;
      12'h010: return (2160 << 16) | 3840;
      12'h014: return (1080 << 16) | 1920;
      12'h018: return (32768 << 16) | 32768;
      12'h024: return 32'h0000_4000;
      12'h028: return 7680;
      12'h02c: return 3840;
      default: begin
      end
    endcase
    if (address >= 12'h080 && address < 12'h100) begin
      return ((address % 8 == 0) ? 32'h1000_0000 : 32'h1100_0000) + 32'h0200_0000 * ((address - 12'h080) / 8);
    end
    if (address >= 12'h400 && address < 12'hc00) begin
      bank = address / 12'h400 - 1;
      offset = address % 12'h400;
      if (offset < 12'h200 && offset % 16 == 0) begin
        return (offset % 256) / 16;
      end
      if (offset == 12'h204) begin
        return 32'h0800_0000 + 32'h0080_0000 * bank;
      end
      if (offset == 12'h208) begin
        return 32'h0840_0000 + 32'h0080_0000 * bank;
      end
    end
    return 32'h0;
  endfunction

  logic [31:0] model [1024];

  task automatic reset_model();
    for (int word = 0; word < 1024; word++) begin
      model[word] = reset_of(4 * word);
    end
  endtask

  // bus master; inputs change only at the falling edge, away from the gated clocks' rising edges
  task automatic write(input int address, input logic [31:0] data, input logic [3:0] strobes);
    @(negedge clk);
    awaddr = 12'(address);
    wdata = data;
    wstrb = strobes;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!(awready && wready)) begin
      @(negedge clk);
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid) begin
      @(negedge clk);
    end
    if (bresp != 2'b00) begin
      $error("write %h: response %0d", address, bresp);
      errors++;
    end
    @(negedge clk);
    bready = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobes[lane]) begin
        model[address / 4][8*lane +: 8] = data[8*lane +: 8] & mask_of(address)[8*lane +: 8];
      end
    end
  endtask

  task automatic read(input int address, output logic [31:0] data);
    @(negedge clk);
    araddr = 12'(address);
    arvalid = 1'b1;
    while (!arready) begin
      @(negedge clk);
    end
    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) begin
      @(negedge clk);
    end
    data = rdata;
    if (rresp != 2'b00) begin
      $error("read %h: response %0d", address, rresp);
      errors++;
    end
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic check(input int address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) begin
      if (errors < 10) begin
        $error("read %h: got %h expected %h", address, value, expected);
      end
      errors++;
    end
  endtask

  localparam logic [3:0] REVISION = 4'd1;

  task automatic check_model(input int address);
    if (address == 0) begin
      check(0, {24'h454c52, REVISION, 4'(LANES)});
    end else if (address != 4 && address != 12) begin
      check(address, model[address / 4]);
    end
  endtask

  task automatic check_outputs();
    logic [31:0] expected;
    for (int slot = 0; slot < 16; slot++) begin
      if (cfg_slot_luma[28*slot +: 28] !== model[(12'h080 + 8 * slot) / 4][31:4] || cfg_slot_chroma[28*slot +: 28] !== model[(12'h084 + 8 * slot) / 4][31:4]) begin
        $error("slot %0d addresses differ from the registers", slot);
        errors++;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int list = 0; list < 2; list++) begin
        for (int index = 0; index < 16; index++) begin
          int entry;
          int base;
          entry = (bank * 2 + list) * 16 + index;
          base = (12'h400 * (bank + 1) + 12'h100 * list + 16 * index) / 4;
          if (cfg_ref_slot[4*entry +: 4] !== model[base][3:0]) begin
            $error("slot of bank %0d list %0d index %0d differs", bank, list, index);
            errors++;
          end
          for (int comp = 0; comp < 3; comp++) begin
            if (cfg_weight[9*(3*entry+comp) +: 9] !== model[base+1+comp][8:0] || cfg_offset[8*(3*entry+comp) +: 8] !== model[base+1+comp][23:16]) begin
              $error("weight of bank %0d list %0d index %0d comp %0d differs", bank, list, index, comp);
              errors++;
            end
          end
        end
      end
      expected = model[(12'h600 + 12'h400 * bank) / 4];
      if ({cfg_denom_chroma[3*bank +: 3], cfg_denom_luma[3*bank +: 3], cfg_wp_bi[bank], cfg_wp_uni[bank]} !== {expected[10:8], expected[6:4], expected[1:0]}) begin
        $error("bank %0d WP differs", bank);
        errors++;
      end
      if (cfg_bl_luma[28*bank +: 28] !== model[(12'h604 + 12'h400 * bank) / 4][31:4] || cfg_bl_chroma[28*bank +: 28] !== model[(12'h608 + 12'h400 * bank) / 4][31:4]) begin
        $error("bank %0d base addresses differ", bank);
        errors++;
      end
    end
    expected = model[12'h024 / 4];
    if ({cfg_phase_chroma_y, cfg_phase_chroma_x, cfg_phase_luma_y, cfg_phase_luma_x} !== expected[15:0]) begin
      $error("phases differ");
      errors++;
    end
    if ({cfg_el_height, cfg_el_width} !== {model[4][28:16], model[4][12:0]} || {cfg_bl_height, cfg_bl_width} !== {model[5][28:16], model[5][12:0]}) begin
      $error("picture sizes differ");
      errors++;
    end
    if ({cfg_scale_y, cfg_scale_x} !== model[6] || {cfg_el_off_y, cfg_el_off_x} !== {model[7][29:16], model[7][13:0]} || {cfg_bl_off_y, cfg_bl_off_x} !== {model[8][29:16], model[8][13:0]}) begin
      $error("scale or offsets differ");
      errors++;
    end
    if (cfg_el_pitch !== model[10][15:4] || cfg_bl_pitch !== model[11][15:4] || {cfg_axi_prot, cfg_axi_cache} !== model[2][6:0]) begin
      $error("pitches or attributes differ");
      errors++;
    end
  endtask

  function automatic bit ratio_bad(input logic [31:0] scale);
    return scale[15:0] < 32768 || scale[15:0] > 43691 || scale[31:16] < 32768 || scale[31:16] > 43691;
  endfunction

  task automatic reset_pulse();
    @(negedge clk);
    rst_port = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;
  endtask

  // every s_axil_ ready and valid stays low while the reset is held
  always @(posedge clk) begin
    if (rst && (awready || wready || bvalid || arready || rvalid)) begin
      $error("a handshake output is high in reset");
      errors++;
    end
  end

  // The invalidation outputs are checked at every falling edge against the bench's own copy,
  // which changes only on an accepted INVALIDATE write and on either reset.
  logic expected_seq;
  logic [3:0] expected_slot;
  logic expected_all;
  bit   tracking = 1'b0;
  int   all_writes = 0;
  int   ignored_all_writes = 0;
  int   other_bit4_writes = 0;
  int   resets_with_all = 0;

  always @(posedge clk) begin
    if (rst_all) begin
      if (expected_all === 1'b1) begin
        resets_with_all++;
      end
      tracking = 1'b1;
      expected_seq = 1'b0;
      expected_slot = 4'd0;
      expected_all = 1'b0;
    end else if (rst) begin
      if (expected_all === 1'b1) begin
        resets_with_all++;
      end
      expected_seq = inval_done_seq;
      expected_slot = 4'd0;
      expected_all = 1'b0;
    end else if (awready && awvalid && wvalid) begin
      if (awaddr[11:2] == 10'd3 && wstrb[0]) begin
        if (expected_seq == inval_done_seq) begin
          all_writes += int'(wdata[4]);
          expected_seq = ~expected_seq;
          expected_slot = wdata[3:0];
          expected_all = wdata[4];
        end else begin
          ignored_all_writes += int'(wdata[4]);
        end
      end else if (wdata[4]) begin
        other_bit4_writes++;
      end
    end
  end

  always @(negedge clk) begin
    if (tracking && (inval_all !== expected_all || inval_seq !== expected_seq || inval_slot !== expected_slot)) begin
      if (errors < 10) begin
        $error("inval_all %b seq %b slot %0d, expected %b %b %0d", inval_all, inval_seq, inval_slot, expected_all, expected_seq,
               expected_slot);
      end
      errors++;
    end
  end

  task automatic power_on();
    @(negedge clk);
    rst_all = 1'b1;
    rst_port = 1'b1;
    rst = 1'b1;
    inval_done_seq = 1'b0;
    repeat (4) @(negedge clk);
    rst_all = 1'b0;
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic expect_inval(input logic all, input logic [3:0] slot, input string what);
    if (inval_all !== all || inval_slot !== slot) begin
      $error("%s: inval_all %b slot %0d, expected %b %0d", what, inval_all, inval_slot, all, slot);
      errors++;
    end
  endtask

  // scale factors around the ends of 32768 to 43691
  logic [31:0] scales [8] = '{32'h8000_8000, 32'hAAAB_AAAB, 32'h7fff_8000, 32'h8000_AAAC, 32'hAAAC_8000, 32'h8000_7fff, 32'h0001_0001, 32'h9000_A000};

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    int address;

    if ($value$plusargs("bad=%d", bad)) begin
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    inval_done_seq = 1'b0;
    read_error_event = 1'b0;
    sweep_busy = 1'b0;
    core_busy = 1'b0;
    rst = 1'b1;
    rst_port = 1'b1;
    rst_all = 1'b1;
    repeat (4) @(negedge clk);
    rst_all = 1'b0;
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    reset_model();
    if (bad != 0) begin
      model[bad / 4] = model[bad / 4] ^ 32'h10;
    end

    // reset values, and every address
    for (address = 0; address < 4096; address += 4) begin
      check_model(address);
    end
    check(4, 32'h0);
    check_outputs();

    $display("%0t reset values checked, %0d errors", $time, errors);
    // random writes with random strobes, including unused addresses
    for (int i = 0; i < 3000; i++) begin
      address = 4 * ($urandom % 1024);
      if (address == 4 || address == 12 || address == 12'h018) begin
        continue;
      end
      write(address, $urandom, 4'($urandom));
      if (i % 7 == 0) begin
        check_model(address);
      end
    end
    for (address = 0; address < 4096; address += 4) begin
      check_model(address);
    end
    check_outputs();

    $display("%0t random writes checked, %0d errors", $time, errors);
    // a read and a write that arrive together: the read sees the old value
    previous = model[12'h408 / 4];
    fork
      write(12'h408, 32'h00aa_0155, 4'hf);
      read(12'h408, value);
    join
    if (value !== previous) begin
      $error("read beside a write returned %h, expected the old %h", value, previous);
      errors++;
    end
    check(12'h408, model[12'h408 / 4]);

    $display("%0t same-cycle read checked, %0d errors", $time, errors);
    // ratio check at the range ends
    for (int i = 0; i < 8; i++) begin
      write(12'h018, scales[i], 4'hf);
      check(12'h004, {31'h0, ratio_bad(scales[i])});
      if (cfg_ratio_error !== ratio_bad(scales[i])) begin
        $error("cfg_ratio_error wrong for %h", scales[i]);
        errors++;
      end
    end
    write(12'h018, 32'h7000_7000, 4'hf);
    write(12'h018, 32'h0000_8000, 4'h3);
    check(12'h004, 32'h1);
    write(12'h018, 32'h8000_0000, 4'hc);
    check(12'h004, 32'h0);

    // read error: set by the event, cleared by writing one
    @(negedge clk);
    read_error_event = 1'b1;
    repeat (2) @(negedge clk);
    read_error_event = 1'b0;
    check(12'h004, 32'h2);
    write(12'h004, 32'h0, 4'hf);
    check(12'h004, 32'h2);
    write(12'h004, 32'h2, 4'hf);
    check(12'h004, 32'h0);

    // status levels; busy also follows the sweep
    sweep_busy = 1'b1;
    core_busy = 1'b1;
    check(12'h004, 32'h18);
    core_busy = 1'b0;
    check(12'h004, 32'h18);
    sweep_busy = 1'b0;
    core_busy = 1'b1;
    check(12'h004, 32'h10);
    core_busy = 1'b0;

    // invalidate: inval_busy and busy until the core answers, and a second write meanwhile is ignored
    write(12'h00c, 32'h5, 4'h1);
    if (inval_seq !== 1'b1 || inval_slot !== 4'd5) begin
      $error("invalidate did not start");
      errors++;
    end
    check(12'h004, 32'h14);
    check(12'h00c, 32'h0);
    write(12'h00c, 32'h9, 4'h1);
    if (inval_seq !== 1'b1 || inval_slot !== 4'd5) begin
      $error("a second invalidate was taken while busy");
      errors++;
    end
    inval_done_seq = 1'b1;
    check(12'h004, 32'h0);
    write(12'h00c, 32'h9, 4'h1);
    if (inval_seq !== 1'b0 || inval_slot !== 4'd9) begin
      $error("invalidate after the first did not start");
      errors++;
    end

    // a control reset alone: reset values, and the sequence bit follows the core's
    reset_pulse();
    reset_model();
    if (inval_seq !== inval_done_seq || inval_slot !== 4'd0) begin
      $error("control reset started an invalidation");
      errors++;
    end
    check(12'h004, 32'h0);
    for (address = 0; address < 4096; address += 4) begin
      check_model(address);
    end
    check_outputs();

    // invalidate every slot: bit 4 sets inval_all, and bits 3:0 are stored beside it
    write(12'h00c, 32'h0000_001f, 4'h1);
    expect_inval(1'b1, 4'd15, "all with slot 15");
    check(12'h004, 32'h14);
    check(12'h00c, 32'h0);

    // writes while the pass runs complete and change nothing, and inval_busy stays
    write(12'h00c, 32'h0000_0003, 4'h1);
    write(12'h00c, 32'h0000_0012, 4'h1);
    write(12'h00c, 32'hffff_ffe0, 4'hf);
    expect_inval(1'b1, 4'd15, "writes while busy");
    check(12'h004, 32'h14);
    check(12'h00c, 32'h0);
    inval_done_seq = inval_seq;
    check(12'h004, 32'h0);

    // bit 4 in a write whose byte 0 is not strobed starts nothing
    write(12'h00c, 32'h0000_0000, 4'he);
    expect_inval(1'b1, 4'd15, "byte 0 not strobed");
    check(12'h004, 32'h0);

    // one slot after all: the flag drops
    write(12'h00c, 32'h0000_0006, 4'h1);
    expect_inval(1'b0, 4'd6, "one slot after all");
    write(12'h00c, 32'h0000_0010, 4'h1);
    expect_inval(1'b0, 4'd6, "all while one slot is busy");
    check(12'h004, 32'h14);
    inval_done_seq = inval_seq;
    check(12'h004, 32'h0);

    // bit 4 written to other registers, used and unused
    write(12'h008, 32'h0000_0012, 4'hf);
    write(12'h004, 32'h0000_0010, 4'hf);
    write(12'h010, 32'h0010_0010, 4'hf);
    write(12'h080, 32'h1000_0010, 4'hf);
    write(12'h40c, 32'h0000_0010, 4'hf);
    write(12'h030, 32'h0000_0010, 4'hf);
    write(12'h80c, 32'h0000_0010, 4'hf);
    write(12'hc0c, 32'h0000_0010, 4'hf);
    expect_inval(1'b0, 4'd6, "bit 4 in other registers");
    check(12'h004, 32'h0);

    // an all-slot write while the tag sweep runs is taken, and the core starts it later
    sweep_busy = 1'b1;
    write(12'h00c, 32'h0000_0010, 4'h1);
    expect_inval(1'b1, 4'd0, "all during the sweep");
    check(12'h004, 32'h1c);
    sweep_busy = 1'b0;
    check(12'h004, 32'h14);
    inval_done_seq = inval_seq;

    // a control reset in the pass: slot and flag to 0, and inval_busy clear at once
    write(12'h00c, 32'h0000_0015, 4'h1);
    expect_inval(1'b1, 4'd5, "all with slot 5");
    check(12'h004, 32'h14);
    reset_pulse();
    reset_model();
    expect_inval(1'b0, 4'd0, "control reset in the pass");
    if (inval_seq !== inval_done_seq) begin
      $error("control reset left inval_busy set");
      errors++;
    end
    check(12'h004, 32'h0);
    check(12'h00c, 32'h0);
    write(12'h00c, 32'h0000_0011, 4'h1);
    expect_inval(1'b1, 4'd1, "all after the control reset");
    inval_done_seq = inval_seq;
    check(12'h004, 32'h0);

    // a power-on reset clears the flag too
    write(12'h00c, 32'h0000_0018, 4'h1);
    expect_inval(1'b1, 4'd8, "all before power-on");
    power_on();
    reset_model();
    expect_inval(1'b0, 4'd0, "power-on reset");
    check(12'h004, 32'h0);
    for (address = 0; address < 4096; address += 4) begin
      check_model(address);
    end
    check_outputs();

    $display("%0d all-slot writes taken, %0d ignored while busy, %0d other writes with bit 4, %0d resets with the flag set",
             all_writes, ignored_all_writes, other_bit4_writes, resets_with_all);
    if (all_writes < 5 || ignored_all_writes < 2 || other_bit4_writes < 100 || resets_with_all < 2) begin
      $error("the invalidation cases were not all reached");
      errors++;
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("timeout");
    $fatal(1);
  end

endmodule
