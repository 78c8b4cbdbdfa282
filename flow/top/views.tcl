# Top views

source $::env(FLOW_DIR)/top/settings.tcl

set corner $::env(VIEW_CORNER)
set view_file $::env(VIEW_FILE)

# Write the abstract from the layout alone
if {$corner eq "abstract"} {
  read_db $results/finish.odb
  write_abstract_lef -bloat_occupied_layers $view_file
} else {
  # Load one corner alone, with the tile's and the PHY's views of that corner
  # With several corners loaded, the fast view would take the slow clock-to-output.
  foreach lib [concat $lib_files($corner) [list $::env(TILE_RESULTS)/views/noc_tile_$corner.lib $::env(VIEW_PHY_LIB)]] {
    read_liberty $lib
  }
  read_db $results/finish.odb
  apply_timing_settings

  # Read the parasitics ahead of the constraints, so that the port budgets count from the
  # extracted clock arrivals
  read_spef $results/noc_top.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Stop the chiplet clocks at the tiles' pins in shift mode
  # The writer follows a clock through the case analysis that holds those pins, and the views'
  # chiplet clock insertion then counted the tiles' chiplet registers, 31 to 37 ps late at SS.
  if {$::env(VIEW_MODE) eq "shift"} {
    set_clock_sense -stop_propagation -clocks [get_clocks cpl*_clk] [get_pins u_tile_*/cpl_clk]
  }
  set library_name [file rootname [file tail $view_file]]
  write_timing_model -library_name $library_name $view_file

  # Write the view again with ideal clocks, for the reset pins that the constraints bound
  # The model writer drops set_max_delay, so the reset pins' setup arcs would take credit for
  # the capturing registers' clock insertion, which the bound leaves out. The registers'
  # checks are then read at the mean slew of their clock pins.
  set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max_rise}]
  set clock_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  puts "Register clock pins: [llength $slews], mean rising slew [format %.1f $clock_slew] ps"
  unset_propagated_clock [all_clocks]
  set_clock_transition $clock_slew [all_clocks]
  write_timing_model -library_name $library_name $::env(VIEW_IDEAL_FILE)

  # Time each input's entry wire over a range of port slews
  # On the late side the model writer keeps the wire from an input port to its first pins at
  # the delay of a zero port slew, whatever slew its tables are indexed by. A bare port's long
  # entry wire then read up to 4 ps short at a 40 ps slew, so the setup tables are corrected
  # from these delays after the session. Both views share the wires.
  set data_inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock [lindex [all_clocks] 0] -add_delay $data_inputs
  set wire_slews {0 5 10 20 40 80 160 200 240 280 320 360 400}
  set channel [open $::env(VIEW_WIRES_FILE) w]
  puts $channel [join {port slew rise fall} \t]
  foreach slew $wire_slews {
    set_input_transition $slew $data_inputs
    set rows 0
    foreach port $data_inputs {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
      set delays {}
      foreach edge {rise fall} {
        set start [get_property $port arrival_max_$edge]
        set delay ""
        foreach pin $loads {
          set end [get_property $pin arrival_max_$edge]
          if {[string is double -strict $start] && [string is double -strict $end] && abs($end) < 1e6
              && abs($start) < 1e6 && ($delay eq "" || $end - $start > $delay)} {
            set delay [expr {$end - $start}]
          }
        }
        lappend delays $delay
      }
      if {[lindex $delays 0] ne "" && [lindex $delays 1] ne ""} {
        puts $channel [join [list [get_full_name $port] $slew {*}[lmap delay $delays {format %.3f $delay}]] \t]
        incr rows
      }
    }
    puts "Entry wires at a $slew ps port slew: $rows inputs"
  }
  close $channel
}
