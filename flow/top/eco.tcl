# Top shift-mode hold repair on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

# Open the routed layout with the shift constraints alone
# The layout stages repair against the functional constraints. In shift mode the tiles' mesh
# outputs reach the link registers some 10 ps inside the hold window, so those paths are
# padded here on extracted wires and routed again. The margin is kept small, because the
# same paths carry functional setup budgets.
open_stage $results/route.odb 1 $::env(SHIFT_SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -min -digits 1 > $reports/eco_before.rpt

# Pad the hold paths, legalize and route them
set locations [note_locations]
global_route -start_incremental
repair_timing -hold -hold_margin 2
adopt_channel_cells
detailed_placement
route_changes $locations $reports/eco_drc.rpt

save_stage eco
