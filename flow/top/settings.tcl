# Top settings

source $::env(FLOW_DIR)/settings.tcl

# Views of the tile and the PHY
set macro_libs(slow) [list $::env(TILE_RESULTS)/views/noc_tile_slow.lib $::env(PHY_LIB_SLOW)]
set macro_libs(fast) [list $::env(TILE_RESULTS)/views/noc_tile_fast.lib $::env(PHY_LIB_FAST)]

# Estimate the top's wires on M5
# Its nets run tens to hundreds of microns on M4 to M7; the platform's mixed value, fitted to
# small blocks, made those wires about three times slower than routed and stopped repair early.
proc apply_timing_settings {} {
  global platform dont_use_cells
  source $platform/setRC.tcl
  set_wire_rc -signal -layer M5
  set_dont_use $dont_use_cells
}

# Let the cells that stand in a channel's region join it
# The legalizer keeps a region's rows for its members, so an inverter or buffer placed beside a
# link register would otherwise be moved out of the channel. Run before each legalization.
proc adopt_channel_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    if {[$region getName] eq "control"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        incr adopted
      }
    }
  }
  puts "Channel regions: $adopted cells joined"
}

# Note where every cell stands, and its master, ahead of an ECO
proc note_locations {} {
  set locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $locations
}

# Route again every net on a cell that is new, moved or resized since the note
proc route_changes {locations drc_report} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] &&
        [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1200 \
    -output_drc $drc_report -verbose 1
}
