module elr_tb_fabric (
  input  logic         clk,
  input  logic         power_on,
  input  logic         hold_arready,
  input  logic         hold_rvalid,
  input  int           keep_id,
  input  logic         defer_reads,
  input  int           defer_cycles,
  input  int           errors_wanted,
  input  logic         reset_planes_ok,
  input  logic [6:0]   attr,
  input  logic [6:0]   attr_before,
  input  logic         attr_before_ok,
  input  logic         keep_reads,
  input  logic         old_picture,
  input  logic [63:0]  old_luma,
  input  logic [63:0]  old_chroma,

  input  logic [31:0]  m_axi_araddr,
  input  logic [4:0]   m_axi_arid,
  input  logic [7:0]   m_axi_arlen,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [127:0] m_axi_rdata,
  output logic [4:0]   m_axi_rid,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,

  output int           outstanding,
  output int           reads,
  output int           beats,
  output int           errors_sent,
  output int           faults,
  output int           most_outstanding,
  output longint       last_activity
);

  localparam logic [31:0] WindowBase = 32'h1000_0000;
  localparam int WindowWords = 1048576;
  localparam int MaxPlanes = 256;
  localparam logic [127:0] OldPattern = {8{16'h0155}};

  logic [127:0] memory [0:WindowWords-1];
  logic [63:0]  planes [0:MaxPlanes-1];
  logic [31:0]  counts [0:4];
  int           plane_count;

  // pictures that the reset values of the registers describe
  logic [31:0]  reset_first [0:35];
  logic [31:0]  reset_last [0:35];

  string        case_name;
  int           stall;
  int           seed;

  // stall settings by level
  int           ar_stall_pct;
  int           r_gap_pct;
  int           latency_min;
  int           latency_span;
  int           beat_gap_max;

  // one burst at most per ID, as the ID rule demands
  logic         active [0:31];
  logic [31:0]  burst_addr [0:31];
  int           burst_left [0:31];
  int           burst_beat [0:31];
  longint       burst_due [0:31];

  logic [31:0]  random_state;
  longint       cycle;
  logic         watching;
  logic         power_on_before;
  logic         last_pending;
  logic [54:0]  last_payload;
  int           current_id;
  int           error_kind;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("stall=%d", stall))
      stall = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    case (stall)
      0: begin
        ar_stall_pct = 0;
        r_gap_pct = 0;
        latency_min = 16;
        latency_span = 33;
        beat_gap_max = 0;
      end
      1: begin
        ar_stall_pct = 25;
        r_gap_pct = 15;
        latency_min = 8;
        latency_span = 73;
        beat_gap_max = 2;
      end
      default: begin
        ar_stall_pct = 60;
        r_gap_pct = 45;
        latency_min = 1;
        latency_span = 160;
        beat_gap_max = 6;
      end
    endcase

    random_state = (32'(seed) * 32'h2545_F491) ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;

    for (int i = 0; i < 32; i++) begin
      active[i] = 0;
      burst_addr[i] = '0;
      burst_left[i] = 0;
      burst_beat[i] = 0;
      burst_due[i] = 0;
    end
    reads = 0;
    beats = 0;
    errors_sent = 0;
    faults = 0;
    most_outstanding = 0;
    last_activity = 0;
    cycle = 0;
    watching = 0;
    power_on_before = 0;
    last_pending = 0;
    last_payload = '0;
    current_id = 0;
    error_kind = 0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 0;

    // words that the case does not write read as 0
    for (int i = 0; i < WindowWords; i++)
      memory[i] = '0;
    $readmemh({"tests/cases/", case_name, "/counts.hex"}, counts);
    $readmemh({"tests/cases/", case_name, "/mem.hex"}, memory);
    $readmemh({"tests/cases/", case_name, "/planes.hex"}, planes);
    plane_count = counts[4];

    for (int s = 0; s < 16; s++) begin
      reset_first[2 * s] = 32'h1000_0000 + 32'h0200_0000 * s;
      reset_last[2 * s] = reset_first[2 * s] + 7680 * 2160 - 1;
      reset_first[2 * s + 1] = 32'h1100_0000 + 32'h0200_0000 * s;
      reset_last[2 * s + 1] = reset_first[2 * s + 1] + 7680 * 1080 - 1;
    end
    for (int b = 0; b < 2; b++) begin
      reset_first[32 + 2 * b] = 32'h0800_0000 + 32'h0080_0000 * b;
      reset_last[32 + 2 * b] = reset_first[32 + 2 * b] + 3840 * 1080 - 1;
      reset_first[33 + 2 * b] = 32'h0840_0000 + 32'h0080_0000 * b;
      reset_last[33 + 2 * b] = reset_first[33 + 2 * b] + 3840 * 540 - 1;
    end
  end

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic int draw(input int span);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(span));
  endfunction

  // the picture that a slot held before it was replaced
  function automatic bit in_old_picture(input logic [31:0] addr);
    return (addr >= old_luma[63:32] && addr <= old_luma[31:0]) || (addr >= old_chroma[63:32] && addr <= old_chroma[31:0]);
  endfunction

  function automatic bit inside_planes(input logic [31:0] first, input logic [31:0] last);
    for (int p = 0; p < plane_count; p++)
      if (first >= planes[p][63:32] && last <= planes[p][31:0])
        return 1;
    if (reset_planes_ok)
      for (int p = 0; p < 36; p++)
        if (first >= reset_first[p] && last <= reset_last[p])
          return 1;
    return 0;
  endfunction

  task automatic fault(input string text);
    if (faults < 20)
      $display("ERROR: fabric at %0t ps: %s", $time, text);
    faults++;
  endtask

  always @(posedge clk) begin
    logic [31:0] first;
    logic [31:0] last;
    logic [54:0] payload;
    int          pick;
    int          start;
    int          id;
    logic        beat_taken;
    logic        continue_ok;
    int          gap;
    int          beat;
    int          left;
    logic [31:0] word_addr;
    logic        first_edge;

    cycle <= cycle + 1;
    if (outstanding > most_outstanding)
      most_outstanding <= outstanding;
    payload = {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arcache, m_axi_arprot};

    // The fabric shares the power-on reset. It ignores AR only at that reset's edge 0, where the
    // block's flops still hold their power-up or earlier values, and keeps arready low while the
    // reset is asserted.
    first_edge = power_on && !power_on_before;
    power_on_before <= power_on;
    if (watching && !first_edge) begin
      if ($isunknown(m_axi_arvalid) || $isunknown(m_axi_rready))
        fault("m_axi_arvalid or m_axi_rready unknown");
      if (m_axi_arvalid && $isunknown(payload))
        fault("AR payload unknown while m_axi_arvalid is high");
      if (last_pending && !m_axi_arvalid)
        fault("AR withdrawn before m_axi_arready");
      if (last_pending && m_axi_arvalid && payload != last_payload)
        fault($sformatf("AR payload changed while stalled: %h to %h", last_payload, payload));
    end
    last_pending <= watching && !first_edge && m_axi_arvalid && !m_axi_arready;
    last_payload <= payload;

    if (watching && !first_edge && m_axi_arvalid && m_axi_arready) begin
      first = {m_axi_araddr[31:4], 4'h0};
      last = first + 32'(({24'h0, m_axi_arlen} + 1) * 16) - 1;
      if (active[m_axi_arid])
        fault($sformatf("ID %0d reused while its read is outstanding", m_axi_arid));
      if (m_axi_arlen > 8'd15)
        fault($sformatf("burst of %0d beats", m_axi_arlen + 1));
      if (first[31:12] != last[31:12])
        fault($sformatf("burst %h to %h crosses a 4 KB boundary", first, last));
      if (!inside_planes(first, last))
        fault($sformatf("read %h to %h lies outside every plane", first, last));
      if ({m_axi_arprot, m_axi_arcache} != attr && !(attr_before_ok && {m_axi_arprot, m_axi_arcache} == attr_before))
        fault($sformatf("ARCACHE %h and ARPROT %h differ from AXI_ATTR %h", m_axi_arcache, m_axi_arprot, attr));
      active[m_axi_arid] <= 1;
      burst_addr[m_axi_arid] <= first;
      burst_left[m_axi_arid] <= m_axi_arlen + 1;
      burst_beat[m_axi_arid] <= 0;
      burst_due[m_axi_arid] <= cycle + latency_min + draw(latency_span);
      reads <= reads + 1;
      last_activity <= cycle;
    end
    m_axi_arready <= !hold_arready && draw(100) >= ar_stall_pct && !power_on;
    if (power_on)
      watching <= 1;

    // data channel: out of order across IDs, in order within one
    beat_taken = m_axi_rvalid && m_axi_rready;
    if (beat_taken) begin
      gap = beat_gap_max > 0 ? draw(beat_gap_max + 1) : 0;
      beats <= beats + 1;
      last_activity <= cycle;
      burst_left[current_id] <= burst_left[current_id] - 1;
      burst_beat[current_id] <= burst_beat[current_id] + 1;
      burst_due[current_id] <= cycle + gap;
      if (burst_left[current_id] == 1)
        active[current_id] <= 0;
      continue_ok = burst_left[current_id] > 1 && gap == 0 && burst_due[current_id] <= cycle && current_id != keep_id;
    end else
      continue_ok = active[current_id] && burst_due[current_id] <= cycle && current_id != keep_id;

    if (!m_axi_rvalid || beat_taken) begin
      pick = -1;
      if (draw(100) >= r_gap_pct && !hold_rvalid) begin
        if (continue_ok && draw(4) != 0)
          pick = current_id;
        else begin
          start = draw(32);
          for (int k = 0; k < 32; k++) begin
            id = (start + k) % 32;
            if (pick < 0 && id != current_id && id != keep_id && active[id] && burst_due[id] <= cycle)
              pick = id;
          end
          if (pick < 0 && continue_ok)
            pick = current_id;
        end
      end

      if (pick >= 0) begin
        beat = pick == current_id && beat_taken ? burst_beat[pick] + 1 : burst_beat[pick];
        left = pick == current_id && beat_taken ? burst_left[pick] - 1 : burst_left[pick];
        word_addr = burst_addr[pick] + 32'(beat * 16);
        m_axi_rvalid <= 1;
        m_axi_rid <= 5'(pick);
        m_axi_rlast <= left == 1;
        if (word_addr >= WindowBase && word_addr - WindowBase < 32'(WindowWords * 16))
          m_axi_rdata <= memory[(word_addr - WindowBase) >> 4] ^ (old_picture && in_old_picture(word_addr) ? OldPattern : '0);
        else
          m_axi_rdata <= '0;
        if (errors_sent < errors_wanted) begin
          m_axi_rresp <= error_kind[0] ? 2'b11 : 2'b10;
          error_kind <= error_kind + 1;
          errors_sent <= errors_sent + 1;
        end else
          m_axi_rresp <= 2'b00;
        current_id <= pick;
      end else
        m_axi_rvalid <= 0;
    end

    // reads outstanding now get no beat for defer_cycles
    if (defer_reads)
      for (int i = 0; i < 32; i++)
        if (active[i])
          burst_due[i] <= cycle + defer_cycles;

    // a power-on reset of the SoC drops every read in flight
    if (power_on && !keep_reads) begin
      for (int i = 0; i < 32; i++)
        active[i] <= 0;
      m_axi_rvalid <= 0;
    end
  end

  always_comb begin
    outstanding = 0;
    for (int i = 0; i < 32; i++)
      outstanding += active[i] ? 1 : 0;
  end

endmodule
