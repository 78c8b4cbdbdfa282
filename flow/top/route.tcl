# Top routing

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/cts.odb 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and repair on the routes
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
adopt_channel_cells
detailed_placement
global_route -end_incremental

report_wns -digits 1 > $reports/route_wns.rpt
report_tns -digits 1 >> $reports/route_wns.rpt
report_worst_slack -min -digits 1 >> $reports/route_wns.rpt

# Route in detail
# The time limit holds a route that does not close to CI's budget; what is left is reported.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1200 \
  -output_drc $reports/route_drc.rpt -verbose 1

save_stage route
