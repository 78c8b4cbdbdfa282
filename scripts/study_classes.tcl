# Setup by class of path

# Settings of the run
# STUDY_LEVEL is tile or top, STUDY_ODB the placed database with its tree, STUDY_SDC the
# functional constraints and STUDY_OUT the folder for the tables.
set level $::env(STUDY_LEVEL)
set out $::env(STUDY_OUT)
file mkdir $out
if {$level eq "top"} {
  source $::env(FLOW_DIR)/top/settings.tcl
} else {
  source $::env(FLOW_DIR)/settings.tcl
}

# Open the placed database on global routes
open_stage $::env(STUDY_ODB) 1 $::env(STUDY_SDC)
if {$level eq "top"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
} else {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
puts "study: $level, [get_property [get_clocks fab_clk] period] ps fabric period, on global routes"

# Name a path's class from its endpoint, then its startpoint
proc tile_class {start end clock} {
  if {[string match "scan_in*" $start] || [string match "scan_out*" $end]} { return scan_ports }
  if {[regexp {^(mesh|cfg|lcl)_[^/]*$} $end]} { return output_ports }
  if {[string match "*entry_route*" $end]} { return route_compute }
  if {[string match "u_router/*" $end]} {
    if {[regexp {entry_(data|type)} $end]} { return buffer_writes }
    if {[string match "u_router/*" $start]} { return allocation_loop }
    return router_inputs
  }
  if {[string match "u_monitor/u_table/*" $end] || [string match "u_monitor/u_table/*" $start]} { return range_table }
  if {[string match "u_monitor/*" $end]} { return monitor_check }
  if {[string match "u_local_port/*" $end]} {
    return [expr {$clock eq "cpl_clk" ? "local_port_chiplet" : "boundary_fifos_fabric"}]
  }
  return other
}

proc top_class {start end clock} {
  foreach name [list $end $start] {
    if {[regexp {^scan_|/scan_(in|out)} $name]} { return scan_ports }
    if {[string match "u_link_*" $name]} { return link_registers }
    if {[string match "u_relay_*" $name]} { return configuration_relays }
    if {[regexp {^(u_control/|ahb_|irq_)} $name]} { return ahb_slave_and_log }
    if {[string match "u_test_control/*" $name]} { return test_controller }
    if {[string match "cpl*" $name]} { return bump_ports }
  }
  if {[string match "u_tile_*" $end] && [string match "u_tile_*" $start]} { return tile_to_tile }
  return other
}

# Split a path into cell and wire delay, its start and its capture clock
# The start is the arrival at the startpoint: the launch clock and clock-to-output at a
# register, the input delay at a port.
proc path_shares {path_end} {
  set cell 0.0
  set wire 0.0
  set previous ""
  foreach point [$path_end points] {
    set arrival [$point arrival]
    if {$previous eq ""} {
      set launch $arrival
    } elseif {[get_property [$point pin] direction] eq "output"} {
      set cell [expr {$cell + $arrival - $previous}]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list $cell $wire $launch [$path_end target_clk_delay]]
}

# Time every endpoint at the slow corner and sort the paths into classes
proc time_classes {label} {
  global level out
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]
  set table [open $out/${label}_paths.tsv w]
  puts $table "class\tslack_ps\tcell_ps\twire_ps\tstart_ps\tcapture_clock_ps\tstartpoint\tendpoint"
  set rows {}
  foreach path_end $paths {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    set clock [$path_end target_clk]
    set class [${level}_class $start $end [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]]
    lassign [path_shares $path_end] cell wire launch capture
    lappend rows [list $class [expr {[$path_end slack] * 1e12}] [expr {$cell * 1e12}] [expr {$wire * 1e12}] \
      [expr {$launch * 1e12}] [expr {$capture * 1e12}] $start $end]
  }
  set rows [lsort -real -index 1 $rows]
  foreach row $rows {
    puts $table [join [list [lindex $row 0] {*}[lmap value [lrange $row 1 5] {format %.1f $value}] {*}[lrange $row 6 7]] \t]
  }
  close $table
  puts "study: $label, [llength $rows] endpoints timed"
  return $rows
}

# Swap every cell on a failing path to its super-low Vt twin
proc swap_failing_to_slvt {} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [$path_end points] {
      set inst [[$point pin] instance]
      if {$inst ne "NULL" && $inst ne ""} {
        dict set names [get_full_name $inst] $inst
      }
    }
  }

  # Swap once the paths are read, since a swap retimes them
  set swapped 0
  foreach inst [dict values $names] {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {$lib_cell eq ""} { continue }
    set cell [get_name $lib_cell]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base flavor]} { continue }
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} { continue }
    # Skip the port buffers that the flow holds
    if {[catch {replace_cell $inst [lindex $twin 0]}]} { continue }
    incr swapped
  }
  return $swapped
}

set before [time_classes placed]
set swapped [swap_failing_to_slvt]
puts "study: $swapped cells on failing paths swapped to super-low Vt"
set after [time_classes slvt]

# Summarize each class before and after the swap
set summary [open $out/classes.tsv w]
puts $summary "class\tendpoints\tfailing\tworst_ps\ttns_ps\tworst_after_slvt_ps\tfailing_after_slvt\ttns_after_slvt_ps"
set classes [lsort -unique [lmap row $before {lindex $row 0}]]
foreach class $classes {
  foreach label {before after} {
    set count($label) 0
    set failing($label) 0
    set worst($label) 1e9
    set tns($label) 0.0
    foreach row [set $label] {
      if {[lindex $row 0] ne $class} { continue }
      set slack [lindex $row 1]
      incr count($label)
      set worst($label) [expr {min($worst($label), $slack)}]
      if {$slack < 0} {
        incr failing($label)
        set tns($label) [expr {$tns($label) + $slack}]
      }
    }
  }
  puts $summary [join [list $class $count(before) $failing(before) [format %.1f $worst(before)] [format %.0f $tns(before)] \
    [format %.1f $worst(after)] $failing(after) [format %.0f $tns(after)]] \t]
  puts [format "study: %-22s worst %7.1f ps, %5d failing, after SLVT %7.1f ps, %5d failing" \
    $class $worst(before) $failing(before) $worst(after) $failing(after)]
}
puts $summary "swapped_cells\t$swapped"
close $summary
puts "study: tables in $out"
