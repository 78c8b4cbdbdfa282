// XY route computation

module noc_route_compute
  import noc_pkg::*;
#(
  parameter int PORT = PORT_N,
  localparam int ROUTES = $countones(turn_mask(PORT))
) (
  input  logic [2:0]        tile_id,
  input  logic [2:0]        destination,
  output logic [ROUTES-1:0] route
);

  localparam logic [PORT_COUNT-1:0] TURNS = turn_mask(PORT);

  logic x_greater;
  logic x_less;
  logic y_greater;
  logic y_less;
  logic east;
  logic west;
  logic x_done;
  logic north;
  logic south;
  logic local_port;

  // Compare the destination with this tile
  assign x_greater = destination[1:0] > tile_id[1:0];
  assign x_less = destination[1:0] < tile_id[1:0];
  assign y_greater = destination[2] & ~tile_id[2];
  assign y_less = ~destination[2] & tile_id[2];

  // Resolve x first, then y, over the legal turns only
  assign east = TURNS[PORT_E] & x_greater;
  assign west = TURNS[PORT_W] & x_less;
  assign x_done = ~east & ~west;
  assign north = TURNS[PORT_N] & x_done & y_greater;

  // Send a local head that names this tile south, since the local input has no local turn
  assign south = TURNS[PORT_S] & x_done & (TURNS[PORT_L] ? y_less : ~y_greater);

  // Decode local from the comparisons, not from north and south, to keep the cone flat
  assign local_port = TURNS[PORT_L] & x_done & ~(TURNS[PORT_N] & y_greater) & ~(TURNS[PORT_S] & y_less);

  // Keep the legal turns in port order
  always_comb begin
    int rank;
    rank = 0;
    route = '0;
    for (int o = 0; o < PORT_COUNT; o++) begin
      if (TURNS[o]) begin
        case (o)
          PORT_N: route[rank] = north;
          PORT_E: route[rank] = east;
          PORT_S: route[rank] = south;
          PORT_W: route[rank] = west;
          default: route[rank] = local_port;
        endcase
        rank++;
      end
    end
  end

endmodule
