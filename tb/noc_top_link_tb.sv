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
  int errors_total;

  // Count READs toward the sink tile, their delivery and every ERROR at the pins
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
        if (cpl_tx_valid[n] && cpl_tx_vc[n] == VC_RESPONSE && cpl_tx_type[n] == TYPE_HEAD_TAIL
            && cpl_tx_data[n][8:6] == OP_ERROR) begin
          errors_seen[key_of_answer(cpl_tx_data[n])]++;
          errors_total++;
        end
      end
    end
  end

  // Receive every chiplet's packets at the pins by the interface's rule
  // A packet is cut when its tail comes while cpl_link_up is low, or before the L + 1 data
  // flits that its head announces. Every other packet is whole and kept, whatever its data.
  localparam int PACKET_FLITS = 9;

  // open packet per chiplet and VC

  bit receive_open[CHIPLETS][2];
  int receive_count[CHIPLETS][2];
  logic [63:0] receive_words[CHIPLETS][2][PACKET_FLITS];

  // flits taken per chiplet and VC, in any framing, and the number of the open packet's head
  int receive_taken[CHIPLETS][2];
  int receive_head[CHIPLETS][2];

  // finished packets, with the flits of each in one run of got_words
  int got_chiplet[$];
  int got_vc[$];
  bit got_kept[$];
  bit got_link_down[$];
  int got_first[$];
  int got_flits[$];
  int got_head[$];
  realtime got_end_ns[$];
  logic [63:0] got_words[$];

  // Report a flit against the framing
  function automatic void receive_fault(int n, int vc, string what, logic [63:0] data);
    sb.fail($sformatf("receiver of chiplet %0d: %s on VC %0d, data %016h", n, what, vc, data));
  endfunction

  // Close a packet as kept or cut
  function automatic void finish_packet(int n, int vc, bit link_up);
    logic [63:0] head;
    int data_flits;
    bit whole;
    head = receive_words[n][vc][0];
    data_flits = receive_count[n][vc] - 1;
    whole = link_up;

    // count the data flits of a packet that is more than its head
    if (receive_count[n][vc] > 1) begin
      if (data_flits < head_length(head) + 1) whole = 1'b0;
      if (data_flits > head_length(head) + 1) receive_fault(n, vc, "packet longer than its head announces", head);
    end
    got_chiplet.push_back(n);
    got_vc.push_back(vc);
    got_kept.push_back(whole);
    got_link_down.push_back(!link_up);
    got_first.push_back(got_words.size());
    got_flits.push_back(receive_count[n][vc]);
    got_head.push_back(receive_head[n][vc]);
    got_end_ns.push_back($realtime);
    for (int i = 0; i < receive_count[n][vc]; i++) got_words.push_back(receive_words[n][vc][i]);
    receive_open[n][vc] = 1'b0;
  endfunction

  // Take one flit at a chiplet's pins
  function automatic void receive_flit(int n, int vc, logic [1:0] flit_type, logic [63:0] data, bit link_up);
    int number;
    number = receive_taken[n][vc];
    receive_taken[n][vc]++;

    // open a packet at its head
    if (flit_type[0]) begin
      if (receive_open[n][vc]) receive_fault(n, vc, "head inside an open packet", data);
      receive_open[n][vc] = 1'b1;
      receive_count[n][vc] = 0;
      receive_head[n][vc] = number;
    end else if (!receive_open[n][vc]) begin
      receive_fault(n, vc, "flit outside a packet", data);
      return;
    end
    if (!link_up && flit_type != TYPE_TAIL) receive_fault(n, vc, "flit other than a tail while the link is down", data);
    if (receive_count[n][vc] == PACKET_FLITS) begin
      receive_fault(n, vc, "packet longer than any head announces", receive_words[n][vc][0]);
      receive_open[n][vc] = 1'b0;
      return;
    end
    receive_words[n][vc][receive_count[n][vc]] = data;
    receive_count[n][vc]++;
    if (flit_type[1]) finish_packet(n, vc, link_up);
  endfunction

  // last rise of each chiplet's link at its pins
  realtime link_rise_ns[CHIPLETS];

  for (genvar n = 0; n < CHIPLETS; n++) begin : g_receiver
    always @(posedge cpl_link_up[n]) link_rise_ns[n] = $realtime;

    always @(posedge cpl_clk[n]) begin
      if (cpl_rst_n[n] !== 1'b1) begin
        receive_open[n][0] = 1'b0;
        receive_open[n][1] = 1'b0;
      end else if (cpl_tx_valid[n] === 1'b1) begin
        receive_flit(n, int'(cpl_tx_vc[n]), cpl_tx_type[n], cpl_tx_data[n], cpl_link_up[n] === 1'b1);
      end
    end
  end

  function automatic string link_word(bit down);
    if (down) return "down";
    return "up";
  endfunction

  // Packets that reached a chiplet on a VC with the fields of a head, generation aside
  function automatic void find_packets(int n, logic vc, logic [63:0] head, ref int found[$]);
    found.delete();
    foreach (got_chiplet[i]) begin
      if (got_chiplet[i] == n && got_vc[i] == int'(vc) && got_words[got_first[i]][59:0] == head[59:0]) found.push_back(i);
    end
  endfunction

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
  // cut_marker: whole packets whose last data word is all ones, packets that a reset of
  // their sender cuts before the last word, and WRITEs cut at their receiver's end

  localparam int CUT_LENGTHS[4] = '{0, 1, 3, 7};

  // Reset times after the edge at which the sender's pins take the last flit sent (ps)
  // Each time meets the packet at another place in the pipeline. The ingress path takes a flit
  // from the pins to the local input buffer in at most 6.83 ns, each hop takes 3 fabric cycles,
  // and the egress path adds about 6 ns. At 1.25 ns the last two flits are still in the PHY, the
  // ingress FIFO or its synchronizer. At 4.25 ns the last flit is in the monitor or the local
  // input stage. At 8.25 ns it waits in the stage while the flits ahead of it cross the mesh. At
  // 14.25 ns those flits are in the destination tile's egress path, and at 40.25 ns all of them
  // have reached the destination's pins. The quarter nanosecond keeps each reset clear of the
  // sender's clock edges.
  localparam int CUT_DELAYS_PS[5] = '{1250, 4250, 8250, 14250, 40250};

  // Longest time from the sender's pins into the local input buffer: the PHY register, the FIFO
  // entry until a fabric edge, the write-pointer synchronizer, the local input register, M1, M2
  // and the buffer write
  localparam real INGRESS_NS = 6.83;

  // flits of the held WRITE at chiplet 0's pins when a receiver-side reset comes
  localparam int HOLD_POINTS[3] = '{2, 5, 8};

  // outcome of a cut packet at its receiver
  localparam int CUT_LOST = 0;
  localparam int CUT_SHORT = 1;
  localparam int CUT_KEPT = 2;
  localparam int CUT_OPEN = 3;

  int cut_count[4];
  int resent_count;
  int receiver_count[4];
  int receiver_link_down;
  bit judged_link_down;

  // packets cut at their sender, how often each had ended at its receiver when it was judged,
  // and the whole packets sent after them
  packet cut_packets[$];
  int cut_seen[$];
  packet resent_packets[$];

  function automatic string flit_count(int count, string kind);
    if (count == 1) return {"1 ", kind, "flit"};
    return $sformatf("%0d %sflits", count, kind);
  endfunction

  // Let the receiving model discard a packet at its all-ones tail
  // The chiplet model takes every all-ones tail as a cut, so these packets are judged by the
  // bench's own receiver. The scoreboard expects its own copy of each packet, made as the
  // head leaves, and that copy is the one marked.
  task automatic allow_cut(packet p);
    realtime start;
    int dest;
    int q;
    int vc;
    start = $realtime;
    while (p.sent == 0) begin
      if ($realtime - start > 200.0) begin
        sb.fail($sformatf("cut_marker: %s not sent in 200 ns", p.describe()));
        return;
      end
      #0.1;
    end
    dest = head_dest(p.data[0]);
    vc = int'(p.vc);
    q = dest * STREAMS + 2 * p.origin + vc;
    foreach (sb.expected[q].items[i]) begin
      if (sb.expected[q].items[i].serial == p.serial) begin
        sb.expected[q].items[i].may_cut = 1'b1;
        return;
      end
    end
    if (models[dest].open_match[vc] != null && models[dest].open_match[vc].serial == p.serial) begin
      models[dest].open_match[vc].may_cut = 1'b1;
      return;
    end
    sb.fail($sformatf("cut_marker: the scoreboard expects no %s", p.describe()));
  endtask

  // Wait for a packet to finish at a chiplet's pins; index -1 when it has not after the limit
  task automatic wait_packet(int n, logic vc, logic [63:0] head, realtime limit_ns, output int index);
    int found[$];
    realtime start;
    start = $realtime;
    index = -1;
    forever begin
      find_packets(n, vc, head, found);
      if (found.size() > 0) begin
        index = found[0];
        return;
      end
      if ($realtime - start > limit_ns) return;
      #5;
    end
  endtask

  // Check that a packet reached a chiplet once and was kept whole, with exactly the flits sent
  task automatic check_whole(string what, int n, packet p);
    int found[$];
    int index;
    int first;
    bit same;
    find_packets(n, p.vc, p.data[0], found);
    if (found.size() != 1) begin
      sb.fail($sformatf("cut_marker: the %s reached chiplet %0d %0d times, expected once", what, n, found.size()));
      return;
    end
    index = found[0];
    first = got_first[index];
    same = got_flits[index] == p.data.size();
    for (int w = 1; same && w < p.data.size(); w++) begin
      if (got_words[first + w] !== p.data[w]) begin
        sb.fail($sformatf("cut_marker: word %0d of the %s at chiplet %0d is %016h, %016h was sent", w, what, n,
                          got_words[first + w], p.data[w]));
        same = 1'b0;
      end
    end
    if (got_flits[index] != p.data.size()) begin
      sb.fail($sformatf("cut_marker: the %s reached chiplet %0d with %0d flits, %0d were sent", what, n,
                        got_flits[index], p.data.size()));
    end
    if (!got_kept[index]) begin
      sb.fail($sformatf("cut_marker: chiplet %0d discarded the %s as cut (%0d flits, link %s at its tail)", n, what,
                        got_flits[index], link_word(got_link_down[index])));
    end else if (same && p.data.size() == 1) begin
      note($sformatf("cut_marker: chiplet %0d kept the %s, head %016h", n, what, got_words[first]));
    end else if (same) begin
      note($sformatf("cut_marker: chiplet %0d kept the %s whole, %s, the last %016h", n, what,
                     flit_count(got_flits[index] - 1, "data "), got_words[first + got_flits[index] - 1]));
    end
  endtask

  // Check that a packet reached a chiplet exactly once in the whole test
  function automatic void check_once(string what, int n, packet p);
    int found[$];
    find_packets(n, p.vc, p.data[0], found);
    if (found.size() != 1) begin
      sb.fail($sformatf("cut_marker: the %s reached chiplet %0d %0d times by the end, expected once", what, n,
                        found.size()));
    end
  endfunction

  // Judge a cut packet where it reaches its receiver, by the receiver's rule
  task automatic judge_cut(string what, packet p, output int outcome, output int index);
    int n;
    int length;
    int found[$];
    int first;
    n = head_dest(p.data[0]);
    length = head_length(p.data[0]);
    find_packets(n, p.vc, p.data[0], found);
    outcome = CUT_OPEN;
    index = -1;
    judged_link_down = 1'b0;
    if (receive_open[n][p.vc] && receive_words[n][p.vc][0][59:0] == p.data[0][59:0]) begin
      sb.fail($sformatf("cut_marker: the %s of length %0d is still open at chiplet %0d after %0d flits", what, length,
                        n, receive_count[n][p.vc]));
      return;
    end
    if (found.size() == 0) begin
      outcome = CUT_LOST;
      note($sformatf("cut_marker: the %s of length %0d never ended at chiplet %0d", what, length, n));
      return;
    end
    if (found.size() > 1) begin
      sb.fail($sformatf("cut_marker: the %s of length %0d reached chiplet %0d %0d times", what, length, n,
                        found.size()));
      return;
    end
    index = found[0];
    first = got_first[index];
    judged_link_down = got_link_down[index];
    if (got_kept[index]) begin
      outcome = CUT_KEPT;
      sb.fail($sformatf("cut_marker: chiplet %0d kept the %s of length %0d that a reset cut, %s with the link up", n,
                        what, length, flit_count(got_flits[index] - 1, "data ")));
    end else begin
      outcome = CUT_SHORT;
      note($sformatf("cut_marker: chiplet %0d discarded the %s of length %0d as cut, %0d of %s, link %s at its tail",
                     n, what, length, got_flits[index] - 1, flit_count(length + 1, "data "),
                     link_word(got_link_down[index])));
    end

    // every flit before the closing tail was sent
    for (int w = 1; w < got_flits[index] - 1; w++) begin
      if (w >= p.sent || got_words[first + w] !== p.data[w]) begin
        sb.fail($sformatf("cut_marker: word %0d of the cut %s at chiplet %0d is %016h, not a word sent", w, what, n,
                          got_words[first + w]));
      end
    end
  endtask

  // Build a WRITE from chiplet 3 to chiplet 0, or READ_DATA from chiplet 0 that answers a READ
  // that chiplet 3 sends first
  task automatic build_packet(logic vc, int length, output packet p);
    packet read;
    if (vc == VC_REQUEST) begin
      p = request(3, 0, OP_WRITE, length, models[3].fresh_address());
      return;
    end
    note($sformatf("cut_marker: chiplet 3 sends a READ of length %0d to chiplet 0", length));
    read = request(3, 0, OP_READ, length, models[3].fresh_address());
    send(3, read);
    wait_idle(600.0, "READ");
    p = request(0, 3, OP_READ_DATA, length, read.data[0][59:20]);
    p.data[0][19:12] = read.data[0][19:12];
  endtask

  // Send a packet from its sender's own pins without its last data flit, reset the sender at
  // a given time after the last flit, and judge what reaches the receiver. Once the sender's
  // link is up again, a whole packet of the same kind must follow on the same path.
  task automatic cut_and_resend(logic vc, int length, int delay_ps, output int outcome, output bit resent);
    string what;
    int sender;
    int receiver;
    packet cut;
    packet whole;
    realtime taken_ns[$];
    realtime start;
    realtime reset_ns;
    int mark;
    int at_pins;
    int buffered;
    int cut_index;
    int index;
    int expected_head;
    what = vc == VC_REQUEST ? "WRITE" : "READ_DATA";
    sender = vc == VC_REQUEST ? 3 : 0;
    receiver = 3 - sender;
    outcome = CUT_OPEN;
    resent = 1'b0;
    build_packet(vc, length, cut);
    mark = receive_taken[receiver][vc];

    // Send all but the last data flit, and time the edge at which the pins take each
    note($sformatf("cut_marker: chiplet %0d sends a %s of length %0d to chiplet %0d without its last word", sender,
                   what, length, receiver));
    send_own(sender, cut, length + 1);
    allow_cut(cut);
    start = $realtime;
    while (taken_ns.size() < length + 1 && $realtime - start < 200.0) begin
      @(posedge cpl_clk[sender]);
      while (taken_ns.size() < cut.sent) taken_ns.push_back($realtime);
    end
    if (taken_ns.size() < length + 1) begin
      sb.fail($sformatf("cut_marker: chiplet %0d sent %0d of the %s's first %0d flits in 200 ns", sender, cut.sent, what,
                        length + 1));
      release_own(sender);
      return;
    end

    // Reset the sender at the given time after its last flit
    #(delay_ps / 1000.0);
    release_own(sender);
    reset_ns = $realtime;
    at_pins = receive_taken[receiver][vc] - mark;
    note($sformatf("cut_marker: chiplet %0d held in reset for %0.3f ns from %0.2f ns after its last flit, with %s of it at chiplet %0d",
                   sender, reset_low_ns(), delay_ps / 1000.0, flit_count(at_pins, ""), receiver));
    if (delay_ps == CUT_DELAYS_PS[$size(CUT_DELAYS_PS) - 1] && at_pins < length) begin
      sb.fail($sformatf("cut_marker: only %0d of the %s ahead of the staged one reached chiplet %0d in %0.2f ns",
                        at_pins, flit_count(length, ""), receiver, delay_ps / 1000.0));
    end
    chiplet_reset_pulse(sender, reset_low_ns(), LINK_CHANGING);
    wait_link_up(sender, 600.0);
    sb.down[sender] = LINK_UP;

    // Send a whole packet of the same kind on the same path
    build_packet(vc, length, whole);
    send(sender, whole);
    wait_packet(receiver, vc, whole.data[0], 600.0, index);
    judge_cut(what, cut, outcome, cut_index);

    // A flit that reached the local input buffer before the reset must arrive, unless it is
    // the one that waits in the local input stage (data flit number length, or the head of a
    // packet of one data flit)
    buffered = 0;
    for (int w = 0; w < length; w++) begin
      if (taken_ns[w] <= reset_ns - INGRESS_NS) buffered++;
    end
    if (outcome == CUT_LOST && buffered > 0) begin
      sb.fail($sformatf("cut_marker: the %s of length %0d never reached chiplet %0d, though its head was taken %0.2f ns before the reset",
                        what, length, receiver, reset_ns - taken_ns[0]));
    end
    if (outcome == CUT_SHORT && got_flits[cut_index] - 1 < buffered) begin
      sb.fail($sformatf("cut_marker: the cut %s of length %0d reached chiplet %0d with %0d flits before its tail, %0d had reached the buffer",
                        what, length, receiver, got_flits[cut_index] - 1, buffered));
    end
    if (outcome == CUT_SHORT && link_rise_ns[sender] > reset_ns) begin
      note($sformatf("cut_marker: the closing tail reached chiplet %0d %0.2f ns after the link of chiplet %0d came up",
                     receiver, got_end_ns[cut_index] - link_rise_ns[sender], sender));
    end
    if (cut_index >= 0 && got_head[cut_index] != mark) begin
      sb.fail($sformatf("cut_marker: %s on VC %0d reached chiplet %0d ahead of the cut %s of length %0d",
                        flit_count(got_head[cut_index] - mark, ""), vc, receiver, what, length));
    end

    // The whole packet must come next, with no stale flit in front of it
    check_whole({"next ", what}, receiver, whole);
    expected_head = mark + (cut_index >= 0 ? got_flits[cut_index] : 0);
    if (index >= 0 && outcome != CUT_OPEN) begin
      if (got_head[index] != expected_head) begin
        sb.fail($sformatf("cut_marker: %s on VC %0d reached chiplet %0d between the cut %s of length %0d and the next one",
                          flit_count(got_head[index] - expected_head, ""), vc, receiver, what, length));
      end
      resent = got_kept[index] && got_head[index] == expected_head;
    end
    cut_packets.push_back(cut);
    cut_seen.push_back(outcome == CUT_LOST ? 0 : 1);
    resent_packets.push_back(whole);
    wait_idle(600.0, what);
  endtask

  // Send requests from chiplet 1 that fill a number of chiplet 0's request slots
  task automatic fill_slots(int flits);
    packet filler;
    int left;
    int size;
    left = flits;
    while (left > 0) begin
      size = left;
      if (size > PACKET_FLITS) size = left - PACKET_FLITS >= 2 ? PACKET_FLITS : left - 2;
      if (size == 1) filler = request(1, 0, OP_READ, 0, models[1].fresh_address());
      else filler = request(1, 0, OP_WRITE, size - 2, models[1].fresh_address());
      send(1, filler);
      left -= size;
    end
  endtask

  // Wait for chiplet 0's tile to hold a number of request credits, with nothing in between
  task automatic wait_slots_held(int credits, realtime limit_ns, output bit held);
    realtime start;
    start = $realtime;
    held = 1'b0;
    while ($realtime - start < limit_ns) begin
      if (models[0].given[VC_REQUEST] == credits && models[0].pending[VC_REQUEST] == 0 && models[1].idle()) begin
        held = 1'b1;
        return;
      end
      #1;
    end
    sb.fail($sformatf("cut_marker: chiplet 0's tile holds %0d request credits after %0.0f ns, %0d expected",
                      models[0].given[VC_REQUEST], limit_ns, credits));
  endtask

  // Hold a WRITE of length 7 from chiplet 3 at chiplet 0's pins after a number of flits by
  // keeping chiplet 0's buffer full, then reset chiplet 0 or the fabric
  // A chiplet reset clears the open-packet flags of the tile's chiplet side, so no tail is
  // sent and chiplet 0's receiver drops the packet in its own reset. A fabric reset leaves
  // those flags set, so the tile closes the packet while cpl0_link_up is low.
  task automatic cut_at_receiver(int flits, bit fabric, output int outcome);
    packet write;
    realtime start;
    bit held;
    int index;
    string reset_name;
    reset_name = fabric ? "the fabric" : "chiplet 0";
    outcome = CUT_OPEN;
    note($sformatf("cut_marker: chiplet 3 sends a WRITE of length 7 to chiplet 0, held after %0d flits, then %s is reset",
                   flits, reset_name));

    // Keep only the given number of chiplet 0's request slots free
    models[0].consume_percent = 100;
    wait_slots_held(RECEIVE_DEPTH, 300.0, held);
    if (!held) return;
    models[0].consume_percent = 0;
    fill_slots(RECEIVE_DEPTH - flits);
    wait_slots_held(flits, 600.0, held);
    if (!held) return;

    // Send the WRITE and wait until it stands still at chiplet 0's pins
    write = request(3, 0, OP_WRITE, 7, models[3].fresh_address());
    send(3, write);
    start = $realtime;
    while (!(receive_open[0][VC_REQUEST] && receive_words[0][VC_REQUEST][0][59:0] == write.data[0][59:0]
             && receive_count[0][VC_REQUEST] == flits && models[0].given[VC_REQUEST] == 0)) begin
      if ($realtime - start > 600.0) begin
        sb.fail($sformatf("cut_marker: the WRITE is not held at chiplet 0 after %0d flits in 600 ns", flits));
        models[0].consume_percent = 100;
        return;
      end
      #1;
    end
    #30;
    if (receive_count[0][VC_REQUEST] != flits || write.sent != write.data.size()) begin
      sb.fail($sformatf("cut_marker: the held WRITE moved to %0d flits at chiplet 0, or chiplet 3 sent %0d of 9",
                        receive_count[0][VC_REQUEST], write.sent));
    end

    // Reset while the rest of the WRITE waits in the fabric
    note($sformatf("cut_marker: %s held in reset for %0.3f ns", reset_name, reset_low_ns()));
    if (fabric) begin
      assert_fabric_reset(1'b0);
      release_fabric_reset();
      program_allow_all();
    end else begin
      chiplet_reset_pulse(0, reset_low_ns(), LINK_CHANGING);
      wait_link_up(0, 600.0);
      sb.down[0] = LINK_UP;
    end
    models[0].consume_percent = 100;
    #100;
    judge_cut("WRITE", write, outcome, index);
    if (outcome == CUT_LOST && !fabric) begin
      note("cut_marker: chiplet 0 dropped the open WRITE in its own reset, and no tail followed");
    end
    if (outcome == CUT_SHORT && judged_link_down) receiver_link_down++;
    if (fabric && !(outcome == CUT_SHORT && judged_link_down)) begin
      sb.fail("cut_marker: the fabric reset gave the held WRITE no tail while cpl0_link_up was low");
    end
  endtask

  // Cut packets of every length at every reset time on one VC, and count the outcomes
  task automatic sweep_cuts(logic vc);
    int outcome;
    bit resent;
    string kind;
    kind = "cut READ_DATA packets";
    if (vc == VC_REQUEST) kind = "cut WRITEs";
    for (int k = 0; k < 4; k++) cut_count[k] = 0;
    resent_count = 0;
    foreach (CUT_LENGTHS[i]) begin
      foreach (CUT_DELAYS_PS[j]) begin
        cut_and_resend(vc, CUT_LENGTHS[i], CUT_DELAYS_PS[j], outcome, resent);
        if (outcome != CUT_OPEN) cut_count[outcome]++;
        if (resent) resent_count++;
      end
    end
    note({$sformatf("cut_marker: %0d %s at %0d reset times, ", $size(CUT_LENGTHS) * $size(CUT_DELAYS_PS), kind,
                    $size(CUT_DELAYS_PS)),
          $sformatf("%0d discarded as cut, %0d never arrived, %0d kept whole, %0d followed by a whole one",
                    cut_count[CUT_SHORT], cut_count[CUT_LOST], cut_count[CUT_KEPT], resent_count)});
  endtask

  task automatic test_cut_marker();
    packet write;
    packet answer;
    packet data;
    logic [63:0] head;
    int length;
    int index;
    int outcome;
    watchdog_ns = 40000.0;
    for (int k = 0; k < 4; k++) receiver_count[k] = 0;
    receiver_link_down = 0;
    start_bench();
    program_allow_all();
    length = $urandom_range(7, 1);

    // WRITE from chiplet 3 to chiplet 0, its last word all ones
    note($sformatf("cut_marker: WRITE of %0d words from chiplet 3 to chiplet 0, the last all ones", length + 1));
    models[0].answer = 1'b0;
    write = request(3, 0, OP_WRITE, length, models[3].fresh_address());
    write.data[length + 1] = ERROR_TAIL;
    send(3, write);
    allow_cut(write);
    wait_packet(0, VC_REQUEST, write.data[0], 600.0, index);
    check_whole("WRITE", 0, write);

    // Answer a kept WRITE as the chiplet model would, since the model took it as cut
    answer = null;
    if (index >= 0 && got_kept[index]) begin
      head = got_words[got_first[index]];
      answer = new();
      answer.serial = sb.next_serial();
      answer.origin = 0;
      answer.vc = VC_RESPONSE;
      answer.ready_ns = 0.0;
      answer.types.push_back(TYPE_HEAD_TAIL);
      answer.data.push_back(make_head(head_source(head), 0, OP_WRITE_ACK, 0, head[19:12], head[59:20], head[63:60]));
      note("cut_marker: chiplet 0 answers the WRITE with a WRITE_ACK");
      send(0, answer);
      wait_packet(3, VC_RESPONSE, answer.data[0], 600.0, index);
      check_whole("WRITE_ACK", 3, answer);
    end else begin
      sb.fail("cut_marker: chiplet 3 got no WRITE_ACK, since chiplet 0 did not keep its WRITE");
    end
    wait_idle(600.0, "WRITE");

    // READ from chiplet 3, answered by the bench with READ_DATA whose last word is all ones
    note($sformatf("cut_marker: READ_DATA of %0d words from chiplet 0 to chiplet 3, the last all ones", length + 1));
    build_packet(VC_RESPONSE, length, data);
    data.data[length + 1] = ERROR_TAIL;
    send(0, data);
    allow_cut(data);
    wait_packet(3, VC_RESPONSE, data.data[0], 600.0, index);
    check_whole("READ_DATA", 3, data);
    wait_idle(600.0, "READ_DATA");

    // WRITEs cut by a reset of chiplet 3, then READ_DATA cut by a reset of chiplet 0
    sweep_cuts(VC_REQUEST);
    sweep_cuts(VC_RESPONSE);

    // WRITEs cut at chiplet 0's end: chiplet resets first, then fabric resets
    for (int fabric = 0; fabric < 2; fabric++) begin
      foreach (HOLD_POINTS[i]) begin
        cut_at_receiver(HOLD_POINTS[i], fabric == 1, outcome);
        if (outcome != CUT_OPEN) receiver_count[outcome]++;
      end
    end
    note({$sformatf("cut_marker: %0d WRITEs cut at the receiver, %0d dropped in its reset, ", 2 * $size(HOLD_POINTS),
                    receiver_count[CUT_LOST]),
          $sformatf("%0d discarded as cut, %0d of them with the link down, %0d kept whole", receiver_count[CUT_SHORT],
                    receiver_link_down, receiver_count[CUT_KEPT])});

    // Count every packet of the whole packets' case once more
    check_once("WRITE", 0, write);
    if (answer != null) check_once("WRITE_ACK", 3, answer);
    check_once("READ_DATA", 3, data);

    // Count the cut packets and the whole ones after them again, since no flit of a cut
    // packet may come after the whole packet that followed it
    foreach (cut_packets[i]) begin
      int found[$];
      find_packets(head_dest(cut_packets[i].data[0]), cut_packets[i].vc, cut_packets[i].data[0], found);
      if (found.size() != cut_seen[i]) begin
        sb.fail($sformatf("cut_marker: %s reached its receiver %0d times by the end, %0d when it was judged",
                          cut_packets[i].describe(), found.size(), cut_seen[i]));
      end
    end
    foreach (resent_packets[i]) begin
      string what;
      what = "next READ_DATA";
      if (resent_packets[i].vc == VC_REQUEST) what = "next WRITE";
      check_once(what, head_dest(resent_packets[i].data[0]), resent_packets[i]);
    end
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
