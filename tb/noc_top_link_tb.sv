// Chiplet link testbench
`timescale 1ns/1ps

module noc_top_link_tb;

  `include "noc_top_harness.svh"

  // Tile x2_y0, whose chiplet is reset, and its link-down queue
  localparam int SINK_TILE = 2;
  localparam int SINK_DEPTH = 4;
  localparam int SHORT_RESETS = 8;

  // Requester, tag and address of a request, or of the response that answers it
  typedef logic [50:0] request_key;

  function automatic request_key key_of_request(logic [63:0] head);
    return {head[5:3], head[19:12], head[59:20]};
  endfunction

  function automatic request_key key_of_answer(logic [63:0] head);
    return {head[2:0], head[19:12], head[59:20]};
  endfunction

  function automatic string describe_key(request_key key);
    return $sformatf("READ of chiplet %0d, tag %02h, address %010h", key[50:48], key[47:40], key[39:0]);
  endfunction

  int reads_sent[request_key];
  int reads_delivered[request_key];
  int errors_seen[request_key];
  int acks_seen[request_key];
  int errors_total;

  // Count READs toward the sink tile, their delivery and every ERROR and WRITE_ACK at the pins
  for (genvar n = 0; n < CHIPLETS; n++) begin : g_pins
    always @(posedge cpl_clk[n]) begin
      if (cpl_rst_n[n]) begin
        if (n != SINK_TILE && cpl_rx_valid[n] && cpl_rx_vc[n] == VC_REQUEST && cpl_rx_type[n] == TYPE_HEAD_TAIL
            && cpl_rx_data[n][8:6] == OP_READ && head_dest(cpl_rx_data[n]) == SINK_TILE) begin
          reads_sent[key_of_request(cpl_rx_data[n])]++;
        end
        if (n == SINK_TILE && cpl_tx_valid[n] && cpl_tx_vc[n] == VC_REQUEST && cpl_tx_type[n] == TYPE_HEAD_TAIL
            && cpl_tx_data[n][8:6] == OP_READ) begin
          reads_delivered[key_of_request(cpl_tx_data[n])]++;
        end
        if (cpl_tx_valid[n] && cpl_tx_vc[n] == VC_RESPONSE && cpl_tx_type[n] == TYPE_HEAD_TAIL) begin
          if (cpl_tx_data[n][8:6] == OP_ERROR) begin
            errors_seen[key_of_answer(cpl_tx_data[n])]++;
            errors_total++;
          end
          if (cpl_tx_data[n][8:6] == OP_WRITE_ACK) acks_seen[key_of_answer(cpl_tx_data[n])]++;
        end
      end
    end
  end

  // Watch the sink tile's link-down queue and egress FIFO
  // Both are read inside the tile, so a netlist run (BENCH_NETLIST) leaves this out and
  // judges the ERROR responses at the pins alone.
  int heads_sunk[request_key];
  int heads_forwarded[request_key];
  int sink_level;
  int sink_peak;
  bit sink_report;
  bit sink_overflow;

