// Local output into the egress FIFO

module noc_egress_control
  import noc_pkg::*;
#(
  parameter int FIFO_DEPTH = 8,
  parameter int ROUTER_CREDITS = 4,
  parameter int SINK_BUDGET = 2,
  parameter int SINK_DEPTH = 4,
  parameter int CHIPLET_W = 6,
  localparam int FIFO_COUNT_W = $clog2(FIFO_DEPTH) + 1,
  localparam int HELD_W = $clog2(ROUTER_CREDITS + 1),
  localparam int LENGTH_W = 3,
  localparam int EXPECT_W = LENGTH_W + 1,
  localparam int SINK_COUNT_W = $clog2(SINK_DEPTH + 1)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               boundary_rst,
  input  logic                               link_up,
  input  logic                               link_clear,
  input  logic                               lout_valid,
  input  logic                               lout_vc,
  input  logic [1:0]                         lout_type,
  input  logic [LENGTH_W-1:0]                lout_length,
  input  logic [GEN_W-1:0]                   lout_generation,
  output logic [VC_COUNT-1:0]                lout_credit,
  output logic                               lout_credit_clear,
  input  logic [FIFO_COUNT_W-1:0]            fifo_used,
  output logic                               fifo_write,
  input  logic [VC_COUNT-1:0][CHIPLET_W-1:0] chiplet_credits,
  input  logic [SINK_COUNT_W-1:0]            sink_count,
  output logic                               sink_push,
  output logic [GEN_W-1:0]                   generation
);

  logic head;
  logic tail;
  logic fresh;
  logic forward;
  logic generation_armed;
  logic credit_clear;
  logic [VC_COUNT-1:0] packet_open;
  logic [VC_COUNT-1:0] packet_pass;
  logic [VC_COUNT-1:0][HELD_W-1:0] held;
  logic [VC_COUNT-1:0][HELD_W-1:0] held_after;
  logic [HELD_W:0] held_total;
  logic [VC_COUNT-1:0][EXPECT_W-1:0] remaining;
  logic [VC_COUNT-1:0][EXPECT_W-1:0] remaining_next;
  logic [VC_COUNT-1:0][EXPECT_W-1:0] expected;
  logic [VC_COUNT-1:0][CHIPLET_W-1:0] chiplet_seen;
  logic [VC_COUNT-1:0][CHIPLET_W-1:0] chiplet_used;
  logic [VC_COUNT-1:0] arrive;
  logic [VC_COUNT-1:0] refund;
  logic [VC_COUNT-1:0] refund_late;
  logic [VC_COUNT-1:0] up_ready;
  logic [VC_COUNT-1:0] sink_ready;
  logic request_room;
  logic [VC_COUNT-1:0] issue;
  logic [FIFO_COUNT_W:0] promised;
  logic priority_response;

  assign head = lout_type[0];
  assign tail = lout_type[1];

  // Count a generation at the start of every boundary reset
  always_ff @(posedge clk) begin
    if (rst) begin
      generation <= '0;
      generation_armed <= 1'b0;
    end else if (boundary_rst) begin
      generation_armed <= 1'b0;
      if (generation_armed) begin
        generation <= generation + 1'b1;
      end
    end else begin
      generation_armed <= 1'b1;
    end
  end

  // Pass fresh packets while the link is up, drop the rest to their tails
  assign fresh = !(lout_vc == VC_RESPONSE && lout_generation != generation);
  assign forward = head ? link_up && fresh : link_up && packet_open[lout_vc] && packet_pass[lout_vc];
  assign fifo_write = lout_valid && forward;

  // Answer request heads that arrive while the link is down
  assign sink_push = lout_valid && !link_up && head && lout_vc == VC_REQUEST;

  // Follow each VC's packet at the local output, which only a fabric reset forgets
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= '0;
      packet_pass <= '0;
    end else begin
      if (boundary_rst) begin
        packet_pass <= '0;
      end
      if (lout_valid) begin
        if (head && !tail) begin
          packet_open[lout_vc] <= 1'b1;
          packet_pass[lout_vc] <= forward;
        end else if (!head && tail) begin
          packet_open[lout_vc] <= 1'b0;
        end
      end
    end
  end

  // Count the data flits still to come in each VC's open packet
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_expect
    always_comb begin
      remaining_next[v] = remaining[v];
      if (arrive[v]) begin
        if (head && !tail) begin
          remaining_next[v] = EXPECT_W'(lout_length) + 1'b1;
        end else if (tail) begin
          remaining_next[v] = '0;
        end else if (remaining[v] != '0) begin
          remaining_next[v] = remaining[v] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        remaining[v] <= '0;
      end else begin
        remaining[v] <= remaining_next[v];
      end
    end

    assign expected[v] = remaining_next[v] + 1'b1;
  end

  // Issue router credits
  // A credit needs a FIFO entry, and a credit that an idle VC holds keeps its entry from
  // the other VC. So while the link is up a VC holds no more credits than the flits known
  // to be coming: the rest of its open packet and one next head. The pulses leave without
  // a register, because a register stage made the loop longer than eight entries cover.
  assign promised = (FIFO_COUNT_W + 1)'(fifo_used) + (FIFO_COUNT_W + 1)'(held_total);

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_ready
    assign arrive[v] = lout_valid && lout_vc == v[0];
    assign refund[v] = arrive[v] && link_up && !forward;
    assign held_after[v] = held[v] - HELD_W'(arrive[v] && held[v] != '0);
    assign up_ready[v] = held_after[v] < HELD_W'(ROUTER_CREDITS) && EXPECT_W'(held_after[v]) < expected[v]
        && chiplet_seen[v] != chiplet_used[v];
  end

  // Pace the discard while the link is down
  // Request credits also wait for room in the link-down error queue, which must take every
  // request head that arrives.
  assign sink_ready[VC_REQUEST] = (SINK_COUNT_W + 1)'(held[VC_REQUEST]) + (SINK_COUNT_W + 1)'(sink_count)
      < (SINK_COUNT_W + 1)'(SINK_BUDGET);
  assign sink_ready[VC_RESPONSE] = held[VC_RESPONSE] < HELD_W'(ROUTER_CREDITS);

  // Keep the same budget while up as long as the queue holds a head
  // The queue drains only into a free response slot, so heads can outlast the link-down
  // period, and a request credit given while up can bring one more head after the next fall.
  assign request_room = sink_count == '0 || sink_ready[VC_REQUEST];

  // Take one VC a cycle while up, alternating when both are ready
  always_comb begin
    issue = '0;
    if (!credit_clear) begin
      if (link_up) begin
        if (promised < (FIFO_COUNT_W + 1)'(FIFO_DEPTH)) begin
          if (up_ready[VC_RESPONSE] && (priority_response || !(up_ready[VC_REQUEST] && request_room))) begin
            issue[VC_RESPONSE] = 1'b1;
          end else if (up_ready[VC_REQUEST] && request_room) begin
            issue[VC_REQUEST] = 1'b1;
          end
        end
      end else begin
        issue = sink_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_response <= 1'b0;
    end else if (|issue) begin
      priority_response <= issue[VC_REQUEST];
    end
  end

  assign lout_credit = issue;

  // Clear the router's credits as a boundary reset starts and before the link comes up
  // The sink needs credits during the boundary reset, so the clear lasts only its first
  // cycle. The two cycles before the link comes up remove every credit given while down.
  assign credit_clear = rst || (boundary_rst && generation_armed) || link_clear;
  assign lout_credit_clear = credit_clear;

  // Mirror the router's credit counters
  // Flits granted just before a clear arrive with no credit left in the mirror, so the
  // count stops at zero.
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_count
    always_ff @(posedge clk) begin
      if (credit_clear) begin
        held[v] <= '0;
      end else begin
        held[v] <= held_after[v] + HELD_W'(issue[v]);
      end
    end

    // Register the chiplet's credits, which only delays them
    always_ff @(posedge clk) begin
      if (rst || boundary_rst) begin
        chiplet_seen[v] <= '0;
      end else begin
        chiplet_seen[v] <= chiplet_credits[v];
      end
    end

    // Return the chiplet credit of a dropped flit one cycle late, which only delays it
    always_ff @(posedge clk) begin
      if (rst || boundary_rst || link_clear) begin
        refund_late[v] <= 1'b0;
        chiplet_used[v] <= '0;
      end else begin
        refund_late[v] <= refund[v];
        chiplet_used[v] <= chiplet_used[v] + CHIPLET_W'(issue[v] && link_up) - CHIPLET_W'(refund_late[v]);
      end
    end

    // Check the credit bounds
    assert property (@(posedge clk) disable iff (credit_clear) link_up && arrive[v] |-> held[v] != '0);
  end

  // Keep the sum of both mirrors in a register of its own
  // It is counted from the issues and arrivals alone, because a sum of the two next
  // mirror values was the longest path of the port.
  always_ff @(posedge clk) begin
    if (credit_clear) begin
      held_total <= '0;
    end else begin
      held_total <= held_total - (HELD_W + 1)'(lout_valid && held[lout_vc] != '0) + (HELD_W + 1)'(issue[0])
          + (HELD_W + 1)'(issue[1]);
    end
  end

  assert property (@(posedge clk) disable iff (rst) fifo_write |-> fifo_used < FIFO_COUNT_W'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (rst) sink_push |-> sink_count < SINK_COUNT_W'(SINK_DEPTH));

endmodule
