# Top global placement

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/scan_swap.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold the shift clocks' and the scan enable's nets
# The functional constraints make no clock of the shift clocks and hold scan_en constant, so
# timing-driven placement would buffer them blindly. The clock tree stage builds the shift
# clocks' trees to the tiles, and placement buffers scan_en with its case analysis lifted.
set_dont_touch [get_nets {shift_clk* scan_en}]

# Place for timing within the fences
global_placement -timing_driven -density 0.60

# Move each link register level with the tile pin that drives it
# The placer pulled whole links 30 to 50 um up their channels, toward the scan enable and clock
# ports, so that each register drove a long wire back to its neighbour's pin. The two tiles'
# pins of one link face each other, so the driving pin's place along the channel serves both.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_link_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] x y
    set half_height [expr {[[$inst getMaster] getHeight] / 2}]
    if {[string match u_link_h_* [$inst getName]]} {
      $inst setLocation $x [expr {$pin_y - $half_height}]
    } else {
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    }
    incr moved
    break
  }
}
puts "Link registers moved level with their driving pins: $moved"

# Move each relay register over the tile pin that it drives
# The relay's word and strobe go to one south tile's configuration pins, so each register
# stands in its fence at the pin's place along the channel, and the long wire is the one
# from the control block, which has the whole cycle.
proc driven_tile_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {$depth > 0 && [llength [$inst getITerms]] <= 4} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [driven_tile_pin [$output getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set relays 0
foreach inst [$block getInsts] {
  if {![string match u_relay_x* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [driven_tile_pin $net 2]
  if {$pin eq "" || [$inst getRegion] eq "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [lindex [[$inst getRegion] getBoundaries] 0]
  set y [expr {([$box yMin] + [$box yMax] - [[$inst getMaster] getHeight]) / 2}]
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
  incr relays
}
puts "Relay registers moved over their tile pins: $relays"

# Bring each link and relay register's output inverter beside it
# Synthesis leaves an inverter after each register's QN outside the fence, and the placer had
# left some of them at the far side of a tile. A relay's were left at the control strip, so its
# word crossed the north row twice to reach the south tile (-6.0 ps at 750 ps).
set followers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(link|relay)_} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    set follower [$iterm getInst]
    if {[$follower getRegion] ne "NULL" || [[$follower getMaster] isBlock] || ![$iterm isInputSignal]} {
      continue
    }
    $follower setLocation $x $y
    incr followers
  }
}
puts "Output cells moved beside link and relay registers: $followers"

save_stage global_place
