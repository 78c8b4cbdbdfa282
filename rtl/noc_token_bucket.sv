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
  logic count_zero;
  logic next_zero;
  logic depth_zero;
  logic refill_zero;
  logic refill_one;
  logic [15:0] headroom;
  logic refill_over_depth;
  logic [15:0] refill_less_one;
  logic [15:0] refilled;
  logic [15:0] refilled_less_one;
  logic [15:0] count_less_one;
  logic refill_full;
  logic over_depth;
  logic [15:0] refill_count;
  logic [15:0] refill_take_count;
  logic taken;

  // Add in a prefix tree of carries
  // Synthesis maps a plain sum in this loop as a ripple of full adders, which misses the
  // cycle, so the carries are written as a tree of log2(16) levels.
  function automatic logic [15:0] fast_sum(logic [15:0] a, logic [15:0] b, logic carry);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    generate_bits[0] = generate_bits[0] || half_sum[0] && carry;
    propagate_bits = half_sum;
    for (int span = 1; span < 16; span *= 2) begin
      for (int i = 15; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] || propagate_bits[i] && generate_bits[i - span];
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i - span];
      end
    end
    return half_sum ^ {generate_bits[14:0], carry};
  endfunction

  // Compare in a balanced tree of bit pairs, for the same reason
  function automatic logic fast_greater(logic [15:0] a, logic [15:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = a & ~b;
    equal = ~(a ^ b);
    for (int width = 1; width < 16; width *= 2) begin
      for (int i = 0; i < 16; i += 2 * width) begin
        greater[i] = greater[i + width] || equal[i + width] && greater[i];
        equal[i] = equal[i + width] && equal[i];
      end
    end
    return greater[0];
  endfunction

  // Load refill, depth and enable together, and clear them in reset
  // The room below the depth and the refill less one are loaded with them, so that the
  // update loop compares the count alone and adds a register to it.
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
      headroom <= '0;
      refill_over_depth <= 1'b0;
      refill_less_one <= 16'hffff;
      depth_zero <= 1'b1;
      refill_zero <= 1'b1;
      refill_one <= 1'b0;
    end else begin
      refill <= commit_refill;
      depth <= commit_depth;
      enabled <= commit_enable;
      headroom <= fast_sum(commit_depth, ~commit_refill, 1'b1);
      refill_over_depth <= fast_greater(commit_refill, commit_depth);
      refill_less_one <= fast_sum(commit_refill, 16'hffff, 1'b0);
      depth_zero <= commit_depth == '0;
      refill_zero <= commit_refill == '0;
      refill_one <= commit_refill == 16'd1;
    end
  end

  assign empty = enabled && count_zero;

  // Take tokens only while enabled
  assign taken = take && enabled;

  // Prepare the four outcomes from registers so that the late epoch and take only select
  // Only a commit can leave the count above the depth, and a flag marks that for the one
  // cycle before the update clamps it. The bucket is full after a refill when the count
  // exceeds depth - refill or the refill alone exceeds the depth, and only then can a sum wrap.
  assign refill_full = refill_over_depth || fast_greater(count, headroom);
  assign refilled = fast_sum(count, refill, 1'b0);
  assign refilled_less_one = fast_sum(count, refill_less_one, 1'b0);
  assign count_less_one = fast_sum(count, 16'hffff, 1'b0);
  assign refill_count = refill_full ? depth : refilled;
  assign refill_take_count = refill_full ? depth : refilled_less_one;

  // Find whether the count will be zero, from the same outcomes
  // A flag register keeps the zero test of the count out of the take decision, which
  // already spends most of the cycle in the monitor. A sum below the depth has not wrapped.
  always_comb begin
    case ({epoch, taken})
      2'b00: next_zero = count_zero;
      2'b01: next_zero = count == 16'd1;
      2'b10: next_zero = refill_full ? depth_zero : count_zero && refill_zero;
      default: next_zero = refill_full ? depth_zero
          : count == 16'd1 && refill_zero || count_zero && refill_one;
    endcase
  end
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      count_zero <= 1'b1;
      over_depth <= 1'b0;
    end else if (commit) begin
      count <= commit_count;
      count_zero <= commit_count == '0;
      over_depth <= fast_greater(commit_count, commit_depth);
    end else begin
      over_depth <= 1'b0;
      if (over_depth) begin
        count <= depth;
        count_zero <= depth_zero;
      end else begin
        count_zero <= next_zero;
        case ({epoch, taken})
          2'b00: count <= count;
          2'b01: count <= count_less_one;
          2'b10: count <= refill_count;
          default: count <= refill_take_count;
        endcase
      end
    end
  end

  // Check that a token is taken only when one is held
  assert property (@(posedge clk) disable iff (rst) taken |-> count != '0);
  assert property (@(posedge clk) disable iff (rst) !over_depth |-> count <= depth);
  assert property (@(posedge clk) disable iff (rst) count_zero == (count == '0));

endmodule
