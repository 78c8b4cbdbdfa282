# Top repair on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

open_modes $results/balance.odb $results/balance.spef
set_routing_layers -signal M2-M7 -clock M4-M7
report_scenes $reports/eco_before.rpt

# Repair slew, setup and hold in both modes, legalize and route the changes
# Buffers are kept, so that each port keeps the buffer that sign-off asks for. The case
# analysis on scan_en and test_mode is lifted around the slew repair, which it would hide
# their nets from.
# Price area low against slack
# The top's rows are mostly empty, and at the default price setup repair stopped short of
# the port paths' last 12 ps with 1,380% of the cells' area free.
set_opt_config -area_per_period 20
set locations [note_locations]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_hold -hold_margin 2

# Repair setup again behind the hold buffers, then hold
# The scan outputs' shift-mode hold is padded on the same wires that limit their functional
# setup, and one round left a south-row tile's scan output at +0.1 ps at SS.
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_hold -hold_margin 2
adopt_channel_cells
detailed_placement
route_changes $locations $reports/eco_drc.rpt

save_stage eco
extract_parasitics -ext_model_file $rc_rules -for_timing
report_scenes $reports/eco_after.rpt
