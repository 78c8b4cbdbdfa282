# Tile finish

source $::env(FLOW_DIR)/settings.tcl

read_db $results/eco.odb

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
save_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/noc_tile_final.v

# Extract
extract_tile_parasitics
write_spef $results/noc_tile.spef
lassign [count_cells] cell_count cell_area
puts "Finish: $cell_count cells, [format %.1f $cell_area] um2"

# Write the abstract for the top
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/noc_tile_abstract.lef

# Time each mode at each corner in a session of its own
# With both corners loaded in one session, hold read 20.9 ps worse at the fast corner than
# sign-off, which times one corner a session. Each session reads its mode's own constraints.
set sessions {}
foreach corner {slow typical fast} {
  foreach mode {func shift} {
    set ::env(REPORT_CORNER) $corner
    set ::env(REPORT_MODE) $mode
    set log $results/logs/report_${mode}_$corner.log
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit -log $log \
                  $::env(FLOW_DIR)/tile/report.tcl > /dev/null 2>@1}]} {
      error "the $mode timing session at the $corner corner failed, see $log"
    }
    lappend sessions [list $mode $corner]
  }
}

# Gather the worst slack of every session
set table [open $reports/finish_corners.rpt w]
puts $table [format "%-6s %-8s %9s %9s %9s" mode corner setup tns hold]
set worst_setup Inf
set worst_tns 0.0
set worst_hold Inf
foreach session $sessions {
  lassign $session mode corner
  set channel [open $reports/finish_${mode}_${corner}_wns.rpt]
  set text [read $channel]
  close $channel
  if {![regexp -line {^tns max (\S+)$} $text -> tns]
      || ![regexp -line {^worst slack max (\S+)$} $text -> setup]
      || ![regexp -line {^worst slack min (\S+)$} $text -> hold]} {
    error "no slack in the $mode $corner timing report"
  }
  puts $table [format "%-6s %-8s %9.1f %9.1f %9.1f" $mode $corner $setup $tns $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_tns [expr {min($worst_tns, $tns)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
close $table

# Summarize for the flow gate
set summary [open $reports/finish_wns.rpt w]
puts $summary "wns max [format %.1f [expr {min(0.0, $worst_setup)}]]"
puts $summary "tns max [format %.1f $worst_tns]"
puts $summary "worst slack max [format %.1f $worst_setup]"
puts $summary "worst slack min [format %.1f $worst_hold]"
close $summary
puts "Finish: setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps at worst over [llength $sessions] sessions"
