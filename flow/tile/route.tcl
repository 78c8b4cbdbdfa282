# Tile routing

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/cts.odb 1
source $::env(LAYOUT_TOOL_POWER)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Keep the router out of the notch
# The top places the PHY and routes in the notch, so no wire or via of the tile may enter it.
# M1 to M3 and the cuts are obstructed up to the notch's edges: M2 and M3 keep only 18 nm from
# an obstruction, and stopped 80 nm short, they left wire ends 45 nm inside. The router keeps
# M4 to M6 72 nm from an obstruction, as from wide metal, so their obstructions stop that far
# short. Their wires can then reach the edges but not cross them, and the local port's pins on
# the edges keep their spacing. The obstructions go again after routing, so that the database
# carries none.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch_edge [expr {[[$block getDieArea] xMax] / 2}]
set wide_edge [expr {$notch_edge - [ord::microns_to_dbu 0.072]}]
set notch_obstructions {}
foreach layer {M1 V1 M2 V2 M3 V3 V4 V5} {
  lappend notch_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $notch_edge $notch_edge]
}
foreach layer {M4 M5 M6} {
  lappend notch_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $wide_edge $wide_edge]
}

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

foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

save_stage route
