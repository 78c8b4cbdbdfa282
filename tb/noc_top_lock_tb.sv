// Policy lock testbench
`timescale 1ns/1ps

module noc_top_lock_tb;

  `include "noc_top_harness.svh"

  localparam logic [31:0] CTRL_LOCK = 32'h2;
  localparam int LOCK_PERIOD = 199;
  localparam int BUCKET_TILE = 4;

  // Count fabric edges, so that a transfer can be placed in a given cycle
  longint fab_cycles = 0;

  always @(posedge fab_clk) fab_cycles++;

  // Start a write whose data phase is cycle number cycle, the one after edge number cycle.
  // Transfers with ahb_gap 0 then follow it back to back.
  task automatic ahb_write_at(longint cycle, logic [15:0] address, logic [31:0] value, string what);
    #0.01;
    while (fab_cycles < cycle - 2) begin
      @(posedge fab_clk);
      #0.01;
    end
    if (fab_cycles != cycle - 2) sb.fail($sformatf("%s: cycle %0d already passed at cycle %0d", what, cycle, fab_cycles));
    ahb_write(address, value);
  endtask

  task automatic wait_cycle(longint cycle);
    #0.01;
    while (fab_cycles < cycle) begin
      @(posedge fab_clk);
      #0.01;
    end
  endtask

  task automatic expect_ctrl(logic [31:0] value, string what);
    ahb_expect(ADDR_CTRL, value, what);
  endtask

  // Write CTRL and read back the value expected
  task automatic write_ctrl(logic [31:0] value, logic [31:0] expected, string when);
    ahb_write(ADDR_CTRL, value);
    expect_ctrl(expected, $sformatf("CTRL after a write of %08h %s", value, when));
  endtask

  // Write a policy word that LOCK must drop, so the scoreboard's tables do not take it
  task automatic locked_policy_write(int tile, int word, logic [31:0] value);
    if (tile < 0) ahb_write(ADDR_POLICY_ALL + 16'(4 * word), value);
    else ahb_write(16'(16'h200 * tile + 4 * word), value);
  endtask

  // Try to rewrite one tile's table and bucket, or every tile's with tile -1: close entry 0,
  // open entry 2 (entries 8 to 15 for all) over the staged range, and enable an empty bucket
  task automatic locked_rewrites(int tile);
    locked_policy_write(tile, 2, 32'h0);
    if (tile >= 0) begin
      locked_policy_write(tile, 4 * 2 + 2, entry_word(8'hff, (tile + 2) % CHIPLETS, 1'b1, 1'b1));
    end else begin
      for (int e = 8; e < 16; e++) locked_policy_write(-1, 4 * e + 2, entry_word(8'hff, e - 8, 1'b1, 1'b1));
    end
    locked_policy_write(tile, 64, 32'h0005_0005);
    locked_policy_write(tile, 65, 32'h8000_0000);
  endtask

  // Open entry 0 of tile c for pages 0x100 to 0x1ff toward tile c + 1, and stage the whole
  // address space at every tile for later commits
  task automatic program_neighbours();
    note("programming entry 0 of every tile for its next tile, pages 0x100 to 0x1ff");
    for (int c = 0; c < CHIPLETS; c++) begin
      program_entry(c, 0, 28'h100, 28'h1ff, entry_word(8'hff, (c + 1) % CHIPLETS, 1'b1, 1'b1));
    end
    policy_write(-1, 0, 32'h0);
    policy_write(-1, 1, 32'h0fffffff);
    wait_fab(4);
  endtask

  // Requests whose outcome changes if any rewrite reached a tile: to the next tile inside and
  // outside the range, two tiles on, and to tile 6, which the commit in flight opened. No round
  // denies more than one request per tile, so no tile loses a record.
  task automatic neighbour_probes(int skip, bit with_east);
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == skip) continue;
      send(c, request(c, (c + 1) % CHIPLETS, OP_READ, 0, {28'h150, 12'(8 * c)}));
      send(c, request(c, (c + 2) % CHIPLETS, OP_WRITE, 1, {28'h160, 12'(8 * c)}));
    end
    #40;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c != skip) send(c, request(c, (c + 1) % CHIPLETS, OP_READ, 0, {28'h250, 12'(8 * c)}));
    end
    if (!with_east) return;
    #40;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c != skip && c != DRAM_EAST) send(c, request(c, DRAM_EAST, OP_READ, 1, {28'h350, 12'(8 * c)}));
    end
  endtask

  // Send reads from the bucket's tile, of which exactly tokens must pass
  task automatic bucket_probe(int tokens, int reads, string what);
    note($sformatf("policy_lock: %0d reads at tile %0d, %0d epoch tokens expected (%s)", reads, BUCKET_TILE,
                   tokens, what));
    sb.tables[BUCKET_TILE].count = tokens;
    for (int k = 0; k < reads; k++) begin
      send(BUCKET_TILE, request(BUCKET_TILE, BUCKET_TILE + 1, OP_READ, 0, {28'h170, 12'(8 * k)}));
    end
  endtask

  //--------------------------------------------------------------------------
  // policy_lock: CTRL[1] holds POLICY, POLICY_ALL and EPOCH_PERIOD until the fabric reset

  task automatic test_policy_lock();
    longint start;
    int denials;
    logic [31:0] lost;
    watchdog_ns = 9000.0;
    start_bench();

    // LOCK is clear after reset, and only a CTRL write with bit 1 sets it
    note("policy_lock: CTRL after reset, CTRL[0] both ways, and bit 1 written to other words");
    expect_ctrl(32'h0, "CTRL after reset");
    ahb_write(ADDR_LOST, 32'hffffffff);
    ahb_write(ADDR_EPOCH_PERIOD, 32'h2);
    ahb_write(ADDR_EPOCH_PERIOD, 32'h0);
    ahb_write(ADDR_STATUS, 32'hffffffff);
    ahb_write(ADDR_LOG_HI, 32'hffffffff);
    expect_ctrl(32'h0, "CTRL after writes with bit 1 to LOST, EPOCH_PERIOD, STATUS and LOG_HI");
    write_ctrl(32'h1, 32'h1, "unlocked");
    write_ctrl(32'hfffffffd, 32'h1, "unlocked");
    write_ctrl(32'h0, 32'h0, "unlocked");

    // Program the tables and an empty bucket at one tile while unlocked
    program_neighbours();
    program_bucket(BUCKET_TILE, 1, 1000, 0, 1'b1);
    neighbour_probes(BUCKET_TILE, 1'b0);
    wait_idle(1500.0, "unlocked policy");
    check_log("unlocked policy", 1'b0);

    // Back to back: start the timer, commit an entry over POLICY_ALL, set LOCK, and try the
    // period in the very next data phase. The commit is still in the south row's relays when
    // LOCK rises, and must land in every tile.
    note($sformatf("policy_lock: EPOCH_PERIOD %0d, POLICY_ALL commit, CTRL 3 and EPOCH_PERIOD 3 back to back",
                   LOCK_PERIOD));
    start = fab_cycles + 8;
    ahb_gap = 0;
    ahb_write_at(start, ADDR_EPOCH_PERIOD, 32'(LOCK_PERIOD), "period");
    policy_write(-1, 4 * 1 + 2, entry_word(8'hff, DRAM_EAST, 1'b1, 1'b1));
    ahb_write(ADDR_CTRL, CTRL_LOCK | 32'h1);
    ahb_write(ADDR_EPOCH_PERIOD, 32'd3);
    expect_ctrl(32'h3, "CTRL after the write that set LOCK");
    ahb_expect(ADDR_EPOCH_PERIOD, 32'(LOCK_PERIOD), "EPOCH_PERIOD after a write while locked");

    // Rewrite every table and bucket, one tile at a time and all at once
    note("policy_lock: rewriting every table and bucket while locked");
    for (int t = 0; t < CHIPLETS; t++) locked_rewrites(t);
    locked_rewrites(-1);
    ahb_expect(ADDR_EPOCH_PERIOD, 32'(LOCK_PERIOD), "EPOCH_PERIOD after the locked rewrites");

    // A timer that held its count for each locked write would slip by the whole burst
    note("policy_lock: 100 back-to-back EPOCH_PERIOD writes while locked");
    ahb_write_at(start + 60, ADDR_EPOCH_PERIOD, 32'h0, "burst");
    for (int k = 1; k < 100; k++) ahb_write(ADDR_EPOCH_PERIOD, 32'h0);
    ahb_gap = 1;
    if (fab_cycles >= start + LOCK_PERIOD) sb.fail("policy_lock: the burst ran into the first epoch");
    ahb_expect(ADDR_EPOCH_PERIOD, 32'(LOCK_PERIOD), "EPOCH_PERIOD after the burst");

    // The first pulse leaves one token, while the other tiles are probed
    wait_cycle(start + LOCK_PERIOD + 1 + 15);
    bucket_probe(1, 2, "one epoch");
    neighbour_probes(BUCKET_TILE, 1'b1);

    // A locked period write that meets the second expiring count must not cost that pulse
    note("policy_lock: EPOCH_PERIOD write while locked in the cycle of an expiring count");
    ahb_write_at(start + 2 * (LOCK_PERIOD + 1), ADDR_EPOCH_PERIOD, 32'h7fffffff, "expiry");
    wait_cycle(start + 3 * (LOCK_PERIOD + 1) + 15);
    bucket_probe(2, 3, "two more epochs");
    wait_idle(600.0, "epoch tokens");
    check_log("locked rewrites", 1'b0);
    ahb_expect(ADDR_EPOCH_PERIOD, 32'(LOCK_PERIOD), "EPOCH_PERIOD at the end of the epoch checks");
    sb.tables[BUCKET_TILE].rate_unknown = 1'b1;

    // CTRL writes with bit 1 clear leave LOCK set, and the lock holds after them
    note("policy_lock: CTRL writes with bit 1 clear while locked");
    write_ctrl(32'h0, 32'h2, "while locked");
    write_ctrl(32'hfffffffd, 32'h3, "while locked");
    write_ctrl(32'h2, 32'h2, "while locked");
    write_ctrl(32'h1, 32'h3, "while locked");
    ahb_gap = 0;
    ahb_write(ADDR_CTRL, 32'h0);
    locked_rewrites(-1);
    locked_rewrites(1);
    ahb_write(ADDR_EPOCH_PERIOD, 32'h0);
    ahb_gap = 1;
    ahb_expect(ADDR_EPOCH_PERIOD, 32'(LOCK_PERIOD), "EPOCH_PERIOD after CTRL writes while locked");
    neighbour_probes(BUCKET_TILE, 1'b1);
    wait_idle(1500.0, "rewrites after CTRL writes");
    check_log("rewrites after CTRL writes", 1'b0);

    // The log, its interrupt and LOST keep working: overfill the log
    note("policy_lock: log, interrupt and LOST while locked");
    denials = 0;
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == BUCKET_TILE) continue;
      for (int k = 0; k < 3; k++) begin
        send(c, request(c, c ^ 2, OP_READ, k, {28'h7f0, 12'(8 * k)}));
        denials++;
      end
    end
    wait_idle(800.0, "locked burst");
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == BUCKET_TILE) continue;
      send(c, request(c, c ^ 2, OP_READ, 0, {28'h7f1, 12'h000}));
      denials++;
    end
    wait_idle(400.0, "locked flush");
    ahb_expect(ADDR_STATUS, 32'd16, "STATUS of a full log while locked");
    ahb_expect(ADDR_LOST, 32'(denials - 16), "LOST of a full log while locked");
    expect_irq(1'b0, "full log, interrupt disabled while locked");
    ahb_write(ADDR_CTRL, 32'h1);
    wait_irq(1'b1, 4, "interrupt enabled while locked");
    expect_ctrl(32'h3, "CTRL with the interrupt enabled while locked");
    ahb_write(ADDR_CTRL, 32'h2);
    wait_irq(1'b0, 4, "interrupt disabled while locked");
    expect_ctrl(32'h2, "CTRL with the interrupt disabled while locked");
    ahb_write(ADDR_CTRL, 32'h3);
    wait_irq(1'b1, 4, "interrupt enabled again while locked");
    check_log_lossy("full log while locked", denials);
    ahb_expect(ADDR_STATUS, 32'd0, "STATUS after the log was read while locked");
    wait_irq(1'b0, 4, "log emptied while locked");
    ahb_read(ADDR_LOST, lost);
    if (lost == 32'd0) sb.fail("policy_lock: LOST was already 0 before its clear");
    ahb_write(ADDR_LOST, 32'h0);
    sb.lost_total = 0;
    ahb_expect(ADDR_LOST, 32'd0, "LOST after a write while locked");
    expect_ctrl(32'h3, "CTRL at the end");
    ahb_expect(ADDR_EPOCH_PERIOD, 32'(LOCK_PERIOD), "EPOCH_PERIOD at the end");
  endtask

  //--------------------------------------------------------------------------
  // lock_reset: only the fabric reset clears LOCK, alone and in mid-traffic, with transfers in
  // the first cycles after it

  // Requests from every tile that entry dest of program_allow_all passes
  task automatic allow_probes(int dest, string what);
    for (int c = 0; c < CHIPLETS; c++) begin
      if (c == dest) continue;
      send(c, request(c, dest, OP_READ, 1, {c[2:0], 25'h0123, 12'h040}));
      send(c, request(c, (c + 1) % CHIPLETS, OP_WRITE, 0, {c[2:0], 25'h0456, 12'h080}));
    end
    wait_idle(1500.0, what);
  endtask

  // After policy_lock, start from a fabric reset of the locked fabric
  task automatic test_lock_reset(bit after_lock);
    logic [31:0] first_word;
    if (after_lock) begin
      note("lock_reset: fabric reset after the policy_lock checks");
      watchdog_ns = $realtime + 12000.0;
      assert_fabric_reset(1'b0);
      release_with_writes(ADDR_LOST, 32'h0, ADDR_LOST, 32'h0, ADDR_LOST, 32'h0);
      wait_links_up(800.0);
      #100;
      sb.purge_optional();
    end else begin
      watchdog_ns = 12000.0;
      start_bench();
    end
    expect_ctrl(32'h0, "CTRL after reset");
    program_allow_all();

    // A POLICY write to a south tile in the data phase right after the write that sets LOCK
    note("lock_reset: CTRL 2 and a POLICY write to tile 0 back to back");
    ahb_gap = 0;
    ahb_write(ADDR_CTRL, CTRL_LOCK);
    locked_policy_write(0, 4 * 1 + 2, 32'h0);
    ahb_gap = 1;
    expect_ctrl(32'h2, "CTRL after the write that set LOCK");
    allow_probes(1, "POLICY right after LOCK");
    check_log("POLICY right after LOCK", 1'b0);

    // Chiplet resets leave LOCK set
    note("lock_reset: chiplet resets of 0 and 6 while locked");
    chiplet_reset_pulse(0, reset_low_ns(), LINK_DOWN);
    chiplet_reset_pulse(DRAM_EAST, reset_low_ns(), LINK_DOWN);
    wait_link_up(0, 600.0);
    wait_link_up(DRAM_EAST, 600.0);
    sb.down[0] = LINK_UP;
    sb.down[DRAM_EAST] = LINK_UP;
    #20;
    expect_ctrl(32'h2, "CTRL after chiplet resets");
    locked_policy_write(-1, 4 * 1 + 2, 32'h0);
    locked_policy_write(-1, 4 * 0 + 2, 32'h0);
    allow_probes(1, "locked after chiplet resets");
    allow_probes(0, "locked after chiplet resets");
    check_log("locked after chiplet resets", 1'b0);

    // The fabric reset alone. The CTRL writes at the first and second edge are ignored, and
    // the period written at the third, the first that is served, must land.
    note($sformatf("lock_reset: fabric reset of %0.3f ns alone while locked", reset_low_ns()));
    assert_fabric_reset(1'b0);
    release_with_writes(ADDR_CTRL, 32'h3, ADDR_CTRL, 32'h3, ADDR_EPOCH_PERIOD, 32'h66);
    expect_ctrl(32'h0, "CTRL after the fabric reset");
    ahb_expect(ADDR_EPOCH_PERIOD, 32'h66, "EPOCH_PERIOD written at the third edge after the fabric reset");
    ahb_write(ADDR_EPOCH_PERIOD, 32'h0);
    ahb_expect(ADDR_EPOCH_PERIOD, 32'h0, "EPOCH_PERIOD cleared after the fabric reset");
    wait_links_up(800.0);
    #100;
    sb.purge_optional();
    program_allow_all();
    allow_probes(2, "programmed after the fabric reset");
    check_log("programmed after the fabric reset", 1'b0);

    // A read of CTRL in the data phase right after the write that sets LOCK
    note("lock_reset: CTRL 3 and a CTRL read back to back");
    ahb_gap = 0;
    ahb_write(ADDR_CTRL, 32'h3);
    expect_ctrl(32'h3, "CTRL read in the cycle after the write that set LOCK");
    ahb_gap = 1;

    // Traffic while locked, rewrites that would close every entry, and a fabric reset in the
    // middle of it
    note("lock_reset: traffic while locked, and rewrites that would close every entry");
    for (int c = 0; c < CHIPLETS; c++) set_traffic(c, 60, 0, 1'b1);
    #100;
    for (int d = 0; d < CHIPLETS; d++) locked_policy_write(-1, 4 * d + 2, 32'h0);
    #200;
    note($sformatf("lock_reset: fabric reset of %0.3f ns in mid-traffic while locked", reset_low_ns()));
    assert_fabric_reset(1'b0);

    // The commit at the third edge takes the staging registers that the reset cleared, so
    // entry 2 of every tile opens page 0 toward tile 0
    first_word = entry_word(8'hff, 0, 1'b1, 1'b1);
    release_with_writes(ADDR_CTRL, 32'h3, ADDR_CTRL, 32'h2, ADDR_POLICY_ALL + 16'(4 * 2), first_word);
    for (int c = 0; c < CHIPLETS; c++) sb.tables[c].write(7'(2), first_word);
    expect_ctrl(32'h0, "CTRL after the fabric reset in mid-traffic");
    wait_links_up(800.0);
    #100;
    sb.purge_optional();
    wait_idle(1500.0, "requests left from the traffic");
    check_log("requests left from the traffic", 1'b1);
    for (int c = 1; c < CHIPLETS; c++) send(c, request(c, 0, OP_READ, 0, 40'h0000000040));
    for (int c = 1; c < CHIPLETS; c++) send(c, request(c, 0, OP_READ, 0, 40'h0000001040));
    wait_idle(1500.0, "commit at the third edge");
    check_log("commit at the third edge", 1'b0);

    // A POLICY_ALL write in the data phase right after the write that sets LOCK
    program_allow_all();
    note("lock_reset: CTRL 3 and a POLICY_ALL write back to back");
    ahb_gap = 0;
    ahb_write(ADDR_CTRL, 32'h3);
    locked_policy_write(-1, 4 * 3 + 2, 32'h0);
    ahb_gap = 1;
    expect_ctrl(32'h3, "CTRL after the second write that set LOCK");
    allow_probes(3, "POLICY_ALL right after LOCK");
    check_log("POLICY_ALL right after LOCK", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // policy_gate_lock: the policy gate's entry, and a rewrite of it that lets the denied read
  // through while LOCK is clear and must not once LOCK is set

  localparam int GATE_ENTRY = 2;
  localparam logic [27:0] GATE_BASE = 28'h120;
  localparam logic [27:0] GATE_LIMIT = 28'h12f;
  localparam logic [27:0] GATE_WIDE_LIMIT = 28'h13f;
  localparam logic [39:0] GATE_ALLOWED = {GATE_BASE + 28'h3, 12'h040};
  localparam logic [39:0] GATE_DENIED = {GATE_LIMIT + 28'h1, 12'h040};

  // Send the allowed and the denied read from chiplet 0, and another denied read from
  // chiplet 5, whose own table only a POLICY_ALL rewrite could open
  task automatic gate_reads(string what);
    note($sformatf("policy_gate_lock: reads at pages %07h and %07h (%s)", GATE_ALLOWED[39:12], GATE_DENIED[39:12],
                   what));
    send(0, request(0, DRAM_WEST, OP_READ, 0, GATE_ALLOWED));
    send(0, request(0, DRAM_WEST, OP_READ, 0, GATE_DENIED));
    send(5, request(5, DRAM_WEST, OP_READ, 0, GATE_DENIED));
    wait_idle(600.0, what);
  endtask

  task automatic test_policy_gate_lock();
    logic [31:0] read_only;
    watchdog_ns = 6000.0;
    start_bench();
    read_only = entry_word(8'h01, DRAM_WEST, 1'b1, 1'b0);

    note($sformatf("policy_gate_lock: tile 0 entry %0d, pages %07h to %07h, chiplet 0 reads tile 1", GATE_ENTRY,
                   GATE_BASE, GATE_LIMIT));
    program_entry(0, GATE_ENTRY, GATE_BASE, GATE_LIMIT, read_only);
    ahb_write(ADDR_CTRL, 32'h1);
    expect_ctrl(32'h1, "CTRL with the interrupt enabled");
    gate_reads("narrow entry");
    wait_irq(1'b1, 8, "denials of the narrow entry");
    ahb_expect(ADDR_STATUS, 32'd2, "STATUS after the narrow entry's denials");
    check_log("narrow entry", 1'b0);
    wait_irq(1'b0, 4, "log emptied");

    // Unlocked, the wider entry lets chiplet 0's read through
    note($sformatf("policy_gate_lock: widening entry %0d to page %07h while unlocked", GATE_ENTRY, GATE_WIDE_LIMIT));
    policy_write(0, 4 * GATE_ENTRY + 1, 32'(GATE_WIDE_LIMIT));
    policy_write(0, 4 * GATE_ENTRY + 2, read_only);
    wait_fab(4);
    gate_reads("wide entry, unlocked");
    check_log("wide entry, unlocked", 1'b0);
    program_entry(0, GATE_ENTRY, GATE_BASE, GATE_LIMIT, read_only);
    wait_fab(4);

    // Locked, the same rewrite and one to every tile are dropped, and the read stays denied
    ahb_write(ADDR_CTRL, 32'h3);
    expect_ctrl(32'h3, "CTRL after the write that set LOCK");
    note($sformatf("policy_gate_lock: widening entry %0d to page %07h at tile 0 and at all tiles while locked",
                   GATE_ENTRY, GATE_WIDE_LIMIT));
    locked_policy_write(0, 4 * GATE_ENTRY + 1, 32'(GATE_WIDE_LIMIT));
    locked_policy_write(0, 4 * GATE_ENTRY + 2, read_only);
    locked_policy_write(-1, 4 * GATE_ENTRY + 1, 32'(GATE_WIDE_LIMIT));
    locked_policy_write(-1, 4 * GATE_ENTRY + 2, entry_word(8'hff, DRAM_WEST, 1'b1, 1'b0));
    wait_fab(4);
    expect_ctrl(32'h3, "CTRL after the locked writes");
    ahb_expect(ADDR_STATUS, 32'd0, "STATUS before the locked reads");
    gate_reads("wide entry, locked");
    wait_irq(1'b1, 8, "denials while locked");
    ahb_expect(ADDR_STATUS, 32'd2, "STATUS after the denials while locked");
    check_log("wide entry, locked", 1'b0);
    wait_irq(1'b0, 4, "log emptied while locked");
  endtask

  //--------------------------------------------------------------------------

  // Run the test named by +test=
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "policy_lock_reset";
    #0.01;
    if ($test$plusargs("debug")) sb.debug = 1'b1;
    note($sformatf("test %s", test_name));
    case (test_name)
      "policy_lock": test_policy_lock();
      "lock_reset": test_lock_reset(1'b0);
      "policy_lock_reset": begin
        test_policy_lock();
        test_lock_reset(1'b1);
      end
      "policy_gate_lock": test_policy_gate_lock();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
