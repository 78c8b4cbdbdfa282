// Router tile testbench

`timescale 1ns / 1ps

module noc_tile_tb;

  localparam int VC_DEPTH = 6;

  `include "noc_tile_bench.svh"
  `include "noc_tile_tests.svh"

  noc_tile dut (.*);

endmodule
