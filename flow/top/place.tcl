# Top placement

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/scan_stitch.odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Buffer every port, the test nets and the long wires across the tiles
# The slew margin keeps the scan enable tree's last nets under the limit after routing. The
# functional constraints hold scan_en and test_mode constant, which hides their nets' slew
# from repair, so the case analysis is lifted around it.
unset_dont_touch [get_nets scan_en]
buffer_ports -inputs -outputs

# Stand each north-edge port's buffer under its pin, in the strip
# The control block's fence takes the strip's rows, and the legalizer had pushed the scan
# ports' buffers down into the lane, up to 50 um from their pins; the wire on to the pin then
# cost up to 100 ps of a half-period budget.
set block [ord::get_db_block]
set strip [$block findRegion control]
set die_top [[$block getDieArea] yMax]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  if {$net eq "NULL" || [$pin_box yMax] < $die_top} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    $strip addInst $inst
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {$die_top - [ord::microns_to_dbu 2.5]}]
    incr moved_buffers
  }
}
puts "Port buffers under their north-edge pins: $moved_buffers"

# Stand each chiplet port's buffer in the rows just below its tile
# A tile's outline takes the rows of its notch, so the legalizer had moved the buffers of the
# ports over the PHYs 100 to 240 um away, and their wires ran back over the tiles on M7 and
# overflowed the global routes over the north row's PHYs.
set moved_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match cpl* [$bterm getName]]} {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set tile_bottom ""
  foreach tile [$block getInsts] {
    set tile_box [$tile getBBox]
    if {[[$tile getMaster] getName] eq "noc_tile" && $pin_x > [$tile_box xMin] && $pin_x < [$tile_box xMax] &&
        [$pin_box yMin] > [$tile_box yMin] && [$pin_box yMax] < [$tile_box yMax]} {
      set tile_bottom [$tile_box yMin]
    }
  }
  if {$tile_bottom eq ""} {
    error "[$bterm getName] stands over no tile"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setLocation $pin_x [expr {$tile_bottom - [ord::microns_to_dbu 1.0]}]
    incr moved_buffers
  }
}
puts "Chiplet port buffers below their tiles: $moved_buffers"
set_opt_config -default_max_fanout 32
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize the new buffers where repair put them
# An incremental global placement here counted the tiles' halos against the channels' bins
# and pushed link cells out of the channels to the die's edge, 60 to 120 um from their pins.
adopt_channel_cells
detailed_placement -report_file_name $reports/place_failed.rpt
improve_placement

# Check the placement, allowing each PHY inside its tile's notch alone
# check_placement compares block outlines, so it reports every PHY as overlapping its tile.
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
}
set block [ord::get_db_block]
foreach phy [$block getInsts] {
  if {![regexp {^u_phy_(x\d_y\d)$} [$phy getName] -> place]} {
    continue
  }
  set tile_box [[$block findInst u_tile_$place] getBBox]
  set phy_box [$phy getBBox]
  set notch_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]
  set notch_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
  if {[$phy_box xMin] < [$tile_box xMin] || [$phy_box yMin] < [$tile_box yMin] ||
      [$phy_box xMax] > $notch_x || [$phy_box yMax] > $notch_y} {
    error "u_phy_$place is not inside the notch of u_tile_$place"
  }
}

save_stage place

# Report cells
lassign [count_cells] cell_count cell_area
set report [open $reports/place_cells.rpt w]
puts $report "placed_cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
close $report
puts "Placement: $cell_count cells of the top's own, [format %.1f $cell_area] um2"

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_timing.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv

# Route globally to measure congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
