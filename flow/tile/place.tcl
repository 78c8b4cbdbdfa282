# Tile placement

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/scan_stitch.odb
source $::env(LAYOUT_TOOL_POWER)
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# Buffer every port
# Outputs drive the top's channel and M7 wires, so they get a stronger buffer than the inputs,
# held against later downsizing, since the tile's own port budgets ask nothing of them.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_R
# The scan outputs' buffers are super-low Vt, as their stages are
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
      }
    }
  }
}
set_dont_touch [get_cells output*]

# Buffer scan enable, test mode and the long nets
set_opt_config -default_max_fanout 32
repair_design

# Legalize
detailed_placement
improve_placement
check_placement

save_stage place

# Report cells and utilization of the L
# The L's area is that of its rows; taps and fill are left out of the cells.
lassign [count_cells] cell_count cell_area
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set report [open $reports/place_cells.rpt w]
puts $report "placed_cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "row_area_um2 [format %.1f $row_area]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
close $report
puts "Placement: $cell_count cells, [format %.1f $cell_area] um2, [format %.1f [expr {100.0 * $cell_area / $row_area}]]% of the L"

# Report fanout of the test nets
foreach port {scan_en test_mode} {
  set net [[ord::get_db_block] findNet $port]
  puts "$port drives [llength [$net getITerms]] pins after buffering"
}

# Report setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_timing.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv

# Report the allocation loop's worst path at the slow corner
# The loop runs from the buffer heads through VC and switch allocation and the crossbar to the
# output registers, with the credit update: every path between the router's registers but the
# buffers' write side.
set loop_worst ""
foreach path_end [find_timing_paths -path_delay max -corner slow -from [all_registers] -to [all_registers] \
                     -group_path_count 40000 -endpoint_path_count 1] {
  set startpoint [get_full_name [$path_end startpoint]]
  set endpoint [get_full_name [$path_end endpoint]]
  if {[string match "u_router/*" $startpoint] && [string match "u_router/*" $endpoint]
      && ![regexp {entry_(data|type|route)} $endpoint]} {
    set loop_worst $path_end
    break
  }
}
set report [open $reports/place_allocation_loop.rpt w]
if {$loop_worst eq ""} {
  puts $report "allocation_loop_ps none"
} else {
  puts $report "allocation_loop_ps [format %.1f [expr {[$loop_worst slack] * 1e12}]]"
  puts $report "arrival_ps [format %.1f [expr {[$loop_worst data_arrival_time] * 1e12}]]"
  puts $report "startpoint [get_full_name [$loop_worst startpoint]]"
  puts $report "endpoint [get_full_name [$loop_worst endpoint]]"
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# Route globally to measure congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
