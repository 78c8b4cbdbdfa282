# Policy lock on the base top's spare cells

source $::env(FLOW_DIR)/top/settings.tcl

open_stage $::env(BASE_RESULTS)/finish.odb 1
read_spef $::env(BASE_RESULTS)/noc_top.spef
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CELLS)
note_clock_groups

# Name each register by its name in the RTL
# Synthesis appends the register's kind after a dollar sign, and bus bits keep escaped brackets.
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    set register([string map {\\[ [ \\] ]} $base]) $inst
  }
}
proc register_inst {name} {
  global register
  if {![info exists register($name)]} {
    error "ECO: no register $name in the base"
  }
  return $register($name)
}

# Connect a pin, lifting a hold on its cell or net for the one change
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  set old [$iterm getNet]
  set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set ::touched_nets [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
  dict set ::touched_nets [$net getName] $net
}
set touched_nets {}

proc inst_place {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Time a pin or port: latest arrival, earliest arrival, and worst setup and hold slack
proc pin_times {object} {
  set late [expr {max([get_property $object arrival_max_rise], [get_property $object arrival_max_fall])}]
  set early [expr {min([get_property $object arrival_min_rise], [get_property $object arrival_min_fall])}]
  return [list $late $early [get_property $object slack_max] [get_property $object slack_min]]
}

# Take the copy of a signal on a buffer chain that best balances the margins
# The base register that the chain feeds gives the new path's required times, and each gate
# level that the patch adds is taken as 35 ps at SS and 10 ps at FF. The copy's own loads lose
# the delay of the wire to the patch: 25 ps behind a delay cell or a buffer of drive 2 or
# less, 5 ps behind a stronger one. At an input port a decode of two levels missed hold by
# some 35 ps, and behind all of the base's hold buffers, setup; taken behind a delay cell, the
# write data bit cost the epoch count's load from the same port 55 ps.
proc balanced_copy {candidates register levels} {
  set d_pin [get_pins "[[register_inst $register] getName]/D"]
  lassign [pin_times $d_pin] late early setup hold
  set setup_required [expr {$late + $setup}]
  set hold_required [expr {$early - $hold}]
  set best ""
  set best_margin -1e30
  foreach entry $candidates {
    lassign $entry net object
    lassign [pin_times $object] late early existing
    set driver [$net getFirstOutput]
    set loss 5.0
    if {$driver ne "NULL" && [regexp {^(HB|BUFx[12]_)} [[[$driver getInst] getMaster] getName]]} {
      set loss 25.0
    }
    set margin [expr {min($setup_required - $late - 35.0 * $levels, $early + 10.0 * $levels - $hold_required,
                          $existing - $loss)}]
    if {$margin > $best_margin} {
      set best $net
      set best_margin $margin
    }
  }
  puts [format "ECO: copy %s of %d, %.1f ps of margin by estimate" [$best getName] [llength $candidates] $best_margin]
  return $best
}

# List an input port's net and every net that its buffers drive
proc port_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set candidates [list [list $net [get_ports $port]]]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          lappend next $output
          lappend candidates [list $output [get_pins "[$inst getName]/Y"]]
        }
      }
    }
    set frontier $next
  }
  return $candidates
}

