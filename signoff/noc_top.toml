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
scheme = "other"
from = ["fab_rst_n", "cpl*_rst_n"]
modes = ["func"]
reason = "fab_rst_n reaches the control block's reset synchronizer and each tile's reset pin, and each cpl*_rst_n only its tile's pin; every tile synchronizes both reset pins into both of its domains, as the tile's own crossing check shows, and the top's check does not see inside the tiles"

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
  ["M9", 23.58, 21.0],
  ["M9", 23.58, 25.0],
  ["M9", 23.58, 29.0],
  ["M9", 123.58, 21.0],
  ["M9", 123.58, 25.0],
  ["M9", 123.58, 29.0],
  ["M9", 223.58, 21.0],
  ["M9", 223.58, 25.0],
  ["M9", 223.58, 29.0],
  ["M9", 323.58, 21.0],
  ["M9", 323.58, 25.0],
  ["M9", 323.58, 29.0],
  ["M9", 423.58, 21.0],
  ["M9", 423.58, 25.0],
  ["M9", 423.58, 29.0],
  ["M9", 23.58, 71.0],
  ["M9", 23.58, 75.0],
  ["M9", 23.58, 79.0],
  ["M9", 123.58, 71.0],
  ["M9", 123.58, 75.0],
  ["M9", 123.58, 79.0],
  ["M9", 223.58, 71.0],
  ["M9", 223.58, 75.0],
  ["M9", 223.58, 79.0],
  ["M9", 323.58, 71.0],
  ["M9", 323.58, 75.0],
  ["M9", 323.58, 79.0],
  ["M9", 423.58, 71.0],
  ["M9", 423.58, 75.0],
  ["M9", 423.58, 79.0],
  ["M9", 23.58, 121.0],
  ["M9", 23.58, 125.0],
  ["M9", 23.58, 129.0],
  ["M9", 123.58, 121.0],
  ["M9", 123.58, 125.0],
  ["M9", 123.58, 129.0],
  ["M9", 223.58, 121.0],
  ["M9", 223.58, 125.0],
  ["M9", 223.58, 129.0],
  ["M9", 323.58, 121.0],
  ["M9", 323.58, 125.0],
  ["M9", 323.58, 129.0],
  ["M9", 423.58, 121.0],
  ["M9", 423.58, 125.0],
  ["M9", 423.58, 129.0],
  ["M9", 23.58, 171.0],
  ["M9", 23.58, 175.0],
  ["M9", 23.58, 179.0],
  ["M9", 123.58, 171.0],
  ["M9", 123.58, 175.0],
  ["M9", 123.58, 179.0],
  ["M9", 223.58, 171.0],
  ["M9", 223.58, 175.0],
  ["M9", 223.58, 179.0],
  ["M9", 323.58, 171.0],
  ["M9", 323.58, 175.0],
  ["M9", 323.58, 179.0],
  ["M9", 423.58, 171.0],
  ["M9", 423.58, 175.0],
  ["M9", 423.58, 179.0],
  ["M9", 23.58, 221.0],
  ["M9", 23.58, 225.0],
  ["M9", 23.58, 229.0],
  ["M9", 123.58, 221.0],
  ["M9", 123.58, 225.0],
  ["M9", 123.58, 229.0],
  ["M9", 223.58, 221.0],
  ["M9", 223.58, 225.0],
  ["M9", 223.58, 229.0],
  ["M9", 323.58, 221.0],
  ["M9", 323.58, 225.0],
  ["M9", 323.58, 229.0],
  ["M9", 423.58, 221.0],
  ["M9", 423.58, 225.0],
  ["M9", 423.58, 229.0],
  ["M9", 23.58, 271.0],
  ["M9", 23.58, 275.0],
  ["M9", 23.58, 279.0],
  ["M9", 123.58, 271.0],
  ["M9", 123.58, 275.0],
  ["M9", 123.58, 279.0],
  ["M9", 223.58, 271.0],
  ["M9", 223.58, 275.0],
  ["M9", 223.58, 279.0],
  ["M9", 323.58, 271.0],
  ["M9", 323.58, 275.0],
  ["M9", 323.58, 279.0],
  ["M9", 423.58, 271.0],
  ["M9", 423.58, 275.0],
  ["M9", 423.58, 279.0],
]
sources.VSS = [
  ["M9", 78.58, 21.0],
  ["M9", 78.58, 25.0],
  ["M9", 78.58, 29.0],
  ["M9", 68.58, 21.0],
  ["M9", 68.58, 25.0],
  ["M9", 68.58, 29.0],
  ["M9", 178.58, 21.0],
  ["M9", 178.58, 25.0],
  ["M9", 178.58, 29.0],
  ["M9", 168.58, 21.0],
  ["M9", 168.58, 25.0],
  ["M9", 168.58, 29.0],
  ["M9", 278.58, 21.0],
  ["M9", 278.58, 25.0],
  ["M9", 278.58, 29.0],
  ["M9", 268.58, 21.0],
  ["M9", 268.58, 25.0],
  ["M9", 268.58, 29.0],
  ["M9", 378.58, 21.0],
  ["M9", 378.58, 25.0],
  ["M9", 378.58, 29.0],
  ["M9", 368.58, 21.0],
  ["M9", 368.58, 25.0],
  ["M9", 368.58, 29.0],
  ["M9", 478.58, 21.0],
  ["M9", 478.58, 25.0],
  ["M9", 478.58, 29.0],
  ["M9", 468.58, 21.0],
  ["M9", 468.58, 25.0],
  ["M9", 468.58, 29.0],
  ["M9", 78.58, 71.0],
  ["M9", 78.58, 75.0],
  ["M9", 78.58, 79.0],
  ["M9", 68.58, 71.0],
  ["M9", 68.58, 75.0],
  ["M9", 68.58, 79.0],
  ["M9", 178.58, 71.0],
  ["M9", 178.58, 75.0],
  ["M9", 178.58, 79.0],
  ["M9", 168.58, 71.0],
  ["M9", 168.58, 75.0],
  ["M9", 168.58, 79.0],
  ["M9", 278.58, 71.0],
  ["M9", 278.58, 75.0],
  ["M9", 278.58, 79.0],
  ["M9", 268.58, 71.0],
  ["M9", 268.58, 75.0],
  ["M9", 268.58, 79.0],
  ["M9", 378.58, 71.0],
  ["M9", 378.58, 75.0],
  ["M9", 378.58, 79.0],
  ["M9", 368.58, 71.0],
  ["M9", 368.58, 75.0],
  ["M9", 368.58, 79.0],
  ["M9", 478.58, 71.0],
  ["M9", 478.58, 75.0],
  ["M9", 478.58, 79.0],
  ["M9", 468.58, 71.0],
  ["M9", 468.58, 75.0],
  ["M9", 468.58, 79.0],
  ["M9", 78.58, 121.0],
  ["M9", 78.58, 125.0],
  ["M9", 78.58, 129.0],
  ["M9", 68.58, 121.0],
  ["M9", 68.58, 125.0],
  ["M9", 68.58, 129.0],
  ["M9", 178.58, 121.0],
  ["M9", 178.58, 125.0],
  ["M9", 178.58, 129.0],
  ["M9", 168.58, 121.0],
  ["M9", 168.58, 125.0],
  ["M9", 168.58, 129.0],
  ["M9", 278.58, 121.0],
  ["M9", 278.58, 125.0],
  ["M9", 278.58, 129.0],
  ["M9", 268.58, 121.0],
  ["M9", 268.58, 125.0],
  ["M9", 268.58, 129.0],
  ["M9", 378.58, 121.0],
  ["M9", 378.58, 125.0],
  ["M9", 378.58, 129.0],
  ["M9", 368.58, 121.0],
  ["M9", 368.58, 125.0],
  ["M9", 368.58, 129.0],
  ["M9", 478.58, 121.0],
  ["M9", 478.58, 125.0],
  ["M9", 478.58, 129.0],
  ["M9", 468.58, 121.0],
  ["M9", 468.58, 125.0],
  ["M9", 468.58, 129.0],
  ["M9", 78.58, 171.0],
  ["M9", 78.58, 175.0],
  ["M9", 78.58, 179.0],
  ["M9", 68.58, 171.0],
  ["M9", 68.58, 175.0],
  ["M9", 68.58, 179.0],
  ["M9", 178.58, 171.0],
  ["M9", 178.58, 175.0],
  ["M9", 178.58, 179.0],
  ["M9", 168.58, 171.0],
  ["M9", 168.58, 175.0],
  ["M9", 168.58, 179.0],
  ["M9", 278.58, 171.0],
  ["M9", 278.58, 175.0],
  ["M9", 278.58, 179.0],
  ["M9", 268.58, 171.0],
  ["M9", 268.58, 175.0],
  ["M9", 268.58, 179.0],
  ["M9", 378.58, 171.0],
  ["M9", 378.58, 175.0],
  ["M9", 378.58, 179.0],
  ["M9", 368.58, 171.0],
  ["M9", 368.58, 175.0],
  ["M9", 368.58, 179.0],
  ["M9", 478.58, 171.0],
  ["M9", 478.58, 175.0],
  ["M9", 478.58, 179.0],
  ["M9", 468.58, 171.0],
  ["M9", 468.58, 175.0],
  ["M9", 468.58, 179.0],
  ["M9", 78.58, 221.0],
  ["M9", 78.58, 225.0],
  ["M9", 78.58, 229.0],
  ["M9", 68.58, 221.0],
  ["M9", 68.58, 225.0],
  ["M9", 68.58, 229.0],
  ["M9", 178.58, 221.0],
  ["M9", 178.58, 225.0],
  ["M9", 178.58, 229.0],
  ["M9", 168.58, 221.0],
  ["M9", 168.58, 225.0],
  ["M9", 168.58, 229.0],
  ["M9", 278.58, 221.0],
  ["M9", 278.58, 225.0],
  ["M9", 278.58, 229.0],
  ["M9", 268.58, 221.0],
  ["M9", 268.58, 225.0],
  ["M9", 268.58, 229.0],
  ["M9", 378.58, 221.0],
  ["M9", 378.58, 225.0],
  ["M9", 378.58, 229.0],
  ["M9", 368.58, 221.0],
  ["M9", 368.58, 225.0],
  ["M9", 368.58, 229.0],
  ["M9", 478.58, 221.0],
  ["M9", 478.58, 225.0],
  ["M9", 478.58, 229.0],
  ["M9", 468.58, 221.0],
  ["M9", 468.58, 225.0],
  ["M9", 468.58, 229.0],
  ["M9", 78.58, 271.0],
  ["M9", 78.58, 275.0],
  ["M9", 78.58, 279.0],
  ["M9", 68.58, 271.0],
  ["M9", 68.58, 275.0],
  ["M9", 68.58, 279.0],
  ["M9", 178.58, 271.0],
  ["M9", 178.58, 275.0],
  ["M9", 178.58, 279.0],
  ["M9", 168.58, 271.0],
  ["M9", 168.58, 275.0],
  ["M9", 168.58, 279.0],
  ["M9", 278.58, 271.0],
  ["M9", 278.58, 275.0],
  ["M9", 278.58, 279.0],
  ["M9", 268.58, 271.0],
  ["M9", 268.58, 275.0],
  ["M9", 268.58, 279.0],
  ["M9", 378.58, 271.0],
  ["M9", 378.58, 275.0],
  ["M9", 378.58, 279.0],
  ["M9", 368.58, 271.0],
  ["M9", 368.58, 275.0],
  ["M9", 368.58, 279.0],
  ["M9", 478.58, 271.0],
  ["M9", 478.58, 275.0],
  ["M9", 478.58, 279.0],
  ["M9", 468.58, 271.0],
  ["M9", 468.58, 275.0],
  ["M9", 468.58, 279.0],
]
# End of bump feed points
# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave serves every transfer without wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are 32-bit words: byte lanes, HSIZE and the SEQ/NONSEQ difference are not decoded"
