# Power pricing of the tile's layout

# Placement, the clock tree and repair price the power of the tile's sustained-traffic run,
# played from a dump of its ports.
set_power_test -input_vcd $::env(LAYOUT_POWER_VCD) -scope noc_tile_tb/dut
