// Boundary FIFO between two clocks

module noc_async_fifo #(
  parameter int WIDTH = 67,
  parameter int DEPTH = 8,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = INDEX_W + 1
) (
  input  logic               write_clk,
  input  logic               write_rst,
  input  logic               write_hold,
  input  logic               write_clear,
  input  logic               test_enable,
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,
  output logic [COUNT_W-1:0] write_used,
  input  logic               read_clk,
  input  logic               read_rst,
  input  logic               read_hold,
  input  logic               read_clear,
  input  logic               read,
  output logic               read_ready,
  output logic [WIDTH-1:0]   read_data
);

  logic [COUNT_W-1:0] write_count;
  logic [COUNT_W-1:0] write_count_at_read;
  logic [COUNT_W-1:0] read_count;
  logic [COUNT_W-1:0] read_count_at_write;
  logic [WIDTH-1:0] read_term [DEPTH];

  // Cross the pointers as Gray counters
  noc_gray_count #(
    .WIDTH(COUNT_W)
  ) u_write_pointer (
    .source_clk(write_clk),
    .source_hold(write_hold),
    .source_clear(write_clear),
    .increment(write),
    .source_count(write_count),
    .target_clk(read_clk),
    .target_rst(read_rst),
    .target_count(write_count_at_read)
  );

  noc_gray_count #(
    .WIDTH(COUNT_W)
  ) u_read_pointer (
    .source_clk(read_clk),
    .source_hold(read_hold),
    .source_clear(read_clear),
    .increment(read),
    .source_count(read_count),
    .target_clk(write_clk),
    .target_rst(write_rst),
    .target_count(read_count_at_write)
  );

  assign write_used = write_count - read_count_at_write;
  assign read_ready = write_count_at_read != read_count;

  // Store each entry behind its own clock gate on the write clock
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    noc_clock_gate u_gate (
      .clk(write_clk),
      .enable(write && write_count[INDEX_W-1:0] == INDEX_W'(k)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign read_term[k] = {WIDTH{read_count[INDEX_W-1:0] == INDEX_W'(k)}} & entry_data;
  end

  // Read the entry at the read pointer
  always_comb begin
    read_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_data |= read_term[k];
    end
  end

  // Check that reads find a flit
  assert property (@(posedge read_clk) disable iff (read_rst) read |-> read_ready);

endmodule
