// Router input port

module noc_input_port
  import noc_pkg::*;
#(
  parameter int PORT = PORT_N,
  parameter int DEPTH = 6,
  localparam int ROUTES = $countones(turn_mask(PORT))
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,
  input  logic [2:0]                            tile_id,
  input  logic                                  rx_valid,
  input  logic                                  rx_vc,
  input  logic [1:0]                            rx_type,
  input  logic [FLIT_W-1:0]                     rx_data,
  output logic [VC_COUNT-1:0]                   rx_credit,
  input  logic [VC_COUNT-1:0]                   pop,
  output logic [ROUTES-1:0][VC_COUNT-1:0]       head_request,
  output logic [ROUTES-1:0][VC_COUNT-1:0]       body_request,
  output logic [VC_COUNT-1:0][1:0]              front_type,
  output logic [VC_COUNT-1:0][FLIT_W-1:0]       front_data
);

  logic [ROUTES-1:0] route;

  // Route each flit as it is written, heads only use it
  noc_route_compute #(
    .PORT(PORT)
  ) u_route (
    .tile_id(tile_id),
    .destination(rx_data[HEAD_DEST_LSB +: 3]),
    .route(route)
  );

  // Write the flit straight from the port into its VC buffer
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    logic [ROUTES-1:0] vc_head_request;
    logic [ROUTES-1:0] vc_body_request;

    noc_vc_buffer #(
      .DEPTH(DEPTH),
      .ROUTES(ROUTES)
    ) u_buffer (
      .clk(clk),
      .rst(rst),
      .test_enable(test_enable),
      .write(rx_valid & (rx_vc == v[0])),
      .write_type(rx_type),
      .write_data(rx_data),
      .write_route(route),
      .pop(pop[v]),
      .head_request(vc_head_request),
      .body_request(vc_body_request),
      .front_type(front_type[v]),
      .front_data(front_data[v])
    );

    for (genvar j = 0; j < ROUTES; j++) begin : g_route
      assign head_request[j][v] = vc_head_request[j];
      assign body_request[j][v] = vc_body_request[j];
    end
  end

  // Return one credit per freed slot from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_credit <= '0;
    end else begin
      rx_credit <= pop;
    end
  end

endmodule
