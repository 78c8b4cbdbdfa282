# Tile global placement

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/scan_swap.odb
source $::env(LAYOUT_TOOL_POWER)
set_routing_layers -signal M2-M6 -clock M4-M6

# Place for timing and routes
# The crossbar is wire-bound, so the placer also looks at routes; the clock muxes and taps stay.
global_placement -timing_driven -routability_driven -density 0.70

save_stage global_place
