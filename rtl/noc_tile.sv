// Router tile

// Entries of each mesh input VC buffer
// Each product sets it by one define in its design description; the tile is never instantiated
// with a parameter override, so every tool that reads the RTL builds the product's depth.
`ifndef NOC_VC_DEPTH
`define NOC_VC_DEPTH 8
`endif

module noc_tile
  import noc_pkg::*;
#(
  parameter int VC_DEPTH = `NOC_VC_DEPTH,
  parameter int LOCAL_DEPTH = 14
) (
  input  logic                        fab_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                        fab_rst_n,
  input  logic                        cpl_clk,
  input  logic                        cpl_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                        shift_clk0,
  input  logic                        shift_clk1,
  input  logic                        shift_clk2,
  input  logic                        shift_clk3,
  input  logic                        test_mode,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic                mesh_n_rx_valid,
  input  logic                mesh_n_rx_vc,
  input  logic [1:0]          mesh_n_rx_type,
  input  logic [FLIT_W-1:0]   mesh_n_rx_data,
  output logic [VC_COUNT-1:0] mesh_n_rx_credit,
  output logic                mesh_n_tx_valid,
  output logic                mesh_n_tx_vc,
  output logic [1:0]          mesh_n_tx_type,
  output logic [FLIT_W-1:0]   mesh_n_tx_data,
  input  logic [VC_COUNT-1:0] mesh_n_tx_credit,
  input  logic                mesh_e_rx_valid,
  input  logic                mesh_e_rx_vc,
  input  logic [1:0]          mesh_e_rx_type,
  input  logic [FLIT_W-1:0]   mesh_e_rx_data,
  output logic [VC_COUNT-1:0] mesh_e_rx_credit,
  output logic                mesh_e_tx_valid,
  output logic                mesh_e_tx_vc,
  output logic [1:0]          mesh_e_tx_type,
  output logic [FLIT_W-1:0]   mesh_e_tx_data,
  input  logic [VC_COUNT-1:0] mesh_e_tx_credit,
  input  logic                mesh_s_rx_valid,
  input  logic                mesh_s_rx_vc,
  input  logic [1:0]          mesh_s_rx_type,
  input  logic [FLIT_W-1:0]   mesh_s_rx_data,
  output logic [VC_COUNT-1:0] mesh_s_rx_credit,
  output logic                mesh_s_tx_valid,
  output logic                mesh_s_tx_vc,
  output logic [1:0]          mesh_s_tx_type,
  output logic [FLIT_W-1:0]   mesh_s_tx_data,
  input  logic [VC_COUNT-1:0] mesh_s_tx_credit,
  input  logic                mesh_w_rx_valid,
  input  logic                mesh_w_rx_vc,
  input  logic [1:0]          mesh_w_rx_type,
  input  logic [FLIT_W-1:0]   mesh_w_rx_data,
  output logic [VC_COUNT-1:0] mesh_w_rx_credit,
  output logic                mesh_w_tx_valid,
  output logic                mesh_w_tx_vc,
  output logic [1:0]          mesh_w_tx_type,
  output logic [FLIT_W-1:0]   mesh_w_tx_data,
  input  logic [VC_COUNT-1:0] mesh_w_tx_credit,
  input  logic                lcl_rx_valid,
  input  logic                lcl_rx_vc,
  input  logic [1:0]          lcl_rx_type,
  input  logic [FLIT_W-1:0]   lcl_rx_data,
  output logic [VC_COUNT-1:0] lcl_rx_credit,
  output logic                lcl_tx_valid,
  output logic                lcl_tx_vc,
  output logic [1:0]          lcl_tx_type,
  output logic [FLIT_W-1:0]   lcl_tx_data,
  input  logic [VC_COUNT-1:0] lcl_tx_credit,
  output logic                lcl_link_up,
  input  logic [2:0]          cfg_tile_id,
  input  logic                cfg_wr_en,
  input  logic [6:0]          cfg_wr_addr,
  input  logic [31:0]         cfg_wr_data,
  input  logic                cfg_epoch,
  output logic                cfg_rec_valid,
  output logic [63:0]         cfg_rec_data,
  input  logic                cfg_rec_ack
);

  localparam int SINK_DEPTH = 4;
  localparam int HELD_W = $clog2(LOCAL_DEPTH + 1);
  localparam int SINK_COUNT_W = $clog2(SINK_DEPTH + 1);
  localparam int PAGE_COPIES = 4;

  logic [3:0] shift_clk;
  logic [3:0] group_clk;
  logic chiplet_clk;
  logic fabric_rst_n;
  logic chiplet_rst_n;
  logic chiplet_pin_at_fabric;
  logic fabric_pin_at_chiplet;
  logic fabric_rst;
  logic chiplet_rst;

  // Select functional or shift clock for each scan group
  assign shift_clk = {shift_clk3, shift_clk2, shift_clk1, shift_clk0};

  for (genvar group = 0; group < 4; group++) begin : g_group
    noc_clock_mux u_clock_mux (
      .clk0(fab_clk),
      .clk1(shift_clk[group]),
      .select(test_mode),
      .clk_out(group_clk[group])
    );
  end

  noc_clock_mux u_chiplet_clock_mux (
    .clk0(cpl_clk),
    .clk1(shift_clk3),
    .select(test_mode),
    .clk_out(chiplet_clk)
  );

  // Synchronize each reset pin into its own domain and the far one
  // The far copies assert synchronously, so the other domain never resets mid-cycle.
  noc_reset_sync u_fabric_reset (
    .clk(group_clk[0]),
    .rst_n_in(fab_rst_n),
    .rst_n_out(fabric_rst_n)
  );

  noc_reset_sync u_chiplet_reset (
    .clk(chiplet_clk),
    .rst_n_in(cpl_rst_n),
    .rst_n_out(chiplet_rst_n)
  );

  noc_sync #(
    .WIDTH(1)
  ) u_chiplet_reset_at_fabric (
    .clk(group_clk[2]),
    .rst(1'b0),
    .data_in(cpl_rst_n),
    .data_out(chiplet_pin_at_fabric)
  );

  noc_sync #(
    .WIDTH(1)
  ) u_fabric_reset_at_chiplet (
    .clk(chiplet_clk),
    .rst(1'b0),
    .data_in(fab_rst_n),
    .data_out(fabric_pin_at_chiplet)
  );

  assign fabric_rst = !fabric_rst_n;
  assign chiplet_rst = !chiplet_rst_n;

  // Router on group 0
  logic                lin_valid;
  logic                lin_vc;
  logic [1:0]          lin_type;
  logic [FLIT_W-1:0]   lin_data;
  logic [VC_COUNT-1:0] lin_credit;
  logic                lout_valid;
  logic                lout_vc;
  logic [1:0]          lout_type;
  logic [FLIT_W-1:0]   lout_data;
  logic [VC_COUNT-1:0] lout_credit;
  logic                lout_credit_clear;
  logic                errq_valid;
  logic [FLIT_W-1:0]   errq_data;
  logic                errq_pop;

  noc_router #(
    .VC_DEPTH(VC_DEPTH),
    .LOCAL_DEPTH(LOCAL_DEPTH)
  ) u_router (
    .clk(group_clk[0]),
    .rst(fabric_rst),
    .test_enable(scan_en),
    .tile_id(cfg_tile_id),
    .mesh_n_rx_valid(mesh_n_rx_valid),
    .mesh_n_rx_vc(mesh_n_rx_vc),
    .mesh_n_rx_type(mesh_n_rx_type),
    .mesh_n_rx_data(mesh_n_rx_data),
    .mesh_n_rx_credit(mesh_n_rx_credit),
    .mesh_n_tx_valid(mesh_n_tx_valid),
    .mesh_n_tx_vc(mesh_n_tx_vc),
    .mesh_n_tx_type(mesh_n_tx_type),
    .mesh_n_tx_data(mesh_n_tx_data),
    .mesh_n_tx_credit(mesh_n_tx_credit),
    .mesh_e_rx_valid(mesh_e_rx_valid),
    .mesh_e_rx_vc(mesh_e_rx_vc),
    .mesh_e_rx_type(mesh_e_rx_type),
    .mesh_e_rx_data(mesh_e_rx_data),
    .mesh_e_rx_credit(mesh_e_rx_credit),
    .mesh_e_tx_valid(mesh_e_tx_valid),
    .mesh_e_tx_vc(mesh_e_tx_vc),
    .mesh_e_tx_type(mesh_e_tx_type),
    .mesh_e_tx_data(mesh_e_tx_data),
    .mesh_e_tx_credit(mesh_e_tx_credit),
    .mesh_s_rx_valid(mesh_s_rx_valid),
    .mesh_s_rx_vc(mesh_s_rx_vc),
    .mesh_s_rx_type(mesh_s_rx_type),
    .mesh_s_rx_data(mesh_s_rx_data),
    .mesh_s_rx_credit(mesh_s_rx_credit),
    .mesh_s_tx_valid(mesh_s_tx_valid),
    .mesh_s_tx_vc(mesh_s_tx_vc),
    .mesh_s_tx_type(mesh_s_tx_type),
    .mesh_s_tx_data(mesh_s_tx_data),
    .mesh_s_tx_credit(mesh_s_tx_credit),
    .mesh_w_rx_valid(mesh_w_rx_valid),
    .mesh_w_rx_vc(mesh_w_rx_vc),
    .mesh_w_rx_type(mesh_w_rx_type),
    .mesh_w_rx_data(mesh_w_rx_data),
    .mesh_w_rx_credit(mesh_w_rx_credit),
    .mesh_w_tx_valid(mesh_w_tx_valid),
    .mesh_w_tx_vc(mesh_w_tx_vc),
    .mesh_w_tx_type(mesh_w_tx_type),
    .mesh_w_tx_data(mesh_w_tx_data),
    .mesh_w_tx_credit(mesh_w_tx_credit),
    .lin_valid(lin_valid),
    .lin_vc(lin_vc),
    .lin_type(lin_type),
    .lin_data(lin_data),
    .lin_credit(lin_credit),
    .lout_valid(lout_valid),
    .lout_vc(lout_vc),
    .lout_type(lout_type),
    .lout_data(lout_data),
    .lout_credit(lout_credit),
    .lout_credit_clear(lout_credit_clear),
    .errq_valid(errq_valid),
    .errq_data(errq_data),
    .errq_pop(errq_pop)
  );

  // Local port on group 2 and the chiplet clock
  logic                    boundary_rst;
  logic                    link_up;
  logic [GEN_W-1:0]        generation;
  logic                    lir_valid;
  logic                    lir_vc;
  logic [1:0]              lir_type;
  logic [FLIT_W-1:0]       lir_data;
  logic [PAGE_COPIES-1:0][PAGE_W-1:0] lir_page;
  logic [VC_COUNT-1:0]     slot_free;
  logic [VC_COUNT-1:0]     slot_credited;
  logic [VC_COUNT-1:0]     slot_taken;
  logic [HELD_W-1:0]       held_count;
  logic [VC_COUNT-1:0]     staged;
  logic                    closing;
  logic                    sink_push;
  logic [SINK_COUNT_W-1:0] sink_count;
  logic                    sink_busy;

  noc_local_port #(
    .LOCAL_DEPTH(LOCAL_DEPTH),
    .SINK_DEPTH(SINK_DEPTH),
    .PAGE_COPIES(PAGE_COPIES)
  ) u_local_port (
    .fabric_clk(group_clk[2]),
    .fabric_rst(fabric_rst),
    .chiplet_rst_at_fabric(!chiplet_pin_at_fabric),
    .chiplet_clk(chiplet_clk),
    .chiplet_rst(chiplet_rst),
    .fabric_rst_at_chiplet(!fabric_pin_at_chiplet),
    .test_enable(scan_en),
    .lcl_rx_valid(lcl_rx_valid),
    .lcl_rx_vc(lcl_rx_vc),
    .lcl_rx_type(lcl_rx_type),
    .lcl_rx_data(lcl_rx_data),
    .lcl_rx_credit(lcl_rx_credit),
    .lcl_tx_valid(lcl_tx_valid),
    .lcl_tx_vc(lcl_tx_vc),
    .lcl_tx_type(lcl_tx_type),
    .lcl_tx_data(lcl_tx_data),
    .lcl_tx_credit(lcl_tx_credit),
    .lcl_link_up(lcl_link_up),
    .lout_valid(lout_valid),
    .lout_vc(lout_vc),
    .lout_type(lout_type),
    .lout_data(lout_data),
    .lout_credit(lout_credit),
    .lout_credit_clear(lout_credit_clear),
    .lin_valid(lin_valid),
    .lin_vc(lin_vc),
    .lin_credit(lin_credit),
    .boundary_rst(boundary_rst),
    .link_up(link_up),
    .generation(generation),
    .lir_valid(lir_valid),
    .lir_vc(lir_vc),
    .lir_type(lir_type),
    .lir_data(lir_data),
    .lir_page(lir_page),
    .slot_free(slot_free),
    .slot_credited(slot_credited),
    .slot_taken(slot_taken),
    .held_count(held_count),
    .staged(staged),
    .closing(closing),
    .sink_push(sink_push),
    .sink_count(sink_count),
    .sink_busy(sink_busy)
  );

  // Monitor on group 1, its range table on group 3
  noc_monitor #(
    .LOCAL_DEPTH(LOCAL_DEPTH),
    .SINK_DEPTH(SINK_DEPTH),
    .PAGE_COPIES(PAGE_COPIES)
  ) u_monitor (
    .clk(group_clk[1]),
    .table_clk(group_clk[3]),
    .rst(fabric_rst),
    .boundary_rst(boundary_rst),
    .test_enable(scan_en),
    .tile_id(cfg_tile_id),
    .generation(generation),
    .link_up(link_up),
    .lir_valid(lir_valid),
    .lir_vc(lir_vc),
    .lir_type(lir_type),
    .lir_data(lir_data),
    .lir_page(lir_page),
    .slot_free(slot_free),
    .slot_credited(slot_credited),
    .slot_taken(slot_taken),
    .held_count(held_count),
    .staged(staged),
    .closing(closing),
    .sink_push(sink_push),
    .sink_head(lout_data),
    .sink_count(sink_count),
    .sink_busy(sink_busy),
    .lin_valid(lin_valid),
    .lin_vc(lin_vc),
    .lin_type(lin_type),
    .lin_data(lin_data),
    .errq_valid(errq_valid),
    .errq_data(errq_data),
    .errq_pop(errq_pop),
    .cfg_wr_en(cfg_wr_en),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_epoch(cfg_epoch),
    .cfg_rec_valid(cfg_rec_valid),
    .cfg_rec_data(cfg_rec_data),
    .cfg_rec_ack(cfg_rec_ack)
  );

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
