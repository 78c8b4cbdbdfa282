# Layout settings shared by both levels

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_rules $platform/rcx_patterns.rules

# Liberty by corner
# The typical corner serves only the tile's timing view, which the top's sign-off reads.
set corner_names(slow) SS
set corner_names(typical) TT
set corner_names(fast) FF
foreach corner {slow typical fast} {
  set tag $corner_names($corner)
  set lib_files($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend lib_files($corner) \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
}

# Cells kept out of repair and the tree
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* ICG*_ASAP7*
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Fill of every flavor, so that each gap can match the implant of its neighbours
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Tile grid straps
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# Top grid straps
# M7 straps alternate VDD and VSS every half pitch, so each net comes every 20 um. Over a tile
# M7 is the top's only signal layer, and 20 um is the widest pitch that keeps the drop along the
# tile's M6 straps within the top's share.
set m7_strap_width 0.544
set m7_strap_pitch 20.0
set m7_strap_spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}]
set m7_strap_offset 2.5

# Open a saved stage with its timing
# Both corners stay loaded, so that repair sees setup at SS and hold at FF; the views are
# written one corner a session elsewhere. Behind the clock tree the port delays count from
# the tree's mean arrival.
proc open_stage {odb {tree_built 0} {sdc ""}} {
  global lib_files macro_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
    if {[info exists macro_libs($corner)]} {
      foreach lib $macro_libs($corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $odb
  set ::clock_tree_built $tree_built
  read_constraints [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}] slow fast
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  apply_timing_settings
}

# Read a mode's constraints with the port budgets that sign-off times
# Sign-off loads one corner a session, so each budget's reference register is the one nearest
# the mean arrival at that corner, and an output's setup budget counts from that register's
# late arrival. With several scenes loaded the reference is chosen over all of them, which read
# an input to a tile 23 ps better in the ECO than at sign-off. The router's timer takes an
# output's reference at its early arrival and then credits the clock path that it shares with
# the launch, which read output ports up to 90 ps worse at SS. Both are put right here: setup
# budgets take their reference in the setup scene and hold budgets in the hold scene (the slow
# and the fast one where both corners are loaded, and "" where one scene is).
proc read_constraints {sdc_file setup_scene hold_scene args} {
  set ::budget_scenes [dict create -max $setup_scene -min $hold_scene]
  set ::scene_references {}
  set ::output_references {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::sdc_$command
    proc ::$command {args} "budget_delay $command \$args"
  }
  catch {read_sdc {*}$args $sdc_file} message options
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  return -options $options $message
}

# Pass a port delay on with the scene's reference register
# Only a reference that the mean arrival chose is replaced; a named pin, such as a PHY's
# clock pin, stands. An output's setup budget then counts from the clock's edge, less the
# reference's late arrival, as sign-off has it. Its hold budget keeps the reference, which the
# router's timer takes at its late arrival, some 77 ps harder at SS than sign-off. Counted from
# the early arrival, the ECO inserted 1,800 hold buffers and left them at 9.6% of the top's cell
# area, against 965 and 6.2% this way.
proc budget_delay {command arguments} {
  set reference [lsearch -exact $arguments -reference_pin]
  if {$reference >= 0} {
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    set pin [lindex $arguments $reference+1]
    if {("-max" in $arguments) == ("-min" in $arguments)} {
      error "read_constraints: a port delay with a reference needs one of -max and -min"
    }
    set side [expr {"-max" in $arguments ? "-max" : "-min"}]
    set scene [dict get $::budget_scenes $side]
    lassign [scene_reference $clock $scene] chosen sinks
    if {[get_full_name $pin] in $sinks} {
      set pin $chosen
      lset arguments $reference+1 $pin
    }
    if {$command eq "set_output_delay" && $side eq "-max"} {
      # Find the delay, the first argument that is neither an option nor its value
      set position 0
      while {[string match -* [lindex $arguments $position]]} {
        incr position [expr {[lindex $arguments $position] in {-clock -reference_pin} ? 2 : 1}]
      }
      set delay [lindex $arguments $position]
      if {![string is double -strict $delay]} {
        error "read_constraints: output delay $delay is not a number"
      }
      lset arguments $position [expr {$delay - [output_reference_latency $pin $clock $scene]}]
      set arguments [lreplace $arguments $reference $reference+1]
    }
  }
  ::sdc_$command {*}$arguments
}

# Register nearest the mean arrival of a clock in a scene, and every register that the mean
# counts
proc scene_reference {clock scene} {
  if {![dict exists $::scene_references $clock $scene]} {
    set found [::clock_arrival::sinks $clock]
    set sinks {}
    dict for {found_scene pins} $found {
      foreach pin [dict keys $pins] {
        dict set sinks [get_full_name $pin] 1
      }
    }
    set chosen ""
    set key $scene
    if {$key eq "" && [dict size $found] == 1} {
      set key [lindex [dict keys $found] 0]
    }
    if {[dict size $found]} {
      if {![dict exists $found $key]} {
        error "read_constraints: no arrivals of $clock in scene '$scene' (scenes [dict keys $found])"
      }
      set pins [dict get $found $key]
      set mean [::clock_arrival::mean $pins]
      set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
      set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    }
    dict set ::scene_references $clock $scene [list $chosen [dict keys $sinks]]
  }
  return [dict get $::scene_references $clock $scene]
}

# Late latency that an output's setup budget counts from
# Registers whose midway arrivals lie within a picosecond of the reference stand in a near tie,
# which sign-off can break otherwise than this session: on one top output the two picks' late
# arrivals were 5.7 ps apart. The budget counts from the earliest late arrival among them, so
# that the flow never reads an output better than sign-off can.
proc output_reference_latency {reference clock scene} {
  if {[dict exists $::output_references $clock $scene]} {
    return [dict get $::output_references $clock $scene]
  }
  set latency [reference_latency $reference $clock $scene -max]
  dict for {found_scene pins} [::clock_arrival::sinks $clock] {
    if {$scene ne "" && $found_scene ne $scene} {
      continue
    }
    if {![dict exists $pins $reference]} {
      continue
    }
    set midway [dict get $pins $reference]
    dict for {pin time} $pins {
      if {abs($time - $midway) <= 1e-12} {
        set latency [expr {min($latency, [reference_latency $pin $clock $scene -max])}]
      }
    }
  }
  dict set ::output_references $clock $scene $latency
  return $latency
}

# Rising latency of a clock at a pin in a scene, from the clock's edge: late for -max and early
# for -min
proc reference_latency {pin clock scene side} {
  if {$scene eq ""} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
  } else {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "reference_latency: no rising $clock at [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {($side eq "-max" ? $late : $early) - $edge}]
}

# Repair hold with the kit's delay cells as well
# The platform bars every cell with xp in its name, and the delay cells with it. At the same
# area they give two to three times a BUFx2's delay, so hold repair alone may take them.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {args} {
  set cells [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}

# Open a routed stage with both modes at both corners
# One repair then sees functional setup and shift-mode hold together, so that padding a shift
# path never takes the setup slack that its functional budget needs. Each mode is read once for
# each corner, as a mode of its own, so that every scene's port budgets count from the register
# that sign-off picks at that corner. With one reading for both corners, hold at SS read 12 ps
# better than at sign-off. The constraints are read behind the parasitics, because their port
# budgets count from the tree's mean arrival. Without a SPEF file, the routed layout is extracted
# here. The mode SDCs default to the stage's.
proc open_modes {odb {spef ""} {func_sdc ""} {shift_sdc ""}} {
  global lib_files macro_libs rc_rules
  foreach corner {slow fast} {
    set libs($corner) $lib_files($corner)
    if {[info exists macro_libs($corner)]} {
      lappend libs($corner) {*}$macro_libs($corner)
    }
    foreach lib $libs($corner) {
      read_liberty $lib
    }
  }
  read_db $odb
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs($corner)
    }
  }
  apply_timing_settings
  if {$spef eq ""} {
    extract_parasitics -ext_model_file $rc_rules -for_timing
  } else {
    read_spef $spef
  }
  set ::clock_tree_built 1
  if {$func_sdc eq ""} {
    set func_sdc $::env(SDC_FILE)
    set shift_sdc $::env(SHIFT_SDC_FILE)
  }
  foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    foreach corner {slow fast} {
      read_constraints $sdc ${mode}_$corner ${mode}_$corner -mode ${mode}_$corner
    }
  }
  set_mode func_slow
}

