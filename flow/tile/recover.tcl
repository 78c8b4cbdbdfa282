# Tile threshold-voltage recovery on the routed layout

source $::env(FLOW_DIR)/settings.tcl

# Time each mode at each corner as sign-off does
# Read with the merged views constraints and both corners in one mode, mesh inputs came out
# 28 ps better than at the finish stage's reports, and swaps took them to -7.6 ps.
set constraints [file dirname $::env(SDC_FILE)]
open_modes $results/route.odb "" $constraints/noc_tile_func.sdc $constraints/noc_tile_shift.sdc

# Give paths that routing left short a faster flavor
# The route stage repairs on global routes, and at the speed grade a scan input's functional
# setup came out 7.1 ps short once extracted.
restore_short_paths 20 5

# Give back the flavor that paths do not need
# The route stage repairs setup to 20 ps and hold to 5 ps.
recover_flavors 20 5
restore_slews 5

save_stage recover
report_scenes $reports/recover_after.rpt
