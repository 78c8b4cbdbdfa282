# Tile timing of one corner and mode

source $::env(FLOW_DIR)/settings.tcl

# Load one corner alone
set corner $::env(REPORT_CORNER)
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_db $results/finish.odb

# Read the extracted wires ahead of the constraints
# The port budgets count from a register chosen by its clock arrival, which needs the wires.
read_spef $results/noc_tile.spef

# Constrain one mode
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_constraints [file dirname $::env(SDC_FILE)]/noc_tile_$mode.sdc "" ""
set_propagated_clock [all_clocks]
set name $reports/finish_${mode}_$corner
report_parasitic_annotation -report_unannotated > ${name}_annotation.rpt

# Report slack, paths and limits
report_wns -digits 1 > ${name}_wns.rpt
report_tns -digits 1 >> ${name}_wns.rpt
report_worst_slack -max -digits 1 >> ${name}_wns.rpt
report_worst_slack -min -digits 1 >> ${name}_wns.rpt

# Write the worst slack at the output ports, which sign-off reports on its own
set outputs [open ${name}_outputs.rpt w]
foreach {side kind} {max setup min hold} {
  set path [lindex [find_timing_paths -to [all_outputs] -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no output $kind path in $mode at $corner"
  }
  puts $outputs [format "output %-5s %8.1f  %s" $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $outputs
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > ${name}_timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> ${name}_timing.rpt
report_clock_skew -digits 1 > ${name}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${name}_limits.rpt