# Report the worst setup and hold slack of each mode and corner, and return the worst of all
proc report_scenes {file} {
  set report [open $file w]
  set worst_setup ""
  set worst_hold ""
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {side kind} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst eq ""} {
        error "report_scenes: no $kind path in $scene"
      }
      puts $report [format "%-11s %-6s %8.1f  %s" $scene $kind $worst $endpoint]
      set overall worst_$kind
      if {[set $overall] eq "" || $worst < [set $overall]} {
        set $overall $worst
      }
    }
  }
  close $report
  return [list $worst_setup $worst_hold]
}

# Cells that keep their threshold voltage
# Clock cells keep the flavor that the tree was built and balanced with, and cells held against
# repair and spare cells keep theirs.
proc keeps_flavor {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Map database cells to the timer's
proc map_timer_cells {} {
  foreach cell [sta::network_leaf_instances] {
    set ::timer_cell([[sta::sta_to_db_inst $cell] getName]) $cell
  }
}

# Worst setup and hold slack through a cell's pins, over every scene
# The data pins count as well as the outputs, since a register's setup and hold times change
# with its flavor: one SLVT register swapped to RVT took 15 ps more setup time.
proc cell_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $::timer_cell([$inst getName])] {
    if {[get_property $pin lib_pin_name] eq "CLK" || [get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap each cell one flavor up where its paths keep the margins
# Cells go in order of setup slack, most first, and each swap is timed before the next.
proc recover_flavor {from to setup_margin hold_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name] || [keeps_flavor $inst]} {
      continue
    }
    set target [$db findMaster [regsub "_$from\$" $name "_$to"]]
    if {$target eq "NULL"} {
      continue
    }
    set slack [cell_slack $inst max]
    if {$slack >= $setup_margin} {
      lappend candidates [list $slack $inst $target]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst target
    set original [$inst getMaster]
    $inst swapMaster $target
    if {[cell_slack $inst max] < $setup_margin || [cell_slack $inst min] < $hold_margin} {
      $inst swapMaster $original
    } else {
      incr swapped
    }
  }
  puts "Recovery: $swapped of [llength $candidates] candidate cells from $from to $to"
}

# Swap cells from SLVT to LVT and from LVT to RVT wherever the margins hold
proc recover_flavors {setup_margin hold_margin} {
  map_timer_cells
  recover_flavor SL L $setup_margin $hold_margin
  recover_flavor L R $setup_margin $hold_margin

  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor] && [[$inst getMaster] getType] eq "CORE"} {
      dict incr counts $flavor
    }
  }
  puts "Recovery: flavors after it $counts"
}

