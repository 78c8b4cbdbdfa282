# Tile clock tree

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/place.odb
source $::env(LAYOUT_TOOL_POWER)
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set db [ord::get_db]

# Time clock wires on M5
# The platform's default clock wire is much more resistive than M5, which carries the trunk.
set_wire_rc -clock -layer M5

set trunk_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Build the fabric clock trunk from the pin to the notch corner
# The buffers stand in a straight line under the pin, and the last one drives the four
# group muxes at the corner.
set side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set half [expr {$side / 2.0}]
set fabric_muxes [clock_muxes fab_clk]
set trunk_stages 3
set trunk_net [$block findNet fab_clk]
set mux_pins {}
foreach mux $fabric_muxes {
  lappend mux_pins [[lindex $mux 0] findITerm A1]
}
set pin_box [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk_$stage]
  set stage_y [expr {$side - 2.0 - $stage * ($half - 2.0) / $trunk_stages}]
  place_cell_near $buffer [expr {$pin_x + 0.5}] $stage_y
  set output_net [odb::dbNet_create $block clock_trunk_net_$stage]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $output_net
  set trunk_net $output_net
}
foreach pin $mux_pins {
  $pin disconnect
  $pin connect $trunk_net
}
global_connect

# Build the group and gated trees below the muxes
# The tree is built from the clock pins through the muxes, so that the four group trees and
# every gated branch are balanced to one latency; the trunk buffers stay and the builder only
# adds below them. Leaves aim at 55 ps at the slow corner, against the 37.5 ps that the builder
# takes from the libraries. Sign-off allows 60 ps at the typical corner, where the slew is about
# two thirds of the slow one, and the softer edge took a fifteenth off the tree's power.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer -max_skew 30 -max_slew 55
set_propagated_clock [all_clocks]

# Re-read the constraints behind the tree
# Port delays count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) slow fast
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/cts_skew.rpt

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 5
detailed_placement
check_placement

save_stage cts

estimate_parasitics -placement
report_clock_skew -digits 1 >> $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports/cts_timing.rpt
report_wns -digits 1 > $reports/cts_wns.rpt
report_tns -digits 1 >> $reports/cts_wns.rpt
report_worst_slack -min -digits 1 >> $reports/cts_wns.rpt
