# Flat timing across the hierarchy

# Read the run's settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set level [setting FLAT_LEVEL top]
set mode [setting FLAT_MODE func]
set corner_tag [setting FLAT_CORNER SS]
set design [expr {$level eq "tile" ? "noc_tile" : "noc_top"}]
set out_dir [file normalize [setting FLAT_OUT $project/build/flat/${level}_${mode}_$corner_tag]]
set sdc_file [setting FLAT_SDC $project/constraints/${design}_$mode.sdc]
set tile_netlist [setting FLAT_TILE_NETLIST $project/build/tile/noc_tile_final.v]
set tile_spef [setting FLAT_TILE_SPEF $project/build/tile/noc_tile.spef]
set top_netlist [setting FLAT_TOP_NETLIST $project/build/top/noc_top_final.v]
set top_spef [setting FLAT_TOP_SPEF $project/build/top/noc_top.spef]
# Keep to the run's threads
# The open timer has no such command and takes them from its command line.
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting FLAT_THREADS 4]
}
set problems {}
if {![info exists verdict_label]} {
  set verdict_label FLAT
}

proc progress {text} {
  puts "flat_timing: $text"
}

proc problem {text} {
  lappend ::problems $text
  puts "flat_timing: error: $text"
}

proc stop_on_problems {stage} {
  if {[llength $::problems]} {
    finish "stopped at the $stage"
  }
}

# Print the verdict and leave
proc finish {figures} {
  set verdict [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  set line "$::verdict_label $verdict $::level $::mode $::corner_tag: $figures"
  if {[llength $::problems]} {
    set shown [lrange $::problems 0 3]
    if {[llength $::problems] > 4} {
      lappend shown "[expr {[llength $::problems] - 4}] more"
    }
    append line " ([join $shown {; }])"
  }
  puts $line
  set channel [open $::out_dir/verdict.txt w]
  puts $channel $line
  close $channel
  exit [expr {$verdict eq "FAIL"}]
}

# Read a file, or note why not
proc read_checked {command file args} {
  if {![file readable $file]} {
    problem "cannot read $file"
    return 0
  }
  if {[catch {$command {*}$args $file} message]} {
    problem "$command [file tail $file]: $message"
    return 0
  }
  return 1
}

progress "$level, $mode mode, $corner_tag corner, results in $out_dir"
file mkdir $out_dir

# Take the kit's Liberty lists from the layout settings
# The settings make a reports folder under RESULTS, which is the run's own here.
set ::env(RESULTS) $out_dir
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $project/flow/settings.tcl
set library_corner ""
foreach {name tag} [array get corner_names] {
  if {$tag eq $corner_tag} {
    set library_corner $name
  }
}
if {$library_corner eq "" || $corner_tag ni {SS FF}} {
  problem "corner $corner_tag is neither SS nor FF"
  finish "nothing timed"
}

# Read the kit and the PHY view of one corner
progress "[llength $lib_files($library_corner)] kit Liberty files of the $library_corner corner"
foreach lib $lib_files($library_corner) {
  read_checked read_liberty $lib
}
if {$level eq "top"} {
  read_checked read_liberty $project/views/d2d_phy_[string tolower $corner_tag].lib
}

# Read the netlists, the tile as a module
progress "netlists"
read_checked read_verilog $tile_netlist
if {$level eq "top"} {
  read_checked read_verilog $top_netlist
}
stop_on_problems netlists

# Link, refusing cells that no Liberty holds
if {[catch {link_design -no_black_boxes $design} linked]} {
  set linked [link_design $design]
}
if {$linked eq "0" || ![llength [get_cells *]]} {
  problem "$design did not link"
  finish "nothing timed"
}
set tile_names {}
set phy_names {}
if {$level eq "top"} {
  set tile_names [lsort [lmap cell [get_cells -filter "ref_name == noc_tile" *] {get_full_name $cell}]]
  set phy_names [lsort [lmap cell [get_cells -filter "ref_name == d2d_phy" *] {get_full_name $cell}]]
  if {![llength $tile_names] || ![llength $phy_names]} {
    problem "the top holds [llength $tile_names] tiles and [llength $phy_names] PHYs"
  }
  progress "[llength $tile_names] tiles and [llength $phy_names] PHYs"
}

# Read the parasitics, the tile's once for each instance
progress "parasitics"
if {$level eq "top"} {
  read_checked read_spef $top_spef
  foreach tile $tile_names {
    read_checked read_spef $tile_spef -path $tile
  }
} else {
  read_checked read_spef $tile_spef
}

# Check that every driver with a load is annotated
# The adders' carry outputs that synthesis left without a load are the only drivers expected here.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  problem "parasitic annotation report not understood"
} else {
  set loaded_unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      problem "unannotated driver $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded_unannotated
    }
  }
  progress "$unannotated unannotated drivers, $loaded_unannotated of them with loads, $partial partly annotated"
  if {$loaded_unannotated || $partial} {
    problem "$loaded_unannotated loaded drivers without parasitics and $partial partly annotated"
  }
}

