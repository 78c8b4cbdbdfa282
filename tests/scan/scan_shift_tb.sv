// Scan chain shift test

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 5.000;
  localparam realtime LEAD_IN = 10.000;

  logic [3:0] shift_clk = '0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  `include "scan_dut.svh"

  // Find the longest chain and the shift length
  // Every chain is shifted twice the longest length, so each one is filled and then emptied
  // through its output at least once.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = 2 * longest_chain() + 8;
  localparam int SOLO_ROUNDS = 16;
  localparam int PATTERN_LENGTH = SHIFT_CYCLES + 4 * SOLO_ROUNDS;

  // Give each chain its own pattern
  // A 31-bit LFSR, seeded by the chain number, with a run of zeros and ones in front.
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

  // Shift with the four phases a quarter period apart, then pulse each phase alone
  // With all four running, a chain clocked by the wrong phase still moves one bit a period and
  // passes, so the solo pulses check that each chain moves on its own phase and on no other.
  initial begin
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

  // Check each chain's output and drive its next input on its phase's falling edge
  // After rising edge n the last flop holds the input of edge n - L + 1, inverted once a flop,
  // since the scan flop has only QN.
  for (genvar group = 0; group < 4; group++) begin : g_shift
    int edges = 0;

    always @(negedge shift_clk[group]) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_GROUP[chain] == group) begin
          int source;
          logic expected;
          source = edges - CHAIN_LENGTH[chain] + 1;
          if (source >= 0 && source < PATTERN_LENGTH) begin
            expected = pattern[chain][source] ^ CHAIN_LENGTH[chain][0];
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

  // Report each chain
  task automatic report();
    int failed_chains = 0;
    int flops = 0;
    $display("chain group  domain length compared mismatched unknown moved");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string verdict = "ok";
      flops += CHAIN_LENGTH[chain];
      if (mismatched[chain] != 0 || moved[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain]) begin
        verdict = mismatched[chain] != 0 ? $sformatf("FAIL, first at shift %0d", first_mismatch[chain]) :
          "FAIL";
        failed_chains++;
      end
      $display("%5d %5d %7s %6d %8d %10d %7d %5d  %s", chain, CHAIN_GROUP[chain],
        CHAIN_CHIPLET[chain] ? "chiplet" : "fabric", CHAIN_LENGTH[chain], compared[chain],
        mismatched[chain], unknown[chain], moved[chain], verdict);
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL %s: %0d of %0d chains do not shift as reported", DESIGN, failed_chains,
        CHAIN_COUNT);
    end else begin
      $display("SCAN PASS %s: %0d chains, %0d flops shifted through", DESIGN, CHAIN_COUNT, flops);
    end
  endtask

  initial begin
    $display("scan shift %s: %0d chains, test_mode 1, scan_en 1, %0d staggered shift cycles, %0d solo rounds",
      DESIGN, CHAIN_COUNT, SHIFT_CYCLES, SOLO_ROUNDS);
  end

endmodule
