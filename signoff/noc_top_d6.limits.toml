# Fabric top level of the VC_DEPTH 6 derivative: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top's own logic
cells = 32000

[timing]
# Gray-coded pointers, credit counters and reset inputs must settle within one fabric period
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

# Configuration and test ports: 50% of the period
[[timing.port]]
name = ["ahb_*", "irq_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at measured power: 1.8% in the top, 0.6% in each tile
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
