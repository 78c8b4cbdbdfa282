# Fabric top level, scan shift mode

set shift_period 5000
# Fabric period in ps: 833 for the specification's 1.2 GHz part, or the speed grade's where the
# run sets FAB_PERIOD_PS (750 for the 1,333 MHz part). Every fab_clk budget and bound below
# counts from this one variable.
set fab_period [expr {[info exists ::env(FAB_PERIOD_PS)] ? $::env(FAB_PERIOD_PS) : 833}]
set cpl_period 1000
set tiles {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name shift_clk0 -period $shift_period -waveform {0 2500} [get_ports shift_clk0]
create_clock -name shift_clk1 -period $shift_period -waveform {1250 3750} [get_ports shift_clk1]
create_clock -name shift_clk2 -period $shift_period -waveform {2500 5000} [get_ports shift_clk2]
create_clock -name shift_clk3 -period $shift_period -waveform {3750 6250} [get_ports shift_clk3]

# The tiles' timing views keep arcs to their fab_clk pins, since their muxes are free in the
# views. fab_clk is declared so that those pins are clocked, and held low below.
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# The PHYs have no scan and no clock mux, so each keeps its chiplet clock while the chains shift
foreach tile $tiles {
  create_clock -name cpl${tile}_clk -period $cpl_period [get_ports cpl${tile}_clk]
}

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

# Select the shift phases at the top's clock muxes and at every tile's
set_case_analysis 1 [get_ports test_mode]
# Hold every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Hold fab_clk low while the chains shift
set_case_analysis 0 [get_ports fab_clk]
# Stop the chiplet clock at each tile's pin, while it still clocks the PHY. The tile's own
# mux passes shift_clk3 in this mode, but its timing views, written with the mux free, keep
# arcs to cpl_clk as well.
set_case_analysis 0 [get_pins u_tile_*/cpl_clk]

source /opt/signoff/sdc.tcl

# Budgets
set scan_delay [expr {ceil(0.50 * $shift_period)}]
set port_delay [expr {ceil(0.10 * $shift_period)}]

# Scan chains: an equal share a group in each tile, then the top's own two a group
set own_chains_per_group 2
set tile_chains [expr {([llength [get_ports scan_in*]] - 4 * $own_chains_per_group) / [llength $tiles]}]
set tile_chains_per_group [expr {$tile_chains / 4}]
set own_chains_first [expr {[llength $tiles] * $tile_chains}]

# Phases at the registers
foreach group {0 1 2 3} {
  set phase_outside($group) [at_mean_arrival shift_clk$group]
}

# shift_clk0 to shift_clk3: tile scan ports
foreach tile $tiles {
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set bit [expr {$tile * $tile_chains + $chain}]
    set outside $phase_outside([expr {$chain / $tile_chains_per_group}])
    set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
  }
}

# shift_clk0 to shift_clk3: the top's own scan ports
for {set chain 0} {$chain < 4 * $own_chains_per_group} {incr chain} {
  set bit [expr {$own_chains_first + $chain}]
  set outside $phase_outside([expr {$chain / $own_chains_per_group}])
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# shift_clk0: test controls
set_input_delay {*}$phase_outside(0) -max $scan_delay [get_ports scan_en]
set_input_delay {*}$phase_outside(0) -min 0 [get_ports scan_en]
# test_mode selects the clock ahead of every register, so a reference pin would close a loop
# through the clock muxes, and the timer's path search from the port would not end. It is
# timed against the clock's ideal edge instead.
set_input_delay -clock shift_clk0 -max $scan_delay [get_ports test_mode]
set_input_delay -clock shift_clk0 -min 0 [get_ports test_mode]

# shift_clk0: AHB-Lite slave and interrupt
# Nothing is captured from these while the chains shift, but their registers still toggle.
# They are timed against the first phase with a tenth of the period, which leaves most of
# the quarter period before the next phase to the path inside.
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq_violation}]
set_input_delay {*}$phase_outside(0) -max $port_delay $ahb_inputs
set_input_delay {*}$phase_outside(0) -min 0 $ahb_inputs
set_output_delay {*}$phase_outside(0) -max $port_delay $ahb_outputs
set_output_delay {*}$phase_outside(0) -min 0 $ahb_outputs

# Chiplet clocks: bump ports
# These run straight to each PHY's bump pins, which its Liberty times against its clock. The
# far die's register and the bump are given half the chiplet period.
set bump_delay [expr {ceil(0.50 * $cpl_period)}]
foreach tile $tiles {
  # Count each bump budget from the chiplet clock as it reaches the PHY's clock pin. The top
  # delays that clock to match the tile's chiplet insertion, and the chiplet clocks no
  # register of the top's own, so the mean arrival would fall back on the undelayed port.
  set phy_pin [get_pins "u_phy_x[expr {$tile % 4}]_y[expr {$tile / 4}]/clk"]
  set bump_outside [list -clock cpl${tile}_clk -reference_pin $phy_pin]
  set bump_inputs [get_ports "cpl${tile}_rx_valid cpl${tile}_rx_vc cpl${tile}_rx_type* cpl${tile}_rx_data* cpl${tile}_tx_credit*"]
  set bump_outputs [get_ports "cpl${tile}_tx_valid cpl${tile}_tx_vc cpl${tile}_tx_type* cpl${tile}_tx_data* cpl${tile}_rx_credit* cpl${tile}_link_up"]
  set_input_delay {*}$bump_outside -max $bump_delay $bump_inputs
  set_input_delay {*}$bump_outside -min 0 $bump_inputs
  set_output_delay {*}$bump_outside -max $bump_delay $bump_outputs
  set_output_delay {*}$bump_outside -min 0 $bump_outputs
}

# Asynchronous inputs
set reset_inputs [get_ports {fab_rst_n cpl*_rst_n}]

# Bound the reset pins to one fabric period from pin to register. Each is asynchronous and
# reaches only reset synchronizers, here and inside the tiles.
set_max_delay $fab_period -ignore_clock_latency -from $reset_inputs
# Drop hold from the reset pins: assertion is asynchronous and release is synchronized
set_false_path -hold -from $reset_inputs

# Chiplet clocks and shift_clk3
foreach tile $tiles {
  # Bound the paths between each PHY and its tile's last phase to one fabric period. The
  # chiplet clock and the tester's phases are unrelated, and nothing is captured across
  # them while the chains shift.
  set_max_delay $fab_period -ignore_clock_latency -from [get_clocks cpl${tile}_clk] -to [get_clocks shift_clk3]
  # Same bound from the tile toward its PHY
  set_max_delay $fab_period -ignore_clock_latency -from [get_clocks shift_clk3] -to [get_clocks cpl${tile}_clk]
  # Drop hold toward the tile between the unrelated clocks
  set_false_path -hold -from [get_clocks cpl${tile}_clk] -to [get_clocks shift_clk3]
  # Drop hold toward the PHY for the same reason
  set_false_path -hold -from [get_clocks shift_clk3] -to [get_clocks cpl${tile}_clk]
}
