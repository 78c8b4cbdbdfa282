# Router tile, all modes merged

# Fabric period in ps: 833 for the specification's 1.2 GHz part, or the speed grade's where the
# run sets FAB_PERIOD_PS (750 for the 1,333 MHz part). Every fab_clk budget and bound below
# counts from this one variable.
set fab_period [expr {[info exists ::env(FAB_PERIOD_PS)] ? $::env(FAB_PERIOD_PS) : 833}]
set cpl_period 1000
set shift_period 5000

# Clocks
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name cpl_clk -period $cpl_period [get_ports cpl_clk]
create_clock -name shift_clk0 -period $shift_period -waveform {0 2500} [get_ports shift_clk0]
create_clock -name shift_clk1 -period $shift_period -waveform {1250 3750} [get_ports shift_clk1]
create_clock -name shift_clk2 -period $shift_period -waveform {2500 5000} [get_ports shift_clk2]
create_clock -name shift_clk3 -period $shift_period -waveform {3750 6250} [get_ports shift_clk3]

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port load
# No driving cell here: the timing views would count it into every arc.
set_load 10 [all_outputs]

# Keep the functional and shift clocks apart. They meet only at the five clock muxes,
# whose common select is test_mode, so no register sees both at once.
set_clock_groups -logically_exclusive \
  -group {fab_clk cpl_clk} \
  -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3}

source /opt/signoff/sdc.tcl

# Budgets
set mesh_delay [expr {ceil(0.40 * $fab_period)}]
set cfg_delay [expr {ceil(0.50 * $fab_period)}]
set lcl_delay [expr {ceil(0.35 * $cpl_period)}]
set scan_fab_delay [expr {ceil(0.50 * $fab_period)}]
set scan_cpl_delay [expr {ceil(0.50 * $cpl_period)}]
set scan_shift_delay [expr {ceil(0.50 * $shift_period)}]
# The top's wires and buffers from its scan ports to a tile's pins take at least this long at
# the fast corner, so the tile pads its scan inputs for hold only beyond it.
set scan_fab_min [expr {floor(0.06 * $fab_period)}]
set scan_cpl_min [expr {floor(0.06 * $cpl_period)}]
# Of the top's half period ahead of a scan input, its port buffer and the wires across the
# lane and the north row take up to a quarter, so the tile takes its scan inputs at three
# quarters of the period.
set scan_fab_in_delay [expr {ceil(0.75 * $fab_period)}]
set scan_cpl_in_delay [expr {ceil(0.75 * $cpl_period)}]
set scan_shift_min [expr {floor(0.01 * $shift_period)}]

# Scan chains: an equal share a group, the chiplet domain on the last two of group 3
set chain_count [llength [get_ports scan_in*]]
set chains_per_group [expr {$chain_count / 4}]
set chiplet_chains [list [expr {$chain_count - 2}] [expr {$chain_count - 1}]]

# fab_clk: mesh ports
set fab_outside [at_mean_arrival fab_clk]
set mesh_inputs [get_ports {mesh_*_rx_valid mesh_*_rx_vc mesh_*_rx_type* mesh_*_rx_data* mesh_*_tx_credit*}]
set mesh_outputs [get_ports {mesh_*_tx_valid mesh_*_tx_vc mesh_*_tx_type* mesh_*_tx_data* mesh_*_rx_credit*}]
set_input_delay {*}$fab_outside -max $mesh_delay $mesh_inputs
set_input_delay {*}$fab_outside -min 0 $mesh_inputs
set_output_delay {*}$fab_outside -max $mesh_delay $mesh_outputs
set_output_delay {*}$fab_outside -min 0 $mesh_outputs

# fab_clk: configuration port
set cfg_inputs [get_ports {cfg_wr_en cfg_wr_addr* cfg_wr_data* cfg_epoch cfg_rec_ack}]
set cfg_outputs [get_ports {cfg_rec_valid cfg_rec_data*}]
set_input_delay {*}$fab_outside -max $cfg_delay $cfg_inputs
set_input_delay {*}$fab_outside -min 0 $cfg_inputs
set_output_delay {*}$fab_outside -max $cfg_delay $cfg_outputs
set_output_delay {*}$fab_outside -min 0 $cfg_outputs

# Clear the delays of the ports with several clocks
# The flow reads this file again once the tree is built. -add_delay would keep the first read's
# delays, which count from the ideal edge, beside the new ones, and hold repair then padded every
# scan input by up to 180 ps against a clock edge that no register sees.
set multi_clock_inputs [get_ports {test_mode scan_en scan_in*}]
set multi_clock_outputs [get_ports scan_out*]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $multi_clock_inputs
  unset_output_delay -clock $clock $multi_clock_outputs
}

# fab_clk and cpl_clk: mode pin
# test_mode selects the clock ahead of every register, so a reference pin would close a loop
# through the clock muxes, and the timer's path search from the port would not end. It is
# timed against the clock's ideal edge instead. Ports with several clocks take -add_delay
# throughout, so that sourcing the file again after the clock tree replaces each clock's delay
# instead of dropping the others.
set_input_delay -clock fab_clk -max $scan_fab_delay [get_ports test_mode] -add_delay
set_input_delay -clock fab_clk -min 0 [get_ports test_mode] -add_delay
set_input_delay -clock cpl_clk -max $scan_cpl_delay [get_ports test_mode] -add_delay
set_input_delay -clock cpl_clk -min 0 [get_ports test_mode] -add_delay

