# Top clock tree

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set tree_buffer BUFx12f_ASAP7_75t_L
# Delay cells in SLVT
# With LVT BUFx2 delay cells, which are 1.81 times as slow at SS as at FF, the top's own
# registers took fab_clk 1.78 times as late at SS as at FF, against 1.70 for the whole die, so
# no count of them met the tiles' registers at both corners. BUFx4 in SLVT scales 1.49 times
# in the kit's tables. The chiplet clocks' chains to the PHYs keep LVT BUFx2, which scale as the
# tiles' chiplet trees do (1.77 times); in SLVT the PHYs took the clock 13 ps late at FF.
set delay_buffer BUFx4_ASAP7_75t_SL
set chain_buffer BUFx2_ASAP7_75t_L

# Late arrival at the slow corner and early arrival at the fast corner
proc slow_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc fast_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# Add a buffer on a placed site, driving one net from another
proc tree_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  place_cell_near $inst $x $y
  return $output_net
}

# Build a clock's H-tree to the eight tiles' pins of the same name
# The root stands under the port, one branch feeds each half of the array and one each column,
# from the lane above the north row. Each tile pin has a last buffer of its own: the north
# row's in the lane, the south row's in the middle channel, reached on M7 across the north tile.
proc build_h_tree {port prefix} {
  global tree_buffer north_y south_y
  set block [ord::get_db_block]
  set clock_net [$block findNet $port]
  set tile_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "noc_tile" && [[$iterm getMTerm] getName] eq $port} {
      lappend tile_pins $iterm
    }
  }
  if {[llength $tile_pins] != 8} {
    error "$port reaches [llength $tile_pins] tile pins, not 8"
  }
  set columns {}
  set north_y 0
  set south_y 1e9
  foreach iterm $tile_pins {
    lassign [pin_centre $iterm] x y
    lappend columns [format %.3f $x]
    set north_y [expr {max($north_y, $y)}]
    set south_y [expr {min($south_y, $y)}]
  }
  set columns [lsort -real -unique $columns]
  set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
  set port_x [ord::dbu_to_microns [$port_box xMin]]
  set port_y [ord::dbu_to_microns [$port_box yMin]]
  set lane_y [expr {$north_y + 6.0}]

  set root_net [tree_buffer $tree_buffer ${prefix}_root $clock_net $port_x [expr {$port_y - 4.0}]]
  set cells [list ${prefix}_root]
  for {set half 0} {$half < 2} {incr half} {
    set half_x [expr {([lindex $columns [expr {2 * $half}]] + [lindex $columns [expr {2 * $half + 1}]]) / 2.0}]
    set half_net [tree_buffer $tree_buffer ${prefix}_half$half $root_net $half_x [expr {$lane_y + 6.0}]]
    lappend cells ${prefix}_half$half
    for {set c [expr {2 * $half}]} {$c < 2 * $half + 2} {incr c} {
      set column_x [lindex $columns $c]
      set column_net [tree_buffer $tree_buffer ${prefix}_column$c $half_net $column_x $lane_y]
      lappend cells ${prefix}_column$c
      foreach iterm $tile_pins {
        lassign [pin_centre $iterm] x y
        if {abs($x - $column_x) > 0.01} {
          continue
        }
        set row [expr {$y > ($north_y + $south_y) / 2.0 ? "north" : "south"}]
        set leaf_y [expr {$row eq "north" ? $north_y + 2.0 : $south_y + 4.0}]
        set name ${prefix}_tile_${row}$c
        set leaf_net [tree_buffer $tree_buffer $name $column_net $x $leaf_y]
        lappend cells $name
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
  set_dont_touch [get_cells $cells]
  puts "Clock H-tree: [llength $cells] buffers from $port to [llength $tile_pins] tile pins"
  return $cells
}

# Build the fabric clock's tree, and one for each shift clock
# In shift mode a tile's registers then take each edge with the top's own, as they do on
# fab_clk; the tree builder's own trees to the tiles' shift pins had come 270 ps late.
unset_dont_touch [get_nets shift_clk*]
set tree_cells [build_h_tree fab_clk clock]
foreach port {shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
  build_h_tree $port $port
}
# Cut each group's registers into local taps
# A tap holds one group's registers in one fence, or the clock gates of one group, and is
# driven from a buffer at their centre. Each tap has a repeated trunk of its own from its
# group mux, along the lane above the north row and down the channels, so that the tree
# builder works inside a channel and no tree spans the die.
set trunk_spacing 60.0
set trunk_y [expr {$north_y + 16.0}]
set columns_x {}
set middle_y 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match link_h_* [$region getName]]} {
    lappend columns_x [format %.3f $centre_x]
  } elseif {[string match link_v_* [$region getName]]} {
    set middle_y $centre_y
  }
}
set columns_x [lsort -real -unique $columns_x]

