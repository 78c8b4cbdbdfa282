// Fabric top testbench
`timescale 1ns/1ps

module noc_top_tb;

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

  // Drive AHB inputs 50 ps after the clock edge, and chiplet inputs at the falling edge. The
  // fabric's flops sit behind clock-mux cells, and the sign-off simulator lets them see a value
  // that the bench writes at the very edge.
  localparam real DRIVE_DELAY_NS = 0.05;

  // One VC alone moves a flit every chiplet cycle: LOCAL_DEPTH slots cover the 13.67 ns ingress loop
  // behind the PHY, and eight egress entries the 7.2 ns egress loop. The 1% covers the window edges.
  localparam real STREAM_FLOOR = 0.99;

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

  // Fabric clock at the period given by the run
  initial begin
    fab_period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", fab_period_ns)) begin
      $display("fabric clock period %0.3f ns", fab_period_ns);
    end
    #0.25;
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
    end

    // Chiplet model on its own clock
    always @(posedge cpl_clk[n]) begin
      if (cpl_rise_ns[n] >= 0.0) cpl_measured_ns[n] = $realtime - cpl_rise_ns[n];
      cpl_rise_ns[n] = $realtime;
      models[n].cycle(cpl_rst_n[n], cpl_link_up[n], cpl_rx_credit[n], cpl_tx_valid[n], cpl_tx_vc[n],
                      cpl_tx_type[n], cpl_tx_data[n]);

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
  // while its record register is full, and the next record it logs must count them
  task automatic check_log(string what, bit allow_loss);
    int skipped;
    int tile;
    logic [31:0] lost;
    sb.settle_records();
    read_log();
    note($sformatf("%s: %0d records in the log", what, log_records.size()));
    foreach (log_records[i]) begin
      tile = int'(log_records[i][63:61]);
      skipped = take_record(log_records[i]);
      if (skipped < 0) begin
        sb.lost_total += int'(log_records[i][60:53]);
        continue;
      end
      if (!allow_loss && skipped > 0) begin
        sb.fail($sformatf("%s: %0d records of tile %0d missing before %016h", what, skipped, tile, log_records[i]));
      end
      if (int'(log_records[i][60:53]) != skipped + sb.carried[tile]) begin
        sb.fail($sformatf("%s: record %016h counts %0d lost, expected %0d", what, log_records[i],
                          log_records[i][60:53], skipped + sb.carried[tile]));
      end
      sb.lost_total += int'(log_records[i][60:53]);
      sb.carried[tile] = 0;
    end
    for (int c = 0; c < CHIPLETS; c++) begin
      if (!allow_loss) begin
        for (int i = 0; i < sb.records[c].size(); i++) begin
          sb.fail($sformatf("%s: record %016h (tile %0d, reason %s) never reached the log", what,
                            sb.records[c][i].data, c, REASON_NAME[sb.records[c][i].data[52:50]]));
        end
      end
      sb.carried[c] += sb.records[c].size();
      sb.records[c].delete();
    end
    ahb_read(ADDR_LOST, lost);
    if (int'(lost) != sb.lost_total) begin
      sb.fail($sformatf("%s: LOST is %0d, the logged records count %0d", what, lost, sb.lost_total));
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

  task automatic finish_bench();
    sb.final_check();
    for (int c = 0; c < CHIPLETS; c++) begin
      if (models[c].cut_packets > 0) note($sformatf("chiplet %0d received %0d packets cut by an error tail", c,
                                                    models[c].cut_packets));
    end
    note($sformatf("test %s done", test_name));
    if (sb.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", sb.failures, test_name);
    end
    $finish;
  endtask

  // Run the test named by +test=
  initial begin
    int traced;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("trace=%d", traced)) models[traced].trace = 1'b1;
    if ($test$plusargs("debug")) sb.debug = 1'b1;
    trace_ahb = $test$plusargs("trace_ahb");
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
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
