// Die-to-die PHY model

module d2d_phy (
  input  logic        clk,

  input  logic        bump_rx_valid,
  input  logic        bump_rx_vc,
  input  logic [1:0]  bump_rx_type,
  input  logic [63:0] bump_rx_data,
  output logic [1:0]  bump_rx_credit,
  output logic        bump_tx_valid,
  output logic        bump_tx_vc,
  output logic [1:0]  bump_tx_type,
  output logic [63:0] bump_tx_data,
  input  logic [1:0]  bump_tx_credit,
  output logic        bump_link_up,

  output logic        lcl_rx_valid,
  output logic        lcl_rx_vc,
  output logic [1:0]  lcl_rx_type,
  output logic [63:0] lcl_rx_data,
  input  logic [1:0]  lcl_rx_credit,
  input  logic        lcl_tx_valid,
  input  logic        lcl_tx_vc,
  input  logic [1:0]  lcl_tx_type,
  input  logic [63:0] lcl_tx_data,
  output logic [1:0]  lcl_tx_credit,
  input  logic        lcl_link_up
);

  // Retime toward the tile
  always_ff @(posedge clk) begin
    lcl_rx_valid <= bump_rx_valid;
    lcl_rx_vc <= bump_rx_vc;
    lcl_rx_type <= bump_rx_type;
    lcl_rx_data <= bump_rx_data;
    lcl_tx_credit <= bump_tx_credit;
  end

  // Retime toward the chiplet
  always_ff @(posedge clk) begin
    bump_rx_credit <= lcl_rx_credit;
    bump_tx_valid <= lcl_tx_valid;
    bump_tx_vc <= lcl_tx_vc;
    bump_tx_type <= lcl_tx_type;
    bump_tx_data <= lcl_tx_data;
    bump_link_up <= lcl_link_up;
  end

endmodule
