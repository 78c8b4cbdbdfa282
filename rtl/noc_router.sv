// Porthcawl-NOC router

module noc_router
  import noc_pkg::*;
#(
  parameter int VC_DEPTH = 8,
  parameter int LOCAL_DEPTH = 14
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic [2:0]          tile_id,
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
  input  logic                lin_valid,
  input  logic                lin_vc,
  input  logic [1:0]          lin_type,
  input  logic [FLIT_W-1:0]   lin_data,
  output logic [VC_COUNT-1:0] lin_credit,
  output logic                lout_valid,
  output logic                lout_vc,
  output logic [1:0]          lout_type,
  output logic [FLIT_W-1:0]   lout_data,
  input  logic [VC_COUNT-1:0] lout_credit,
  input  logic                lout_credit_clear,
  input  logic                errq_valid,
  input  logic [FLIT_W-1:0]   errq_data,
  output logic                errq_pop
);

  logic [TURN_COUNT-1:0][VC_COUNT-1:0] head_request;
  logic [TURN_COUNT-1:0][VC_COUNT-1:0] body_request;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0][1:0] front_type;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0][FLIT_W-1:0] front_data;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0] pop;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0] vc_select;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0] credit_return;
  logic [TURN_COUNT-1:0] grant;
  logic errq_grant;
  logic [PORT_COUNT-1:0] flit_valid;
  logic [PORT_COUNT-1:0] flit_vc;
  logic [PORT_COUNT-1:0][1:0] flit_type;
  logic [PORT_COUNT-1:0][FLIT_W-1:0] flit_data;

  // Write mesh and local flits straight into the input buffers
  noc_input_port #(
    .PORT(PORT_N),
    .DEPTH(VC_DEPTH)
  ) u_input_north (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .tile_id(tile_id),
    .rx_valid(mesh_n_rx_valid),
    .rx_vc(mesh_n_rx_vc),
    .rx_type(mesh_n_rx_type),
    .rx_data(mesh_n_rx_data),
    .rx_credit(mesh_n_rx_credit),
    .pop(pop[PORT_N]),
    .head_request(head_request[turn_base(PORT_N) +: $countones(turn_mask(PORT_N))]),
    .body_request(body_request[turn_base(PORT_N) +: $countones(turn_mask(PORT_N))]),
    .front_type(front_type[PORT_N]),
    .front_data(front_data[PORT_N])
  );

  noc_input_port #(
    .PORT(PORT_E),
    .DEPTH(VC_DEPTH)
  ) u_input_east (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .tile_id(tile_id),
    .rx_valid(mesh_e_rx_valid),
    .rx_vc(mesh_e_rx_vc),
    .rx_type(mesh_e_rx_type),
    .rx_data(mesh_e_rx_data),
    .rx_credit(mesh_e_rx_credit),
    .pop(pop[PORT_E]),
    .head_request(head_request[turn_base(PORT_E) +: $countones(turn_mask(PORT_E))]),
    .body_request(body_request[turn_base(PORT_E) +: $countones(turn_mask(PORT_E))]),
    .front_type(front_type[PORT_E]),
    .front_data(front_data[PORT_E])
  );

  noc_input_port #(
    .PORT(PORT_S),
    .DEPTH(VC_DEPTH)
  ) u_input_south (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .tile_id(tile_id),
    .rx_valid(mesh_s_rx_valid),
    .rx_vc(mesh_s_rx_vc),
    .rx_type(mesh_s_rx_type),
    .rx_data(mesh_s_rx_data),
    .rx_credit(mesh_s_rx_credit),
    .pop(pop[PORT_S]),
    .head_request(head_request[turn_base(PORT_S) +: $countones(turn_mask(PORT_S))]),
    .body_request(body_request[turn_base(PORT_S) +: $countones(turn_mask(PORT_S))]),
    .front_type(front_type[PORT_S]),
    .front_data(front_data[PORT_S])
  );

  noc_input_port #(
    .PORT(PORT_W),
    .DEPTH(VC_DEPTH)
  ) u_input_west (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .tile_id(tile_id),
    .rx_valid(mesh_w_rx_valid),
    .rx_vc(mesh_w_rx_vc),
    .rx_type(mesh_w_rx_type),
    .rx_data(mesh_w_rx_data),
    .rx_credit(mesh_w_rx_credit),
    .pop(pop[PORT_W]),
    .head_request(head_request[turn_base(PORT_W) +: $countones(turn_mask(PORT_W))]),
    .body_request(body_request[turn_base(PORT_W) +: $countones(turn_mask(PORT_W))]),
    .front_type(front_type[PORT_W]),
    .front_data(front_data[PORT_W])
  );

  noc_input_port #(
    .PORT(PORT_L),
    .DEPTH(LOCAL_DEPTH)
  ) u_input_local (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .tile_id(tile_id),
    .rx_valid(lin_valid),
    .rx_vc(lin_vc),
    .rx_type(lin_type),
    .rx_data(lin_data),
    .rx_credit(lin_credit),
    .pop(pop[PORT_L]),
    .head_request(head_request[turn_base(PORT_L) +: $countones(turn_mask(PORT_L))]),
    .body_request(body_request[turn_base(PORT_L) +: $countones(turn_mask(PORT_L))]),
    .front_type(front_type[PORT_L]),
    .front_data(front_data[PORT_L])
  );

  // Allocate from registered state in one cycle
  noc_allocator #(
    .VC_DEPTH(VC_DEPTH)
  ) u_allocator (
    .clk(clk),
    .rst(rst),
    .head_request(head_request),
    .body_request(body_request),
    .front_type(front_type),
    .credit_return(credit_return),
    .local_credit_clear(lout_credit_clear),
    .errq_valid(errq_valid),
    .vc_select(vc_select),
    .grant(grant),
    .errq_grant(errq_grant),
    .pop(pop)
  );

  assign errq_pop = errq_grant;

  // Cross the legal turns only
  noc_crossbar u_crossbar (
    .vc_select(vc_select),
    .front_type(front_type),
    .front_data(front_data),
    .grant(grant),
    .errq_grant(errq_grant),
    .errq_data(errq_data),
    .flit_valid(flit_valid),
    .flit_vc(flit_vc),
    .flit_type(flit_type),
    .flit_data(flit_data)
  );

  // Drive the pins from the output registers
  noc_output_port u_output_north (
    .clk(clk),
    .rst(rst),
    .credit_clear(1'b0),
    .flit_valid(flit_valid[PORT_N]),
    .flit_vc(flit_vc[PORT_N]),
    .flit_type(flit_type[PORT_N]),
    .flit_data(flit_data[PORT_N]),
    .tx_credit(mesh_n_tx_credit),
    .tx_valid(mesh_n_tx_valid),
    .tx_vc(mesh_n_tx_vc),
    .tx_type(mesh_n_tx_type),
    .tx_data(mesh_n_tx_data),
    .credit_return(credit_return[PORT_N])
  );

  noc_output_port u_output_east (
    .clk(clk),
    .rst(rst),
    .credit_clear(1'b0),
    .flit_valid(flit_valid[PORT_E]),
    .flit_vc(flit_vc[PORT_E]),
    .flit_type(flit_type[PORT_E]),
    .flit_data(flit_data[PORT_E]),
    .tx_credit(mesh_e_tx_credit),
    .tx_valid(mesh_e_tx_valid),
    .tx_vc(mesh_e_tx_vc),
    .tx_type(mesh_e_tx_type),
    .tx_data(mesh_e_tx_data),
    .credit_return(credit_return[PORT_E])
  );

  noc_output_port u_output_south (
    .clk(clk),
    .rst(rst),
    .credit_clear(1'b0),
    .flit_valid(flit_valid[PORT_S]),
    .flit_vc(flit_vc[PORT_S]),
    .flit_type(flit_type[PORT_S]),
    .flit_data(flit_data[PORT_S]),
    .tx_credit(mesh_s_tx_credit),
    .tx_valid(mesh_s_tx_valid),
    .tx_vc(mesh_s_tx_vc),
    .tx_type(mesh_s_tx_type),
    .tx_data(mesh_s_tx_data),
    .credit_return(credit_return[PORT_S])
  );

  noc_output_port u_output_west (
    .clk(clk),
    .rst(rst),
    .credit_clear(1'b0),
    .flit_valid(flit_valid[PORT_W]),
    .flit_vc(flit_vc[PORT_W]),
    .flit_type(flit_type[PORT_W]),
    .flit_data(flit_data[PORT_W]),
    .tx_credit(mesh_w_tx_credit),
    .tx_valid(mesh_w_tx_valid),
    .tx_vc(mesh_w_tx_vc),
    .tx_type(mesh_w_tx_type),
    .tx_data(mesh_w_tx_data),
    .credit_return(credit_return[PORT_W])
  );

  noc_output_port u_output_local (
    .clk(clk),
    .rst(rst),
    .credit_clear(lout_credit_clear),
    .flit_valid(flit_valid[PORT_L]),
    .flit_vc(flit_vc[PORT_L]),
    .flit_type(flit_type[PORT_L]),
    .flit_data(flit_data[PORT_L]),
    .tx_credit(lout_credit),
    .tx_valid(lout_valid),
    .tx_vc(lout_vc),
    .tx_type(lout_type),
    .tx_data(lout_data),
    .credit_return(credit_return[PORT_L])
  );

endmodule
