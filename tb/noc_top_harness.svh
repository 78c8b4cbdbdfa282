// Top testbench harness

  import noc_pkg::*;
  import noc_top_tb_pkg::*;

  // AHB register map
  localparam logic [15:0] ADDR_POLICY_ALL = 16'h1000;
  localparam logic [15:0] ADDR_CTRL = 16'h2000;
  localparam logic [15:0] ADDR_STATUS = 16'h2004;
  localparam logic [15:0] ADDR_LOST = 16'h2008;
  localparam logic [15:0] ADDR_EPOCH_PERIOD = 16'h200c;
  localparam logic [15:0] ADDR_LOG_LO = 16'h2010;
  localparam logic [15:0] ADDR_LOG_HI = 16'h2014;
  localparam int LOG_ENTRIES = 16;

  // Drive AHB inputs 50 ps after the clock edge, and chiplet inputs at the falling edge. The
  // fabric's flops sit behind clock-mux cells, and the sign-off simulator lets them see a value
  // that the bench writes at the very edge.
  localparam real DRIVE_DELAY_NS = 0.05;

  // clocks and resets
  real fab_period_ns;
  logic fab_clk;
  logic fab_rst_n;
  logic cpl_clk[CHIPLETS];
  logic cpl_rst_n[CHIPLETS];

  // test and scan
  logic shift_clk0;
  logic shift_clk1;
  logic shift_clk2;
  logic shift_clk3;
  logic test_mode;
  logic scan_en;
  logic [199:0] scan_in;
  logic [199:0] scan_out;

  // AHB-Lite
  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hready;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq_violation;

  // chiplet ports
  logic cpl_rx_valid[CHIPLETS];
  logic cpl_rx_vc[CHIPLETS];
  logic [1:0] cpl_rx_type[CHIPLETS];
  logic [63:0] cpl_rx_data[CHIPLETS];
  logic [1:0] cpl_rx_credit[CHIPLETS];
  logic cpl_tx_valid[CHIPLETS];
  logic cpl_tx_vc[CHIPLETS];
  logic [1:0] cpl_tx_type[CHIPLETS];
  logic [63:0] cpl_tx_data[CHIPLETS];
  logic [1:0] cpl_tx_credit[CHIPLETS];
  logic cpl_link_up[CHIPLETS];

  `define NOC_CHIPLET_PORTS(n) \
    .cpl``n``_clk(cpl_clk[n]), \
    .cpl``n``_rst_n(cpl_rst_n[n]), \
    .cpl``n``_rx_valid(cpl_rx_valid[n]), \
    .cpl``n``_rx_vc(cpl_rx_vc[n]), \
    .cpl``n``_rx_type(cpl_rx_type[n]), \
    .cpl``n``_rx_data(cpl_rx_data[n]), \
    .cpl``n``_rx_credit(cpl_rx_credit[n]), \
    .cpl``n``_tx_valid(cpl_tx_valid[n]), \
    .cpl``n``_tx_vc(cpl_tx_vc[n]), \
    .cpl``n``_tx_type(cpl_tx_type[n]), \
    .cpl``n``_tx_data(cpl_tx_data[n]), \
    .cpl``n``_tx_credit(cpl_tx_credit[n]), \
    .cpl``n``_link_up(cpl_link_up[n])

  noc_top dut (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .shift_clk0(shift_clk0),
    .shift_clk1(shift_clk1),
    .shift_clk2(shift_clk2),
    .shift_clk3(shift_clk3),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq_violation(irq_violation),
    `NOC_CHIPLET_PORTS(0),
    `NOC_CHIPLET_PORTS(1),
    `NOC_CHIPLET_PORTS(2),
    `NOC_CHIPLET_PORTS(3),
    `NOC_CHIPLET_PORTS(4),
    `NOC_CHIPLET_PORTS(5),
    `NOC_CHIPLET_PORTS(6),
    `NOC_CHIPLET_PORTS(7)
  );

  `undef NOC_CHIPLET_PORTS

  board sb;
  chiplet models[CHIPLETS];
  string test_name;
  realtime watchdog_ns;
  bit ahb_armed;
  int link_falls[CHIPLETS];

  // Chiplet input pins driven by the test in place of the model's sender
  // The model still receives and returns buffer credits, and must have nothing queued. The
  // test's flits take slot credits counted here and in the model, and reach the scoreboard as
  // the model's flits do.
  bit own_drive[CHIPLETS];
  packet own_packet[CHIPLETS];
  int own_flits[CHIPLETS];
  int own_credits[CHIPLETS][2];

  // last rising edge and period of each clock as simulated
  realtime fab_rise_ns;
  realtime fab_measured_ns;
  realtime cpl_rise_ns[CHIPLETS];
  realtime cpl_measured_ns[CHIPLETS];

  // Drive every input and build the models before any clock edge
  initial begin
    fab_clk = 1'b0;
    fab_rst_n = 1'b0;
    shift_clk0 = 1'b0;
    shift_clk1 = 1'b0;
    shift_clk2 = 1'b0;
    shift_clk3 = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_armed = 1'b0;
    watchdog_ns = 20000.0;
    fab_rise_ns = -1.0;
    fab_measured_ns = 0.0;
    sb = new();
    for (int c = 0; c < CHIPLETS; c++) begin
      cpl_clk[c] = 1'b0;
      cpl_rst_n[c] = 1'b0;
      cpl_rx_valid[c] = 1'b0;
      cpl_rx_vc[c] = 1'b0;
      cpl_rx_type[c] = '0;
      cpl_rx_data[c] = '0;
      cpl_tx_credit[c] = '0;
      cpl_rise_ns[c] = -1.0;
      cpl_measured_ns[c] = 0.0;
      link_falls[c] = 0;
      models[c] = new(c, sb);
    end

    // Pull every reset pin high and low again within time 0. A pin that starts at a random 0
    // gives no falling edge, and the asynchronous synchronizers would then wait for a clock
    // edge to clear, while the flops that they reset have already sampled it.
    fab_rst_n = 1'b1;
    for (int c = 0; c < CHIPLETS; c++) cpl_rst_n[c] = 1'b1;
    #0;
    fab_rst_n = 1'b0;
    for (int c = 0; c < CHIPLETS; c++) cpl_rst_n[c] = 1'b0;
  end

  // Fabric clock at the period and first edge given by the run
  initial begin
    real first_edge_ns;
    fab_period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", fab_period_ns)) begin
      $display("fabric clock period %0.3f ns", fab_period_ns);
    end
    first_edge_ns = 0.25;
    if ($value$plusargs("fab_phase_ns=%f", first_edge_ns)) begin
      $display("fabric clock starts at %0.3f ns", first_edge_ns);
    end
    #(first_edge_ns);
    forever begin
      #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
    end
  end

  // Chiplet clocks at 1 ns, each with its own phase
  for (genvar n = 0; n < CHIPLETS; n++) begin : g_chiplet
    bit seen_up;

    // Rise at a phase of its own; all chiplet clocks fall together, which halves the simulator's events
    initial begin
      real spread;
      real high;
      spread = 0.037;
      high = 0.5 + (3.5 - n) * spread;
      seen_up = 1'b0;
      #(0.11 + spread * n);
      forever begin
        cpl_clk[n] = 1'b1;
        #(high);
        cpl_clk[n] = 1'b0;
        #(1.0 - high);
      end
    end

    // Drive the chiplet's pins at the falling edge, away from the edge that samples them
    always @(negedge cpl_clk[n]) begin
      cpl_rx_valid[n] = models[n].send_valid;
      cpl_rx_vc[n] = models[n].send_vc;
      cpl_rx_type[n] = models[n].send_type;
      cpl_rx_data[n] = models[n].send_data;
      cpl_tx_credit[n] = models[n].send_credit;
      if (own_drive[n]) drive_own(n);
    end

    // Chiplet model on its own clock
    always @(posedge cpl_clk[n]) begin
      if (cpl_rise_ns[n] >= 0.0) cpl_measured_ns[n] = $realtime - cpl_rise_ns[n];
      cpl_rise_ns[n] = $realtime;
      models[n].cycle(cpl_rst_n[n], cpl_link_up[n], cpl_rx_credit[n], cpl_tx_valid[n], cpl_tx_vc[n],
                      cpl_tx_type[n], cpl_tx_data[n]);

      // count slot credits since the link came up
      for (int v = 0; v < 2; v++) begin
        if (cpl_rst_n[n] !== 1'b1 || cpl_link_up[n] !== 1'b1) own_credits[n][v] = 0;
        else if (cpl_rx_credit[n][v] === 1'b1) own_credits[n][v]++;
      end

      // count link edges once out of reset
      if (!cpl_rst_n[n]) begin
        if (seen_up) link_falls[n]++;
        seen_up = 1'b0;
      end else if (cpl_link_up[n] && !seen_up) begin
        seen_up = 1'b1;
      end else if (!cpl_link_up[n] && seen_up) begin
        link_falls[n]++;
        seen_up = 1'b0;
      end
    end
  end

  always @(posedge fab_clk) begin
    if (fab_rise_ns >= 0.0) fab_measured_ns = $realtime - fab_rise_ns;
    fab_rise_ns = $realtime;
  end

  // Print the AHB pins at each edge with +trace_ahb
  bit trace_ahb;

  always @(fab_clk) begin
    if (trace_ahb && fab_rst_n) begin
      $display("[%9.3f ns] AHB hsel %b htrans %b haddr %04h hwrite %b hwdata %08h hrdata %08h irq %b", $realtime,
               ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hwdata, ahb_hrdata, irq_violation);
    end
  end

  // Check the slave's fixed response once reset has acted
  always @(posedge fab_clk) begin
    if (ahb_armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      sb.fail($sformatf("AHB HREADYOUT %b HRESP %b, expected 1 and OKAY", ahb_hreadyout, ahb_hresp));
    end
  end

  // Stop a run that hangs
  initial begin
    #1;
    forever begin
      #50;
      if ($realtime > watchdog_ns) begin
        sb.fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_bench();
      end
    end
  end

  task automatic note(string message);
    $display("[%9.1f ns] %s", $realtime, message);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // AHB-Lite master. A write returns as its data phase starts, so that the next transfer's
  // address phase may overlap it; a read returns at the end of its data phase. Transfers keep
  // ahb_gap idle cycles between them, and the checks of back-to-back transfers set it to 0.
  realtime ahb_edge_ns = -1.0;
  int ahb_gap = 1;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    if ($realtime != ahb_edge_ns) @(posedge fab_clk);
    else repeat (ahb_gap) @(posedge fab_clk);
    ahb_hsel <= #(DRIVE_DELAY_NS) 1'b1;
    ahb_htrans <= #(DRIVE_DELAY_NS) 2'b10;
    ahb_haddr <= #(DRIVE_DELAY_NS) address;
    ahb_hwrite <= #(DRIVE_DELAY_NS) write;
    ahb_hsize <= #(DRIVE_DELAY_NS) 3'd2;
    @(posedge fab_clk);
    ahb_hsel <= #(DRIVE_DELAY_NS) 1'b0;
    ahb_htrans <= #(DRIVE_DELAY_NS) 2'b00;
    ahb_hwrite <= #(DRIVE_DELAY_NS) 1'b0;
    ahb_hwdata <= #(DRIVE_DELAY_NS) write ? wdata : 32'h0;
    ahb_edge_ns = $realtime;
    rdata = 32'h0;
    if (!write) begin
      @(negedge fab_clk);
      rdata = ahb_hrdata;
      @(posedge fab_clk);
      ahb_edge_ns = $realtime;
    end
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, value, ignored);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic ahb_expect(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] got;
    ahb_read(address, got);
    if (got !== value) begin
      sb.fail($sformatf("%s: read %08h at %04h, expected %08h", what, got, address, value));
    end
  endtask

  // Policy word to one tile, or to all with tile -1, kept in the bench's copy
  task automatic policy_write(int tile, int word, logic [31:0] value);
    if (tile < 0) begin
      ahb_write(ADDR_POLICY_ALL + 16'(4 * word), value);
      for (int c = 0; c < CHIPLETS; c++) sb.tables[c].write(7'(word), value);
    end else begin
      ahb_write(16'(16'h200 * tile + 4 * word), value);
      sb.tables[tile].write(7'(word), value);
    end
  endtask

  function automatic logic [31:0] entry_word(int sources, int dest, bit read, bit write);
    return 32'(sources & 8'hff) | (32'(dest) << 8) | (32'(read) << 16) | (32'(write) << 17) | (32'h1 << 31);
  endfunction

  task automatic program_entry(int tile, int entry, logic [27:0] base, logic [27:0] limit, logic [31:0] word2);
    policy_write(tile, 4 * entry, 32'(base));
    policy_write(tile, 4 * entry + 1, 32'(limit));
    policy_write(tile, 4 * entry + 2, word2);
  endtask

  // Entry d of every tile allows all pages toward tile d
  task automatic program_allow_all();
    note("programming every tile to allow all requests");
    for (int d = 0; d < CHIPLETS; d++) begin
      program_entry(-1, d, 28'h0, 28'hfffffff, entry_word(8'hff, d, 1'b1, 1'b1));
    end
    wait_fab(4);
  endtask

  task automatic program_bucket(int tile, int refill, int depth, int count, bit enable);
    policy_write(tile, 64, (32'(depth) << 16) | 32'(refill & 16'hffff));
    policy_write(tile, 65, (32'(enable) << 31) | 32'(count & 16'hffff));
    wait_fab(4);
  endtask

  // Give exactly the given number of cfg_epoch pulses (one or two)
  task automatic epoch_pulses(int pulses);
    ahb_write(ADDR_EPOCH_PERIOD, 32'd15);
    wait_fab(pulses == 1 ? 22 : 38);
    ahb_write(ADDR_EPOCH_PERIOD, 32'd0);
    wait_fab(4);
    for (int p = 0; p < pulses; p++) begin
      for (int c = 0; c < CHIPLETS; c++) sb.tables[c].epoch();
    end
  endtask

  // Release the chiplet resets, then the fabric reset, and wait for every link
  task automatic start_bench();
    #12.3;
    for (int c = 0; c < CHIPLETS; c++) begin
      cpl_rst_n[c] = 1'b1;
      #0.37;
    end
    #5;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    note("fabric reset released");
    wait_fab(3);
    ahb_armed = 1'b1;
    wait_links_up(600.0);
  endtask

  task automatic wait_links_up(realtime limit_ns);
    realtime start;
    bit all_up;
    start = $realtime;
    forever begin
      all_up = 1'b1;
      for (int c = 0; c < CHIPLETS; c++) begin
        if (!(cpl_rst_n[c] && cpl_link_up[c] && models[c].was_up)) all_up = 1'b0;
      end
      if (all_up) break;
      if ($realtime - start > limit_ns) begin
        for (int c = 0; c < CHIPLETS; c++) begin
          if (!cpl_link_up[c]) sb.fail($sformatf("link of chiplet %0d not up %0.0f ns after reset", c, limit_ns));
        end
        break;
      end
      #5;
    end
    note("all chiplet links are up");
  endtask

  task automatic wait_link_up(int chiplet_id, realtime limit_ns);
    realtime start;
    start = $realtime;
    while (!(cpl_link_up[chiplet_id] && models[chiplet_id].was_up)) begin
      if ($realtime - start > limit_ns) begin
        sb.fail($sformatf("link of chiplet %0d not up %0.0f ns after its reset", chiplet_id, limit_ns));
        break;
      end
      #1;
    end
  endtask

  // Shortest reset that the specification allows: 6 fabric and 5 chiplet cycles
  function automatic realtime reset_low_ns();
    realtime low;
    low = 6.0 * fab_measured_ns;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (5.0 * cpl_measured_ns[c] > low) low = 5.0 * cpl_measured_ns[c];
    end
    return low;
  endfunction

  // Present a request in the chiplet's first cycle out of reset, while its link is still
  // down. The tile must discard it, so it is neither delivered nor logged.
  task automatic arm_rogue(int chiplet_id);
    models[chiplet_id].rogue_vc = VC_REQUEST;
    models[chiplet_id].rogue_type = TYPE_HEAD_TAIL;
    models[chiplet_id].rogue_data = make_head((chiplet_id + 3) % CHIPLETS, chiplet_id, OP_READ, 0, 8'hee,
                                              {chiplet_id[2:0], 37'h0bad000}, 4'h0);
    models[chiplet_id].rogue_armed = 1'b1;
  endtask

  // Hold one chiplet reset low, with the destination's link state the scoreboard assumes
  task automatic chiplet_reset_pulse(int chiplet_id, realtime low_ns, int link_state);
    cpl_rst_n[chiplet_id] = 1'b0;
    sb.chiplet_reset(chiplet_id);
    for (int c = 0; c < CHIPLETS; c++) models[c].relax_open(chiplet_id);
    sb.down[chiplet_id] = link_state;
    #(low_ns);
    cpl_rst_n[chiplet_id] = 1'b1;
    arm_rogue(chiplet_id);
  endtask

  // Send the first flits of a packet from a chiplet's pins, each once a slot credit is held
  task automatic send_own(int chiplet_id, packet p, int flits);
    p.sent = 0;
    own_packet[chiplet_id] = p;
    own_flits[chiplet_id] = flits;
    own_drive[chiplet_id] = 1'b1;
  endtask

  // Give the pins back to the model
  task automatic release_own(int chiplet_id);
    own_drive[chiplet_id] = 1'b0;
    own_packet[chiplet_id] = null;
  endtask

  // Drive the next flit of the test's packet in place of the model's
  function automatic void drive_own(int chiplet_id);
    packet p;
    int vc;
    cpl_rx_valid[chiplet_id] = 1'b0;
    if (models[chiplet_id].send_valid) sb.fail($sformatf("chiplet %0d: the model sends while the test drives its pins", chiplet_id));
    p = own_packet[chiplet_id];
    if (p == null || p.sent >= own_flits[chiplet_id]) return;
    vc = int'(p.vc);
    if (own_credits[chiplet_id][vc] == 0) return;
    sb.flit_sent(chiplet_id, p, p.sent);
    cpl_rx_valid[chiplet_id] = 1'b1;
    cpl_rx_vc[chiplet_id] = p.vc;
    cpl_rx_type[chiplet_id] = p.types[p.sent];
    cpl_rx_data[chiplet_id] = p.data[p.sent];
    own_credits[chiplet_id][vc]--;
    models[chiplet_id].credits[vc]--;
    p.sent++;
  endfunction

  task automatic set_traffic(int chiplet_id, int percent, int dest_mode, bit answer);
    models[chiplet_id].enabled = percent > 0;
    models[chiplet_id].request_percent = percent;
    models[chiplet_id].dest_mode = dest_mode;
    models[chiplet_id].answer = answer;
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < CHIPLETS; c++) models[c].enabled = 1'b0;
  endtask

  // Wait until every queue is empty and every expected packet has arrived
  task automatic wait_idle(realtime limit_ns, string what);
    realtime start;
    bit quiet;
    start = $realtime;
    forever begin
      quiet = sb.waiting() == 0;
      for (int c = 0; c < CHIPLETS; c++) begin
        if (!models[c].idle()) quiet = 1'b0;
      end
      if (quiet) break;
      if ($realtime - start > limit_ns) begin
        sb.fail($sformatf("%s: traffic still waiting after %0.0f ns (%0d packets expected)", what, limit_ns,
                          sb.waiting()));
        break;
      end
      #10;
    end
    #60;
  endtask

  // Send one request built by the test
  function automatic packet request(int source, int dest, logic [2:0] opcode, int length, logic [39:0] address);
    packet p;
    p = models[source].make_packet(dest, opcode, length, address);
    return p;
  endfunction

  task automatic send(int source, packet p);
    models[source].enqueue(p);
  endtask

  // Send alone, far enough from the next denial that the tile's record register is empty again
  task automatic send_alone(int source, packet p);
    models[source].enqueue(p);
    while (!models[source].idle()) #1;
    #12;
  endtask

  // Read every record in the log
  logic [63:0] log_records[$];

  task automatic read_log();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    log_records.delete();
    ahb_read(ADDR_STATUS, status);
    for (int i = 0; i < int'(status[4:0]); i++) begin
      ahb_read(ADDR_LOG_LO, low);
      ahb_read(ADDR_LOG_HI, high);
      log_records.push_back({high, low});
      ahb_read(ADDR_STATUS, again);
      if (int'(again[4:0]) != int'(status[4:0]) - i - 1) begin
        sb.fail($sformatf("STATUS %0d after popping %0d of %0d records", again[4:0], i + 1, status[4:0]));
      end
    end
  endtask

  // Find a logged record among the expected ones of its tile; returns how many were passed over
  function automatic int take_record(logic [63:0] record);
    int tile;
    tile = int'(record[63:61]);
    for (int i = 0; i < sb.records[tile].size(); i++) begin
      if ((sb.records[tile][i].data & ~LOST_FIELD) == (record & ~LOST_FIELD)) begin
        for (int j = 0; j <= i; j++) void'(sb.records[tile].pop_front());
        return i;
      end
    end
    sb.fail($sformatf("log record %016h (tile %0d, reason %s) was not expected", record, tile,
                      REASON_NAME[record[52:50]]));
    return -1;
  endfunction

  // Compare the log with the expected records; with allow_loss a tile may lose records
  // while its record register is full. A tile's lost count reaches LOST in its next record,
  // or alone once the register is empty, so a record counts at most the records of its tile
  // that it passed over, and LOST grows by every expected record that was not logged.
  task automatic check_log(string what, bit allow_loss);
    int skipped;
    int tile;
    int lost_before;
    int counted;
    int unlogged;
    logic [31:0] lost;
    sb.settle_records();
    lost_before = sb.lost_total;
    unlogged = sb.records_waiting();
    counted = 0;
    read_log();
    note($sformatf("%s: %0d records in the log", what, log_records.size()));
    foreach (log_records[i]) begin
      tile = int'(log_records[i][63:61]);
      skipped = take_record(log_records[i]);
      counted += int'(log_records[i][60:53]);
      if (skipped < 0) continue;
      unlogged--;
      if (!allow_loss && skipped > 0) begin
        sb.fail($sformatf("%s: %0d records of tile %0d missing before %016h", what, skipped, tile, log_records[i]));
      end
      if (int'(log_records[i][60:53]) > skipped) begin
        sb.fail($sformatf("%s: record %016h counts %0d lost, but only %0d records of tile %0d were passed over", what,
                          log_records[i], log_records[i][60:53], skipped, tile));
      end
    end
    for (int c = 0; c < CHIPLETS; c++) begin
      if (!allow_loss) begin
        for (int i = 0; i < sb.records[c].size(); i++) begin
          sb.fail($sformatf("%s: record %016h (tile %0d, reason %s) never reached the log", what,
                            sb.records[c][i].data, c, REASON_NAME[sb.records[c][i].data[52:50]]));
        end
      end
      sb.records[c].delete();
    end
    ahb_read(ADDR_LOST, lost);

    // Bound LOST after a full log, which drops records whose counts never reach the bench. It
    // holds at least what the logged records count, and at most every denial not logged.
    if (allow_loss && log_records.size() == LOG_ENTRIES) begin
      note($sformatf("%s: full log, LOST %0d, from %0d to %0d", what, lost, lost_before + counted, lost_before + unlogged));
      if (int'(lost) < lost_before + counted || int'(lost) > lost_before + unlogged) begin
        sb.fail($sformatf("%s: LOST is %0d, outside %0d to %0d after a full log", what, lost, lost_before + counted,
                          lost_before + unlogged));
      end
      sb.lost_total = int'(lost);
    end else begin
      if (int'(lost) != lost_before + unlogged) begin
        sb.fail($sformatf("%s: LOST is %0d, expected %0d for %0d records not logged", what, lost, lost_before + unlogged,
                          unlogged));
      end
      sb.lost_total = lost_before + unlogged;
    end
  endtask

  // Compare the log when records may be lost, and check the lost count adds up
  task automatic check_log_lossy(string what, int denials);
    logic [31:0] lost;
    int skipped;
    int carried;
    sb.settle_records();
    ahb_read(ADDR_LOST, lost);
    read_log();
    carried = 0;
    foreach (log_records[i]) begin
      skipped = take_record(log_records[i]);
      carried += int'(log_records[i][60:53]);
      if (skipped >= 0 && int'(log_records[i][60:53]) > skipped) begin
        sb.fail($sformatf("%s: record %016h claims %0d lost, but only %0d were passed over", what,
                          log_records[i], log_records[i][60:53], skipped));
      end
    end
    note($sformatf("%s: %0d records read, LOST %0d, %0d denials", what, log_records.size(), lost, denials));
    if (log_records.size() + int'(lost) != denials) begin
      sb.fail($sformatf("%s: %0d records logged and %0d counted lost, but %0d requests were denied", what,
                        log_records.size(), lost, denials));
    end
    if (carried > int'(lost)) begin
      sb.fail($sformatf("%s: records carry %0d lost, LOST says %0d", what, carried, lost));
    end
    for (int c = 0; c < CHIPLETS; c++) begin
      sb.records[c].delete();
      sb.carried[c] = 0;
    end
    sb.lost_total = int'(lost);
  endtask

  task automatic expect_irq(bit level, string what);
    @(negedge fab_clk);
    if (irq_violation !== level) sb.fail($sformatf("%s: irq_violation is %b, expected %b", what, irq_violation, level));
  endtask

  // Wait for irq_violation to reach a level within a number of fabric cycles
  task automatic wait_irq(bit level, int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      @(negedge fab_clk);
      if (irq_violation === level) return;
    end
    sb.fail($sformatf("%s: irq_violation not %b after %0d cycles", what, level, cycles));
  endtask

  // Fabric reset

  // Release at a falling edge with three writes whose address phases end at the first, second
  // and third edge after it. Every chiplet presents a rogue flit in its first cycle after it.
  task automatic release_with_writes(logic [15:0] first, logic [31:0] first_value, logic [15:0] second,
                                     logic [31:0] second_value, logic [15:0] third, logic [31:0] third_value);
    @(negedge fab_clk);
    for (int c = 0; c < CHIPLETS; c++) cpl_rst_n[c] = 1'b1;
    fab_rst_n = 1'b1;
    for (int c = 0; c < CHIPLETS; c++) arm_rogue(c);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = first;
    @(posedge fab_clk);
    ahb_haddr <= #(DRIVE_DELAY_NS) second;
    ahb_hwdata <= #(DRIVE_DELAY_NS) first_value;
    @(posedge fab_clk);
    ahb_haddr <= #(DRIVE_DELAY_NS) third;
    ahb_hwdata <= #(DRIVE_DELAY_NS) second_value;
    @(posedge fab_clk);
    ahb_hsel <= #(DRIVE_DELAY_NS) 1'b0;
    ahb_htrans <= #(DRIVE_DELAY_NS) 2'b00;
    ahb_hwrite <= #(DRIVE_DELAY_NS) 1'b0;
    ahb_hwdata <= #(DRIVE_DELAY_NS) third_value;
    @(posedge fab_clk);
    ahb_hwdata <= #(DRIVE_DELAY_NS) 32'h0;
    wait_fab(2);
    ahb_armed = 1'b1;
  endtask

  // Assert fab_rst_n, and every chiplet reset with it when asked, so that the following
  // falling edge of fab_clk ends the minimum reset length
  task automatic assert_fabric_reset(bit with_chiplets);
    realtime low_ns;
    int cycles;
    low_ns = reset_low_ns();
    cycles = int'($ceil(low_ns / fab_measured_ns - 0.001));
    @(negedge fab_clk);
    #(cycles * fab_measured_ns - low_ns);
    fab_rst_n = 1'b0;
    ahb_armed = 1'b0;
    if (with_chiplets) begin
      for (int c = 0; c < CHIPLETS; c++) begin
        cpl_rst_n[c] = 1'b0;
        sb.chiplet_reset(c);
      end
    end
    stop_traffic();
    sb.fabric_reset();
    for (int c = 0; c < CHIPLETS; c++) models[c].relax_open(-1);
    repeat (cycles - 1) @(negedge fab_clk);
  endtask

  // Release the fabric reset at a falling edge, wait for every link and forget the packets
  // that the reset lost
  task automatic release_fabric_reset();
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    wait_fab(3);
    ahb_armed = 1'b1;
    wait_links_up(800.0);
    #100;
    sb.purge_optional();
  endtask

  // End the run with its verdict
  // The top bench also lists the packets that each chiplet received cut by an error tail.
  bit report_cut_packets;

  task automatic finish_bench();
    sb.final_check();
    for (int c = 0; c < CHIPLETS; c++) begin
      if (report_cut_packets && models[c].cut_packets > 0) begin
        note($sformatf("chiplet %0d received %0d packets cut by an error tail", c, models[c].cut_packets));
      end
    end
    note($sformatf("test %s done", test_name));
    if (sb.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", sb.failures, test_name);
    end
    $finish;
  endtask
