`timescale 1ns / 1ps

module elr_fabric_port_tb;

  logic clk = 1'b0;
  logic rst;
  logic rst_all;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic [31:0]  m_axi_araddr;
  logic [4:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [4:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         req_valid [2];
  logic         req_ready [2];
  logic [31:0]  req_addr [2];
  logic [3:0]   req_len [2];
  logic [3:0]   req_entry [2];
  logic         rbeat_valid;
  logic         rbeat_client;
  logic [3:0]   rbeat_entry;
  logic [3:0]   rbeat_index;
  logic         rbeat_last;
  logic [127:0] rbeat_data;
  logic [3:0]   cfg_axi_cache;
  logic [2:0]   cfg_axi_prot;
  logic         read_error_event;

  elr_fabric_port dut (
    .clk              (clk),
    .rst              (rst),
    .rst_all          (rst_all),
    .rst_early        (rst_all),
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
    .base_req_valid   (req_valid[0]),
    .base_req_ready   (req_ready[0]),
    .base_req_addr    (req_addr[0]),
    .base_req_len     (req_len[0]),
    .base_req_entry   (req_entry[0]),
    .fill_req_valid   (req_valid[1]),
    .fill_req_ready   (req_ready[1]),
    .fill_req_addr    (req_addr[1]),
    .fill_req_len     (req_len[1]),
    .fill_req_entry   (req_entry[1]),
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

  int errors = 0;
  int cycle = 0;
  int breakage = 0;

  function automatic logic [127:0] beat_pattern(logic [31:0] address);
    return {address ^ 32'h5a5a_0f0f, ~address, address * 32'd2654435761, address};
  endfunction

  // clients: an entry is busy from its handshake to its last beat
  logic        entry_busy [2][16];
  logic [31:0] entry_addr [2][16];
  logic [3:0]  entry_len [2][16];
  logic [3:0]  entry_cache [2][16];
  logic [2:0]  entry_prot [2][16];
  logic [3:0]  entry_next [2][16];
  logic        entry_issued [2][16];
  int          request_rate [2];
  int          accepted [2];
  int          delivered = 0;
  int          fill_run = 0;
  int          fill_run_worst = 0;

  // slave: bursts in flight, by AXI ID
  logic        slave_busy [32];
  logic [31:0] slave_addr [32];
  logic [3:0]  slave_len [32];
  logic [3:0]  slave_beat [32];
  int          arready_rate;
  int          rvalid_rate;
  int          error_rate;
  int          issued_count = 0;
  int          beats_sent = 0;

  // presented AR, to check it is neither withdrawn nor changed
  logic        ar_waiting = 1'b0;
  logic [54:0] ar_payload;

  logic [3:0]  error_history = 4'd0;
  logic        m_axi_rready_taken = 1'b0;
  int          max_len = 15;
  int          reset_cycles = 0;
  int          orphans_issued = 0;
  logic        req_taken [2] = '{1'b0, 1'b0};

  task automatic clear_clients();
    fill_run = 0;
    for (int client = 0; client < 2; client++) begin
      for (int entry = 0; entry < 16; entry++) begin
        entry_busy[client][entry] = 1'b0;
        entry_next[client][entry] = 4'd0;
        entry_issued[client][entry] = 1'b0;
      end
      req_valid[client] = 1'b0;
      req_taken[client] = 1'b0;
    end
  endtask

  task automatic new_request(int client);
    int entry;
    int start;
    logic [31:0] address;
    logic [3:0] length;
    start = $urandom_range(0, 15);
    for (int step = 0; step < 16; step++) begin
      entry = (start + step) % 16;
      if (!entry_busy[client][entry]) begin
        length = 4'($urandom_range(0, max_len));
        address = {$urandom_range(0, 32'h0fff_ffff), 4'd0};
        // stay inside one 4 KB page
        if (32'(address[11:4]) + 32'(length) > 255) begin
          address[11:4] = 8'(255 - 32'(length));
        end
        req_valid[client] = 1'b1;
        req_entry[client] = 4'(entry);
        req_addr[client] = address;
        req_len[client] = length;
        return;
      end
    end
  endtask

  task automatic present_beat();
    int start;
    int id;
    start = $urandom_range(0, 31);
    for (int step = 0; step < 32; step++) begin
      id = (start + step) % 32;
      if (slave_busy[id]) begin
        m_axi_rvalid = 1'b1;
        m_axi_rid = 5'(id);
        m_axi_rdata = beat_pattern(slave_addr[id] + 32'(slave_beat[id]) * 32'd16);
        m_axi_rlast = slave_beat[id] == slave_len[id];
        m_axi_rresp = ($urandom_range(0, 99) < error_rate) ? 2'b10 : 2'b00;
        if (breakage == 1 && beats_sent == 40) begin
          m_axi_rdata[0] = ~m_axi_rdata[0];
        end
        return;
      end
    end
  endtask

  // Inputs change on the falling edge. After they settle, the handshakes that
  // the next rising edge will make are recorded, so the bench never races the DUT.
  always @(negedge clk) begin
    logic r_taken;
    cycle++;
    for (int client = 0; client < 2; client++) begin
      if (req_taken[client]) begin
        req_valid[client] = 1'b0;
        req_taken[client] = 1'b0;
      end
    end
    if (!rst) begin
      for (int client = 0; client < 2; client++) begin
        if (!req_valid[client] && $urandom_range(0, 99) < request_rate[client]) begin
          new_request(client);
        end
      end
    end
    if ($urandom_range(0, 99) < 20) begin
      cfg_axi_cache = 4'($urandom);
      cfg_axi_prot = 3'($urandom);
    end
    m_axi_arready = rst_all ? 1'b0 : ($urandom_range(0, 99) < arready_rate);
    if (!m_axi_rvalid || m_axi_rready_taken) begin
      m_axi_rvalid = 1'b0;
      if ($urandom_range(0, 99) < rvalid_rate) begin
        present_beat();
      end
    end
    #0.1;
    check_cycle();
    reset_cycles = rst ? reset_cycles + 1 : 0;
  end

  task automatic check_cycle();
    // AR stability
    if (ar_waiting) begin
      if (!m_axi_arvalid) begin
        $display("ERROR cycle %0d: AR withdrawn", cycle);
        errors++;
      end else if ({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arcache, m_axi_arprot} != ar_payload) begin
        $display("ERROR cycle %0d: AR changed while waiting", cycle);
        errors++;
      end
    end
    ar_waiting = m_axi_arvalid & ~m_axi_arready;
    ar_payload = {m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arcache, m_axi_arprot};

    // AR handshake
    if (m_axi_arvalid && m_axi_arready) begin
      int id;
      int client;
      int entry;
      id = int'(m_axi_arid);
      client = id / 16;
      entry = id % 16;
      issued_count++;
      if (slave_busy[id]) begin
        $display("ERROR cycle %0d: ID %0d issued while outstanding", cycle, id);
        errors++;
      end
      if (m_axi_araddr[3:0] != 4'd0 || m_axi_arlen[7:4] != 4'd0
          || {1'b0, m_axi_araddr[11:4]} + {5'd0, m_axi_arlen[3:0]} > 9'd255) begin
        $display("ERROR cycle %0d: AR address or length illegal", cycle);
        errors++;
      end
      // a request queued before a core reset is checked against the slave only
      if (entry_busy[client][entry] && !entry_issued[client][entry]) begin
        if (m_axi_araddr != entry_addr[client][entry] || m_axi_arlen[3:0] != entry_len[client][entry]
            || m_axi_arcache != entry_cache[client][entry] || m_axi_arprot != entry_prot[client][entry]) begin
          $display("ERROR cycle %0d: AR of client %0d entry %0d differs from its request", cycle, client, entry);
          errors++;
        end
        entry_issued[client][entry] = 1'b1;
      end else begin
        orphans_issued++;
      end
      slave_busy[id] = 1'b1;
      slave_addr[id] = m_axi_araddr;
      slave_len[id] = m_axi_arlen[3:0];
      slave_beat[id] = 4'd0;
    end

    // R handshake; an error beat raises the event two and three cycles later
    if (!rst_all && read_error_event != (error_history[1] | error_history[2])) begin
      $display("ERROR cycle %0d: read_error_event %0b", cycle, read_error_event);
      errors++;
    end
    error_history = {error_history[2:0], 1'b0};
    m_axi_rready_taken = m_axi_rvalid & m_axi_rready;
    if (m_axi_rready_taken) begin
      int id;
      id = int'(m_axi_rid);
      beats_sent++;
      error_history[0] = m_axi_rresp != 2'b00;
      if (m_axi_rlast) begin
        slave_busy[id] = 1'b0;
      end else begin
        slave_beat[id] = slave_beat[id] + 4'd1;
      end
    end

    // client handshakes
    if ((req_valid[0] && req_ready[0]) || (req_valid[1] && req_ready[1])) begin
      if (rst) begin
        $display("ERROR cycle %0d: request taken during reset", cycle);
        errors++;
      end
    end
    if (req_valid[0] && req_ready[0] && req_valid[1] && req_ready[1]) begin
      $display("ERROR cycle %0d: two requests taken at once", cycle);
      errors++;
    end
    if (req_valid[1] && req_ready[1] && req_valid[0] && !entry_busy_port(0, req_entry[0])) begin
      fill_run++;
      if (fill_run > fill_run_worst) begin
        fill_run_worst = fill_run;
      end
    end else if (req_valid[0] && req_ready[0]) begin
      fill_run = 0;
    end
    for (int client = 0; client < 2; client++) begin
      if (req_valid[client] && req_ready[client]) begin
        int entry;
        entry = int'(req_entry[client]);
        entry_busy[client][entry] = 1'b1;
        entry_issued[client][entry] = 1'b0;
        entry_addr[client][entry] = req_addr[client];
        entry_len[client][entry] = req_len[client];
        entry_cache[client][entry] = cfg_axi_cache;
        entry_prot[client][entry] = cfg_axi_prot;
        entry_next[client][entry] = 4'd0;
        accepted[client]++;
        req_taken[client] = 1'b1;
      end
    end

    // delivered beats
    if (rbeat_valid) begin
      int client;
      int entry;
      logic [31:0] address;
      client = int'(rbeat_client);
      entry = int'(rbeat_entry);
      address = entry_addr[client][entry] + 32'(entry_next[client][entry]) * 32'd16;
      delivered++;
      // a beat in the first cycle of a reset meets a consumer that is being reset
      if (rst && reset_cycles == 0) begin
      end else if (rst) begin
        $display("ERROR cycle %0d: beat delivered during reset", cycle);
        errors++;
      end else if (!entry_busy[client][entry] || !entry_issued[client][entry]) begin
        $display("ERROR cycle %0d: beat for idle client %0d entry %0d", cycle, client, entry);
        errors++;
      end else if (rbeat_index != entry_next[client][entry] || rbeat_data != beat_pattern(address)
                   || rbeat_last != (rbeat_index == entry_len[client][entry])) begin
        $display("ERROR cycle %0d: beat of client %0d entry %0d wrong (index %0d)", cycle, client, entry, rbeat_index);
        errors++;
      end else if (rbeat_last) begin
        entry_busy[client][entry] = 1'b0;
      end else begin
        entry_next[client][entry] = entry_next[client][entry] + 4'd1;
      end
    end
  endtask

  // the client's own view of an entry it could ask for
  function automatic logic entry_busy_port(int client, logic [3:0] entry);
    return dut.id_busy[{client[0], entry}];
  endfunction

  task automatic run_phase(string name, int cycles, int base_rate, int fill_rate, int ready_rate, int beat_rate, int error_percent);
    int start_issued;
    int start_beats;
    request_rate[0] = base_rate;
    request_rate[1] = fill_rate;
    arready_rate = ready_rate;
    rvalid_rate = beat_rate;
    error_rate = error_percent;
    start_issued = issued_count;
    start_beats = beats_sent;
    repeat (cycles) @(posedge clk);
    $display("phase %s: %0d AR and %0d beats in %0d cycles", name, issued_count - start_issued, beats_sent - start_beats, cycles);
  endtask

  task automatic drain();
    request_rate[0] = 0;
    request_rate[1] = 0;
    arready_rate = 100;
    rvalid_rate = 100;
    repeat (400) @(posedge clk);
  endtask

  initial begin
    int ar_before;
    int beats_before;
    if ($test$plusargs("break")) begin
      breakage = 1;
    end
    for (int id = 0; id < 32; id++) begin
      slave_busy[id] = 1'b0;
    end
    clear_clients();
    m_axi_rvalid = 1'b0;
    m_axi_arready = 1'b0;
    cfg_axi_cache = 4'd2;
    cfg_axi_prot = 3'd0;
    request_rate[0] = 0;
    request_rate[1] = 0;
    rst = 1'b1;
    rst_all = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    rst_all = 1'b0;

    run_phase("random", 3000, 30, 60, 60, 60, 5);
    drain();

    // sustained rate with every handshake open
    ar_before = issued_count;
    max_len = 0;
    run_phase("flat", 1000, 100, 100, 100, 100, 0);
    max_len = 15;
    if (issued_count - ar_before < 990) begin
      $display("ERROR: %0d AR in 1000 cycles with arready high", issued_count - ar_before);
      errors++;
    end
    drain();
    beats_before = delivered;
    request_rate[1] = 100;
    arready_rate = 100;
    rvalid_rate = 100;
    repeat (100) @(posedge clk);
    request_rate[1] = 0;
    repeat (400) @(posedge clk);

    // core reset in mid-traffic: presented AR completes, old beats are dropped
    for (int round = 0; round < 6; round++) begin
      run_phase("before reset", 300, 50, 70, 40, 50, 3);
      // arready held low, so that requests wait in the queue when the reset comes
      run_phase("arready held", 40, 100, 100, 0, 50, 3);
      // the reset changes just after a rising edge, as from the reset tree's flop
      @(posedge clk);
      #0.05;
      rst = 1'b1;
      clear_clients();
      repeat ($urandom_range(1, 12)) @(posedge clk);
      #0.05;
      rst = 1'b0;
    end
    run_phase("after reset", 2000, 50, 70, 50, 60, 3);
    drain();

    for (int client = 0; client < 2; client++) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (entry_busy[client][entry]) begin
          $display("ERROR: client %0d entry %0d never completed", client, entry);
          errors++;
        end
      end
    end
    if (fill_run_worst > 3) begin
      $display("ERROR: base fetch waited behind %0d fills", fill_run_worst);
      errors++;
    end
    $display("accepted base %0d fill %0d, delivered %0d beats, longest fill run %0d", accepted[0], accepted[1], delivered, fill_run_worst);
    $display("%0d beats dropped, %0d requests issued after the reset that queued them", beats_sent - delivered, orphans_issued);
    if (beats_sent - delivered < 50 || orphans_issued < 1) begin
      $display("ERROR: the core resets did not leave reads behind");
      errors++;
    end
    if (accepted[0] < 100 || accepted[1] < 100) begin
      $display("ERROR: too few requests");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS elr_fabric_port_tb");
    end else begin
      $display("FAIL elr_fabric_port_tb: %0d errors", errors);
      $error("elr_fabric_port_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL elr_fabric_port_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
