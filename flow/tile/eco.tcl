# Tile hold repair on the routed layout

source $::env(FLOW_DIR)/settings.tcl

# Time each mode at each corner as sign-off does
set constraints [file dirname $::env(SDC_FILE)]
open_modes $results/recover.odb "" $constraints/noc_tile_func.sdc $constraints/noc_tile_shift.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
report_scenes $reports/eco_before.rpt

# Pad each endpoint that detailed routing left under the hold margin
# The route stage pads hold to 5 ps on global routes, and detailed routing took up to 4 ps of it
# from the derivative's lcl_rx inputs in shift mode, which sign-off then read 1.7 ps lower
# again (+1.0 ps here, -0.7 ps there). Hold repair would pad every narrow endpoint against
# coupling as well (656 buffers on a tile whose paths all kept 4 ps), so each endpoint under
# the margin takes one delay cell ahead of its pin alone, where its setup slack can carry it.
# A layout whose endpoints all keep the margin is left as it is.
set hold_margin 4.0
set setup_floor 30.0
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  set locations [note_locations]
  global_route -start_incremental
  set padded {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $padded $name] || [llength [get_ports -quiet $name]]} {
      continue
    }
    set slack [get_property $path_end slack]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      puts [format "ECO: %s keeps hold %.1f ps, since its setup slack is %.1f ps" $name $slack $setup]
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr inserted
    dict set padded $name $slack
    puts [format "ECO: round %d, %s padded from hold %.1f ps" $round $name $slack]
  }
  puts "ECO: round $round, [dict size $padded] endpoints padded"
  if {![dict size $padded]} {
    global_route -end_incremental
    break
  }

  # Route the new cells and time them on extracted wires
  detailed_placement
  set notch_obstructions [add_notch_obstructions]
  route_changes $locations $reports/eco_drc_$round.rpt M6
  remove_obstructions $notch_obstructions
  extract_parasitics -ext_model_file $rc_rules -for_timing
}

# Report the cells inserted, which the hold-buffer check holds the layout to
puts "ECO: $inserted hold cells inserted"

save_stage eco
report_scenes $reports/eco_after.rpt
