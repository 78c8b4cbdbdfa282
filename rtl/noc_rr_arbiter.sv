// Round-robin arbiter

module noc_rr_arbiter #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] first_choice;

  // Grant the first request at or after the favoured position
  always_comb begin
    logic reached;
    logic [WIDTH-1:0] skipped;
    for (int k = 0; k < WIDTH; k++) begin
      reached = 1'b0;
      for (int p = 0; p < WIDTH; p++) begin
        skipped = '0;
        for (int d = 0; d < (k - p + WIDTH) % WIDTH; d++) begin
          skipped[(p + d) % WIDTH] = 1'b1;
        end
        reached |= first_choice[p] & ~|(request & skipped);
      end
      grant[k] = request[k] & reached;
    end
  end

  // Favour the position after the last winner
  always_ff @(posedge clk) begin
    if (rst) begin
      first_choice <= WIDTH'(1);
    end else if (advance) begin
      first_choice <= {grant[WIDTH-2:0], grant[WIDTH-1]};
    end
  end

  // Check one winner and one favoured position
  assert property (@(posedge clk) disable iff (rst) $onehot0(grant));
  assert property (@(posedge clk) disable iff (rst) $onehot(first_choice));

endmodule
