// Scan shift test of the assembled top

`timescale 1ns / 1ps

module scan_top_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 5.000;
  localparam realtime LEAD_IN = 10.000;

  logic [3:0] shift_clk = '0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  `include "scan_dut.svh"

  // Find the longest chain
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // Shift twice the longest chain, so that every chain is filled and then emptied at least once
  localparam int SHIFT_CYCLES = 2 * longest_chain() + 8;
  localparam int SOLO_ROUNDS = 16;
  localparam int PATTERN_LENGTH = SHIFT_CYCLES + 4 * SOLO_ROUNDS;

  // Give each chain its own pattern
  // A 31-bit LFSR seeded by the chain number, behind a run of four zeros and four ones.
  bit pattern[CHAIN_COUNT][PATTERN_LENGTH];

  initial begin
    bit [30:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 31'h2545_f491 ^ (31'(chain) << 7) ^ 31'(chain);
      for (int cycle = 0; cycle < PATTERN_LENGTH; cycle++) begin
        if (cycle < 4) begin
          pattern[chain][cycle] = 1'b0;
        end else if (cycle < 8) begin
          pattern[chain][cycle] = 1'b1;
        end else begin
          state = {state[29:0], state[30] ^ state[27]};
          pattern[chain][cycle] = state[0];
        end
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Pulse one shift phase
  task automatic pulse(int group);
    shift_clk[group] = 1'b1;
    #(SHIFT_PERIOD / 2);
    shift_clk[group] = 1'b0;
    #(SHIFT_PERIOD / 2);
  endtask

  bit solo = 1'b0;

  // Shift on the four staggered phases, then pulse each phase alone
  // A chain on a neighbouring phase still moves one bit a period while all four run, so only
  // the solo pulses show it moving on the wrong phase.
  initial begin
    $display("scan shift %s: %0d chains, test_mode 1, scan_en 1, resets inactive, fab_clk and chiplet clocks low",
      DESIGN, CHAIN_COUNT);
    $display("scan shift %s: %0d staggered cycles of %0.3f ns, phases 1.25 ns apart, then %0d solo rounds",
      DESIGN, SHIFT_CYCLES, SHIFT_PERIOD, SOLO_ROUNDS);
    #(LEAD_IN);
    for (int group = 0; group < 4; group++) begin
      fork
        automatic int phase = group;
        begin
          #(phase * SHIFT_PERIOD / 4);
          repeat (SHIFT_CYCLES) pulse(phase);
        end
      join_none
    end
    wait fork;
    $display("scan shift %s: staggered shift done at %0.1f ns", DESIGN, $realtime);
    #(SHIFT_PERIOD);
    solo = 1'b1;
    repeat (SOLO_ROUNDS) begin
      for (int group = 0; group < 4; group++) begin
        pulse(group);
      end
    end
    #(SHIFT_PERIOD);
    report();
    $finish;
  end

  int compared[CHAIN_COUNT];
  int mismatched[CHAIN_COUNT];
  int unknown[CHAIN_COUNT];
  int first_mismatch[CHAIN_COUNT];
  int moved[CHAIN_COUNT];
  logic last_out[CHAIN_COUNT];

  // Compare each chain's output and drive its next input on the falling edge of its phase
  // After rising edge n the chain's output holds the input of edge n - L + 1, inverted where
  // the path from port to port has an odd count of inversions.
  for (genvar group = 0; group < 4; group++) begin : g_shift
    int edges = 0;

    always @(negedge shift_clk[group]) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_GROUP[chain] == group) begin
          int source;
          logic expected;
          source = edges - CHAIN_LENGTH[chain] + 1;
          if (source >= 0 && source < PATTERN_LENGTH) begin
            expected = pattern[chain][source] ^ CHAIN_INVERTED[chain];
            compared[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end
            if (scan_out[chain] !== expected) begin
              if (mismatched[chain] == 0) begin
                first_mismatch[chain] = edges;
              end
              mismatched[chain]++;
            end
          end
          last_out[chain] = scan_out[chain];
          if (edges + 1 < PATTERN_LENGTH) begin
            scan_in[chain] = pattern[chain][edges + 1];
          end
        end else if (solo && scan_out[chain] !== last_out[chain]) begin
          moved[chain]++;
        end
      end
      edges++;
    end
  end

  // Report each failing chain, then each group
  task automatic report();
    int group_chains[4];
    int group_flops[4];
    int group_failed[4];
    int failed_chains = 0;
    int flops = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int group = CHAIN_GROUP[chain];
      group_chains[group]++;
      group_flops[group] += CHAIN_LENGTH[chain];
      flops += CHAIN_LENGTH[chain];
      if (mismatched[chain] != 0 || moved[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain]) begin
        group_failed[group]++;
        failed_chains++;
        $display("  chain %0d, %s, group %0d, length %0d, inverted %0d: %0d compared, %0d mismatched%s, %0d unknown, %0d moved off its phase",
          chain, CHAIN_NAME[chain], group, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain],
          compared[chain], mismatched[chain],
          mismatched[chain] != 0 ? $sformatf(" from shift %0d", first_mismatch[chain]) : "",
          unknown[chain], moved[chain]);
      end
    end
    for (int group = 0; group < 4; group++) begin
      $display("group %0d shift_clk%0d: %3d chains, %6d flops, %s", group, group, group_chains[group],
        group_flops[group], group_failed[group] == 0 ? "pass" :
        $sformatf("FAIL, %0d of %0d chains wrong", group_failed[group], group_chains[group]));
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL %s: %0d of %0d chains do not shift as reported", DESIGN, failed_chains,
        CHAIN_COUNT);
    end else begin
      $display("SCAN PASS %s: %0d chains, %0d flops shifted through", DESIGN, CHAIN_COUNT, flops);
    end
  endtask

endmodule
