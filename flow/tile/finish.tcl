# Tile finish

source $::env(FLOW_DIR)/settings.tcl

open_stage $results/route.odb 1
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/noc_tile_final.v

# Extract and time
extract_parasitics -ext_model_file $rc_rules
write_spef $results/noc_tile.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/finish_timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports/finish_timing.rpt
report_wns -digits 1 > $reports/finish_wns.rpt
report_tns -digits 1 >> $reports/finish_wns.rpt
report_worst_slack -min -digits 1 >> $reports/finish_wns.rpt
report_clock_skew -digits 1 > $reports/finish_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_limits.rpt
lassign [count_cells] cell_count cell_area
puts "Finish: $cell_count cells, [format %.1f $cell_area] um2"

# Write the abstract for the top
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/noc_tile_abstract.lef
