// Full violation log testbench
`timescale 1ns/1ps

module noc_top_log_tb;

  `include "noc_top_harness.svh"

  // Count the monitors' ERROR responses at the chiplet pins
  int errors_seen[CHIPLETS];

  for (genvar n = 0; n < CHIPLETS; n++) begin : g_errors
    always @(posedge cpl_clk[n]) begin
      if (cpl_rst_n[n] && cpl_tx_valid[n] && cpl_tx_vc[n] == VC_RESPONSE && cpl_tx_type[n][0]
          && cpl_tx_data[n][8:6] == OP_ERROR) begin
        errors_seen[n]++;
      end
    end
  end

  // Send reads that the cleared tables deny, a number from every chiplet, and wait for them
  task automatic denied_reads(int each, string what);
    for (int c = 0; c < CHIPLETS; c++) begin
      for (int k = 0; k < each; k++) send(c, request(c, (c + 5) % CHIPLETS, OP_READ, 0, models[c].fresh_address()));
    end
    wait_idle(1500.0, what);
  endtask

  //--------------------------------------------------------------------------
  // full_log: a fabric reset in mid-traffic, then denials past a full log
  //
  // A tile's lost count reaches LOST in its next record, or on its own once the record
  // register is empty. full_log ends with one more denial at every tile after a pause, which
  // a design that waits for the next record needs; full_log_unflushed leaves it out. Either
  // way the logged records plus LOST must equal the denials.

  task automatic test_full_log(bit flush);
    logic [31:0] status;
    logic [31:0] lost;
    int carried;
    int errors;
    int expected_lost;
    watchdog_ns = 9000.0;
    start_bench();
    program_allow_all();
    for (int c = 0; c < CHIPLETS; c++) set_traffic(c, 60, 0, 1'b1);
    #311.7;

    // reset the fabric alone under traffic
    note($sformatf("%s: fabric reset of %0.3f ns in mid-traffic", test_name, reset_low_ns()));
    assert_fabric_reset(1'b0);
    foreach (errors_seen[c]) errors_seen[c] = 0;
    release_fabric_reset();

    // deny the queued requests and a burst, then single reads until the log is full
    note($sformatf("%s: three reads at every tile, denied by the cleared tables", test_name));
    denied_reads(3, "burst after the reset");
    note($sformatf("%s: two rounds of one read at every tile", test_name));
    denied_reads(1, "first single round");
    denied_reads(1, "second single round");
    ahb_read(ADDR_STATUS, status);
    note($sformatf("%s: STATUS %0d after %0d denials", test_name, status[4:0], sb.denials));

    // deny a burst into the full log, then flush every tile's count after a pause
    note($sformatf("%s: four reads at every tile into the full log", test_name));
    denied_reads(4, "burst into the full log");
    if (flush) begin
      #40;
      note($sformatf("%s: one read at every tile to flush the counts held at the tiles", test_name));
      denied_reads(1, "flush");
    end

    // compare the log and LOST with the denials
    ahb_read(ADDR_LOST, lost);
    read_log();
    carried = 0;
    foreach (log_records[i]) carried += int'(log_records[i][60:53]);
    errors = 0;
    foreach (errors_seen[c]) errors += errors_seen[c];
    expected_lost = sb.denials - log_records.size();
    note($sformatf("%s: %0d records logged, LOST %0d, %0d denials, %0d ERROR responses, records carry %0d",
                   test_name, log_records.size(), lost, sb.denials, errors, carried));
    if (log_records.size() != LOG_ENTRIES) begin
      sb.fail($sformatf("%s: the log holds %0d records, the test needs all %0d", test_name, log_records.size(),
                        LOG_ENTRIES));
    end
    if (errors != sb.denials) begin
      sb.fail($sformatf("%s: %0d ERROR responses at the chiplets, the model denied %0d", test_name, errors, sb.denials));
    end
    if (carried > int'(lost)) sb.fail($sformatf("%s: the records carry %0d lost, LOST is %0d", test_name, carried, lost));
    if (int'(lost) != expected_lost) begin
      sb.fail($sformatf("%s: LOST is %0d, expected %0d (%0d denials, %0d logged)", test_name, lost, expected_lost,
                        sb.denials, log_records.size()));
    end
  endtask

  //--------------------------------------------------------------------------
  // stray_flits: three FRAMING denials at every tile in consecutive cycles, and nothing after

  task automatic test_stray_flits();
    packet strays;
    logic [31:0] lost;
    watchdog_ns = 3000.0;
    start_bench();

    // send three body flits on VC 1 from every chiplet, none of them in a packet
    note("stray_flits: three stray body flits on VC 1 from every chiplet in consecutive cycles");
    for (int c = 0; c < CHIPLETS; c++) begin
      strays = new();
      strays.serial = sb.next_serial();
      strays.origin = c;
      strays.raw = 1'b1;
      strays.vc = VC_RESPONSE;
      for (int k = 0; k < 3; k++) begin
        strays.types.push_back(TYPE_BODY);
        strays.data.push_back(make_head((c + 1) % CHIPLETS, c, OP_READ_DATA, k, 8'(16 * c + k),
                                        models[c].fresh_address(), 4'h0));
      end
      send(c, strays);
    end
    for (int c = 0; c < CHIPLETS; c++) begin
      while (!models[c].idle()) #1;
    end
    #200;

    // read STATUS, the log while STATUS is not 0, then LOST, and compare them with the denials
    if (sb.denials != 3 * CHIPLETS) sb.fail($sformatf("stray_flits: the model counted %0d denials, expected %0d", sb.denials, 3 * CHIPLETS));
    check_log("stray_flits", 1'b1);
    ahb_read(ADDR_LOST, lost);
    note($sformatf("stray_flits: %0d records logged, LOST %0d, %0d denials", log_records.size(), lost, sb.denials));
  endtask

  //--------------------------------------------------------------------------

  // Run the test named by +test=
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_log";
    #0.01;
    if ($test$plusargs("debug")) sb.debug = 1'b1;
    note($sformatf("test %s", test_name));
    case (test_name)
      "full_log": test_full_log(1'b1);
      "full_log_unflushed": test_full_log(1'b0);
      "stray_flits": test_stray_flits();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
