// AHB-Lite policy test on the final netlists
`timescale 1ns/1ps

module noc_top_policy_gate_tb;

  import noc_pkg::*;

  localparam real FAB_PERIOD_NS = 0.833;
  localparam real CPL_PERIOD_NS = 1.000;
  localparam int CHIPLETS = 8;
  localparam int SENDER = 0;
  localparam int RECEIVER = 1;
  localparam int EGRESS_CREDITS = 4;

  // AHB register map
  localparam logic [15:0] ADDR_CTRL = 16'h2000;
  localparam logic [15:0] ADDR_STATUS = 16'h2004;
  localparam logic [15:0] ADDR_LOG_LO = 16'h2010;
  localparam logic [15:0] ADDR_LOG_HI = 16'h2014;

  // Policy of tile 0: entry 2 lets chiplet 0 read pages 0x120 to 0x12f of tile 1
  localparam int ENTRY = 2;
  localparam logic [27:0] BASE_PAGE = 28'h120;
  localparam logic [27:0] LIMIT_PAGE = 28'h12f;
  localparam logic [39:0] ALLOWED_ADDRESS = {BASE_PAGE + 28'h3, 12'h040};
  localparam logic [39:0] DENIED_ADDRESS = {LIMIT_PAGE + 28'h1, 12'h040};
  localparam logic [7:0] ALLOWED_TAG = 8'h5a;
  localparam logic [7:0] DENIED_TAG = 8'ha5;

  // clocks and resets
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [CHIPLETS-1:0] cpl_clk = '0;
  logic [CHIPLETS-1:0] cpl_rst_n = '0;

  // test and scan, held in functional mode
  logic [3:0] shift_clk = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [199:0] scan_in = '0;
  logic [199:0] scan_out;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic ahb_hready = 1'b1;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq_violation;

  // chiplet ports
  logic rx_valid[CHIPLETS];
  logic rx_vc[CHIPLETS];
  logic [1:0] rx_type[CHIPLETS];
  logic [63:0] rx_data[CHIPLETS];
  logic [1:0] rx_credit[CHIPLETS];
  logic tx_valid[CHIPLETS];
  logic tx_vc[CHIPLETS];
  logic [1:0] tx_type[CHIPLETS];
  logic [63:0] tx_data[CHIPLETS];
  logic [1:0] tx_credit[CHIPLETS];
  logic link_up[CHIPLETS];

  `define POLICY_GATE_CHIPLET(n) \
    .cpl``n``_clk(cpl_clk[n]), \
    .cpl``n``_rst_n(cpl_rst_n[n]), \
    .cpl``n``_rx_valid(rx_valid[n]), \
    .cpl``n``_rx_vc(rx_vc[n]), \
    .cpl``n``_rx_type(rx_type[n]), \
    .cpl``n``_rx_data(rx_data[n]), \
    .cpl``n``_rx_credit(rx_credit[n]), \
    .cpl``n``_tx_valid(tx_valid[n]), \
    .cpl``n``_tx_vc(tx_vc[n]), \
    .cpl``n``_tx_type(tx_type[n]), \
    .cpl``n``_tx_data(tx_data[n]), \
    .cpl``n``_tx_credit(tx_credit[n]), \
    .cpl``n``_link_up(link_up[n])

  noc_top dut (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .shift_clk0(shift_clk[0]),
    .shift_clk1(shift_clk[1]),
    .shift_clk2(shift_clk[2]),
    .shift_clk3(shift_clk[3]),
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
    `POLICY_GATE_CHIPLET(0),
    `POLICY_GATE_CHIPLET(1),
    `POLICY_GATE_CHIPLET(2),
    `POLICY_GATE_CHIPLET(3),
    `POLICY_GATE_CHIPLET(4),
    `POLICY_GATE_CHIPLET(5),
    `POLICY_GATE_CHIPLET(6),
    `POLICY_GATE_CHIPLET(7)
  );

  `undef POLICY_GATE_CHIPLET

  int failures = 0;
  bit expect_denied_to_pass;

  task automatic note(string message);
    $display("[%9.1f ns] %s", $realtime, message);
  endtask

  task automatic fail(string message);
    failures++;
    $display("[%9.1f ns] BENCH FAIL: %s", $realtime, message);
  endtask

  // Clocks
  always #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  for (genvar n = 0; n < CHIPLETS; n++) begin : g_clock
    initial begin
      #(0.13 * n);
      forever #(CPL_PERIOD_NS / 2.0) cpl_clk[n] = ~cpl_clk[n];
    end
  end

  // Chiplet side
  // The netlist runs without delays, so each chiplet samples its outputs and changes its inputs at
  // the falling edge of its clock, half a cycle from the edge at which the PHY's registers move.
  // Only the sender and the receiver announce buffer credits, and only the sender sends.
  int slot_credits[CHIPLETS][2];
  int announced[CHIPLETS];
  logic [63:0] received_data[CHIPLETS][$];
  logic [1:0] received_kind[CHIPLETS][$];
  logic [63:0] send_head[$];

  for (genvar n = 0; n < CHIPLETS; n++) begin : g_chiplet
    initial begin
      rx_valid[n] = 1'b0;
      rx_vc[n] = 1'b0;
      rx_type[n] = TYPE_BODY;
      rx_data[n] = '0;
      tx_credit[n] = '0;
      slot_credits[n][0] = 0;
      slot_credits[n][1] = 0;
      announced[n] = 0;
    end

    always @(negedge cpl_clk[n]) begin
      // Count slot credits and collect what arrives
      if (link_up[n] !== 1'b1) begin
        slot_credits[n][0] = 0;
        slot_credits[n][1] = 0;
      end else begin
        if (rx_credit[n][0] === 1'b1) slot_credits[n][0]++;
        if (rx_credit[n][1] === 1'b1) slot_credits[n][1]++;
        if (tx_valid[n] === 1'b1) begin
          received_data[n].push_back(tx_data[n]);
          received_kind[n].push_back({tx_vc[n], tx_type[n] == TYPE_HEAD_TAIL});
          note($sformatf("chiplet %0d received vc %b type %b data %016h", n, tx_vc[n], tx_type[n], tx_data[n]));
        end else if (tx_valid[n] !== 1'b0) begin
          fail($sformatf("chiplet %0d: tx_valid %b while the link is up", n, tx_valid[n]));
        end
      end

      // Announce buffer credits once the link is up
      tx_credit[n] = 2'b00;
      if (link_up[n] === 1'b1 && (n == SENDER || n == RECEIVER) && announced[n] < EGRESS_CREDITS) begin
        tx_credit[n] = 2'b11;
        announced[n]++;
      end

      // Send a queued head when a slot credit is held
      rx_valid[n] = 1'b0;
      rx_type[n] = TYPE_BODY;
      if (n == SENDER && link_up[n] === 1'b1 && send_head.size() > 0 && slot_credits[n][0] > 0) begin
        slot_credits[n][0]--;
        rx_valid[n] = 1'b1;
        rx_vc[n] = VC_REQUEST;
        rx_type[n] = TYPE_HEAD_TAIL;
        rx_data[n] = send_head.pop_front();
      end
    end
  end

  // AHB-Lite master
  // The address phase and the write data are driven at falling edges, and read data is taken
  // at the falling edge in the middle of the data phase.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge fab_clk);
    rdata = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    @(negedge fab_clk);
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
    note($sformatf("read %04h = %08h (%s)", address, got, what));
    if (got !== value) fail($sformatf("%s: read %08h at %04h, expected %08h", what, got, address, value));
  endtask

  // Flits and records
  function automatic logic [63:0] head_flit(int dest, int source, logic [2:0] opcode, logic [7:0] tag,
                                            logic [39:0] address, logic [3:0] generation);
    logic [63:0] flit;
    flit = '0;
    flit[HEAD_DEST_LSB +: 3] = 3'(dest);
    flit[HEAD_SRC_LSB +: 3] = 3'(source);
    flit[HEAD_OPCODE_LSB +: 3] = opcode;
    flit[HEAD_TAG_LSB +: 8] = tag;
    flit[HEAD_ADDR_LSB +: ADDR_W] = address;
    flit[HEAD_GEN_LSB +: GEN_W] = generation;
    return flit;
  endfunction

  function automatic logic [63:0] record_of(logic [63:0] head, int tile, logic [2:0] reason);
    logic [63:0] record;
    record = '0;
    record[39:0] = head[HEAD_ADDR_LSB +: ADDR_W];
    record[42:40] = head[HEAD_DEST_LSB +: 3];
    record[45:43] = head[HEAD_SRC_LSB +: 3];
    record[48:46] = head[HEAD_OPCODE_LSB +: 3];
    record[49] = VC_REQUEST;
    record[52:50] = reason;
    record[63:61] = 3'(tile);
    return record;
  endfunction

  // Wait for a flit at a chiplet, or for a time without one
  task automatic wait_flit(int chiplet, realtime limit_ns, output bit seen);
    realtime start;
    start = $realtime;
    while (received_data[chiplet].size() == 0 && $realtime - start < limit_ns) #1;
    seen = received_data[chiplet].size() > 0;
  endtask

  task automatic expect_flit(int chiplet, logic vc, logic [63:0] data, string what);
    bit seen;
    logic [63:0] got;
    logic [1:0] kind;
    wait_flit(chiplet, 300.0, seen);
    if (!seen) begin
      fail($sformatf("%s: no flit at chiplet %0d", what, chiplet));
      return;
    end
    got = received_data[chiplet].pop_front();
    kind = received_kind[chiplet].pop_front();
    if (kind !== {vc, 1'b1} || got !== data) begin
      fail($sformatf("%s: chiplet %0d got vc %b single %b data %016h, expected vc %b head-and-tail %016h",
                     what, chiplet, kind[1], kind[0], got, vc, data));
    end else begin
      note($sformatf("%s: as expected at chiplet %0d", what, chiplet));
    end
  endtask

  task automatic expect_no_flit(int chiplet, realtime quiet_ns, string what);
    bit seen;
    wait_flit(chiplet, quiet_ns, seen);
    if (seen) fail($sformatf("%s: unexpected flit %016h at chiplet %0d", what, received_data[chiplet][0], chiplet));
  endtask

  task automatic wait_irq(logic level, realtime limit_ns, string what);
    realtime start;
    start = $realtime;
    while (irq_violation !== level && $realtime - start < limit_ns) #0.1;
    if (irq_violation !== level) fail($sformatf("%s: irq_violation %b, expected %b", what, irq_violation, level));
    else note($sformatf("%s: irq_violation %b", what, level));
  endtask

  // Stop a run that hangs
  initial begin
    #20000;
    fail("watchdog at 20 us");
    $display("BENCH FAIL");
    $fatal(1, "run did not end");
  end

  initial begin
    logic [63:0] allowed_head;
    logic [63:0] denied_head;
    logic [63:0] record;
    logic [31:0] low;
    logic [31:0] high;
    realtime start;

    expect_denied_to_pass = $test$plusargs("expect_denied_to_pass");
    if (expect_denied_to_pass) note("expecting the denied request to pass, so this run must fail");

    // Reset every domain for longer than the specified minimum
    note("reset");
    #20;
    cpl_rst_n = '1;
    #5;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    note("resets released");

    // Wait for the sender's and the receiver's links
    start = $realtime;
    while (!(link_up[SENDER] === 1'b1 && link_up[RECEIVER] === 1'b1) && $realtime - start < 1000.0) #1;
    if (link_up[SENDER] !== 1'b1 || link_up[RECEIVER] !== 1'b1) begin
      fail($sformatf("links not up: chiplet %0d %b, chiplet %0d %b", SENDER, link_up[SENDER], RECEIVER, link_up[RECEIVER]));
    end else begin
      note("links up");
    end
    #50;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB HREADYOUT %b HRESP %b, expected 1 and OKAY", ahb_hreadyout, ahb_hresp));
    end
    if (irq_violation !== 1'b0) fail($sformatf("irq_violation %b after reset", irq_violation));

    // Program one entry of tile 0 and enable the interrupt
    note($sformatf("programming tile 0 entry %0d: pages %07h to %07h, source 0 to tile 1, read only",
                   ENTRY, BASE_PAGE, LIMIT_PAGE));
    ahb_write(16'(4 * (4 * ENTRY + 0)), 32'(BASE_PAGE));
    ahb_write(16'(4 * (4 * ENTRY + 1)), 32'(LIMIT_PAGE));
    ahb_write(16'(4 * (4 * ENTRY + 2)), 32'h8001_0101);
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h1, "CTRL");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS before any request");

    // Allowed read: it reaches chiplet 1 with the generation stamped
    allowed_head = head_flit(RECEIVER, SENDER, OP_READ, ALLOWED_TAG, ALLOWED_ADDRESS, 4'ha);
    note($sformatf("sending allowed read %016h", allowed_head));
    send_head.push_back(allowed_head);
    expect_flit(RECEIVER, VC_REQUEST, head_flit(RECEIVER, SENDER, OP_READ, ALLOWED_TAG, ALLOWED_ADDRESS, 4'h0),
                "allowed read");
    expect_no_flit(SENDER, 100.0, "allowed read");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after the allowed read");
    if (irq_violation !== 1'b0) fail("irq_violation raised by an allowed request");

    // Denied read: an ERROR response, a record and the interrupt
    denied_head = head_flit(RECEIVER, SENDER, OP_READ, DENIED_TAG, DENIED_ADDRESS, 4'ha);
    note($sformatf("sending denied read %016h", denied_head));
    send_head.push_back(denied_head);
    if (expect_denied_to_pass) begin
      expect_flit(RECEIVER, VC_REQUEST, head_flit(RECEIVER, SENDER, OP_READ, DENIED_TAG, DENIED_ADDRESS, 4'h0),
                  "denied read");
    end else begin
      expect_flit(SENDER, VC_RESPONSE, head_flit(SENDER, RECEIVER, OP_ERROR, DENIED_TAG, DENIED_ADDRESS, 4'h0),
                  "ERROR response");
      expect_no_flit(RECEIVER, 100.0, "denied read");
    end
    wait_irq(1'b1, 200.0, "after the denial");

    // Read the record and pop it
    record = record_of(denied_head, 0, REASON_NO_ENTRY);
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS after the denial");
    ahb_read(ADDR_LOG_LO, low);
    ahb_read(ADDR_LOG_HI, high);
    note($sformatf("log record %08h_%08h", high, low));
    if ({high, low} !== record) fail($sformatf("log record %016h, expected %016h", {high, low}, record));
    wait_irq(1'b0, 20.0, "after the pop");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after the pop");

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "%0d checks failed", failures);
  end

endmodule
