# Top threshold-voltage recovery on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

open_modes $results/eco.odb $results/eco.spef
report_scenes $reports/recover_before.rpt

# Slack that every swap must leave
# The ECO repairs setup to 20 ps, and sign-off has read the top's worst port up to 5 ps worse
# than this session does.
set setup_margin 20
set hold_margin 2

report_check_types -max_slew -max_capacitance -violators > $reports/recover_limits_before.rpt
recover_flavors $setup_margin $hold_margin

save_stage recover
report_scenes $reports/recover_after.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/recover_limits.rpt
