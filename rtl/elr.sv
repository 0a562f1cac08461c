module elr #(
  parameter int LANES = 2
) (
  input  logic          clk_core,
  input  logic          clk_ctrl,
  input  logic          rst_core_n,
  input  logic          rst_ctrl_n,

  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [159:0]  desc_data,

  input  logic          resid_valid,
  output logic          resid_ready,
  input  logic [31:0]   resid_data,

  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [31:0]   rec_data,

  output logic [31:0]   m_axi_araddr,
  output logic [4:0]    m_axi_arid,
  output logic [7:0]    m_axi_arlen,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [127:0]  m_axi_rdata,
  input  logic [4:0]    m_axi_rid,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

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

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // reset trees: a flop at each pin, then one more stage. The link handshake flops reset from the
  // pin flop, so the ports close and reopen on the same edge as the reset itself changes. The
  // output stays in reset through the second stage too, because after a one-cycle pulse it would
  // otherwise leave reset as the combiner enters it and take a beat of a dropped block. The AXI
  // valids reset straight from the pins, so that they are low from the first edge of a reset.
  logic link_rst;
  logic rst;
  logic output_rst;
  logic power_on_early;
  logic ctrl_port_rst;
  logic ctrl_rst;
  logic rst_all;

  // Only both pins low at one clk_core edge make a power-on reset. The two pin flops can both be
  // set without that, because the control pin flop holds its value until the next clk_ctrl edge.
  logic pins_low;

  always_ff @(posedge clk_core) begin
    link_rst <= ~rst_core_n;
    pins_low <= ~rst_core_n & ~rst_ctrl_n;
    rst <= link_rst;
    rst_all <= pins_low;
  end

  assign output_rst = link_rst | rst;
  // both pins low, or their record while the combined stage catches up
  assign power_on_early = (~rst_core_n & ~rst_ctrl_n) | pins_low;

  always_ff @(posedge clk_ctrl) begin
    ctrl_port_rst <= ~rst_ctrl_n;
    ctrl_rst <= ctrl_port_rst;
  end

  // scan chains are stitched after synthesis
  assign scan_out = 16'h0;


  // configuration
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

  elr_ctrl_regs #(.LANES(LANES)) u_ctrl_regs (
    .clk                (clk_ctrl),
    .rst                (ctrl_rst),
    .rst_port           (ctrl_port_rst),
    .rst_pin            (~rst_ctrl_n),
    .rst_all            (rst_all),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awprot      (s_axil_awprot),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (s_axil_arprot),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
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

  // descriptors: pin slice, queue, scheduler
  logic         slice_desc_valid;
  logic         slice_desc_ready;
  logic [111:0] slice_desc_data;
  logic         desc_accept;
  logic         head_valid;
  logic         head_ready;
  logic [169:0] head_data;
  logic         queue_busy;

  // a ratio error closes the link; the reserved bits 159:112 are not kept
  assign desc_ready = desc_accept & ~cfg_ratio_error;


  elr_link_slice #(.WIDTH(112)) u_desc_slice (
    .clk       (clk_core),
    .rst       (link_rst),
    .scan_en   (scan_en),
    .in_valid  (desc_valid & ~cfg_ratio_error),
    .in_ready  (desc_accept),
    .in_data   (desc_data[111:0]),
    .out_valid (slice_desc_valid),
    .out_ready (slice_desc_ready),
    .out_data  (slice_desc_data)
  );

  elr_desc_queue u_desc_queue (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_desc_valid),
    .in_ready  (slice_desc_ready),
    .in_data   (slice_desc_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data),
    .busy      (queue_busy)
  );

  logic        il_cmd_valid;
  logic        il_cmd_ready;
  logic [1:0]  il_cmd_comp;
  logic [11:0] il_cmd_x;
  logic [11:0] il_cmd_y;
  logic [4:0]  il_cmd_w;
  logic [6:0]  il_cmd_h;
  logic        il_cmd_bank;
  logic [5:0]  il_cmd_ctb_x;
  logic [5:0]  il_cmd_ctb_y;
  logic        tp_cmd_valid;
  logic        tp_cmd_ready;
  logic [1:0]  tp_cmd_comp;
  logic [11:0] tp_cmd_x;
  logic [11:0] tp_cmd_y;
  logic [4:0]  tp_cmd_w;
  logic [6:0]  tp_cmd_h;
  logic [15:0] tp_cmd_mv_x;
  logic [15:0] tp_cmd_mv_y;
  logic [3:0]  tp_cmd_slot;
  logic        pass_push;
  logic [78:0] pass_data;
  logic        pass_space;
  logic        sched_busy;

  elr_block_sched u_block_sched (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .head_data        (head_data),
    .cfg_ratio_error  (cfg_ratio_error),
    .cfg_ref_slot     (cfg_ref_slot),
    .cfg_weight       (cfg_weight),
    .cfg_offset       (cfg_offset),
    .cfg_wp_uni       (cfg_wp_uni),
    .cfg_wp_bi        (cfg_wp_bi),
    .cfg_denom_luma   (cfg_denom_luma),
    .cfg_denom_chroma (cfg_denom_chroma),
    .il_cmd_valid     (il_cmd_valid),
    .il_cmd_ready     (il_cmd_ready),
    .il_cmd_comp      (il_cmd_comp),
    .il_cmd_x         (il_cmd_x),
    .il_cmd_y         (il_cmd_y),
    .il_cmd_w         (il_cmd_w),
    .il_cmd_h         (il_cmd_h),
    .il_cmd_bank      (il_cmd_bank),
    .il_cmd_ctb_x     (il_cmd_ctb_x),
    .il_cmd_ctb_y     (il_cmd_ctb_y),
    .tp_cmd_valid     (tp_cmd_valid),
    .tp_cmd_ready     (tp_cmd_ready),
    .tp_cmd_comp      (tp_cmd_comp),
    .tp_cmd_x         (tp_cmd_x),
    .tp_cmd_y         (tp_cmd_y),
    .tp_cmd_w         (tp_cmd_w),
    .tp_cmd_h         (tp_cmd_h),
    .tp_cmd_mv_x      (tp_cmd_mv_x),
    .tp_cmd_mv_y      (tp_cmd_mv_y),
    .tp_cmd_slot      (tp_cmd_slot),
    .pass_push        (pass_push),
    .pass_data        (pass_data),
    .pass_space       (pass_space),
    .busy             (sched_busy)
  );

  // residuals
  logic        slice_resid_valid;
  logic        slice_resid_ready;
  logic [31:0] slice_resid_data;
  logic        buffer_resid_valid;
  logic        buffer_resid_ready;
  logic [31:0] buffer_resid_data;

  elr_link_slice #(.WIDTH(32)) u_resid_slice (
    .clk       (clk_core),
    .rst       (link_rst),
    .scan_en   (scan_en),
    .in_valid  (resid_valid),
    .in_ready  (resid_ready),
    .in_data   (resid_data),
    .out_valid (slice_resid_valid),
    .out_ready (slice_resid_ready),
    .out_data  (slice_resid_data)
  );

  elr_resid_buf u_resid_buf (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_resid_valid),
    .in_ready  (slice_resid_ready),
    .in_data   (slice_resid_data),
    .out_valid (buffer_resid_valid),
    .out_ready (buffer_resid_ready),
    .out_data  (buffer_resid_data)
  );

  // prediction paths and the fabric port
  logic                il_out_valid;
  logic                il_out_ready;
  logic [10*LANES-1:0] il_out_sample;
  logic [1:0]          il_out_count;
  logic                il_out_last;
  logic                tp_out_valid;
  logic                tp_out_ready;
  logic [16*LANES-1:0] tp_out_sample;
  logic [1:0]          tp_out_count;
  logic                tp_out_last;
  logic                base_req_valid;
  logic                base_req_ready;
  logic [31:0]         base_req_addr;
  logic [3:0]          base_req_len;
  logic [3:0]          base_req_entry;
  logic                fill_req_valid;
  logic                fill_req_ready;
  logic [31:0]         fill_req_addr;
  logic [3:0]          fill_req_len;
  logic [3:0]          fill_req_entry;
  logic                rbeat_valid;
  logic                rbeat_client;
  logic [3:0]          rbeat_entry;
  logic [3:0]          rbeat_index;
  logic                rbeat_last;
  logic [127:0]        rbeat_data;
  logic                il_busy;
  logic                tp_busy;

  elr_il_path #(.LANES(LANES)) u_il_path (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .il_cmd_valid       (il_cmd_valid),
    .il_cmd_ready       (il_cmd_ready),
    .il_cmd_comp        (il_cmd_comp),
    .il_cmd_x           (il_cmd_x),
    .il_cmd_y           (il_cmd_y),
    .il_cmd_w           (il_cmd_w),
    .il_cmd_h           (il_cmd_h),
    .il_cmd_bank        (il_cmd_bank),
    .il_cmd_ctb_x       (il_cmd_ctb_x),
    .il_cmd_ctb_y       (il_cmd_ctb_y),
    .il_out_valid       (il_out_valid),
    .il_out_ready       (il_out_ready),
    .il_out_sample      (il_out_sample),
    .il_out_count       (il_out_count),
    .il_out_last        (il_out_last),
    .base_req_valid     (base_req_valid),
    .base_req_ready     (base_req_ready),
    .base_req_addr      (base_req_addr),
    .base_req_len       (base_req_len),
    .base_req_entry     (base_req_entry),
    .rbeat_valid        (rbeat_valid),
    .rbeat_client       (rbeat_client),
    .rbeat_entry        (rbeat_entry),
    .rbeat_index        (rbeat_index),
    .rbeat_last         (rbeat_last),
    .rbeat_data         (rbeat_data),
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
    .cfg_bl_pitch       (cfg_bl_pitch),
    .cfg_bl_luma        (cfg_bl_luma),
    .cfg_bl_chroma      (cfg_bl_chroma),
    .il_busy            (il_busy)
  );

  elr_tp_path #(.LANES(LANES)) u_tp_path (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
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
    .tp_out_valid    (tp_out_valid),
    .tp_out_ready    (tp_out_ready),
    .tp_out_sample   (tp_out_sample),
    .tp_out_count    (tp_out_count),
    .tp_out_last     (tp_out_last),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_req_len    (fill_req_len),
    .fill_req_entry  (fill_req_entry),
    .rbeat_valid     (rbeat_valid),
    .rbeat_client    (rbeat_client),
    .rbeat_entry     (rbeat_entry),
    .rbeat_index     (rbeat_index),
    .rbeat_last      (rbeat_last),
    .rbeat_data      (rbeat_data),
    .cfg_el_width    (cfg_el_width),
    .cfg_el_height   (cfg_el_height),
    .cfg_el_pitch    (cfg_el_pitch),
    .cfg_slot_luma   (cfg_slot_luma),
    .cfg_slot_chroma (cfg_slot_chroma),
    .inval_seq       (inval_seq),
    .inval_slot      (inval_slot),
    .inval_all       (inval_all),
    .inval_done_seq  (inval_done_seq),
    .sweep_busy      (sweep_busy),
    .tp_busy         (tp_busy)
  );

  elr_fabric_port u_fabric_port (
    .clk              (clk_core),
    .rst              (rst),
    .rst_all          (rst_all),
    .rst_early        (power_on_early),
    .scan_en          (scan_en),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arid       (m_axi_arid),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .base_req_valid   (base_req_valid),
    .base_req_ready   (base_req_ready),
    .base_req_addr    (base_req_addr),
    .base_req_len     (base_req_len),
    .base_req_entry   (base_req_entry),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_req_len     (fill_req_len),
    .fill_req_entry   (fill_req_entry),
    .rbeat_valid      (rbeat_valid),
    .rbeat_client     (rbeat_client),
    .rbeat_entry      (rbeat_entry),
    .rbeat_index      (rbeat_index),
    .rbeat_last       (rbeat_last),
    .rbeat_data       (rbeat_data),
    .cfg_axi_cache    (cfg_axi_cache),
    .cfg_axi_prot     (cfg_axi_prot),
    .read_error_event (read_error_event)
  );

  // combining, park and output
  logic        park_write_valid;
  logic        park_write_ready;
  logic [31:0] park_write_data;
  logic        park_write_last;
  logic        park_read_valid;
  logic        park_read_ready;
  logic [31:0] park_read_data;
  logic        park_busy;
  logic        combined_valid;
  logic [19:0] combined_samples;
  logic [1:0]  combined_count;
  logic [1:0]  combined_comp;
  logic        combined_first;
  logic        combined_last;
  logic        combined_row_start;
  logic        combined_inter_layer;
  logic [3:0]  combined_tag;
  logic [2:0]  combined_in_flight;
  logic        output_credit;
  logic        combiner_busy;
  logic        output_busy;

  elr_combiner #(.LANES(LANES)) u_combiner (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .pass_push        (pass_push),
    .pass_data        (pass_data),
    .pass_space       (pass_space),
    .il_out_valid     (il_out_valid),
    .il_out_ready     (il_out_ready),
    .il_out_sample    (il_out_sample),
    .il_out_count     (il_out_count),
    .il_out_last      (il_out_last),
    .tp_out_valid     (tp_out_valid),
    .tp_out_ready     (tp_out_ready),
    .tp_out_sample    (tp_out_sample),
    .tp_out_count     (tp_out_count),
    .tp_out_last      (tp_out_last),
    .resid_valid      (buffer_resid_valid),
    .resid_ready      (buffer_resid_ready),
    .resid_data       (buffer_resid_data),
    .park_write_valid (park_write_valid),
    .park_write_ready (park_write_ready),
    .park_write_data  (park_write_data),
    .park_write_last  (park_write_last),
    .park_read_valid  (park_read_valid),
    .park_read_ready  (park_read_ready),
    .park_read_data   (park_read_data),
    .out_valid        (combined_valid),
    .out_samples      (combined_samples),
    .out_count        (combined_count),
    .out_comp         (combined_comp),
    .out_first        (combined_first),
    .out_last         (combined_last),
    .out_row_start    (combined_row_start),
    .out_inter_layer  (combined_inter_layer),
    .out_tag          (combined_tag),
    .in_flight        (combined_in_flight),
    .credit           (output_credit),
    .busy             (combiner_busy)
  );

  elr_bipred_park u_bipred_park (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (park_write_valid),
    .write_ready (park_write_ready),
    .write_data  (park_write_data),
    .write_last  (park_write_last),
    .read_valid  (park_read_valid),
    .read_ready  (park_read_ready),
    .read_data   (park_read_data),
    .busy        (park_busy)
  );

  elr_rec_out u_rec_out (
    .clk            (clk_core),
    .rst            (output_rst),
    .scan_en        (scan_en),
    .in_valid       (combined_valid),
    .in_samples     (combined_samples),
    .in_count       (combined_count),
    .in_comp        (combined_comp),
    .in_first       (combined_first),
    .in_last        (combined_last),
    .in_row_start   (combined_row_start),
    .in_inter_layer (combined_inter_layer),
    .in_tag         (combined_tag),
    .in_flight      (combined_in_flight),
    .credit         (output_credit),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .busy           (output_busy)
  );

  // a block is in flight from its descriptor's handshake until its last beat leaves
  always_ff @(posedge clk_core) begin
    if (rst) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= slice_desc_valid | queue_busy | sched_busy | il_busy | tp_busy | combiner_busy | park_busy | output_busy;
    end
  end

endmodule
