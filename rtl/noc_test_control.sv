// Test controller

module noc_test_control (
  input  logic       fab_clk,
  input  logic [3:0] shift_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] tile_shift_clk,
  output logic       tile_test_mode,
  output logic       tile_scan_en,
  output logic       top_scan_en,
  output logic [3:0] group_clk
);

  // Distribute test controls to the tiles
  assign tile_shift_clk = shift_clk;
  assign tile_test_mode = test_mode;
  assign tile_scan_en = scan_en;
  assign top_scan_en = scan_en;

  // Select the clock of each own scan group
  for (genvar group = 0; group < 4; group++) begin : g_group
    noc_clock_mux u_clock_mux (
      .clk0(fab_clk),
      .clk1(shift_clk[group]),
      .select(test_mode),
      .clk_out(group_clk[group])
    );
  end

endmodule
