# Top global placement

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/scan_swap.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Place for timing within the fences
global_placement -timing_driven -density 0.60

save_stage global_place
