# Power of each cell, with its clock pin's share and its clock gate, at sign-off's activity

source [file join [file dirname [info script]] report_settings.tcl]
set report_label "POWER FAIL"
require_settings {POWER_LEVEL POWER_ACTIVITY POWER_SIGNOFF POWER_CORNER POWER_OUT POWER_ANNOTATE}
set level $::env(POWER_LEVEL)
set activity $::env(POWER_ACTIVITY)
set signoff $::env(POWER_SIGNOFF)
set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
set platform $::env(PLATFORM_DIR)
set report_label "POWER FAIL $level $activity"
file mkdir $out

# Sign-off's cell groups and activity
set groups_log $signoff/power/clocks.log
need_file $groups_log
if {$activity eq "workload"} {
  need_file $::env(POWER_ANNOTATE)
} elseif {$activity ne "shift"} {
  report_fail "activity must be workload or shift"
}

# Sign-off's layout, parasitics and port loads
read_signoff_run $platform $signoff $corner
set block [ord::get_db_block]

# Activity
if {$activity eq "workload"} {
  namespace eval ::so {}
  source $::env(POWER_ANNOTATE)
} else {
  # The shift settings are in the libraries' units, and sign-off's port loads in ns and pF
  set_cmd_units -time ps -capacitance fF
  source [file join [file dirname [info script]] shift_activity.tcl]
}

# Groups as sign-off's power check sorts them
set group_lines 0
set log [open $groups_log]
while {[gets $log line] >= 0} {
  if {[regexp {^GROUP (sequential|clock) (\S+)$} $line -> kind name]} {
    set group_of_cell($name) $kind
    incr group_lines
  }
}
close $log
if {$group_lines == 0} {
  report_fail "$groups_log names no sequential or clock cell"
}

# Power of each cell
set scene [sta::cmd_scene]
set registers {}
set cells 0
set total_w 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power_of($name) [sta::instance_power $inst $scene]
  set total_w [expr {$total_w + [lindex $power_of($name) 3]}]
  set master_of($name) [get_property $inst ref_name]
  set kind combinational
  if {[info exists group_of_cell($name)]} {
    set kind $group_of_cell($name)
  }
  set odb_inst [sta::sta_to_db_inst $inst]
  set odb_of($name) $odb_inst
  set name_of([$odb_inst getName]) $name
  if {[[$odb_inst getMaster] isBlock]} {
    set kind block
  }
  set kind_of($name) $kind
  set sta_inst($name) $inst
  if {$kind eq "sequential"} {
    lappend registers $inst
  }
  incr cells
}
puts "power_report: $cells cells, [format %.4f [expr {$total_w * 1e3}]] mW at $corner, $activity"

# Clock pin share of each register, with every other pin held still
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK" && [$pin net] ne "NULL"} {
      sta::set_power_pin_activity $pin 0.0 0.0
    }
  }
}
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  set clock_pin_w($name) [lindex [sta::instance_power $inst $scene] 0]
}

# Clock gate of each register, through buffers and inverters of the tree
proc gate_of_net {net} {
  if {[info exists ::gate_memo($net)]} {
    return $::gate_memo($net)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set gate $::name_of([$driver getName])
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set gate [gate_of_net [$input getNet]]
        }
      }
    }
  }
  set ::gate_memo($net) $gate
  return $gate
}
set gated 0
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  set gate_of($name) ""
  set clock_iterm [$odb_of($name) findITerm CLK]
  if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
    set gate_of($name) [gate_of_net [$clock_iterm getNet]]
  }
  if {$gate_of($name) ne ""} {
    incr gated
    lappend flops_of($gate_of($name)) $name
  }
}
puts "power_report: $gated of [llength $registers] registers behind a clock gate"

# Write each gate with its mean enable
set table [open $out/gates.tsv w]
puts $table "gate\tcell\tregisters\tenable_duty\tenable_toggles_per_ns"
foreach gate [lsort [array names flops_of]] {
  set enable ""
  foreach pin [get_pins -of_objects $sta_inst($gate)] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      set enable $pin
    }
  }
  if {$enable eq ""} {
    report_fail "clock gate $gate has no ENA pin"
  }
  lassign [get_property $enable activity] density duty origin
  puts $table [join [list $gate $master_of($gate) [llength $flops_of($gate)] $duty [expr {$density * 1e-9}]] \t]
}
close $table

# Write each cell with its neighbours, by which the unnamed ones are given a unit
set table [open $out/cells.tsv w]
puts $table "cell\tmaster\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tgate\tloads\tdrivers"
foreach name [lsort [array names power_of]] {
  lassign $power_of($name) internal switching leakage total
  set clock_pin 0.0
  set gate ""
  if {[info exists clock_pin_w($name)]} {
    set clock_pin $clock_pin_w($name)
    set gate $gate_of($name)
  }
  set loads {}
  set drivers {}
  foreach iterm [$odb_of($name) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_odb_name [[$other getInst] getName]
      if {![info exists name_of($other_odb_name)]} {
        continue
      }
      set other_name $name_of($other_odb_name)
      if {$other_name eq $name} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads $other_name
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend drivers $other_name
      }
    }
  }
  puts $table [join [list $name $master_of($name) $kind_of($name) $internal $switching $leakage $clock_pin $gate \
                       [join [lsort -unique $loads] ,] [join [lsort -unique $drivers] ,]] \t]
}
close $table

set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "design [$block getName]"
puts $summary "activity $activity"
puts $summary "corner $corner"
puts $summary "cells_mw [expr {$total_w * 1e3}]"
close $summary
puts "power_report: written to $out"
