# Top finish

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/eco_func.odb 1

# Fill the rows
filler_placement $fill_cells
global_connect

# Save the layout before extraction, which drops the router's patches
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/noc_top_final.v

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract and time
extract_parasitics -ext_model_file $rc_rules
write_spef $results/noc_top.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/finish_timing.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports/finish_timing.rpt
report_wns -digits 1 > $reports/finish_wns.rpt
report_tns -digits 1 >> $reports/finish_wns.rpt
report_worst_slack -min -digits 1 >> $reports/finish_wns.rpt
report_clock_skew -digits 1 > $reports/finish_skew.rpt
lassign [count_cells] cell_count cell_area
puts "Finish: $cell_count cells of the top's own, [format %.1f $cell_area] um2"
