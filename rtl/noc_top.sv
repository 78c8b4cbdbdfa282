// Fabric top level

module noc_top
  import noc_pkg::*;
(
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          shift_clk0,
  input  logic          shift_clk1,
  input  logic          shift_clk2,
  input  logic          shift_clk3,
  input  logic          test_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [199:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [199:0]  scan_out,

  input  logic          ahb_hsel,
  input  logic          ahb_hwrite,
  input  logic          ahb_hready,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          irq_violation,

  input  logic          cpl0_clk,
  input  logic          cpl0_rst_n,
  input  logic          cpl0_rx_valid,
  input  logic          cpl0_rx_vc,
  input  logic [1:0]    cpl0_rx_type,
  input  logic [63:0]   cpl0_rx_data,
  output logic [1:0]    cpl0_rx_credit,
  output logic          cpl0_tx_valid,
  output logic          cpl0_tx_vc,
  output logic [1:0]    cpl0_tx_type,
  output logic [63:0]   cpl0_tx_data,
  input  logic [1:0]    cpl0_tx_credit,
  output logic          cpl0_link_up,

  input  logic          cpl1_clk,
  input  logic          cpl1_rst_n,
  input  logic          cpl1_rx_valid,
  input  logic          cpl1_rx_vc,
  input  logic [1:0]    cpl1_rx_type,
  input  logic [63:0]   cpl1_rx_data,
  output logic [1:0]    cpl1_rx_credit,
  output logic          cpl1_tx_valid,
  output logic          cpl1_tx_vc,
  output logic [1:0]    cpl1_tx_type,
  output logic [63:0]   cpl1_tx_data,
  input  logic [1:0]    cpl1_tx_credit,
  output logic          cpl1_link_up,

  input  logic          cpl2_clk,
  input  logic          cpl2_rst_n,
  input  logic          cpl2_rx_valid,
  input  logic          cpl2_rx_vc,
  input  logic [1:0]    cpl2_rx_type,
  input  logic [63:0]   cpl2_rx_data,
  output logic [1:0]    cpl2_rx_credit,
  output logic          cpl2_tx_valid,
  output logic          cpl2_tx_vc,
  output logic [1:0]    cpl2_tx_type,
  output logic [63:0]   cpl2_tx_data,
  input  logic [1:0]    cpl2_tx_credit,
  output logic          cpl2_link_up,

  input  logic          cpl3_clk,
  input  logic          cpl3_rst_n,
  input  logic          cpl3_rx_valid,
  input  logic          cpl3_rx_vc,
  input  logic [1:0]    cpl3_rx_type,
  input  logic [63:0]   cpl3_rx_data,
  output logic [1:0]    cpl3_rx_credit,
  output logic          cpl3_tx_valid,
  output logic          cpl3_tx_vc,
  output logic [1:0]    cpl3_tx_type,
  output logic [63:0]   cpl3_tx_data,
  input  logic [1:0]    cpl3_tx_credit,
  output logic          cpl3_link_up,

  input  logic          cpl4_clk,
  input  logic          cpl4_rst_n,
  input  logic          cpl4_rx_valid,
  input  logic          cpl4_rx_vc,
  input  logic [1:0]    cpl4_rx_type,
  input  logic [63:0]   cpl4_rx_data,
  output logic [1:0]    cpl4_rx_credit,
  output logic          cpl4_tx_valid,
  output logic          cpl4_tx_vc,
  output logic [1:0]    cpl4_tx_type,
  output logic [63:0]   cpl4_tx_data,
  input  logic [1:0]    cpl4_tx_credit,
  output logic          cpl4_link_up,

  input  logic          cpl5_clk,
  input  logic          cpl5_rst_n,
  input  logic          cpl5_rx_valid,
  input  logic          cpl5_rx_vc,
  input  logic [1:0]    cpl5_rx_type,
  input  logic [63:0]   cpl5_rx_data,
  output logic [1:0]    cpl5_rx_credit,
  output logic          cpl5_tx_valid,
  output logic          cpl5_tx_vc,
  output logic [1:0]    cpl5_tx_type,
  output logic [63:0]   cpl5_tx_data,
  input  logic [1:0]    cpl5_tx_credit,
  output logic          cpl5_link_up,

  input  logic          cpl6_clk,
  input  logic          cpl6_rst_n,
  input  logic          cpl6_rx_valid,
  input  logic          cpl6_rx_vc,
  input  logic [1:0]    cpl6_rx_type,
  input  logic [63:0]   cpl6_rx_data,
  output logic [1:0]    cpl6_rx_credit,
  output logic          cpl6_tx_valid,
  output logic          cpl6_tx_vc,
  output logic [1:0]    cpl6_tx_type,
  output logic [63:0]   cpl6_tx_data,
  input  logic [1:0]    cpl6_tx_credit,
  output logic          cpl6_link_up,

  input  logic          cpl7_clk,
  input  logic          cpl7_rst_n,
  input  logic          cpl7_rx_valid,
  input  logic          cpl7_rx_vc,
  input  logic [1:0]    cpl7_rx_type,
  input  logic [63:0]   cpl7_rx_data,
  output logic [1:0]    cpl7_rx_credit,
  output logic          cpl7_tx_valid,
  output logic          cpl7_tx_vc,
  output logic [1:0]    cpl7_tx_type,
  output logic [63:0]   cpl7_tx_data,
  input  logic [1:0]    cpl7_tx_credit,
  output logic          cpl7_link_up
);

  localparam int TILES = TILE_COUNT;
  localparam int MESH_PORTS = 4;

  logic [3:0] tile_shift_clk;
  logic       tile_test_mode;
  logic       tile_scan_en;
  logic       top_scan_en;
  logic [3:0] group_clk;

  // Test controller
  noc_test_control u_test_control (
    .fab_clk(fab_clk),
    .shift_clk({shift_clk3, shift_clk2, shift_clk1, shift_clk0}),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tile_shift_clk(tile_shift_clk),
    .tile_test_mode(tile_test_mode),
    .tile_scan_en(tile_scan_en),
    .top_scan_en(top_scan_en),
    .group_clk(group_clk)
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[199:192] = '0;

  logic                    control_rst;
  logic [TILES-1:0]        tile_wr_en;
  logic [6:0]              tile_wr_addr;
  logic [31:0]             tile_wr_data;
  logic                    tile_epoch;
  logic [TILES-1:0]        rec_valid;
  logic [TILES-1:0][63:0]  rec_data;
  logic [TILES-1:0]        rec_ack;

  // Control block
  noc_control u_control (
    .clk(group_clk[0]),
    .log_clk(group_clk[2:1]),
    .fab_rst_n(fab_rst_n),
    .scan_en(top_scan_en),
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
    .rst(control_rst),
    .tile_wr_en(tile_wr_en),
    .tile_wr_addr(tile_wr_addr),
    .tile_wr_data(tile_wr_data),
    .tile_epoch(tile_epoch),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ack(rec_ack)
  );

  // Configuration relays of the south row
  // Each stands in the middle channel at its tile's configuration pins. The scan groups
  // keep the top's four groups near one size.
  logic        relay_wr_en [4];
  logic [6:0]  relay_wr_addr [4];
  logic [31:0] relay_wr_data [4];
  logic        relay_epoch [4];

  noc_config_relay u_relay_x0 (
    .clk(group_clk[0]),
    .rst(control_rst),
    .scan_en(top_scan_en),
    .in_wr_en(tile_wr_en[0]),
    .in_wr_addr(tile_wr_addr),
    .in_wr_data(tile_wr_data),
    .in_epoch(tile_epoch),
    .out_wr_en(relay_wr_en[0]),
    .out_wr_addr(relay_wr_addr[0]),
    .out_wr_data(relay_wr_data[0]),
    .out_epoch(relay_epoch[0])
  );

  noc_config_relay u_relay_x1 (
    .clk(group_clk[0]),
    .rst(control_rst),
    .scan_en(top_scan_en),
    .in_wr_en(tile_wr_en[1]),
    .in_wr_addr(tile_wr_addr),
    .in_wr_data(tile_wr_data),
    .in_epoch(tile_epoch),
    .out_wr_en(relay_wr_en[1]),
    .out_wr_addr(relay_wr_addr[1]),
    .out_wr_data(relay_wr_data[1]),
    .out_epoch(relay_epoch[1])
  );

  noc_config_relay u_relay_x2 (
    .clk(group_clk[0]),
    .rst(control_rst),
    .scan_en(top_scan_en),
    .in_wr_en(tile_wr_en[2]),
    .in_wr_addr(tile_wr_addr),
    .in_wr_data(tile_wr_data),
    .in_epoch(tile_epoch),
    .out_wr_en(relay_wr_en[2]),
    .out_wr_addr(relay_wr_addr[2]),
    .out_wr_data(relay_wr_data[2]),
    .out_epoch(relay_epoch[2])
  );

  noc_config_relay u_relay_x3 (
    .clk(group_clk[3]),
    .rst(control_rst),
    .scan_en(top_scan_en),
    .in_wr_en(tile_wr_en[3]),
    .in_wr_addr(tile_wr_addr),
    .in_wr_data(tile_wr_data),
    .in_epoch(tile_epoch),
    .out_wr_en(relay_wr_en[3]),
    .out_wr_addr(relay_wr_addr[3]),
    .out_wr_data(relay_wr_data[3]),
    .out_epoch(relay_epoch[3])
  );

  // Mesh ports of every tile, indexed by tile number and port
  logic        mesh_rx_valid [TILES][MESH_PORTS];
  logic        mesh_rx_vc [TILES][MESH_PORTS];
  logic [1:0]  mesh_rx_type [TILES][MESH_PORTS];
  logic [63:0] mesh_rx_data [TILES][MESH_PORTS];
  logic [1:0]  mesh_rx_credit [TILES][MESH_PORTS];
  logic        mesh_tx_valid [TILES][MESH_PORTS];
  logic        mesh_tx_vc [TILES][MESH_PORTS];
  logic [1:0]  mesh_tx_type [TILES][MESH_PORTS];
  logic [63:0] mesh_tx_data [TILES][MESH_PORTS];
  logic [1:0]  mesh_tx_credit [TILES][MESH_PORTS];

  // Local ports between each PHY and its tile
  logic        phy_rx_valid [TILES];
  logic        phy_rx_vc [TILES];
  logic [1:0]  phy_rx_type [TILES];
  logic [63:0] phy_rx_data [TILES];
  logic [1:0]  phy_rx_credit [TILES];
  logic        phy_tx_valid [TILES];
  logic        phy_tx_vc [TILES];
  logic [1:0]  phy_tx_type [TILES];
  logic [63:0] phy_tx_data [TILES];
  logic [1:0]  phy_tx_credit [TILES];
  logic        phy_link_up [TILES];

  // Router tiles, tile number 4y + x, ID {y, x}

  noc_tile u_tile_x0_y0 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl0_clk),
    .cpl_rst_n(cpl0_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[23:0]),
    .scan_out(scan_out[23:0]),
    .mesh_n_rx_valid(mesh_rx_valid[0][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[0][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[0][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[0][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[0][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[0][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[0][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[0][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[0][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[0][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[0][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[0][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[0][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[0][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[0][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[0][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[0][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[0][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[0][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[0][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[0][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[0][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[0][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[0][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[0][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[0][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[0][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[0][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[0][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[0][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[0][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[0][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[0][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[0][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[0][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[0][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[0][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[0][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[0][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[0][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[0]),
    .lcl_rx_vc(phy_rx_vc[0]),
    .lcl_rx_type(phy_rx_type[0]),
    .lcl_rx_data(phy_rx_data[0]),
    .lcl_rx_credit(phy_rx_credit[0]),
    .lcl_tx_valid(phy_tx_valid[0]),
    .lcl_tx_vc(phy_tx_vc[0]),
    .lcl_tx_type(phy_tx_type[0]),
    .lcl_tx_data(phy_tx_data[0]),
    .lcl_tx_credit(phy_tx_credit[0]),
    .lcl_link_up(phy_link_up[0]),
    .cfg_tile_id(3'b000),
    .cfg_wr_en(relay_wr_en[0]),
    .cfg_wr_addr(relay_wr_addr[0]),
    .cfg_wr_data(relay_wr_data[0]),
    .cfg_epoch(relay_epoch[0]),
    .cfg_rec_valid(rec_valid[0]),
    .cfg_rec_data(rec_data[0]),
    .cfg_rec_ack(rec_ack[0])
  );

  noc_tile u_tile_x1_y0 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl1_clk),
    .cpl_rst_n(cpl1_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[47:24]),
    .scan_out(scan_out[47:24]),
    .mesh_n_rx_valid(mesh_rx_valid[1][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[1][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[1][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[1][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[1][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[1][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[1][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[1][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[1][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[1][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[1][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[1][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[1][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[1][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[1][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[1][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[1][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[1][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[1][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[1][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[1][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[1][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[1][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[1][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[1][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[1][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[1][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[1][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[1][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[1][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[1][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[1][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[1][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[1][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[1][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[1][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[1][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[1][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[1][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[1][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[1]),
    .lcl_rx_vc(phy_rx_vc[1]),
    .lcl_rx_type(phy_rx_type[1]),
    .lcl_rx_data(phy_rx_data[1]),
    .lcl_rx_credit(phy_rx_credit[1]),
    .lcl_tx_valid(phy_tx_valid[1]),
    .lcl_tx_vc(phy_tx_vc[1]),
    .lcl_tx_type(phy_tx_type[1]),
    .lcl_tx_data(phy_tx_data[1]),
    .lcl_tx_credit(phy_tx_credit[1]),
    .lcl_link_up(phy_link_up[1]),
    .cfg_tile_id(3'b001),
    .cfg_wr_en(relay_wr_en[1]),
    .cfg_wr_addr(relay_wr_addr[1]),
    .cfg_wr_data(relay_wr_data[1]),
    .cfg_epoch(relay_epoch[1]),
    .cfg_rec_valid(rec_valid[1]),
    .cfg_rec_data(rec_data[1]),
    .cfg_rec_ack(rec_ack[1])
  );

  noc_tile u_tile_x2_y0 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl2_clk),
    .cpl_rst_n(cpl2_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[71:48]),
    .scan_out(scan_out[71:48]),
    .mesh_n_rx_valid(mesh_rx_valid[2][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[2][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[2][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[2][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[2][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[2][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[2][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[2][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[2][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[2][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[2][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[2][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[2][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[2][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[2][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[2][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[2][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[2][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[2][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[2][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[2][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[2][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[2][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[2][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[2][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[2][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[2][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[2][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[2][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[2][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[2][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[2][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[2][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[2][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[2][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[2][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[2][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[2][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[2][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[2][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[2]),
    .lcl_rx_vc(phy_rx_vc[2]),
    .lcl_rx_type(phy_rx_type[2]),
    .lcl_rx_data(phy_rx_data[2]),
    .lcl_rx_credit(phy_rx_credit[2]),
    .lcl_tx_valid(phy_tx_valid[2]),
    .lcl_tx_vc(phy_tx_vc[2]),
    .lcl_tx_type(phy_tx_type[2]),
    .lcl_tx_data(phy_tx_data[2]),
    .lcl_tx_credit(phy_tx_credit[2]),
    .lcl_link_up(phy_link_up[2]),
    .cfg_tile_id(3'b010),
    .cfg_wr_en(relay_wr_en[2]),
    .cfg_wr_addr(relay_wr_addr[2]),
    .cfg_wr_data(relay_wr_data[2]),
    .cfg_epoch(relay_epoch[2]),
    .cfg_rec_valid(rec_valid[2]),
    .cfg_rec_data(rec_data[2]),
    .cfg_rec_ack(rec_ack[2])
  );

  noc_tile u_tile_x3_y0 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl3_clk),
    .cpl_rst_n(cpl3_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[95:72]),
    .scan_out(scan_out[95:72]),
    .mesh_n_rx_valid(mesh_rx_valid[3][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[3][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[3][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[3][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[3][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[3][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[3][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[3][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[3][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[3][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[3][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[3][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[3][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[3][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[3][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[3][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[3][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[3][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[3][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[3][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[3][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[3][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[3][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[3][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[3][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[3][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[3][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[3][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[3][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[3][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[3][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[3][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[3][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[3][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[3][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[3][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[3][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[3][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[3][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[3][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[3]),
    .lcl_rx_vc(phy_rx_vc[3]),
    .lcl_rx_type(phy_rx_type[3]),
    .lcl_rx_data(phy_rx_data[3]),
    .lcl_rx_credit(phy_rx_credit[3]),
    .lcl_tx_valid(phy_tx_valid[3]),
    .lcl_tx_vc(phy_tx_vc[3]),
    .lcl_tx_type(phy_tx_type[3]),
    .lcl_tx_data(phy_tx_data[3]),
    .lcl_tx_credit(phy_tx_credit[3]),
    .lcl_link_up(phy_link_up[3]),
    .cfg_tile_id(3'b011),
    .cfg_wr_en(relay_wr_en[3]),
    .cfg_wr_addr(relay_wr_addr[3]),
    .cfg_wr_data(relay_wr_data[3]),
    .cfg_epoch(relay_epoch[3]),
    .cfg_rec_valid(rec_valid[3]),
    .cfg_rec_data(rec_data[3]),
    .cfg_rec_ack(rec_ack[3])
  );

  noc_tile u_tile_x0_y1 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl4_clk),
    .cpl_rst_n(cpl4_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[119:96]),
    .scan_out(scan_out[119:96]),
    .mesh_n_rx_valid(mesh_rx_valid[4][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[4][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[4][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[4][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[4][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[4][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[4][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[4][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[4][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[4][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[4][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[4][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[4][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[4][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[4][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[4][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[4][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[4][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[4][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[4][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[4][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[4][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[4][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[4][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[4][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[4][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[4][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[4][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[4][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[4][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[4][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[4][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[4][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[4][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[4][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[4][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[4][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[4][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[4][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[4][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[4]),
    .lcl_rx_vc(phy_rx_vc[4]),
    .lcl_rx_type(phy_rx_type[4]),
    .lcl_rx_data(phy_rx_data[4]),
    .lcl_rx_credit(phy_rx_credit[4]),
    .lcl_tx_valid(phy_tx_valid[4]),
    .lcl_tx_vc(phy_tx_vc[4]),
    .lcl_tx_type(phy_tx_type[4]),
    .lcl_tx_data(phy_tx_data[4]),
    .lcl_tx_credit(phy_tx_credit[4]),
    .lcl_link_up(phy_link_up[4]),
    .cfg_tile_id(3'b100),
    .cfg_wr_en(tile_wr_en[4]),
    .cfg_wr_addr(tile_wr_addr),
    .cfg_wr_data(tile_wr_data),
    .cfg_epoch(tile_epoch),
    .cfg_rec_valid(rec_valid[4]),
    .cfg_rec_data(rec_data[4]),
    .cfg_rec_ack(rec_ack[4])
  );

  noc_tile u_tile_x1_y1 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl5_clk),
    .cpl_rst_n(cpl5_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[143:120]),
    .scan_out(scan_out[143:120]),
    .mesh_n_rx_valid(mesh_rx_valid[5][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[5][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[5][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[5][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[5][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[5][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[5][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[5][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[5][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[5][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[5][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[5][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[5][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[5][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[5][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[5][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[5][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[5][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[5][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[5][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[5][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[5][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[5][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[5][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[5][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[5][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[5][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[5][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[5][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[5][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[5][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[5][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[5][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[5][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[5][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[5][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[5][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[5][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[5][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[5][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[5]),
    .lcl_rx_vc(phy_rx_vc[5]),
    .lcl_rx_type(phy_rx_type[5]),
    .lcl_rx_data(phy_rx_data[5]),
    .lcl_rx_credit(phy_rx_credit[5]),
    .lcl_tx_valid(phy_tx_valid[5]),
    .lcl_tx_vc(phy_tx_vc[5]),
    .lcl_tx_type(phy_tx_type[5]),
    .lcl_tx_data(phy_tx_data[5]),
    .lcl_tx_credit(phy_tx_credit[5]),
    .lcl_link_up(phy_link_up[5]),
    .cfg_tile_id(3'b101),
    .cfg_wr_en(tile_wr_en[5]),
    .cfg_wr_addr(tile_wr_addr),
    .cfg_wr_data(tile_wr_data),
    .cfg_epoch(tile_epoch),
    .cfg_rec_valid(rec_valid[5]),
    .cfg_rec_data(rec_data[5]),
    .cfg_rec_ack(rec_ack[5])
  );

  noc_tile u_tile_x2_y1 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl6_clk),
    .cpl_rst_n(cpl6_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[167:144]),
    .scan_out(scan_out[167:144]),
    .mesh_n_rx_valid(mesh_rx_valid[6][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[6][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[6][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[6][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[6][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[6][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[6][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[6][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[6][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[6][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[6][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[6][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[6][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[6][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[6][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[6][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[6][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[6][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[6][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[6][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[6][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[6][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[6][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[6][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[6][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[6][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[6][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[6][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[6][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[6][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[6][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[6][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[6][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[6][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[6][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[6][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[6][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[6][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[6][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[6][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[6]),
    .lcl_rx_vc(phy_rx_vc[6]),
    .lcl_rx_type(phy_rx_type[6]),
    .lcl_rx_data(phy_rx_data[6]),
    .lcl_rx_credit(phy_rx_credit[6]),
    .lcl_tx_valid(phy_tx_valid[6]),
    .lcl_tx_vc(phy_tx_vc[6]),
    .lcl_tx_type(phy_tx_type[6]),
    .lcl_tx_data(phy_tx_data[6]),
    .lcl_tx_credit(phy_tx_credit[6]),
    .lcl_link_up(phy_link_up[6]),
    .cfg_tile_id(3'b110),
    .cfg_wr_en(tile_wr_en[6]),
    .cfg_wr_addr(tile_wr_addr),
    .cfg_wr_data(tile_wr_data),
    .cfg_epoch(tile_epoch),
    .cfg_rec_valid(rec_valid[6]),
    .cfg_rec_data(rec_data[6]),
    .cfg_rec_ack(rec_ack[6])
  );

  noc_tile u_tile_x3_y1 (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cpl_clk(cpl7_clk),
    .cpl_rst_n(cpl7_rst_n),
    .shift_clk0(tile_shift_clk[0]),
    .shift_clk1(tile_shift_clk[1]),
    .shift_clk2(tile_shift_clk[2]),
    .shift_clk3(tile_shift_clk[3]),
    .test_mode(tile_test_mode),
    .scan_en(tile_scan_en),
    .scan_in(scan_in[191:168]),
    .scan_out(scan_out[191:168]),
    .mesh_n_rx_valid(mesh_rx_valid[7][PORT_N]),
    .mesh_n_rx_vc(mesh_rx_vc[7][PORT_N]),
    .mesh_n_rx_type(mesh_rx_type[7][PORT_N]),
    .mesh_n_rx_data(mesh_rx_data[7][PORT_N]),
    .mesh_n_rx_credit(mesh_rx_credit[7][PORT_N]),
    .mesh_n_tx_valid(mesh_tx_valid[7][PORT_N]),
    .mesh_n_tx_vc(mesh_tx_vc[7][PORT_N]),
    .mesh_n_tx_type(mesh_tx_type[7][PORT_N]),
    .mesh_n_tx_data(mesh_tx_data[7][PORT_N]),
    .mesh_n_tx_credit(mesh_tx_credit[7][PORT_N]),
    .mesh_e_rx_valid(mesh_rx_valid[7][PORT_E]),
    .mesh_e_rx_vc(mesh_rx_vc[7][PORT_E]),
    .mesh_e_rx_type(mesh_rx_type[7][PORT_E]),
    .mesh_e_rx_data(mesh_rx_data[7][PORT_E]),
    .mesh_e_rx_credit(mesh_rx_credit[7][PORT_E]),
    .mesh_e_tx_valid(mesh_tx_valid[7][PORT_E]),
    .mesh_e_tx_vc(mesh_tx_vc[7][PORT_E]),
    .mesh_e_tx_type(mesh_tx_type[7][PORT_E]),
    .mesh_e_tx_data(mesh_tx_data[7][PORT_E]),
    .mesh_e_tx_credit(mesh_tx_credit[7][PORT_E]),
    .mesh_s_rx_valid(mesh_rx_valid[7][PORT_S]),
    .mesh_s_rx_vc(mesh_rx_vc[7][PORT_S]),
    .mesh_s_rx_type(mesh_rx_type[7][PORT_S]),
    .mesh_s_rx_data(mesh_rx_data[7][PORT_S]),
    .mesh_s_rx_credit(mesh_rx_credit[7][PORT_S]),
    .mesh_s_tx_valid(mesh_tx_valid[7][PORT_S]),
    .mesh_s_tx_vc(mesh_tx_vc[7][PORT_S]),
    .mesh_s_tx_type(mesh_tx_type[7][PORT_S]),
    .mesh_s_tx_data(mesh_tx_data[7][PORT_S]),
    .mesh_s_tx_credit(mesh_tx_credit[7][PORT_S]),
    .mesh_w_rx_valid(mesh_rx_valid[7][PORT_W]),
    .mesh_w_rx_vc(mesh_rx_vc[7][PORT_W]),
    .mesh_w_rx_type(mesh_rx_type[7][PORT_W]),
    .mesh_w_rx_data(mesh_rx_data[7][PORT_W]),
    .mesh_w_rx_credit(mesh_rx_credit[7][PORT_W]),
    .mesh_w_tx_valid(mesh_tx_valid[7][PORT_W]),
    .mesh_w_tx_vc(mesh_tx_vc[7][PORT_W]),
    .mesh_w_tx_type(mesh_tx_type[7][PORT_W]),
    .mesh_w_tx_data(mesh_tx_data[7][PORT_W]),
    .mesh_w_tx_credit(mesh_tx_credit[7][PORT_W]),
    .lcl_rx_valid(phy_rx_valid[7]),
    .lcl_rx_vc(phy_rx_vc[7]),
    .lcl_rx_type(phy_rx_type[7]),
    .lcl_rx_data(phy_rx_data[7]),
    .lcl_rx_credit(phy_rx_credit[7]),
    .lcl_tx_valid(phy_tx_valid[7]),
    .lcl_tx_vc(phy_tx_vc[7]),
    .lcl_tx_type(phy_tx_type[7]),
    .lcl_tx_data(phy_tx_data[7]),
    .lcl_tx_credit(phy_tx_credit[7]),
    .lcl_link_up(phy_link_up[7]),
    .cfg_tile_id(3'b111),
    .cfg_wr_en(tile_wr_en[7]),
    .cfg_wr_addr(tile_wr_addr),
    .cfg_wr_data(tile_wr_data),
    .cfg_epoch(tile_epoch),
    .cfg_rec_valid(rec_valid[7]),
    .cfg_rec_data(rec_data[7]),
    .cfg_rec_ack(rec_ack[7])
  );

  // Die-to-die PHYs
  d2d_phy u_phy_x0_y0 (
    .clk(cpl0_clk),
    .bump_rx_valid(cpl0_rx_valid),
    .bump_rx_vc(cpl0_rx_vc),
    .bump_rx_type(cpl0_rx_type),
    .bump_rx_data(cpl0_rx_data),
    .bump_rx_credit(cpl0_rx_credit),
    .bump_tx_valid(cpl0_tx_valid),
    .bump_tx_vc(cpl0_tx_vc),
    .bump_tx_type(cpl0_tx_type),
    .bump_tx_data(cpl0_tx_data),
    .bump_tx_credit(cpl0_tx_credit),
    .bump_link_up(cpl0_link_up),
    .lcl_rx_valid(phy_rx_valid[0]),
    .lcl_rx_vc(phy_rx_vc[0]),
    .lcl_rx_type(phy_rx_type[0]),
    .lcl_rx_data(phy_rx_data[0]),
    .lcl_rx_credit(phy_rx_credit[0]),
    .lcl_tx_valid(phy_tx_valid[0]),
    .lcl_tx_vc(phy_tx_vc[0]),
    .lcl_tx_type(phy_tx_type[0]),
    .lcl_tx_data(phy_tx_data[0]),
    .lcl_tx_credit(phy_tx_credit[0]),
    .lcl_link_up(phy_link_up[0])
  );

  d2d_phy u_phy_x1_y0 (
    .clk(cpl1_clk),
    .bump_rx_valid(cpl1_rx_valid),
    .bump_rx_vc(cpl1_rx_vc),
    .bump_rx_type(cpl1_rx_type),
    .bump_rx_data(cpl1_rx_data),
    .bump_rx_credit(cpl1_rx_credit),
    .bump_tx_valid(cpl1_tx_valid),
    .bump_tx_vc(cpl1_tx_vc),
    .bump_tx_type(cpl1_tx_type),
    .bump_tx_data(cpl1_tx_data),
    .bump_tx_credit(cpl1_tx_credit),
    .bump_link_up(cpl1_link_up),
    .lcl_rx_valid(phy_rx_valid[1]),
    .lcl_rx_vc(phy_rx_vc[1]),
    .lcl_rx_type(phy_rx_type[1]),
    .lcl_rx_data(phy_rx_data[1]),
    .lcl_rx_credit(phy_rx_credit[1]),
    .lcl_tx_valid(phy_tx_valid[1]),
    .lcl_tx_vc(phy_tx_vc[1]),
    .lcl_tx_type(phy_tx_type[1]),
    .lcl_tx_data(phy_tx_data[1]),
    .lcl_tx_credit(phy_tx_credit[1]),
    .lcl_link_up(phy_link_up[1])
  );

  d2d_phy u_phy_x2_y0 (
    .clk(cpl2_clk),
    .bump_rx_valid(cpl2_rx_valid),
    .bump_rx_vc(cpl2_rx_vc),
    .bump_rx_type(cpl2_rx_type),
    .bump_rx_data(cpl2_rx_data),
    .bump_rx_credit(cpl2_rx_credit),
    .bump_tx_valid(cpl2_tx_valid),
    .bump_tx_vc(cpl2_tx_vc),
    .bump_tx_type(cpl2_tx_type),
    .bump_tx_data(cpl2_tx_data),
    .bump_tx_credit(cpl2_tx_credit),
    .bump_link_up(cpl2_link_up),
    .lcl_rx_valid(phy_rx_valid[2]),
    .lcl_rx_vc(phy_rx_vc[2]),
    .lcl_rx_type(phy_rx_type[2]),
    .lcl_rx_data(phy_rx_data[2]),
    .lcl_rx_credit(phy_rx_credit[2]),
    .lcl_tx_valid(phy_tx_valid[2]),
    .lcl_tx_vc(phy_tx_vc[2]),
    .lcl_tx_type(phy_tx_type[2]),
    .lcl_tx_data(phy_tx_data[2]),
    .lcl_tx_credit(phy_tx_credit[2]),
    .lcl_link_up(phy_link_up[2])
  );

  d2d_phy u_phy_x3_y0 (
    .clk(cpl3_clk),
    .bump_rx_valid(cpl3_rx_valid),
    .bump_rx_vc(cpl3_rx_vc),
    .bump_rx_type(cpl3_rx_type),
    .bump_rx_data(cpl3_rx_data),
    .bump_rx_credit(cpl3_rx_credit),
    .bump_tx_valid(cpl3_tx_valid),
    .bump_tx_vc(cpl3_tx_vc),
    .bump_tx_type(cpl3_tx_type),
    .bump_tx_data(cpl3_tx_data),
    .bump_tx_credit(cpl3_tx_credit),
    .bump_link_up(cpl3_link_up),
    .lcl_rx_valid(phy_rx_valid[3]),
    .lcl_rx_vc(phy_rx_vc[3]),
    .lcl_rx_type(phy_rx_type[3]),
    .lcl_rx_data(phy_rx_data[3]),
    .lcl_rx_credit(phy_rx_credit[3]),
    .lcl_tx_valid(phy_tx_valid[3]),
    .lcl_tx_vc(phy_tx_vc[3]),
    .lcl_tx_type(phy_tx_type[3]),
    .lcl_tx_data(phy_tx_data[3]),
    .lcl_tx_credit(phy_tx_credit[3]),
    .lcl_link_up(phy_link_up[3])
  );

  d2d_phy u_phy_x0_y1 (
    .clk(cpl4_clk),
    .bump_rx_valid(cpl4_rx_valid),
    .bump_rx_vc(cpl4_rx_vc),
    .bump_rx_type(cpl4_rx_type),
    .bump_rx_data(cpl4_rx_data),
    .bump_rx_credit(cpl4_rx_credit),
    .bump_tx_valid(cpl4_tx_valid),
    .bump_tx_vc(cpl4_tx_vc),
    .bump_tx_type(cpl4_tx_type),
    .bump_tx_data(cpl4_tx_data),
    .bump_tx_credit(cpl4_tx_credit),
    .bump_link_up(cpl4_link_up),
    .lcl_rx_valid(phy_rx_valid[4]),
    .lcl_rx_vc(phy_rx_vc[4]),
    .lcl_rx_type(phy_rx_type[4]),
    .lcl_rx_data(phy_rx_data[4]),
    .lcl_rx_credit(phy_rx_credit[4]),
    .lcl_tx_valid(phy_tx_valid[4]),
    .lcl_tx_vc(phy_tx_vc[4]),
    .lcl_tx_type(phy_tx_type[4]),
    .lcl_tx_data(phy_tx_data[4]),
    .lcl_tx_credit(phy_tx_credit[4]),
    .lcl_link_up(phy_link_up[4])
  );

  d2d_phy u_phy_x1_y1 (
    .clk(cpl5_clk),
    .bump_rx_valid(cpl5_rx_valid),
    .bump_rx_vc(cpl5_rx_vc),
    .bump_rx_type(cpl5_rx_type),
    .bump_rx_data(cpl5_rx_data),
    .bump_rx_credit(cpl5_rx_credit),
    .bump_tx_valid(cpl5_tx_valid),
    .bump_tx_vc(cpl5_tx_vc),
    .bump_tx_type(cpl5_tx_type),
    .bump_tx_data(cpl5_tx_data),
    .bump_tx_credit(cpl5_tx_credit),
    .bump_link_up(cpl5_link_up),
    .lcl_rx_valid(phy_rx_valid[5]),
    .lcl_rx_vc(phy_rx_vc[5]),
    .lcl_rx_type(phy_rx_type[5]),
    .lcl_rx_data(phy_rx_data[5]),
    .lcl_rx_credit(phy_rx_credit[5]),
    .lcl_tx_valid(phy_tx_valid[5]),
    .lcl_tx_vc(phy_tx_vc[5]),
    .lcl_tx_type(phy_tx_type[5]),
    .lcl_tx_data(phy_tx_data[5]),
    .lcl_tx_credit(phy_tx_credit[5]),
    .lcl_link_up(phy_link_up[5])
  );

  d2d_phy u_phy_x2_y1 (
    .clk(cpl6_clk),
    .bump_rx_valid(cpl6_rx_valid),
    .bump_rx_vc(cpl6_rx_vc),
    .bump_rx_type(cpl6_rx_type),
    .bump_rx_data(cpl6_rx_data),
    .bump_rx_credit(cpl6_rx_credit),
    .bump_tx_valid(cpl6_tx_valid),
    .bump_tx_vc(cpl6_tx_vc),
    .bump_tx_type(cpl6_tx_type),
    .bump_tx_data(cpl6_tx_data),
    .bump_tx_credit(cpl6_tx_credit),
    .bump_link_up(cpl6_link_up),
    .lcl_rx_valid(phy_rx_valid[6]),
    .lcl_rx_vc(phy_rx_vc[6]),
    .lcl_rx_type(phy_rx_type[6]),
    .lcl_rx_data(phy_rx_data[6]),
    .lcl_rx_credit(phy_rx_credit[6]),
    .lcl_tx_valid(phy_tx_valid[6]),
    .lcl_tx_vc(phy_tx_vc[6]),
    .lcl_tx_type(phy_tx_type[6]),
    .lcl_tx_data(phy_tx_data[6]),
    .lcl_tx_credit(phy_tx_credit[6]),
    .lcl_link_up(phy_link_up[6])
  );

  d2d_phy u_phy_x3_y1 (
    .clk(cpl7_clk),
    .bump_rx_valid(cpl7_rx_valid),
    .bump_rx_vc(cpl7_rx_vc),
    .bump_rx_type(cpl7_rx_type),
    .bump_rx_data(cpl7_rx_data),
    .bump_rx_credit(cpl7_rx_credit),
    .bump_tx_valid(cpl7_tx_valid),
    .bump_tx_vc(cpl7_tx_vc),
    .bump_tx_type(cpl7_tx_type),
    .bump_tx_data(cpl7_tx_data),
    .bump_tx_credit(cpl7_tx_credit),
    .bump_link_up(cpl7_link_up),
    .lcl_rx_valid(phy_rx_valid[7]),
    .lcl_rx_vc(phy_rx_vc[7]),
    .lcl_rx_type(phy_rx_type[7]),
    .lcl_rx_data(phy_rx_data[7]),
    .lcl_rx_credit(phy_rx_credit[7]),
    .lcl_tx_valid(phy_tx_valid[7]),
    .lcl_tx_vc(phy_tx_vc[7]),
    .lcl_tx_type(phy_tx_type[7]),
    .lcl_tx_data(phy_tx_data[7]),
    .lcl_tx_credit(phy_tx_credit[7]),
    .lcl_link_up(phy_link_up[7])
  );

  // Mesh link registers
  // Each link's scan group is chosen to spread every group over the die and keep the
  // top's four groups near one size.
  noc_link_reg u_link_h_x0_y0_east (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[0][PORT_E]),
    .in_vc(mesh_tx_vc[0][PORT_E]),
    .in_type(mesh_tx_type[0][PORT_E]),
    .in_data(mesh_tx_data[0][PORT_E]),
    .out_valid(mesh_rx_valid[1][PORT_W]),
    .out_vc(mesh_rx_vc[1][PORT_W]),
    .out_type(mesh_rx_type[1][PORT_W]),
    .out_data(mesh_rx_data[1][PORT_W])
  );

  noc_link_reg u_link_h_x0_y0_west (
    .clk(group_clk[0]),
    .in_valid(mesh_tx_valid[1][PORT_W]),
    .in_vc(mesh_tx_vc[1][PORT_W]),
    .in_type(mesh_tx_type[1][PORT_W]),
    .in_data(mesh_tx_data[1][PORT_W]),
    .out_valid(mesh_rx_valid[0][PORT_E]),
    .out_vc(mesh_rx_vc[0][PORT_E]),
    .out_type(mesh_rx_type[0][PORT_E]),
    .out_data(mesh_rx_data[0][PORT_E])
  );

  noc_link_reg u_link_h_x1_y0_east (
    .clk(group_clk[1]),
    .in_valid(mesh_tx_valid[1][PORT_E]),
    .in_vc(mesh_tx_vc[1][PORT_E]),
    .in_type(mesh_tx_type[1][PORT_E]),
    .in_data(mesh_tx_data[1][PORT_E]),
    .out_valid(mesh_rx_valid[2][PORT_W]),
    .out_vc(mesh_rx_vc[2][PORT_W]),
    .out_type(mesh_rx_type[2][PORT_W]),
    .out_data(mesh_rx_data[2][PORT_W])
  );

  noc_link_reg u_link_h_x1_y0_west (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[2][PORT_W]),
    .in_vc(mesh_tx_vc[2][PORT_W]),
    .in_type(mesh_tx_type[2][PORT_W]),
    .in_data(mesh_tx_data[2][PORT_W]),
    .out_valid(mesh_rx_valid[1][PORT_E]),
    .out_vc(mesh_rx_vc[1][PORT_E]),
    .out_type(mesh_rx_type[1][PORT_E]),
    .out_data(mesh_rx_data[1][PORT_E])
  );

  noc_link_reg u_link_h_x2_y0_east (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[2][PORT_E]),
    .in_vc(mesh_tx_vc[2][PORT_E]),
    .in_type(mesh_tx_type[2][PORT_E]),
    .in_data(mesh_tx_data[2][PORT_E]),
    .out_valid(mesh_rx_valid[3][PORT_W]),
    .out_vc(mesh_rx_vc[3][PORT_W]),
    .out_type(mesh_rx_type[3][PORT_W]),
    .out_data(mesh_rx_data[3][PORT_W])
  );

  noc_link_reg u_link_h_x2_y0_west (
    .clk(group_clk[2]),
    .in_valid(mesh_tx_valid[3][PORT_W]),
    .in_vc(mesh_tx_vc[3][PORT_W]),
    .in_type(mesh_tx_type[3][PORT_W]),
    .in_data(mesh_tx_data[3][PORT_W]),
    .out_valid(mesh_rx_valid[2][PORT_E]),
    .out_vc(mesh_rx_vc[2][PORT_E]),
    .out_type(mesh_rx_type[2][PORT_E]),
    .out_data(mesh_rx_data[2][PORT_E])
  );

  noc_link_reg u_link_h_x0_y1_east (
    .clk(group_clk[2]),
    .in_valid(mesh_tx_valid[4][PORT_E]),
    .in_vc(mesh_tx_vc[4][PORT_E]),
    .in_type(mesh_tx_type[4][PORT_E]),
    .in_data(mesh_tx_data[4][PORT_E]),
    .out_valid(mesh_rx_valid[5][PORT_W]),
    .out_vc(mesh_rx_vc[5][PORT_W]),
    .out_type(mesh_rx_type[5][PORT_W]),
    .out_data(mesh_rx_data[5][PORT_W])
  );

  noc_link_reg u_link_h_x0_y1_west (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[5][PORT_W]),
    .in_vc(mesh_tx_vc[5][PORT_W]),
    .in_type(mesh_tx_type[5][PORT_W]),
    .in_data(mesh_tx_data[5][PORT_W]),
    .out_valid(mesh_rx_valid[4][PORT_E]),
    .out_vc(mesh_rx_vc[4][PORT_E]),
    .out_type(mesh_rx_type[4][PORT_E]),
    .out_data(mesh_rx_data[4][PORT_E])
  );

  noc_link_reg u_link_h_x1_y1_east (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[5][PORT_E]),
    .in_vc(mesh_tx_vc[5][PORT_E]),
    .in_type(mesh_tx_type[5][PORT_E]),
    .in_data(mesh_tx_data[5][PORT_E]),
    .out_valid(mesh_rx_valid[6][PORT_W]),
    .out_vc(mesh_rx_vc[6][PORT_W]),
    .out_type(mesh_rx_type[6][PORT_W]),
    .out_data(mesh_rx_data[6][PORT_W])
  );

  noc_link_reg u_link_h_x1_y1_west (
    .clk(group_clk[0]),
    .in_valid(mesh_tx_valid[6][PORT_W]),
    .in_vc(mesh_tx_vc[6][PORT_W]),
    .in_type(mesh_tx_type[6][PORT_W]),
    .in_data(mesh_tx_data[6][PORT_W]),
    .out_valid(mesh_rx_valid[5][PORT_E]),
    .out_vc(mesh_rx_vc[5][PORT_E]),
    .out_type(mesh_rx_type[5][PORT_E]),
    .out_data(mesh_rx_data[5][PORT_E])
  );

  noc_link_reg u_link_h_x2_y1_east (
    .clk(group_clk[1]),
    .in_valid(mesh_tx_valid[6][PORT_E]),
    .in_vc(mesh_tx_vc[6][PORT_E]),
    .in_type(mesh_tx_type[6][PORT_E]),
    .in_data(mesh_tx_data[6][PORT_E]),
    .out_valid(mesh_rx_valid[7][PORT_W]),
    .out_vc(mesh_rx_vc[7][PORT_W]),
    .out_type(mesh_rx_type[7][PORT_W]),
    .out_data(mesh_rx_data[7][PORT_W])
  );

  noc_link_reg u_link_h_x2_y1_west (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[7][PORT_W]),
    .in_vc(mesh_tx_vc[7][PORT_W]),
    .in_type(mesh_tx_type[7][PORT_W]),
    .in_data(mesh_tx_data[7][PORT_W]),
    .out_valid(mesh_rx_valid[6][PORT_E]),
    .out_vc(mesh_rx_vc[6][PORT_E]),
    .out_type(mesh_rx_type[6][PORT_E]),
    .out_data(mesh_rx_data[6][PORT_E])
  );

  noc_link_reg u_link_v_x0_north (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[0][PORT_N]),
    .in_vc(mesh_tx_vc[0][PORT_N]),
    .in_type(mesh_tx_type[0][PORT_N]),
    .in_data(mesh_tx_data[0][PORT_N]),
    .out_valid(mesh_rx_valid[4][PORT_S]),
    .out_vc(mesh_rx_vc[4][PORT_S]),
    .out_type(mesh_rx_type[4][PORT_S]),
    .out_data(mesh_rx_data[4][PORT_S])
  );

  noc_link_reg u_link_v_x0_south (
    .clk(group_clk[0]),
    .in_valid(mesh_tx_valid[4][PORT_S]),
    .in_vc(mesh_tx_vc[4][PORT_S]),
    .in_type(mesh_tx_type[4][PORT_S]),
    .in_data(mesh_tx_data[4][PORT_S]),
    .out_valid(mesh_rx_valid[0][PORT_N]),
    .out_vc(mesh_rx_vc[0][PORT_N]),
    .out_type(mesh_rx_type[0][PORT_N]),
    .out_data(mesh_rx_data[0][PORT_N])
  );

  noc_link_reg u_link_v_x1_north (
    .clk(group_clk[1]),
    .in_valid(mesh_tx_valid[1][PORT_N]),
    .in_vc(mesh_tx_vc[1][PORT_N]),
    .in_type(mesh_tx_type[1][PORT_N]),
    .in_data(mesh_tx_data[1][PORT_N]),
    .out_valid(mesh_rx_valid[5][PORT_S]),
    .out_vc(mesh_rx_vc[5][PORT_S]),
    .out_type(mesh_rx_type[5][PORT_S]),
    .out_data(mesh_rx_data[5][PORT_S])
  );

  noc_link_reg u_link_v_x1_south (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[5][PORT_S]),
    .in_vc(mesh_tx_vc[5][PORT_S]),
    .in_type(mesh_tx_type[5][PORT_S]),
    .in_data(mesh_tx_data[5][PORT_S]),
    .out_valid(mesh_rx_valid[1][PORT_N]),
    .out_vc(mesh_rx_vc[1][PORT_N]),
    .out_type(mesh_rx_type[1][PORT_N]),
    .out_data(mesh_rx_data[1][PORT_N])
  );

  noc_link_reg u_link_v_x2_north (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[2][PORT_N]),
    .in_vc(mesh_tx_vc[2][PORT_N]),
    .in_type(mesh_tx_type[2][PORT_N]),
    .in_data(mesh_tx_data[2][PORT_N]),
    .out_valid(mesh_rx_valid[6][PORT_S]),
    .out_vc(mesh_rx_vc[6][PORT_S]),
    .out_type(mesh_rx_type[6][PORT_S]),
    .out_data(mesh_rx_data[6][PORT_S])
  );

  noc_link_reg u_link_v_x2_south (
    .clk(group_clk[2]),
    .in_valid(mesh_tx_valid[6][PORT_S]),
    .in_vc(mesh_tx_vc[6][PORT_S]),
    .in_type(mesh_tx_type[6][PORT_S]),
    .in_data(mesh_tx_data[6][PORT_S]),
    .out_valid(mesh_rx_valid[2][PORT_N]),
    .out_vc(mesh_rx_vc[2][PORT_N]),
    .out_type(mesh_rx_type[2][PORT_N]),
    .out_data(mesh_rx_data[2][PORT_N])
  );

  noc_link_reg u_link_v_x3_north (
    .clk(group_clk[0]),
    .in_valid(mesh_tx_valid[3][PORT_N]),
    .in_vc(mesh_tx_vc[3][PORT_N]),
    .in_type(mesh_tx_type[3][PORT_N]),
    .in_data(mesh_tx_data[3][PORT_N]),
    .out_valid(mesh_rx_valid[7][PORT_S]),
    .out_vc(mesh_rx_vc[7][PORT_S]),
    .out_type(mesh_rx_type[7][PORT_S]),
    .out_data(mesh_rx_data[7][PORT_S])
  );

  noc_link_reg u_link_v_x3_south (
    .clk(group_clk[3]),
    .in_valid(mesh_tx_valid[7][PORT_S]),
    .in_vc(mesh_tx_vc[7][PORT_S]),
    .in_type(mesh_tx_type[7][PORT_S]),
    .in_data(mesh_tx_data[7][PORT_S]),
    .out_valid(mesh_rx_valid[3][PORT_N]),
    .out_vc(mesh_rx_vc[3][PORT_N]),
    .out_type(mesh_rx_type[3][PORT_N]),
    .out_data(mesh_rx_data[3][PORT_N])
  );

  // Return credits across the channels unregistered and tie off the edges
  for (genvar tile = 0; tile < TILES; tile++) begin : g_mesh
    localparam int X = tile % 4;
    localparam int Y = tile / 4;

    if (Y == 0) begin : g_north_link
      assign mesh_tx_credit[tile][PORT_N] = mesh_rx_credit[tile + 4][PORT_S];
    end else begin : g_north_edge
      assign mesh_rx_valid[tile][PORT_N] = 1'b0;
      assign mesh_rx_vc[tile][PORT_N] = 1'b0;
      assign mesh_rx_type[tile][PORT_N] = '0;
      assign mesh_rx_data[tile][PORT_N] = '0;
      assign mesh_tx_credit[tile][PORT_N] = '0;
    end

    if (X < 3) begin : g_east_link
      assign mesh_tx_credit[tile][PORT_E] = mesh_rx_credit[tile + 1][PORT_W];
    end else begin : g_east_edge
      assign mesh_rx_valid[tile][PORT_E] = 1'b0;
      assign mesh_rx_vc[tile][PORT_E] = 1'b0;
      assign mesh_rx_type[tile][PORT_E] = '0;
      assign mesh_rx_data[tile][PORT_E] = '0;
      assign mesh_tx_credit[tile][PORT_E] = '0;
    end

    if (Y == 1) begin : g_south_link
      assign mesh_tx_credit[tile][PORT_S] = mesh_rx_credit[tile - 4][PORT_N];
    end else begin : g_south_edge
      assign mesh_rx_valid[tile][PORT_S] = 1'b0;
      assign mesh_rx_vc[tile][PORT_S] = 1'b0;
      assign mesh_rx_type[tile][PORT_S] = '0;
      assign mesh_rx_data[tile][PORT_S] = '0;
      assign mesh_tx_credit[tile][PORT_S] = '0;
    end

    if (X > 0) begin : g_west_link
      assign mesh_tx_credit[tile][PORT_W] = mesh_rx_credit[tile - 1][PORT_E];
    end else begin : g_west_edge
      assign mesh_rx_valid[tile][PORT_W] = 1'b0;
      assign mesh_rx_vc[tile][PORT_W] = 1'b0;
      assign mesh_rx_type[tile][PORT_W] = '0;
      assign mesh_rx_data[tile][PORT_W] = '0;
      assign mesh_tx_credit[tile][PORT_W] = '0;
    end
  end

endmodule
