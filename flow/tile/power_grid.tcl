# Tile power grid

source $::env(FLOW_DIR)/settings.tcl

read_db $results/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the straps out of the notch
# pdngen cuts straps at obstructions; these are removed again once the grid stands, so the
# notch carries neither metal nor blockage. The M5 blockage ends on the notch's edge: ended a
# margin beyond it, the west arm's lowest rail got no strap via and dropped 3.3% on VSS. The
# M6 blockage keeps that margin, since M6 straps cut on the edge reached 72 nm into the notch.
set half [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set notch_margin [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set notch_blockages {}
foreach layer {M5 M6} edge [list $half [expr {$half + $notch_margin}]] {
  set edge [ord::microns_to_dbu $edge]
  lappend notch_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $edge $edge]
}

# Build rails and straps over the L
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

foreach blockage $notch_blockages {
  odb::dbObstruction_destroy $blockage
}

# Check that the notch stayed empty
set notch_corner [ord::microns_to_dbu $half]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $notch_corner && [$box yMin] < $notch_corner} {
        error "$net shape in the notch at [$box xMin] [$box yMin]"
      }
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
