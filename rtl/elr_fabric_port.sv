module elr_fabric_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_all,
  input  logic         rst_early,
  input  logic         scan_en,

  output logic [31:0]  m_axi_araddr,
  output logic [4:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [4:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         base_req_valid,
  output logic         base_req_ready,
  // addresses are 16-byte aligned, so bits 3:0 are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  base_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   base_req_len,
  input  logic [3:0]   base_req_entry,

  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  fill_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   fill_req_len,
  input  logic [3:0]   fill_req_entry,

  output logic         rbeat_valid,
  output logic         rbeat_client,
  output logic [3:0]   rbeat_entry,
  output logic [3:0]   rbeat_index,
  output logic         rbeat_last,
  output logic [127:0] rbeat_data,

  input  logic [3:0]   cfg_axi_cache,
  input  logic [2:0]   cfg_axi_prot,
  output logic         read_error_event
);

  localparam int DEPTH = 4;

  // request arbitration
  logic [31:0] id_busy;
  logic [31:0] id_stale;
  logic [2:0]  unissued;
  logic [1:0]  fill_streak;
  logic        base_eligible;
  logic        fill_eligible;
  logic        take_base;
  logic        take_fill;
  logic        queue_open;
  logic        push;
  logic [4:0]  push_id;

  assign base_eligible = base_req_valid & ~id_busy[{1'b0, base_req_entry}];
  assign fill_eligible = fill_req_valid & ~id_busy[{1'b1, fill_req_entry}];
  assign queue_open = ~rst & (unissued < 3'(DEPTH));

  // fills win, except that a base fetch refused three times in a row goes next
  assign take_base = base_eligible & (~fill_eligible | (fill_streak == 2'd3));
  assign take_fill = fill_eligible & ~take_base;

  assign base_req_ready = queue_open & take_base;
  assign fill_req_ready = queue_open & take_fill;
  assign push = queue_open & (take_base | take_fill);
  assign push_id = take_base ? {1'b0, base_req_entry} : {1'b1, fill_req_entry};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_streak <= 2'd0;
    end else if (push & take_base) begin
      fill_streak <= 2'd0;
    end else if (push & base_eligible) begin
      fill_streak <= fill_streak + 2'd1;
    end
  end

  // AR queue
  logic [27:0] queue_addr  [DEPTH];
  logic [4:0]  queue_id    [DEPTH];
  logic [3:0]  queue_len   [DEPTH];
  logic [3:0]  queue_cache [DEPTH];
  logic [2:0]  queue_prot  [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic        queue_filled;

  assign write_slot = write_ptr[1:0];
  assign read_slot = read_ptr[1:0];
  assign queue_filled = write_ptr != read_ptr;

  // each queue place has its own clock gate, opened by the push that fills it
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic        place_clk;
    logic [27:0] held_addr;
    logic [4:0]  held_id;
    logic [3:0]  held_len;
    logic [3:0]  held_cache;
    logic [2:0]  held_prot;

    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_slot == 2'(place))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held_addr <= take_base ? base_req_addr[31:4] : fill_req_addr[31:4];
      held_len <= take_base ? base_req_len : fill_req_len;
      held_id <= push_id;
      held_cache <= cfg_axi_cache;
      held_prot <= cfg_axi_prot;
    end

    assign queue_addr[place] = held_addr;
    assign queue_id[place] = held_id;
    assign queue_len[place] = held_len;
    assign queue_cache[place] = held_cache;
    assign queue_prot[place] = held_prot;
  end

  // the write pointer and the count of unissued requests survive a core reset,
  // so that queued requests are still issued and their data dropped
  logic arready_captured;
  logic arvalid_seen;
  logic issued;

  assign issued = arready_captured & arvalid_seen;

  always_ff @(posedge clk) begin
    arready_captured <= m_axi_arready;
  end

  always_ff @(posedge clk) begin
    if (rst_all) begin
      write_ptr <= 3'd0;
      unissued <= 3'd0;
      arvalid_seen <= 1'b0;
    end else begin
      arvalid_seen <= m_axi_arvalid;
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      unissued <= unissued + 3'(push) - 3'(issued);
    end
  end

  // AR register on its own gated clock, which stops while a presented
  // request waits for arready
  logic ar_clk;

  elr_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (m_axi_arready),
    .test_enable (scan_en | ~m_axi_arvalid | rst_all | rst_early),
    .gated_clk   (ar_clk)
  );

  logic [27:0] ar_addr;

  always_ff @(posedge ar_clk) begin
    if (rst_all | rst_early) begin
      m_axi_arvalid <= 1'b0;
      read_ptr <= 3'd0;
    end else begin
      m_axi_arvalid <= queue_filled;
      if (queue_filled) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge ar_clk) begin
    ar_addr <= queue_addr[read_slot];
    m_axi_arid <= queue_id[read_slot];
    m_axi_arlen[3:0] <= queue_len[read_slot];
    m_axi_arcache <= queue_cache[read_slot];
    m_axi_arprot <= queue_prot[read_slot];
  end

  assign m_axi_araddr = {ar_addr, 4'd0};
  assign m_axi_arlen[7:4] = 4'd0;

  // R pin registers, with rready low only at power-on since the consumers never stall
  logic         r_valid;
  logic         r_open;
  logic [127:0] r_data;
  logic [4:0]   r_id;
  logic [1:0]   r_resp;
  logic         r_last;

  always_ff @(posedge clk) begin
    r_valid <= m_axi_rvalid;
    r_data <= m_axi_rdata;
    r_id <= m_axi_rid;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (rst_all | rst_early) begin
      m_axi_rready <= 1'b0;
      r_open <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_open <= m_axi_rready;
    end
  end

  // beat steering
  logic       beat;
  logic       beat_known;
  logic [3:0] beat_count [32];
  logic [3:0] beat_index;

  assign beat = r_valid & r_open;
  assign beat_known = beat & id_busy[r_id];
  assign beat_index = beat_count[r_id];

  always_ff @(posedge clk) begin
    if (rst_all) begin
      id_busy <= 32'd0;
      id_stale <= 32'd0;
    end else begin
      // a read queued at the edge that starts a core reset is marked stale in the next cycle
      if (rst) begin
        id_stale <= id_stale | id_busy;
      end
      if (push) begin
        id_busy[push_id] <= 1'b1;
      end
      if (beat_known & r_last) begin
        id_busy[r_id] <= 1'b0;
        id_stale[r_id] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_all) begin
      for (int id = 0; id < 32; id++) begin
        beat_count[id] <= 4'd0;
      end
    end else if (beat_known) begin
      beat_count[r_id] <= r_last ? 4'd0 : beat_index + 4'd1;
    end
  end

  // rbeat register
  logic rbeat_clk;

  elr_clock_gate u_rbeat_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (rbeat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rbeat_valid <= 1'b0;
    end else begin
      rbeat_valid <= beat_known & ~id_stale[r_id];
    end
  end

  always_ff @(posedge rbeat_clk) begin
    rbeat_client <= r_id[4];
    rbeat_entry <= r_id[3:0];
    rbeat_index <= beat_index;
    rbeat_last <= r_last;
    rbeat_data <= r_data;
  end

  // error event, two cycles long so that the control clock sees it
  logic error_beat;
  logic error_held;

  assign error_beat = beat & (r_resp != 2'b00);

  always_ff @(posedge clk) begin
    if (rst_all) begin
      error_held <= 1'b0;
      read_error_event <= 1'b0;
    end else begin
      error_held <= error_beat;
      read_error_event <= error_beat | error_held;
    end
  end

endmodule