# Step cells on paths under the setup margin down one flavor
# Cells go RVT to LVT and LVT to SLVT where hold keeps its margin, until each path meets the
# setup margin or has no cell left to swap.
proc faster_flavor {name} {
  foreach {from to} {R L L SL} {
    if {[string match *_ASAP7_75t_$from $name]} {
      return [regsub "_$from\$" $name "_$to"]
    }
  }
  return ""
}

proc restore_short_paths {setup_margin hold_margin} {
  map_timer_cells
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 4} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst in {"" NULL}} {
          continue
        }
        if {![keeps_flavor $inst]} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set round_swaps 0
    foreach inst [dict values $cells] {
      set target [faster_flavor [[$inst getMaster] getName]]
      if {$target eq "" || [$db findMaster $target] eq "NULL"} {
        continue
      }
      set before [cell_slack $inst max]
      set original [$inst getMaster]
      $inst swapMaster [$db findMaster $target]
      if {[cell_slack $inst max] <= $before || [cell_slack $inst min] < $hold_margin} {
        $inst swapMaster $original
      } else {
        incr round_swaps
      }
    }
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  puts "Recovery: $swapped cells on short paths took a faster flavor"
}

# Step the drivers of edges over their limit down one flavor
# A repair on the wires from before the last routes does not see such edges.
proc restore_slews {hold_margin} {
  map_timer_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < 2} {incr round} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach {all pin} [regexp -all -inline -line {^(\S+)/\S+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
      set inst [$block findInst $pin]
      if {$inst ne "NULL" && ![keeps_flavor $inst]} {
        dict set drivers $pin $inst
      }
    }
    if {![dict size $drivers]} {
      break
    }
    foreach inst [dict values $drivers] {
      set target [faster_flavor [[$inst getMaster] getName]]
      if {$target eq "" || [$db findMaster $target] eq "NULL"} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster [$db findMaster $target]
      if {[cell_slack $inst min] < $hold_margin} {
        $inst swapMaster $original
      } else {
        incr swapped
      }
    }
  }
  puts "Recovery: $swapped drivers of slow edges took a faster flavor"
}

# Extract the tile's routed wires
# The technology LEF gives the cuts no resistance, so they take the values that sign-off's
# extraction sets.
proc extract_tile_parasitics {args} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rc_rules {*}$args
}