stop_on_problems parasitics

# Read the constraints of the mode behind the built tree
progress "constraints [file tail $sdc_file]"
set ::clock_tree_built 1
read_checked read_sdc $sdc_file

# Bound the tiles' own crossings as the tile's functional constraints do
# The top's constraints were written against the tile's timing view, in which fab_clk and
# cpl_clk never meet. Flat, each tile's boundary FIFOs and synchronizers join fab_clk to the
# tile's chiplet clock, which only that tile and its PHY receive, so the tile's exceptions are
# repeated for each chiplet clock.
if {$level eq "top" && $mode eq "func"} {
  set fab_period [get_property [get_clocks fab_clk] period]
  foreach chiplet_clock [get_clocks cpl*_clk] {
    set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to $chiplet_clock
    set_max_delay $fab_period -ignore_clock_latency -from $chiplet_clock -to [get_clocks fab_clk]
    set_false_path -hold -from [get_clocks fab_clk] -to $chiplet_clock
    set_false_path -hold -from $chiplet_clock -to [get_clocks fab_clk]
  }
}
set_propagated_clock [all_clocks]

# Check the time unit and the mode's clocks
with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
  problem "the session's time unit is not 1 ps"
}
set live_clocks [expr {$mode eq "func" ? "fab_clk cpl*_clk" : "shift_clk*"}]
if {![llength [get_clocks -quiet $live_clocks]]} {
  problem "no clock of $live_clocks"
}
foreach clock [get_clocks -quiet $live_clocks] {
  if {![llength [all_registers -clock $clock]]} {
    problem "[get_name $clock] reaches no register"
  }
}

if {[info exists flat_load_only]} {
  return
}
stop_on_problems constraints

# Name the regions that a path can start or end in
set port_names [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set port_names [get_full_name $port] 1
}

proc region {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::port_names $name]} {
    return port
  }
  if {$::level eq "tile"} {
    return tile:noc_tile
  }
  set head [lindex [split $name /] 0]
  if {$head in $::tile_names} {
    return tile:$head
  }
  if {$head in $::phy_names} {
    return phy
  }
  return top
}

proc path_class {start end} {
  if {$start eq "port" || $end eq "port"} {
    return port
  }
  if {[string match tile:* $start] && [string match tile:* $end]} {
    return [expr {$start eq $end ? "tile_internal" : "tile_to_tile"}]
  }
  if {[string match tile:* $end]} {
    return [expr {$start eq "phy" ? "phy_to_tile" : "top_to_tile"}]
  }
  if {[string match tile:* $start]} {
    return [expr {$end eq "phy" ? "tile_to_phy" : "tile_to_top"}]
  }
  return top_internal
}

# Count a set of paths: endpoints, worst slack, total negative slack, misses
proc path_figures {paths} {
  set worst ""
  set total 0.0
  set misses 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr misses
    }
  }
  return [list [llength $paths] $worst $total $misses]
}

proc format_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Time every endpoint at each check
set summary [open $out_dir/summary.tsv w]
puts $summary "level\tmode\tcorner\tcheck\tclass\tendpoints\tworst_ps\ttns_ps\tmisses"
set path_count_limit 10000000
set figures {}

