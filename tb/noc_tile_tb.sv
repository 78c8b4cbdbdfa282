// Router tile testbench

`timescale 1ns / 1ps

module noc_tile_tb;

`ifndef NOC_VC_DEPTH
`define NOC_VC_DEPTH 8
`endif
  localparam int VC_DEPTH = `NOC_VC_DEPTH;

  `include "noc_tile_bench.svh"
  `include "noc_tile_tests.svh"

  noc_tile dut (.*, .fab_clk(tile_fab_clk), .cpl_clk(tile_cpl_clk));

endmodule
