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

# Open a routed stage with both modes at both corners
# One repair then sees functional setup and shift-mode hold together, so that padding a shift
# path never takes the setup slack that its functional budget needs. The constraints are read
# behind the parasitics, because their port budgets count from the tree's mean arrival. Without a
# SPEF file, the routed layout is extracted here.
proc open_modes {odb {spef ""}} {
  global lib_files macro_libs rc_rules
  foreach corner {slow fast} {
    foreach lib [concat $lib_files($corner) $macro_libs($corner)] {
      read_liberty $lib
    }
  }
  read_db $odb
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $lib_files($corner) $macro_libs($corner)]
    }
  }
  apply_timing_settings
  if {$spef eq ""} {
    extract_parasitics -ext_model_file $rc_rules -for_timing
  } else {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode func
}

# Report the worst setup and hold slack of each mode and corner
proc report_scenes {file} {
  set report [open $file w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {side kind} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst eq ""} {
        error "report_scenes: no $kind path in $scene"
      }
      puts $report [format "%-11s %-6s %8.1f  %s" $scene $kind $worst $endpoint]
    }
  }
  close $report
}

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

# Centre of a pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
