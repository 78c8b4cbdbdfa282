# Top clock balance on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

# Open the routed layout with the functional constraints
# The taps are measured on fab_clk alone, so the shift constraints are left out here.
open_stage $results/route.odb 1
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $results/route.spef
set block [ord::get_db_block]
set delay_buffer BUFx4_ASAP7_75t_SL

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

# Walk back from a pin over the delay cells of a chain, nearest first
proc delay_chain {pin_name pattern} {
  set chain {}
  set driver [[[[ord::get_db_block] findITerm $pin_name] getNet] getFirstDriverInst]
  while {$driver ne "NULL" && [string match $pattern [$driver getName]]} {
    lappend chain $driver
    set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
  }
  return $chain
}

# Take delay cells out of a chain by joining each one's nets
# remove_buffers refused most of these cells as constrained (RSZ-0097) and left them in.
proc remove_delay_cells {cells locations_name} {
  upvar $locations_name locations
  foreach delay $cells {
    foreach iterm [concat [[[$delay findITerm A] getNet] getITerms] [[[$delay findITerm Y] getNet] getITerms]] {
      dict unset locations [[$iterm getInst] getName]
    }
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    $delay setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $delay} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
  }
}

# Put delay cells ahead of a pin, held beside the given point
proc add_delay_cells {pin_name count cell name x y} {
  set block [ord::get_db_block]
  set owner [$block findInst [lindex [split $pin_name /] 0]]
  set held [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name $name \
      -net_name ${name}_clock]
    place_cell_near [$block findInst [get_name $buffer]] $x $y
    set_dont_touch $buffer

    # Let the legalizer settle the cell
    # In a full channel the nearest free site can lie past the row's end, where two cells
    # failed sign-off's placement check.
    [$block findInst [get_name $buffer]] setPlacementStatus PLACED
  }
  $owner setDoNotTouch $held
}

# Set every tap level with the tiles' registers on extracted wires
# The tree stage balances on estimated wires, which read the H-tree's long M7 wires to the tiles
# some 50 ps slower than routed, and the top's registers then took fab_clk about 45 ps after the
# tiles' at sign-off. Each tap gains or loses delay cells ahead of its tap buffer here. A delay
# cell adds about 37 ps to a tap's balance figure, SS and FF together.
proc balance_clocks {pass} {
  global block delay_buffer reports
  set locations [note_locations]
  global_route -start_incremental
  set report [open $reports/balance_taps_$pass.rpt w]
  puts $report [format "%-40s %9s %9s %6s" sink before target change]
  set sinks {}
  set target [tile_register_figure [get_pins u_tile_*/fab_clk] fab_clk]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_g\d_\w+_tap$} $name]} {
      set registers [tap_registers [[$inst findITerm Y] getNet]]
      if {[llength $registers]} {
        lappend sinks [list $name $name/A $registers $target tap_delay* $delay_buffer tap_delay 37.0]
      }
    }
  }
  # Report each PHY clock against its tile's chiplet registers, and leave its chain as the tree
  # stage trimmed it
  # Trimmed again here, the PHYs took the clock with their tiles' chiplet registers, and the
  # ECO then padded 126 of the tile-to-PHY data bits for hold.
  foreach phy [get_cells u_phy_*] {
    set phy_name [get_name $phy]
    regexp {^u_phy_(x\d_y\d)$} $phy_name -> place
    puts $report [format "%-40s %9.1f %9.1f %6s" $phy_name [balance_figure [get_pins $phy_name/clk]] \
      [tile_register_figure [get_pins u_tile_$place/cpl_clk] cpl_clk] -]
  }
  set removed 0
  set added 0
  foreach sink $sinks {
    lassign $sink name pin_name pins sink_target pattern cell prefix step
    set before [balance_figure $pins]
    set count [expr {int(round(($before - $sink_target) / $step))}]
    if {$count > 0} {
      set chain [delay_chain $pin_name $pattern]
      set count [expr {min($count, [llength $chain])}]
      remove_delay_cells [lrange $chain 0 [expr {$count - 1}]] locations
      incr removed $count
    } elseif {$count < 0} {
      lassign [pin_centre [$block findITerm $pin_name]] x y
      add_delay_cells $pin_name [expr {-$count}] $cell $prefix [expr {$x - 1.0}] $y
      incr added [expr {-$count}]
    }
    puts $report [format "%-40s %9.1f %9.1f %6d" $name $before $sink_target [expr {-$count}]]
  }
  close $report
  puts "Clock balance, pass $pass: $removed delay cells removed, $added added, tiles' fabric registers at [format %.1f $target] ps, SS and FF added"
  adopt_channel_cells
  detailed_placement
  route_changes $locations $reports/balance_drc_$pass.rpt M7
}

# Balance on the extraction that sign-off runs, then again on the rerouted wires
# Rerouting a tap's trunk after its delay cells change moved one tap by 70 ps in a single
# pass. The second pass extracts the new wires in the session, which reads taps and tiles
# alike some 10 ps faster than the sign-off extraction, so it is judged against a target
# measured on the same wires.
balance_clocks 1
extract_parasitics -ext_model_file $rc_rules -for_timing
balance_clocks 2

save_stage balance

