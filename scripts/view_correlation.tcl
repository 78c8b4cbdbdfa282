# Port timing of a block from its netlist or from its timing view

# Read the run's settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set side [setting VIEWS_SIDE netlist]
set level [setting VIEWS_LEVEL tile]
set mode [setting VIEWS_MODE merged]
set view_corner [setting VIEWS_CORNER slow]
set design [expr {$level eq "tile" ? "noc_tile" : "noc_top"}]
set sdc_file [setting VIEWS_SDC ""]
set out_file [file normalize [setting VIEWS_OUT $project/build/views_check/${level}_${mode}_${view_corner}_$side.tsv]]
set data_slew [setting VIEWS_DATA_SLEW 40]
set clock_slew [setting VIEWS_CLOCK_SLEW 20]
set output_load [setting VIEWS_LOAD 10]
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting VIEWS_THREADS 4]
}
set rows {}
set problems {}

proc progress {text} {
  puts "view_correlation: $text"
}

proc problem {text} {
  lappend ::problems $text
  puts "view_correlation: error: $text"
}

proc record {args} {
  lappend ::rows [join $args \t]
}

# Write the figures, the problems and the end line, and leave
# The comparison takes a file without its end line as a crashed session.
proc finish {} {
  file mkdir [file dirname $::out_file]
  set channel [open $::out_file w]
  puts $channel [join {kind group clock check value_ps where} \t]
  foreach row $::rows {
    puts $channel $row
  }
  foreach text $::problems {
    puts $channel "problem\t$text"
  }
  puts $channel "end\t[llength $::problems]"
  close $channel
  progress "[llength $::rows] figures and [llength $::problems] problems in $::out_file"
  exit [expr {[llength $::problems] > 0}]
}

proc stop_on_problems {stage} {
  if {[llength $::problems]} {
    progress "stopped at the $stage"
    finish
  }
}

# Read a file, or note why not
proc read_checked {command file args} {
  if {![file readable $file]} {
    problem "cannot read $file"
    return 0
  }
  if {[catch {$command {*}$args $file} message]} {
    problem "$command [file tail $file]: $message"
    return 0
  }
  return 1
}

progress "$side side of $design, $mode constraints, $view_corner corner"
if {![file readable $sdc_file]} {
  problem "cannot read the constraints $sdc_file"
  finish
}
set sdc_channel [open $sdc_file]
set sdc_text [read $sdc_channel]
close $sdc_channel
# Stop on a driving cell, which would hide the input slews set below
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
  problem "[file tail $sdc_file] sets a driving cell"
  finish
}

# Take the kit's Liberty lists from the layout settings
set ::env(RESULTS) [file dirname $out_file]/reports_$side
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $project/flow/settings.tcl
if {![info exists lib_files($view_corner)]} {
  problem "no kit Liberty for corner $view_corner"
  finish
}

# Write a netlist that places the block once, each pin on a port of its own name
proc write_wrapper {cell file} {
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins */$cell/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      set name $base
      set high [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
      dict set widths $base $high
    }
    if {$direction ni {input output}} {
      problem "view pin $name is $direction"
      continue
    }
    dict set directions $name $direction
  }
  set channel [open $file w]
  puts $channel "module view_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $directions] {string cat . $name ( $name )}]
  puts $channel "  $cell u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  return [dict size $directions]
}

# Hold the view's pins to the abstract's: names and directions, supplies aside
proc compare_lef_pins {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    problem "the LEF holds no macro $cell"
    return
  }
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set lib_pins [dict create]
  foreach pin [get_lib_pins */$cell/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lef_pins $name] ne $direction} {
      lappend turned "$name ($direction in Liberty, [dict get $lef_pins $name] in LEF)"
    }
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend extra $name
    }
  }
  record lef pins - count [dict size $lef_pins] "[dict size $lib_pins] Liberty pins"
  if {[llength $missing]} {
    problem "[llength $missing] Liberty pins are not in the LEF, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    problem "[llength $extra] LEF pins are not in the Liberty, first [lindex $extra 0]"
  }
  if {[llength $turned]} {
    problem "[llength $turned] pins differ in direction, first [lindex $turned 0]"
  }
  progress "LEF and Liberty agree on [dict size $lib_pins] pins"
}

# Read the clocks that the netlist side wrote
proc reference_clocks {file} {
  set clocks {}
  if {![file readable $file]} {
    problem "cannot read the netlist side's figures $file"
    return $clocks
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "clock"} {
      lassign $fields kind source name period waveform
      lappend clocks [list $name $source $period $waveform]
    }
  }
  close $channel
  if {![llength $clocks]} {
    problem "$file names no clock"
  }
  return $clocks
}

