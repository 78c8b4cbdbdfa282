// Router tile testbench

`timescale 1ns / 1ps

module noc_tile_tb;

  localparam int VC_DEPTH = 8;

  `include "noc_tile_bench.svh"
  `include "noc_tile_tests.svh"

  noc_tile dut (.*, .fab_clk(tile_fab_clk), .cpl_clk(tile_cpl_clk));

endmodule
