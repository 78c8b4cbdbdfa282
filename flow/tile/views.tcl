# Tile timing view of one corner

source $::env(FLOW_DIR)/settings.tcl

# Load one corner alone
# With both corners loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_db $results/finish.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
apply_timing_settings
read_spef $results/noc_tile.spef

write_timing_model -library_name noc_tile_$corner $results/views/noc_tile_$corner.lib
