# Top clock tree

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Build the trees from the clock pins
# The tiles' and PHYs' clock pins are sinks with the insertion delay of their views, so the
# fabric tree reaches every tile's pin together with the top's own registers, and each
# chiplet clock reaches its PHY as late as it reaches the tile's chiplet registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]

# Re-read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement

save_stage cts

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports/cts_timing.rpt
report_wns -digits 1 > $reports/cts_wns.rpt
report_tns -digits 1 >> $reports/cts_wns.rpt
report_worst_slack -min -digits 1 >> $reports/cts_wns.rpt
