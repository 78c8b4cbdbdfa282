# Top functional repair on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

# Open the shift-repaired layout with the functional constraints
# Detailed routing leaves a few port paths and long nets just past their setup, hold and slew
# limits.
# Buffers are kept, so that the shift-mode hold padding stays in place, and the case analysis
# on scan_en and test_mode is lifted around the slew repair, which it would hide their nets from.
open_stage $results/eco.odb 1
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $rc_rules -for_timing
report_wns -digits 1 > $reports/eco_func_before.rpt
report_worst_slack -min -digits 1 >> $reports/eco_func_before.rpt

# Repair slew, setup and hold, legalize and route the changes
set locations [note_locations]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_timing -hold -hold_margin 2
adopt_channel_cells
detailed_placement
route_changes $locations $reports/eco_func_drc.rpt

save_stage eco_func
