# Top views

source $::env(FLOW_DIR)/top/settings.tcl

set corner $::env(VIEW_CORNER)
set view_file $::env(VIEW_FILE)

# Write the abstract from the layout alone
if {$corner eq "abstract"} {
  read_db $results/finish.odb
  write_abstract_lef -bloat_occupied_layers $view_file
} else {
  # Load one corner alone, with the tile's and the PHY's views of that corner
  # With several corners loaded, the fast view would take the slow clock-to-output.
  foreach lib [concat $lib_files($corner) [list $::env(TILE_RESULTS)/views/noc_tile_$corner.lib $::env(VIEW_PHY_LIB)]] {
    read_liberty $lib
  }
  read_db $results/finish.odb
  apply_timing_settings

  # Read the parasitics ahead of the constraints, so that the port budgets count from the
  # extracted clock arrivals
  read_spef $results/noc_top.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name [file rootname [file tail $view_file]] $view_file
}
