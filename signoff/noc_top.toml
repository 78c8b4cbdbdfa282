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
# from build/top/power_grid.def; rerun the script after the top's floorplan changes
[power]
sources.VDD = [
  ["M9", 25.28, 21.0],
  ["M9", 25.28, 25.0],
  ["M9", 25.28, 29.0],
  ["M9", 125.28, 21.0],
  ["M9", 125.28, 25.0],
  ["M9", 125.28, 29.0],
  ["M9", 225.28, 21.0],
  ["M9", 225.28, 25.0],
  ["M9", 225.28, 29.0],
  ["M9", 325.28, 21.0],
  ["M9", 325.28, 25.0],
  ["M9", 325.28, 29.0],
  ["M9", 425.28, 21.0],
  ["M9", 425.28, 25.0],
  ["M9", 425.28, 29.0],
  ["M9", 25.28, 71.0],
  ["M9", 25.28, 75.0],
  ["M9", 25.28, 79.0],
  ["M9", 125.28, 71.0],
  ["M9", 125.28, 75.0],
  ["M9", 125.28, 79.0],
  ["M9", 225.28, 71.0],
  ["M9", 225.28, 75.0],
  ["M9", 225.28, 79.0],
  ["M9", 325.28, 71.0],
  ["M9", 325.28, 75.0],
  ["M9", 325.28, 79.0],
  ["M9", 425.28, 71.0],
  ["M9", 425.28, 75.0],
  ["M9", 425.28, 79.0],
  ["M9", 25.28, 121.0],
  ["M9", 25.28, 125.0],
  ["M9", 25.28, 129.0],
  ["M9", 125.28, 121.0],
  ["M9", 125.28, 125.0],
  ["M9", 125.28, 129.0],
  ["M9", 225.28, 121.0],
  ["M9", 225.28, 125.0],
  ["M9", 225.28, 129.0],
  ["M9", 325.28, 121.0],
  ["M9", 325.28, 125.0],
  ["M9", 325.28, 129.0],
  ["M9", 425.28, 121.0],
  ["M9", 425.28, 125.0],
  ["M9", 425.28, 129.0],
  ["M9", 25.28, 171.0],
  ["M9", 25.28, 175.0],
  ["M9", 25.28, 179.0],
  ["M9", 125.28, 171.0],
  ["M9", 125.28, 175.0],
  ["M9", 125.28, 179.0],
  ["M9", 225.28, 171.0],
  ["M9", 225.28, 175.0],
  ["M9", 225.28, 179.0],
  ["M9", 325.28, 171.0],
  ["M9", 325.28, 175.0],
  ["M9", 325.28, 179.0],
  ["M9", 425.28, 171.0],
  ["M9", 425.28, 175.0],
  ["M9", 425.28, 179.0],
  ["M9", 25.28, 221.0],
  ["M9", 25.28, 225.0],
  ["M9", 25.28, 229.0],
  ["M9", 125.28, 221.0],
  ["M9", 125.28, 225.0],
  ["M9", 125.28, 229.0],
  ["M9", 225.28, 221.0],
  ["M9", 225.28, 225.0],
  ["M9", 225.28, 229.0],
  ["M9", 325.28, 221.0],
  ["M9", 325.28, 225.0],
  ["M9", 325.28, 229.0],
  ["M9", 425.28, 221.0],
  ["M9", 425.28, 225.0],
  ["M9", 425.28, 229.0],
  ["M9", 25.28, 271.0],
  ["M9", 25.28, 275.0],
  ["M9", 25.28, 279.0],
  ["M9", 125.28, 271.0],
  ["M9", 125.28, 275.0],
  ["M9", 125.28, 279.0],
  ["M9", 225.28, 271.0],
  ["M9", 225.28, 275.0],
  ["M9", 225.28, 279.0],
  ["M9", 325.28, 271.0],
  ["M9", 325.28, 275.0],
  ["M9", 325.28, 279.0],
  ["M9", 425.28, 271.0],
  ["M9", 425.28, 275.0],
  ["M9", 425.28, 279.0],
]
sources.VSS = [
  ["M9", 75.28, 21.0],
  ["M9", 75.28, 25.0],
  ["M9", 75.28, 29.0],
  ["M9", 175.28, 21.0],
  ["M9", 175.28, 25.0],
  ["M9", 175.28, 29.0],
  ["M9", 275.28, 21.0],
  ["M9", 275.28, 25.0],
  ["M9", 275.28, 29.0],
  ["M9", 375.28, 21.0],
  ["M9", 375.28, 25.0],
  ["M9", 375.28, 29.0],
  ["M9", 475.28, 21.0],
  ["M9", 475.28, 25.0],
  ["M9", 475.28, 29.0],
  ["M9", 75.28, 71.0],
  ["M9", 75.28, 75.0],
  ["M9", 75.28, 79.0],
  ["M9", 175.28, 71.0],
  ["M9", 175.28, 75.0],
  ["M9", 175.28, 79.0],
  ["M9", 275.28, 71.0],
  ["M9", 275.28, 75.0],
  ["M9", 275.28, 79.0],
  ["M9", 375.28, 71.0],
  ["M9", 375.28, 75.0],
  ["M9", 375.28, 79.0],
  ["M9", 475.28, 71.0],
  ["M9", 475.28, 75.0],
  ["M9", 475.28, 79.0],
  ["M9", 75.28, 121.0],
  ["M9", 75.28, 125.0],
  ["M9", 75.28, 129.0],
  ["M9", 175.28, 121.0],
  ["M9", 175.28, 125.0],
  ["M9", 175.28, 129.0],
  ["M9", 275.28, 121.0],
  ["M9", 275.28, 125.0],
  ["M9", 275.28, 129.0],
  ["M9", 375.28, 121.0],
  ["M9", 375.28, 125.0],
  ["M9", 375.28, 129.0],
  ["M9", 475.28, 121.0],
  ["M9", 475.28, 125.0],
  ["M9", 475.28, 129.0],
  ["M9", 75.28, 171.0],
  ["M9", 75.28, 175.0],
  ["M9", 75.28, 179.0],
  ["M9", 175.28, 171.0],
  ["M9", 175.28, 175.0],
  ["M9", 175.28, 179.0],
  ["M9", 275.28, 171.0],
  ["M9", 275.28, 175.0],
  ["M9", 275.28, 179.0],
  ["M9", 375.28, 171.0],
  ["M9", 375.28, 175.0],
  ["M9", 375.28, 179.0],
  ["M9", 475.28, 171.0],
  ["M9", 475.28, 175.0],
  ["M9", 475.28, 179.0],
  ["M9", 75.28, 221.0],
  ["M9", 75.28, 225.0],
  ["M9", 75.28, 229.0],
  ["M9", 175.28, 221.0],
  ["M9", 175.28, 225.0],
  ["M9", 175.28, 229.0],
  ["M9", 275.28, 221.0],
  ["M9", 275.28, 225.0],
  ["M9", 275.28, 229.0],
  ["M9", 375.28, 221.0],
  ["M9", 375.28, 225.0],
  ["M9", 375.28, 229.0],
  ["M9", 475.28, 221.0],
  ["M9", 475.28, 225.0],
  ["M9", 475.28, 229.0],
  ["M9", 75.28, 271.0],
  ["M9", 75.28, 275.0],
  ["M9", 75.28, 279.0],
  ["M9", 175.28, 271.0],
  ["M9", 175.28, 275.0],
  ["M9", 175.28, 279.0],
  ["M9", 275.28, 271.0],
  ["M9", 275.28, 275.0],
  ["M9", 275.28, 279.0],
  ["M9", 375.28, 271.0],
  ["M9", 375.28, 275.0],
  ["M9", 375.28, 279.0],
  ["M9", 475.28, 271.0],
  ["M9", 475.28, 275.0],
  ["M9", 475.28, 279.0],
]
# End of bump feed points