foreach {check side} {setup max hold min} {
  progress "$check: every endpoint"

  # Take the worst and total slack of the design
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    problem "$check: no worst slack"
    set worst ""
  }

  # Sort every endpoint's worst path into its class
  set paths [find_timing_paths -path_delay $side -group_path_count $path_count_limit -endpoint_path_count 1]
  if {![llength $paths]} {
    problem "$check: no paths"
  }
  set classes [dict create]
  set register_paths {}
  set ranked {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class [region $start] [region $end]]
    dict lappend classes $class $path
    if {$class ne "port"} {
      lappend register_paths $path
    }
    lappend ranked [list [get_property $path slack] $class [get_full_name $start] [get_full_name $end]]
  }
  lassign [path_figures $paths] endpoints sweep_worst sweep_total misses
  if {$worst ne "" && $sweep_worst ne "" && abs($sweep_worst - $worst) > 0.05} {
    problem "$check: the endpoint sweep found [format_ps $sweep_worst] ps against a worst slack of [format_ps $worst] ps"
  }
  dict set classes registers $register_paths
  puts $summary "$level\t$mode\t$corner_tag\t$check\tall\t$endpoints\t[format_ps $worst]\t[format_ps $total]\t$misses"
  puts [format "  %-14s %9s %10s %12s %7s" class endpoints "worst ps" "TNS ps" misses]
  puts [format "  %-14s %9d %10s %12s %7d" all $endpoints [format_ps $worst] [format_ps $total] $misses]
  foreach class [lsort [dict keys $classes]] {
    lassign [path_figures [dict get $classes $class]] class_endpoints class_worst class_total class_misses
    puts $summary "$level\t$mode\t$corner_tag\t$check\t$class\t$class_endpoints\t[format_ps $class_worst]\t[format_ps $class_total]\t$class_misses"
    puts [format "  %-14s %9d %10s %12s %7d" $class $class_endpoints [format_ps $class_worst] [format_ps $class_total] $class_misses]
    set class_figures($check,$class) [list $class_worst $class_total $class_misses]
  }

  # Judge the paths between registers
  # Port budgets count from a reference register at the mean arrival. Flat, that mean takes in
  # every tile register, while sign-off of each level takes only that level's own, so port
  # paths are listed here and judged by sign-off.
  if {![llength $register_paths]} {
    problem "$check: no paths between registers"
    continue
  }
  lassign $class_figures($check,registers) register_worst register_total register_misses
  lappend figures "$check WNS [format_ps $register_worst] ps TNS [format_ps $register_total] ps ($register_misses misses)"
  if {$register_worst < 0} {
    problem "$check misses by [format_ps $register_worst] ps between registers"
  }

  # List the worst endpoints and write the worst path of each group
  set listing [open $out_dir/reports/${check}_endpoints.rpt w]
  puts $listing [format "%10s  %-14s  %s" "slack ps" class "startpoint -> endpoint"]
  set shown 0
  foreach row [lsort -real -index 0 $ranked] {
    lassign $row slack class start end
    puts $listing [format "%10.1f  %-14s  %s -> %s" $slack $class $start $end]
    if {[incr shown] <= 5} {
      puts [format "  %10.1f  %-14s  %s -> %s" $slack $class $start $end]
    }
    if {$shown >= 200} {
      break
    }
  }
  close $listing
  report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -digits 1 > $out_dir/reports/${check}_paths.rpt
}

# Time the paths across the tile boundary that the plan names
# PHY to tile hold is the chiplet clock's balance between each PHY and its tile, and the link
# paths run from one tile's output register to the link register and from there into the next
# tile. Credits cross the channel with no register at the top. In shift mode the top's
# constraints drop hold between each PHY's chiplet clock and its tile's last phase, so the PHY
# groups have setup paths alone there.
if {$level eq "top"} {
  set groups [dict create]
  foreach phy $phy_names {
    dict lappend groups phy_to_tile {*}[get_pins $phy/lcl_* -filter "direction == output"]
    dict lappend groups tile_to_phy {*}[get_pins $phy/lcl_* -filter "direction == input"]
  }
  foreach tile $tile_names {
    foreach field {valid vc type* data*} {
      dict lappend groups tile_to_link {*}[get_pins $tile/mesh_*_tx_$field]
      dict lappend groups link_to_tile {*}[get_pins $tile/mesh_*_rx_$field]
    }
    dict lappend groups credit_tile_to_tile {*}[get_pins $tile/mesh_*_rx_credit*]
  }

  puts [format "  %-20s %-6s %9s %10s %12s %7s" group check endpoints "worst ps" "TNS ps" misses]
  set group_report $out_dir/reports/groups.rpt
  close [open $group_report w]
  foreach group {phy_to_tile tile_to_phy tile_to_link link_to_tile credit_tile_to_tile} {
    set pins [dict get $groups $group]
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -through $pins -group_path_count $path_count_limit \
        -endpoint_path_count 1]
      lassign [path_figures $paths] endpoints worst total misses
      puts $summary "$level\t$mode\t$corner_tag\t$check\t$group\t$endpoints\t[format_ps $worst]\t[format_ps $total]\t$misses"
      puts [format "  %-20s %-6s %9d %10s %12s %7d" $group $check $endpoints [format_ps $worst] [format_ps $total] $misses]
      if {!$endpoints && $check eq "hold" && $mode eq "shift" && $group in {phy_to_tile tile_to_phy}} {
        continue
      }
      if {!$endpoints} {
        problem "$group: no $check paths through [llength $pins] pins"
        continue
      }
      if {($check eq "setup" && $corner_tag eq "SS") || ($check eq "hold" && $corner_tag eq "FF")} {
        lappend figures "$group $check [format_ps $worst] ps"
      }
      report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 1 >> $group_report
    }
  }
}

# Add the port figures to the verdict
foreach check {setup hold} {
  if {[info exists class_figures($check,port)]} {
    lappend figures "ports $check [format_ps [lindex $class_figures($check,port) 0]] ps (for sign-off)"
  }
}

# Record the constraint gaps
check_setup -verbose > $out_dir/reports/check_setup.rpt

close $summary
finish [join $figures ", "]
