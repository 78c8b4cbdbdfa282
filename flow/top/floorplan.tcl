# Top floorplan

source $::env(FLOW_DIR)/top/settings.tcl

# Read the netlist with the tile and PHY views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(TILE_RESULTS)/views/noc_tile.lef
read_lef $::env(PHY_LEF)
read_verilog $results/synth/noc_top.v
link_design noc_top
source $::env(LAYOUT_TOOL_TOP)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the sizes from the views
set tile_side [ord::dbu_to_microns [[$db findMaster noc_tile] getWidth]]
set tile_half [expr {$tile_side / 2.0}]
set phy_side [ord::dbu_to_microns [[$db findMaster d2d_phy] getWidth]]
set track 0.048
set channel 9.984
set margin 1.08

# Choose the array's origin clear of the router's gcell edges
# The global router puts each pin in the gcell that holds its centre, on a 0.57 um grid from
# the die's corner. Where that gcell lies wholly inside a tile and an M7 strap covers most of
# its column, the pin has no way out, and the route overflows: five of the VC_DEPTH 6 tile's
# notch pins did so at an origin of one channel width. The origin is the one nearest to a
# channel width, in steps of the track, that leaves no tile pin so.
set gcell 0.57
set tile_master [$db findMaster noc_tile]
set tile_pins {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend tile_pins [list \
        [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
    }
  }
}
proc strap_covers_column {column_x} {
  global gcell margin m7_strap_offset m7_strap_pitch m7_strap_width
  set step [expr {$m7_strap_pitch / 2.0}]
  set centre [expr {$margin + $m7_strap_offset + round(($column_x + $gcell / 2.0 - $margin - $m7_strap_offset) / $step) * $step}]
  set overlap [expr {min($centre + $m7_strap_width / 2.0, $column_x + $gcell) - max($centre - $m7_strap_width / 2.0, $column_x)}]
  return [expr {$overlap > $gcell / 2.0}]
}
proc trapped_pins {edge} {
  global tile_pins tile_side tile_half channel gcell
  set trapped 0
  foreach x {0 1 2 3} {
    foreach y {0 1} {
      set tile_x [expr {$edge + $x * ($tile_side + $channel)}]
      set tile_y [expr {$edge + $y * ($tile_side + $channel)}]
      foreach pin $tile_pins {
        lassign $pin pin_x pin_y
        set column_x [expr {floor(($tile_x + $pin_x) / $gcell) * $gcell}]
        set row_y [expr {floor(($tile_y + $pin_y) / $gcell) * $gcell}]
        set low_x [expr {$column_x - $tile_x}]
        set low_y [expr {$row_y - $tile_y}]
        set high_x [expr {$low_x + $gcell}]
        set high_y [expr {$low_y + $gcell}]
        if {$low_x < 0 || $low_y < 0 || $high_x > $tile_side || $high_y > $tile_side ||
            ($low_x < $tile_half && $low_y < $tile_half)} {
          continue
        }
        if {[strap_covers_column $column_x]} {
          incr trapped
        }
      }
    }
  }
  return $trapped
}
set edge ""
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
  set candidate [expr {$channel + $step * $track}]
  set trapped [trapped_pins $candidate]
  puts [format "Array origin %.3f um: %d tile pins in gcells with no way out" $candidate $trapped]
  if {$trapped == 0} {
    set edge $candidate
    break
  }
}
if {$edge eq ""} {
  error "no array origin within five tracks of a channel width frees every tile pin"
}

# Size the control strip from the top's own cells
# The strip takes what the channels leave of the own logic, at a utilization of 55%, and is
# at least 12.96 um tall. At 10.8 um the control block's gated trees and the control ports'
# wires overflowed the global routes on M4 and M6 near the clock's root, at 20% of its rows.
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set array_width [expr {4 * $tile_side + 3 * $channel}]
set die_width [expr {2 * $edge + $array_width}]
set strip_height [expr {max(12.96, ceil($own_area / 0.55 / $array_width / 1.08) * 1.08)}]
# Leave a wide lane between the north row and the strip, where the test and configuration
# wires of both rows turn down into the tiles' north edges.
set lane 24.96
set strip_bottom [expr {$edge + 2 * $tile_side + $channel + $lane}]
set die_height [expr {ceil(($strip_bottom + $strip_height + $margin) / $track) * $track}]
puts "Floorplan: own cells [format %.1f $own_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um, strip [format %.2f $strip_height] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place each tile unmirrored in the 4 x 2 array, and its PHY in the notch
# The PHY's inner edges face the notch's inner edges across a gap for the local port's wires.
set phy_gap 4.0
foreach inst [$block getInsts] {
  if {![regexp {^u_(tile|phy)_x(\d)_y(\d)$} [$inst getName] -> kind x y]} {
    continue
  }
  set tile_x [expr {$edge + $x * ($tile_side + $channel)}]
  set tile_y [expr {$edge + $y * ($tile_side + $channel)}]
  set tile_origin($x,$y) [list $tile_x $tile_y]
  if {$kind eq "tile"} {
    set location [list $tile_x $tile_y]
  } else {
    set phy_x [expr {floor(($tile_x + $tile_half - $phy_gap - $phy_side) / $track) * $track}]
    set phy_y [expr {floor(($tile_y + $tile_half - $phy_gap - $phy_side) / $track) * $track}]
    set location [list $phy_x $phy_y]
  }
  $inst setOrient R0
  $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus FIRM
}