# Walk a path of corner points and repeat the clock every trunk_spacing along it
# The first repeater stands at the mux, so that the mux drives no long wire.
proc build_trunk {name source_net points} {
  global tree_buffer trunk_spacing
  set net $source_net
  set cells {}
  set travelled 0.0
  set next 1.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $next <= $travelled + $length - 5.0} {
      set share [expr {($next - $travelled) / $length}]
      set cell ${name}_repeater[llength $cells]
      set net [tree_buffer $tree_buffer $cell $net [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      lappend cells $cell
      set next [expr {$next + $trunk_spacing}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [list $net $cells]
}

set taps {}
set trunk_cells {}
foreach mux [clock_muxes fab_clk] {
  lassign $mux mux_inst select_inverter shift_clock
  set group [string index $shift_clock end]
  set group_net [[$mux_inst findITerm Y] getNet]
  lassign [pin_centre [$mux_inst findITerm Y]] mux_x mux_y

  # Sort the group's loads by fence, and its clock gates apart
  array unset tap_loads
  foreach iterm [$group_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set region [$inst getRegion]
    set key [expr {$region eq "NULL" ? "free" : [$region getName]}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set key ${key}_gates
    }
    lappend tap_loads($key) $iterm
  }

  set trunk_index 0
  foreach key [lsort [array names tap_loads]] {
    set loads $tap_loads($key)
    set sum_x 0.0
    set sum_y 0.0
    set registers {}
    foreach iterm $loads {
      lassign [pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[[$gated getMTerm] getName] eq "CLK" && [$gated isInputSignal]} {
            lappend registers [[$gated getInst] getName]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
    set tap_x [expr {$sum_x / [llength $loads]}]
    set tap_y [expr {$sum_y / [llength $loads]}]

    # Route the trunk along the lane, then down a channel, then along the middle channel
    if {[string match control* $key] || $key eq "free"} {
      set points [list [list $mux_x $mux_y] [list $tap_x $mux_y] [list $tap_x $tap_y]]
    } elseif {[string match link_v_* $key] || [string match relay_* $key]} {
      set column_x [lindex $columns_x 0]
      foreach candidate $columns_x {
        if {abs($candidate - $tap_x) + abs($candidate - $mux_x) < abs($column_x - $tap_x) + abs($column_x - $mux_x)} {
          set column_x $candidate
        }
      }
      set points [list [list $mux_x $mux_y] [list $mux_x $trunk_y] [list $column_x $trunk_y] \
        [list $column_x $middle_y] [list $tap_x $middle_y] [list $tap_x $tap_y]]
    } else {
      set points [list [list $mux_x $mux_y] [list $mux_x $trunk_y] [list $tap_x $trunk_y] [list $tap_x $tap_y]]
    }
    set name clock_g${group}_$key
    lassign [build_trunk $name $group_net $points] trunk_net cells

    # Stack the group's first repeaters two rows apart below the mux
    # Side by side on the mux's row, the four groups' 32 first repeaters shared one pair of
    # rails, which read 6.9 mV of VSS drop at 1.2 GHz against 1.5 mV on the rows beside it.
    # The muxes stand on the core's top row, so the stack goes down.
    if {$trunk_index > 0} {
      set first [$block findInst [lindex $cells 0]]
      lassign [$first getLocation] first_x first_y
      $first setPlacementStatus PLACED
      place_cell_near $first [ord::dbu_to_microns $first_x] [expr {[ord::dbu_to_microns $first_y] - $trunk_index * 0.54}]
    }
    incr trunk_index
    set tap_net [tree_buffer $tree_buffer ${name}_tap $trunk_net $tap_x $tap_y]
    lappend cells ${name}_tap
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend trunk_cells {*}$cells
    lappend taps [list $name $group [lindex $cells 0] $registers]
  }
}
puts "Clock taps: [llength $taps] taps, [llength $trunk_cells] trunk and tap buffers"

# Build the trees inside the taps, below the clock gates and to the tiles' shift pins
# Only these nets are listed, so that the H-tree, the trunks and the chiplet clocks keep the
# structure built here.
set register_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {![$master isBlock] && $pin eq "CLK" && [$iterm isInputSignal]} {
      lappend register_nets [$net getName]
      break
    }
  }
}
puts "Register clock nets: [llength $register_nets]"
# Give only each tree's root net the wider spacing
# These trees span tens of microns, and with the default rule on their upper half the control
# block's 18 gated trees took twice the tracks in the strip, where the global routes overflowed.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -clk_nets $register_nets \
  -max_skew 15 -apply_ndr root_only

# Re-read the constraints behind the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) slow fast
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each chiplet clock to its PHY by the tile's chiplet insertion
# The PHY and the tile's chiplet registers then take each edge together, so PHY-to-tile paths
# hold at the fast corner without a buffer on every bit.
set chain_cells {}
foreach phy [get_cells u_phy_*] {
  set phy_name [get_name $phy]
  regexp {^u_phy_(x\d_y\d)$} $phy_name -> place
  set tile_pin u_tile_$place/cpl_clk
  set target [tile_register_figure [get_pins $tile_pin] cpl_clk]
  # The chain stands in the rows under the PHY's south-east corner, the nearest to its clock pin.
  set phy_box [[$block findInst $phy_name] getBBox]
  set chain_x [expr {[ord::dbu_to_microns [$phy_box xMax]] - 2.0}]
  set chain_y [expr {[ord::dbu_to_microns [$phy_box yMin]] - 2.0}]
  for {set count 0} {$count < 40} {incr count} {
    set before [balance_figure [get_pins $phy_name/clk]]
    set before_slow [slow_arrival $phy_name/clk]
    if {$count > 0 && $before + $figure_step / 2.0 >= $target} {
      break
    }
    set buffer [insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins $phy_name/clk] \
      -buffer_name chiplet_delay_$place -net_name chiplet_clock_$place]
    place_cell_near [$block findInst [get_name $buffer]] $chain_x $chain_y
    lappend chain_cells [get_name $buffer]
    estimate_parasitics -placement
    set figure_step [expr {[balance_figure [get_pins $phy_name/clk]] - $before}]
    set step [expr {[slow_arrival $phy_name/clk] - $before_slow}]
  }
  puts "Chiplet clock $place: $count delay buffers, PHY at [format %.1f [balance_figure [get_pins $phy_name/clk]]] ps against [format %.1f $target] ps, SS and FF added"
}
set_dont_touch [get_cells $chain_cells]

# Bring the north row's clock pins level with the south row's
# The south row's last buffers stand in the middle channel, at the end of an M7 wire across
# the north tile, so delay cells go ahead of each north leaf while the gap is over half of one.
# The chiplet chains above give the first measure of a delay cell.
set delay_cells {}
unset_dont_touch [get_cells clock_tile_north*]
foreach leaf [get_cells clock_tile_north*] {
  set leaf_name [get_name $leaf]
  regexp {(\d+)$} $leaf_name -> column
  set north_pin [get_full_name [get_pins -of_objects [get_nets ${leaf_name}_out] -filter "direction == input"]]
  set south_pin [get_full_name [get_pins -of_objects [get_nets clock_tile_south${column}_out] -filter "direction == input"]]
  lassign [pin_centre [[ord::get_db_block] findITerm $leaf_name/A]] leaf_x leaf_y
  set count 0
  while {$count < 6} {
    set gap [expr {[slow_arrival $south_pin] - [slow_arrival $north_pin]}]
    if {$gap <= $step / 2.0} {
      break
    }
    set before [slow_arrival $north_pin]
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $leaf_name/A] \
      -buffer_name row_delay_$column -net_name row_clock_$column]
    place_cell_near [$block findInst [get_name $buffer]] [expr {$leaf_x + 1.0}] $leaf_y
    lappend delay_cells [get_name $buffer]
    estimate_parasitics -placement
    set step [expr {[slow_arrival $north_pin] - $before}]
    incr count
  }
  puts "Row balance column $column: $count delay cells, north [format %.1f [slow_arrival $north_pin]] ps, south [format %.1f [slow_arrival $south_pin]] ps"
}
set_dont_touch [get_cells clock_tile_north*]

