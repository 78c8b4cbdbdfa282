// Request rate token bucket

module noc_token_bucket (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        commit,
  input  logic [15:0] commit_refill,
  input  logic [15:0] commit_depth,
  input  logic [15:0] commit_count,
  input  logic        commit_enable,
  input  logic        epoch,
  input  logic        take,
  output logic        empty
);

  logic config_clk;
  logic [15:0] refill;
  logic [15:0] depth;
  logic enabled;
  logic [15:0] count;
  logic [16:0] refilled;
  logic [15:0] refilled_less_one;
  logic refill_full;
  logic over_depth;
  logic [15:0] refill_count;
  logic [15:0] refill_take_count;
  logic taken;

  // Load refill, depth and enable together, and clear them in reset
  noc_clock_gate u_gate (
    .clk(clk),
    .enable(commit || rst),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      refill <= '0;
      depth <= '0;
      enabled <= 1'b0;
    end else begin
      refill <= commit_refill;
      depth <= commit_depth;
      enabled <= commit_enable;
    end
  end

  assign empty = enabled && count == '0;

  // Take tokens only while enabled
  assign taken = take && enabled;

  // Prepare the four outcomes from registers so that the late epoch and take only select
  // Only a commit can leave the count above the depth, and a flag marks that for the one
  // cycle before the update clamps it. A take needs count above zero, so nothing wraps.
  assign refilled = {1'b0, count} + {1'b0, refill};
  assign refill_full = refilled > {1'b0, depth};
  assign refill_count = refill_full ? depth : refilled[15:0];
  assign refilled_less_one = count + refill + 16'hffff;
  assign refill_take_count = refill_full ? depth : refilled_less_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      over_depth <= 1'b0;
    end else if (commit) begin
      count <= commit_count;
      over_depth <= commit_count > commit_depth;
    end else begin
      over_depth <= 1'b0;
      if (over_depth) begin
        count <= depth;
      end else begin
        case ({epoch, taken})
          2'b00: count <= count;
          2'b01: count <= count - 16'd1;
          2'b10: count <= refill_count;
          default: count <= refill_take_count;
        endcase
      end
    end
  end

  // Check that a token is taken only when one is held
  assert property (@(posedge clk) disable iff (rst) taken |-> count != '0);
  assert property (@(posedge clk) disable iff (rst) !over_depth |-> count <= depth);

endmodule
