# Tile scan groups and chains

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/spares.odb
set block [ord::get_db_block]

# Take the chain count from the scan ports, a quarter of them in each group
set group_count 4
set chain_count [llength [get_ports scan_in*]]
set chains_per_group [expr {$chain_count / $group_count}]
set chain_limit 600
set interleave_pitch 6.0
set band_height 4.0
set sync_first_stage {*/first_stage*}

# Find the group muxes and the chiplet mux
foreach mux [clock_muxes fab_clk] {
  lassign $mux inst inverter shift_clock
  set group_net([string index $shift_clock end]) [[$inst findITerm Y] getNet]
  set root_domain([$inst getName]) fabric
}
foreach mux [clock_muxes cpl_clk] {
  set root_domain([[lindex $mux 0] getName]) chiplet
}
set db [ord::get_db]
# The output stages are super-low Vt
# A stage starts a path that crosses the top to its north edge under the top's half-period
# budget, and in RVT the stage and its port buffer took 157 ps of it at SS; in SLVT they take
# 67 ps less, and the tile's hold at its scan outputs keeps 19 ps at FF.
set stage_master DFFHQNx3_ASAP7_75t_SL

# Trace a clock pin back through buffers to a gate or a mux
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $inst]
    }
    if {[string match AO22* $master]} {
      return [list mux $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Collect each scan flop under its clock gate or on its own
# A cluster is the outermost gate below a mux with every flop behind it, or a lone flop.
set fabric_clusters {}
set chiplet_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set driver_pin [$inst findITerm CLK]
  lassign [clock_source $driver_pin] kind source
  while {$kind eq "gate"} {
    set driver_pin [$source findITerm CLK]
    lassign [clock_source $driver_pin] kind source
  }
  if {$kind ne "mux" || ![info exists root_domain([$source getName])]} {
    error "[$inst getName]: clock does not come from a clock mux"
  }
  lassign [$inst getLocation] x y
  set flop [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {$root_domain([$source getName]) eq "chiplet"} {
    lappend chiplet_flops $flop
    continue
  }
  set key [[$driver_pin getInst] getName]
  if {![info exists cluster_members($key)]} {
    set cluster_members($key) {}
    set cluster_pin($key) $driver_pin
    lappend fabric_clusters $key
  }
  lappend cluster_members($key) $flop
}

# Set the fabric share of each group
# Group 3 also holds the chiplet flops, so it takes that many fewer fabric flops. Its four
# fabric chains cap it; past that cap the groups cannot be equal, and the others take the rest.
set chiplet_chain_count 2
set chiplet_count [llength $chiplet_flops]
set fabric_count [expr {$flop_count - $chiplet_count}]
set group_share [expr {$flop_count / double($group_count)}]
set fabric_cap [expr {($chains_per_group - $chiplet_chain_count) * $chain_limit}]
set room(3) [expr {min($fabric_cap, max(0, round($group_share - $chiplet_count)))}]
for {set g 0} {$g < 3} {incr g} {
  set room($g) [expr {int(ceil(($fabric_count - $room(3)) / 3.0))}]
}
if {$room(3) == $fabric_cap} {
  puts "Warning: group 3 is capped at [expr {$room(3) + $chiplet_count}] flops; the others take $room(0) each"
}

# Order clusters by size, largest first
set ordered {}
foreach key $fabric_clusters {
  set x 0.0
  set y 0.0
  foreach flop $cluster_members($key) {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  set size [llength $cluster_members($key)]
  lappend ordered [list $key $size [expr {$x / $size}] [expr {$y / $size}]]
}
set ordered [lsort -integer -decreasing -index 1 $ordered]

# Assign clusters to groups on an interleaved checkerboard
# Each square of the board prefers one group; a cluster goes elsewhere only when its group is full.
for {set g 0} {$g < $group_count} {incr g} {
  set group_flops($g) {}
}
foreach cluster $ordered {
  lassign $cluster key size x y
  set preferred [expr {int($x / $interleave_pitch) % 2 + 2 * (int($y / $interleave_pitch) % 2)}]
  set chosen $preferred
  if {$room($preferred) < $size} {
    for {set g 0} {$g < $group_count} {incr g} {
      if {$room($g) > $room($chosen)} {
        set chosen $g
      }
    }
  }
  set room($chosen) [expr {$room($chosen) - $size}]
  lappend group_flops($chosen) {*}$cluster_members($key)
  set pin $cluster_pin($key)
  $pin disconnect
  $pin connect $group_net($chosen)
}

# Report the groups
for {set g 0} {$g < $group_count} {incr g} {
  set count [llength $group_flops($g)]
  if {$g == 3} {
    incr count $chiplet_count
  }
  puts "Scan group $g: $count flops"
}

# Order flops along bands, alternating direction
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    set band [expr {int([lindex $flop 2] / $band_height)}]
    set along [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $band $along $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut an ordered list into chains of near equal length
proc cut_chains {flops count} {
  set chains {}
  set total [llength $flops]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend chains [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# Plan the chains of each group
# Chain k belongs to group k / chains_per_group. The chiplet flops take the last two chains of
# group 3, which the constraints time against the chiplet clock.
set chain_plan {}
for {set g 0} {$g < $group_count} {incr g} {
  set fabric_chain_count $chains_per_group
  if {$g == 3} {
    set fabric_chain_count [expr {$chains_per_group - $chiplet_chain_count}]
  }
  foreach chain [cut_chains [serpentine $group_flops($g) $band_height] $fabric_chain_count] {
    lappend chain_plan [list $g fabric $chain]
  }
  if {$g == 3} {
    foreach chain [cut_chains [serpentine $chiplet_flops $band_height] $chiplet_chain_count] {
      lappend chain_plan [list $g chiplet $chain]
    }
  }
}

# Keep synchronizer first stages off the chain ends
proc move_off_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $pattern [lindex $chain $i 0]]} {
      break
    }
  }
  if {$i < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set end [lindex $chain $last]
  lset chain $last [lindex $chain $i]
  lset chain $i $end
  return $chain
}

# Start each chain at its end nearer the scan pins on the north edge
proc toward_pins {chain} {
  if {[lindex $chain end 2] > [lindex $chain 0 2]} {
    return [lreverse $chain]
  }
  return $chain
}

# Fold each chain so that it ends beside its start
# Even places lead away from the pins and odd places come back, so both the first and the
# last flop stand at the chain's end nearer the north edge. The scan output then leaves the
# tile within the budget that the top gives it.
proc fold {chain} {
  set out {}
  set back {}
  set index 0
  foreach flop $chain {
    if {$index % 2 == 0} {
      lappend out $flop
    } else {
      set back [linsert $back 0 $flop]
    }
    incr index
  }
  return [concat $out $back]
}

# Stitch each chain from its scan input to its scan output
set report [open $reports/scan_chains.rpt w]
set order [open $reports/scan_chains.tsv w]
puts $report [format "%-6s %-6s %-8s %-7s %-50s %s" chain group domain length first last]
puts $order "chain\tposition\tgroup\tdomain\tflop\tx\ty"
set chain_index 0
foreach planned $chain_plan {
  lassign $planned group domain chain
  set chain [move_off_end [fold [toward_pins $chain]] $sync_first_stage]
  if {[llength $chain] > $chain_limit} {
    error "chain $chain_index holds [llength $chain] flops, over $chain_limit"
  }
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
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
      set net [odb::dbNet_create $block "scan_chain${chain_index}_$position"]
      $output connect $net
    }
    puts $order "$chain_index\t$position\t$group\t$domain\t$name\t$x\t$y"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # End the chain on an output stage beside its pin
  # The top's scan output budget leaves the tile too little time for a wire from deep inside
  # it. The stage runs on the group's fabric clock and adds one bit to the chain. A chiplet
  # chain's stage takes its last flop's bit across to fab_clk: in the functional mode that bit
  # reaches only scan_out, and the top has no chiplet-clock register to count its budget from.
  set stage_name "scan_out_stage_$chain_index"
  set stage [odb::dbInst_create $block [$db findMaster $stage_master] $stage_name]
  [$stage findITerm CLK] connect $group_net($group)
  [$stage findITerm D] connect $net
  set stage_net [odb::dbNet_create $block "scan_out_stage_${chain_index}_q"]
  [$stage findITerm QN] connect $stage_net
  $scan_out connect $stage_net
  set pin_box [$scan_out getBBox]
  set stage_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set stage_y [expr {[$pin_box yMin] - [[$stage getMaster] getHeight]}]
  $stage setLocation $stage_x $stage_y
  $stage setPlacementStatus PLACED
  puts $order "$chain_index\t$position\t$group\t$domain\t$stage_name\t[ord::dbu_to_microns $stage_x]\t[ord::dbu_to_microns $stage_y]"
  lappend chain [list $stage_name]

  puts $report [format "%-6d %-6d %-8s %-7d %-50s %s" $chain_index $group $domain [llength $chain] \
    [lindex $chain 0 0] [lindex $chain end 0]]
  incr chain_index
}
close $order
close $report
puts "Scan chains: $chain_index stitched, $flop_count flops, $chiplet_count of them in the chiplet domain"

save_stage scan_stitch