`ifndef BENCH_NETLIST
  always @(negedge fab_clk) begin
    int level;
    if (fab_rst_n) begin
      if (dut.u_tile_x2_y0.sink_push) heads_sunk[key_of_request(dut.u_tile_x2_y0.lout_data)]++;
      if (dut.u_tile_x2_y0.u_local_port.egress_write && dut.u_tile_x2_y0.lout_vc == VC_REQUEST
          && dut.u_tile_x2_y0.lout_type[0]) begin
        heads_forwarded[key_of_request(dut.u_tile_x2_y0.lout_data)]++;
      end
      level = int'(dut.u_tile_x2_y0.u_monitor.u_sink_queue.count);
      if (level > sink_peak) sink_peak = level;
      if (sink_report && level > sink_level) begin
        note($sformatf("sink_resets: the link-down queue of tile %0d holds %0d heads", SINK_TILE, level));
      end
      if (level > SINK_DEPTH && !sink_overflow) begin
        sink_overflow = 1'b1;
        sb.fail($sformatf("sink_resets: the link-down queue of tile %0d holds %0d heads, more than its %0d entries",
                          SINK_TILE, level, SINK_DEPTH));
      end
      sink_level = level;
    end
  end
`endif

  //--------------------------------------------------------------------------
  // sink_resets: short chiplet resets while the link-down queue still holds heads

  // Wait for the link of a chiplet to come up from down
  task automatic wait_link_rise(int chiplet_id, realtime limit_ns);
    realtime start;
    start = $realtime;
    while (cpl_link_up[chiplet_id] !== 1'b1) begin
      if ($realtime - start > limit_ns) begin
        sb.fail($sformatf("link of chiplet %0d not up %0.0f ns after its reset", chiplet_id, limit_ns));
        return;
      end
      #0.01;
    end
  endtask

  // READs that the link-down queue took and that are not answered yet
  function automatic int unanswered();
    int count;
    count = 0;
    foreach (heads_sunk[key]) begin
      if (!errors_seen.exists(key)) count++;
    end
    return count;
  endfunction

  // Each READ toward the sink tile is delivered, answered once from the link-down queue, or
  // dropped with the egress FIFO at a reset. Inside the tile, every READ must reach the
  // link-down queue or the egress FIFO, and each READ that the queue took must be answered.
  task automatic compare_outcomes();
    int answered;
    int delivered;
    int dropped;
    answered = 0;
    delivered = 0;
    foreach (errors_seen[key]) begin
      answered += errors_seen[key];
      if (errors_seen[key] > 1) sb.fail($sformatf("sink_resets: %s answered by %0d ERRORs", describe_key(key), errors_seen[key]));
      if (!reads_sent.exists(key)) sb.fail($sformatf("sink_resets: ERROR for a %s that was never sent", describe_key(key)));
      if (reads_delivered.exists(key)) sb.fail($sformatf("sink_resets: %s both delivered and answered", describe_key(key)));
`ifndef BENCH_NETLIST
      if (!heads_sunk.exists(key)) sb.fail($sformatf("sink_resets: ERROR for a %s that no link-down queue took", describe_key(key)));
`endif
    end
    foreach (reads_delivered[key]) begin
      delivered += reads_delivered[key];
      if (reads_delivered[key] > 1) sb.fail($sformatf("sink_resets: %s delivered %0d times", describe_key(key), reads_delivered[key]));
    end
    dropped = reads_sent.num() - delivered - answered;
    note($sformatf("sink_resets: %0d READs sent to chiplet %0d, %0d delivered, %0d ERRORs, %0d dropped at a reset",
                   reads_sent.num(), SINK_TILE, delivered, answered, dropped));
`ifndef BENCH_NETLIST
    foreach (heads_sunk[key]) begin
      if (heads_sunk[key] > 1) sb.fail($sformatf("sink_resets: %s taken %0d times by the link-down queue", describe_key(key), heads_sunk[key]));
      if (!errors_seen.exists(key)) sb.fail($sformatf("sink_resets: %s taken by the link-down queue got no ERROR", describe_key(key)));
      if (heads_forwarded.exists(key)) sb.fail($sformatf("sink_resets: %s taken by the link-down queue and the egress FIFO", describe_key(key)));
    end
    foreach (reads_sent[key]) begin
      if (!heads_sunk.exists(key) && !heads_forwarded.exists(key)) begin
        sb.fail($sformatf("sink_resets: %s reached neither the link-down queue nor the egress FIFO", describe_key(key)));
      end
    end
    foreach (reads_delivered[key]) begin
      if (!heads_forwarded.exists(key)) sb.fail($sformatf("sink_resets: %s delivered without passing the egress FIFO", describe_key(key)));
    end
    note($sformatf("sink_resets: %0d READs taken by the link-down queue, %0d written to the egress FIFO, %0d of them dropped at a reset",
                   heads_sunk.num(), heads_forwarded.num(), heads_forwarded.num() - delivered));
`endif
    if (reads_sent.num() == 0 || answered == 0) sb.fail("sink_resets: no READ met the link down");
  endtask

  task automatic test_sink_resets();
    int slots;
    int sender;
    int filled;
    int queued_at_rise;
    realtime low_ns;
    realtime spacing_ns;
    realtime start;
    realtime quiet_since;
    int errors_before;
    watchdog_ns = 12000.0;
    for (int c = 0; c < CHIPLETS; c++) models[c].consume_percent = c == SINK_TILE ? 100 : 0;
    start_bench();
    program_allow_all();

    // Fill every requester's VC 1 buffer but one or two slots, and free none of them
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == SINK_TILE) continue;
      slots = $urandom_range(2, 1);
      sender = (c + 1) % CHIPLETS == SINK_TILE ? (c + 2) % CHIPLETS : (c + 1) % CHIPLETS;
      send(sender, request(sender, c, OP_READ_DATA, 5, models[sender].fresh_address()));
      send(sender, request(sender, c, OP_READ_DATA, RECEIVE_DEPTH - slots - 9, models[sender].fresh_address()));
      note($sformatf("sink_resets: chiplet %0d keeps %0d free slots on VC 1", c, slots));
    end
    wait_idle(1000.0, "response buffers");
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == SINK_TILE) continue;
      filled = models[c].occupied[VC_RESPONSE];
      if (filled < RECEIVE_DEPTH - 2 || filled > RECEIVE_DEPTH - 1) begin
        sb.fail($sformatf("sink_resets: chiplet %0d holds %0d flits on VC 1, expected 14 or 15", c, filled));
      end
    end

    // READs to the sink tile from every other chiplet, about one every two cycles
    note($sformatf("sink_resets: every other chiplet sends READs to chiplet %0d", SINK_TILE));
    models[SINK_TILE].answer = 1'b0;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == SINK_TILE) continue;
      set_traffic(c, 50, 2, 1'b0);
      models[c].fixed_dest = SINK_TILE;
      models[c].write_percent = 0;
      models[c].min_length = 0;
      models[c].max_length = 7;
    end
    #40;

    // Hold the chiplet in reset while its ERROR responses back up into the mesh
    note($sformatf("sink_resets: chiplet %0d held in reset for 300 ns", SINK_TILE));
    chiplet_reset_pulse(SINK_TILE, 300.0, LINK_CHANGING);
`ifndef BENCH_NETLIST
    note($sformatf("sink_resets: the link-down queue held up to %0d heads while the chiplet was in reset", sink_peak));
`endif

    // Reset the chiplet again for the minimum time, soon after each link-up
    low_ns = 4.0 * cpl_measured_ns[SINK_TILE] + fab_measured_ns;
    queued_at_rise = 0;
    sink_report = 1'b1;
    for (int k = 0; k < SHORT_RESETS; k++) begin
      wait_link_rise(SINK_TILE, 600.0);
`ifndef BENCH_NETLIST
      note($sformatf("sink_resets: link of chiplet %0d up with %0d heads in the link-down queue", SINK_TILE, sink_level));
      if (sink_level >= 2) queued_at_rise++;
`endif
      spacing_ns = 3.0 + 0.001 * $urandom_range(6000);
      #(spacing_ns);
      note($sformatf("sink_resets: reset %0d of chiplet %0d for %0.3f ns, %0.3f ns after its link came up", k + 1,
                     SINK_TILE, low_ns, spacing_ns));
      chiplet_reset_pulse(SINK_TILE, low_ns, LINK_CHANGING);
    end
    wait_link_up(SINK_TILE, 600.0);
    sink_report = 1'b0;
`ifndef BENCH_NETLIST
    note($sformatf("sink_resets: the link-down queue held up to %0d heads, and %0d of %0d link-ups met 2 or more",
                   sink_peak, queued_at_rise, SHORT_RESETS));
    if (queued_at_rise == 0) sb.fail("sink_resets: no link-up found heads left in the link-down queue");
`endif
    if (link_falls[SINK_TILE] != SHORT_RESETS + 1) begin
      sb.fail($sformatf("sink_resets: link of chiplet %0d fell %0d times in %0d resets", SINK_TILE,
                        link_falls[SINK_TILE], SHORT_RESETS + 1));
    end

    // Let the requesters take their responses again
    #100;
    note("sink_resets: READs stopped, every requester frees its buffer");
    stop_traffic();
    for (int c = 0; c < CHIPLETS; c++) models[c].consume_percent = 100;
    wait_idle(6000.0, "responses after the resets");

    // Wait for answers that the scoreboard no longer follows after a reset, until none is
    // missing and none has come for 200 ns
    start = $realtime;
    quiet_since = $realtime;
    errors_before = errors_total;
    while ($realtime - start < 1000.0) begin
      #10;
      if (errors_total != errors_before) begin
        errors_before = errors_total;
        quiet_since = $realtime;
      end
      if (unanswered() == 0 && $realtime - quiet_since >= 200.0) break;
    end
    sb.down[SINK_TILE] = LINK_UP;
    compare_outcomes();
    check_log("sink_resets", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // cut_marker: packets whose last data word is all ones

  task automatic test_cut_marker();
    packet write;
    packet read;
    packet data;
    int length;
    request_key key;
    watchdog_ns = 4000.0;
    start_bench();
    program_allow_all();
    length = $urandom_range(7, 1);

    // WRITE from chiplet 3 to chiplet 0, answered
    note($sformatf("cut_marker: WRITE of %0d words from chiplet 3 to chiplet 0, the last all ones", length + 1));
    models[0].answer = 1'b1;
    write = request(3, 0, OP_WRITE, length, models[3].fresh_address());
    write.data[length + 1] = ERROR_TAIL;
    send(3, write);
    wait_idle(600.0, "WRITE");
    #100;
    key = key_of_request(write.data[0]);
    if (!acks_seen.exists(key)) sb.fail("cut_marker: chiplet 3 got no WRITE_ACK for its WRITE");
    else if (acks_seen[key] != 1) sb.fail($sformatf("cut_marker: chiplet 3 got %0d WRITE_ACKs for its WRITE", acks_seen[key]));
    if (models[0].cut_packets != 0) sb.fail("cut_marker: chiplet 0 discarded the WRITE as a packet cut by an error tail");

    // READ from chiplet 3, answered by the bench with READ_DATA whose last word is all ones
    note($sformatf("cut_marker: READ_DATA of %0d words from chiplet 0 to chiplet 3, the last all ones", length + 1));
    models[0].answer = 1'b0;
    read = request(3, 0, OP_READ, length, models[3].fresh_address());
    send(3, read);
    wait_idle(600.0, "READ");
    data = request(0, 3, OP_READ_DATA, length, read.data[0][59:20]);
    data.data[0][19:12] = read.data[0][19:12];
    data.data[length + 1] = ERROR_TAIL;
    send(0, data);
    wait_idle(600.0, "READ_DATA");
    if (models[3].cut_packets != 0) sb.fail("cut_marker: chiplet 3 discarded the READ_DATA as a packet cut by an error tail");
    check_log("cut_marker", 1'b0);
  endtask

  //--------------------------------------------------------------------------

  // Run the test named by +test=; +no_assertions switches the RTL's assertions off, so that
  // only the bench's own checks judge the run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sink_resets";
    if ($test$plusargs("debug")) sb.debug = 1'b1;
    report_cut_packets = 1'b1;
    sink_level = 0;
    sink_peak = 0;
    sink_report = 1'b0;
    sink_overflow = 1'b0;
    errors_total = 0;
    #0.01;
    if ($test$plusargs("no_assertions")) begin
      note("assertions off");
      $assertoff;
    end
    note($sformatf("test %s", test_name));
    case (test_name)
      "sink_resets": test_sink_resets();
      "cut_marker": test_cut_marker();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
