// Router tile at another buffer depth

`timescale 1ns / 1ps

module noc_tile_depth_tb #(
  parameter int VC_DEPTH = 5
);

  `include "noc_tile_bench.svh"
  `include "noc_tile_tests.svh"

  noc_tile #(.VC_DEPTH(VC_DEPTH)) dut (.*, .fab_clk(tile_fab_clk), .cpl_clk(tile_cpl_clk));

endmodule
