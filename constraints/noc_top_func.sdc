# Fabric top level, functional mode

# Fabric period in ps: 833 for the specification's 1.2 GHz part, or the speed grade's where the
# run sets FAB_PERIOD_PS (750 for the 1,333 MHz part). Every fab_clk budget and bound below
# counts from this one variable.
set fab_period [expr {[info exists ::env(FAB_PERIOD_PS)] ? $::env(FAB_PERIOD_PS) : 833}]
set cpl_period 1000
set shift_period 5000
set tiles {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
foreach tile $tiles {
  create_clock -name cpl${tile}_clk -period $cpl_period [get_ports cpl${tile}_clk]
}

# The tiles' timing views keep arcs to their shift clock pins, since their muxes are free in
# the views. The phases are declared so that those pins are clocked, and held low below.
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

# Select fab_clk at the top's clock muxes and at every tile's
set_case_analysis 0 [get_ports test_mode]
# Hold every scan flop and clock gate in its functional path
set_case_analysis 0 [get_ports scan_en]
# Hold the shift phases low, as the tester does outside shift mode
set_case_analysis 0 [get_ports {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

source /opt/signoff/sdc.tcl

# Budgets
set ahb_delay [expr {ceil(0.50 * $fab_period)}]
set scan_fab_delay [expr {ceil(0.50 * $fab_period)}]
set scan_cpl_delay [expr {ceil(0.50 * $cpl_period)}]

# Scan chains: each tile's in turn, its chiplet domain on its last two, then the top's own eight
set own_chains 8
set tile_chains [expr {([llength [get_ports scan_in*]] - $own_chains) / [llength $tiles]}]
set chiplet_chains [list [expr {$tile_chains - 2}] [expr {$tile_chains - 1}]]
set own_chains_first [expr {[llength $tiles] * $tile_chains}]

# fab_clk: AHB-Lite slave and interrupt
set fab_outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq_violation}]

# Add the control taps' lead to the input budget while the clocks are ideal
# The budget counts from the register nearest the mean fab_clk arrival, and the control's
# registers take the edge some 95 ps before it at SS. Without the lead, synthesis mapped the
# read decode for area in seven gates, which missed the 1,333 MHz grade by 0.9 ps on the layout;
# with a lead of 75 ps, measured on an earlier top, it missed by 5.6 ps.
set ahb_lead [expr {[llength $fab_outside] == 2 ? 95 : 0}]
set_input_delay {*}$fab_outside -max [expr {$ahb_delay + $ahb_lead}] $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# fab_clk: test controls
set_input_delay {*}$fab_outside -max $scan_fab_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 [get_ports scan_en]
# test_mode selects the clock ahead of every register, so a reference pin would close a loop
# through the clock muxes, and the timer's path search from the port would not end. It is
# timed against the clock's ideal edge instead.
set_input_delay -clock fab_clk -max $scan_fab_delay [get_ports test_mode]
set_input_delay -clock fab_clk -min 0 [get_ports test_mode]

# fab_clk and chiplet clocks: tile scan ports, against the clock of the flops they meet
# Each tile chain ends on an output stage on its group's fabric clock, so every tile scan_out
# counts from fab_clk, and a chiplet chain's scan_in from its chiplet clock.
foreach tile $tiles {
  set cpl_outside [at_mean_arrival cpl${tile}_clk]
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set bit [expr {$tile * $tile_chains + $chain}]
    if {$chain in $chiplet_chains} {
      set outside $cpl_outside
      set delay $scan_cpl_delay
    } else {
      set outside $fab_outside
      set delay $scan_fab_delay
    }
    set_input_delay {*}$outside -max $delay [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$fab_outside -max $scan_fab_delay [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$fab_outside -min 0 [get_ports "scan_out\[$bit\]"]
  }
}

# fab_clk: the top's own scan ports
for {set bit $own_chains_first} {$bit < $own_chains_first + $own_chains} {incr bit} {
  set_input_delay {*}$fab_outside -max $scan_fab_delay [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$fab_outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$fab_outside -max $scan_fab_delay [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$fab_outside -min 0 [get_ports "scan_out\[$bit\]"]
}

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
