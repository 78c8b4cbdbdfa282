// Local input slot accounting

module noc_slot_ledger
  import noc_pkg::*;
#(
  parameter int DEPTH = 12,
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int SUM_W = COUNT_W + 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                boundary_rst,
  input  logic                link_up,
  input  logic                lin_valid,
  input  logic                lin_vc,
  input  logic [VC_COUNT-1:0] lin_credit,
  input  logic [COUNT_W-1:0]  held_count,
  input  logic [VC_COUNT-1:0] staged,
  input  logic                sink_busy,
  input  logic [VC_COUNT-1:0] taken,
  output logic [VC_COUNT-1:0] grant,
  output logic [VC_COUNT-1:0] slot_free,
  output logic [VC_COUNT-1:0] credited
);

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    logic [COUNT_W-1:0] buffered;
    logic [COUNT_W-1:0] pending;
    logic written;
    logic [SUM_W-1:0] base;
    logic [SUM_W-1:0] used;
    logic below_depth_less_one;
    logic below_depth;
    logic below_depth_plus_one;
    logic release_ok;

    assign written = lin_valid && lin_vc == v[0];

    // Sum the slots in the buffer, held by error responses, staged in the monitor and promised
    if (v == VC_REQUEST) begin : g_request
      assign base = SUM_W'(buffered) + SUM_W'(held_count) + SUM_W'(pending) + SUM_W'(staged[v]);
    end else begin : g_response
      assign base = SUM_W'(buffered) + SUM_W'(pending) + SUM_W'(staged[v]);
    end

    // Compare against shifted limits so that the flit on its way in and the slot being
    // released only select, and stay off the adders
    assign below_depth_less_one = base < SUM_W'(DEPTH - 1);
    assign below_depth = base < SUM_W'(DEPTH);
    assign below_depth_plus_one = base < SUM_W'(DEPTH + 1);
    assign used = base + SUM_W'(written);
    assign slot_free[v] = written ? below_depth_less_one : below_depth;
    assign credited[v] = pending != '0;

    always_comb begin
      case ({written, lin_credit[v]})
        2'b10: release_ok = below_depth_less_one;
        2'b01: release_ok = below_depth_plus_one;
        default: release_ok = below_depth;
      endcase
    end

    // Promise a slot as soon as the router frees one
    // Response credits wait while link-down errors queue for the same buffer.
    if (v == VC_REQUEST) begin : g_request_grant
      assign grant[v] = link_up && release_ok;
    end else begin : g_response_grant
      assign grant[v] = link_up && !sink_busy && release_ok;
    end

    // Track the buffer, which only a fabric reset empties
    always_ff @(posedge clk) begin
      if (rst) begin
        buffered <= '0;
      end else begin
        buffered <= buffered + COUNT_W'(written) - COUNT_W'(lin_credit[v]);
      end
    end

    // Track promised slots until the monitor takes their flits
    always_ff @(posedge clk) begin
      if (rst || boundary_rst) begin
        pending <= '0;
      end else begin
        pending <= pending + COUNT_W'(grant[v]) - COUNT_W'(taken[v]);
      end
    end

    // Check the slot bounds
    assert property (@(posedge clk) disable iff (rst) used <= SUM_W'(DEPTH));
    assert property (@(posedge clk) disable iff (rst) written |-> buffered < COUNT_W'(DEPTH));
    assert property (@(posedge clk) disable iff (rst) lin_credit[v] |-> buffered != '0);
    assert property (@(posedge clk) disable iff (rst || boundary_rst) taken[v] |-> pending != '0);
  end

endmodule
