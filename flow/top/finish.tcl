# Top finish

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $results/recover.odb 1

# Fill the rows
filler_placement $fill_cells
global_connect

# Save the layout and its netlist
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/noc_top_final.v

lassign [count_cells] cell_count cell_area
puts "Finish: $cell_count cells of the top's own, [format %.1f $cell_area] um2"
