// Fabric top testbench
`timescale 1ns/1ps

module noc_top_tb;

  `include "noc_top_harness.svh"

  // One VC alone moves a flit every chiplet cycle: LOCAL_DEPTH slots cover the 13.67 ns ingress loop
  // behind the PHY, and eight egress entries the 7.2 ns egress loop. The 1% covers the window edges.
  localparam real STREAM_FLOOR = 0.99;

  //--------------------------------------------------------------------------
  // workload: saturated uniform-random traffic, every header checked

  realtime load_start_ns;
  realtime load_end_ns;

  task automatic test_workload();
    longint sent_before[CHIPLETS];
    longint received_before[CHIPLETS];
    longint cycles_before[CHIPLETS];
    real ingress;
    real egress;
    real chiplet_cycles;
    real sent_total;
    real received_total;
    int delivered_before;
    int delivered_total;
    watchdog_ns = 9000.0;
    start_bench();
    program_allow_all();

    note("workload: every chiplet injects uniform-random requests every cycle, and every chiplet answers");
    for (int c = 0; c < CHIPLETS; c++) begin
      set_traffic(c, 100, 0, 1'b1);
      models[c].queue_limit = 2;
      models[c].write_percent = 50;
    end
    #200;

    // measure over a steady window
    load_start_ns = $realtime;
    delivered_before = 0;
    for (int c = 0; c < CHIPLETS; c++) begin
      sent_before[c] = models[c].sent_flits;
      received_before[c] = models[c].received_flits;
      cycles_before[c] = models[c].cycles;
      delivered_before += sb.delivered[c];
    end
    #1500;
    load_end_ns = $realtime;
    chiplet_cycles = 0.0;
    sent_total = 0.0;
    received_total = 0.0;
    delivered_total = -delivered_before;
    for (int c = 0; c < CHIPLETS; c++) begin
      chiplet_cycles += real'(models[c].cycles - cycles_before[c]);
      sent_total += real'(models[c].sent_flits - sent_before[c]);
      received_total += real'(models[c].received_flits - received_before[c]);
      delivered_total += sb.delivered[c];
      note($sformatf("chiplet %0d: sent %0d and received %0d flits in the window", c,
                     models[c].sent_flits - sent_before[c], models[c].received_flits - received_before[c]));
    end
    ingress = 100.0 * sent_total / chiplet_cycles;
    egress = 100.0 * received_total / chiplet_cycles;
    note($sformatf("workload: %0d packets delivered, ingress %0.1f%% and egress %0.1f%% of chiplet cycles",
                   delivered_total, ingress, egress));
    $display("FIGURE cycles %0d", int'((load_end_ns - load_start_ns) / fab_period_ns));
    $display("FIGURE load_start_ns %0d", int'(load_start_ns));
    $display("FIGURE load_end_ns %0d", int'(load_end_ns));
    $display("FIGURE ingress_pct %0.1f", ingress);
    $display("FIGURE egress_pct %0.1f", egress);
    $display("FIGURE fabric_flits_per_cycle %0.2f", received_total / ((load_end_ns - load_start_ns) / fab_period_ns));

    note("workload: draining");
    stop_traffic();
    wait_idle(3000.0, "workload drain");
    if (sb.denials != 0) sb.fail($sformatf("workload: %0d requests were denied", sb.denials));
    check_log("workload", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // stream: one VC alone from a chiplet, request and response class

  task automatic measure_stream(int source, int dest, bit responses, string what);
    longint received_before;
    longint cycles_before;
    real rate;
    models[dest].answer = 1'b0;
    models[source].enabled = 1'b1;
    models[source].request_percent = 100;
    models[source].queue_limit = 3;
    models[source].dest_mode = 2;
    models[source].fixed_dest = dest;
    models[source].min_length = 7;
    models[source].max_length = 7;
    models[source].write_percent = 100;
    models[source].responses_only = responses;
    #100;
    received_before = models[dest].received_flits;
    cycles_before = models[dest].cycles;
    #500;
    rate = real'(models[dest].received_flits - received_before) / real'(models[dest].cycles - cycles_before);
    note($sformatf("%s: chiplet %0d to %0d on VC %0d alone, %0.1f%% of chiplet cycles (floor %0.1f%%)", what,
                   source, dest, responses, 100.0 * rate, 100.0 * STREAM_FLOOR));
    $display("FIGURE %s_pct %0.1f", what, 100.0 * rate);
    if (rate < STREAM_FLOOR) begin
      sb.fail($sformatf("%s: one VC moved %0.1f%% of chiplet cycles, below %0.1f%%", what, 100.0 * rate,
                        100.0 * STREAM_FLOOR));
    end
    models[source].enabled = 1'b0;
    wait_idle(2000.0, what);
  endtask

  task automatic test_stream();
    watchdog_ns = 8000.0;
    start_bench();
    program_allow_all();
    measure_stream(0, 7, 1'b0, "request_stream");
    measure_stream(DRAM_WEST, 4, 1'b1, "response_stream");
    check_log("stream", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // routes: every source to every destination, in order per VC

  task automatic test_routes();
    watchdog_ns = 8000.0;
    start_bench();
    program_allow_all();
    note("routes: three requests from every chiplet to every other, each answered");
    for (int c = 0; c < CHIPLETS; c++) begin
      models[c].answer = 1'b1;
      for (int k = 0; k < 3; k++) begin
        for (int d = 0; d < CHIPLETS; d++) begin
          if (d != c) begin
            send(c, request(c, d, (k + d) % 2 == 0 ? OP_READ : OP_WRITE, (3 * k + d + c) % 8,
                            models[c].fresh_address()));
          end
        end
      end
    end

    // a request to its own tile is denied
    for (int c = 0; c < CHIPLETS; c++) begin
      send(c, request(c, c, OP_READ, 0, models[c].fresh_address()));
    end
    wait_idle(4000.0, "routes");
    check_log("routes", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // policy_ahb: a policy over AHB-Lite passes one request and blocks another

  task automatic test_policy_ahb();
    packet p;
    logic [63:0] head;
    logic [31:0] low;
    logic [31:0] high;
    watchdog_ns = 9000.0;
    start_bench();

    // an empty table denies every request
    note("policy_ahb: the table after reset denies a read");
    send(0, request(0, DRAM_WEST, OP_READ, 1, 40'h0000150000));
    wait_idle(400.0, "empty table");
    expect_irq(1'b0, "interrupt disabled");
    check_log("empty table", 1'b0);

    // program tile 0 (south row) and tile 5 (north row)
    note("policy_ahb: programming tile 0 entry 3 and tile 5 entry 9");
    program_entry(0, 3, 28'h100, 28'h1ff, entry_word(8'h01, DRAM_WEST, 1'b1, 1'b0));
    program_entry(5, 9, 28'h2000, 28'h2fff, entry_word(8'h20, DRAM_EAST, 1'b0, 1'b1));
    wait_fab(4);
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL");
    expect_irq(1'b0, "empty log");

    // allowed read, answered by the DRAM chiplet
    models[DRAM_WEST].answer = 1'b1;
    models[DRAM_EAST].answer = 1'b1;
    note("policy_ahb: allowed read from chiplet 0");
    send(0, request(0, DRAM_WEST, OP_READ, 3, 40'h0000150040));
    wait_idle(400.0, "allowed read");
    expect_irq(1'b0, "after an allowed request");

    // denied write: ERROR response, record, interrupt
    note("policy_ahb: denied write from chiplet 0");
    p = request(0, DRAM_WEST, OP_WRITE, 2, 40'h0000150080);
    head = p.data[0];
    send(0, p);
    wait_irq(1'b1, 400, "denied write");
    wait_idle(400.0, "denied write");
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS after one denial");
    ahb_read(ADDR_LOG_LO, low);
    ahb_read(ADDR_LOG_HI, high);
    if ({high, low} != make_record(0, head, VC_REQUEST, int'(REASON_NO_ENTRY))) begin
      sb.fail($sformatf("denied write logged as %016h, expected %016h", {high, low},
                        make_record(0, head, VC_REQUEST, int'(REASON_NO_ENTRY))));
    end
    void'(sb.records[0].pop_front());
    wait_irq(1'b0, 4, "log emptied");

    // denials of each kind, and passes from the north row
    note("policy_ahb: one request for each reason");
    send_alone(0, request(0, DRAM_WEST, OP_READ, 0, 40'h0000200000));
    send_alone(0, request(0, DRAM_EAST, OP_READ, 0, 40'h0000150000));
    send_alone(5, request(5, DRAM_EAST, OP_WRITE, 7, 40'h0002800000));
    send_alone(5, request(5, DRAM_EAST, OP_READ, 0, 40'h0002800000));
    send_alone(5, request(5, 5, OP_WRITE, 0, 40'h0002800000));
    send_alone(5, request(5, DRAM_EAST, OP_WRITE, 1, 40'h0002800ff8));
    p = request(5, DRAM_EAST, OP_READ, 0, 40'h0002801000);
    p.data[0][5:3] = 3'd3;
    send_alone(5, p);
    p = request(5, DRAM_EAST, OP_READ_DATA, 0, 40'h0002802000);
    p.vc = VC_REQUEST;
    send_alone(5, p);
    p = request(5, DRAM_EAST, OP_READ, 0, 40'h0002803000);
    p.vc = VC_RESPONSE;
    send_alone(5, p);
    send_alone(5, request(5, DRAM_EAST, OP_WRITE, 0, 40'h0002804004));
    p = request(5, DRAM_EAST, OP_WRITE, 0, 40'h0002805000);
    p.types[0] = TYPE_HEAD_TAIL;
    p.types.delete(1);
    p.data.delete(1);
    send_alone(5, p);
    wait_idle(600.0, "reasons");
    ahb_write(ADDR_CTRL, 32'h0);
    wait_irq(1'b0, 4, "interrupt disabled with records in the log");
    check_log("reasons", 1'b0);

    // two entries programmed with back-to-back writes
    note("policy_ahb: tile 0 entries 5 and 6 written with back-to-back transfers");
    ahb_gap = 0;
    program_entry(0, 5, 28'h500, 28'h5ff, entry_word(8'h01, DRAM_WEST, 1'b1, 1'b0));
    program_entry(0, 6, 28'h600, 28'h6ff, entry_word(8'h01, DRAM_WEST, 1'b1, 1'b0));
    ahb_gap = 1;
    wait_fab(4);
    send_alone(0, request(0, DRAM_WEST, OP_READ, 0, 40'h0000550000));
    send_alone(0, request(0, DRAM_WEST, OP_READ, 0, 40'h0000650000));
    send_alone(0, request(0, DRAM_WEST, OP_READ, 0, 40'h0000450000));
    send_alone(0, request(0, DRAM_WEST, OP_READ, 0, 40'h0000750000));
    wait_idle(400.0, "back-to-back entries");
    check_log("back-to-back entries", 1'b0);

    // invalidate both so that whatever they hold cannot pass later requests
    policy_write(0, 4 * 5 + 2, 32'h0);
    policy_write(0, 4 * 6 + 2, 32'h0);
    wait_fab(4);

    // move an entry while requests to both regions and the gap between are in flight
    note("policy_ahb: moving tile 0 entry 3 between pages 0x100 and 0x300 under traffic");
    fork
      begin
        for (int i = 0; i < 15; i++) begin
          logic [27:0] page;
          page = i % 3 == 0 ? 28'h150 : (i % 3 == 1 ? 28'h250 : 28'h350);
          p = request(0, DRAM_WEST, OP_READ, 0, {page, 12'(16 * i)});
          if (page != 28'h250) p.either_reason = int'(REASON_NO_ENTRY);
          send(0, p);
          #12;
        end
      end
      begin
        for (int m = 0; m < 6; m++) begin
          program_entry(0, 3, m % 2 == 0 ? 28'h300 : 28'h100, m % 2 == 0 ? 28'h3ff : 28'h1ff,
                        entry_word(8'h01, DRAM_WEST, 1'b1, 1'b0));
          #18;
        end
      end
    join
    wait_idle(800.0, "moving entry");
    check_log("moving entry", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // log: records colliding, a full log, pops in order, STATUS and LOST

  // Queue one packet at every chiplet on a falling edge, which all chiplet clocks share. Each
  // is written into its ingress FIFO at the third rising edge after it, so pick an edge whose
  // eight writes lie between the same two fabric edges: the heads then reach M1 together.
  task automatic send_in_one_cycle(packet burst[CHIPLETS]);
    realtime first;
    realtime last;
    realtime rise;
    bit clear;
    for (int attempt = 0; attempt < 20; attempt++) begin
      @(negedge cpl_clk[0]);
      first = 1.0e9;
      last = 0.0;
      for (int c = 0; c < CHIPLETS; c++) begin
        rise = cpl_rise_ns[c] + 3.0 * cpl_measured_ns[c];
        if (rise < first) first = rise;
        if (rise > last) last = rise;
      end
      clear = 1'b1;
      for (rise = fab_rise_ns; rise < last + 0.1; rise += fab_measured_ns) begin
        if (rise > first - 0.03 && rise < last + 0.03) clear = 1'b0;
      end
      if (clear) begin
        note($sformatf("log: ingress writes from %0.3f to %0.3f ns, within one fabric cycle", first, last));
        for (int c = 0; c < CHIPLETS; c++) send(c, burst[c]);
        return;
      end
    end
    sb.fail("log: no chiplet cycle puts the eight ingress writes into one fabric cycle");
  endtask

  task automatic test_log();
    packet burst[CHIPLETS];
    int denials;
    logic [31:0] first_low;
    logic [31:0] again_low;
    logic [31:0] lost;
    watchdog_ns = 8000.0;
    start_bench();

    // one denial at every tile in the same fabric cycle
    note("log: a denied read at all eight tiles in one cycle");
    for (int c = 0; c < CHIPLETS; c++) begin
      burst[c] = request(c, (c + 1) % CHIPLETS, OP_READ, 0, models[c].fresh_address());
    end
    send_in_one_cycle(burst);
    wait_idle(400.0, "eight tiles");
    ahb_expect(ADDR_STATUS, 32'd8, "STATUS after eight denials");
    check_log("eight tiles", 1'b0);

    // more denials than the log holds
    note("log: four denials at each tile, then one more each after a pause");
    denials = 0;
    for (int c = 0; c < CHIPLETS; c++) begin
      for (int k = 0; k < 4; k++) begin
        send(c, request(c, (c + 3) % CHIPLETS, OP_WRITE, k, models[c].fresh_address()));
        denials++;
      end
    end
    wait_idle(800.0, "burst");
    for (int c = 0; c < CHIPLETS; c++) begin
      send(c, request(c, (c + 5) % CHIPLETS, OP_READ, 0, models[c].fresh_address()));
      denials++;
    end
    wait_idle(400.0, "flush");
    ahb_expect(ADDR_STATUS, 32'd16, "STATUS of a full log");
    ahb_expect(ADDR_LOST, 32'(denials - 16), "LOST of a full log");
    expect_irq(1'b0, "full log, interrupt disabled");
    ahb_write(ADDR_CTRL, 32'h1);
    wait_irq(1'b1, 4, "full log, interrupt enabled");

    // LOG_LO does not pop
    ahb_read(ADDR_LOG_LO, first_low);
    ahb_read(ADDR_LOG_LO, again_low);
    if (first_low !== again_low) sb.fail($sformatf("LOG_LO read twice gave %08h then %08h", first_low, again_low));
    ahb_expect(ADDR_STATUS, 32'd16, "STATUS after LOG_LO reads");

    check_log_lossy("full log", denials);
    ahb_expect(ADDR_STATUS, 32'd0, "STATUS of an empty log");
    ahb_expect(ADDR_LOG_LO, 32'd0, "LOG_LO of an empty log");
    ahb_expect(ADDR_LOG_HI, 32'd0, "LOG_HI of an empty log");
    wait_irq(1'b0, 4, "emptied log");

    // LOST clears on a write
    ahb_read(ADDR_LOST, lost);
    if (lost == 32'd0) sb.fail("LOST was already 0 before its clear");
    ahb_write(ADDR_LOST, 32'hffffffff);
    sb.lost_total = 0;
    ahb_expect(ADDR_LOST, 32'd0, "LOST after a write");

    // a single record after the clear
    send(2, request(2, 7, OP_READ, 0, models[2].fresh_address()));
    wait_irq(1'b1, 400, "record after LOST clear");
    wait_idle(400.0, "after clear");
    check_log("after clear", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // epoch: EPOCH_PERIOD and the token bucket seen end to end

  task automatic test_epoch();
    int source;
    int dest;
    int passes;
    int denials;
    realtime gap_ns;
    realtime period_window_ns;
    watchdog_ns = 12000.0;
    start_bench();
    source = 4;
    dest = DRAM_EAST;
    models[dest].answer = 1'b1;
    program_entry(source, 0, 28'h0, 28'hfffffff, entry_word(8'h10, dest, 1'b1, 1'b1));

    // empty bucket: RATE
    note("epoch: empty bucket denies");
    program_bucket(source, 3, 5, 0, 1'b1);
    send(source, request(source, dest, OP_READ, 0, models[source].fresh_address()));
    wait_idle(400.0, "empty bucket");

    // one pulse gives three tokens
    note("epoch: one pulse, four requests");
    epoch_pulses(1);
    for (int k = 0; k < 4; k++) send(source, request(source, dest, OP_READ, 0, models[source].fresh_address()));
    wait_idle(400.0, "one pulse");

    // two pulses fill to the depth
    note("epoch: two pulses fill the bucket to its depth, six requests");
    epoch_pulses(2);
    for (int k = 0; k < 6; k++) send(source, request(source, dest, OP_WRITE, 1, models[source].fresh_address()));
    wait_idle(400.0, "two pulses");
    check_log("bucket", 1'b0);

    // free-running timer: one token per period
    note("epoch: EPOCH_PERIOD 99 with one token per pulse");
    program_bucket(source, 1, 1, 0, 1'b1);
    sb.tables[source].rate_unknown = 1'b1;
    sb.pass_times.delete();
    denials = sb.denials;
    ahb_write(ADDR_EPOCH_PERIOD, 32'd99);
    ahb_expect(ADDR_EPOCH_PERIOD, 32'd99, "EPOCH_PERIOD");
    period_window_ns = 100.0 * fab_period_ns;
    for (int k = 0; k < 100; k++) begin
      send(source, request(source, dest, OP_READ, 0, models[source].fresh_address()));
      #6;
    end
    ahb_write(ADDR_EPOCH_PERIOD, 32'd0);
    wait_idle(600.0, "free-running timer");
    passes = sb.pass_times.size();
    note($sformatf("epoch: %0d of 100 requests passed", passes));
    if (passes < 6 || passes > 8) begin
      sb.fail($sformatf("epoch: %0d requests passed in 600 ns, expected one per %0.1f ns", passes,
                        period_window_ns));
    end
    for (int i = 1; i < passes; i++) begin
      gap_ns = sb.pass_times[i] - sb.pass_times[i - 1];
      if (gap_ns < period_window_ns - 10.0 || gap_ns > period_window_ns + 10.0) begin
        sb.fail($sformatf("epoch: passes %0.1f ns apart, expected %0.1f ns", gap_ns, period_window_ns));
      end
    end

    // stop, disable and flush the tile's lost count with one more denial
    sb.tables[source].rate_unknown = 1'b0;
    program_bucket(source, 0, 0, 0, 1'b0);
    send(source, request(source, 5, OP_READ, 0, models[source].fresh_address()));
    wait_idle(400.0, "flush");
    check_log_lossy("timer", 100 - passes + 1);

    // bucket words written with back-to-back transfers
    note("epoch: bucket staged and committed with back-to-back transfers, one pulse, three requests");
    ahb_gap = 0;
    program_bucket(source, 2, 2, 0, 1'b1);
    ahb_gap = 1;
    epoch_pulses(1);
    for (int k = 0; k < 3; k++) send(source, request(source, dest, OP_READ, 0, models[source].fresh_address()));
    wait_idle(400.0, "back-to-back bucket");
    check_log("back-to-back bucket", 1'b0);

    // Refill 2 every fourth cycle under back-to-back requests, so that pulses and takes meet,
    // both at a full bucket and below it. A request comes at most every 1.2 fabric cycles, so
    // a full bucket of 16 never empties in 20 requests, and the scoreboard's count is raised
    // for the burst.
    note("epoch: pulses every fourth cycle under 20 back-to-back requests, then 17 from a full bucket");
    program_bucket(source, 2, 16, 16, 1'b1);
    ahb_write(ADDR_EPOCH_PERIOD, 32'd3);
    sb.tables[source].count = 1000;
    for (int k = 0; k < 20; k++) send(source, request(source, dest, OP_READ, 0, models[source].fresh_address()));
    wait_idle(400.0, "pulses under requests");
    ahb_write(ADDR_EPOCH_PERIOD, 32'd0);
    wait_fab(4);
    sb.tables[source].count = 16;
    for (int k = 0; k < 17; k++) send(source, request(source, dest, OP_READ, 0, models[source].fresh_address()));
    wait_idle(400.0, "full bucket");
    check_log("full bucket", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // reset_ahb: transfers in the first cycles after fab_rst_n rises

  task automatic test_reset_ahb();
    logic [63:0] head;
    int falls_before[CHIPLETS];
    watchdog_ns = 9000.0;

    // first release: CTRL and a policy commit too early, EPOCH_PERIOD in time
    #12.3;
    for (int c = 0; c < CHIPLETS; c++) cpl_rst_n[c] = 1'b1;
    #6;
    note("reset_ahb: writes at the first, second and third edge after fab_rst_n rises");
    release_with_writes(ADDR_CTRL, 32'h1, 16'(4 * 2), entry_word(8'hff, DRAM_WEST, 1'b1, 1'b1),
                        ADDR_EPOCH_PERIOD, 32'h123);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL written at the first edge");
    ahb_expect(ADDR_EPOCH_PERIOD, 32'h123, "EPOCH_PERIOD written at the third edge");
    ahb_write(ADDR_EPOCH_PERIOD, 32'h0);

    // a read in the cycle after a write returns the new value, and the write stays
    note("reset_ahb: reads right behind writes");
    ahb_gap = 0;
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL read in the cycle after its write");
    ahb_write(ADDR_EPOCH_PERIOD, 32'h31);
    ahb_expect(ADDR_EPOCH_PERIOD, 32'h31, "EPOCH_PERIOD read in the cycle after its write");
    ahb_gap = 1;
    wait_fab(3);
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL three cycles after a write that a read followed");
    ahb_expect(ADDR_EPOCH_PERIOD, 32'h31, "EPOCH_PERIOD three cycles after a write that a read followed");
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_write(ADDR_EPOCH_PERIOD, 32'h0);
    wait_links_up(600.0);
    send(0, request(0, DRAM_WEST, OP_READ, 0, 40'h0));
    wait_idle(400.0, "policy written at the second edge");
    check_log("after the first release", 1'b0);

    // traffic, then a fabric reset of minimum length in the middle of it
    program_allow_all();
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_write(ADDR_EPOCH_PERIOD, 32'h40);
    for (int c = 0; c < CHIPLETS; c++) set_traffic(c, 60, 0, 1'b1);
    #311.7;
    note($sformatf("reset_ahb: fabric reset of %0.3f ns in mid-traffic", reset_low_ns()));
    for (int c = 0; c < CHIPLETS; c++) falls_before[c] = link_falls[c];
    assert_fabric_reset(1'b0);
    release_with_writes(ADDR_CTRL, 32'h1, ADDR_POLICY_ALL + 16'(4 * 2), entry_word(8'hff, DRAM_EAST, 1'b1, 1'b1),
                        ADDR_EPOCH_PERIOD, 32'h55);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after the fabric reset");
    ahb_expect(ADDR_EPOCH_PERIOD, 32'h55, "EPOCH_PERIOD written at the third edge after the fabric reset");
    ahb_write(ADDR_EPOCH_PERIOD, 32'h0);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after the fabric reset");
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL written after the reset");
    expect_irq(1'b0, "empty log after the fabric reset");
    #40;
    wait_links_up(800.0);
    for (int c = 0; c < CHIPLETS; c++) begin
      if (link_falls[c] == falls_before[c]) sb.fail($sformatf("link of chiplet %0d did not drop in the fabric reset", c));
    end
    #100;
    sb.purge_optional();

    // the table was cleared at every tile: queued requests are denied
    for (int c = 0; c < CHIPLETS; c++) send(c, request(c, (c + 5) % CHIPLETS, OP_READ, 0, 40'h0));
    wait_idle(1500.0, "after the fabric reset");
    check_log("after the fabric reset", 1'b1);

    // traffic again after reprogramming
    program_allow_all();
    for (int c = 0; c < CHIPLETS; c++) set_traffic(c, 60, 0, 1'b1);
    #300;
    stop_traffic();
    wait_idle(2000.0, "traffic after the fabric reset");
    check_log("traffic after the fabric reset", 1'b0);
    for (int c = 0; c < CHIPLETS; c++) set_traffic(c, 60, 0, 1'b1);
    #200;

    // every reset together, at the minimum length, in mid-traffic
    note($sformatf("reset_ahb: fabric and chiplet resets together for %0.3f ns in mid-traffic", reset_low_ns()));
    for (int c = 0; c < CHIPLETS; c++) falls_before[c] = link_falls[c];
    assert_fabric_reset(1'b1);
    release_with_writes(ADDR_EPOCH_PERIOD, 32'h77, ADDR_CTRL, 32'h1, ADDR_LOST, 32'h0);
    ahb_expect(ADDR_EPOCH_PERIOD, 32'h0, "EPOCH_PERIOD written at the first edge after the joint reset");
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL written at the second edge after the joint reset");
    wait_links_up(800.0);
    for (int c = 0; c < CHIPLETS; c++) begin
      if (link_falls[c] == falls_before[c]) sb.fail($sformatf("link of chiplet %0d did not drop in the joint reset", c));
    end
    #100;
    sb.purge_optional();
    program_allow_all();
    for (int c = 0; c < CHIPLETS; c++) set_traffic(c, 60, 0, 1'b1);
    #250;
    stop_traffic();
    wait_idle(2000.0, "traffic after the joint reset");
    check_log("traffic after the joint reset", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // chiplet_reset: one chiplet held in reset under uniform traffic, then short resets

  // Responses still owed to a chiplet, queued at a responder or on their way
  function automatic int responses_owed(int chiplet_id);
    int owed;
    owed = 0;
    for (int c = 0; c < CHIPLETS; c++) begin
      foreach (models[c].out_q[1][i]) begin
        if (head_dest(models[c].out_q[1][i].data[0]) == chiplet_id) owed++;
      end
    end
    for (int s = 1; s < STREAMS; s += 2) owed += sb.expected[chiplet_id * STREAMS + s].items.size();
    return owed;
  endfunction

  task automatic test_chiplet_reset();
    int victim;
    int delivered_before[CHIPLETS];
    int answers_before;
    int stale_before;
    int resets;
    packet reads[4];
    realtime low_ns;
    realtime start;
    watchdog_ns = 12000.0;
    victim = 5;
    start_bench();
    program_allow_all();
    low_ns = reset_low_ns();

    // every chiplet sends uniform-random requests and answers, the DRAM chiplets late
    note("chiplet_reset: uniform requests from every chiplet, each answered");
    for (int c = 0; c < CHIPLETS; c++) begin
      set_traffic(c, 8, 0, 1'b1);
      models[c].latency_ns = (c == DRAM_WEST || c == DRAM_EAST) ? 250.0 : 40.0;
      models[c].response_limit = 4000;
    end
    #200;

    // give the DRAM chiplets reads to answer after the link is up again
    for (int k = 0; k < 4; k++) begin
      reads[k] = request(victim, k % 2 == 0 ? DRAM_WEST : DRAM_EAST, OP_READ, 1, models[victim].fresh_address());
      send(victim, reads[k]);
    end
    start = $realtime;
    while (reads[3].sent == 0 && $realtime - start < 200.0) #1;
    #20;

    // Hold the chiplet in reset. Requests that reach it in the last 60 ns may meet the link
    // down or up, so the scoreboard takes either outcome for them.
    note($sformatf("chiplet_reset: chiplet %0d held in reset for 200 ns", victim));
    for (int c = 0; c < CHIPLETS; c++) delivered_before[c] = sb.delivered[c];
    answers_before = sb.answers_expected;
    cpl_rst_n[victim] = 1'b0;
    sb.chiplet_reset(victim);
    for (int c = 0; c < CHIPLETS; c++) models[c].relax_open(victim);
    sb.down[victim] = LINK_DOWN;
    resets = 1;
    #140;
    sb.down[victim] = LINK_CHANGING;
    #60;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c != victim && sb.delivered[c] == delivered_before[c]) begin
        sb.fail($sformatf("chiplet %0d received nothing while chiplet %0d was in reset", c, victim));
      end
    end
    if (sb.answers_expected == answers_before) sb.fail("no request met the chiplet while its link was down");
    note($sformatf("chiplet_reset: %0d requests met the link down", sb.answers_expected - answers_before));

    // the rogue flit goes in the first cycle, the first credited flit is a write
    cpl_rst_n[victim] = 1'b1;
    arm_rogue(victim);
    send(victim, request(victim, DRAM_WEST, OP_WRITE, 3, models[victim].fresh_address()));
    wait_link_up(victim, 600.0);
    stale_before = sb.stale_sent[victim];
    note($sformatf("chiplet_reset: link of chiplet %0d up again", victim));
    #150;
    sb.down[victim] = LINK_UP;
    if (sb.stale_sent[victim] == stale_before) begin
      sb.fail("no stale response was sent toward the reset chiplet after its link came up, so the filter went untested");
    end
    note($sformatf("chiplet_reset: %0d stale responses sent toward chiplet %0d after its link came up",
                   sb.stale_sent[victim] - stale_before, victim));

    // resets of the minimum length, each starting a quarter of a fabric cycle later
    for (int k = 0; k < 4; k++) begin
      @(posedge fab_clk);
      #(0.05 + k * fab_measured_ns / 4.0);
      note($sformatf("chiplet_reset: chiplet %0d reset for %0.3f ns", victim, low_ns));
      chiplet_reset_pulse(victim, low_ns, LINK_CHANGING);
      resets++;
      wait_link_up(victim, 600.0);
      #100;
      sb.down[victim] = LINK_UP;
    end

    // Let nothing be owed to the chiplet, since a 4-bit generation tells responses apart over
    // fewer than 16 resets only. Then reset it until the count wraps to 0.
    models[victim].enabled = 1'b0;
    start = $realtime;
    while (responses_owed(victim) > 0 && $realtime - start < 1500.0) #10;
    if (responses_owed(victim) > 0) sb.fail($sformatf("%0d responses still owed to chiplet %0d", responses_owed(victim), victim));
    note($sformatf("chiplet_reset: resetting chiplet %0d from generation %0h until it wraps", victim,
                   sb.generation[victim]));
    do begin
      chiplet_reset_pulse(victim, low_ns, LINK_CHANGING);
      resets++;
      wait_link_up(victim, 600.0);
      #10;
    end while (sb.generation[victim] != 4'h0);
    #150;
    sb.down[victim] = LINK_UP;
    models[victim].enabled = 1'b1;
    note($sformatf("chiplet_reset: %0d resets of chiplet %0d, requests now carry generation 0", resets, victim));
    if (link_falls[victim] != resets) begin
      sb.fail($sformatf("link of chiplet %0d fell %0d times in %0d resets", victim, link_falls[victim], resets));
    end
    #200;

    stop_traffic();
    wait_idle(3000.0, "chiplet_reset drain");
    check_log("chiplet_reset", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // monitor: flit type, alignment, packet length and framing, generation stamp, then the
  // stimulus of the reference model's monitor cases, judged by the scoreboard's own monitor

  logic [63:0] cases[0:8191];
  bit replay_dirty;

  // Send one flit as given, then leave the monitor a few cycles before the next
  task automatic flit_alone(int tile, logic vc, logic [1:0] flit_type, logic [63:0] data);
    packet p;
    p = new();
    p.serial = sb.next_serial();
    p.origin = tile;
    p.raw = 1'b1;
    p.vc = vc;
    p.types.push_back(flit_type);
    p.data.push_back(data);
    send(tile, p);
    while (!models[tile].idle()) #1;
    #2;
  endtask

  function automatic logic [63:0] word(int tile, int index);
    return {16'hd47a, 8'(tile), 8'(index), 32'(sb.next_serial())};
  endfunction

  // Directed cases at one tile whose table allows every request
  task automatic monitor_rules(int tile, int dest);
    logic [63:0] head;
    note($sformatf("monitor: flit type, alignment and length at tile %0d", tile));

    // READ sent as a head with data, WRITE as a single flit: CLASS, rest dropped
    head = make_head(dest, tile, OP_READ, 1, 8'h01, {tile[2:0], 37'h0010000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 1));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 2));
    head = make_head(dest, tile, OP_WRITE, 0, 8'h02, {tile[2:0], 37'h0011000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD_TAIL, head);

    // responses of the wrong type: CLASS, no ERROR response
    head = make_head(dest, tile, OP_WRITE_ACK, 0, 8'h03, {tile[2:0], 37'h0012000}, 4'h0);
    flit_alone(tile, VC_RESPONSE, TYPE_HEAD, head);
    flit_alone(tile, VC_RESPONSE, TYPE_TAIL, word(tile, 3));
    head = make_head(dest, tile, OP_READ_DATA, 0, 8'h04, {tile[2:0], 37'h0013000}, 4'h0);
    flit_alone(tile, VC_RESPONSE, TYPE_HEAD_TAIL, head);
    head = make_head(dest, tile, OP_ERROR, 0, 8'h05, {tile[2:0], 37'h0014000}, 4'h0);
    flit_alone(tile, VC_RESPONSE, TYPE_HEAD, head);
    flit_alone(tile, VC_RESPONSE, TYPE_TAIL, word(tile, 4));

    // unaligned requests: BOUNDARY
    head = make_head(dest, tile, OP_READ, 0, 8'h06, {tile[2:0], 37'h0015104}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD_TAIL, head);
    head = make_head(dest, tile, OP_WRITE, 1, 8'h07, {tile[2:0], 37'h0016001}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 5));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 6));

    // WRITE of two words sent with four: the second leaves as the tail, one FRAMING record
    head = make_head(dest, tile, OP_WRITE, 1, 8'h08, {tile[2:0], 37'h0017000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 7));
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 8));
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 9));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 10));

    // WRITE of four words whose tail comes second: forwarded short
    head = make_head(dest, tile, OP_WRITE, 3, 8'h09, {tile[2:0], 37'h0018000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 11));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 12));

    // READ_DATA of one word sent with three
    head = make_head(dest, tile, OP_READ_DATA, 0, 8'h0a, {tile[2:0], 37'h0019000}, sb.generation[dest]);
    flit_alone(tile, VC_RESPONSE, TYPE_HEAD, head);
    flit_alone(tile, VC_RESPONSE, TYPE_BODY, word(tile, 13));
    flit_alone(tile, VC_RESPONSE, TYPE_BODY, word(tile, 14));
    flit_alone(tile, VC_RESPONSE, TYPE_TAIL, word(tile, 15));

    // a head during an overrun is a fault of its own, and the overrun still makes its record
    head = make_head(dest, tile, OP_WRITE, 0, 8'h0b, {tile[2:0], 37'h001a000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 16));
    head = make_head(dest, tile, OP_READ, 0, 8'h0c, {tile[2:0], 37'h001b000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD_TAIL, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 17));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 18));

    // stray body and tail flits
    flit_alone(tile, VC_RESPONSE, TYPE_BODY, make_head(dest, tile, OP_READ_DATA, 2, 8'h0d, {tile[2:0], 37'h001c000}, 4'h0));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 19));

    // a head inside an open WRITE is dropped, and the WRITE goes on whole
    head = make_head(dest, tile, OP_WRITE, 2, 8'h0e, {tile[2:0], 37'h001d000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 20));
    head = make_head(dest, tile, OP_READ, 0, 8'h0f, {tile[2:0], 37'h001e000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD_TAIL, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 21));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 22));

    // both VCs open at once, the response overruns and the request ends on time
    head = make_head(dest, tile, OP_WRITE, 1, 8'h10, {tile[2:0], 37'h001f000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD, head);
    head = make_head(dest, tile, OP_READ_DATA, 0, 8'h11, {tile[2:0], 37'h0020000}, sb.generation[dest]);
    flit_alone(tile, VC_RESPONSE, TYPE_HEAD, head);
    flit_alone(tile, VC_REQUEST, TYPE_BODY, word(tile, 23));
    flit_alone(tile, VC_RESPONSE, TYPE_BODY, word(tile, 24));
    flit_alone(tile, VC_REQUEST, TYPE_TAIL, word(tile, 25));
    flit_alone(tile, VC_RESPONSE, TYPE_TAIL, word(tile, 26));

    // a plain READ afterwards passes
    head = make_head(dest, tile, OP_READ, 7, 8'h12, {tile[2:0], 37'h0021000}, 4'h5);
    flit_alone(tile, VC_REQUEST, TYPE_HEAD_TAIL, head);
    wait_idle(600.0, "monitor rules");
    check_log("monitor rules", 1'b0);
  endtask

  // The monitor stamps its current generation into request heads, and the local output
  // passes only responses of the current generation
  task automatic monitor_generation(int tile, int peer);
    packet p;
    logic [3:0] old_generation;
    note($sformatf("monitor: generation at tile %0d across a chiplet reset", tile));
    old_generation = sb.generation[tile];
    chiplet_reset_pulse(tile, reset_low_ns(), LINK_DOWN);
    wait_link_up(tile, 600.0);
    sb.down[tile] = LINK_UP;
    #20;
    if (sb.generation[tile] != old_generation + 4'd1) sb.fail("monitor: the generation did not advance");
    send(tile, request(tile, peer, OP_WRITE, 2, models[tile].fresh_address()));
    p = request(peer, tile, OP_READ_DATA, 1, models[peer].fresh_address());
    p.vc = VC_RESPONSE;
    p.data[0][63:60] = old_generation;
    send(peer, p);
    p = request(peer, tile, OP_WRITE_ACK, 0, models[peer].fresh_address());
    p.vc = VC_RESPONSE;
    send(peer, p);
    wait_idle(600.0, "generation");
    check_log("generation", 1'b0);
  endtask

  // Wait until the chiplet has sent its flits, then compare the records they made
  task automatic replay_settle(int tile);
    realtime start;
    if (!replay_dirty) return;
    replay_dirty = 1'b0;
    start = $realtime;
    while (!models[tile].idle() && $realtime - start < 1000.0) #5;
    if (!models[tile].idle()) sb.fail($sformatf("monitor: chiplet %0d could not send its flits", tile));
    #20;
    if (sb.records_waiting() > 0) check_log("monitor cases", 1'b1);
  endtask

  // Replay the cases' writes, epochs and flits. Their outcome columns are not read: the
  // scoreboard decides each flit from the specification's rules.
  task automatic monitor_cases();
    logic [63:0] column[8];
    packet p;
    int tile;
    int flits;
    $readmemh("tests/cases/monitor_cases.hex", cases);
    tile = 0;
    flits = 0;
    replay_dirty = 1'b0;
    ahb_gap = 0;
    for (int line = 0; line < 1024; line++) begin
      for (int k = 0; k < 8; k++) column[k] = cases[8 * line + k];
      if (column[0] == 64'd0 || $isunknown(column[0])) break;
      case (int'(column[0]))
        1: begin
          replay_settle(tile);
          tile = int'(column[1]);
          note($sformatf("monitor: cases at tile %0d", tile));
        end
        2, 5: begin
          replay_settle(tile);
          policy_write(tile, int'(column[1]), column[2][31:0]);
        end
        3: begin
          replay_settle(tile);
          epoch_pulses(1);
        end
        4: begin
          p = new();
          p.serial = sb.next_serial();
          p.origin = tile;
          p.raw = 1'b1;
          p.vc = column[1][2];
          p.types.push_back(column[1][1:0]);
          p.data.push_back(column[2]);
          send(tile, p);
          flits++;
          replay_dirty = 1'b1;

          // keep a few flits queued, so that they leave back to back, and read the log
          // before it can fill
          while (models[tile].out_q[0].size() > 2) #1;
          if (sb.records_waiting() >= 12) replay_settle(tile);
        end
        6: ;
        default: sb.fail($sformatf("monitor: unknown operation %0h on case line %0d", column[0], line));
      endcase
    end
    replay_settle(tile);
    ahb_gap = 1;
    if (flits == 0) sb.fail("monitor: no flit in the cases");
    note($sformatf("monitor: %0d flits of the cases replayed", flits));
  endtask

  task automatic test_monitor();
    watchdog_ns = 15000.0;
    start_bench();
    program_allow_all();
    monitor_rules(2, 7);
    monitor_generation(2, 6);
    monitor_cases();
    wait_idle(1000.0, "monitor");
    check_log("monitor", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // edges: buffer credits after link-up, range bounds bit by bit, bucket refill below the depth

  // Stop every chiplet from freeing its buffer right after link-up, so that each holds
  // exactly the RECEIVE_DEPTH credits it gave, then send each more flits than that
  task automatic edges_buffer_credits();
    longint received_before[CHIPLETS];
    note("edges: 27 flits on each VC toward every chiplet that frees no buffer slot");
    for (int c = 0; c < CHIPLETS; c++) begin
      received_before[c] = models[c].received_flits;
      for (int k = 0; k < 3; k++) begin
        send(c, request(c, (c + 1) % CHIPLETS, OP_WRITE, 7, models[c].fresh_address()));
        send(c, request(c, (c + 1) % CHIPLETS, OP_READ_DATA, 7, models[c].fresh_address()));
      end
    end
    #250;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (models[c].received_flits - received_before[c] != longint'(2 * RECEIVE_DEPTH)) begin
        sb.fail($sformatf("edges: chiplet %0d took %0d flits on %0d buffer credits", c,
                          models[c].received_flits - received_before[c], 2 * RECEIVE_DEPTH));
      end
    end
    for (int c = 0; c < CHIPLETS; c++) models[c].consume_percent = 100;
    wait_idle(800.0, "buffer credits");
    check_log("buffer credits", 1'b0);
  endtask

  // Deny one more request at each sending tile after a pause, so that the lost count
  // still held at the tile reaches the log, then compare the log and clear LOST. With
  // dest -1 every tile sends to the next tile number.
  task automatic edges_flush(int dest, bit only_tile, int tile, int denials, string what);
    #40;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == dest || only_tile && c != tile) continue;
      send(c, request(c, dest < 0 ? (c + 1) % CHIPLETS : dest, OP_READ, 0, {28'h3, 12'h000}));
      denials++;
    end
    wait_idle(600.0, what);
    check_log_lossy(what, denials);
    ahb_write(ADDR_LOST, 32'hffffffff);
    sb.lost_total = 0;
  endtask

  // Fill all 16 entries with the range of page 0 toward one destination, then request
  // every single-bit page. Each entry must find the page above its limit, whichever bit
  // decides. The limit staged last and a write of the unused word 3 must not commit.
  task automatic edges_range_bits(int dest, bit only_tile, int tile);
    int denials;
    note($sformatf("edges: single-bit pages against limit 0, destination %0d", dest));
    policy_write(-1, 0, 32'h0);
    policy_write(-1, 1, 32'h0);
    for (int e = 0; e < 16; e++) policy_write(-1, 4 * e + 2, entry_word(8'hff, dest, 1'b1, 1'b1));
    policy_write(-1, 1, 32'h0fffffff);
    policy_write(-1, 3, entry_word(8'hff, dest, 1'b1, 1'b1));
    wait_fab(4);
    denials = 0;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == dest || only_tile && c != tile) continue;
      send(c, request(c, dest, OP_READ, 0, 40'h0));
      for (int b = 0; b < PAGE_W; b++) begin
        send(c, request(c, dest, OP_READ, 0, {28'h1 << b, 12'h000}));
        denials++;
      end
    end
    wait_idle(1500.0, "range bits");
    edges_flush(dest, only_tile, tile, denials, "range bits");
  endtask

  // Refill 1 into 16 tokens of a 129-deep bucket leaves 17. The full test (count above
  // depth - refill = 128) then differs at bit 7 and is decided below bit 6, and the sum
  // has no carry.
  task automatic edges_bucket_refill();
    note("edges: one pulse refills 16 tokens to 17, then 18 requests at every tile");
    program_allow_all();
    program_bucket(-1, 1, 129, 16, 1'b1);
    epoch_pulses(1);
    for (int c = 0; c < CHIPLETS; c++) begin
      for (int k = 0; k < 18; k++) begin
        send(c, request(c, (c + 1) % CHIPLETS, OP_READ, 0, models[c].fresh_address()));
      end
    end
    wait_idle(1500.0, "bucket refill");
    edges_flush(-1, 1'b0, 0, CHIPLETS, "bucket refill");
    program_bucket(-1, 0, 0, 0, 1'b0);
  endtask

  task automatic test_edges();
    watchdog_ns = 9000.0;
    for (int c = 0; c < CHIPLETS; c++) models[c].consume_percent = 0;
    start_bench();
    program_allow_all();
    edges_buffer_credits();
    edges_range_bits(7, 1'b0, 0);
    edges_range_bits(0, 1'b1, 7);
    edges_bucket_refill();
  endtask

  //--------------------------------------------------------------------------
  // credits: response streams with the request VC idle since reset, and flits sent
  // without a slot credit into a full local input

  // Stream READ_DATA between the chiplets of each pair (0 and 1, 2 and 3, and so on) before
  // any request has reached a local output since the fabric reset. The idle request VC may
  // hold one router credit of the egress FIFO, so the response stream must still keep up.
  task automatic credits_idle_request_vc();
    longint received_before[CHIPLETS];
    longint cycles_before[CHIPLETS];
    real rate;
    note("credits: response streams between pairs, no request since the fabric reset");
    for (int c = 0; c < CHIPLETS; c++) begin
      set_traffic(c, 100, 2, 1'b0);
      models[c].fixed_dest = c ^ 1;
      models[c].queue_limit = 3;
      models[c].min_length = 7;
      models[c].max_length = 7;
      models[c].responses_only = 1'b1;
    end
    #100;
    for (int c = 0; c < CHIPLETS; c++) begin
      received_before[c] = models[c].received_flits;
      cycles_before[c] = models[c].cycles;
    end
    #400;
    for (int c = 0; c < CHIPLETS; c++) begin
      rate = real'(models[c].received_flits - received_before[c]) / real'(models[c].cycles - cycles_before[c]);
      note($sformatf("credits: chiplet %0d received %0.1f%% of its cycles", c, 100.0 * rate));
      if (rate < STREAM_FLOOR) begin
        sb.fail($sformatf("credits: response stream to chiplet %0d moved %0.1f%% of chiplet cycles, below %0.1f%%",
                          c, 100.0 * rate, 100.0 * STREAM_FLOOR));
      end
    end
    stop_traffic();
    for (int c = 0; c < CHIPLETS; c++) models[c].responses_only = 1'b0;
    wait_idle(1500.0, "response streams");
  endtask

  // Arm one flit that the scoreboard does not follow, sent in the chiplet's next cycle
  task automatic arm_stray(int chiplet_id, logic vc, logic [63:0] head);
    models[chiplet_id].stray_vc = vc;
    models[chiplet_id].stray_type = TYPE_HEAD_TAIL;
    models[chiplet_id].stray_data = head;
    models[chiplet_id].stray_armed = 1'b1;
  endtask

  task automatic wait_strays_sent();
    for (int c = 0; c < CHIPLETS; c++) begin
      while (models[c].stray_armed) #1;
    end
  endtask

  // Fill the local input of every tile on both VCs behind a partner that frees no buffer
  // slot, until the chiplet has spent every slot credit. One flit on each VC sent without
  // a credit must then be dropped without a record, and all credited traffic must arrive
  // whole once the partners free their buffers.
  task automatic credits_uncredited_flits();
    int partner;
    note("credits: local inputs filled on both VCs toward partners that free no buffer slot");
    for (int c = 0; c < CHIPLETS; c++) models[c].consume_percent = 0;
    for (int c = 0; c < CHIPLETS; c++) begin
      for (int k = 0; k < 5; k++) begin
        send(c, request(c, c ^ 1, OP_WRITE, 7, models[c].fresh_address()));
        send(c, request(c, c ^ 1, OP_READ_DATA, 7, models[c].fresh_address()));
      end
    end
    #400;
    for (int c = 0; c < CHIPLETS; c++) begin
      for (int v = 0; v < 2; v++) begin
        if (models[c].credits[v] != 0 || models[c].out_q[v].size() == 0) begin
          sb.fail($sformatf("credits: chiplet %0d holds %0d slot credits on VC %0d with %0d packets queued", c,
                            models[c].credits[v], v, models[c].out_q[v].size()));
        end
      end
    end

    // Switch assertions off while the flits pass M1, because the monitor asserts that every
    // flit there holds a slot promise, and these break the chiplet rules on purpose. Nothing
    // else moves meanwhile.
    note("credits: one flit on each VC without a slot credit at every tile");
    $assertoff;
    for (int c = 0; c < CHIPLETS; c++) begin
      partner = c ^ 1;
      arm_stray(c, VC_RESPONSE, make_head(partner, c, OP_WRITE_ACK, 0, 8'hc5, {c[2:0], 37'h00c5000},
                                          sb.generation[partner]));
    end
    wait_strays_sent();
    for (int c = 0; c < CHIPLETS; c++) begin
      arm_stray(c, VC_REQUEST, make_head(c ^ 1, c, OP_READ, 0, 8'hc6, {c[2:0], 37'h00c6000}, 4'h0));
    end
    wait_strays_sent();
    #30;
    $asserton;
    #70;
    for (int c = 0; c < CHIPLETS; c++) models[c].consume_percent = 100;
    wait_idle(2000.0, "uncredited flits");
    check_log("uncredited flits", 1'b0);
  endtask

  task automatic test_credits();
    watchdog_ns = 6000.0;
    start_bench();
    credits_idle_request_vc();
    program_allow_all();
    credits_uncredited_flits();
  endtask

  //--------------------------------------------------------------------------

  // Run the test named by +test=
  initial begin
    int traced;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("trace=%d", traced)) models[traced].trace = 1'b1;
    if ($test$plusargs("debug")) sb.debug = 1'b1;
    trace_ahb = $test$plusargs("trace_ahb");
    report_cut_packets = 1'b1;
    #0.01;
    note($sformatf("test %s", test_name));
    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "routes": test_routes();
      "policy_ahb": test_policy_ahb();
      "log": test_log();
      "epoch": test_epoch();
      "reset_ahb": test_reset_ahb();
      "chiplet_reset": test_chiplet_reset();
      "monitor": test_monitor();
      "edges": test_edges();
      "credits": test_credits();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
