# Tile floorplan

source $::env(FLOW_DIR)/settings.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $results/synth/noc_tile.v
link_design noc_tile
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area that placement will see
# Each plain flop becomes its scan twin after the floorplan, so its area counts as SDFH here.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavor]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the square box from the area of the L
# The L's area is counted on its rows: the box less the notch and a margin all round. The side
# is a multiple of 2.16 um, which keeps the placed tiles on the sites, rows and M4/M5 tracks of
# the top. Utilization is judged on the finished layout, so the netlist's area is grown by what
# placement, the tree and repair added in the last routed run: 5,668 um2 here became 6,308 um2
# at finish, a growth of 1.11. The side steps by 2.16 um, about 3.5% of the L's area, so the
# box is the one of the two sides around the grown area at 62% that comes nearer to 62%.
set layout_growth 1.11
set utilization 0.62
set l_area [expr {$cell_area * $layout_growth / $utilization}]
set margin 0.54
set side_step 2.16
set side $side_step
while {($side - 2 * $margin) ** 2 - ($side / 2.0) ** 2 < $l_area} {
  set side [expr {$side + $side_step}]
}

# Take the smaller side when it overfills the L by less than the larger one leaves free
# With the larger side always, the product's tile went from 118.80 to 120.96 um for 6 um2 of
# its L and finished at 60.2%, and the top laid out around it ended detailed routing with 52
# shorts and spacing faults on M5 and M6 at the tiles' north edges.
set smaller [expr {$side - $side_step}]
set smaller_area [expr {($smaller - 2 * $margin) ** 2 - ($smaller / 2.0) ** 2}]
set larger_area [expr {($side - 2 * $margin) ** 2 - ($side / 2.0) ** 2}]
if {$l_area / $smaller_area - 1.0 < 1.0 - $l_area / $larger_area} {
  set side $smaller
}
set half [expr {$side / 2.0}]
puts "Floorplan: cell area [format %.1f $cell_area] um2, L area [format %.1f $l_area] um2, box side [format %.2f $side] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Cut the notch out of the rows
# Rows under the notch's top edge start east of it; the south-west quarter keeps no row.
set notch_edge [ord::microns_to_dbu [expr {$half + $margin}]]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= $notch_edge} {
    continue
  }
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set row_end [[$row getBBox] xMax]
  set start [expr {$x + int(ceil(double($notch_edge - $x) / $site_width)) * $site_width}]
  set count [expr {($row_end - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $start $y $orient HORIZONTAL $count $site_width
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Place a row of pins along one stretch of an edge
# Pins sit on the layer's tracks, spread evenly, and skip the tracks under the M5 straps.
proc place_pin_row {ports layer edge from to} {
  global side half m5_blocked
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length 0.2
  set pitch 0.048
  set offset 0.012
  set slots {}
  for {set k [expr {int(ceil(($from - $offset) / $pitch))}]} {$offset + $k * $pitch <= $to} {incr k} {
    set position [expr {$offset + $k * $pitch}]
    if {$layer eq "M5"} {
      set free 1
      foreach range $m5_blocked {
        if {$position > [lindex $range 0] && $position < [lindex $range 1]} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
    }
    lappend slots $position
  }
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "$count pins do not fit on $edge between $from and $to"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $slots [expr {int($i * $step + $step / 2.0)}]]
    switch $edge {
      north { set location [list $position [expr {$side - $length / 2.0}]] }
      south { set location [list $position [expr {$length / 2.0}]] }
      notch_north { set location [list $position [expr {$half + $length / 2.0}]] }
      east { set location [list [expr {$side - $length / 2.0}] $position] }
      west { set location [list [expr {$length / 2.0}] $position] }
      notch_east { set location [list [expr {$half + $length / 2.0}] $position] }
    }
    if {$layer eq "M5"} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
  }
}

# List the ports of one group by bit
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
    lappend bits {*}[lsort -dictionary $names]
  }
  return $bits
}

# Find the M5 strap columns of the grid
set m5_blocked {}
for {set x [expr {$margin + $m5_strap_offset}]} {$x < $side} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend m5_blocked [list [expr {$x - 0.1}] [expr {$x + 2 * $m5_strap_width + $m5_strap_spacing + 0.1}]]
}

# Pair each north port with the south port that meets it across the channel
set mesh_fields {rx_valid rx_vc rx_type* rx_data* rx_credit* tx_valid tx_vc tx_type* tx_data* tx_credit*}
set north_ports {}
set south_ports {}
set east_ports {}
set west_ports {}
foreach field $mesh_fields {
  set partner [string map {rx_ tx_ tx_ rx_} $field]
  lappend north_ports {*}[port_bits mesh_n_$field]
  lappend south_ports {*}[port_bits mesh_s_$partner]
  lappend east_ports {*}[port_bits mesh_e_$field]
  lappend west_ports {*}[port_bits mesh_w_$partner]
}
set corner_gap 1.0
place_pin_row $north_ports M5 north [expr {$half + $corner_gap}] [expr {$side - $corner_gap}]
place_pin_row $south_ports M5 south [expr {$half + $corner_gap}] [expr {$side - $corner_gap}]
place_pin_row $east_ports M4 east [expr {$half + $corner_gap}] [expr {$side - $corner_gap}]
place_pin_row $west_ports M4 west [expr {$half + $corner_gap}] [expr {$side - $corner_gap}]

# Place configuration and test ports west of the clock
set control_ports [port_bits {cfg_* scan_in* scan_out* scan_en fab_rst_n test_mode shift_clk*}]
place_pin_row $control_ports M5 north $corner_gap [expr {$half - $corner_gap}]
place_pin_row fab_clk M5 north [expr {$half - 0.5}] [expr {$half + 0.5}]

# Place the local port on the notch's inner edges
set rx_ports [port_bits {lcl_rx_* cpl_rst_n}]
place_pin_row $rx_ports M5 notch_north $corner_gap [expr {$half - $corner_gap}]
set tx_ports [port_bits {lcl_tx_* lcl_link_up}]
set tx_middle [expr {[llength $tx_ports] / 2}]
set tx_ports [linsert $tx_ports $tx_middle cpl_clk]
place_pin_row $tx_ports M4 notch_east $corner_gap [expr {$half - $corner_gap}]

# Place the group muxes at the notch corner
# The fabric clock runs as one trunk from its pin down to this corner.
set corner_x [expr {$half + $margin + 1.0}]
set corner_y [expr {$half + $margin + 0.5}]
set fabric_muxes [clock_muxes fab_clk]
if {[llength $fabric_muxes] != 4} {
  error "expected four fabric clock muxes, found [llength $fabric_muxes]"
}
foreach mux $fabric_muxes {
  lassign $mux inst inverter shift_clock
  set group [string index $shift_clock end]
  set x [expr {$corner_x + ($group % 2) * 1.5}]
  set y [expr {$corner_y + ($group / 2) * 0.54}]
  set next_x [place_cell_near $inst $x $y]
  place_cell_near $inverter $next_x $y
}

# Place the chiplet mux at its clock pin
set chiplet_muxes [clock_muxes cpl_clk]
if {[llength $chiplet_muxes] != 1} {
  error "expected one chiplet clock mux, found [llength $chiplet_muxes]"
}
set pin_box [[lindex [[$block findBTerm cpl_clk] getBPins] 0] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign [lindex $chiplet_muxes 0] inst inverter
set next_x [place_cell_near $inst [expr {$half + $margin + 0.5}] $pin_y]
place_cell_near $inverter $next_x $pin_y

save_stage floorplan
