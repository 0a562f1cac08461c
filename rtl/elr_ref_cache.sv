module elr_ref_cache #(
  parameter int REFS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         look_valid,
  output logic         look_ready,
  input  logic [3:0]   look_slot,
  input  logic         look_chroma,
  input  logic [12:0]  look_row,
  input  logic [9:0]   look_line,
  input  logic [27:0]  look_addr,

  // eight 10-bit samples of each looked-up line, in lookup order
  output logic         line_valid,
  input  logic         line_ready,
  output logic [79:0]  line_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [31:0]  fill_req_addr,
  output logic [3:0]   fill_req_len,
  output logic [3:0]   fill_req_entry,

  input  logic         rbeat_valid,
  input  logic         rbeat_client,
  input  logic [3:0]   rbeat_entry,
  input  logic [3:0]   rbeat_index,
  input  logic         rbeat_last,
  input  logic [127:0] rbeat_data,

  input  logic         inval_seq,
  input  logic [3:0]   inval_slot,
  input  logic         inval_all,
  output logic         inval_done_seq,
  output logic         sweep_busy,
  output logic         busy
);

  // A tag is valid, slot, plane and the line coordinates that the set leaves out.
  // The set is the low four bits of the row and of the line.
  function automatic logic [20:0] tag_of(logic [3:0] slot, logic chroma, logic [12:4] row, logic [9:4] line);
    return {1'b1, slot, chroma, row, line};
  endfunction

  // lookups accepted and not yet decided
  logic [27:0] lookups [4];
  logic [27:0] lookup_addr [4];
  logic [2:0]  lookup_head;
  logic [2:0]  lookup_issue;
  logic [2:0]  lookup_tail;
  logic [2:0]  undecided;
  localparam int REF_BITS = $clog2(REFS);

  logic [REF_BITS:0] ref_count;
  logic        lookups_open;
  logic        accept;

  // Every accepted lookup holds a place in the reference queue until its line is read.
  // The count of places taken is kept apart, so that look_ready comes from flops. A place
  // is given back a cycle after its read, which keeps the count off the read decision.
  logic [REF_BITS:0] places_taken;
  logic [REF_BITS:0] places_next;
  logic              place_free;
  logic              lookup_room;
  logic              read;
  logic              reading [2];
  logic              enqueue;

  assign undecided = lookup_tail - lookup_head;
  assign look_ready = lookups_open & place_free & lookup_room;
  assign accept = look_valid & look_ready;
  assign places_next = places_taken + (REF_BITS + 1)'(accept) - (REF_BITS + 1)'(reading[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      places_taken <= '0;
      place_free <= 1'b1;
      lookup_room <= 1'b1;
    end else begin
      places_taken <= places_next;
      place_free <= places_next < (REF_BITS + 1)'(REFS);
      lookup_room <= (lookup_tail + 3'(accept)) - (lookup_head + 3'(enqueue)) != 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookups[lookup_tail[1:0]] <= {look_slot, look_chroma, look_row, look_line};
      lookup_addr[lookup_tail[1:0]] <= look_addr;
    end
  end

  logic [27:0] head_addr;
  logic [3:0]  issue_slot;
  logic        issue_chroma;
  logic [12:0] issue_row;
  logic [9:0]  issue_line;

  assign head_addr = lookup_addr[lookup_head[1:0]];
  assign {issue_slot, issue_chroma, issue_row, issue_line} = lookups[lookup_issue[1:0]];

  // tag SRAM, whose inputs come straight from these flops
  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [127:0] tag_wdata;
  logic [127:0] tag_rdata;

  elr_sram_256x128 u_tags (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce),
    .we      (tag_we),
    .addr    (tag_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  // what the read in the tag SRAM's input flops is for, and in the next cycle what its output is for
  logic        read_lookup;
  logic [20:0] read_tag;
  logic        compare_lookup;
  logic [7:0]  compare_set;
  logic [20:0] compare_tag;

  // sweep after every core reset
  logic       sweeping;
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_set <= 8'd0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweeping;

  // invalidation pass after the slot's fills, over every tag word
  localparam logic [2:0] INVAL_IDLE = 3'd0;
  localparam logic [2:0] INVAL_DRAIN = 3'd1;
  localparam logic [2:0] INVAL_READ = 3'd2;
  localparam logic [2:0] INVAL_WAIT = 3'd3;
  localparam logic [2:0] INVAL_WRITE = 3'd4;

  logic [2:0] inval_state;
  logic [7:0] inval_set;
  logic       slot_filling;
  logic       pipeline_empty;

  assign lookups_open = ~sweeping & (inval_state == INVAL_IDLE) & (inval_seq == inval_done_seq);

  always_ff @(posedge clk) begin
    if (rst) begin
      inval_state <= INVAL_IDLE;
      inval_done_seq <= inval_seq;
    end else begin
      case (inval_state)
        INVAL_IDLE: begin
          if (!sweeping && inval_seq != inval_done_seq) begin
            inval_state <= INVAL_DRAIN;
          end
        end
        INVAL_DRAIN: begin
          inval_set <= 8'd0;
          if (pipeline_empty && !slot_filling) begin
            inval_state <= INVAL_READ;
          end
        end
        INVAL_READ: begin
          inval_state <= INVAL_WAIT;
        end
        INVAL_WAIT: begin
          inval_state <= INVAL_WRITE;
        end
        default: begin
          inval_set <= inval_set + 8'd1;
          if (inval_set == 8'd255) begin
            inval_state <= INVAL_IDLE;
            inval_done_seq <= inval_seq;
          end else begin
            inval_state <= INVAL_READ;
          end
        end
      endcase
    end
  end

  // compare cycle of the tag SRAM's output against the oldest lookup
  logic [3:0]  hit_ways;
  logic [3:0]  valid_ways;
  logic [3:0]  read_pending_ways;
  logic [3:0]  read_used_ways;
  logic [3:0]  read_used_ways_held;
  logic [3:0]  pending_ways;
  logic [3:0]  used_ways;
  logic        last_valid;
  logic [7:0]  last_set;
  logic [1:0]  last_way;
  logic        join_open;
  logic        entry_free;
  logic        stale;
  logic        hit;
  logic [1:0]  hit_way;
  logic [3:0]  free_ways;
  logic        victim_found;
  logic [1:0]  victim;
  logic [1:0]  victim_start;
  logic        allocate;
  logic        repeat_lookup;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      valid_ways[way] = tag_rdata[32 * way + 20];
      hit_ways[way] = tag_rdata[32 * way +: 21] == compare_tag;
    end
  end

  // a write to this set still in the SRAM's input flops lands after this read
  assign stale = tag_we & (tag_addr == compare_set);
  assign hit = |hit_ways;

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (hit_ways[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // A pending or in-use line is never evicted, and an empty way goes first. Both masks are
  // formed in the read cycle, and the line decided at its end is added here.
  assign used_ways = read_used_ways_held
                     | ((last_valid & (last_set == compare_set)) ? 4'(1 << last_way) : 4'd0);
  assign free_ways = ~(pending_ways | used_ways);

  always_comb begin
    victim_found = 1'b0;
    victim = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (free_ways[2'(victim_start + 2'(step))]) begin
        victim_found = 1'b1;
        victim = 2'(victim_start + 2'(step));
      end
    end
    for (int way = 3; way >= 0; way--) begin
      if (free_ways[way] && !valid_ways[way]) begin
        victim = 2'(way);
      end
    end
  end

  assign allocate = compare_lookup & ~stale & ~hit & victim_found & (join_open | entry_free);
  assign enqueue = compare_lookup & ~stale & (hit | allocate);
  assign repeat_lookup = compare_lookup & ~enqueue;

  // Each set keeps its own round-robin position in spare bits of way 0's tag, written with
  // every allocation. A position shared by all sets often evicted the line just filled.
  assign victim_start = tag_rdata[22:21];

  // the invalidation pass clears the slot's ways, or every way; a pass over every slot writes each set
  logic [127:0] cleared_word;
  logic         clears;

  always_comb begin
    cleared_word = tag_rdata;
    clears = inval_all;
    for (int way = 0; way < 4; way++) begin
      if (tag_rdata[32 * way + 20] && (inval_all || tag_rdata[32 * way + 16 +: 4] == inval_slot)) begin
        cleared_word[32 * way + 20] = 1'b0;
        clears = 1'b1;
      end
    end
  end

  logic [127:0] allocated_word;

  always_comb begin
    allocated_word = tag_rdata;
    for (int way = 0; way < 4; way++) begin
      if (victim == 2'(way)) begin
        allocated_word[32 * way +: 32] = {11'd0, compare_tag};
      end
    end
    allocated_word[22:21] = victim + 2'd1;
  end

  // tag SRAM input flops, by priority
  logic issue;

  // lookups already taken are still decided while an invalidation waits to start
  assign issue = ~sweeping & ((inval_state == INVAL_IDLE) | (inval_state == INVAL_DRAIN))
                 & ~allocate & ~repeat_lookup & (lookup_issue != lookup_tail);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
    end else begin
      tag_ce <= sweeping | allocate | repeat_lookup | issue | (inval_state == INVAL_READ)
                | ((inval_state == INVAL_WRITE) & clears);
      tag_we <= sweeping | allocate | ((inval_state == INVAL_WRITE) & clears);
    end
  end

  // the write word is loaded in every cycle, and only tag_we waits for the decision
  always_ff @(posedge clk) begin
    if (sweeping) begin
      tag_wdata <= 128'd0;
    end else if (inval_state == INVAL_WRITE) begin
      tag_wdata <= cleared_word;
    end else begin
      tag_wdata <= allocated_word;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      tag_addr <= sweep_set;
    end else if (inval_state == INVAL_WRITE || inval_state == INVAL_READ) begin
      tag_addr <= inval_set;
    end else if (allocate || repeat_lookup) begin
      tag_addr <= compare_set;
      read_tag <= compare_tag;
    end else begin
      tag_addr <= {issue_row[3:0], issue_line[3:0]};
      read_tag <= tag_of(issue_slot, issue_chroma, issue_row[12:4], issue_line[9:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_lookup <= 1'b0;
      compare_lookup <= 1'b0;
    end else begin
      read_lookup <= ~sweeping & ~allocate & (repeat_lookup | issue);
      // a repeat squashes the lookup behind it, which is issued again in order
      compare_lookup <= read_lookup & ~repeat_lookup;
    end
  end

  always_ff @(posedge clk) begin
    compare_set <= tag_addr;
    compare_tag <= read_tag;
    read_used_ways_held <= read_used_ways;
    pending_ways <= read_pending_ways;
    last_set <= compare_set;
    last_way <= hit ? hit_way : victim;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_head <= 3'd0;
      lookup_issue <= 3'd0;
      lookup_tail <= 3'd0;
    end else begin
      if (accept) begin
        lookup_tail <= lookup_tail + 3'd1;
      end
      if (enqueue) begin
        lookup_head <= lookup_head + 3'd1;
      end
      if (repeat_lookup) begin
        lookup_issue <= lookup_head + 3'd1;
      end else if (issue) begin
        lookup_issue <= lookup_issue + 3'd1;
      end
    end
  end

  // miss table and fills
  logic       head_pending;
  logic [7:0] head_set;
  logic [1:0] head_way;
  logic       land_valid;
  logic [7:0] land_set;
  logic [1:0] land_way;
  logic       miss_busy;

  elr_miss_sched u_miss (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pending_set    (tag_addr),
    .pending_ways   (read_pending_ways),
    .query_set      (compare_set),
    .query_slot     (compare_tag[19:16]),
    .query_chroma   (compare_tag[15]),
    .query_row      ({compare_tag[14:6], compare_set[7:4]}),
    .query_line     ({compare_tag[5:0], compare_set[3:0]}),
    .query_addr     (head_addr),
    .join_open      (join_open),
    .entry_free     (entry_free),
    .deciding       (compare_lookup & ~stale),
    .arriving       (read_lookup | (compare_lookup & stale) | (lookup_issue != lookup_tail)),
    .alloc          (allocate),
    .alloc_way      (victim),
    .head_set       (head_set),
    .head_way       (head_way),
    .head_pending   (head_pending),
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
    .land_valid     (land_valid),
    .land_set       (land_set),
    .land_way       (land_way),
    .inval_slot     (inval_slot),
    .inval_all      (inval_all),
    .slot_filling   (slot_filling),
    .busy           (miss_busy)
  );

  // decided lookups in order, each with its set and way
  logic [9:0]          ref_line [REFS];
  logic [REFS-1:0]     ref_live;
  logic [REF_BITS-1:0] ref_head;
  logic [REF_BITS-1:0] ref_tail;
  logic                ref_ready;
  logic [7:0]          new_set;
  logic [1:0]          new_way;

  assign new_set = compare_set;
  assign new_way = hit ? hit_way : victim;

  always_comb begin
    read_used_ways = 4'd0;
    for (int index = 0; index < REFS; index++) begin
      if (ref_live[index] && ref_line[index][9:2] == tag_addr) begin
        read_used_ways[ref_line[index][1:0]] = 1'b1;
      end
    end
  end

  // the place past the tail is written in every compare cycle and counts only once the tail moves
  for (genvar place = 0; place < REFS; place++) begin : g_ref
    logic       place_clk;
    logic [9:0] held;

    elr_clock_gate u_gate (
      .clk         (clk),
      .enable      (compare_lookup & (ref_tail == REF_BITS'(place))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held <= {new_set, new_way};
    end

    assign ref_line[place] = held;
  end

  // each place has a live bit, which the in-use check reads instead of the pointers' distance
  function automatic logic [REF_BITS-1:0] following(input logic [REF_BITS-1:0] index);
    return (index == REF_BITS'(REFS - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_head <= '0;
      ref_tail <= '0;
      ref_count <= '0;
      ref_live <= '0;
    end else begin
      if (enqueue) begin
        ref_tail <= following(ref_tail);
        ref_live[ref_tail] <= 1'b1;
      end
      if (read) begin
        ref_head <= following(ref_head);
        ref_live[ref_head] <= 1'b0;
      end
      ref_count <= ref_count + (REF_BITS + 1)'(enqueue) - (REF_BITS + 1)'(read);
    end
  end

  // The oldest reference is held in its own register, loaded with the next one as it is
  // read, or straight from the compare cycle when it becomes the only one, so that its
  // data read is decided from flops.
  logic                head_valid;
  logic [REF_BITS-1:0] second;

  assign second = following(ref_head);
  assign ref_ready = head_valid & ~head_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (ref_count - (REF_BITS + 1)'(read) != '0) | enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (read ? (ref_count == (REF_BITS + 1)'(1)) : (ref_count == '0)) begin
      head_set <= new_set;
      head_way <= new_way;
    end else if (read) begin
      {head_set, head_way} <= ref_line[second];
    end
  end

  // data SRAMs, one a way, with fills ahead of reads
  logic [3:0]   data_ce;
  logic [3:0]   data_we;
  logic [7:0]   data_addr [4];
  logic [127:0] fill_data;
  logic [127:0] data_rdata [4];
  logic [1:0]   reading_way [2];
  logic [1:0]   held;
  logic         line_take;

  assign line_take = line_valid & line_ready;

  // three places for lines in the output queue and the two read stages ahead of it
  assign read = ref_ready & ~(land_valid & (land_way == head_way))
                & (3'(held) + 3'(reading[0]) + 3'(reading[1]) - 3'(line_take) < 3'd3);

  for (genvar way = 0; way < 4; way++) begin : g_data
    elr_sram_256x128 u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (data_ce[way]),
      .we      (data_we[way]),
      .addr    (data_addr[way]),
      .wdata   (fill_data),
      .rdata   (data_rdata[way])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        data_ce[way] <= 1'b0;
        data_we[way] <= 1'b0;
      end else begin
        data_ce[way] <= (land_valid & (land_way == 2'(way))) | (read & (head_way == 2'(way)));
        data_we[way] <= land_valid & (land_way == 2'(way));
      end
    end

    always_ff @(posedge clk) begin
      data_addr[way] <= (land_valid & (land_way == 2'(way))) ? land_set : head_set;
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid) begin
      fill_data <= rbeat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading[0] <= 1'b0;
      reading[1] <= 1'b0;
    end else begin
      reading[0] <= read;
      reading[1] <= reading[0];
    end
  end

  always_ff @(posedge clk) begin
    reading_way[0] <= head_way;
    reading_way[1] <= reading_way[0];
  end

  // bits 15:10 of each 16-bit word carry nothing
  logic [79:0] read_samples;

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      read_samples[10 * sample +: 10] = data_rdata[reading_way[1]][16 * sample +: 10];
    end
  end

  logic [1:0] line_count;

  // the read credits keep room in the queue
  /* verilator lint_off PINCONNECTEMPTY */
  elr_tp_fifo #(
    .WIDTH (80),
    .DEPTH (3)
  ) u_lines (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (reading[1]),
    .push_ready (),
    .push_data  (read_samples),
    .pop_valid  (line_valid),
    .pop_ready  (line_ready),
    .pop_data   (line_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= 2'd0;
    end else begin
      line_count <= line_count + 2'(reading[1]) - 2'(line_take);
    end
  end

  assign held = line_count;

  assign pipeline_empty = (undecided == 3'd0) & ~read_lookup & ~compare_lookup & ~tag_we;
  assign busy = (undecided != 3'd0) | (ref_count != '0) | line_valid | reading[0] | reading[1]
                | miss_busy | sweeping | (inval_state != INVAL_IDLE);

endmodule
