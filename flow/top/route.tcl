# Top routing

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/cts.odb 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally without overflow
# Detailed routing starts from these routes, so an overflow here stops the stage.
file delete $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt

# Repair setup on the global routes
# Repair keeps every buffer, so that each port keeps the buffer that sign-off asks for.
# Hold is left to the ECO stages on extracted wires: on global routes the links' clock wires
# read long, and hold repair here put some 3,000 buffers on tile-to-link paths.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal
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
