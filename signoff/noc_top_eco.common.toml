# Fabric top level after the policy lock ECO, shared by both speed grades

[files]
synth = "build/eco/synth/noc_top.v"
def = "build/eco/lock.def"
gds = "build/eco/noc_top_eco.gds"

# Metal-only change on the base top's routed layout
# The ECO connects spare cells that the base placed and reroutes the nets whose pins changed;
# the router also moves wires of their neighbours on M2 to M7, so only the supply layers are
# held net by net.
[frozen]
start = "build/top/finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the policy lock is connected on spare cells of the base, so every cell keeps its master and place and only wires and vias change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Tests of the patch, in a patched copy of the top bench
# One run takes both of its tests, since sign-off takes at most 12 bench runs and the locked
# bench has 11.
[[extra_bench]]
top = "noc_top_tb"
files = ["build/eco/tb/noc_top_tb_pkg.sv", "build/eco/tb/noc_top_tb.sv"]
inc = ["build/eco/tb"]
plusargs = ["+test=policy_lock_reset"]