# Wire values and barred cells
proc apply_timing_settings {} {
  global platform dont_use_cells
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Save a stage as database and DEF
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Find the clock muxes from the clock ports
# Each mux is an AO22 whose clk0 input the port reaches, through any buffers and delay cells
# that the tree puts ahead of the muxes; its clk1 input leads back, through any buffers, to the
# port of its shift phase.
proc clock_muxes {port} {
  set muxes {}
  set nets [list [[ord::get_db_block] findNet $port]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match AO22* $master] && [[$iterm getMTerm] getName] eq "A1"} {
        set select_inverter [[[$inst findITerm A2] getNet] getFirstDriverInst]
        set net_back [[$inst findITerm B1] getNet]
        while {[llength [$net_back getBTerms]] == 0} {
          set net_back [[[$net_back getFirstDriverInst] findITerm A] getNet]
        }
        lappend muxes [list $inst $select_inverter [[lindex [$net_back getBTerms] 0] getName]]
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $muxes
}

# Place a cell on the nearest free site of the nearest row and hold it there
proc place_cell_near {inst x y} {
  set block [ord::get_db_block]
  set target_y [ord::microns_to_dbu $y]
  set best_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [ord::microns_to_dbu $x] || [$box xMax] < [ord::microns_to_dbu $x]} {
      continue
    }
    if {$best_row eq "" || abs([$box yMin] - $target_y) < abs([[$best_row getBBox] yMin] - $target_y)} {
      set best_row $row
    }
  }
  set row_box [$best_row getBBox]
  set site_width [[$best_row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && [[$other getBBox] yMin] == [$row_box yMin]} {
      lappend taken [list [[$other getBBox] xMin] [[$other getBBox] xMax]]
    }
  }
  set origin_x [$row_box xMin]
  set location_x [expr {$origin_x + int(round(double([ord::microns_to_dbu $x] - $origin_x) / $site_width)) * $site_width}]
  while 1 {
    set free 1
    foreach range $taken {
      if {$location_x < [lindex $range 1] && $location_x + $width > [lindex $range 0]} {
        set free 0
        set location_x [expr {$origin_x + int(ceil(double([lindex $range 1] - $origin_x) / $site_width)) * $site_width}]
      }
    }
    if {$free} {
      break
    }
  }
  $inst setOrient [$best_row getOrient]
  $inst setLocation $location_x [$row_box yMin]
  $inst setPlacementStatus FIRM
  return [ord::dbu_to_microns [expr {$location_x + $width}]]
}

# Swap each plain flop for its scan twin
# SDFH keeps D, CLK and QN and adds SE and SI; odb refuses a master with other pins, so each
# flop is made anew under its old name. The reset synchronizers' flops have an asynchronous
# reset, which no scan flop has, and stay as they are.
proc swap_scan_flops {enable_port report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet $enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size flavor]} {
      if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        lappend kept [list [$inst getName] $master_name]
      }
      continue
    }
    set name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    incr swapped
  }

  set report [open $report_file w]
  puts $report "scan flops $swapped"
  puts $report "non-scan flops [llength $kept]"
  foreach entry $kept {
    puts $report "  [join $entry {  }]"
  }
  close $report
  puts "Scan swap: $swapped flops swapped, [llength $kept] left as they are"
}

# Count placed cells without taps and fill
proc count_cells {} {
  set count 0
  set area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $count $area]
}

# Spare cells

set spare_flavor L
set spare_flop SDFHx1

# Note the rows and the fixed cells on each, as spans in database units
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$row getName] [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth] {}]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    spare_take_span rows [$inst getBBox]
  }
  return $rows
}

proc spare_take_span {rows_name box} {
  upvar $rows_name rows
  dict for {name row} $rows {
    lassign $row x0 x1 y
    if {$y == [$box yMin] && [$box xMax] > $x0 && [$box xMin] < $x1} {
      dict set rows $name [lreplace $row 5 5 [concat [lindex $row 5] [list [list [$box xMin] [$box xMax]]]]]
    }
  }
}

