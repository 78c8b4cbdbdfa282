# Top timing report of one mode at one corner

source $::env(FLOW_DIR)/top/settings.tcl

# Load one corner and one mode alone, as sign-off does
# With several loaded, the port budgets' reference pins are chosen over all of them, and a
# port path read 8 ps worse than at sign-off.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
foreach lib [concat $lib_files($corner) $macro_libs($corner)] {
  read_liberty $lib
}
set layout $results/finish.odb
set parasitics $results/noc_top.spef
if {[info exists ::env(REPORT_LAYOUT)]} {
  set layout $::env(REPORT_LAYOUT)
  set parasitics $::env(REPORT_PARASITICS)
}
read_db $layout
apply_timing_settings
read_spef $parasitics
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}] "" ""

# Write the worst slack of each side, then the paths
set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "finish"}]
set summary [open $reports/${name}_${mode}_$corner.rpt w]
foreach {side kind} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $kind path in $mode at $corner"
  }
  puts $summary [format "%-6s %-6s %-5s %8.1f  %s" $mode $corner $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Write the worst slack at the output ports, which sign-off reports on its own
foreach {side kind} {max output_setup min output_hold} {
  set path [lindex [find_timing_paths -to [all_outputs] -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $kind path in $mode at $corner"
  }
  puts $summary [format "%-6s %-6s %-5s %8.1f  %s" $mode $corner $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/${name}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/${name}_${mode}_${corner}_hold.rpt
