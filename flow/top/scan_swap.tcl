# Top scan swap

source $::env(FLOW_DIR)/top/settings.tcl

read_db $results/power_grid.odb
swap_scan_flops scan_en $reports/scan_swap.rpt
global_connect

save_stage scan_swap