# Balance every tap against the tiles' fabric insertion
# The tiles' registers take fab_clk at their pin's arrival plus the view's insertion, and the
# link and configuration registers face them. A shared chain of delay cells goes ahead of the
# four muxes until the latest tap reaches that time, and each tap's trunk then gets its own
# cells up to it.
proc mean_arrival {pins {kind arrival_max_rise}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $kind]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc tap_figure {tap} {
  return [balance_figure [lmap name [lindex $tap 3] {get_pins $name/CLK}]]
}
set tile_clock_pins [get_pins u_tile_*/fab_clk]
set target [tile_register_figure $tile_clock_pins fab_clk]
set step 27.0
set mux_pins [lmap mux [clock_muxes fab_clk] {get_pins [[lindex $mux 0] getName]/A1}]
lassign [pin_centre [[lindex [clock_muxes fab_clk] 0 0] findITerm A1]] shared_x shared_y

set shared_delays 0
while {$shared_delays < 60} {
  set latest [tcl::mathfunc::max {*}[lmap tap $taps {tap_figure $tap}]]
  if {$latest + $step / 2.0 >= $target} {
    break
  }
  set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $mux_pins \
    -buffer_name register_delay -net_name register_clock -load_pins_on_diff_nets]
  place_cell_near [$block findInst [get_name $buffer]] [expr {$shared_x - 1.0}] $shared_y
  lappend delay_cells [get_name $buffer]
  estimate_parasitics -placement
  set step [expr {[tcl::mathfunc::max {*}[lmap tap $taps {tap_figure $tap}]] - $latest}]
  incr shared_delays
}
puts "Shared delay: $shared_delays cells ahead of the muxes, latest tap [format %.1f [tcl::mathfunc::max {*}[lmap tap $taps {tap_figure $tap}]]] ps against [format %.1f $target] ps, SS and FF added"

