# Tile routing

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/cts.odb 1
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Keep every routing layer out of the notch
# The router reached up to 1.2 um into it to get at the local port's pins on its edges. The
# tile's LEF shows the notch free for the top's wires to the PHY, so the wires must keep out.
# The obstructions stop 80 nm short of the edge, where the pins stand, for the spacing rules.
# The obstructions go again after routing, so that the database carries none.
set block [ord::get_db_block]
set half [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0 - 0.08}]]
set notch_obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend notch_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 $half $half]
}

# Route globally and repair on the routes
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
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