# List a register's D net and the nets back along its buffers
proc input_chain {register} {
  set net [[[register_inst $register] findITerm D] getNet]
  set candidates {}
  while 1 {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    lappend candidates [list $net [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $candidates
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Find the base signals
foreach {name kind reference pin} $eco_signals {
  switch $kind {
    register {
      set net [[[register_inst $reference] findITerm $pin] getNet]
    }
    port {
      set net [balanced_copy [port_chain $reference] {*}$pin]
    }
    input {
      set net [balanced_copy [input_chain $reference] {*}$pin]
    }
    tree {
      set tree_root($name) [[[register_inst $reference] findITerm $pin] getNet]
      continue
    }
    default {
      error "ECO: unknown signal kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: signal $name has no net"
  }
  set signal($name) $net
  puts "ECO: signal $name is net [$net getName]"
}

# Find where each output port's new OR term joins its path
# Back from the port the path passes buffers to its logic. The term may join at the input of
# the buffer nearest the logic, in place of a buffer or delay cell of the chain, which then
# leaves the path, or at an input of the OR gates behind it, and the place with the most setup
# slack in the base wins. The port's own driver stays, since sign-off asks for a buffer at
# every port. Joined in series, the read-back of CTRL[1] missed setup by 26 to 77 ps where
# ahb_hrdata[1] kept 22 to 45 ps. An OR input is taken as 15 ps worse than its slack: its
# branch also loses its edge to the detour, and the read-back joined at an OR3 input with 51 ps
# came out at -6.3 ps.
proc setup_slack {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
}

foreach change $eco_changes {
  lassign $change kind a b c
  if {$kind ne "or_port"} {
    continue
  }
  set chain {}
  set net [[$block findBTerm $a] getNet]
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} {
    error "ECO: $a has no buffer to join ahead of"
  }

  # Offer the input of the buffer nearest the logic, and the place of each buffer or delay
  # cell of the chain but the one that drives the port
  set candidates [list [list [[lindex $chain end] findITerm A] ""]]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set cell [lindex $chain $i]
    if {[llength [[[$cell findITerm Y] getNet] getITerms]] == 2} {
      lappend candidates [list [[lindex $chain [expr {$i - 1}]] findITerm A] $cell]
    }
  }

  # Offer the inputs of the OR gates behind it
  set gates [list $driver]
  while {[llength $gates]} {
    set gates [lassign $gates gate]
    if {![string match OR* [[$gate getMaster] getName]]} {
      continue
    }
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend candidates [list $iterm ""]
      set input_driver [[$iterm getNet] getFirstOutput]
      if {$input_driver ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2} {
        lappend gates [$input_driver getInst]
      }
    }
  }

  set best ""
  set best_slack -1e30
  foreach candidate $candidates {
    lassign $candidate iterm cell
    set slack [setup_slack [expr {$cell eq "" ? $iterm : [$cell findITerm A]}]]
    if {$cell ne ""} {
      set slack [expr {$slack + [get_property [get_pins [$cell getName]/Y] arrival_max_rise]
                       - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
    } elseif {[$iterm getInst] ne [lindex $chain end]} {
      set slack [expr {$slack - 15.0}]
    }
    if {$slack > $best_slack} {
      set best $candidate
      set best_slack $slack
    }
  }
  lassign $best join_pin($a) delay_cell($a)
  if {$delay_cell($a) ne ""} {
    set signal($b) [[$delay_cell($a) findITerm A] getNet]
  } else {
    set signal($b) [$join_pin($a) getNet]
  }
  puts [format "ECO: %s joins at %s/%s of %d places%s, %.1f ps of setup slack there in this session" $a \
    [[$join_pin($a) getInst] getName] [[$join_pin($a) getMTerm] getName] [llength $candidates] \
    [expr {$delay_cell($a) eq "" ? "" : " in place of delay cell [$delay_cell($a) getName]"}] $best_slack]
}

# Tell a free spare: its inputs still on a tie net and its output open
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "QN" && $net ne "NULL"} {
      return 0
    }
    if {[[$iterm getMTerm] getName] eq "D" && ($net eq "NULL" || ![string match spare_*_tielo_*_net [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Trace a clock pin back to its mux, noting any gate on the way
proc clock_branch {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[info exists ::mux_group([$inst getName])]} {
      return [list $::mux_group([$inst getName]) $gated]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list "" $gated]
}

# Choose each new register's spare flop: the clock group and an ungated branch first, then
# distance from its base register
set used {}
foreach {flop_name flop_reference flop_d flop_qn} $eco_flops {
  set reference [register_inst $flop_reference]
  lassign [clock_branch [$reference findITerm CLK]] reference_group
  lassign [inst_place $reference] reference_x reference_y
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]
        || [info exists taken([$inst getName])] || ![spare_free $inst]} {
      continue
    }
    lassign [clock_branch [$inst findITerm CLK]] group gated
    if {$group ne $reference_group || $gated} {
      continue
    }
    lassign [inst_place $inst] x y
    set distance [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare flop on group $reference_group for $flop_name"
  }
  set taken([$best getName]) 1
  lappend used [list $flop_name [$best getName] [[$best getMaster] getName]]
  set flop($flop_name) $best
  set flop_input($flop_name) $flop_d
  set signal($flop_qn) [[$best findITerm QN] getNet]
  set target_place($flop_d) [inst_place $best]
  puts [format "ECO: %s on %s, group %s, %.1f um from %s" $flop_name [$best getName] $reference_group \
    [ord::dbu_to_microns [expr {int($best_distance)}]] [$reference getName]]
}
set first_flop $flop([lindex $eco_flops 0])

# Take a tree signal at the copy nearest the first new register
foreach name [array names tree_root] {
  set candidates [list $tree_root($name)]
  set frontier $candidates
  while {[llength $frontier]} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    lappend candidates {*}$next
    set frontier $next
  }
  lassign [inst_place $first_flop] flop_x flop_y
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [inst_place [$candidate getFirstDriverInst]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set signal($name) $candidate
    }
  }
  puts "ECO: signal $name is net [$signal($name) getName], of [llength $candidates] copies"
}

# Where a net's driver stands, and the mean place of its loads
proc net_place {net} {
  return [inst_place [$net getFirstDriverInst]]
}

proc loads_place {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_place [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Map each gate to the nearest free spare of its kind
# A gate aims at the mean place of its inputs' drivers and of the base cells that its output
# reaches: the lock register and the moved loads. The read-back's OR gate aims at the driver of
# the path that it joins, whose OR3x1 drove the detour to a spare 6 um off and lost 12 ps.
foreach change $eco_changes {
  lassign $change kind a b c
  if {$kind eq "move_loads"} {
    set target_place($b) [loads_place $signal($a)]
  } elseif {$kind eq "or_port"} {
    set target_place($c) [net_place $signal($b)]
  }
}
foreach {gate kind inputs output} $eco_gates {
  set points {}
  foreach input $inputs {
    if {![info exists signal($input)]} {
      error "ECO: gate $gate reads $input before it is made"
    }
    lappend points [net_place $signal($input)]
  }
  if {[info exists target_place($output)]} {
    lappend points $target_place($output)
  }
  set aim_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set aim_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp "^${kind}x\[0-9p\]+_" [[$inst getMaster] getName]]
        || [info exists taken([$inst getName])] || ![spare_free $inst]} {
      continue
    }
    lassign [inst_place $inst] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $kind for $gate"
  }
  set taken([$best getName]) 1
  lappend used [list $gate [$best getName] [[$best getMaster] getName]]

  # Connect its inputs in pin order, and its output to a new net
  set pins {}
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  set pins [lsort $pins]
  if {[llength $pins] != [llength $inputs]} {
    error "ECO: $gate takes [llength $inputs] inputs and [$best getName] has [llength $pins]"
  }
  foreach pin $pins input $inputs {
    reconnect [$best findITerm $pin] $signal($input)
  }
  set net [odb::dbNet_create $block eco_$output]
  reconnect [$best findITerm Y] $net
  set signal($output) $net
  puts [format "ECO: %s (%s) on %s, %.1f um from its aim" $gate $kind [$best getName] \
    [ord::dbu_to_microns [expr {int($best_distance)}]]]
}

# Connect the new registers
foreach name [array names flop] {
  reconnect [$flop($name) findITerm D] $signal($flop_input($name))
}

# Make the base's changes
foreach change $eco_changes {
  lassign $change kind a b c
  switch $kind {
    move_loads {
      set moved 0
      foreach iterm [$signal($a) getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || $name eq "SI" || [info exists taken([[$iterm getInst] getName])]} {
          continue
        }
        reconnect $iterm $signal($b)
        incr moved
      }
      dict set touched_nets [$signal($a) getName] $signal($a)
      puts "ECO: $moved loads of $a moved to $b"
    }
    or_port {
      set old [$join_pin($a) getNet]
      reconnect $join_pin($a) $signal($c)
      if {$delay_cell($a) ne ""} {
        set output [$delay_cell($a) findITerm Y]
        $delay_cell($a) setDoNotTouch 0
        $output disconnect
        dict unset touched_nets [$old getName]
        odb::dbNet_destroy $old
      }
      puts "ECO: [[$join_pin($a) getInst] getName] takes $c"
    }
  }
}

# Route the changed nets alone
# Each net whose pins changed loses its wires and is routed again; every other wire stays.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched_nets] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1200 \
  -output_drc $reports/lock_drc.rpt -verbose 1

# Record the spares used and the nets routed
set out [open $reports/lock_spares.tsv w]
puts $out "function\tspare\tmaster"
foreach entry $used {
  puts $out [join $entry \t]
}
close $out
set out [open $reports/lock_nets.txt w]
puts $out [join [lsort [dict keys $touched_nets]] \n]
close $out
puts "ECO: [llength $used] spare cells used"

save_stage lock
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/noc_top_eco.v
