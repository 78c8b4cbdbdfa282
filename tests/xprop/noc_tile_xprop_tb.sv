// Tile reset X check

`timescale 1ns / 1ps

module noc_tile_xprop_tb;
  import noc_pkg::*;

  localparam realtime FABRIC_PERIOD = 0.833;
  localparam realtime CHIPLET_PERIOD = 1.000;
  localparam realtime SHIFT_PERIOD = 5.000;
  localparam int RESET_FABRIC_CYCLES = 6;
  localparam int RESET_CHIPLET_CYCLES = 5;
  localparam int HOLD_FABRIC_CYCLES = 12;
  localparam int RUN_FABRIC_CYCLES = 400;

  logic                        fab_clk = 1'b0;
  logic                        fab_rst_n = 1'b0;
  logic                        cpl_clk = 1'b0;
  logic                        cpl_rst_n = 1'b0;
  logic                        shift_clk0 = 1'b0;
  logic                        shift_clk1 = 1'b0;
  logic                        shift_clk2 = 1'b0;
  logic                        shift_clk3 = 1'b0;
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic                        mesh_n_rx_valid = 1'b0;
  logic                        mesh_n_rx_vc = 1'b0;
  logic [1:0]                  mesh_n_rx_type = '0;
  logic [FLIT_W-1:0]           mesh_n_rx_data = '0;
  logic [VC_COUNT-1:0]         mesh_n_rx_credit;
  logic                        mesh_n_tx_valid;
  logic                        mesh_n_tx_vc;
  logic [1:0]                  mesh_n_tx_type;
  logic [FLIT_W-1:0]           mesh_n_tx_data;
  logic [VC_COUNT-1:0]         mesh_n_tx_credit = '0;
  logic                        mesh_e_rx_valid = 1'b0;
  logic                        mesh_e_rx_vc = 1'b0;
  logic [1:0]                  mesh_e_rx_type = '0;
  logic [FLIT_W-1:0]           mesh_e_rx_data = '0;
  logic [VC_COUNT-1:0]         mesh_e_rx_credit;
  logic                        mesh_e_tx_valid;
  logic                        mesh_e_tx_vc;
  logic [1:0]                  mesh_e_tx_type;
  logic [FLIT_W-1:0]           mesh_e_tx_data;
  logic [VC_COUNT-1:0]         mesh_e_tx_credit = '0;
  logic                        mesh_s_rx_valid = 1'b0;
  logic                        mesh_s_rx_vc = 1'b0;
  logic [1:0]                  mesh_s_rx_type = '0;
  logic [FLIT_W-1:0]           mesh_s_rx_data = '0;
  logic [VC_COUNT-1:0]         mesh_s_rx_credit;
  logic                        mesh_s_tx_valid;
  logic                        mesh_s_tx_vc;
  logic [1:0]                  mesh_s_tx_type;
  logic [FLIT_W-1:0]           mesh_s_tx_data;
  logic [VC_COUNT-1:0]         mesh_s_tx_credit = '0;
  logic                        mesh_w_rx_valid = 1'b0;
  logic                        mesh_w_rx_vc = 1'b0;
  logic [1:0]                  mesh_w_rx_type = '0;
  logic [FLIT_W-1:0]           mesh_w_rx_data = '0;
  logic [VC_COUNT-1:0]         mesh_w_rx_credit;
  logic                        mesh_w_tx_valid;
  logic                        mesh_w_tx_vc;
  logic [1:0]                  mesh_w_tx_type;
  logic [FLIT_W-1:0]           mesh_w_tx_data;
  logic [VC_COUNT-1:0]         mesh_w_tx_credit = '0;
  logic                        lcl_rx_valid = 1'b0;
  logic                        lcl_rx_vc = 1'b0;
  logic [1:0]                  lcl_rx_type = '0;
  logic [FLIT_W-1:0]           lcl_rx_data = '0;
  logic [VC_COUNT-1:0]         lcl_rx_credit;
  logic                        lcl_tx_valid;
  logic                        lcl_tx_vc;
  logic [1:0]                  lcl_tx_type;
  logic [FLIT_W-1:0]           lcl_tx_data;
  logic [VC_COUNT-1:0]         lcl_tx_credit = '0;
  logic                        lcl_link_up;
  logic [2:0]                  cfg_tile_id = 3'd5;
  logic                        cfg_wr_en = 1'b0;
  logic [6:0]                  cfg_wr_addr = '0;
  logic [31:0]                 cfg_wr_data = '0;
  logic                        cfg_epoch = 1'b0;
  logic                        cfg_rec_valid;
  logic [63:0]                 cfg_rec_data;
  logic                        cfg_rec_ack = 1'b0;

  noc_tile u_tile (.*);

  // Run every clock at its period
  always #(FABRIC_PERIOD / 2) fab_clk = !fab_clk;
  always #(CHIPLET_PERIOD / 2) cpl_clk = !cpl_clk;

  initial begin
    fork
      forever #(SHIFT_PERIOD / 2) shift_clk0 = !shift_clk0;
      #(SHIFT_PERIOD / 4) forever #(SHIFT_PERIOD / 2) shift_clk1 = !shift_clk1;
      #(SHIFT_PERIOD / 2) forever #(SHIFT_PERIOD / 2) shift_clk2 = !shift_clk2;
      #(3 * SHIFT_PERIOD / 4) forever #(SHIFT_PERIOD / 2) shift_clk3 = !shift_clk3;
    join
  end

  // Collect the control outputs by clock domain
  logic [12:0] fabric_controls;
  logic [3:0] chiplet_controls;
  logic [5 * 67 + 63:0] payload;

  assign fabric_controls = {
    mesh_n_rx_credit, mesh_n_tx_valid,
    mesh_e_rx_credit, mesh_e_tx_valid,
    mesh_s_rx_credit, mesh_s_tx_valid,
    mesh_w_rx_credit, mesh_w_tx_valid,
    cfg_rec_valid
  };
  assign chiplet_controls = {lcl_rx_credit, lcl_tx_valid, lcl_link_up};

  string fabric_names[13] = '{
    "mesh_n_rx_credit[1]", "mesh_n_rx_credit[0]", "mesh_n_tx_valid",
    "mesh_e_rx_credit[1]", "mesh_e_rx_credit[0]", "mesh_e_tx_valid",
    "mesh_s_rx_credit[1]", "mesh_s_rx_credit[0]", "mesh_s_tx_valid",
    "mesh_w_rx_credit[1]", "mesh_w_rx_credit[0]", "mesh_w_tx_valid",
    "cfg_rec_valid"
  };
  string chiplet_names[4] = '{"lcl_rx_credit[1]", "lcl_rx_credit[0]", "lcl_tx_valid", "lcl_link_up"};

  assign payload = {
    mesh_n_tx_vc, mesh_n_tx_type, mesh_n_tx_data,
    mesh_e_tx_vc, mesh_e_tx_type, mesh_e_tx_data,
    mesh_s_tx_vc, mesh_s_tx_type, mesh_s_tx_data,
    mesh_w_tx_vc, mesh_w_tx_type, mesh_w_tx_data,
    lcl_tx_vc, lcl_tx_type, lcl_tx_data,
    cfg_rec_data
  };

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

  // Sample each domain half a period after its edge
  always @(negedge fab_clk) begin
    if (checking) begin
      for (int i = 0; i < 13; i++) begin
        if ($isunknown(fabric_controls[12 - i])) begin
          note_unknown(fabric_names[i]);
        end
      end
    end
  end

  always @(negedge cpl_clk) begin
    if (checking) begin
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(chiplet_controls[3 - i])) begin
          note_unknown(chiplet_names[i]);
        end
      end
    end
  end

  initial begin
    realtime reset_acted;
    int payload_unknown;

    $display("xprop noc_tile: resets low from 0 ns, inputs quiet, test_mode 0, scan_en 0");

    // Hold both resets for their minimum length, then start checking
    reset_acted = RESET_FABRIC_CYCLES * FABRIC_PERIOD;
    if (RESET_CHIPLET_CYCLES * CHIPLET_PERIOD > reset_acted) begin
      reset_acted = RESET_CHIPLET_CYCLES * CHIPLET_PERIOD;
    end
    #(reset_acted);
    checking = 1'b1;
    $display("xprop noc_tile: checking 17 control outputs from %0.3f ns", $realtime);

    // Release both resets and run
    #(HOLD_FABRIC_CYCLES * FABRIC_PERIOD - reset_acted);
    fab_rst_n = 1'b1;
    cpl_rst_n = 1'b1;
    $display("xprop noc_tile: resets released at %0.3f ns", $realtime);
    repeat (RUN_FABRIC_CYCLES) @(posedge fab_clk);

    // Report, counting payload bits left unknown, which the check allows
    payload_unknown = 0;
    for (int i = 0; i < $bits(payload); i++) begin
      if ($isunknown(payload[i])) begin
        payload_unknown++;
      end
    end
    $display("xprop noc_tile: ran to %0.3f ns, %0d payload bits unknown at the end (allowed)",
      $realtime, payload_unknown);
    if (unknown_outputs != 0) begin
      $error("XPROP FAIL noc_tile: %0d of 17 control outputs unknown after reset, %0d samples",
        unknown_outputs, unknown_samples);
    end else begin
      $display("XPROP PASS noc_tile: 17 control outputs known after reset");
    end
    $finish;
  end

endmodule
