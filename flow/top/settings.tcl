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

# Read a tile clock pin's insertion delay from a timing view
# Takes the middle of the view's shortest and longest rising paths at the pin's slew. That
# middle matches the mean of the tile's registers, midway between early and late, within a ps.
proc tile_insertion {lib pin slew} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set block_text [string range $text $start [string first "pin(" $text [expr {$start + 5}]]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set arc_pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"}]
    if {![regexp $arc_pattern $block_text -> template row]
        || ![regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"}] $text -> slews]} {
      error "$lib: no $kind on pin $pin"
    }
    set slews [split $slews ,]
    set row [split $row ,]
    set upper 1
    while {$upper < [llength $slews] - 1 && [lindex $slews $upper] < $slew} {
      incr upper
    }
    set x0 [lindex $slews $upper-1]
    set x1 [lindex $slews $upper]
    set y0 [lindex $row $upper-1]
    set y1 [lindex $row $upper]
    lappend values [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Rising clock arrival at a pin in one scene, midway between early and late
proc mid_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "mid_arrival: no rising clock at [get_full_name $pin] in the $scene scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Balance figure of a set of pins: the mean of their middle arrivals at SS and at FF, added
# One delay cell moves the two corners by different amounts, so trimming the sum to its
# target leaves equal and opposite errors at the two corners.
proc balance_figure {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [mid_arrival $pin slow] + [mid_arrival $pin fast]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance figure of the registers behind tile clock pins, from the pins and the tile's views
proc tile_register_figure {clock_pins view_pin} {
  set total 0.0
  foreach pin $clock_pins {
    set total [expr {$total + [mid_arrival $pin slow] + [mid_arrival $pin fast] \
      + [tile_insertion $::env(TILE_RESULTS)/views/noc_tile_slow.lib $view_pin [get_property $pin slew_max_rise]] \
      + [tile_insertion $::env(TILE_RESULTS)/views/noc_tile_fast.lib $view_pin [get_property $pin slew_min_rise]]}]
  }
  return [expr {$total / [llength $clock_pins]}]
}

# Centre of a pin in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Note the scan group of each group mux
proc note_clock_groups {} {
  foreach mux [clock_muxes fab_clk] {
    lassign $mux inst inverter shift_clock
    set ::mux_group([$inst getName]) [string index $shift_clock end]
  }
}

# Trace a clock pin back through buffers and gates to a mux
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[info exists ::mux_group([$inst getName])]} {
      return $::mux_group([$inst getName])
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Time the AHB-Lite inputs' hold 10 ps harder in the repair sessions
# Their budgets count from the register nearest the mean fab_clk arrival, and with both corners
# loaded that pick fell on another register than sign-off's one-corner session chose: the hold
# of ahb_hwdata into the gated staging registers read 8.1 ps here and 1.2 ps at sign-off. The
# functional modes therefore take the inputs' minimum delay 10 ps early while repair runs.
proc widen_ahb_hold {} {
  set inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
  foreach mode {func_slow func_fast} {
    set_mode $mode
    set reference [lindex [scene_reference fab_clk $mode] 0]
    set_input_delay -clock fab_clk -reference_pin $reference -min -10 $inputs
  }
  set_mode func_slow
}
