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

  // AHB inputs change 50 ps after the edge. The fabric's flops sit behind clock-mux cells, and
  // the sign-off simulator would let them see a value written at the very edge.
  localparam real DRIVE_DELAY_NS = 0.05;

  // clocks and resets
  real fab_period_ns;
  logic fab_clk;
  logic fab_rst_n;
  logic cpl_clk[CHIPLETS];
  logic cpl_rst_n[CHIPLETS];

  // test and scan, held in functional mode
  logic [3:0] shift_clk;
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

  // chiplet pins, named from the chiplet's side
  logic to_fabric_valid[CHIPLETS];
  logic to_fabric_vc[CHIPLETS];
  logic [1:0] to_fabric_type[CHIPLETS];
  logic [63:0] to_fabric_data[CHIPLETS];
  logic [1:0] to_fabric_credit[CHIPLETS];
  logic from_fabric_valid[CHIPLETS];
  logic from_fabric_vc[CHIPLETS];
  logic [1:0] from_fabric_type[CHIPLETS];
  logic [63:0] from_fabric_data[CHIPLETS];
  logic [1:0] from_fabric_credit[CHIPLETS];
  logic link_up[CHIPLETS];

  `define NOC_HARNESS_CHIPLET(n) \
    .cpl``n``_clk(cpl_clk[n]), \
    .cpl``n``_rst_n(cpl_rst_n[n]), \
    .cpl``n``_rx_valid(to_fabric_valid[n]), \
    .cpl``n``_rx_vc(to_fabric_vc[n]), \
    .cpl``n``_rx_type(to_fabric_type[n]), \
    .cpl``n``_rx_data(to_fabric_data[n]), \
    .cpl``n``_rx_credit(from_fabric_credit[n]), \
    .cpl``n``_tx_valid(from_fabric_valid[n]), \
    .cpl``n``_tx_vc(from_fabric_vc[n]), \
    .cpl``n``_tx_type(from_fabric_type[n]), \
    .cpl``n``_tx_data(from_fabric_data[n]), \
    .cpl``n``_tx_credit(to_fabric_credit[n]), \
    .cpl``n``_link_up(link_up[n])

  noc_top dut (
    .fab_clk,
    .fab_rst_n,
    .shift_clk0(shift_clk[0]),
    .shift_clk1(shift_clk[1]),
    .shift_clk2(shift_clk[2]),
    .shift_clk3(shift_clk[3]),
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .ahb_hsel,
    .ahb_hwrite,
    .ahb_hready,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hsize,
    .ahb_hwdata,
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .irq_violation,
    `NOC_HARNESS_CHIPLET(0),
    `NOC_HARNESS_CHIPLET(1),
    `NOC_HARNESS_CHIPLET(2),
    `NOC_HARNESS_CHIPLET(3),
    `NOC_HARNESS_CHIPLET(4),
    `NOC_HARNESS_CHIPLET(5),
    `NOC_HARNESS_CHIPLET(6),
    `NOC_HARNESS_CHIPLET(7)
  );

  `undef NOC_HARNESS_CHIPLET

  board sb;
  chiplet models[CHIPLETS];
  string test_name;
  realtime watchdog_ns = 20000.0;
  bit ahb_armed;

  // Periods as simulated, for the shortest legal reset
  realtime fab_last_rise_ns = -1.0;
  realtime fab_seen_period_ns = 0.0;
  realtime cpl_last_rise_ns[CHIPLETS];
  realtime cpl_seen_period_ns[CHIPLETS];

  // Set every input and model before the first edge
  initial begin
    fab_clk = 1'b0;
    fab_rst_n = 1'b0;
    shift_clk = '0;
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
    sb = new();
    for (int c = 0; c < CHIPLETS; c++) begin
      cpl_clk[c] = 1'b0;
      cpl_rst_n[c] = 1'b0;
      to_fabric_valid[c] = 1'b0;
      to_fabric_vc[c] = 1'b0;
      to_fabric_type[c] = '0;
      to_fabric_data[c] = '0;
      to_fabric_credit[c] = '0;
      cpl_last_rise_ns[c] = -1.0;
      cpl_seen_period_ns[c] = 0.0;
      models[c] = new(c, sb);
    end

    // Give every reset pin a falling edge at time 0. A pin that merely starts at 0 would
    // leave the asynchronous reset synchronizers waiting for a clock edge.
    fab_rst_n = 1'b1;
    for (int c = 0; c < CHIPLETS; c++) cpl_rst_n[c] = 1'b1;
    #0;
    fab_rst_n = 1'b0;
    for (int c = 0; c < CHIPLETS; c++) cpl_rst_n[c] = 1'b0;
  end

  // Run the fabric clock at the period that the run gives
  initial begin
    fab_period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", fab_period_ns)) $display("fabric clock period %0.3f ns", fab_period_ns);
    #0.25;
    forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge fab_clk) begin
    if (fab_last_rise_ns >= 0.0) fab_seen_period_ns = $realtime - fab_last_rise_ns;
    fab_last_rise_ns = $realtime;
  end

  // Chiplet clocks at 1 ns, rising at phases of their own and falling together
  for (genvar n = 0; n < CHIPLETS; n++) begin : g_chiplet
    initial begin
      real high_ns;
      high_ns = 0.5 + (3.5 - n) * 0.037;
      #(0.11 + 0.037 * n);
      forever begin
        cpl_clk[n] = 1'b1;
        #(high_ns);
        cpl_clk[n] = 1'b0;
        #(1.0 - high_ns);
      end
    end

    // Drive the pins at the falling edge, half a cycle from the edge that samples them
    always @(negedge cpl_clk[n]) begin
      to_fabric_valid[n] = models[n].send_valid;
      to_fabric_vc[n] = models[n].send_vc;
      to_fabric_type[n] = models[n].send_type;
      to_fabric_data[n] = models[n].send_data;
      to_fabric_credit[n] = models[n].send_credit;
    end

    always @(posedge cpl_clk[n]) begin
      if (cpl_last_rise_ns[n] >= 0.0) cpl_seen_period_ns[n] = $realtime - cpl_last_rise_ns[n];
      cpl_last_rise_ns[n] = $realtime;
      models[n].cycle(cpl_rst_n[n], link_up[n], from_fabric_credit[n], from_fabric_valid[n], from_fabric_vc[n],
                      from_fabric_type[n], from_fabric_data[n]);
    end
  end

  // Every transfer must end with HREADYOUT high and an OKAY response
  always @(posedge fab_clk) begin
    if (ahb_armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      sb.fail($sformatf("AHB HREADYOUT %b HRESP %b, expected 1 and OKAY", ahb_hreadyout, ahb_hresp));
    end
  end

  // Watchdog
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

  // AHB-Lite master
  // A write returns when its data phase starts, so that the next address phase overlaps it,
  // and a read returns at the end of its data phase. ahb_gap idle cycles separate transfers,
  // and 0 makes them back to back.
  realtime ahb_last_ns = -1.0;
  int ahb_gap = 1;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    if ($realtime == ahb_last_ns) repeat (ahb_gap) @(posedge fab_clk);
    else @(posedge fab_clk);
    ahb_hsel <= #(DRIVE_DELAY_NS) 1'b1;
    ahb_htrans <= #(DRIVE_DELAY_NS) 2'b10;
    ahb_haddr <= #(DRIVE_DELAY_NS) address;
    ahb_hwrite <= #(DRIVE_DELAY_NS) write;
    ahb_hsize <= #(DRIVE_DELAY_NS) 3'd2;
    @(posedge fab_clk);
    ahb_hsel <= #(DRIVE_DELAY_NS) 1'b0;
    ahb_htrans <= #(DRIVE_DELAY_NS) 2'b00;
    ahb_hwrite <= #(DRIVE_DELAY_NS) 1'b0;
    ahb_hwdata <= #(DRIVE_DELAY_NS) (write ? wdata : 32'h0);
    ahb_last_ns = $realtime;
    rdata = 32'h0;
    if (write) return;
    @(negedge fab_clk);
    rdata = ahb_hrdata;
    @(posedge fab_clk);
    ahb_last_ns = $realtime;
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic ahb_expect(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] seen;
    ahb_read(address, seen);
    if (seen !== value) sb.fail($sformatf("%s: read %08h at %04h, expected %08h", what, seen, address, value));
  endtask

  // Policy writes
  // Tile -1 means all tiles. The scoreboard's tables take the word as the fabric should.
  task automatic policy_write(int tile, int word, logic [31:0] value);
    if (tile < 0) begin
      ahb_write(ADDR_POLICY_ALL + 16'(4 * word), value);
      foreach (sb.tables[c]) sb.tables[c].write(7'(word), value);
    end else begin
      ahb_write(16'(16'h200 * tile + 4 * word), value);
      sb.tables[tile].write(7'(word), value);
    end
  endtask

  function automatic logic [31:0] entry_word(int sources, int dest, bit read, bit write);
    return {1'b1, 13'b0, write, read, 5'b0, 3'(dest), 8'(sources)};
  endfunction

  task automatic program_entry(int tile, int entry, logic [27:0] base, logic [27:0] limit, logic [31:0] word2);
    policy_write(tile, 4 * entry, 32'(base));
    policy_write(tile, 4 * entry + 1, 32'(limit));
    policy_write(tile, 4 * entry + 2, word2);
  endtask

  // Open entry d of every tile for all pages toward tile d
  task automatic program_allow_all();
    note("programming every tile to allow all requests");
    for (int d = 0; d < CHIPLETS; d++) program_entry(-1, d, 28'h0, 28'hfffffff, entry_word(8'hff, d, 1'b1, 1'b1));
    wait_fab(4);
  endtask

  task automatic program_bucket(int tile, int refill, int depth, int count, bit enable);
    policy_write(tile, 64, {16'(depth), 16'(refill)});
    policy_write(tile, 65, {enable, 15'b0, 16'(count)});
    wait_fab(4);
  endtask

  // Resets and links

  // Release the chiplet resets, then the fabric reset, and wait for the links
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

  function automatic bit chiplet_up(int c);
    return cpl_rst_n[c] && link_up[c] && models[c].was_up;
  endfunction

  task automatic wait_link_up(int c, realtime limit_ns);
    realtime start_ns;
    start_ns = $realtime;
    while (!chiplet_up(c) && $realtime - start_ns <= limit_ns) #1;
    if (!chiplet_up(c)) sb.fail($sformatf("link of chiplet %0d not up %0.0f ns after its reset", c, limit_ns));
  endtask

  task automatic wait_links_up(realtime limit_ns);
    realtime start_ns;
    int down;
    start_ns = $realtime;
    do begin
      down = 0;
      for (int c = 0; c < CHIPLETS; c++) down += !chiplet_up(c);
      if (down > 0) #5;
    end while (down > 0 && $realtime - start_ns <= limit_ns);
    for (int c = 0; c < CHIPLETS; c++) begin
      if (!chiplet_up(c)) sb.fail($sformatf("link of chiplet %0d not up %0.0f ns after reset", c, limit_ns));
    end
    note("all chiplet links are up");
  endtask

  // Shortest reset that the specification allows: 6 fabric or 5 chiplet cycles
  function automatic realtime reset_low_ns();
    realtime low;
    low = 6.0 * fab_seen_period_ns;
    for (int c = 0; c < CHIPLETS; c++) if (5.0 * cpl_seen_period_ns[c] > low) low = 5.0 * cpl_seen_period_ns[c];
    return low;
  endfunction

  // Present a request in the chiplet's first cycle out of reset, before its link is up
  // The tile must discard it without a record.
  task automatic arm_rogue(int c);
    models[c].rogue_vc = VC_REQUEST;
    models[c].rogue_type = TYPE_HEAD_TAIL;
    models[c].rogue_data = make_head((c + 3) % CHIPLETS, c, OP_READ, 0, 8'hee, {c[2:0], 37'h0bad000}, 4'h0);
    models[c].rogue_armed = 1'b1;
  endtask

  task automatic chiplet_reset_pulse(int c, realtime low_ns, int link_state);
    cpl_rst_n[c] = 1'b0;
    sb.chiplet_reset(c);
    foreach (models[m]) models[m].relax_open(c);
    sb.down[c] = link_state;
    #(low_ns);
    cpl_rst_n[c] = 1'b1;
    arm_rogue(c);
  endtask

  // Pull fab_rst_n low, and the chiplet resets with it when asked, so that the falling
  // edge of fab_clk at which the task returns ends the shortest legal reset
  task automatic assert_fabric_reset(bit with_chiplets);
    realtime low_ns;
    int cycles;
    low_ns = reset_low_ns();
    cycles = int'($ceil(low_ns / fab_seen_period_ns - 0.001));
    @(negedge fab_clk);
    #(cycles * fab_seen_period_ns - low_ns);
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
    foreach (models[m]) models[m].relax_open(-1);
    repeat (cycles - 1) @(negedge fab_clk);
  endtask

  // Release at a falling edge with three back-to-back writes, whose address phases end at
  // the first, second and third rising edge after it. Every chiplet also presents a rogue
  // flit in its first cycle.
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

  // Traffic

  task automatic set_traffic(int c, int percent, int dest_mode, bit answer);
    models[c].enabled = percent > 0;
    models[c].request_percent = percent;
    models[c].dest_mode = dest_mode;
    models[c].answer = answer;
  endtask

  task automatic stop_traffic();
    foreach (models[c]) models[c].enabled = 1'b0;
  endtask

  function automatic packet request(int source, int dest, logic [2:0] opcode, int length, logic [39:0] address);
    return models[source].make_packet(dest, opcode, length, address);
  endfunction

  task automatic send(int source, packet p);
    models[source].enqueue(p);
  endtask

  // Wait until every model is idle and every expected packet has arrived
  task automatic wait_idle(realtime limit_ns, string what);
    realtime start_ns;
    bit busy;
    start_ns = $realtime;
    do begin
      busy = sb.waiting() != 0;
      foreach (models[c]) if (!models[c].idle()) busy = 1'b1;
      if (busy) #10;
    end while (busy && $realtime - start_ns <= limit_ns);
    if (busy) sb.fail($sformatf("%s: traffic still waiting after %0.0f ns (%0d packets expected)", what, limit_ns,
                                sb.waiting()));
    #60;
  endtask

  // Violation log and interrupt

  logic [63:0] log_records[$];

  // Pop every record, watching STATUS count down
  task automatic read_log();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] left;
    log_records.delete();
    ahb_read(ADDR_STATUS, status);
    for (int i = 1; i <= int'(status[4:0]); i++) begin
      ahb_read(ADDR_LOG_LO, low);
      ahb_read(ADDR_LOG_HI, high);
      log_records.push_back({high, low});
      ahb_read(ADDR_STATUS, left);
      if (int'(left[4:0]) != int'(status[4:0]) - i) begin
        sb.fail($sformatf("STATUS %0d after popping %0d of %0d records", left[4:0], i, status[4:0]));
      end
    end
  endtask

  // Match a logged record to the expected ones of its tile, and return how many it passed over
  function automatic int take_record(logic [63:0] record);
    int tile;
    tile = int'(record[63:61]);
    for (int i = 0; i < sb.records[tile].size(); i++) begin
      if ((sb.records[tile][i].data & ~LOST_FIELD) == (record & ~LOST_FIELD)) begin
        repeat (i + 1) void'(sb.records[tile].pop_front());
        return i;
      end
    end
    sb.fail($sformatf("log record %016h (tile %0d, reason %s) was not expected", record, tile,
                      REASON_NAME[record[52:50]]));
    return -1;
  endfunction

  // Compare the log with the expected records and LOST with their counts. With allow_loss a
  // tile may lose records while its record register is full, and its next record counts them.
  task automatic check_log(string what, bit allow_loss);
    int tile;
    int passed;
    int counted;
    logic [31:0] lost;
    sb.settle_records();
    read_log();
    note($sformatf("%s: %0d records in the log", what, log_records.size()));
    foreach (log_records[i]) begin
      tile = int'(log_records[i][63:61]);
      counted = int'(log_records[i][60:53]);
      passed = take_record(log_records[i]);
      sb.lost_total += counted;
      if (passed < 0) continue;
      if (passed > 0 && !allow_loss) begin
        sb.fail($sformatf("%s: %0d records of tile %0d missing before %016h", what, passed, tile, log_records[i]));
      end
      if (counted != passed + sb.carried[tile]) begin
        sb.fail($sformatf("%s: record %016h counts %0d lost, expected %0d", what, log_records[i], counted,
                          passed + sb.carried[tile]));
      end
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
    if (int'(lost) != sb.lost_total) sb.fail($sformatf("%s: LOST is %0d, the logged records count %0d", what, lost,
                                                       sb.lost_total));
  endtask

  // Check a log that overflowed: every denial is either logged or counted in LOST
  task automatic check_log_lossy(string what, int denials);
    logic [31:0] lost;
    int passed;
    int counted;
    int carried;
    sb.settle_records();
    ahb_read(ADDR_LOST, lost);
    read_log();
    carried = 0;
    foreach (log_records[i]) begin
      counted = int'(log_records[i][60:53]);
      passed = take_record(log_records[i]);
      carried += counted;
      if (passed >= 0 && counted > passed) begin
        sb.fail($sformatf("%s: record %016h claims %0d lost, but only %0d were passed over", what, log_records[i],
                          counted, passed));
      end
    end
    note($sformatf("%s: %0d records read, LOST %0d, %0d denials", what, log_records.size(), lost, denials));
    if (log_records.size() + int'(lost) != denials) begin
      sb.fail($sformatf("%s: %0d records logged and %0d counted lost, but %0d requests were denied", what,
                        log_records.size(), lost, denials));
    end
    if (carried > int'(lost)) sb.fail($sformatf("%s: records carry %0d lost, LOST says %0d", what, carried, lost));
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

  // Wait up to a number of fabric cycles for irq_violation to reach a level
  task automatic wait_irq(bit level, int cycles, string what);
    repeat (cycles) begin
      @(negedge fab_clk);
      if (irq_violation === level) return;
    end
    sb.fail($sformatf("%s: irq_violation not %b after %0d cycles", what, level, cycles));
  endtask

  task automatic finish_bench();
    sb.final_check();
    note($sformatf("test %s done", test_name));
    if (sb.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in test %s", sb.failures, test_name);
    $finish;
  endtask
