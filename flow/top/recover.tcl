# Top threshold-voltage recovery on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

open_modes $results/eco.odb $results/eco.spef
widen_ahb_hold
report_scenes $reports/recover_before.rpt

# Slack that every swap must leave
# The ECO repairs setup to 20 ps and hold to 2 ps, and leaves at least 10 ps and 2 ps on the
# extraction that sign-off runs.
set setup_margin 20
set hold_margin 2
set setup_floor 10

report_check_types -max_slew -max_capacitance -violators > $reports/recover_limits_before.rpt
recover_flavors $setup_margin $hold_margin

# Give paths that the ECO left under its floor a faster flavor
# The ECO stops after three rounds, and a path that it could not take to the floor is stepped
# down here; the swap count shows whether it had to.
restore_short_paths $setup_floor $hold_margin

# Give the drivers of edges over their limit a faster flavor
# Delay cells of the ECO's hold repair drive wires weakly, and two on long scan-output wires drove
# 328 ps edges at SS on this extraction, over the 320 ps limit.
restore_slews $hold_margin

save_stage recover
report_scenes $reports/recover_after.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/recover_limits.rpt
