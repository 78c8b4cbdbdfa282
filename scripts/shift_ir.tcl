# Static IR drop at shift activity

# Settings of the run
# Every IR_ variable must be set, empty where it does not apply.
source [file join [file dirname [info script]] report_settings.tcl]
set report_label "IR FAIL"
require_settings {IR_LEVEL IR_SIGNOFF IR_POWER_REPORT IR_BLOCK_POWER IR_SOURCES IR_SHARE_PCT IR_OUT IR_CORNER
                  IR_VOLTS}
set platform $::env(PLATFORM_DIR)
set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set corner $::env(IR_CORNER)
set supply_volts $::env(IR_VOLTS)
set share_pct $::env(IR_SHARE_PCT)
set report_label "IR FAIL $level"
file mkdir $out

# Read the blocks' own shift power
# Their timing views carry no power, so each instance of a hardened block gets the power that
# the block's own run of this script found. That run must have read the same corner.
set block_mw 0.0
if {$::env(IR_BLOCK_POWER) ne ""} {
  need_file $::env(IR_BLOCK_POWER)
  set report [open $::env(IR_BLOCK_POWER)]
  set text [read $report]
  close $report
  if {![regexp -line {^power_mw\s+([\d.eE+-]+)$} $text -> block_mw] ||
      ![regexp -line {^design\s+(\S+)$} $text -> block_master]} {
    report_fail "$::env(IR_BLOCK_POWER) has no design and power_mw line"
  }
  if {![regexp -line {^corner\s+(\S+)$} $text -> block_corner]} {
    report_fail "$::env(IR_BLOCK_POWER) has no corner line; run the block again"
  }
  if {$block_corner ne $corner} {
    report_fail "$::env(IR_BLOCK_POWER) is from corner $block_corner, this run is at $corner"
  }
}

# Read sign-off's routed layout, parasitics and port loads
puts "shift_ir: $level from $::env(IR_SIGNOFF) at $corner, [format %.2f $supply_volts] V"
set libs [read_signoff_run $platform $::env(IR_SIGNOFF) $corner]
set block [ord::get_db_block]

# Check that every plain Liberty file states the supply of this run
# The kit's compressed files share the supply of its plain SEQ files of the same corner.
foreach lib $libs {
  if {[file extension $lib] eq ".gz"} {
    continue
  }
  set library [open $lib]
  set header [read $library 4000]
  close $library
  if {![regexp {voltage_map\s*\(\s*"?VDD"?\s*,\s*([\d.]+)\s*\)} $header -> lib_volts]} {
    report_fail "$lib states no VDD voltage_map"
  }
  if {abs($lib_volts - $supply_volts) > 1e-6} {
    report_fail "$lib is for $lib_volts V, this run is at $supply_volts V"
  }
}

# Run the shift phases with every clock gate open
# The shift settings are in the libraries' units.
set_cmd_units -time ps -capacitance fF
source [file join [file dirname [info script]] shift_activity.tcl]

# Add the hardened blocks' own shift power
if {$::env(IR_BLOCK_POWER) ne ""} {
  set blocks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$block_mw / 1000.0}]
      incr blocks
    }
  }
  if {$blocks == 0} {
    report_fail "no instance of $block_master"
  }
  puts "shift_ir: $blocks $block_master instances at [format %.3f $block_mw] mW each"
}

# Report the power
report_power -digits 5 > $out/power.rpt
set total_mw ""
set report [open $out/power.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total_w]} {
    set total_mw [expr {$total_w * 1000.0}]
  }
}
close $report
if {$total_mw eq ""} {
  report_fail "no total in $out/power.rpt"
}
set level_mw $total_mw
if {$block_mw > 0.0} {
  set level_mw [expr {$total_mw + $blocks * $block_mw}]
}
puts "shift_ir: cell power [format %.3f $total_mw] mW at $corner"

# Read the power report's figures of the same activity
set summary_file $::env(IR_POWER_REPORT)
need_file $summary_file
set report [open $summary_file]
set summary_lines [split [read $report] "\n"]
close $report
set reported [dict create]
foreach line $summary_lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
    report_fail "unreadable line in $summary_file: $line"
  }
  dict set reported $key $value
}
foreach {key expected} [list level $level design [$block getName] activity shift corner $corner] {
  if {![dict exists $reported $key]} {
    report_fail "$summary_file has no $key line"
  }
  if {[dict get $reported $key] ne $expected} {
    report_fail "$summary_file is for $key [dict get $reported $key], this run is for $expected"
  }
}

# Compare with the power report, at most 1% apart
# The report's total takes each tile at the tile's own report, so the own cells are compared too.
set comparisons [list "power at shift" $level_mw total_mw]
if {$block_mw > 0.0} {
  lappend comparisons "power of own cells" $total_mw cells_mw
}
set power_failed 0
foreach {label here key} $comparisons {
  if {![dict exists $reported $key] || ![string is double -strict [dict get $reported $key]] ||
      [dict get $reported $key] <= 0.0} {
    report_fail "$summary_file has no $key figure"
  }
  set there [dict get $reported $key]
  set apart [expr {100.0 * abs($here - $there) / $there}]
  set figures [format "%s %.3f mW here and %.3f mW in %s, %.2f%% apart" $label $here $there $summary_file $apart]
  if {$apart > 1.0} {
    puts "$report_label: $figures, more than 1%"
    set power_failed 1
  } else {
    puts "shift_ir: $figures"
  }
}
if {$power_failed} {
  exit 1
}

