# Top clock tree

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set tree_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L

# Read a tile clock pin's insertion delay from a timing view
# Takes the middle of the view's shortest and longest rising paths at a 20 ps input slew.
proc tile_insertion {lib pin} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set block_text [string range $text $start [string first "pin(" $text [expr {$start + 5}]]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[^\"\]*)\"" $block_text -> row]} {
      error "$lib: no $kind on pin $pin"
    }
    lappend values [lindex [split $row ,] 3]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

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

# Centre of a pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Build fab_clk's H-tree to the eight tiles' clock pins
# The root stands under the port, one branch feeds each half of the array and one each column,
# from the lane above the north row. Each tile pin has a last buffer of its own: the north
# row's in the lane, the south row's in the middle channel, reached on M7 across the north tile.
set clock_net [$block findNet fab_clk]
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [$db findMaster noc_tile] && [[$iterm getMTerm] getName] eq "fab_clk"} {
    lappend tile_pins $iterm
  }
}
if {[llength $tile_pins] != 8} {
  error "fab_clk reaches [llength $tile_pins] tile clock pins, not 8"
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

set root_net [tree_buffer $tree_buffer clock_root $clock_net $port_x [expr {$port_y - 4.0}]]
set tree_cells [list clock_root]
for {set half 0} {$half < 2} {incr half} {
  set half_x [expr {([lindex $columns [expr {2 * $half}]] + [lindex $columns [expr {2 * $half + 1}]]) / 2.0}]
  set half_net [tree_buffer $tree_buffer clock_half$half $root_net $half_x [expr {$lane_y + 6.0}]]
  lappend tree_cells clock_half$half
  for {set c [expr {2 * $half}]} {$c < 2 * $half + 2} {incr c} {
    set column_x [lindex $columns $c]
    set column_net [tree_buffer $tree_buffer clock_column$c $half_net $column_x $lane_y]
    lappend tree_cells clock_column$c
    foreach iterm $tile_pins {
      lassign [pin_centre $iterm] x y
      if {abs($x - $column_x) > 0.01} {
        continue
      }
      set row [expr {$y > ($north_y + $south_y) / 2.0 ? "north" : "south"}]
      set leaf_y [expr {$row eq "north" ? $north_y + 2.0 : $south_y + 4.0}]
      set name clock_tile_${row}$c
      set leaf_net [tree_buffer $tree_buffer $name $column_net $x $leaf_y]
      lappend tree_cells $name
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}
set_dont_touch [get_cells $tree_cells]
puts "Clock H-tree: [llength $tree_cells] buffers from fab_clk to [llength $tile_pins] tile pins"

# Build the trees of the top's registers below their clock muxes and gates
# Only these nets are listed, so that the H-tree, the shift clocks' pins and the chiplet clocks
# keep the structure built here.
set register_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {(![$master isBlock] && $pin eq "CLK" && [$iterm isInputSignal]) ||
        ([$master getName] eq "noc_tile" && [string match shift_clk* $pin])} {
      lappend register_nets [$net getName]
      break
    }
  }
}
puts "Register clock nets: [llength $register_nets]"
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -clk_nets $register_nets

# Re-read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay each chiplet clock to its PHY by the tile's chiplet insertion
# The PHY and the tile's chiplet registers then take each edge together, so PHY-to-tile paths
# hold at the fast corner without a buffer on every bit.
set cpl_insertion(slow) [tile_insertion $::env(TILE_RESULTS)/views/noc_tile_slow.lib cpl_clk]
set cpl_insertion(fast) [tile_insertion $::env(TILE_RESULTS)/views/noc_tile_fast.lib cpl_clk]
puts "Tile chiplet insertion: [format %.1f $cpl_insertion(slow)] ps slow, [format %.1f $cpl_insertion(fast)] ps fast"
set chain_cells {}
foreach phy [get_cells u_phy_*] {
  set phy_name [get_name $phy]
  regexp {^u_phy_(x\d_y\d)$} $phy_name -> place
  set tile_pin u_tile_$place/cpl_clk
  set target [expr {[slow_arrival $tile_pin] + $cpl_insertion(slow)}]
  # The chain stands in the rows under the PHY's south-east corner, the nearest to its clock pin.
  set phy_box [[$block findInst $phy_name] getBBox]
  set chain_x [expr {[ord::dbu_to_microns [$phy_box xMax]] - 2.0}]
  set chain_y [expr {[ord::dbu_to_microns [$phy_box yMin]] - 2.0}]
  for {set count 0} {$count < 40} {incr count} {
    set before [slow_arrival $phy_name/clk]
    if {$count > 0 && $before + $step / 2.0 >= $target} {
      break
    }
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $phy_name/clk] \
      -buffer_name chiplet_delay_$place -net_name chiplet_clock_$place]
    place_cell_near [$block findInst [get_name $buffer]] $chain_x $chain_y
    lappend chain_cells [get_name $buffer]
    estimate_parasitics -placement
    set step [expr {[slow_arrival $phy_name/clk] - $before}]
  }
  puts "Chiplet clock $place: $count delay buffers, PHY at [format %.1f [slow_arrival $phy_name/clk]] ps against [format %.1f $target] ps"
}
set_dont_touch [get_cells $chain_cells]

