# Top power grid

source $::env(FLOW_DIR)/top/settings.tcl

read_db $results/floorplan.odb

# Connect every supply pin, the blocks' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the mesh under the bumps and the straps down to the rows
# Bump columns stand 50 um apart and alternate VDD and VSS. M9 and M8 carry no signal, so each
# is a dense mesh of the widest straps the layers allow, a net every 10 um, and every bump pad
# covers straps of its own net. With one 1.6 um M9 strap under each bump column and M8 every
# 25 um, sign-off read 14.8% of drop on VDD, most of it along the thin M9 (0.4 ohm a square).
# M7 comes every 20 um for each net, which holds the drop
# along the tiles' M6 straps between two M7 straps small.
set mesh_width 2.0
set mesh_pitch 10.0

# Centre every bump between a strap of each net
# Bumps stand on a 50 um array from a quarter pitch of the mesh, so VDD straps on the die's
# 2.5 um grid line and VSS straps 5 um further put two straps of each net under every 16 um
# pad. Straps counted from the core's corner had given each VDD bump one strap and each VSS
# bump two, and VDD read twice the drop of VSS.
set core [[ord::get_db_block] getCoreArea]
set mesh_offset_x [expr {fmod($mesh_pitch / 4.0 - [ord::dbu_to_microns [$core xMin]] + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_offset_y [expr {fmod($mesh_pitch / 4.0 - [ord::dbu_to_microns [$core yMin]] + 10 * $mesh_pitch, $mesh_pitch)}]

# Keep the M6 straps clear of the tiles' north and south edges
# The tiles' pins there are M5 stubs under the tile's M6 obstruction. One that faces a top M5
# strap must turn onto M6 or M4 before the strap begins, which can be at an M6 strap. With
# 120.96 um tiles a VDD M6 strap ran 0.105 um above the south row's north edges, the M5
# straps began there, and the router dropped 48 vias into the tiles' obstruction. A strap 0.22 um
# or more from an edge leaves an M6 track between them at any phase of the track grid: 0.048
# um for the track's half width and its spacing to the obstruction, 0.1 um for the via's M5
# end and its spacing to the M5 strap, and 0.064 um for the pitch. The offset moves in steps
# of the M6 pitch from the tile's until no strap of either net comes that close.
set strap_clearance 0.22
set m6_track 0.064
set core_y [ord::dbu_to_microns [$core yMin]]
set edge_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "noc_tile"} {
    set box [$inst getBBox]
    lappend edge_lines [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  }
}
proc crowded_edges {offset} {
  global edge_lines core_y strap_clearance m6_strap_pitch m6_strap_width m6_strap_spacing
  set crowded 0
  foreach line $edge_lines {
    foreach shift [list 0.0 [expr {$m6_strap_width + $m6_strap_spacing}]] {
      set first [expr {$core_y + $offset + $shift}]
      set centre [expr {$first + round(($line - $first) / $m6_strap_pitch) * $m6_strap_pitch}]
      if {abs($centre - $line) < $m6_strap_width / 2.0 + $strap_clearance} {
        incr crowded
      }
    }
  }
  return $crowded
}
set m6_offset ""
for {set step 0} {$step * $m6_track < $m6_strap_pitch} {incr step} {
  set candidate [expr {fmod($m6_strap_offset + $step * $m6_track, $m6_strap_pitch)}]
  set crowded [crowded_edges $candidate]
  puts [format "M6 strap offset %.3f um: %d tile edges closer than %.2f um" $candidate $crowded $strap_clearance]
  if {$crowded == 0} {
    set m6_offset $candidate
    break
  }
}
if {$m6_offset eq ""} {
  error "no M6 strap offset keeps the straps $strap_clearance um from every tile edge"
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Strap M5 and M6 over the top's own rows as the tile does
# The strip's clock repeaters and control logic had drawn their current along 10 um of M2 rail
# to the nearest M7 strap, and the strip read 25 mV of drop. Over the blocks these straps are
# cut, and the tiles' own M5 and M6 grids serve.
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset_x
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts, which the default array packs too close
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# Space the M8 to M9 cuts, which pdngen packs closer than the layout rules allow
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M7 straps onto the tiles' and PHYs' M6 pins
# Spaced V6 cuts: pdngen's default array breaks the via spacing rule.
define_pdn_grid -name blocks -macro -cells {noc_tile d2d_phy} -voltage_domains CORE
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Drop every via that lies inside another via of its net on the same cut layer
# A tile's grid spans its whole outline, so it also joins the top's M6 straps to M7 in the
# notch that holds the PHY. Where the top's own array at a strap's end leaves a margin of one
# cut width inside the overlap, the tile's grid fills each margin with a one-cut via that
# abuts the array's outer cuts (the VC_DEPTH 6 top had 24 such vias, 96 cut spacing faults).
set dropped_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [list [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
    set vias [lsort -integer -index 1 $vias]
    set inner {}
    for {set i 0} {$i < [llength $vias]} {incr i} {
      lassign [lindex $vias $i] layer x0 y0 x1 y1 box
      for {set j [expr {$i + 1}]} {$j < [llength $vias]} {incr j} {
        lassign [lindex $vias $j] other_layer other_x0 other_y0 other_x1 other_y1 other_box
        if {$other_x0 > $x1} {
          break
        }
        if {$other_layer ne $layer || $other_y0 > $y1 || $other_y1 < $y0} {
          continue
        }
        if {$x0 >= $other_x0 && $x1 <= $other_x1 && $y0 >= $other_y0 && $y1 <= $other_y1} {
          dict set inner $box 1
        } elseif {$other_x0 >= $x0 && $other_x1 <= $x1 && $other_y0 >= $y0 && $other_y1 <= $y1} {
          dict set inner $other_box 1
        }
      }
    }
    foreach box [dict keys $inner] {
      odb::dbSBox_destroy $box
      incr dropped_vias
    }
  }
}
puts "Dropped $dropped_vias vias that lie inside others"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
