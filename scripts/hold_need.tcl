# Top hold need before repair

source $::env(FLOW_DIR)/top/settings.tcl

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "balance"}]
set out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$reports/hold_need_$stage"}]
open_modes $results/$stage.odb $results/$stage.spef
set_routing_layers -signal M2-M7 -clock M4-M7

# Report the port budgets' reference registers
set report [open $out.clocks w]
set clock_scenes {fab_clk {func_fast func_slow} shift_clk0 {shift_fast shift_slow} shift_clk1 {shift_fast shift_slow}
  shift_clk2 {shift_fast shift_slow} shift_clk3 {shift_fast shift_slow}}
foreach {clock scenes} $clock_scenes {
  foreach scene $scenes {
    set chosen [lindex [scene_reference $clock $scene] 0]
    if {$chosen ne ""} {
      puts $report [format "%-10s %-10s reference %s early %.1f late %.1f" $scene $clock [get_full_name $chosen] \
        [reference_latency $chosen $clock $scene -min] [reference_latency $chosen $clock $scene -max]]
    }
  }
}

# Report the mean arrival at the tiles' clock pins and at the top's registers
proc spread {values} {
  return [format "%4d pins, mean %.1f, least %.1f, most %.1f" [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach {clock scenes} $clock_scenes {
  foreach scene $scenes {
    puts $report [format "%-10s %-10s tiles     %s" $scene $clock [spread [lmap pin [get_pins u_tile_*/$clock] {mid_arrival $pin $scene}]]]
  }
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    puts $report [format "%-10s %-10s registers %s" $scene $clock [spread [dict values $pins]]]
  }
}
close $report
puts "hold_need: clock arrivals in $out.clocks"

# Write the hold slack of every endpoint within 30 ps
proc write_slacks {file} {
  set table [open $file w]
  foreach scene {func_fast shift_fast func_slow shift_slow} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 30]
    foreach path $paths {
      puts $table [format "%s\t%s\t%s\t%.2f" $scene [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
    puts "hold_need: $scene, [llength $paths] endpoints within 30 ps"
  }
  close $table
  puts "hold_need: wrote $file"
}

# Write the paths to the endpoints named in HOLD_PATHS
proc write_paths {file} {
  if {![info exists ::env(HOLD_PATHS)]} {
    return
  }
  file delete $file
  foreach endpoint [split $::env(HOLD_PATHS) ,] {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
      set pins [get_ports -quiet $endpoint]
    }
    if {![llength $pins]} {
      puts "hold_need: no pin or port $endpoint"
      continue
    }
    foreach scene {func_fast shift_fast} {
      report_checks -path_delay min -scenes $scene -to $pins -format full_clock_expanded -digits 2 >> $file
    }
  }
}

write_slacks $out.with.tsv
write_paths $out.with_paths.rpt

# Take every hold cell out
# A cell that drives a port hands the port's net its driver, and any other cell's loads go back
# onto its input net. The joined nets lose their extracted wires and are estimated again, which
# reads those paths a few ps faster, so the figures are estimates.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*/)?hold\d+$} [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    set kept $output_net
    set dropped $input_net
  } else {
    set kept $input_net
    set dropped $output_net
  }
  foreach iterm [$dropped getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $kept
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $dropped
  incr removed
}
puts "hold_need: $removed hold cells taken out"

write_slacks $out.without.tsv
write_paths $out.without_paths.rpt
