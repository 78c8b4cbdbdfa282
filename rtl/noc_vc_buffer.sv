// Virtual channel buffer

module noc_vc_buffer
  import noc_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int ROUTES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              write,
  input  logic [1:0]        write_type,
  input  logic [FLIT_W-1:0] write_data,
  input  logic [ROUTES-1:0] write_route,
  input  logic              pop,
  output logic [ROUTES-1:0] head_request,
  output logic [ROUTES-1:0] body_request,
  output logic [1:0]        front_type,
  output logic [FLIT_W-1:0] front_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] next_pointer;
  logic [COUNT_W-1:0] occupancy;
  logic [COUNT_W-1:0] hold_occupancy;
  logic [COUNT_W-1:0] pop_occupancy;
  logic [1:0] type_term [DEPTH];
  logic [FLIT_W-1:0] data_term [DEPTH];
  logic [DEPTH-1:0] next_head_term;
  logic [ROUTES-1:0] next_route_term [DEPTH];
  logic next_head;
  logic [ROUTES-1:0] next_route;
  logic [ROUTES-1:0] packet_route;
  logic empty;
  logic last;
  logic hold_port;
  logic pop_port;
  logic [ROUTES-1:0] hold_head;
  logic [ROUTES-1:0] hold_body;
  logic [ROUTES-1:0] hold_route;
  logic [ROUTES-1:0] pop_head;
  logic [ROUTES-1:0] pop_body;
  logic [ROUTES-1:0] pop_route;

  // Store each flit behind its own clock gate
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [1:0] entry_type;
    logic [FLIT_W-1:0] entry_data;
    logic [ROUTES-1:0] entry_route;

    noc_clock_gate u_gate (
      .clk(clk),
      .enable(write & write_pointer[k]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_type <= write_type;
      entry_data <= write_data;
      entry_route <= write_route;
    end

    assign type_term[k] = {2{read_pointer[k]}} & entry_type;
    assign data_term[k] = {FLIT_W{read_pointer[k]}} & entry_data;
    assign next_head_term[k] = next_pointer[k] & entry_type[0];
    assign next_route_term[k] = {ROUTES{next_pointer[k]}} & entry_route;
  end

  // Read the front entry and the one behind it
  assign next_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

  always_comb begin
    front_type = '0;
    front_data = '0;
    next_route = '0;
    for (int k = 0; k < DEPTH; k++) begin
      front_type |= type_term[k];
      front_data |= data_term[k];
      next_route |= next_route_term[k];
    end
    next_head = |next_head_term;
  end

  // Count both outcomes of the pop ahead of it
  assign hold_occupancy = write ? occupancy + 1'b1 : occupancy;
  assign pop_occupancy = write ? occupancy : occupancy - 1'b1;

  // Advance the pointers and the occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupancy <= '0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      occupancy <= pop ? pop_occupancy : hold_occupancy;
    end
  end

  // Select where the next front comes from for both outcomes of the pop
  assign empty = occupancy == '0;
  assign last = occupancy == COUNT_W'(1);
  assign hold_port = write & empty;
  assign pop_port = write & last;

  // Prepare both outcomes so that the late pop and route each pass one gate
  assign hold_head = {ROUTES{hold_port & write_type[0]}} & write_route | {ROUTES{~empty}} & head_request;
  assign hold_body = {ROUTES{hold_port & ~write_type[0]}} & packet_route | {ROUTES{~empty}} & body_request;
  assign hold_route = hold_port & write_type[0] ? write_route : packet_route;
  assign pop_head = {ROUTES{pop_port & write_type[0]}} & write_route | {ROUTES{~last & next_head}} & next_route;
  assign pop_body = {ROUTES{pop_port & ~write_type[0]}} & packet_route | {ROUTES{~last & ~next_head}} & packet_route;
  assign pop_route = pop_port & write_type[0] ? write_route : (~last & next_head ? next_route : packet_route);

  // Keep the front requests in registers for the allocator
  always_ff @(posedge clk) begin
    if (rst) begin
      head_request <= '0;
      body_request <= '0;
      packet_route <= '0;
    end else begin
      head_request <= pop ? pop_head : hold_head;
      body_request <= pop ? pop_body : hold_body;
      packet_route <= pop ? pop_route : hold_route;
    end
  end

  // Check the credit protocol
  assert property (@(posedge clk) disable iff (rst) write |-> occupancy != COUNT_W'(DEPTH));
  assert property (@(posedge clk) disable iff (rst) pop |-> !empty);
  assert property (@(posedge clk) disable iff (rst) $onehot0(head_request | body_request));

endmodule
