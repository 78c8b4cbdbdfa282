# Top clock balance on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

# Open the routed layout with the functional constraints
# The taps are measured on fab_clk alone, so the shift constraints are left out here.
open_stage $results/route.odb 1
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $rc_rules -for_timing
set block [ord::get_db_block]
set delay_buffer BUFx2_ASAP7_75t_L

# Collect the registers behind a tap buffer, through the tree's buffers and clock gates
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins {*}[tap_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      lappend pins {*}[tap_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Set every tap level with the tiles' registers on extracted wires
# The tree stage balances on estimated wires, which read the H-tree's long M7 wires to the tiles
# some 50 ps slower than routed, and the top's registers then took fab_clk about 45 ps after the
# tiles' at sign-off. Each tap gains or loses delay cells ahead of its tap buffer here.
set locations [note_locations]
global_route -start_incremental
set target [expr {[mean_arrival [get_pins u_tile_*/fab_clk]] + \
  [tile_insertion $::env(TILE_RESULTS)/views/noc_tile_slow.lib fab_clk]}]
set step 19.0
set removed 0
set added 0
set report [open $reports/balance_taps.rpt w]
puts $report [format "%-40s %9s %9s %6s" tap before target change]
set tap_names {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_g\d_\w+_tap$} [$inst getName]]} {
    lappend tap_names [$inst getName]
  }
}
foreach tap_name $tap_names {
  set tap_inst [$block findInst $tap_name]
  set registers [tap_registers [[$tap_inst findITerm Y] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  set before [mean_arrival $registers]
  set count [expr {int(round(($before - $target) / $step))}]

  # Walk back over the tap's own delay cells
  set chain {}
  set driver [[[$tap_inst findITerm A] getNet] getFirstDriverInst]
  while {$driver ne "NULL" && [string match tap_delay* [$driver getName]]} {
    lappend chain $driver
    set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
  }

  if {$count > 0} {
    set count [expr {min($count, [llength $chain])}]
    foreach delay [lrange $chain 0 [expr {$count - 1}]] {
      foreach iterm [concat [[[$delay findITerm A] getNet] getITerms] [[[$delay findITerm Y] getNet] getITerms]] {
        dict unset locations [[$iterm getInst] getName]
      }
      unset_dont_touch [get_cells [$delay getName]]
      remove_buffers [$delay getName]
      incr removed
    }
  } elseif {$count < 0} {
    lassign [pin_centre [$tap_inst findITerm A]] tap_x tap_y
    unset_dont_touch [get_cells $tap_name]
    for {set i 0} {$i < -$count} {incr i} {
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $tap_name/A] \
        -buffer_name tap_delay -net_name tap_clock]
      place_cell_near [$block findInst [get_name $buffer]] [expr {$tap_x - 1.0}] $tap_y
      set_dont_touch $buffer
      incr added
    }
    set_dont_touch [get_cells $tap_name]
  }
  puts $report [format "%-40s %9.1f %9.1f %6d" $tap_name $before $target [expr {-$count}]]
}
close $report
puts "Tap balance: $removed delay cells removed, $added added, tiles' registers at [format %.1f $target] ps"
adopt_channel_cells
detailed_placement
route_changes $locations $reports/balance_drc.rpt

save_stage balance

