# Tile spare cells

source $::env(FLOW_DIR)/settings.tcl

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

# Find the clock nets that a spare flop may join
# Spare fabric flops join the first group's mux, and the scan stitch gives each its group by
# place, as it does every ungated flop. Spare chiplet flops join the chiplet mux.
set fabric_net [[[lindex [clock_muxes fab_clk] 0 0] findITerm Y] getNet]
set chiplet_mux [lindex [clock_muxes cpl_clk] 0 0]
set chiplet_net [[$chiplet_mux findITerm Y] getNet]

# Find the chiplet registers through the gates and buffers below the chiplet mux
# Their names go on as patterns, with every character that a pattern reads escaped.
set nets [list $chiplet_net]
set chiplet_registers {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend chiplet_registers [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
    } elseif {[regexp {^(ICG|BUF|HB|INV)} $master]} {
      lappend nets [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    }
  }
}
puts "Spare cells: [llength $chiplet_registers] chiplet registers"

# Put full kits where change is likely
# The monitor's configuration staging, range table, token buckets and record each get one,
# and the chiplet registers another with chiplet flops.
set clusters {}
foreach {name patterns flops} [list \
  staging {u_monitor/stage_* u_monitor/write_*} [list $fabric_net $fabric_net] \
  table {u_monitor/u_table/*} [list $fabric_net] \
  bucket {u_monitor/u_bucket/*} [list $fabric_net] \
  record {u_monitor/u_record/* u_monitor/u_error_queue/*} [list $fabric_net] \
  chiplet $chiplet_registers [list $chiplet_net $chiplet_net $fabric_net]] {
  lassign [register_centre $patterns] x y count
  puts [format "Spare cluster %s: %d registers about %.1f %.1f" $name $count $x $y]
  lappend clusters [list $name $full_kit {*}[nearest_row_point $x $y] $flops]
}

# Cover the rest of the L with small kits on a square grid
# Grid points that fall in the notch move to the nearest row, and a point near a cluster
# already planned is left out.
set side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set grid_step 24.0
set row_index 0
for {set grid_y [expr {$grid_step / 2}]} {$grid_y < $side} {set grid_y [expr {$grid_y + $grid_step}]} {
  set column_index 0
  for {set grid_x [expr {$grid_step / 2}]} {$grid_x < $side} {set grid_x [expr {$grid_x + $grid_step}]} {
    lassign [nearest_row_point $grid_x $grid_y] x y
    set near 0
    foreach cluster $clusters {
      if {abs([lindex $cluster 2] - $x) + abs([lindex $cluster 3] - $y) < $grid_step / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend clusters [list grid_${row_index}_$column_index $small_kit $x $y [list $fabric_net]]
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
report_spares $reports/spares.tsv

save_stage spares
