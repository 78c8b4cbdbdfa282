# Clock insertion and skew at port registers

# Load the run's design and constraints without timing them
set flat_load_only 1
set verdict_label CLOCKS
source [file join [file dirname [info script]] flat_timing.tcl]
stop_on_problems constraints

# Name the ports with a budget at each level
set port_patterns(tile) {mesh_* lcl_* cfg_wr_* cfg_epoch cfg_rec_* scan_in* scan_out*}
set port_patterns(top) {ahb_* irq_* scan_in* scan_out* cpl*_rx_* cpl*_tx_* cpl*_link_up}

# Collect the register clock pins by instance
proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [string last / $name]-1]
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [instance_of $pin] $pin
}
puts "clock_report: [dict size $clock_pins] registers"

# Map each net outside a tile to the tile pins on it
# The fan-in and fan-out walks stop where a net outside a tile meets its pin, so they are taken
# on from the tile pins on each net that a walk reached.
set boundary [dict create]
foreach tile $tile_names {
  foreach pin [get_pins $tile/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict lappend boundary [get_full_name $net] $pin
    }
  }
}

proc tile_pins_on {pins direction} {
  set found {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![dict exists $::boundary [get_full_name $net]]} {
      continue
    }
    foreach tile_pin [dict get $::boundary [get_full_name $net]] {
      if {[get_property $tile_pin direction] eq $direction} {
        lappend found $tile_pin
      }
    }
  }
  return [lsort -unique $found]
}

# Find the registers that meet the given input and output pins through logic alone
proc port_registers {inputs outputs} {
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only]
    set inner [tile_pins_on [get_fanout -from $inputs] input]
    if {[llength $inner]} {
      lappend pins {*}[get_fanout -from $inner -endpoints_only]
    }
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only]
    set inner [tile_pins_on [get_fanin -to $outputs] output]
    if {[llength $inner]} {
      lappend pins {*}[get_fanin -to $inner -startpoints_only]
    }
  }
  set found [dict create]
  foreach pin $pins {
    set instance [instance_of $pin]
    if {[dict exists $::clock_pins $instance]} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}

# Sort the registers into sets
set sets [dict create]
if {$level eq "tile"} {
  dict set sets tile_ports [port_registers [get_ports -quiet $port_patterns(tile) -filter "direction == input"] \
    [get_ports -quiet $port_patterns(tile) -filter "direction == output"]]
} else {
  dict set sets top_ports [port_registers [get_ports -quiet $port_patterns(top) -filter "direction == input"] \
    [get_ports -quiet $port_patterns(top) -filter "direction == output"]]
  set tile_inputs {}
  set tile_outputs {}
  foreach tile $tile_names {
    foreach pattern $port_patterns(tile) {
      lappend tile_inputs {*}[get_pins -quiet $tile/$pattern -filter "direction == input"]
      lappend tile_outputs {*}[get_pins -quiet $tile/$pattern -filter "direction == output"]
    }
  }
  dict set sets tile_ports [port_registers $tile_inputs $tile_outputs]
  set own {}
  foreach instance [dict keys $clock_pins] {
    if {[lindex [split $instance /] 0] ni $tile_names} {
      lappend own $instance
    }
  }
  dict set sets top_own $own
}
dict set sets all [dict keys $clock_pins]
dict for {set_name instances} $sets {
  puts "clock_report: $set_name, [llength $instances] registers"
  if {![llength $instances]} {
    problem "no registers in $set_name"
  }
}
stop_on_problems "register sets"

# Take each clock's edge times at its source
# A clock whose port the mode holds constant has no arrival there and clocks nothing.
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  return $text
}

set edge_times [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set text [arrivals $source]
  if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):" $text -> rise]
      && [regexp "\\($name v\\) r \\S+ f (\[-0-9.\]+):" $text -> fall]} {
    dict set edge_times $name [list $rise $fall]
  } else {
    puts "clock_report: $name is held in $mode mode"
  }
}

# Measure the rising transition at every register clock pin, midway between early and late
set latency [dict create]
set held {}
set unparsed {}
set stray {}
foreach instance [dict keys $clock_pins] {
  foreach pin [dict get $clock_pins $instance] {
    set text [arrivals $pin]
    if {[string trim $text] eq ""} {
      lappend held [get_full_name $pin]
      continue
    }
    set lines [regexp -all -inline -line {^\((\S+) ([\^v])\) r (\S+):(\S+) f} $text]
    if {![llength $lines]} {
      lappend unparsed [get_full_name $pin]
      continue
    }
    set clocked 0
    foreach {line clock edge early late} $lines {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      if {![dict exists $edge_times $clock]} {
        lappend stray "$clock at [get_full_name $pin]"
        continue
      }
      set edge_time [lindex [dict get $edge_times $clock] [expr {$edge eq "^" ? 0 : 1}]]
      dict lappend latency $clock $instance [expr {($early + $late) / 2.0 - $edge_time}]
      set clocked 1
    }
    if {!$clocked} {
      lappend held [get_full_name $pin]
    }
  }
}
if {[llength $stray]} {
  problem "[llength $stray] arrivals of held clocks, first [lindex $stray 0]"
}
if {[llength $unparsed]} {
  problem "[llength $unparsed] arrival reports not understood, first [lindex $unparsed 0]"
}
stop_on_problems arrivals

