# Top power grid

source $::env(FLOW_DIR)/top/settings.tcl

read_db $results/floorplan.odb

# Connect every supply pin, the blocks' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the mesh under the bumps and the straps down to the rows
# Bump columns stand 50 um apart and alternate VDD and VSS, so each M9 strap lies under one
# column; M8 crosses them every 25 um. M7 comes every 20 um for each net, which holds the drop
# along the tiles' M6 straps between two M7 straps small.
set bump_pitch 50.0
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2.0 - 1.6}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch / 4.0}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch - 1.6}] \
  -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_pitch / 2.0 - 0.8}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# Space the M8 to M9 cuts, which pdngen packs closer than the layout rules allow
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M7 straps onto the tiles' and PHYs' M6 pins
# Spaced V6 cuts: pdngen's default array breaks the via spacing rule.
define_pdn_grid -name blocks -macro -cells {noc_tile d2d_phy} -voltage_domains CORE
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
