module elr_miss_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lines of a set still to land, asked in the cycle before the compare
  input  logic [7:0]   pending_set,
  output logic [3:0]   pending_ways,

  // lookup in its compare cycle
  input  logic [7:0]   query_set,
  input  logic [3:0]   query_slot,
  input  logic         query_chroma,
  input  logic [12:0]  query_row,
  input  logic [9:0]   query_line,
  input  logic [27:0]  query_addr,
  output logic         join_open,
  output logic         entry_free,

  // the compare cycle's outcome, and whether another lookup follows closely
  input  logic         deciding,
  input  logic         arriving,
  input  logic         alloc,
  input  logic [1:0]   alloc_way,

  // the oldest lookup's line, before its data is read
  input  logic [7:0]   head_set,
  input  logic [1:0]   head_way,
  output logic         head_pending,

  // fills
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [31:0]  fill_req_addr,
  output logic [3:0]   fill_req_len,
  output logic [3:0]   fill_req_entry,

  input  logic         rbeat_valid,
  input  logic         rbeat_client,
  input  logic [3:0]   rbeat_entry,
  // fills are at most four beats long
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   rbeat_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rbeat_last,
  output logic         land_valid,
  output logic [7:0]   land_set,
  output logic [1:0]   land_way,

  input  logic [3:0]   inval_slot,
  input  logic         inval_all,
  output logic         slot_filling,
  output logic         busy
);

  // An entry is one burst of up to four adjacent lines of one row, so line i of an
  // entry lies in set set + i of the same row group. Beats land in order, so the
  // lines still pending are those from landed up to count.
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] REQUESTED = 2'd2;

  logic [1:0] state [16];
  logic [7:0] first_set [16];
  logic [2:0] count [16];
  logic [2:0] landed [16];
  logic [7:0] ways [16];
  logic [3:0] slot [16];

  // pending lines of the set
  logic [15:0] entry_match;
  logic [1:0]  entry_way [16];

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      logic [3:0] distance;
      distance = pending_set[3:0] - first_set[entry][3:0];
      entry_way[entry] = ways[entry][2 * distance[1:0] +: 2];
      entry_match[entry] = (state[entry] != FREE) & (pending_set[7:4] == first_set[entry][7:4])
                           & ({1'b0, distance} < {2'b00, count[entry]}) & ({1'b0, distance} >= {2'b00, landed[entry]});
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      pending_ways[way] = 1'b0;
      for (int entry = 0; entry < 16; entry++) begin
        if (entry_match[entry] && entry_way[entry] == 2'(way)) begin
          pending_ways[way] = 1'b1;
        end
      end
    end
  end

  // The oldest reference's line is looked for in every entry by its set and way. Its way is
  // in use, so no other line can take it, and any entry that holds it is the line's own fill.
  logic [15:0] head_match;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      logic [3:0] distance;
      distance = head_set[3:0] - first_set[entry][3:0];
      head_match[entry] = (state[entry] != FREE) & (head_set[7:4] == first_set[entry][7:4])
                          & ({1'b0, distance} < {2'b00, count[entry]}) & ({1'b0, distance} >= {2'b00, landed[entry]})
                          & (ways[entry][2 * distance[1:0] +: 2] == head_way);
    end
  end

  assign head_pending = head_match != 16'd0;

  // the open burst takes the next line of its row within one 4 KB page
  logic        open_valid;
  logic [3:0]  open_entry;
  logic [3:0]  open_slot;
  logic        open_chroma;
  logic [12:0] open_row;
  logic [9:0]  open_next_line;
  logic [7:0]  open_last_beat;
  logic [27:0] open_addr;

  assign join_open = open_valid & (count[open_entry] != 3'd4) & (open_last_beat != 8'hff)
                     & (query_slot == open_slot) & (query_chroma == open_chroma)
                     & (query_row == open_row) & (query_line == open_next_line);

  logic [3:0] free_entry;
  logic       any_free;

  always_comb begin
    any_free = 1'b0;
    free_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (state[entry] == FREE) begin
        any_free = 1'b1;
        free_entry = 4'(entry);
      end
    end
  end

  // a new burst also needs room to hand over the one it closes
  logic request_space;
  logic close;
  logic opens;

  assign entry_free = any_free & (~open_valid | request_space);

  assign opens = alloc & ~join_open;

  // The open burst goes out at four lines, when a lookup is decided that cannot join
  // it, or when no lookup is on its way, and never in a cycle in which it may grow.
  assign close = open_valid & request_space & ~(deciding & join_open)
                 & ((count[open_entry] == 3'd4) | deciding | ~arriving);

  logic [33:0] request_in;
  logic        request_valid;
  logic [33:0] request_out;
  logic [1:0]  request_length;

  assign request_length = 2'(count[open_entry] - 3'd1);
  assign request_in = {open_entry, request_length, open_addr};

  elr_tp_fifo #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_requests (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (close),
    .push_ready (request_space),
    .push_data  (request_in),
    .pop_valid  (request_valid),
    .pop_ready  (fill_req_ready),
    .pop_data   (request_out)
  );

  assign fill_req_valid = request_valid;
  assign fill_req_entry = request_out[33:30];
  assign fill_req_len = {2'b00, request_out[29:28]};
  assign fill_req_addr = {request_out[27:0], 4'd0};

  // beats land in their set and way
  logic       beat;
  logic [3:0] beat_entry;

  assign beat = rbeat_valid & rbeat_client;
  assign beat_entry = rbeat_entry;
  assign land_valid = beat;
  assign land_set = {first_set[beat_entry][7:4], first_set[beat_entry][3:0] + {2'b00, rbeat_index[1:0]}};
  assign land_way = ways[beat_entry][2 * rbeat_index[1:0] +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      for (int entry = 0; entry < 16; entry++) begin
        state[entry] <= FREE;
      end
    end else begin
      if (close) begin
        state[open_entry] <= REQUESTED;
      end
      if (beat & rbeat_last) begin
        state[beat_entry] <= FREE;
      end
      if (opens) begin
        state[free_entry] <= OPEN;
      end
      if (opens) begin
        open_valid <= 1'b1;
      end else if (close) begin
        open_valid <= 1'b0;
      end
    end
  end

  // A free entry's fields and the open entry's next way are written in every compare
  // cycle, whether or not it allocates, so that the late decision only drives the
  // state, the count and the open burst's registers.
  always_ff @(posedge clk) begin
    if (beat) begin
      landed[beat_entry] <= {1'b0, rbeat_index[1:0]} + 3'd1;
    end
    if (deciding && any_free) begin
      first_set[free_entry] <= query_set;
      landed[free_entry] <= 3'd0;
      ways[free_entry][1:0] <= alloc_way;
      slot[free_entry] <= query_slot;
    end
    if (deciding) begin
      if (open_valid && count[open_entry] != 3'd4) begin
        for (int index = 0; index < 4; index++) begin
          if (count[open_entry][1:0] == 2'(index)) begin
            ways[open_entry][2 * index +: 2] <= alloc_way;
          end
        end
      end
    end
    if (alloc) begin
      count[join_open ? open_entry : free_entry] <= join_open ? count[open_entry] + 3'd1 : 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      open_slot <= query_slot;
      open_chroma <= query_chroma;
      open_row <= query_row;
      open_next_line <= query_line + 10'd1;
      if (join_open) begin
        open_last_beat <= open_last_beat + 8'd1;
      end else begin
        open_entry <= free_entry;
        open_addr <= query_addr;
        open_last_beat <= query_addr[7:0];
      end
    end
  end

  always_comb begin
    slot_filling = 1'b0;
    busy = open_valid | request_valid;
    for (int entry = 0; entry < 16; entry++) begin
      if (state[entry] != FREE) begin
        busy = 1'b1;
        if (inval_all || slot[entry] == inval_slot) begin
          slot_filling = 1'b1;
        end
      end
    end
  end

endmodule
