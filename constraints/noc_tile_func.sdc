# Router tile, functional mode

# Fabric period in ps: 833 for the specification's 1.2 GHz part, or the speed grade's where the
# run sets FAB_PERIOD_PS (750 for the 1,333 MHz part). Every fab_clk budget and bound below
# counts from this one variable.
set fab_period [expr {[info exists ::env(FAB_PERIOD_PS)] ? $::env(FAB_PERIOD_PS) : 833}]
set cpl_period 1000

# Clocks
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name cpl_clk -period $cpl_period [get_ports cpl_clk]

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Select fab_clk and cpl_clk at the five clock muxes
set_case_analysis 0 [get_ports test_mode]
# Hold every scan flop and clock gate in its functional path
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Budgets
set mesh_delay [expr {ceil(0.40 * $fab_period)}]
set cfg_delay [expr {ceil(0.50 * $fab_period)}]
set lcl_delay [expr {ceil(0.35 * $cpl_period)}]
set scan_fab_delay [expr {ceil(0.50 * $fab_period)}]
# The top's wires and buffers from its scan ports to a tile's pins take at least this long at
# the fast corner, so the tile pads its scan inputs for hold only beyond it.
set scan_fab_min [expr {floor(0.06 * $fab_period)}]
set scan_cpl_min [expr {floor(0.06 * $cpl_period)}]
# Of the top's half period ahead of a scan input, its port buffer and the wires across the
# lane and the north row take up to a quarter, so the tile takes its scan inputs at three
# quarters of the period.
set scan_fab_in_delay [expr {ceil(0.75 * $fab_period)}]
set scan_cpl_in_delay [expr {ceil(0.75 * $cpl_period)}]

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

# fab_clk: test controls
set_input_delay {*}$fab_outside -max $scan_fab_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 [get_ports scan_en]
# test_mode selects the clock ahead of every register, so a reference pin would close a loop
# through the clock muxes, and the timer's path search from the port would not end. It is
# timed against the clock's ideal edge instead.
set_input_delay -clock fab_clk -max $scan_fab_delay [get_ports test_mode]
set_input_delay -clock fab_clk -min 0 [get_ports test_mode]

# cpl_clk: local port
set cpl_outside [at_mean_arrival cpl_clk]
set lcl_inputs [get_ports {lcl_rx_valid lcl_rx_vc lcl_rx_type* lcl_rx_data* lcl_tx_credit*}]
set lcl_outputs [get_ports {lcl_tx_valid lcl_tx_vc lcl_tx_type* lcl_tx_data* lcl_rx_credit* lcl_link_up}]
set_input_delay {*}$cpl_outside -max $lcl_delay $lcl_inputs
set_input_delay {*}$cpl_outside -min 0 $lcl_inputs
set_output_delay {*}$cpl_outside -max $lcl_delay $lcl_outputs
set_output_delay {*}$cpl_outside -min 0 $lcl_outputs

# Scan ports, against the clock of the flops they meet
# Every chain ends on an output stage on its group's fabric clock, the chiplet chains too, so
# each scan_out counts from fab_clk and a chiplet chain's scan_in from cpl_clk.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain in $chiplet_chains} {
    set outside $cpl_outside
    set delay $scan_cpl_in_delay
    set min_delay $scan_cpl_min
  } else {
    set outside $fab_outside
    set delay $scan_fab_in_delay
    set min_delay $scan_fab_min
  }
  set_input_delay {*}$outside -max $delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min $min_delay [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$fab_outside -max $scan_fab_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$fab_outside -min 0 [get_ports "scan_out\[$chain\]"]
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
