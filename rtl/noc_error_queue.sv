// Error response queue

module noc_error_queue #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 58,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               valid,
  output logic [WIDTH-1:0]   front,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [WIDTH-1:0] read_term [DEPTH];

  // Store each entry behind its own clock gate
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    noc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer[k]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign read_term[k] = {WIDTH{read_pointer[k]}} & entry_data;
  end

  // Read the oldest entry
  always_comb begin
    front = '0;
    for (int k = 0; k < DEPTH; k++) begin
      front |= read_term[k];
    end
  end

  // Advance the one-hot pointers and the count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      valid <= count + COUNT_W'(push) - COUNT_W'(pop) != '0;
    end
  end

  // Check the queue bounds
  assert property (@(posedge clk) disable iff (rst) push |-> count < COUNT_W'(DEPTH));
  assert property (@(posedge clk) disable iff (rst) pop |-> valid);
  assert property (@(posedge clk) disable iff (rst) valid == (count != '0));

endmodule
