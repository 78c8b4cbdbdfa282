// Top reset X check

`timescale 1ns / 1ps

// Declare one chiplet's ports, inputs quiet
`define CHIPLET_SIGNALS(N) \
  logic          cpl``N``_clk = 1'b0; \
  logic          cpl``N``_rst_n = 1'b0; \
  logic          cpl``N``_rx_valid = 1'b0; \
  logic          cpl``N``_rx_vc = 1'b0; \
  logic [1:0]    cpl``N``_rx_type = '0; \
  logic [63:0]   cpl``N``_rx_data = '0; \
  logic [1:0]    cpl``N``_rx_credit; \
  logic          cpl``N``_tx_valid; \
  logic          cpl``N``_tx_vc; \
  logic [1:0]    cpl``N``_tx_type; \
  logic [63:0]   cpl``N``_tx_data; \
  logic [1:0]    cpl``N``_tx_credit = '0; \
  logic          cpl``N``_link_up;

// Run one chiplet clock, each started at its own offset
`define CHIPLET_CLOCK(N) \
  initial begin \
    #(N * CHIPLET_OFFSET); \
    forever #(CHIPLET_PERIOD / 2) cpl``N``_clk = !cpl``N``_clk; \
  end

module noc_top_xprop_tb;
  import noc_pkg::*;

  localparam int SCAN_CHAINS = TILE_COUNT * TILE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;
  localparam realtime FABRIC_PERIOD = 0.833;
  localparam realtime CHIPLET_PERIOD = 1.000;
  localparam realtime CHIPLET_OFFSET = 0.113;
  localparam realtime SHIFT_PERIOD = 5.000;
  localparam int RESET_FABRIC_CYCLES = 6;
  localparam int RESET_CHIPLET_CYCLES = 5;
  localparam int HOLD_FABRIC_CYCLES = 12;
  localparam int RUN_FABRIC_CYCLES = 400;
  localparam int CONTROL_COUNT = 35;

  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          shift_clk0 = 1'b0;
  logic          shift_clk1 = 1'b0;
  logic          shift_clk2 = 1'b0;
  logic          shift_clk3 = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic          ahb_hsel = 1'b0;
  logic          ahb_hwrite = 1'b0;
  logic          ahb_hready = 1'b1;
  logic [15:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          irq_violation;

  `CHIPLET_SIGNALS(0)
  `CHIPLET_SIGNALS(1)
  `CHIPLET_SIGNALS(2)
  `CHIPLET_SIGNALS(3)
  `CHIPLET_SIGNALS(4)
  `CHIPLET_SIGNALS(5)
  `CHIPLET_SIGNALS(6)
  `CHIPLET_SIGNALS(7)

  noc_top u_top (.*);

  // Run every clock at its period
  always #(FABRIC_PERIOD / 2) fab_clk = !fab_clk;

  `CHIPLET_CLOCK(0)
  `CHIPLET_CLOCK(1)
  `CHIPLET_CLOCK(2)
  `CHIPLET_CLOCK(3)
  `CHIPLET_CLOCK(4)
  `CHIPLET_CLOCK(5)
  `CHIPLET_CLOCK(6)
  `CHIPLET_CLOCK(7)

  initial begin
    fork
      forever #(SHIFT_PERIOD / 2) shift_clk0 = !shift_clk0;
      #(SHIFT_PERIOD / 4) forever #(SHIFT_PERIOD / 2) shift_clk1 = !shift_clk1;
      #(SHIFT_PERIOD / 2) forever #(SHIFT_PERIOD / 2) shift_clk2 = !shift_clk2;
      #(3 * SHIFT_PERIOD / 4) forever #(SHIFT_PERIOD / 2) shift_clk3 = !shift_clk3;
    join
  end

  // Collect the control outputs, fabric first, then four bits a chiplet
  logic [CONTROL_COUNT-1:0] controls;
  logic [8 * 67 + 31:0] payload;

  assign controls = {
    ahb_hreadyout, ahb_hresp, irq_violation,
    cpl0_rx_credit, cpl0_tx_valid, cpl0_link_up,
    cpl1_rx_credit, cpl1_tx_valid, cpl1_link_up,
    cpl2_rx_credit, cpl2_tx_valid, cpl2_link_up,
    cpl3_rx_credit, cpl3_tx_valid, cpl3_link_up,
    cpl4_rx_credit, cpl4_tx_valid, cpl4_link_up,
    cpl5_rx_credit, cpl5_tx_valid, cpl5_link_up,
    cpl6_rx_credit, cpl6_tx_valid, cpl6_link_up,
    cpl7_rx_credit, cpl7_tx_valid, cpl7_link_up
  };

  assign payload = {
    cpl0_tx_vc, cpl0_tx_type, cpl0_tx_data,
    cpl1_tx_vc, cpl1_tx_type, cpl1_tx_data,
    cpl2_tx_vc, cpl2_tx_type, cpl2_tx_data,
    cpl3_tx_vc, cpl3_tx_type, cpl3_tx_data,
    cpl4_tx_vc, cpl4_tx_type, cpl4_tx_data,
    cpl5_tx_vc, cpl5_tx_type, cpl5_tx_data,
    cpl6_tx_vc, cpl6_tx_type, cpl6_tx_data,
    cpl7_tx_vc, cpl7_tx_type, cpl7_tx_data,
    ahb_hrdata
  };

  // Name a control bit by its place in the vector
  function automatic string control_name(int index);
    string chiplet_fields[4] = '{"rx_credit[1]", "rx_credit[0]", "tx_valid", "link_up"};
    string fabric_fields[3] = '{"ahb_hreadyout", "ahb_hresp", "irq_violation"};
    if (index < 3) begin
      return fabric_fields[index];
    end
    return $sformatf("cpl%0d_%s", (index - 3) / 4, chiplet_fields[(index - 3) % 4]);
  endfunction

  bit checking = 1'b0;
  int unknown_samples = 0;
  int unknown_outputs = 0;
  realtime first_unknown[string];

  // Note the first unknown sample of each control bit
  function automatic void note_unknown(string name);
    unknown_samples++;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      unknown_outputs++;
      $display("  %s unknown at %0.3f ns", name, $realtime);
    end
  endfunction

  // Sample the fabric outputs half a period after the fabric edge
  always @(negedge fab_clk) begin
    if (checking) begin
      for (int i = 0; i < 3; i++) begin
        if ($isunknown(controls[CONTROL_COUNT - 1 - i])) begin
          note_unknown(control_name(i));
        end
      end
    end
  end

  // Sample each chiplet's outputs half a period after its own edge
  for (genvar chiplet = 0; chiplet < 8; chiplet++) begin : g_chiplet_check
    logic chiplet_clk;
    assign chiplet_clk = (chiplet == 0) ? cpl0_clk : (chiplet == 1) ? cpl1_clk :
                         (chiplet == 2) ? cpl2_clk : (chiplet == 3) ? cpl3_clk :
                         (chiplet == 4) ? cpl4_clk : (chiplet == 5) ? cpl5_clk :
                         (chiplet == 6) ? cpl6_clk : cpl7_clk;

    always @(negedge chiplet_clk) begin
      if (checking) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          int index;
          index = 3 + 4 * chiplet + bit_index;
          if ($isunknown(controls[CONTROL_COUNT - 1 - index])) begin
            note_unknown(control_name(index));
          end
        end
      end
    end
  end

  initial begin
    realtime reset_acted;
    int payload_unknown;

    $display("xprop noc_top: resets low from 0 ns, inputs quiet, AHB idle, test_mode 0, scan_en 0");

    // Hold every reset for its minimum length, then start checking
    // The last chiplet clock starts 7 offsets late, so its reset is held that much longer.
    reset_acted = RESET_FABRIC_CYCLES * FABRIC_PERIOD;
    if (RESET_CHIPLET_CYCLES * CHIPLET_PERIOD + 7 * CHIPLET_OFFSET > reset_acted) begin
      reset_acted = RESET_CHIPLET_CYCLES * CHIPLET_PERIOD + 7 * CHIPLET_OFFSET;
    end
    #(reset_acted);
    checking = 1'b1;
    $display("xprop noc_top: checking %0d control outputs from %0.3f ns", CONTROL_COUNT, $realtime);

    // Release every reset and run
    #(HOLD_FABRIC_CYCLES * FABRIC_PERIOD - reset_acted);
    fab_rst_n = 1'b1;
    {cpl0_rst_n, cpl1_rst_n, cpl2_rst_n, cpl3_rst_n} = '1;
    {cpl4_rst_n, cpl5_rst_n, cpl6_rst_n, cpl7_rst_n} = '1;
    $display("xprop noc_top: resets released at %0.3f ns", $realtime);
    repeat (RUN_FABRIC_CYCLES) @(posedge fab_clk);

    // Report, counting payload bits left unknown, which the check allows
    payload_unknown = 0;
    for (int i = 0; i < $bits(payload); i++) begin
      if ($isunknown(payload[i])) begin
        payload_unknown++;
      end
    end
    $display("xprop noc_top: ran to %0.3f ns, %0d payload bits unknown at the end (allowed)",
      $realtime, payload_unknown);
    if (unknown_outputs != 0) begin
      $error("XPROP FAIL noc_top: %0d of %0d control outputs unknown after reset, %0d samples",
        unknown_outputs, CONTROL_COUNT, unknown_samples);
    end else begin
      $display("XPROP PASS noc_top: %0d control outputs known after reset", CONTROL_COUNT);
    end
    $finish;
  end

endmodule
