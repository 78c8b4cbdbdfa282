# Tile routing

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/cts.odb 1
source $::env(LAYOUT_TOOL_POWER)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Keep the router out of the notch
set notch_obstructions [add_notch_obstructions]

# Route globally and repair on the routes
# The setup margin covers what detailed routing and extraction take from the global routes,
# up to 15 ps on the mesh input paths, which a margin of 5 ps had left 9 ps short.
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_hold -hold_margin 5
detailed_placement
global_route -end_incremental

report_wns -digits 1 > $reports/route_wns.rpt
report_tns -digits 1 >> $reports/route_wns.rpt
report_worst_slack -min -digits 1 >> $reports/route_wns.rpt

# Route in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $reports/route_drc.rpt -verbose 1

remove_obstructions $notch_obstructions

save_stage route