# Trim each tap ahead of its tap buffer
# The delay cells then stand beside the registers that they serve, spread over the die. Put at
# the start of each trunk, some 160 of them had stood with the trunks' first repeaters around
# the group muxes and set the strip's worst static drop. Legalizing the tree's own buffers moves
# the taps' arrivals by up to 30 ps, so a second pass follows the first behind a legalization.
set trim_total 0
foreach pass {1 2} {
  foreach tap $taps {
    lassign $tap name group first_cell registers
    set first_pin [get_pins ${name}_tap/A]
    lassign [pin_centre [$block findITerm ${name}_tap/A]] trim_x trim_y
    set count 0
    while {$count < 40 && $target - [tap_figure $tap] > $step / 2.0} {
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $first_pin \
        -buffer_name tap_delay -net_name tap_clock]
      place_cell_near [$block findInst [get_name $buffer]] [expr {$trim_x - 1.0}] $trim_y
      lappend delay_cells [get_name $buffer]
      estimate_parasitics -placement
      incr count
    }
    puts "Tap $name, pass $pass: $count delay cells, registers at [format %.1f [tap_figure $tap]] ps"
    incr trim_total $count
  }
  adopt_channel_cells
  detailed_placement
  estimate_parasitics -placement
}

# Bring each shift clock level with fab_clk, at the tiles and at the group muxes
# In shift mode the chains run across both levels, so a tile's registers and the top's own must
# take a shift edge as they take a fabric edge. The shift trees came 76 ps early at the tiles
# and 36 ps early at the muxes, and the tiles' scan outputs then missed hold at the top's ports.
proc level_with {pins insert_pin target name net_name x y} {
  global delay_buffer delay_cells
  set block [ord::get_db_block]
  set count 0
  set step 20.0
  while {$count < 20} {
    set now [mean_arrival $pins]
    if {$now + $step / 2.0 >= $target} {
      break
    }
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $insert_pin -buffer_name $name -net_name $net_name]
    place_cell_near [$block findInst [get_name $buffer]] $x $y
    lappend delay_cells [get_name $buffer]
    estimate_parasitics -placement
    set step [expr {max(1.0, [mean_arrival $pins] - $now)}]
    incr count
  }
  return $count
}