# Cut rows around the blocks and insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0.54 -halo_width_y 0.54

# Hold a group of instances inside a box
# The box shrinks onto whole rows and sites, since the legalizer leaves a cell in a row that
# the box only cuts.
proc fence {name patterns box {type INCLUSIVE}} {
  global margin
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  set x0 [expr {$margin + ceil(($x0 - $margin) / 0.054 - 1e-6) * 0.054}]
  set x1 [expr {$margin + floor(($x1 - $margin) / 0.054 + 1e-6) * 0.054}]
  set y0 [expr {$margin + ceil(($y0 - $margin) / 0.27 - 1e-6) * 0.27}]
  set y1 [expr {$margin + floor(($y1 - $margin) / 0.27 + 1e-6) * 0.27}]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  $region setRegionType $type
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "fence $name holds no instance of $patterns"
  }
  puts "Fence $name: $count cells"
}

# Mark the east and west link registers' channels
# The channel regions only suggest: an inclusive region's rows take no other cell, and the
# legalizer then pushed every inverter and repair buffer on a link out to the die's edge.
# Global placement sets each link register level with its pins instead.
for {set y 0} {$y < 2} {incr y} {
  for {set x 0} {$x < 3} {incr x} {
    lassign $tile_origin($x,$y) tile_x tile_y
    set box [list [expr {$tile_x + $tile_side}] $tile_y [expr {$tile_x + $tile_side + $channel}] [expr {$tile_y + $tile_side}]]
    fence link_h_x${x}_y$y u_link_h_x${x}_y${y}_*/* $box SUGGESTED
  }
}

# Mark each south tile's relay and link registers in the middle channel
# The relay stands over the tile's configuration pins, at the west end of its north edge, and
# the north and south link registers over the mesh pins east of them.
set relay_width 0.0
foreach mterm [[$db findMaster noc_tile] getMTerms] {
  if {[string match cfg_* [$mterm getName]]} {
    set relay_width [expr {max($relay_width, [ord::dbu_to_microns [[$mterm getBBox] xMax]] + 2.0)}]
  }
}
for {set x 0} {$x < 4} {incr x} {
  lassign $tile_origin($x,0) tile_x tile_y
  set channel_y0 [expr {$tile_y + $tile_side}]
  set channel_y1 [expr {$channel_y0 + $channel}]
  fence relay_x$x u_relay_x$x/* [list $tile_x $channel_y0 [expr {$tile_x + $relay_width}] $channel_y1] SUGGESTED
  fence link_v_x$x u_link_v_x${x}_*/* [list [expr {$tile_x + $relay_width}] $channel_y0 [expr {$tile_x + $tile_side}] $channel_y1] SUGGESTED
}

# Fence the control block and test controller in the north strip
# One fence holds both, since the legalizer gives a row to one region alone.
set strip_box [list $margin $strip_bottom [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
fence control {u_control/* u_test_control/*} $strip_box

# Place a row of pins along the north edge
proc place_north_pins {ports from to} {
  global die_height track
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $track} {
    error "$count pins do not fit between $from and $to"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {0.012 + round(($from + ($i + 0.5) * $step - 0.012) / $track) * $track}]
    place_pin -pin_name [lindex $ports $i] -layer M5 -location [list $x [expr {$die_height - 0.1}]] -pin_size {0.024 0.2}
  }
}

# List the ports of one group by bit
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
    lappend bits {*}[lsort -dictionary $names]
  }
  return $bits
}

# Place each tile's scan ports above its column
# Tile N's chains follow on from bit N times the tile's chain count, and the top's own eight
# come last. Both rows of a column share a span centred over the tiles' scan pins, so that a
# south tile's scan output runs straight up across the north tile.
set own_chains 8
set tile_chains [expr {([llength [get_ports scan_in*]] - $own_chains) / 8}]
set scan_span 40.0
set scan_pin_centre 0.0
foreach mterm [[$db findMaster noc_tile] getMTerms] {
  if {[string match scan_in* [$mterm getName]] || [string match scan_out* [$mterm getName]]} {
    set box [$mterm getBBox]
    set scan_pin_centre [expr {$scan_pin_centre + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  }
}
set scan_pin_centre [expr {$scan_pin_centre / (2 * $tile_chains)}]
for {set x 0} {$x < 4} {incr x} {
  set ports {}
  foreach tile [list $x [expr {$x + 4}]] {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set bit [expr {$tile_chains * $tile + $chain}]
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  lassign $tile_origin($x,1) tile_x tile_y
  place_north_pins $ports [expr {$tile_x + $scan_pin_centre - $scan_span / 2.0}] \
    [expr {$tile_x + $scan_pin_centre + $scan_span / 2.0}]
}

# Place the control ports over the middle, either side of the clock
set control_ports [port_bits {ahb_* irq_violation fab_rst_n test_mode scan_en shift_clk*}]
for {set bit [expr {8 * $tile_chains}]} {$bit < 8 * $tile_chains + $own_chains} {incr bit} {
  lappend control_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
# They take what the scan spans of columns 1 and 2 leave free.
set middle [expr {$die_width / 2.0}]
lassign $tile_origin(1,1) west_x tile_y
lassign $tile_origin(2,1) east_x tile_y
set control_west [expr {$west_x + $scan_pin_centre + $scan_span / 2.0 + 2.0}]
set control_east [expr {$east_x + $scan_pin_centre - $scan_span / 2.0 - 2.0}]
set half_count [expr {[llength $control_ports] / 2}]
place_north_pins [lrange $control_ports 0 [expr {$half_count - 1}]] $control_west [expr {$middle - 1.0}]
place_north_pins [lrange $control_ports $half_count end] [expr {$middle + 1.0}] $control_east
place_north_pins fab_clk [expr {$middle - 0.2}] [expr {$middle + 0.2}]

# Place each chiplet's ports over its PHY on M7
# Over the PHY only M7 is free, and it runs north to south, so each port takes a track of its
# own and its wire drops straight off the PHY's south edge. The ports stand in a row near that
# edge, clear of the straps, in the order of their PHY pins round the south-west corner: the
# west edge from south to north, then the south edge from west to east.
set strap_step [expr {$m7_strap_pitch / 2.0}]
set strap_first [expr {$margin + $m7_strap_offset + $m7_strap_width / 2.0}]
# Wide straps want more room than a signal wire beside them
set strap_keepout [expr {$m7_strap_width / 2.0 + 0.35}]
foreach inst [$block getInsts] {
  if {![regexp {^u_phy_x(\d)_y(\d)$} [$inst getName] -> x y]} {
    continue
  }
  set tile [expr {4 * $y + $x}]
  set west_ports {}
  set south_ports {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {![string match bump_* [$mterm getName]] || $net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set pin_box [$mterm getBBox]
    if {[$pin_box xMin] == 0} {
      lappend west_ports [list $port [$pin_box yMin]]
    } else {
      lappend south_ports [list $port [$pin_box xMin]]
    }
  }
  set ports [concat \
    [lmap entry [lsort -integer -index 1 $west_ports] {lindex $entry 0}] \
    [lmap entry [lsort -integer -index 1 $south_ports] {lindex $entry 0}] \
    cpl${tile}_rst_n cpl${tile}_clk]
  if {[llength $ports] != [llength [get_ports cpl${tile}_*]]} {
    error "u_phy_x${x}_y$y: [llength $ports] ports found for [llength [get_ports cpl${tile}_*]] chiplet ports"
  }
  set box [$inst getBBox]
  set low_x [expr {[ord::dbu_to_microns [$box xMin]] + 1.0}]
  set high_x [expr {[ord::dbu_to_microns [$box xMax]] - 1.0}]
  set tracks {}
  for {set track_x [expr {0.016 + ceil(($low_x - 0.016) / 0.064) * 0.064}]} {$track_x <= $high_x} {set track_x [expr {$track_x + 0.064}]} {
    set strap_distance [expr {abs(fmod($track_x - $strap_first + 100 * $strap_step, $strap_step))}]
    if {min($strap_distance, $strap_step - $strap_distance) > $strap_keepout} {
      lappend tracks $track_x
    }
  }
  set step [expr {[llength $tracks] / [llength $ports]}]
  if {$step < 2} {
    error "u_phy_x${x}_y$y: [llength $ports] ports do not fit on [llength $tracks] M7 tracks"
  }
  set port_y [expr {[ord::dbu_to_microns [$box yMin]] + 1.0}]
  set i 0
  foreach port $ports {
    set px [lindex $tracks [expr {$i * $step + $step / 2}]]
    place_pin -pin_name $port -layer M7 -location [list $px $port_y] -pin_size {0.032 0.2}
    incr i
  }
  puts "Chiplet $tile: [llength $ports] ports over u_phy_x${x}_y$y, one M7 track in $step"
}

save_stage floorplan
