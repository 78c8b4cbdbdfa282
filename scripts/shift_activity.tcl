# Shift activity, shared by the IR and power reports

# Shift clocks
# Every clock gate is open while the chains shift. The tester stops fab_clk and the chiplet
# clocks, so neither is defined and their nets carry no activity.
set shift_period 5000
foreach group {0 1 2 3} {
  set rise [expr {$group * $shift_period / 4}]
  create_clock -name shift_clk$group -period $shift_period -waveform [list $rise [expr {$rise + $shift_period / 2}]] \
    [get_ports shift_clk$group]
}
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_load [sta::capacitance_sta_ui 10e-15] [all_outputs]

# Toggle every scan flop on every shift edge
# This is the worst pattern, alternating ones and zeros along each chain, so each scan flop's
# output and every scan input change once a shift period. Other inputs hold still. Flops that
# are not in a chain (the reset synchronizers) hold their state, and the logic behind the
# flops takes the activity that the timer propagates from them.
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity 1.0 -duty 0.5 -clock shift_clk0
set scan_flops 0
set held_flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match SDF* $master]} {
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity 1.0 -duty 0.5 \
      -clock shift_clk0
    incr scan_flops
  } elseif {[string match DFF* $master] || [string match ASYNC* $master]} {
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity 0.0
    incr held_flops
  }
}
puts "shift activity: $scan_flops scan flops toggling at 200 MHz, $held_flops other flops held"