# Drop the clock-gating checks on the five clock muxes' selects. test_mode is a static mode pin
# that the tester sets with every clock stopped, and the mode files hold it by case analysis.
# Here it must stay free for the shift clocks to reach the registers, and the inferred checks
# then timed the select against both clocks, so hold repair padded it by 500 ps.
set_disable_inferred_clock_gating [get_cells *clock_mux/u_mux]

# cpl_clk: local port
set cpl_outside [at_mean_arrival cpl_clk]
set lcl_inputs [get_ports {lcl_rx_valid lcl_rx_vc lcl_rx_type* lcl_rx_data* lcl_tx_credit*}]
set lcl_outputs [get_ports {lcl_tx_valid lcl_tx_vc lcl_tx_type* lcl_tx_data* lcl_rx_credit* lcl_link_up}]
set_input_delay {*}$cpl_outside -max $lcl_delay $lcl_inputs
set_input_delay {*}$cpl_outside -min 0 $lcl_inputs
set_output_delay {*}$cpl_outside -max $lcl_delay $lcl_outputs
set_output_delay {*}$cpl_outside -min 0 $lcl_outputs

# Scan ports, against the functional clock and the shift phase of their group
# Every chain ends on an output stage on its group's fabric clock, so each scan_out counts from
# fab_clk in the functional mode, and a chiplet chain's scan_in from cpl_clk.
foreach group {0 1 2 3} {
  set phase_outside($group) [at_mean_arrival shift_clk$group]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set shift_outside $phase_outside([expr {$chain / $chains_per_group}])
  if {$chain in $chiplet_chains} {
    set func_outside $cpl_outside
    set func_delay $scan_cpl_in_delay
    set func_min $scan_cpl_min
  } else {
    set func_outside $fab_outside
    set func_delay $scan_fab_in_delay
    set func_min $scan_fab_min
  }
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$func_outside -max $func_delay $scan_input -add_delay
  set_input_delay {*}$func_outside -min $func_min $scan_input -add_delay
  set_input_delay {*}$shift_outside -max $scan_shift_delay $scan_input -add_delay
  set_input_delay {*}$shift_outside -min $scan_shift_min $scan_input -add_delay
  set_output_delay {*}$fab_outside -max $scan_fab_delay $scan_output -add_delay
  set_output_delay {*}$fab_outside -min 0 $scan_output -add_delay
  set_output_delay {*}$shift_outside -max $scan_shift_delay $scan_output -add_delay
  set_output_delay {*}$shift_outside -min 0 $scan_output -add_delay
}

# shift_clk0 to shift_clk3: scan enable
# scan_en is held low in functional mode, so it is timed in shift alone, against the phase of
# each group with half the shift period.
set scan_enable [get_ports scan_en]
foreach group {0 1 2 3} {
  set_input_delay {*}$phase_outside($group) -max $scan_shift_delay $scan_enable -add_delay
  set_input_delay {*}$phase_outside($group) -min 0 $scan_enable -add_delay
}

# Drop setup from one phase's scan_en delay into the other groups. Each group's budget counts
# from its own phase, and a launch from one phase read by the next group a quarter period later
# is an artefact of giving one pin four references. Hold stays checked between all phases.
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if {$launch != $capture} {
      set_false_path -setup -from [get_clocks shift_clk$launch] -through [get_nets scan_en] \
        -to [get_clocks shift_clk$capture]
    }
  }
}

# Asynchronous inputs
set reset_inputs [get_ports {fab_rst_n cpl_rst_n}]

# Bound the reset pins to one fabric period from pin to register. Both are asynchronous and
# reach only reset synchronizers, so the bound stands in for a port budget.
set_max_delay $fab_period -ignore_clock_latency -from $reset_inputs
# Drop hold from the reset pins: assertion is asynchronous and release is synchronized
set_false_path -hold -from $reset_inputs

# Bound cfg_tile_id like an asynchronous input. The top ties it to the tile's coordinates,
# so it never changes while a clock runs and needs only a finite bound, not a budget.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports cfg_tile_id*]
# Drop hold from cfg_tile_id, which is constant in operation
set_false_path -hold -from [get_ports cfg_tile_id*]

# fab_clk and cpl_clk crossings
# Bound every path between the two unrelated clocks to one fabric period, whatever their
# phase. These are the Gray pointers and credit counters into noc_sync and the boundary
# FIFOs' words, which are read only after their pointer has crossed.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks cpl_clk]
# Same bound from the chiplet side
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks cpl_clk] -to [get_clocks fab_clk]
# Drop hold toward the chiplet side: the synchronizer's first stage may capture either value
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks cpl_clk]
# Drop hold toward the fabric side, for the same reason
set_false_path -hold -from [get_clocks cpl_clk] -to [get_clocks fab_clk]