# Balance the top's register trees against the tiles' fabric insertion
# The tiles' registers take fab_clk at their pin's arrival plus the view's insertion, and the
# link and configuration registers face them. Delay cells go in ahead of the clock muxes where
# the top's registers come early, and ahead of the tiles' pins where they come late.
set fab_insertion [tile_insertion $::env(TILE_RESULTS)/views/noc_tile_slow.lib fab_clk]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set tile_clock_pins [get_pins u_tile_*/fab_clk]
set register_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend register_clock_pins [get_pins [$inst getName]/CLK]
  }
}
set muxes [lmap mux [clock_muxes fab_clk] {lindex $mux 0}]
set register_delays 0
set tile_delays 0
for {set count 0} {$count < 30} {incr count} {
  set gap [expr {[mean_arrival $register_clock_pins] - [mean_arrival $tile_clock_pins] - $fab_insertion}]
  if {$count > 0 && abs($gap) <= $step / 2.0} {
    break
  }
  set before [mean_arrival [expr {$gap < 0 ? $register_clock_pins : $tile_clock_pins}]]
  if {$gap < 0} {
    foreach mux $muxes {
      lassign [pin_centre [$mux findITerm A1]] delay_x delay_y
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$mux getName]/A1] \
        -buffer_name register_delay -net_name register_clock]
      place_cell_near [$block findInst [get_name $buffer]] [expr {$delay_x - 1.0}] $delay_y
      set_dont_touch $buffer
    }
    incr register_delays
  } else {
    foreach pin $tile_clock_pins {
      set leaf [[[$block findITerm [get_full_name $pin]] getNet] getFirstDriverInst]
      lassign [$leaf getLocation] delay_x delay_y
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
        -buffer_name tile_clock_delay -net_name tile_clock]
      place_cell_near [$block findInst [get_name $buffer]] [ord::dbu_to_microns $delay_x] [ord::dbu_to_microns $delay_y]
      set_dont_touch $buffer
    }
    incr tile_delays
  }
  estimate_parasitics -placement
  set step [expr {abs([mean_arrival [expr {$gap < 0 ? $register_clock_pins : $tile_clock_pins}]] - $before)}]
}
puts "Fabric balance: $register_delays delay cells ahead of each mux, $tile_delays ahead of each tile pin, registers at [format %.1f [mean_arrival $register_clock_pins]] ps, tiles' pins at [format %.1f [mean_arrival $tile_clock_pins]] ps plus [format %.1f $fab_insertion] ps"
detailed_placement

# Report the latencies at the tiles, the PHYs and the top's registers
set report [open $reports/cts_latency.rpt w]
puts $report [format "%-28s %10s %10s" pin slow_late fast_early]
foreach pin [concat [get_pins u_tile_*/fab_clk] [get_pins u_tile_*/cpl_clk] [get_pins u_phy_*/clk]] {
  puts $report [format "%-28s %10.1f %10.1f" [get_full_name $pin] [slow_arrival [get_full_name $pin]] [fast_arrival [get_full_name $pin]]]
}
set slow_values [lmap pin $register_clock_pins {get_property $pin arrival_max_rise}]
set fast_values [lmap pin $register_clock_pins {get_property $pin arrival_min_rise}]
puts $report [format "%-28s %10.1f %10.1f" "top registers, mean" [mean_arrival $register_clock_pins] \
  [expr {[tcl::mathop::+ {*}$fast_values] / [llength $fast_values]}]]
puts $report [format "%-28s %10.1f %10.1f" "top registers, least" [tcl::mathfunc::min {*}$slow_values] [tcl::mathfunc::min {*}$fast_values]]
puts $report [format "%-28s %10.1f %10.1f" "top registers, most" [tcl::mathfunc::max {*}$slow_values] [tcl::mathfunc::max {*}$fast_values]]
puts $report "tile insertion fab_clk [format %.1f $fab_insertion] slow, cpl_clk [format %.1f $cpl_insertion(slow)] slow, [format %.1f $cpl_insertion(fast)] fast"
close $report
report_clock_skew -digits 1 > $reports/cts_skew.rpt

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement

save_stage cts

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports/cts_timing.rpt
report_wns -digits 1 > $reports/cts_wns.rpt
report_tns -digits 1 >> $reports/cts_wns.rpt
report_worst_slack -min -digits 1 >> $reports/cts_wns.rpt
