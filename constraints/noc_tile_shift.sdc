# Router tile, scan shift mode

set shift_period 5000
# Fabric period in ps: 833 for the specification's 1.2 GHz part, or the speed grade's where the
# run sets FAB_PERIOD_PS (750 for the 1,333 MHz part). Every fab_clk budget and bound below
# counts from this one variable.
set fab_period [expr {[info exists ::env(FAB_PERIOD_PS)] ? $::env(FAB_PERIOD_PS) : 833}]

# Clocks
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

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Select the shift phases at the five clock muxes
set_case_analysis 1 [get_ports test_mode]
# Hold every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Budgets
set scan_delay [expr {ceil(0.50 * $shift_period)}]
set port_delay [expr {ceil(0.10 * $shift_period)}]
# The top's wires and buffers from its scan ports to a tile's pins take at least this long at
# the fast corner, so the tile pads its scan inputs for hold only beyond it.
set scan_min [expr {floor(0.01 * $shift_period)}]
set chain_count [llength [get_ports scan_in*]]
set chains_per_group [expr {$chain_count / 4}]

# Phases at the registers
foreach group {0 1 2 3} {
  set phase_outside($group) [at_mean_arrival shift_clk$group]
}

# shift_clk0 to shift_clk3: scan ports of each group
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set outside $phase_outside([expr {$chain / $chains_per_group}])
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min $scan_min [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# shift_clk0: test controls
set_input_delay {*}$phase_outside(0) -max $scan_delay [get_ports scan_en]
set_input_delay {*}$phase_outside(0) -min 0 [get_ports scan_en]
# test_mode selects the clock ahead of every register, so a reference pin would close a loop
# through the clock muxes, and the timer's path search from the port would not end. It is
# timed against the clock's ideal edge instead.
set_input_delay -clock shift_clk0 -max $scan_delay [get_ports test_mode]
set_input_delay -clock shift_clk0 -min 0 [get_ports test_mode]

# shift_clk0: mesh and configuration ports
# Nothing is captured from these while the chains shift, but their registers still toggle.
# They are timed against the first phase with a tenth of the period, which leaves most of
# the quarter period before the next phase to the path inside.
set fab_inputs [get_ports {mesh_*_rx_valid mesh_*_rx_vc mesh_*_rx_type* mesh_*_rx_data* mesh_*_tx_credit*
  cfg_wr_en cfg_wr_addr* cfg_wr_data* cfg_epoch cfg_rec_ack}]
set fab_outputs [get_ports {mesh_*_tx_valid mesh_*_tx_vc mesh_*_tx_type* mesh_*_tx_data* mesh_*_rx_credit*
  cfg_rec_valid cfg_rec_data*}]
set_input_delay {*}$phase_outside(0) -max $port_delay $fab_inputs
set_input_delay {*}$phase_outside(0) -min 0 $fab_inputs
set_output_delay {*}$phase_outside(0) -max $port_delay $fab_outputs
set_output_delay {*}$phase_outside(0) -min 0 $fab_outputs

# shift_clk3: local port, whose chiplet-side flops shift on the last phase
set lcl_inputs [get_ports {lcl_rx_valid lcl_rx_vc lcl_rx_type* lcl_rx_data* lcl_tx_credit*}]
set lcl_outputs [get_ports {lcl_tx_valid lcl_tx_vc lcl_tx_type* lcl_tx_data* lcl_rx_credit* lcl_link_up}]
set_input_delay {*}$phase_outside(3) -max $port_delay $lcl_inputs
set_input_delay {*}$phase_outside(3) -min 0 $lcl_inputs
set_output_delay {*}$phase_outside(3) -max $port_delay $lcl_outputs
set_output_delay {*}$phase_outside(3) -min 0 $lcl_outputs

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
