// Counter crossing in Gray code

module noc_gray_count #(
  parameter int WIDTH = 4
) (
  input  logic             source_clk,
  input  logic             source_hold,
  input  logic             source_clear,
  input  logic             increment,
  output logic [WIDTH-1:0] source_count,
  input  logic             target_clk,
  input  logic             target_rst,
  output logic [WIDTH-1:0] target_count
);

  logic [WIDTH-1:0] next_count;
  logic [WIDTH-1:0] source_gray;
  logic [WIDTH-1:0] target_gray;

  assign next_count = source_count + WIDTH'(increment);

  // Count in binary and register the Gray code of the same value
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      source_count <= '0;
      source_gray <= '0;
    end else if (!source_hold) begin
      source_count <= next_count;
      source_gray <= next_count ^ (next_count >> 1);
    end
  end

  noc_sync #(
    .WIDTH(WIDTH)
  ) u_sync (
    .clk(target_clk),
    .rst(target_rst),
    .data_in(source_gray),
    .data_out(target_gray)
  );

  // Convert back to binary
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign target_count[i] = ^target_gray[WIDTH-1:i];
  end

endmodule