if {$side eq "netlist"} {
  # Read the kit, and for the top the tile's and the PHY's views, of one corner
  progress "[llength $lib_files($view_corner)] kit Liberty files of the $view_corner corner"
  foreach lib $lib_files($view_corner) {
    read_checked read_liberty $lib
  }
  if {$level eq "top"} {
    read_checked read_liberty [setting VIEWS_TILE_LIB ""]
    read_checked read_liberty [setting VIEWS_PHY_LIB ""]
  }
  set netlist [setting VIEWS_NETLIST ""]
  set spef [setting VIEWS_SPEF ""]
  read_checked read_verilog $netlist
  stop_on_problems netlist
  if {[catch {link_design $design} message] || ![llength [get_cells -quiet *]]} {
    problem "$design did not link: $message"
    finish
  }

  # Read the parasitics ahead of the constraints, so that port budgets count from extracted arrivals
  progress "parasitics [file tail $spef]"
  read_checked read_spef $spef

  # Note the ports that set_max_delay bounds without clock latency
  # A timing view has no way to hold such a bound, so these ports are compared against it below.
  set ::bounds [dict create]
  rename ::set_max_delay ::sdc_set_max_delay
  proc ::set_max_delay {args} {
    set delay ""
    set from {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-from -rise_from -fall_from}} {
        set from [lindex $args [incr index]]
      } elseif {$word in {-to -rise_to -fall_to -through -rise_through -fall_through -comment}} {
        incr index
      } elseif {[string is double -strict $word]} {
        set delay $word
      }
    }
    if {"-ignore_clock_latency" in $args && $delay ne ""} {
      foreach object $from {
        dict set ::bounds [get_full_name $object] $delay
      }
    }
    ::sdc_set_max_delay {*}$args
  }
  set ::clock_tree_built 1
  progress "constraints [file tail $sdc_file]"
  read_checked read_sdc $sdc_file
  rename ::set_max_delay {}
  rename ::sdc_set_max_delay ::set_max_delay
  set_propagated_clock [all_clocks]
  stop_on_problems constraints
} else {
  # Read the abstract and the timing view, and place the block in a wrapper
  set lef [setting VIEWS_LEF ""]
  if {$lef ne ""} {
    read_checked read_lef $tech_lef
    read_checked read_lef $lef
  }
  set lib [setting VIEWS_LIB ""]
  progress "view [file tail $lib]"
  read_checked read_liberty $lib
  stop_on_problems view
  if {![llength [get_lib_cells -quiet */$design]]} {
    problem "[file tail $lib] holds no cell $design"
    finish
  }
  if {$lef ne ""} {
    compare_lef_pins $design
  }
  set wrapper [file dirname $out_file]/view_wrapper_$design.v
  progress "wrapper with [write_wrapper $design $wrapper] ports"
  read_checked read_verilog $wrapper
  stop_on_problems wrapper
  if {[catch {link_design view_wrapper} message] || ![llength [get_cells -quiet u_block]]} {
    problem "the wrapper did not link: $message"
    finish
  }

  # Clock the wrapper as the netlist side was clocked
  foreach clock [reference_clocks [setting VIEWS_REFERENCE ""]] {
    lassign $clock name source period waveform
    set port [get_ports -quiet $source]
    if {![llength $port]} {
      problem "clock $name: the view has no pin $source"
      continue
    }
    create_clock -name $name -period $period -waveform $waveform $port
  }
  stop_on_problems clocks
  set_propagated_clock [all_clocks]

  # Take the derates of the constraints, as the block's user times the view with them
  foreach line [regexp -all -inline -line {^\s*set_timing_derate\s.*$} $sdc_text] {
    eval $line
  }
}

# Check the time unit
with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
  problem "the session's time unit is not 1 ps"
  finish
}

# List the clocks with their edges and source ports
with_output_to_variable text {report_clock_properties}
set clock_ports {}
set port_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    problem "clock $name has [llength $sources] sources"
    continue
  }
  set source [get_full_name [lindex $sources 0]]
  if {![regexp -line "^$name\\s+(\[0-9.\]+)\\s+(\[-0-9.\]+)\\s+(\[-0-9.\]+)\\s*$" $text -> period rise fall]} {
    problem "clock $name: period and waveform not understood"
    continue
  }
  dict set clock_edges $name $rise
  dict set clock_periods $name $period
  lappend clock_ports $source
  lappend port_clocks $name
  record clock $source $name $period "$rise $fall"
}
stop_on_problems clocks
progress "clocks [join $port_clocks {, }]"