# The functional constraints tie the shift clocks low, so each is made a clock for the
# measurement alone, and tied again after it.
set fab_tile_target [mean_arrival [get_pins u_tile_*/fab_clk]]
foreach port {shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
  unset_case_analysis [get_ports $port]
  create_clock -name measure_$port -period 5000 [get_ports $port]
  set_propagated_clock [get_clocks measure_$port]
}
estimate_parasitics -placement
# The muxes stand behind the shared delay cells by now. Found on the port's own net alone, one
# shared cell left the step with no mux, and the shift clocks 15 to 30 ps off at FF.
set group_muxes [clock_muxes fab_clk]
if {[llength $group_muxes] != 4} {
  error "shift clock levelling: [llength $group_muxes] group muxes found behind fab_clk, 4 expected"
}
foreach mux $group_muxes {
  lassign $mux mux_inst select_inverter shift_clock
  set group [string index $shift_clock end]
  set root [$block findInst ${shift_clock}_root]
  lassign [pin_centre [$root findITerm A]] root_x root_y
  unset_dont_touch [get_cells ${shift_clock}_root]
  set tile_count [level_with [get_pins u_tile_*/$shift_clock] [get_pins ${shift_clock}_root/A] $fab_tile_target ${shift_clock}_tile_delay \
    ${shift_clock}_tile_clock [expr {$root_x + 1.0}] $root_y]
  set_dont_touch [get_cells ${shift_clock}_root]
  set mux_pin [get_pins [$mux_inst getName]/B1]
  lassign [pin_centre [$mux_inst findITerm B1]] mux_x mux_y
  set mux_count [level_with [list $mux_pin] $mux_pin [slow_arrival [$mux_inst getName]/A1] ${shift_clock}_mux_delay \
    ${shift_clock}_mux_clock [expr {$mux_x - 1.0}] $mux_y]
  puts "Shift clock $shift_clock: $tile_count delay cells to the tiles, tiles at [format %.1f [mean_arrival [get_pins u_tile_*/$shift_clock]]] ps against [format %.1f $fab_tile_target] ps; $mux_count to its mux"
}
foreach port {shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
  delete_clock [get_clocks measure_$port]
  set_case_analysis 0 [get_ports $port]
}

# Hold the trunks and every delay cell against repair, and let the legalizer settle them
# A cell put on the nearest free site can still crowd a neighbour's pins, which the router
# then cannot reach.
set_dont_touch [get_cells [concat $trunk_cells $delay_cells $chain_cells]]
foreach name [concat $trunk_cells $delay_cells $chain_cells] {
  [$block findInst $name] setPlacementStatus PLACED
}
puts "Tap trim: $trim_total delay cells over [llength $taps] taps"

