# Fabric top level sign-off

include = "signoff/noc_top.limits.toml"
design = "designs/noc_top.json"

[files]
synth = "build/top/synth/noc_top.v"
def = "build/top/finish.def"
gds = "build/top/noc_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/noc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_top_shift.sdc"]

# Hardened tile and PHY black box
[[macro]]
name = "noc_tile"
lef = "build/tile/views/noc_tile.lef"
gds = "build/tile/noc_tile.gds"
lib = { slow = "build/tile/views/noc_tile_slow.lib", typical = "build/tile/views/noc_tile_typical.lib", fast = "build/tile/views/noc_tile_fast.lib" }

[[macro]]
name = "d2d_phy"
lef = "views/d2d_phy.lef"
lib = { slow = "views/d2d_phy_ss.lib", typical = "views/d2d_phy_tt.lib", fast = "views/d2d_phy_ff.lib" }
model = ["rtl/d2d_phy.sv"]

# Port budgets
# Nothing is captured from the AHB-Lite and interrupt ports while the chains shift. A tenth
# of the shift period leaves the path most of the quarter period between neighbouring phases.
[[timing.port]]
name = ["ahb_*", "irq_*"]
modes = ["shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Chiplet bump ports, against each PHY's clock
[[timing.port]]
name = ["cpl*_rx_valid", "cpl*_rx_vc", "cpl*_rx_type", "cpl*_rx_data", "cpl*_rx_credit",
        "cpl*_tx_valid", "cpl*_tx_vc", "cpl*_tx_type", "cpl*_tx_data", "cpl*_tx_credit", "cpl*_link_up"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.analog_port]]
name = ["cpl*_rx_valid", "cpl*_rx_vc", "cpl*_rx_type", "cpl*_rx_data", "cpl*_rx_credit",
        "cpl*_tx_valid", "cpl*_tx_vc", "cpl*_tx_type", "cpl*_tx_data", "cpl*_tx_credit", "cpl*_link_up"]
reason = "bump-side pins of the die-to-die PHY, wired straight to its pins and timed by its own Liberty"

# Crossings
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "cpl*_rst_n"]
modes = ["func"]
reason = "fab_rst_n is synchronized in the control block, and each tile synchronizes its own pins"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "cpl*_rst_n"]
modes = ["shift"]
reason = "the tester holds every reset pin inactive while the chains shift, and no flop captures functional data"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and its chains stitched by location after the first global placement"