# Group the ports by bus, clock ports aside
set data_inputs {}
set input_groups [dict create]
set output_groups [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lappend data_inputs $port
  dict lappend input_groups [regsub {\[\d+\]$} $name {}] $port
}
set outputs [all_outputs]
foreach port $outputs {
  dict lappend output_groups [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
progress "[llength $data_inputs] inputs in [dict size $input_groups] groups,\
  [llength $outputs] outputs in [dict size $output_groups] groups"

# Set slews, load and margins alike on both sides
# Uncertainty is left out because the view leaves it to the block's user. The ports' own
# delays are cleared, and each clock in turn gets a zero delay on every port.
set_input_transition $data_slew $data_inputs
set_input_transition $clock_slew [get_ports $clock_ports]
set_load $output_load $outputs
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock $port_clocks {
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}

# Check that no port delay is left
# Paths that set_max_delay bounds from a port need no port delay, so only clocked starts count.
set left [llength [find_timing_paths -to $outputs -path_delay min_max -group_path_count 1]]
foreach path [find_timing_paths -from $data_inputs -path_delay min_max -group_path_count 1] {
  if {[llength [get_property $path startpoint_clock]]} {
    incr left
  }
}
if {$left} {
  problem "port delays of the constraints are left after clearing them"
  finish
}

# Worst constraint at a set of inputs against one clock: check, late or early side
# Setup counts from the next rising edge and hold from the same one, so the figure is the data
# delay less the clock arrival and the register's own check, as a view's table gives it. A setup
# path that set_max_delay bounds without clock latency counts from the bound instead, which
# gives the data delay and the check alone: the arc that its user's own bound would need.
proc input_figure {ports clock check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set rise [dict get $::clock_edges $clock]
  set worst ""
  foreach edge {rise fall} {
    foreach path [find_timing_paths -${edge}_from $ports -to [get_clocks $clock] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set note ""
      if {$check eq "hold"} {
        set capture $rise
      } elseif {$::side eq "netlist" && [dict exists $::bounds $start]} {
        set capture [expr {$rise + [dict get $::bounds $start]}]
        set note " (bound [dict get $::bounds $start] ps)"
      } else {
        set capture [expr {$rise + [dict get $::clock_periods $clock]}]
      }
      set data [expr {[get_property $path arrival] - $rise}]
      set clock_side [expr {[get_property $path required] - $capture}]
      set value [expr {$check eq "setup" ? $data - $clock_side : $clock_side - $data}]
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set end [get_full_name [get_property $path endpoint]]
        set worst [list $value "$start $edge -> $end$note"]
      }
    }
  }
  return $worst
}

# Latest or earliest clock-to-output at a set of outputs from one clock
proc output_figure {ports clock check} {
  set side [expr {$check eq "max" ? "max" : "min"}]
  set rise [dict get $::clock_edges $clock]
  set worst ""
  foreach edge {rise fall} {
    foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to $ports -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
      set value [expr {[get_property $path arrival] - $rise}]
      if {$worst eq "" || ($check eq "max" && $value > [lindex $worst 0])
          || ($check eq "min" && $value < [lindex $worst 0])} {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set worst [list $value "$start -> $end $edge"]
      }
    }
  }
  return $worst
}

# Time every port group against each clock in turn
foreach clock $port_clocks {
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock $outputs
  set found 0
  dict for {group ports} $input_groups {
    foreach check {setup hold} {
      set worst [input_figure $ports $clock $check]
      if {$worst ne ""} {
        record input $group $clock $check [format %.2f [lindex $worst 0]] [lindex $worst 1]
        incr found
      }
    }
  }
  dict for {group ports} $output_groups {
    foreach check {max min} {
      set worst [output_figure $ports $clock $check]
      if {$worst ne ""} {
        record output $group $clock $check [format %.2f [lindex $worst 0]] [lindex $worst 1]
        incr found
      }
    }
  }
  progress "$clock: $found port figures"
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}

# Clock insertion without derates
# The view's clock tree paths are underated, and its user does not derate them either.
unset_timing_derate
foreach clock $port_clocks {
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  with_output_to_variable text {report_clock_latency -clocks $clock -include_internal_latency -digits 3}
  set state start
  foreach line [split $text \n] {
    if {$state eq "start" && [string trim $line] eq "Clock $clock"} {
      set state clock
    } elseif {$state eq "clock" && [string trim $line] eq "rise -> rise"} {
      set state rise
    } elseif {$state eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      set state done
    }
  }
  if {$state ne "done"} {
    continue
  }
  record insertion $source $clock early [format %.2f $early] "at a $clock_slew ps clock slew"
  record insertion $source $clock late [format %.2f $late] "at a $clock_slew ps clock slew"

  # Take the mean of the registers' middle arrivals, or the middle of the view's two paths
  if {$side eq "view"} {
    record insertion $source $clock mid [format %.2f [expr {($early + $late) / 2.0}]] "middle of the view's paths"
    continue
  }
  set rise [dict get $clock_edges $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0 - $rise}]
      incr count
    }
  }
  if {$count} {
    record insertion $source $clock mid [format %.2f [expr {$total / $count}]] "mean of $count registers outside blocks"
  }
}

finish