# Write the level's power for the level above
if {$level ne "top"} {
  set summary [open $out/power.txt w]
  puts $summary "design [$block getName]"
  puts $summary "corner $corner"
  puts $summary "power_mw $total_mw"
  close $summary
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Write the feed points of each rail
# A level without sources is fed over its supply pins, which analyze_power_grid takes by itself.
# Sources are points on the nets' wires, each a square of source_size um.
set source_size 1.0
set sources_file $::env(IR_SOURCES)
set volts(VDD) $supply_volts
set volts(VSS) 0.0
foreach net {VDD VSS} {
  set vsrc($net) ""
  if {$sources_file eq ""} {
    continue
  }
  need_file $sources_file
  set toml [open $sources_file]
  set text [read $toml]
  close $toml
  set start [string first "sources.$net =" $text]
  if {$start < 0} {
    report_fail "$sources_file has no sources.$net list"
  }
  set end [string first "\n\]" $text $start]
  if {$end < 0} {
    report_fail "the sources.$net list in $sources_file does not end"
  }
  set points [string range $text $start $end]

  # Find the net's wires on its top layer, which every feed point must lie on
  set top_level 0
  set top_boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set box_level [[$box getTechLayer] getRoutingLevel]
      if {$box_level > $top_level} {
        set top_level $box_level
        set top_layer [[$box getTechLayer] getName]
        set top_boxes {}
      }
      if {$box_level == $top_level} {
        lappend top_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$top_level == 0} {
    report_fail "$net has no special wires"
  }

  set vsrc($net) $out/$net.vsrc
  set feed [open $vsrc($net) w]
  set count 0
  foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $points] {
    if {$layer ne $top_layer} {
      close $feed
      report_fail "source of $net on $layer at ($x, $y), but the net's top layer is $top_layer"
    }
    set point_x [ord::microns_to_dbu $x]
    set point_y [ord::microns_to_dbu $y]
    set on_wire 0
    foreach box $top_boxes {
      lassign $box x1 y1 x2 y2
      if {$point_x >= $x1 && $point_x <= $x2 && $point_y >= $y1 && $point_y <= $y2} {
        set on_wire 1
        break
      }
    }
    if {!$on_wire} {
      close $feed
      report_fail "source of $net at ($x, $y) is on no $top_layer wire of the net"
    }
    puts $feed "$x, $y, $source_size, $volts($net)"
    incr count
  }
  close $feed
  if {$count == 0} {
    report_fail "sources.$net in $sources_file holds no point"
  }
  puts "shift_ir: $net fed at $count points from $sources_file"
}

# Resistance of the metal at 100 C
# The kit's wire values state no temperature and are taken to hold at 25 C. Copper's resistance rises by 0.39% a kelvin
# (CRC Handbook of Chemistry and Physics, resistivity of metals), 1.29 times over the 75 K up to
# the specification's 100 C; thin lines rise somewhat less. Every wire and cut of the grid scales
# alike and the cells' currents stay, so each drop scales by the same factor. The verdict reads
# the kit's values, as sign-off's ir check does.
set hot_scale [expr {1.0 + 0.0039 * (100.0 - 25.0)}]

# Solve each rail
set verdict PASS
set figures {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $volts($net)
  set options [list -net $net -voltage_file $out/$net.voltage.csv]
  if {$vsrc($net) ne ""} {
    lappend options -vsrc $vsrc($net)
  }
  analyze_power_grid {*}$options

  # Find the worst drop at any instance pin
  need_file $out/$net.voltage.csv
  set csv [open $out/$net.voltage.csv]
  gets $csv header
  set worst 0.0
  set worst_at ""
  set pins 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      close $csv
      report_fail "unreadable line in $out/$net.voltage.csv: $line"
    }
    lassign $fields inst term layer x y voltage
    set drop [expr {abs($volts($net) - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$inst $term at ($x, $y)"
    }
    incr pins
  }
  close $csv
  if {$pins == 0} {
    report_fail "no pin voltage in $out/$net.voltage.csv"
  }
  set pct [expr {100.0 * $worst / $supply_volts}]
  puts [format "shift_ir: %s worst drop %.2f mV (%.3f%% of %.2f V) at %s, over %d pins; %.3f%% with the metal at 100 C" \
    $net [expr {$worst * 1000.0}] $pct $supply_volts $worst_at $pins [expr {$pct * $hot_scale}]]
  if {$pct > $share_pct} {
    set verdict FAIL
  }
  lappend figures [format "%s %.3f%%" $net $pct]
}

# Judge against the level's share
if {$block_mw > 0.0} {
  set load [format "%.3f mW in own cells and %d x %.3f mW in %s" $total_mw $blocks $block_mw $block_master]
} else {
  set load [format "%.3f mW" $total_mw]
}
set summary [format "IR %s %s: %s of %.2f V against a share of %.2f%%, %s at shift, corner %s" $verdict $level \
  [join $figures ", "] $supply_volts $share_pct $load $corner]
puts $summary
set result [open $out/ir.rpt w]
puts $result $summary
close $result
if {$verdict ne "PASS"} {
  exit 1
}