# Bump feed points, written by scripts/bump_sources.py
# from a placeholder die of 480 x 280 um; rerun the script after the top's floorplan changes
[power]
sources.VDD = [
  ["M9", 25.0, 21.0],
  ["M9", 25.0, 25.0],
  ["M9", 25.0, 29.0],
  ["M9", 125.0, 21.0],
  ["M9", 125.0, 25.0],
  ["M9", 125.0, 29.0],
  ["M9", 225.0, 21.0],
  ["M9", 225.0, 25.0],
  ["M9", 225.0, 29.0],
  ["M9", 325.0, 21.0],
  ["M9", 325.0, 25.0],
  ["M9", 325.0, 29.0],
  ["M9", 425.0, 21.0],
  ["M9", 425.0, 25.0],
  ["M9", 425.0, 29.0],
  ["M9", 75.0, 71.0],
  ["M9", 75.0, 75.0],
  ["M9", 75.0, 79.0],
  ["M9", 175.0, 71.0],
  ["M9", 175.0, 75.0],
  ["M9", 175.0, 79.0],
  ["M9", 275.0, 71.0],
  ["M9", 275.0, 75.0],
  ["M9", 275.0, 79.0],
  ["M9", 375.0, 71.0],
  ["M9", 375.0, 75.0],
  ["M9", 375.0, 79.0],
  ["M9", 25.0, 121.0],
  ["M9", 25.0, 125.0],
  ["M9", 25.0, 129.0],
  ["M9", 125.0, 121.0],
  ["M9", 125.0, 125.0],
  ["M9", 125.0, 129.0],
  ["M9", 225.0, 121.0],
  ["M9", 225.0, 125.0],
  ["M9", 225.0, 129.0],
  ["M9", 325.0, 121.0],
  ["M9", 325.0, 125.0],
  ["M9", 325.0, 129.0],
  ["M9", 425.0, 121.0],
  ["M9", 425.0, 125.0],
  ["M9", 425.0, 129.0],
  ["M9", 75.0, 171.0],
  ["M9", 75.0, 175.0],
  ["M9", 75.0, 179.0],
  ["M9", 175.0, 171.0],
  ["M9", 175.0, 175.0],
  ["M9", 175.0, 179.0],
  ["M9", 275.0, 171.0],
  ["M9", 275.0, 175.0],
  ["M9", 275.0, 179.0],
  ["M9", 375.0, 171.0],
  ["M9", 375.0, 175.0],
  ["M9", 375.0, 179.0],
  ["M9", 25.0, 221.0],
  ["M9", 25.0, 225.0],
  ["M9", 25.0, 229.0],
  ["M9", 125.0, 221.0],
  ["M9", 125.0, 225.0],
  ["M9", 125.0, 229.0],
  ["M9", 225.0, 221.0],
  ["M9", 225.0, 225.0],
  ["M9", 225.0, 229.0],
  ["M9", 325.0, 221.0],
  ["M9", 325.0, 225.0],
  ["M9", 325.0, 229.0],
  ["M9", 425.0, 221.0],
  ["M9", 425.0, 225.0],
  ["M9", 425.0, 229.0],
]
sources.VSS = [
  ["M9", 75.0, 21.0],
  ["M9", 75.0, 25.0],
  ["M9", 75.0, 29.0],
  ["M9", 175.0, 21.0],
  ["M9", 175.0, 25.0],
  ["M9", 175.0, 29.0],
  ["M9", 275.0, 21.0],
  ["M9", 275.0, 25.0],
  ["M9", 275.0, 29.0],
  ["M9", 375.0, 21.0],
  ["M9", 375.0, 25.0],
  ["M9", 375.0, 29.0],
  ["M9", 25.0, 71.0],
  ["M9", 25.0, 75.0],
  ["M9", 25.0, 79.0],
  ["M9", 125.0, 71.0],
  ["M9", 125.0, 75.0],
  ["M9", 125.0, 79.0],
  ["M9", 225.0, 71.0],
  ["M9", 225.0, 75.0],
  ["M9", 225.0, 79.0],
  ["M9", 325.0, 71.0],
  ["M9", 325.0, 75.0],
  ["M9", 325.0, 79.0],
  ["M9", 425.0, 71.0],
  ["M9", 425.0, 75.0],
  ["M9", 425.0, 79.0],
  ["M9", 75.0, 121.0],
  ["M9", 75.0, 125.0],
  ["M9", 75.0, 129.0],
  ["M9", 175.0, 121.0],
  ["M9", 175.0, 125.0],
  ["M9", 175.0, 129.0],
  ["M9", 275.0, 121.0],
  ["M9", 275.0, 125.0],
  ["M9", 275.0, 129.0],
  ["M9", 375.0, 121.0],
  ["M9", 375.0, 125.0],
  ["M9", 375.0, 129.0],
  ["M9", 25.0, 171.0],
  ["M9", 25.0, 175.0],
  ["M9", 25.0, 179.0],
  ["M9", 125.0, 171.0],
  ["M9", 125.0, 175.0],
  ["M9", 125.0, 179.0],
  ["M9", 225.0, 171.0],
  ["M9", 225.0, 175.0],
  ["M9", 225.0, 179.0],
  ["M9", 325.0, 171.0],
  ["M9", 325.0, 175.0],
  ["M9", 325.0, 179.0],
  ["M9", 425.0, 171.0],
  ["M9", 425.0, 175.0],
  ["M9", 425.0, 179.0],
  ["M9", 75.0, 221.0],
  ["M9", 75.0, 225.0],
  ["M9", 75.0, 229.0],
  ["M9", 175.0, 221.0],
  ["M9", 175.0, 225.0],
  ["M9", 175.0, 229.0],
  ["M9", 275.0, 221.0],
  ["M9", 275.0, 225.0],
  ["M9", 275.0, 229.0],
  ["M9", 375.0, 221.0],
  ["M9", 375.0, 225.0],
  ["M9", 375.0, 229.0],
]
# End of bump feed points
