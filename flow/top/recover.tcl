# Top threshold-voltage recovery on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

open_modes $results/eco.odb $results/eco.spef
report_scenes $reports/recover_before.rpt

# Slack that every swap must leave
# The ECO repairs setup to 20 ps, and sign-off has read the top's worst port up to 5 ps worse
# than this session does.
set setup_margin 20
set hold_margin 2

report_check_types -max_slew -max_capacitance -violators > $reports/recover_limits_before.rpt
recover_flavors $setup_margin $hold_margin

# Give paths that the ECO's routing left short a faster flavor
# The ECO repairs on the extraction from before its own routes, and its hold cells on the scan
# outputs can leave their functional setup under the margin once routed (1.6 ps at one output).
# Cells on such paths step down one flavor, RVT to LVT and LVT to SLVT, where hold keeps its
# margin, until each path meets the setup margin or has no cell left to swap.
proc faster_flavor {name} {
  foreach {from to} {R L L SL} {
    if {[string match *_ASAP7_75t_$from $name]} {
      return [regsub "_$from\$" $name "_$to"]
    }
  }
  return ""
}

proc restore_short_paths {setup_margin hold_margin} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 4} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst in {"" NULL}} {
          continue
        }
        if {![keeps_flavor $inst]} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set round_swaps 0
    foreach inst [dict values $cells] {
      set target [faster_flavor [[$inst getMaster] getName]]
      if {$target eq "" || [$db findMaster $target] eq "NULL"} {
        continue
      }
      set before [cell_slack $inst max]
      set original [$inst getMaster]
      $inst swapMaster [$db findMaster $target]
      if {[cell_slack $inst max] <= $before || [cell_slack $inst min] < $hold_margin} {
        $inst swapMaster $original
      } else {
        incr round_swaps
      }
    }
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  puts "Recovery: $swapped cells on short paths took a faster flavor"
}

restore_short_paths $setup_margin $hold_margin

# Give the drivers of edges over their limit a faster flavor
# Delay cells of the ECO's hold repair drive wires weakly, and two on long scan-output wires drove
# 328 ps edges at SS on this extraction, over the 320 ps limit. The ECO's own slew repair reads
# the wires from before its routes and does not see them.
proc restore_slews {hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < 2} {incr round} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach {all pin} [regexp -all -inline -line {^(\S+)/\S+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
      set inst [$block findInst $pin]
      if {$inst ne "NULL" && ![keeps_flavor $inst]} {
        dict set drivers $pin $inst
      }
    }
    if {![dict size $drivers]} {
      break
    }
    foreach inst [dict values $drivers] {
      set target [faster_flavor [[$inst getMaster] getName]]
      if {$target eq "" || [$db findMaster $target] eq "NULL"} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster [$db findMaster $target]
      if {[cell_slack $inst min] < $hold_margin} {
        $inst swapMaster $original
      } else {
        incr swapped
      }
    }
  }
  puts "Recovery: $swapped drivers of slow edges took a faster flavor"
}

restore_slews $hold_margin

save_stage recover
report_scenes $reports/recover_after.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/recover_limits.rpt
