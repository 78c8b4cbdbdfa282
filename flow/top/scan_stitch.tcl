# Top scan chains

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/spares.odb
set block [ord::get_db_block]

# Take the top's own eight chains, two a group, from the last scan ports
set chains_per_group 2
set chain_limit 600
set first_port [expr {[llength [get_ports scan_in*]] - 4 * $chains_per_group}]
set band_height 4.0
set sync_first_stage {*/first_stage*}

# Find the group of each group mux
# The RTL spreads the top's flops over the four groups; the chains follow that choice.
note_clock_groups

# Find the clock gate nearest a clock pin, or nothing for an ungated flop
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Collect the scan flops of each group
for {set g 0} {$g < 4} {incr g} {
  set group_flops($g) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [$inst findITerm CLK]]
  if {$group eq ""} {
    error "[$inst getName]: clock does not come from a group mux"
  }
  lassign [$inst getLocation] x y
  set region [$inst getRegion]
  set fence [expr {$region eq "NULL" ? "" : [$region getName]}]
  lappend group_flops($group) [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $fence \
    [clock_gate [$inst findITerm CLK]]]
}

# Order flops fence by fence, gate by gate, and along bands within each
# A group's flops lie in several channels, so a chain finishes one channel before the next.
# The flops behind one clock gate stay together: their clock comes some 100 ps after an
# ungated flop's, and each step between the two needed hold buffers (639 chains of them
# into the log's entries when the chains went by place alone).
proc band_key {x y band_height} {
  set band [expr {int($y / $band_height)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}
proc serpentine {flops band_height} {
  array set sum_x {}
  array set sum_y {}
  array set count {}
  foreach flop $flops {
    set cluster [list [lindex $flop 3] [lindex $flop 4]]
    if {![info exists count($cluster)]} {
      set sum_x($cluster) 0.0
      set sum_y($cluster) 0.0
      set count($cluster) 0
    }
    set sum_x($cluster) [expr {$sum_x($cluster) + [lindex $flop 1]}]
    set sum_y($cluster) [expr {$sum_y($cluster) + [lindex $flop 2]}]
    incr count($cluster)
  }
  set keyed {}
  foreach flop $flops {
    set cluster [list [lindex $flop 3] [lindex $flop 4]]
    lassign [band_key [expr {$sum_x($cluster) / $count($cluster)}] [expr {$sum_y($cluster) / $count($cluster)}] \
      [expr {4 * $band_height}]] cluster_band cluster_along
    lassign [band_key [lindex $flop 1] [lindex $flop 2] $band_height] band along
    lappend keyed [list [lindex $flop 3] $cluster_band $cluster_along [lindex $flop 4] $band $along $flop]
  }
  set keyed [lsort -real -index 5 $keyed]
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -dictionary -index 3 $keyed]
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -dictionary -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 6}]
}

# Stitch each chain from its scan input to its scan output
set report [open $reports/scan_chains.rpt w]
set order [open $reports/scan_chains.tsv w]
puts $report [format "%-6s %-6s %-8s %-7s %-50s %s" chain group domain length first last]
puts $order "chain\tposition\tgroup\tdomain\tflop\tx\ty"
set chain_index 0
for {set g 0} {$g < 4} {incr g} {
  set flops [serpentine $group_flops($g) $band_height]
  set total [llength $flops]
  puts "Scan group $g: $total flops"
  for {set j 0} {$j < $chains_per_group} {incr j} {
    set chain [lrange $flops [expr {$j * $total / $chains_per_group}] [expr {($j + 1) * $total / $chains_per_group - 1}]]
    if {[llength $chain] > $chain_limit} {
      error "chain $chain_index holds [llength $chain] flops, over $chain_limit"
    }
    if {[lindex $chain end 2] > [lindex $chain 0 2]} {
      set chain [lreverse $chain]
    }
    while {[string match $sync_first_stage [lindex $chain end 0]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    set port [expr {$first_port + $chain_index}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    set position 0
    foreach flop $chain {
      lassign $flop name x y
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${port}_$position"]
        $output connect $net
      }
      puts $order "$chain_index\t$position\t$g\tfabric\t$name\t$x\t$y"
      incr position
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts $report [format "%-6d %-6d %-8s %-7d %-50s %s" $chain_index $g fabric [llength $chain] \
      [lindex $chain 0 0] [lindex $chain end 0]]
    incr chain_index
  }
}
close $order
close $report
puts "Scan chains: $chain_index stitched on scan_in\[$first_port\] and up"

save_stage scan_stitch
