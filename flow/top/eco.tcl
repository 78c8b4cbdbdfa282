# Top repair on the routed layout

source $::env(FLOW_DIR)/top/settings.tcl

open_modes $results/balance.odb $results/balance.spef
widen_ahb_hold
set_routing_layers -signal M2-M7 -clock M4-M7
report_scenes $reports/eco_before.rpt

# Price area low against slack
# The top's rows are mostly empty, and at the default price setup repair stopped short of
# the port paths' last 12 ps with 1,380% of the cells' area free.
set_opt_config -area_per_period 20

# Extract a round's layout as sign-off does and time it on those wires
# On the same routed top the router's own extraction read setup 9 ps and hold 5 ps worse than
# the open extractor that sign-off runs, so each round is judged on the latter.
proc extract_round {name} {
  global results
  save_stage $name
  exec env DEF_FILE=$results/$name.def SPEF_FILE=$results/$name.spef \
    $::env(EXTRACT_TOOL) -no_init -exit $::env(FLOW_DIR)/extract.tcl >& $results/logs/extract_$name.log
  read_spef $results/$name.spef
}

# Repair, route the changes and extract, until the extracted layout holds its floors
# Buffers are kept, so that each port keeps the buffer that sign-off asks for. The case
# analysis on scan_en and test_mode is lifted around the slew repair, which it would hide
# their nets from. Setup is repaired again behind the hold buffers, since the scan outputs'
# shift-mode hold is padded on the same wires that limit their functional setup. Hold repair
# keeps the setup floor: at 750 ps it put three buffers behind the AHB address decode and left
# that path at 3.4 ps. Repair aims at the margins and a round stops the loop once the extracted
# layout holds the floors, since a third round on rerouted wires took setup from 11.6 to 3.5 ps.
set setup_margin 20
set hold_margin 2
set setup_floor 10
set hold_floor 2

# Take out hold buffers that paths under the setup margin can spare
# Hold repair on global routes put three buffers on the AHB-Lite address decode into
# read_select, whose hold then kept 44 ps at SS and 34 ps at FF while its setup missed by
# 23 ps, and repair keeps every buffer. A buffer goes where the hold slack through it, less its
# own earliest delay, still keeps the margin and 2 ps more; the net left behind is routed
# again.
proc recover_hold_buffers {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst in {"" NULL}} {
        continue
      }
      if {[string match hold* [lindex [split [$inst getName] /] end]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          && ![$inst isDoNotTouch]} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set removed 0
  foreach name [dict keys $candidates] {
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {[get_property $input slack_min] - $delay < $hold_margin + 2.0} {
      continue
    }
    set inst [$block findInst $name]
    set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
    set net_names [lmap net $nets {$net getName}]
    remove_buffers $name
    foreach net_name $net_names {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr removed
  }
  puts "ECO: $removed of [dict size $candidates] hold buffers on paths under the setup margin taken out"
}

for {set round 1} {$round <= 3} {incr round} {
  set locations [note_locations]
  global_route -start_incremental
  recover_hold_buffers $setup_margin $hold_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_hold -hold_margin $hold_margin -setup_margin $setup_floor
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_hold -hold_margin $hold_margin -setup_margin $setup_floor
  adopt_channel_cells
  detailed_placement
  route_changes $locations $reports/eco_drc.rpt M7
  extract_round eco_round_$round
  lassign [report_scenes $reports/eco_round_$round.rpt] setup hold
  puts [format "ECO: round %d, extracted setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= $setup_floor && $hold >= $hold_floor} {
    break
  }
}

save_stage eco
report_scenes $reports/eco_after.rpt
