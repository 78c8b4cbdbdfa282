// Flit output to the chiplet

module noc_chiplet_tx
  import noc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              boundary_rst,
  input  logic              link_up,
  input  logic              fifo_ready,
  input  logic              fifo_vc,
  input  logic [1:0]        fifo_type,
  input  logic [FLIT_W-1:0] fifo_data,
  output logic              fifo_read,
  output logic              closing,
  output logic              tx_valid,
  output logic              tx_vc,
  output logic [1:0]        tx_type,
  output logic [FLIT_W-1:0] tx_data
);

  logic [VC_COUNT-1:0] packet_open;
  logic close_mode;
  logic close_valid;
  logic close_vc;

  // Close packets cut by a boundary reset before reading the FIFO again
  // The open flags belong to the chiplet domain alone, so a fabric reset leaves them set.
  assign close_mode = boundary_rst || !link_up;
  assign close_valid = close_mode && |packet_open;
  assign close_vc = !packet_open[VC_REQUEST];
  assign fifo_read = !close_mode && fifo_ready;
  assign closing = |packet_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= '0;
    end else if (close_valid) begin
      packet_open[close_vc] <= 1'b0;
    end else if (fifo_read) begin
      if (fifo_type == TYPE_HEAD) begin
        packet_open[fifo_vc] <= 1'b1;
      end else if (fifo_type == TYPE_TAIL) begin
        packet_open[fifo_vc] <= 1'b0;
      end
    end
  end

  // Register the flit toward the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_vc <= 1'b0;
      tx_type <= TYPE_BODY;
    end else begin
      tx_valid <= close_valid || fifo_read;
      if (close_valid) begin
        tx_vc <= close_vc;
        tx_type <= TYPE_TAIL;
      end else if (fifo_read) begin
        tx_vc <= fifo_vc;
        tx_type <= fifo_type;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      tx_data <= '1;
    end else if (fifo_read) begin
      tx_data <= fifo_data;
    end
  end

endmodule