# Report the latencies at the tiles, the PHYs, the taps and the top's registers
estimate_parasitics -placement
set register_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend register_clock_pins [get_pins [$inst getName]/CLK]
  }
}
set report [open $reports/cts_latency.rpt w]
puts $report "Rising clock arrival midway between early and late, on placement estimates of the wires"
puts $report [format "%-36s %10s %10s" pin "SS (ps)" "FF (ps)"]
foreach pin [concat [get_pins u_tile_*/fab_clk] [get_pins u_tile_*/cpl_clk] [get_pins u_phy_*/clk]] {
  puts $report [format "%-36s %10.1f %10.1f" [get_full_name $pin] [mid_arrival $pin slow] [mid_arrival $pin fast]]
}
foreach {scene lib slew_kind} {slow noc_tile_slow.lib slew_max_rise fast noc_tile_fast.lib slew_min_rise} {
  set total 0.0
  foreach pin $tile_clock_pins {
    set total [expr {$total + [mid_arrival $pin $scene] \
      + [tile_insertion $::env(TILE_RESULTS)/views/$lib fab_clk [get_property $pin $slew_kind]]}]
  }
  set tile_mean($scene) [expr {$total / [llength $tile_clock_pins]}]
}
puts $report [format "%-36s %10.1f %10.1f" "tile registers, mean" $tile_mean(slow) $tile_mean(fast)]
foreach tap $taps {
  set pins [lmap name [lindex $tap 3] {get_pins $name/CLK}]
  set slow_values [lmap pin $pins {mid_arrival $pin slow}]
  set fast_values [lmap pin $pins {mid_arrival $pin fast}]
  puts $report [format "%-36s %10.1f %10.1f  spread %5.1f  %d registers" "tap [lindex $tap 0]" \
    [expr {[tcl::mathop::+ {*}$slow_values] / [llength $pins]}] [expr {[tcl::mathop::+ {*}$fast_values] / [llength $pins]}] \
    [expr {[tcl::mathfunc::max {*}$slow_values] - [tcl::mathfunc::min {*}$slow_values]}] [llength $pins]]
}
set slow_values {}
set fast_values {}
foreach pin $register_clock_pins {
  if {![catch {list [mid_arrival $pin slow] [mid_arrival $pin fast]} both]} {
    lappend slow_values [lindex $both 0]
    lappend fast_values [lindex $both 1]
  }
}
puts $report "top registers with a rising clock: [llength $slow_values] of [llength $register_clock_pins]"
puts $report [format "%-36s %10.1f %10.1f" "top registers, mean" [expr {[tcl::mathop::+ {*}$slow_values] / [llength $slow_values]}] \
  [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values]}]]
puts $report [format "%-36s %10.1f %10.1f" "top registers, least" [tcl::mathfunc::min {*}$slow_values] [tcl::mathfunc::min {*}$fast_values]]
puts $report [format "%-36s %10.1f %10.1f" "top registers, most" [tcl::mathfunc::max {*}$slow_values] [tcl::mathfunc::max {*}$fast_values]]
puts $report "delay cells: $shared_delays shared ahead of the muxes, $trim_total in the taps, [llength $delay_cells] in all with the row balance"
close $report
report_clock_skew -digits 1 > $reports/cts_skew.rpt
# Repair setup, then hold at the fast corner
# Repair keeps every buffer, so that each port keeps the buffer that sign-off asks for.
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_hold -hold_margin 0
adopt_channel_cells
detailed_placement

save_stage cts

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports/cts_timing.rpt
report_wns -digits 1 > $reports/cts_wns.rpt
report_tns -digits 1 >> $reports/cts_wns.rpt
report_worst_slack -min -digits 1 >> $reports/cts_wns.rpt
