# Tile timing view of one corner

source $::env(FLOW_DIR)/settings.tcl

# Load one corner alone
# With both corners loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_db $results/finish.odb
apply_timing_settings

# Read the parasitics ahead of the constraints
# The port budgets count from a register chosen by its extracted clock arrival.
read_spef $results/noc_tile.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

file mkdir $results/views/work
write_timing_model -library_name noc_tile_$corner $results/views/work/noc_tile_$corner.lib

# Write the view again with ideal clocks for each group of pins that the constraints bound
# The model writer drops set_max_delay, so the reset and tile ID pins' setup arcs would take
# credit for the capturing registers' clock insertion, which the bound leaves out. With ideal
# clocks the same arcs come out as the data delay plus the check. Each group's checks are read
# at the mean slew of the clock pins of the registers that it reaches, clock by clock: read at
# the mean of all registers, the chiplet reset's arc into the fabric domain came 7.3 ps short
# at SS once the tree's leaves aimed at a softer edge.
# Read every slew while the clocks are still propagated, and take the early one, which the
# capturing edge of a setup or recovery check carries. With ideal clocks the timer reports
# sharper edges at the clock pins (7.1 against 11.5 ps at TT at the chiplet reset's fabric
# synchronizer), and that arc then came 3.3 ps late.
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock_pin($cell) $pin
  set clock_slew($cell) [get_property $pin slew_min_rise]
}
set slews [lmap cell [array names clock_slew] {set clock_slew($cell)}]
set all_mean [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
unset_propagated_clock [all_clocks]

foreach {group ports} {fab_rst_n fab_rst_n cpl_rst_n cpl_rst_n cfg_tile_id cfg_tile_id*} {
  set sums {}
  foreach endpoint [get_fanout -from [get_ports $ports] -endpoints_only] {
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    if {![info exists clock_pin($cell)]} {
      continue
    }
    set slew $clock_slew($cell)
    foreach clock [get_property $clock_pin($cell) clocks] {
      dict lappend sums [get_full_name $clock] $slew
    }
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set slew $all_mean
    if {[dict exists $sums $name]} {
      set values [dict get $sums $name]
      set slew [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set_clock_transition $slew $clock
    puts [format "View of %s: %s at %.1f ps" $group $name $slew]
  }
  write_timing_model -library_name noc_tile_$corner $results/views/work/noc_tile_${corner}_ideal_$group.lib
}
