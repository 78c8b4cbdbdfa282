// Configuration relay of one south tile

module noc_config_relay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_wr_en,
  input  logic [6:0]  in_wr_addr,
  input  logic [31:0] in_wr_data,
  input  logic        in_epoch,
  output logic        out_wr_en,
  output logic [6:0]  out_wr_addr,
  output logic [31:0] out_wr_data,
  output logic        out_epoch
);

  logic word_clk;
  logic relay_rst;

  // Retime the reset beside the relay
  // The control block's synchronized reset crosses up to 300 um of the die to reach a relay,
  // too far to fan out in the same cycle. The relay leaves reset one cycle after the control
  // block, and no write can reach it sooner than two cycles after that.
  always_ff @(posedge clk) begin
    relay_rst <= rst;
  end

  // Delay the strobe and the epoch pulse
  always_ff @(posedge clk) begin
    if (relay_rst) begin
      out_wr_en <= 1'b0;
      out_epoch <= 1'b0;
    end else begin
      out_wr_en <= in_wr_en;
      out_epoch <= in_epoch;
    end
  end

  // Load the word only on a write to this tile
  // Reset is in the gate's enable, so the word is cleared while the fabric is in reset.
  noc_clock_gate u_word_gate (
    .clk(clk),
    .enable(relay_rst || in_wr_en),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_wr_addr <= relay_rst ? '0 : in_wr_addr;
    out_wr_data <= relay_rst ? '0 : in_wr_data;
  end

endmodule
