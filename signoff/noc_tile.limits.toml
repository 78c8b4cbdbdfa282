# Router tile: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 38,000 cells, since synthesis settings alone move the count by half
cells = 76000

[timing]
# Gray-coded pointers and credit counters must settle within one fabric period
max_delay_ns = 0.833

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cpl*clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at measured power: 0.6% in the tile, 1.8% in the top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# One virtual channel moves one flit per cycle at a mesh output
[[goal]]
figure = "bench_vc_stream_pct"
min = 99.0

# Outline at RTL freeze: the L holds the frozen netlist's cells at 62% utilization. The
# specification sizes the square box in 2.16 um steps, and 118.80 um gives 61.3%; the next
# step down, 116.64 um, gives about 63.6%. The bounding box stays between those two outlines.
[[goal]]
figure = "die_area_um2"
min = 13605.0
max = 14114.0
