# Top settings

source $::env(FLOW_DIR)/settings.tcl

# Views of the tile and the PHY
set macro_libs(slow) [list $::env(TILE_RESULTS)/views/noc_tile_slow.lib $::env(PHY_LIB_SLOW)]
set macro_libs(fast) [list $::env(TILE_RESULTS)/views/noc_tile_fast.lib $::env(PHY_LIB_FAST)]
