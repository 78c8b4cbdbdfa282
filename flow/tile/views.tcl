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

# Write the view again with ideal clocks, for the pins that the constraints bound
# The model writer drops set_max_delay, so the reset and tile ID pins' setup arcs would take
# credit for the capturing registers' clock insertion, which the bound leaves out. With ideal
# clocks the same arcs come out as the data delay plus the check, and each check is read at
# the mean slew of the registers' clock pins.
set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max_rise}]
set clock_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
puts "Register clock pins: [llength $slews], mean rising slew [format %.1f $clock_slew] ps"
unset_propagated_clock [all_clocks]
set_clock_transition $clock_slew [all_clocks]
write_timing_model -library_name noc_tile_$corner $results/views/work/noc_tile_${corner}_ideal.lib
