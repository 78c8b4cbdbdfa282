# Router tile, VC_DEPTH 6 derivative: the specification's limits
kind = "block"
kit = "asap7"

# Twice the derivative's planned 28,000 cells (the base's 31,700 placed, less two entries in each
# of the eight mesh VC buffers), since synthesis settings alone move the count by half
cells = 56000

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

# Outline: the derivative's L holds its own netlist at 62% utilization, which the project's own
# check measures. Its buffers are smaller, so its square box is at least one 2.16 um step under
# the base's 118.80 um: at most 116.64 um, 13,604.9 um2.
[[goal]]
figure = "die_area_um2"
max = 13605.0
