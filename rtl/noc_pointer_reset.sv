// Pointer reset of one boundary side

module noc_pointer_reset (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] far_rst,
  output logic       hold,
  output logic       clear,
  output logic       far_released
);

  logic [1:0] far_rst_here;
  logic far_down;
  logic waiting;
  logic cleared;
  logic far_seen;

  // Bring the far side's two reset sources across, each from its own flop
  for (genvar i = 0; i < 2; i++) begin : g_far
    noc_sync #(
      .WIDTH(1)
    ) u_sync (
      .clk(clk),
      .rst(1'b0),
      .data_in(far_rst[i]),
      .data_out(far_rst_here[i])
    );
  end

  assign far_down = |far_rst_here;

  // Hold the pointers from this side's reset until the far side is seen in reset
  // A pointer cleared while the far side runs reaches it as a jump of several Gray bits.
  // The hold can outlast this side's reset by a cycle, so it is kept in a flag, and a
  // second flag stops a clear already made in this reset from waiting again.
  assign hold = rst || waiting;
  assign clear = hold && far_down;

  always_ff @(posedge clk) begin
    if (clear) begin
      waiting <= 1'b0;
      cleared <= rst;
    end else if (rst) begin
      waiting <= !cleared;
    end else begin
      cleared <= 1'b0;
    end
  end

  // Note each far reset seen since this side's reset began
  // The flag survives this side's reset, so that the link control learns when the far side
  // has left the same reset and not an earlier one.
  always_ff @(posedge clk) begin
    if (clear) begin
      far_seen <= 1'b1;
    end else if (rst && !cleared) begin
      far_seen <= 1'b0;
    end
  end

  assign far_released = far_seen && !far_down;

endmodule
