// Router output port

module noc_output_port
  import noc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                credit_clear,
  input  logic                flit_valid,
  input  logic                flit_vc,
  input  logic [1:0]          flit_type,
  input  logic [FLIT_W-1:0]   flit_data,
  input  logic [VC_COUNT-1:0] tx_credit,
  output logic                tx_valid,
  output logic                tx_vc,
  output logic [1:0]          tx_type,
  output logic [FLIT_W-1:0]   tx_data,
  output logic [VC_COUNT-1:0] credit_return
);

  // Register the flit that leaves the crossbar
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= flit_valid;
    end
  end

  // Load the payload every cycle, it is all zero when no flit was granted
  always_ff @(posedge clk) begin
    tx_vc <= flit_vc;
    tx_type <= flit_type;
    tx_data <= flit_data;
  end

  // Register the credit pulses beside their pins
  always_ff @(posedge clk) begin
    if (rst || credit_clear) begin
      credit_return <= '0;
    end else begin
      credit_return <= tx_credit;
    end
  end

endmodule