# Find the free site nearest a point for a cell of one width
# Rows within 2 um of the point are searched, and the place with the least distance along both
# axes wins.
proc spare_site {rows x y width} {
  set best ""
  set best_cost 1e30
  set reach [ord::microns_to_dbu 2.0]
  dict for {name row} $rows {
    lassign $row x0 x1 row_y orient site_width taken
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    set edges [list $x0]
    foreach span [lsort -integer -index 0 $taken] {
      lappend edges {*}$span
    }
    lappend edges $x1
    foreach {gap_start gap_end} $edges {
      if {$gap_end - $gap_start < $width} {
        continue
      }
      set site_x [expr {min(max($x, $gap_start), $gap_end - $width)}]
      set site_x [expr {$x0 + int(ceil(double($site_x - $x0) / $site_width)) * $site_width}]
      if {$site_x + $width > $gap_end} {
        continue
      }
      set cost [expr {abs($site_x - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $site_x $row_y $orient]
      }
    }
  }
  return $best
}

# Place one cluster of spare cells round a point, held there
# Inputs are tied low, a scan flop's D too, and outputs stay open; the chains take each flop's
# scan input and output. Gates and ties are held
# against repair at once. Flops take their clock net and the scan enable here, and the chains
# and the tree reach them later, so they are left free of that hold, as the tree builder
# refuses to connect a held cell.
proc place_spare_cluster {rows_name cluster kit x y flop_nets} {
  upvar $rows_name rows
  global spare_flavor spare_flop
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters $kit
  foreach net $flop_nets {
    lappend masters $spare_flop
  }
  set placed {}
  set flop_index 0
  set index 0
  foreach cell $masters {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
    if {$master eq "NULL"} {
      error "spare cell $cell has no master"
    }
    set kind [string tolower [regsub {x[0-9p]+$} $cell ""]]
    set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
    set site [spare_site $rows [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [$master getWidth]]
    if {$site eq ""} {
      error "spare cluster $cluster: no free site near $x $y"
    }
    lassign $site site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    spare_take_span rows [$inst getBBox]
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$site_x >= [$box xMin] && $site_x < [$box xMax] && $site_y >= [$box yMin] && $site_y < [$box yMax]} {
        $region addInst $inst
        break
      }
    }
    lappend placed $inst
    incr index
  }

  # Tie the inputs
  set tie_low ""
  foreach inst $placed {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie_low [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L] connect $tie_low
    }
  }
  set scan_enable [$block findNet scan_en]
  foreach inst $placed {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      [$inst findITerm D] connect $tie_low
      set held [$scan_enable isDoNotTouch]
      $scan_enable setDoNotTouch 0
      [$inst findITerm SE] connect $scan_enable
      $scan_enable setDoNotTouch $held
      [$inst findITerm CLK] connect [lindex $flop_nets $flop_index]
      incr flop_index
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_low
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_low setDoNotTouch 1
  return $placed
}

# Write the spare cells, one line each, and their count by kind
proc report_spares {file} {
  set out [open $file w]
  puts $out "cell\tmaster\tx\ty\tregion\tclock"
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set region [expr {[$inst getRegion] eq "NULL" ? "-" : [[$inst getRegion] getName]}]
    set clock "-"
    if {[string match SDF* $master]} {
      set clock [[[$inst findITerm CLK] getNet] getName]
    }
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] $master \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $region $clock]
    dict incr counts [regsub {_ASAP7_75t_.*$} $master ""]
  }
  close $out
  set total 0
  dict for {master count} $counts {
    puts "Spare cells: $count $master"
    incr total $count
  }
  puts "Spare cells: $total in all"
  return $total
}

# Find the point of a row nearest a point, in microns
proc nearest_row_point {x y} {
  set best ""
  set best_cost 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max([ord::microns_to_dbu $x], [$box xMin]), [$box xMax])}]
    set cost [expr {abs($row_x - [ord::microns_to_dbu $x]) + abs([$box yMin] - [ord::microns_to_dbu $y])}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list [ord::dbu_to_microns $row_x] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  return $best
}

# Find the mean place of the registers whose names match
proc register_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no register matches $patterns"
  }
  return [list [ord::dbu_to_microns [expr {int($sum_x / $count)}]] [ord::dbu_to_microns [expr {int($sum_y / $count)}]] $count]
}

# Note where every cell stands, and its master, ahead of an ECO
proc note_locations {} {
  set locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $locations
}

# Route again every net on a cell that is new, moved or resized since the note
proc route_changes {locations drc_report top_layer} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] &&
        [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -droute_time_limit 1200 \
    -output_drc $drc_report -verbose 1
}

# Keep the router out of a tile's notch
# The top places the PHY and routes in the notch, so no wire or via of the tile may enter it.
# M1 to M3 and the cuts are obstructed up to the notch's edges: M2 and M3 keep only 18 nm from
# an obstruction, and stopped 80 nm short, they left wire ends 45 nm inside. The router keeps
# M4 to M6 72 nm from an obstruction, as from wide metal, so their obstructions stop that far
# short. Their wires can then reach the edges but not cross them, and the local port's pins on
# the edges keep their spacing. The obstructions go again after routing, so that the database
# carries none.
proc add_notch_obstructions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set notch_edge [expr {[[$block getDieArea] xMax] / 2}]
  set wide_edge [expr {$notch_edge - [ord::microns_to_dbu 0.072]}]
  set obstructions {}
  foreach layer {M1 V1 M2 V2 M3 V3 V4 V5} {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $notch_edge $notch_edge]
  }
  foreach layer {M4 M5 M6} {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $wide_edge $wide_edge]
  }
  return $obstructions
}

proc remove_obstructions {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
