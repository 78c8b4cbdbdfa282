// Tile testbench runs

  logic [63:0] vectors [VECTOR_WORDS];

  // load one chiplet flit
  function automatic flit_item local_flit(logic vc, logic [1:0] flit_type, logic [63:0] data);
    flit_item f;
    f = new();
    f.vc = vc;
    f.flit_type = flit_type;
    f.data = data;
    cpl_q[vc].push_back(f);
    return f;
  endfunction

  function automatic logic [63:0] local_read(logic [2:0] dest, logic [27:0] page, logic [7:0] tag);
    return make_head(dest, sb.tile_id, OP_READ, 3'd0, tag, {page, 12'h0}, 4'ha);
  endfunction

  task automatic wait_local_sent();
    while (cpl_q[0].size() != 0 || cpl_q[1].size() != 0 || cpl_out_valid) @(negedge fab_clk);
    wait_fab(16);
  endtask

  task automatic set_mesh_traffic(int rate, int dest_mode);
    for (int p = 0; p < 4; p++) begin
      mesh_rate[p] = rate;
      mesh_dest_mode[p] = dest_mode;
      mesh_vc_mode[p] = 0;
      mesh_long[p] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // workload: every port injects every cycle
  // ------------------------------------------------------------------
  task automatic run_workload();
    longint start;
    longint out_start [5];
    longint in_start [4];
    longint local_start [2];
    int cycles;
    real total;
    power_up(3'd6);
    allow_all();
    set_mesh_traffic(100, DEST_UNIFORM);
    cpl_rate = 100;
    wait_fab(200);
    start = fab_cycle;
    for (int o = 0; o < 5; o++) out_start[o] = sb.flits_out[o];
    for (int p = 0; p < 4; p++) in_start[p] = flits_in[p];
    for (int v = 0; v < 2; v++) local_start[v] = cpl_flits_sent[v];
    cycles = 12000;
    for (int step = 0; step < 6; step++) begin
      wait_fab(cycles / 6);
      sb.note($sformatf("workload: %0d cycles, %0d errors", fab_cycle - start, sb.errors));
    end
    total = 0.0;
    for (int o = 0; o < 4; o++) begin
      sb.note($sformatf("output %s: %0.3f flits per cycle", port_name(o), real'(sb.flits_out[o] - out_start[o]) / cycles));
      total += real'(sb.flits_out[o] - out_start[o]);
    end
    for (int p = 0; p < 4; p++) begin
      sb.note($sformatf("input %s: %0.3f flits per cycle", port_name(p), real'(flits_in[p] - in_start[p]) / cycles));
    end
    sb.note($sformatf("local port: %0.3f flits in, %0.3f flits out per chiplet cycle",
                   real'(cpl_flits_sent[0] + cpl_flits_sent[1] - local_start[0] - local_start[1]) / (cycles * 0.834),
                   real'(sb.flits_out[PORT_L] - out_start[PORT_L]) / (cycles * 0.834)));
    $display("FIGURE workload_mesh_flits_per_cycle %0.3f", total / cycles);
    drain(4000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // vc_stream: one VC from W to E
  // ------------------------------------------------------------------
  task automatic run_vc_stream();
    longint start;
    longint out_start;
    int cycles;
    real percent;
    real expected;
    packet probe;
    power_up(3'd1);

    // time one head across the tile without contention
    probe = mesh_packet(PORT_W, 1'b0, 3'd3, OP_READ, 0, 4'd0, 1'b1);
    hop_head = probe.flit_data[0];
    hop_sent_cycle = -1;
    wait_fab(30);
    sb.note($sformatf("mesh hop W to E: %0d cycles from the input port to the output port", hop_cycles));
    if (hop_cycles != 2) sb.fail($sformatf("mesh hop takes %0d cycles, expected 2 (buffer write, allocation)", hop_cycles));
    $display("FIGURE mesh_hop_cycles %0d", hop_cycles);

    // stream long packets on VC 0
    mesh_rate[PORT_W] = 100;
    mesh_dest_mode[PORT_W] = DEST_FIXED;
    mesh_fixed_dest[PORT_W] = 3'd3;
    mesh_vc_mode[PORT_W] = 1;
    mesh_long[PORT_W] = 1'b1;
    wait_fab(200);
    start = fab_cycle;
    out_start = sb.flits_out[PORT_E];
    cycles = 2000;
    wait_fab(cycles);
    percent = 100.0 * real'(sb.flits_out[PORT_E] - out_start) / real'(fab_cycle - start);
    expected = VC_DEPTH >= 5 ? 100.0 : 100.0 * VC_DEPTH / 5.0;
    sb.note($sformatf("VC_DEPTH %0d: one VC moves %0.1f%% of the port rate, expected %0.1f%%", VC_DEPTH, percent,
                   expected));
    $display("FIGURE vc_stream_pct %0.1f", percent);
    if (percent < expected - 1.0 || percent > expected + 1.0) begin
      sb.fail($sformatf("vc_stream rate %0.1f%% against %0.1f%% for VC_DEPTH %0d", percent, expected, VC_DEPTH));
    end

    // hold the neighbour's buffer: the tile must stop after VC_DEPTH flits
    sink_hold[PORT_E] = 1'b1;
    out_start = sb.flits_out[PORT_E];
    wait_fab(100);
    sb.note($sformatf("%0d flits sent into a held neighbour buffer, which now holds %0d of %0d",
                      sb.flits_out[PORT_E] - out_start, sink_occupancy[PORT_E][0], VC_DEPTH));
    if (sink_occupancy[PORT_E][0] != VC_DEPTH) begin
      sb.fail($sformatf("held neighbour buffer holds %0d flits, expected VC_DEPTH %0d", sink_occupancy[PORT_E][0],
                        VC_DEPTH));
    end
    sink_hold[PORT_E] = 1'b0;
    drain(2000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // latency: local input register to mesh output register
  // ------------------------------------------------------------------
  task automatic run_latency();
    logic [2:0] dests [4];
    flit_item f;
    packet probe;
    power_up(3'd1);
    allow_all();
    dests[0] = 3'd0;
    dests[1] = 3'd3;
    dests[2] = 3'd5;
    dests[3] = 3'd2;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 4; i++) begin
        f = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(dests[i], 28'(16'h700 + round * 4 + i), 8'(round * 4 + i)));
        f.latency_probe = 1'b1;
        wait_local_sent();
        wait_fab(20 + i);
        if (probe_active) begin
          sb.fail($sformatf("latency probe to tile %0d never left the tile", dests[i]));
          probe_active = 1'b0;
        end
      end
    end

    // one hop on the mesh for comparison
    probe = mesh_packet(PORT_E, 1'b0, 3'd0, OP_READ, 0, 4'd0, 1'b1);
    hop_head = probe.flit_data[0];
    wait_fab(30);
    $display("FIGURE mesh_hop_cycles %0d", hop_cycles);
    if (hop_cycles != 2) sb.fail($sformatf("mesh hop takes %0d cycles, expected 2", hop_cycles));

    // The ingress FIFO crossing is taken as its specified worst case: the head is in the local input
    // register two fabric edges after the first edge that follows its chiplet write edge.
    sb.note("latency counted from the second fabric edge after the ingress write, the crossing subtracted");
    $display("FIGURE latency_cycles %0d", probe_latency_max);
    if (probe_latency_max < 0) sb.fail("no latency probe was measured");
    if (probe_latency_max > 7) sb.fail($sformatf("header latency %0d cycles, limit 7", probe_latency_max));
    drain(1000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // monitor: the model's vectors, then the error path under a stalled chiplet
  // ------------------------------------------------------------------
  task automatic apply_vectors(string file);
    int line;
    logic [63:0] op;
    bit race_armed;
    logic [63:0] race [5];
    flit_item f;
    int flits;
    for (int i = 0; i < VECTOR_WORDS; i++) vectors[i] = 64'd0;
    $readmemh(file, vectors);
    sb.note($sformatf("applying %s", file));
    race_armed = 1'b0;
    flits = 0;
    for (line = 0; line < VECTOR_WORDS / 8; line++) begin
      op = vectors[line * 8];
      case (op)
        64'd0: break;
        64'd1: begin
          wait_local_sent();
          sb.tile_id = vectors[line * 8 + 1][2:0];
          cfg_tile_id = sb.tile_id;
          wait_fab(4);
        end
        64'd2: begin
          wait_local_sent();
          cfg_write(vectors[line * 8 + 1][6:0], vectors[line * 8 + 2][31:0]);
        end
        64'd3: begin
          wait_local_sent();
          epoch_pulse();
        end
        64'd4: begin
          f = local_flit(vectors[line * 8 + 1][2], vectors[line * 8 + 1][1:0], vectors[line * 8 + 2]);
          f.use_vector = 1'b1;
          f.vector_outcome = int'(vectors[line * 8 + 3]);
          f.vector_port = int'(vectors[line * 8 + 4]);
          f.vector_forward_type = vectors[line * 8 + 1][5:4];
          f.vector_forward = vectors[line * 8 + 5];
          f.vector_record = vectors[line * 8 + 6];
          f.vector_error = vectors[line * 8 + 7];
          if (race_armed) begin
            f.has_race = 1'b1;
            f.race_addr = race[0][6:0];
            f.race_data = race[1][31:0];
            f.race_before = int'(race[2]);
            f.race_after = int'(race[3]);
            race_armed = 1'b0;
            wait_local_sent();
          end
          flits++;
        end
        64'd5: begin
          wait_local_sent();
          race_armed = 1'b1;
          for (int c = 0; c < 4; c++) race[c] = vectors[line * 8 + 1 + c];
        end
        64'd6: begin
          wait_local_sent();
          if (vectors[line * 8 + 1] == 64'd0) begin
            while (cfg_rec_valid === 1'b1) @(negedge fab_clk);
            record_ack_enable = 1'b0;
          end else begin
            record_ack_enable = 1'b1;
          end
        end
        default: sb.fail($sformatf("%s line %0d: unknown operation %0d", file, line, op));
      endcase
    end
    wait_local_sent();
    sb.note($sformatf("%s: %0d flits applied", file, flits));
  endtask

  task automatic run_monitor();
    int sent;
    longint start;
    flit_item f;
    flit_item bound_checks [300];
    logic [27:0] base_page [16];
    logic [27:0] limit_page [16];
    power_up(3'd5);
    apply_vectors("tests/cases/monitor_cases.hex");
    drain(2000, 1'b0);
    apply_vectors("tests/cases/record_cases.hex");
    drain(2000, 1'b0);

    // denials while the chiplet takes no responses: no loss, and the chiplet runs out of request credits
    sb.note("error path with the chiplet's response buffer held");
    sb.tile_id = 3'd5;
    cfg_tile_id = 3'd5;
    allow_all();
    cfg_bucket(0, 0, 0, 1'b0);
    record_ack_enable = 1'b1;
    wait_fab(20);
    cpl_drain_hold[1] = 1'b1;
    start = cpl_flits_sent[0];
    for (int i = 0; i < 60; i++) begin
      void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd5, 28'(i), 8'(i))));
    end
    wait_fab(600);
    sent = int'(cpl_flits_sent[0] - start);
    sb.note($sformatf("%0d denied requests sent while responses were held", sent));
    if (sent >= 60) sb.fail("denied requests never ran out of slot credits while their responses were held");
    cpl_drain_hold[1] = 1'b0;
    drain(3000, 1'b1);

    // compare random entry bounds with pages at and next to them
    // A page that carries or borrows across bit k of a bound checks each level of the compare trees.
    sb.note("random entry bounds against neighbouring pages");
    for (int entry = 0; entry < 16; entry++) begin
      logic [28:0] top;
      base_page[entry] = 28'($urandom());
      top = 29'(base_page[entry]) + 29'($urandom()) % (29'd1 << $urandom_range(28));
      limit_page[entry] = top[28] ? 28'hfff_ffff : top[27:0];
      if ($urandom_range(7) == 0) limit_page[entry] = 28'($urandom());
      cfg_entry(entry, base_page[entry], limit_page[entry], 8'($urandom()) | 8'h20, other_tile(), 1'b1,
                1'($urandom()), 1'b1);
    end
    for (int i = 0; i < 300; i++) begin
      int entry;
      logic [27:0] page;
      logic [27:0] low_bits;
      entry = $urandom_range(15);
      low_bits = (28'd1 << $urandom_range(1, 27)) - 28'd1;
      case ($urandom_range(7))
        0: page = base_page[entry] - 28'd1;
        1: page = base_page[entry];
        2: page = limit_page[entry];
        3: page = limit_page[entry] + 28'd1;
        4: page = base_page[entry] ^ (28'd1 << $urandom_range(27));
        5: page = limit_page[entry] ^ (28'd1 << $urandom_range(27));
        6: page = (base_page[entry] | low_bits) + 28'd1;
        default: page = (limit_page[entry] & ~low_bits) - 28'd1;
      endcase
      bound_checks[i] = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(sb.table_dest[entry], page, 8'(i)));
    end
    wait_local_sent();
    sent = 0;
    foreach (bound_checks[i]) if (bound_checks[i].expected != null) sent++;
    sb.note($sformatf("%0d of 300 requests inside an entry, the rest denied", sent));
    for (int entry = 0; entry < 16; entry++) cfg_entry(entry, 28'h0, 28'h0, 8'h0, 3'd0, 1'b0, 1'b0, 1'b0);
    drain(3000, 1'b1);

    // walk each entry alone through pages just inside its bounds
    // For each bit k the page differs from the bound first at bit k, on the inside, and then
    // matches it down to a random bit below which it lies on the outside. A random bound and its
    // complement give each k both ways, so every node of the compare trees decides some page.
    sb.note("pages just inside each entry's bounds, first differing at every bit");
    for (int entry = 0; entry < 16; entry++) begin
      logic [27:0] pattern;
      pattern = 28'($urandom());
      for (int pass = 0; pass < 4; pass++) begin
        logic [27:0] bound;
        bound = pass[0] ? ~pattern : pattern;
        if (pass < 2) cfg_entry(entry, bound, 28'hfff_ffff, 8'h20, 3'd6, 1'b1, 1'b0, 1'b1);
        else cfg_entry(entry, 28'h0, bound, 8'h20, 3'd6, 1'b1, 1'b0, 1'b1);
        for (int k = 1; k < 28; k++) begin
          logic [27:0] low_bits;
          logic [27:0] page;
          low_bits = (28'd1 << $urandom_range(k)) - 28'd1;
          if (pass < 2) begin
            page = bound[k] ? (bound | ((28'd1 << k) - 28'd1)) + 28'd1 : (bound | (28'd1 << k)) & ~low_bits;
          end else begin
            page = !bound[k] ? (bound & ~((28'd1 << k) - 28'd1)) - 28'd1 : (bound & ~(28'd1 << k)) | low_bits;
          end
          void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, page, 8'(k))));
        end
        wait_local_sent();
      end
      cfg_entry(entry, 28'h0, 28'h0, 8'h0, 3'd0, 1'b0, 1'b0, 1'b0);
    end
    allow_all();
    drain(3000, 1'b1);

    // token bucket against the own reference, with epochs between bursts
    sb.note("token bucket with epochs");
    cfg_bucket(3, 5, 2, 1'b1);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 7; i++) begin
        void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, 28'(16'h100 + i), 8'(round * 8 + i))));
      end
      wait_local_sent();
      repeat (round + 1) epoch_pulse();
      wait_fab(4);
    end

    // time an epoch to land in the take cycle of a request, from counts 0, 1 and 2
    // The next four requests show min(count - take + refill, depth), and the request
    // that finds the count at 0 is denied in the cycle of the refill.
    sb.note("epoch in the cycle of a token take");
    for (int count = 0; count < 3; count++) begin
      cfg_bucket(2, 3, count, 1'b1);
      wait_fab(4);
      f = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, 28'h180, 8'(8'h40 + count * 8)));
      f.has_race = 1'b1;
      f.race_epoch = 1'b1;
      wait_local_sent();
      for (int i = 1; i < 5; i++) begin
        void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, 28'h180, 8'(8'h40 + count * 8 + i))));
      end
      wait_local_sent();
    end
    cfg_bucket(0, 0, 0, 1'b0);
    drain(2000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // policy_move: an entry moved under a stream of requests to both regions
  // ------------------------------------------------------------------
  task automatic move_entry(logic [27:0] base, logic [27:0] limit, int gap);
    cfg_write(7'h0, {4'd0, base});
    wait_fab(gap);
    cfg_write(7'h1, {4'd0, limit});
    wait_fab(gap);
    cfg_write(7'h2, {1'b1, 13'd0, 1'b0, 1'b1, 5'd0, 3'd6, 8'hff});
  endtask

  function automatic void check_switch(int group, string name);
    int first_new;
    int old_count;
    int new_count;
    bit allowed;
    bit region_b;
    first_new = -1;
    old_count = 0;
    new_count = 0;
    foreach (sb.group_log[i]) begin
      packet e;
      e = sb.group_log[i];
      if (e.group != group) continue;
      allowed = e.seen;
      region_b = e.second_region;
      if (!e.seen && !(e.partner != null && e.partner.seen)) begin
        sb.fail($sformatf("%s: request %h has no outcome", name, e.flit_data[0]));
        continue;
      end
      if (allowed != region_b) begin
        if (first_new >= 0) begin
          sb.fail($sformatf("%s: request %h decided by the old entry after the new one applied", name,
                         e.flit_data[0]));
        end
        old_count++;
      end else begin
        if (first_new < 0) first_new = i;
        new_count++;
      end
    end
    sb.note($sformatf("%s: %0d requests saw the old entry, %0d the new one", name, old_count, new_count));
    if (old_count == 0 || new_count == 0) sb.fail($sformatf("%s: the move did not fall inside the stream", name));
  endfunction

  task automatic stream_move(int group, logic [27:0] page_old, logic [27:0] page_new, logic [27:0] base,
                             logic [27:0] limit);
    flit_item f;
    for (int i = 0; i < 180; i++) begin
      f = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, page_old + 28'(i % 64), 8'(i)));
      f.uncertain = 1'b1;
      f.group = group;
      f.second_region = 1'b0;
      f = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, page_new + 28'(i % 64), 8'(i)));
      f.uncertain = 1'b1;
      f.group = group;
      f.second_region = 1'b1;
      void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, 28'h8000 + 28'(i % 64), 8'(i))));
    end
    wait_fab(150);
    move_entry(base, limit, 20);
    wait_local_sent();
    drain(3000, 1'b1);
  endtask

  task automatic run_policy_move();
    power_up(3'd4);
    cfg_entry(0, 28'h4000, 28'h40ff, 8'hff, 3'd6, 1'b1, 1'b0, 1'b1);
    cfg_entry(1, 28'h8000, 28'h80ff, 8'hff, 3'd6, 1'b1, 1'b0, 1'b1);
    wait_fab(10);

    // move down: a base written alone would open both regions
    stream_move(1, 28'h4000, 28'h1000, 28'h1000, 28'h10ff);
    check_switch(1, "move below");

    // move up: a base written alone would close both regions
    stream_move(2, 28'h1000, 28'h6000, 28'h6000, 28'h60ff);
    check_switch(2, "move above");
  endtask

  // ------------------------------------------------------------------
  // peer_deny: peers read the chiplet while its own reads are denied
  // ------------------------------------------------------------------
  task automatic run_peer_deny();
    longint response_start;
    longint request_start;
    int responses;
    int requests;
    power_up(3'd5);
    cfg_entry(0, 28'h0, 28'hfff_ffff, 8'hff, 3'd6, 1'b1, 1'b1, 1'b1);
    cpl_responder = 1'b1;
    mesh_rate[PORT_E] = 40;
    mesh_dest_mode[PORT_E] = DEST_LOCAL;
    mesh_vc_mode[PORT_E] = 1;
    mesh_rate[PORT_W] = 30;
    mesh_dest_mode[PORT_W] = DEST_LOCAL;
    mesh_vc_mode[PORT_W] = 2;
    for (int i = 0; i < 300; i++) begin
      void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd4, 28'(16'h200 + i), 8'(3 * i))));
      void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd4, 28'(16'h200 + i), 8'(3 * i + 1))));
      void'(local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd6, 28'(16'h200 + i), 8'(3 * i + 2))));
    end
    wait_fab(600);

    // hold the chiplet's response buffer and the record acknowledge
    sb.note("responses held at the chiplet, records not taken");
    cpl_drain_hold[1] = 1'b1;
    record_ack_enable = 1'b0;
    response_start = cpl_flits_sent[1];
    request_start = sb.flits_out[PORT_L];
    wait_fab(600);
    responses = int'(cpl_flits_sent[1] - response_start);
    requests = int'(sb.flits_out[PORT_L] - request_start);
    sb.note($sformatf("while held: %0d response flits from the chiplet, %0d flits to it", responses, requests));
    if (responses < 100) sb.fail($sformatf("chiplet responses stalled behind denied requests (%0d flits)", responses));
    cpl_drain_hold[1] = 1'b0;
    record_ack_enable = 1'b1;
    wait_fab(400);
    mesh_rate[PORT_E] = 0;
    mesh_rate[PORT_W] = 0;
    wait_local_sent();
    drain(4000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // local_stream: one class alone at the local port
  // ------------------------------------------------------------------
  task automatic measure_local(logic vc, string figure);
    longint start;
    longint sent_start;
    real percent;
    cpl_vc_mode = vc ? 2 : 1;
    cpl_long = 1'b1;
    cpl_rate = 100;
    wait_fab(300);
    start = cpl_cycle;
    sent_start = cpl_flits_sent[vc];
    wait_fab(2400);
    percent = 100.0 * real'(cpl_flits_sent[vc] - sent_start) / real'(cpl_cycle - start);
    sb.note($sformatf("VC%0d alone at the local port: %0.1f%% of the chiplet cycles carry a flit", vc, percent));
    $display("FIGURE %s %0.1f", figure, percent);
    if (percent < 99.0) sb.fail($sformatf("one VC fills only %0.1f%% of the local port", percent));
    cpl_rate = 0;
    wait_local_sent();
  endtask

  task automatic run_local_stream();
    longint heads_start [4];
    int heads [4];
    power_up(3'd6);
    allow_all();
    mesh_rate[PORT_E] = 30;
    mesh_dest_mode[PORT_E] = DEST_LOCAL;
    mesh_vc_mode[PORT_E] = 1;
    mesh_rate[PORT_W] = 30;
    mesh_dest_mode[PORT_W] = DEST_LOCAL;
    mesh_vc_mode[PORT_W] = 1;
    measure_local(1'b1, "local_stream_pct");
    measure_local(1'b0, "local_stream_request_pct");

    // hold the chiplet's request buffer under the neighbours' requests: the tile stops at its credits
    cpl_drain_hold[0] = 1'b1;
    wait_fab(300);
    sb.note($sformatf("held chiplet request buffer holds %0d of %0d flits", cpl_buffer[0], CHIPLET_DEPTH));
    if (cpl_buffer[0] != CHIPLET_DEPTH) begin
      sb.fail($sformatf("held chiplet request buffer holds %0d flits, expected %0d", cpl_buffer[0], CHIPLET_DEPTH));
    end
    cpl_drain_hold[0] = 1'b0;

    // stream long requests from two neighbours to the chiplet: round robin gives each half
    drain(4000, 1'b1);
    for (int p = PORT_E; p <= PORT_W; p += 2) begin
      heads_start[p] = sb.heads_from[p][PORT_L];
      mesh_rate[p] = 100;
      mesh_long[p] = 1'b1;
    end
    cpl_vc_mode = 0;
    cpl_long = 1'b0;
    cpl_rate = 50;
    wait_fab(600);

    // stop every flop in mid-traffic through test_mode, then carry on as if nothing happened
    freeze_tile(60.0);
    wait_fab(600);
    cpl_rate = 0;
    for (int p = PORT_E; p <= PORT_W; p += 2) begin
      heads[p] = int'(sb.heads_from[p][PORT_L] - heads_start[p]);
      mesh_rate[p] = 0;
      mesh_long[p] = 1'b0;
    end
    sb.note($sformatf("packets to the chiplet from E and W: %0d and %0d", heads[PORT_E], heads[PORT_W]));
    if (heads[PORT_E] < 40 || heads[PORT_W] < 40 || heads[PORT_E] > heads[PORT_W] + 2 || heads[PORT_W] > heads[PORT_E] + 2) begin
      sb.fail("the local output does not alternate between two streaming inputs");
    end

    // send packets that run past their length from a neighbour: the router passes them whole
    sb.note("packets longer than their length from a neighbour to the chiplet");
    void'(mesh_packet(PORT_E, 1'b1, sb.tile_id, OP_READ_DATA, 1, sb.generation, 1'b1, 4));
    void'(mesh_packet(PORT_W, 1'b0, sb.tile_id, OP_WRITE, 0, 4'd0, 1'b1, 3));
    drain(4000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------
  int stall_pct = 10;

  task automatic restart_traffic();
    set_mesh_traffic(40, DEST_UNIFORM);
    for (int p = 0; p < 4; p++) sink_stall_pct[p] = stall_pct;
    cpl_rate = 50;
    cpl_vc_mode = 0;
    cpl_long = 1'b0;
  endtask

  // wait for the first cycle after the fabric's synchronized reset ends
  task automatic wait_fabric_release();
    @(negedge fab_clk);
    while (fab_sync_second !== 1'b1) @(negedge fab_clk);
  endtask

  // The reference decides a request when the chiplet sends it, so the chiplet waits while the
  // table is rewritten after a fabric reset.
  task automatic after_reset(bit fabric);
    if (fabric) cpl_pause = 1'b1;
    wait_link_up(2000);
    if (fabric) begin
      allow_all();
      wait_fab(4);
      cpl_pause = 1'b0;
    end
    drain(4000, 1'b1);
  endtask

  task automatic fabric_reset_first_access();
    flit_item f;
    packet e;
    for (int p = 0; p < 4; p++) begin
      mesh_first_access[p] = 1'b1;
      mesh_early_access[p] = 1'b1;
    end
    pulse_reset(1'b1, 1'b0, reset_min_ns);

    // write in the last cycle of the synchronized reset, which must be ignored: entry 1 for tile 1
    while (!(fab_sync_first === 1'b1 && fab_sync_second !== 1'b1)) @(negedge fab_clk);
    cfg_wr_en = 1'b1;
    cfg_wr_addr = 7'h6;
    cfg_wr_data = {1'b1, 13'd0, 1'b1, 1'b1, 5'd0, 3'd1, 8'hff};
    sb.note("configuration write in the last cycle of the fabric reset");

    // write in the first cycle after the reset ends: commit entry 0 for page 0 of tile 0
    wait_fabric_release();
    cfg_wr_en = 1'b1;
    cfg_wr_addr = 7'h2;
    cfg_wr_data = {1'b1, 13'd0, 1'b1, 1'b1, 5'd0, 3'd0, 8'hff};
    sb.shadow_write(7'h2, cfg_wr_data);
    sb.note("configuration write in the first cycle after the fabric reset");
    @(negedge fab_clk);
    cfg_wr_en = 1'b0;
    cpl_rate = 0;
    wait_link_up(2000);
    f = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd0, 28'h0, 8'h77));
    wait_local_sent();
    e = f.expected;
    if (e == null) sb.fail("request to page 0 was not allowed after the first-cycle configuration write");
    f = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd1, 28'h0, 8'h78));
    wait_local_sent();
    if (f.expected != null) sb.fail("the bench expected the request to tile 1 to pass");

    // hold every neighbour buffer, so that a credit taken during the reset overflows one
    for (int p = 0; p < 4; p++) sink_hold[p] = 1'b1;
    wait_fab(200);
    for (int p = 0; p < 4; p++) begin
      sb.note($sformatf("held neighbour %s holds %0d and %0d flits", port_name(p), sink_occupancy[p][0],
                        sink_occupancy[p][1]));
      sink_hold[p] = 1'b0;
    end
    allow_all();
    drain(4000, 1'b1);
  endtask

  task automatic sweep(bit fabric, bit egress, int offset);
    packet e;
    flit_item f;
    int serial;
    set_mesh_traffic(0, DEST_UNIFORM);
    cpl_rate = 0;
    if (egress) begin
      e = mesh_packet(PORT_W, 1'b0, sb.tile_id, OP_WRITE, 3, 4'd0, 1'b1);
      wait_fab(offset);
    end else begin
      serial = sb.next_serial();
      f = local_flit(1'b0, TYPE_HEAD, make_head(3'd3, sb.tile_id, OP_WRITE, 3'd3, 8'(serial), {3'd4, 25'(serial), 12'h0},
                                                 4'd0));
      for (int i = 1; i < 5; i++) void'(local_flit(1'b0, i == 4 ? TYPE_TAIL : TYPE_BODY, body_data(serial, i)));
      while (!cpl_out_valid) @(negedge cpl_clk);
      repeat (offset) @(negedge cpl_clk);
    end
    pulse_reset(fabric, !fabric, reset_min_ns);
    after_reset(fabric);
  endtask

  // The generation after two resets that may overlap is learnt from the next stamped head.
  task automatic staggered_resets(bit fabric_first, real offset_ns, real first_ns, real second_ns);
    fork
      begin
        clear_of_edges();
        if (fabric_first) begin
          fab_rst_n = 1'b0;
          on_fabric_reset();
        end else begin
          cpl_rst_n = 1'b0;
          on_chiplet_reset();
        end
        #(first_ns);
        clear_of_edges();
        if (fabric_first) fab_rst_n = 1'b1;
        else cpl_rst_n = 1'b1;
      end
      begin
        #(offset_ns);
        clear_of_edges();
        if (fabric_first) begin
          cpl_rst_n = 1'b0;
          on_chiplet_reset();
        end else begin
          fab_rst_n = 1'b0;
          on_fabric_reset();
        end
        #(second_ns);
        clear_of_edges();
        if (fabric_first) cpl_rst_n = 1'b1;
        else fab_rst_n = 1'b1;
      end
    join
    sb.generation_known = 1'b0;
  endtask

  task automatic run_resets();
    int start_cycles;
    power_up(3'd2);
    allow_all();
    restart_traffic();
    wait_fab(300);

    // fabric reset alone in mid-traffic, with accesses in its first cycle
    sb.note("fabric reset alone in mid-traffic");
    fabric_reset_first_access();

    // chiplet reset alone in mid-traffic, and a flit offered while the link is down
    sb.note("chiplet reset alone in mid-traffic");
    restart_traffic();
    wait_fab(300);
    pulse_reset(1'b0, 1'b1, reset_min_ns);
    repeat (4) @(negedge cpl_clk);
    cpl_junk_pending = 1'b1;
    after_reset(1'b0);

    // a flit offered at lcl_rx during a fabric reset
    restart_traffic();
    wait_fab(200);
    cpl_junk_pending = 1'b1;
    pulse_reset(1'b1, 1'b0, reset_min_ns);
    after_reset(1'b1);

    // each reset at every cycle of a transfer across the boundary
    for (int offset = 0; offset < 10; offset++) begin
      sb.note($sformatf("transfer offset %0d", offset));
      sweep(1'b0, 1'b0, offset);
      sweep(1'b1, 1'b0, offset);
      sweep(1'b0, 1'b1, offset);
      sweep(1'b1, 1'b1, offset);
    end

    // both resets together from random traffic states
    for (int round = 0; round < 3; round++) begin
      sb.note($sformatf("both resets together, round %0d", round));
      restart_traffic();
      wait_fab($urandom_range(100, 400));
      pulse_reset(1'b1, 1'b1, reset_min_ns);
      after_reset(1'b1);
    end

    // both resets in either order, overlapping or just apart, each at least the minimum
    for (int round = 0; round < 6; round++) begin
      real offset_ns;
      real first_ns;
      real second_ns;
      offset_ns = real'($urandom_range(9000)) / 1000.0;
      first_ns = reset_min_ns + real'($urandom_range(3000)) / 1000.0;
      second_ns = reset_min_ns + real'($urandom_range(3000)) / 1000.0;
      sb.note($sformatf("%s reset first, the other %0.3f ns later", round[0] ? "chiplet" : "fabric", offset_ns));
      restart_traffic();
      wait_fab($urandom_range(100, 300));
      staggered_resets(!round[0], offset_ns, first_ns, second_ns);
      after_reset(1'b1);
    end

    restart_traffic();
    wait_fab(300);
    drain(4000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // link_down: the chiplet held in reset under mesh traffic
  // ------------------------------------------------------------------
  task automatic run_link_down();
    flit_item f;
    packet e;
    logic [63:0] stale_request;
    logic [3:0] old_generation;
    longint out_start;
    longint start;
    real rate;
    power_up(3'd1);
    allow_all();
    restart_traffic();
    wait_fab(300);

    // a request whose response will come back after the reset
    f = local_flit(1'b0, TYPE_HEAD_TAIL, local_read(3'd3, 28'h55, 8'h5e));
    wait_local_sent();
    stale_request = f.data;
    old_generation = sb.generation;

    // hold the chiplet in reset
    clear_of_edges();
    cpl_rst_n = 1'b0;
    on_chiplet_reset();
    sb.note("chiplet held in reset");
    wait_fab(60);

    // send long responses for the chiplet from an idle mesh, and one for tile 0 behind them
    // The local output must sink them at once, however many credits it gathered while idle.
    drain(2000, 1'b0);
    wait_fab(40);
    for (int i = 0; i < 6; i++) void'(mesh_packet(PORT_E, 1'b1, sb.tile_id, OP_READ_DATA, 7, sb.generation, 1'b1));
    e = mesh_packet(PORT_E, 1'b1, 3'd0, OP_READ_DATA, 3, 4'd0, 1'b1);
    wait_fab(150);
    if (!e.seen) sb.fail("a response for tile 0 waited behind responses for the chiplet whose link is down");
    restart_traffic();
    wait_fab(100);
    sb.answer_certain = 1'b1;
    out_start = sb.flits_out[PORT_N] + sb.flits_out[PORT_E] + sb.flits_out[PORT_S] + sb.flits_out[PORT_W];
    start = fab_cycle;
    wait_fab(1000);
    rate = real'(sb.flits_out[PORT_N] + sb.flits_out[PORT_E] + sb.flits_out[PORT_S] + sb.flits_out[PORT_W] - out_start)
           / real'(fab_cycle - start);
    sb.note($sformatf("mesh outputs carry %0.3f flits per cycle while the chiplet is in reset", rate));
    $display("FIGURE link_down_mesh_flits_per_cycle %0.3f", rate);
    sb.answer_certain = 1'b0;
    for (int p = 0; p < 4; p++) mesh_dest_mode[p] = DEST_NOT_LOCAL;
    wait_fab(300);
    drain(3000, 1'b0);
    sb.check_pairs();
    foreach (sb.pair_list[i]) sb.pair_list[i].exactly_one = 1'b0;

    // release and check the stale response filter
    clear_of_edges();
    cpl_rst_n = 1'b1;
    wait_link_up(2000);
    if (sb.generation == old_generation) sb.fail("generation unchanged by the chiplet reset");
    void'(mesh_packet(PORT_E, 1'b1, sb.tile_id, OP_READ_DATA, 1,
                      stale_request[63:60] == 4'ha ? old_generation : stale_request[63:60], 1'b0));
    sb.note($sformatf("stale response with generation %0d sent, current %0d", old_generation, sb.generation));
    wait_fab(100);
    e = mesh_packet(PORT_E, 1'b1, sb.tile_id, OP_READ_DATA, 1, sb.generation, 1'b1);
    wait_fab(100);
    if (!e.seen) sb.fail("current-generation response not delivered after the link came back");
    restart_traffic();
    wait_fab(300);
    drain(4000, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // run selection
  // ------------------------------------------------------------------
  initial begin
    real period;
    real fabric_low;
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 10;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.833;
    void'($urandom(seed));
    reset_min_ns = 5.0 * (2 * CPL_HALF_PS) / 1000.0;
    fabric_low = 6.0 * $rtoi(period * 500.0 + 0.5) / 500.0;
    if (fabric_low > reset_min_ns) reset_min_ns = fabric_low;
    $display("noc_tile_tb: test %s, seed %0d, fab_clk %0.3f ns, cpl_clk 1.000 ns, VC_DEPTH %0d, reset %0.3f ns",
             test_name, seed, period, VC_DEPTH, reset_min_ns);
    case (test_name)
      "workload": run_workload();
      "vc_stream": run_vc_stream();
      "latency": run_latency();
      "monitor": run_monitor();
      "policy_move": run_policy_move();
      "peer_deny": run_peer_deny();
      "local_stream": run_local_stream();
      "resets": run_resets();
      "link_down": run_link_down();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    sb.check_pairs();
    $display("FIGURE cycles %0d", fab_cycle);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      sb.summary();
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #300000;
    $display("watchdog expired in test %s after %0d fabric cycles, %0d errors", test_name, fab_cycle, sb.errors);
    $display("BENCH FAIL");
    $finish;
  end
