module elr_tp_path #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  tp_cmd_valid,
  output logic                  tp_cmd_ready,
  input  logic [1:0]            tp_cmd_comp,
  input  logic [11:0]           tp_cmd_x,
  input  logic [11:0]           tp_cmd_y,
  input  logic [4:0]            tp_cmd_w,
  input  logic [6:0]            tp_cmd_h,
  input  logic [15:0]           tp_cmd_mv_x,
  input  logic [15:0]           tp_cmd_mv_y,
  input  logic [3:0]            tp_cmd_slot,

  output logic                  tp_out_valid,
  input  logic                  tp_out_ready,
  output logic [16*LANES-1:0]   tp_out_sample,
  output logic [1:0]            tp_out_count,
  output logic                  tp_out_last,

  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [31:0]           fill_req_addr,
  output logic [3:0]            fill_req_len,
  output logic [3:0]            fill_req_entry,

  input  logic                  rbeat_valid,
  input  logic                  rbeat_client,
  input  logic [3:0]            rbeat_entry,
  input  logic [3:0]            rbeat_index,
  input  logic                  rbeat_last,
  input  logic [127:0]          rbeat_data,

  input  logic [12:0]           cfg_el_width,
  input  logic [12:0]           cfg_el_height,
  input  logic [11:0]           cfg_el_pitch,
  input  logic [447:0]          cfg_slot_luma,
  input  logic [447:0]          cfg_slot_chroma,

  input  logic                  inval_seq,
  input  logic [3:0]            inval_slot,
  input  logic                  inval_all,
  output logic                  inval_done_seq,
  output logic                  sweep_busy,
  output logic                  tp_busy
);

  // pass walker
  logic         pass_valid;
  logic         pass_ready;
  logic [48:0]  pass_fields;
  logic         look_valid;
  logic         look_ready;
  logic [3:0]   look_slot;
  logic         look_chroma;
  logic [12:0]  look_row;
  logic [9:0]   look_line;
  logic [27:0]  look_addr;
  logic         walk_busy;

  elr_tp_walk u_walk (
    .clk             (clk),
    .rst             (rst),
    .tp_cmd_valid    (tp_cmd_valid),
    .tp_cmd_ready    (tp_cmd_ready),
    .tp_cmd_comp     (tp_cmd_comp),
    .tp_cmd_x        (tp_cmd_x),
    .tp_cmd_y        (tp_cmd_y),
    .tp_cmd_w        (tp_cmd_w),
    .tp_cmd_h        (tp_cmd_h),
    .tp_cmd_mv_x     (tp_cmd_mv_x),
    .tp_cmd_mv_y     (tp_cmd_mv_y),
    .tp_cmd_slot     (tp_cmd_slot),
    .cfg_el_width    (cfg_el_width),
    .cfg_el_height   (cfg_el_height),
    .cfg_el_pitch    (cfg_el_pitch),
    .cfg_slot_luma   (cfg_slot_luma),
    .cfg_slot_chroma (cfg_slot_chroma),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_chroma     (pass_fields[48]),
    .pass_width      (pass_fields[47:43]),
    .pass_rows       (pass_fields[42:36]),
    .pass_prologue   (pass_fields[35:33]),
    .pass_hcode      (pass_fields[32:29]),
    .pass_vcode      (pass_fields[28:25]),
    .pass_lines      (pass_fields[24:22]),
    .pass_first      (pass_fields[21:16]),
    .pass_rotate     (pass_fields[15:13]),
    .pass_left       (pass_fields[12:8]),
    .pass_right      (pass_fields[7:3]),
    .pass_edge       (pass_fields[2:0]),
    .look_valid      (look_valid),
    .look_ready      (look_ready),
    .look_slot       (look_slot),
    .look_chroma     (look_chroma),
    .look_row        (look_row),
    .look_line       (look_line),
    .look_addr       (look_addr),
    .busy            (walk_busy)
  );

  // passes wait here while their lines are looked up
  logic        queued_valid;
  logic        queued_ready;
  logic [48:0] queued_fields;

  elr_tp_fifo #(
    .WIDTH (49),
    .DEPTH (4)
  ) u_pass_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (pass_valid),
    .push_ready (pass_ready),
    .push_data  (pass_fields),
    .pop_valid  (queued_valid),
    .pop_ready  (queued_ready),
    .pop_data   (queued_fields)
  );

  // reference cache, whose lookups run ahead of the lanes by up to REFS lines
  localparam int REFS = 64;

  logic         line_valid;
  logic         line_ready;
  logic [79:0]  line_data;
  logic         cache_busy;

  elr_ref_cache #(
    .REFS (REFS)
  ) u_cache (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .look_valid     (look_valid),
    .look_ready     (look_ready),
    .look_slot      (look_slot),
    .look_chroma    (look_chroma),
    .look_row       (look_row),
    .look_line      (look_line),
    .look_addr      (look_addr),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_data      (line_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_len   (fill_req_len),
    .fill_req_entry (fill_req_entry),
    .rbeat_valid    (rbeat_valid),
    .rbeat_client   (rbeat_client),
    .rbeat_entry    (rbeat_entry),
    .rbeat_index    (rbeat_index),
    .rbeat_last     (rbeat_last),
    .rbeat_data     (rbeat_data),
    .inval_seq      (inval_seq),
    .inval_slot     (inval_slot),
    .inval_all      (inval_all),
    .inval_done_seq (inval_done_seq),
    .sweep_busy     (sweep_busy),
    .busy           (cache_busy)
  );

  // reference rows
  logic         row_valid;
  logic         row_ready;
  logic [239:0] row_main;
  logic [239:0] row_second;
  logic         row_chroma;
  logic [4:0]   row_width;
  logic [3:0]   row_hcode;
  logic [3:0]   row_vcode;
  logic         row_emit;
  logic         row_last;

  elr_tp_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_valid    (queued_valid),
    .pass_ready    (queued_ready),
    .pass_chroma   (queued_fields[48]),
    .pass_width    (queued_fields[47:43]),
    .pass_rows     (queued_fields[42:36]),
    .pass_prologue (queued_fields[35:33]),
    .pass_hcode    (queued_fields[32:29]),
    .pass_vcode    (queued_fields[28:25]),
    .pass_lines    (queued_fields[24:22]),
    .pass_first    (queued_fields[21:16]),
    .pass_rotate   (queued_fields[15:13]),
    .pass_left     (queued_fields[12:8]),
    .pass_right    (queued_fields[7:3]),
    .pass_edge     (queued_fields[2:0]),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_main      (row_main),
    .row_second    (row_second),
    .row_chroma    (row_chroma),
    .row_width     (row_width),
    .row_hcode     (row_hcode),
    .row_vcode     (row_vcode),
    .row_emit      (row_emit),
    .row_last      (row_last)
  );

  // steps through the lanes, each emitting step holding a credit for a place in the output queue
  localparam int OUT_DEPTH = 8;

  logic                step_valid;
  logic                step_pair;
  logic                step_emit;
  logic                step_chroma;
  logic [4:0]          step_column;
  logic [3:0]          step_hcode;
  logic [3:0]          step_vcode;
  logic [2:0]          step_mark;
  logic [80*LANES-1:0] even_taps;
  logic [80*LANES-1:0] odd_taps;
  logic                out_take;
  logic                steps_busy;

  elr_tp_steps #(
    .LANES   (LANES),
    .CREDITS (OUT_DEPTH)
  ) u_steps (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_main       (row_main),
    .row_second     (row_second),
    .row_chroma     (row_chroma),
    .row_width      (row_width),
    .row_hcode      (row_hcode),
    .row_vcode      (row_vcode),
    .row_emit       (row_emit),
    .row_last       (row_last),
    .step_valid     (step_valid),
    .step_pair      (step_pair),
    .step_emit      (step_emit),
    .step_chroma    (step_chroma),
    .step_column    (step_column),
    .step_hcode     (step_hcode),
    .step_vcode     (step_vcode),
    .step_mark      (step_mark),
    .step_even_taps (even_taps),
    .step_odd_taps  (odd_taps),
    .credit_return  (out_take),
    .busy           (steps_busy)
  );

  logic                lane_valid [LANES];
  logic [15:0]         lane_sample [LANES];
  logic [2:0]          lane_mark [LANES];
  logic [16*LANES+2:0] beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    elr_interp_lane #(
      .LANES     (LANES),
      .MARK_BITS (3)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .step_valid     (step_valid),
      .step_pair      (step_pair),
      .step_emit      (step_emit),
      .step_chroma    (step_chroma),
      .step_column    (step_column),
      .step_hcode     (step_hcode),
      .step_vcode     (step_vcode),
      .step_even_taps (even_taps[80 * lane +: 80]),
      .step_odd_taps  (odd_taps[80 * lane +: 80]),
      .step_mark      (step_mark),
      .out_valid      (lane_valid[lane]),
      .out_sample     (lane_sample[lane]),
      .out_mark       (lane_mark[lane])
    );

    assign beat[16 * lane +: 16] = lane_sample[lane];
  end

  assign beat[16 * LANES +: 3] = lane_mark[0];

  // output queue, kept from overflowing by the credits
  logic                out_valid;
  logic [16*LANES+2:0] out_beat;

  /* verilator lint_off PINCONNECTEMPTY */
  elr_tp_fifo #(
    .WIDTH (16 * LANES + 3),
    .DEPTH (OUT_DEPTH)
  ) u_out_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (lane_valid[0]),
    .push_ready (),
    .push_data  (beat),
    .pop_valid  (out_valid),
    .pop_ready  (tp_out_ready),
    .pop_data   (out_beat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_take = out_valid & tp_out_ready;
  assign tp_out_valid = out_valid;
  assign tp_out_sample = out_beat[16 * LANES - 1:0];
  // the queue's places are not reset, so the sideband is held at zero while nothing is offered
  assign tp_out_count = out_valid ? out_beat[16 * LANES +: 2] : 2'd0;
  assign tp_out_last = out_valid & out_beat[16 * LANES + 2];

  assign tp_busy = walk_busy | queued_valid | cache_busy | row_valid | steps_busy;

endmodule