# List the clock pins that no clock reaches in this mode
# Clock gates whose enable the top ties off, such as those of the buffers behind the edge
# tiles' unused mesh inputs, hold their registers' clocks constant.
set listing [open $out_dir/held_clock_pins.txt w]
puts $listing [join [lsort $held] \n]
close $listing
puts "clock_report: [llength $held] register clock pins without a rising clock in this mode"

# Write the figures of each set and clock
set table [open $out_dir/clock_report.tsv w]
puts $table "level\tmode\tcorner\tset\tclock\tregisters\tmin_ps\tmax_ps\tmean_ps\tskew_ps\tmost_off_mean_ps"
puts [format "  %-10s %-11s %9s %8s %8s %8s %8s %8s" set clock registers "min ps" "max ps" "mean ps" "skew ps" "off ps"]
dict for {set_name instances} $sets {
  set members [dict create]
  foreach instance $instances {
    dict set members $instance 1
  }
  foreach clock [lsort [dict keys $latency]] {
    set values {}
    foreach {instance value} [dict get $latency $clock] {
      if {[dict exists $members $instance]} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off [expr {max($high - $mean, $mean - $low)}]
    set row [list $set_name $clock [llength $values] [format %.1f $low] [format %.1f $high] [format %.1f $mean] \
      [format %.1f [expr {$high - $low}]] [format %.1f $off]]
    puts $table [join [concat $level $mode $corner_tag $row] \t]
    puts [format "  %-10s %-11s %9d %8s %8s %8s %8s %8s" {*}$row]
  }
}
close $table

# Write each tile's clock pins beside the mean insertion of its registers behind them
# A pin's arrival and its registers' latencies are taken midway between early and late, so
# the insertion compares with the middle of the tile view's clock tree paths at the pin's slew.
if {$level eq "top"} {
  set pins_table [open $out_dir/tile_insertion.tsv w]
  puts $pins_table "level\tmode\tcorner\ttile\tpin\tclock\tpin_ps\tpin_slew_ps\tregisters\tregister_mean_ps\tinsertion_ps"
  foreach tile $tile_names {
    foreach pin [get_pins -quiet $tile/*clk] {
      set text [arrivals $pin]
      foreach {line clock edge early late} [regexp -all -inline -line {^\((\S+) (\^)\) r (\S+):(\S+) f} $text] {
        if {![string is double -strict $early] || ![dict exists $latency $clock]} {
          continue
        }
        set pin_time [expr {($early + $late) / 2.0 - [lindex [dict get $edge_times $clock] 0]}]
        set values {}
        foreach {instance value} [dict get $latency $clock] {
          if {[string match $tile/* $instance]} {
            lappend values $value
          }
        }
        if {![llength $values]} {
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $pins_table [join [list $level $mode $corner_tag $tile [get_full_name $pin] $clock [format %.1f $pin_time] \
          [format %.1f [get_property $pin slew_max_rise]] [llength $values] [format %.1f $mean] \
          [format %.1f [expr {$mean - $pin_time}]]] \t]
      }
    }
  }
  # Add each PHY's clock pin, which its delay chain brings level with its tile's chiplet registers
  foreach phy $phy_names {
    set pin [get_pins $phy/clk]
    foreach {line clock edge early late} [regexp -all -inline -line {^\((\S+) (\^)\) r (\S+):(\S+) f} [arrivals $pin]] {
      if {![string is double -strict $early] || ![dict exists $edge_times $clock]} {
        continue
      }
      set pin_time [expr {($early + $late) / 2.0 - [lindex [dict get $edge_times $clock] 0]}]
      puts $pins_table [join [list $level $mode $corner_tag $phy [get_full_name $pin] $clock [format %.1f $pin_time] \
        [format %.1f [get_property $pin slew_max_rise]] 0 - -] \t]
    }
  }
  close $pins_table
}
finish "[dict size $clock_pins] registers, [llength $held] held, figures in $out_dir/clock_report.tsv"
