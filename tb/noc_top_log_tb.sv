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
  // A tile holds what it lost in its record register's count until its next record is
  // captured. The last round therefore denies one read at every tile after a pause, so that
  // each count reaches LOST, and logged records plus LOST must then equal the denials.

  task automatic test_full_log();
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
    note($sformatf("full_log: fabric reset of %0.3f ns in mid-traffic", reset_low_ns()));
    assert_fabric_reset(1'b0);
    foreach (errors_seen[c]) errors_seen[c] = 0;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    wait_fab(3);
    ahb_armed = 1'b1;
    wait_links_up(800.0);
    #100;
    sb.purge_optional();

    // deny the queued requests and a burst, then single reads until the log is full
    note("full_log: three reads at every tile, denied by the cleared tables");
    denied_reads(3, "burst after the reset");
    note("full_log: two rounds of one read at every tile");
    denied_reads(1, "first single round");
    denied_reads(1, "second single round");
    ahb_read(ADDR_STATUS, status);
    note($sformatf("full_log: STATUS %0d after %0d denials", status[4:0], sb.denials));

    // deny a burst into the full log, then flush every tile's count after a pause
    note("full_log: four reads at every tile into the full log");
    denied_reads(4, "burst into the full log");
    #40;
    note("full_log: one read at every tile to flush the counts held at the tiles");
    denied_reads(1, "flush");

    // compare the log and LOST with the denials
    ahb_read(ADDR_LOST, lost);
    read_log();
    carried = 0;
    foreach (log_records[i]) carried += int'(log_records[i][60:53]);
    errors = 0;
    foreach (errors_seen[c]) errors += errors_seen[c];
    expected_lost = sb.denials - log_records.size();
    note($sformatf("full_log: %0d records logged, LOST %0d, %0d denials, %0d ERROR responses, records carry %0d",
                   log_records.size(), lost, sb.denials, errors, carried));
    if (log_records.size() != LOG_ENTRIES) begin
      sb.fail($sformatf("full_log: the log holds %0d records, the test needs all %0d", log_records.size(),
                        LOG_ENTRIES));
    end
    if (errors != sb.denials) begin
      sb.fail($sformatf("full_log: %0d ERROR responses at the chiplets, the model denied %0d", errors, sb.denials));
    end
    if (carried > int'(lost)) sb.fail($sformatf("full_log: the records carry %0d lost, LOST is %0d", carried, lost));
    if (int'(lost) != expected_lost) begin
      sb.fail($sformatf("full_log: LOST is %0d, expected %0d (%0d denials, %0d logged)", lost, expected_lost,
                        sb.denials, log_records.size()));
    end
  endtask

  //--------------------------------------------------------------------------

  // Run the test named by +test=
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_log";
    #0.01;
    if ($test$plusargs("debug")) sb.debug = 1'b1;
    note($sformatf("test %s", test_name));
    case (test_name)
      "full_log": test_full_log();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
