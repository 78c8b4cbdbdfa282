# Top spare cells

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/global_place.odb
set block [ord::get_db_block]
set rows [spare_rows]

# Kits of one cluster
# A full kit takes a register bit with reset and enable, a select, a gated strobe, a compare of
# four bits and a route repair, each with a gate to spare; a small kit takes one of them. Both
# carry a tie of each polarity, so that a multi-input gate can serve with fewer inputs.
set full_kit {INVx2 INVx2 BUFx4 NAND2x1 NOR2x1 NOR2x1 AND2x2 AND2x2 OR2x2 OR2x2
  AND4x1 AND4x1 AO21x1 AOI21x1 AO22x1 XNOR2x1 TIELOx1 TIEHIx1}
set small_kit {INVx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AND4x1 AO22x1 XNOR2x1 TIELOx1 TIEHIx1}
# A wide kit adds the gates of a decode of one address word, for the AHB-Lite slave.
set wide_kit [concat $full_kit {NOR2x1 NOR2x1 OR2x2 AND2x2 AND2x2 NAND2x1}]
note_clock_groups
foreach mux [clock_muxes fab_clk] {
  set group $::mux_group([[lindex $mux 0] getName])
  set group_net($group) [[[lindex $mux 0] findITerm Y] getNet]
  puts "Spare cells: group $group clock net [$group_net($group) getName]"
}

# Tell whether a register's clock passes a clock gate below its mux
proc gated_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Count the scan groups of the ungated registers whose names match, or that stand in one region
# A spare flop joins a group's ungated branch in its region, so that the tree gains no tap: one
# on a group that had only gated registers there made a tap of its own, which moved the other
# taps' balance.
proc register_groups {patterns {region ""}} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [gated_clock [$inst findITerm CLK]]} {
      continue
    }
    if {$region ne ""} {
      if {[$inst getRegion] ne "NULL" && [[$inst getRegion] getName] eq $region} {
        dict incr counts [clock_group [$inst findITerm CLK]]
      }
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict incr counts [clock_group [$inst findITerm CLK]]
        break
      }
    }
  }
  return $counts
}

# Find the mean place of the ports whose names match
proc port_centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]]]
}

# Count the scan flops of each group
set group_flops {}
foreach group [array names group_net] {
  dict set group_flops $group 0
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set group [clock_group [$inst findITerm CLK]]
    if {$group ne ""} {
      dict incr group_flops $group
    }
  }
}
puts "Spare cells: scan flops by group before the spares: $group_flops"

# Give a cluster its spare flops on the groups that hold a tenth of its ungated registers
# A cluster takes as many flops as it has such groups, and each flop goes to the one of them
# with the fewest flops so far, spares included. The control block's and the relays' clusters
# have one group each and come first, so the channel grid's clusters, whose regions hold two
# groups, even out the four groups' sizes.
proc cluster_flops {counts per_group} {
  global group_net group_flops
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set groups {}
  foreach group [lsort [dict keys $counts]] {
    if {$group ne "" && [dict get $counts $group] >= 0.1 * $total} {
      lappend groups $group
    }
  }
  set nets {}
  for {set index 0} {$index < $per_group * [llength $groups]} {incr index} {
    set best [lindex $groups 0]
    foreach group $groups {
      if {[dict get $group_flops $group] < [dict get $group_flops $best]} {
        set best $group
      }
    }
    dict incr group_flops $best
    lappend nets $group_net($best)
  }
  return $nets
}

# Put full and wide kits where change is likely
# The AHB-Lite slave's write decode and read select, the epoch timer and lost count, and the
# log each get one, with flops on the groups of their registers; the AHB-Lite slave's take the
# first group, as its registers do.
set clusters {}
foreach {name kit patterns per_group} {
  ahb_decode wide {u_control/data_*} 2
  ahb_read wide {u_control/read_select* u_control/irq_*} 1
  timer full {u_control/epoch_* u_control/lost*} 1
  log full {u_control/g_entry* u_control/oldest* u_control/log_*} 1
} {
  lassign [register_centre $patterns] x y count
  set flops [cluster_flops [register_groups $patterns] $per_group]
  puts [format "Spare cluster %s: %d registers about %.1f %.1f, groups %s" $name $count $x $y [register_groups $patterns]]
  lappend clusters [list $name [set ${kit}_kit] {*}[nearest_row_point $x $y] $flops]
}

# Put a small kit of gates at the ahb_hrdata pins
# A term joined to the read multiplexer goes in ahead of a port's output buffer, on the slave's
# thinnest setup path, so the gates stand by the buffers. The kit holds no flop, so that the
# control block's clock tap keeps its sinks.
lappend clusters [list ahb_data $small_kit {*}[nearest_row_point {*}[port_centre ahb_hrdata*]] {}]

# Put a small kit beside each relay
foreach region [$block getRegions] {
  if {![string match relay_* [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set flops [cluster_flops [register_groups {} [$region getName]] 1]
  lappend clusters [list [$region getName] $small_kit {*}[nearest_row_point $x $y] $flops]
}

# Cover the channels and the strip with small kits on a grid
# Each grid point moves to the nearest row, and a point near a cluster already planned is
# left out. A point that lands in a channel's region takes flops on that region's groups; one
# outside every region takes gates alone, since the tree reaches free flops through one tap.
set die [$block getDieArea]
set grid_step 120.0
set row_index 0
for {set grid_y [expr {$grid_step / 2}]} {$grid_y < [ord::dbu_to_microns [$die yMax]]} {set grid_y [expr {$grid_y + $grid_step}]} {
  set column_index 0
  for {set grid_x [expr {$grid_step / 2}]} {$grid_x < [ord::dbu_to_microns [$die xMax]]} {set grid_x [expr {$grid_x + $grid_step}]} {
    lassign [nearest_row_point $grid_x $grid_y] x y
    set near 0
    foreach cluster $clusters {
      if {abs([lindex $cluster 2] - $x) + abs([lindex $cluster 3] - $y) < $grid_step / 2} {
        set near 1
      }
    }
    if {!$near} {
      set flops {}
      foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set point_x [ord::microns_to_dbu $x]
        set point_y [ord::microns_to_dbu $y]
        if {$point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax]} {
          set flops [cluster_flops [register_groups {} [$region getName]] 1]
        }
      }
      lappend clusters [list grid_${row_index}_$column_index $small_kit $x $y $flops]
    }
    incr column_index
  }
  incr row_index
}

# Place and tie each cluster
foreach cluster $clusters {
  lassign $cluster name kit x y flops
  place_spare_cluster rows $name $kit $x $y $flops
}
puts "Spare cells: [llength $clusters] clusters"
puts "Spare cells: scan flops by group with the spares: $group_flops"
report_spares $reports/spares.tsv

save_stage spares
