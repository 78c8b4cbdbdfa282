# Fabric top level sign-off, shared by both speed grades and both products

# PHY black box
[[macro]]
name = "d2d_phy"
lef = "views/d2d_phy.lef"
lib = { slow = "views/d2d_phy_ss.lib", typical = "views/d2d_phy_tt.lib", fast = "views/d2d_phy_ff.lib" }
model = ["rtl/d2d_phy.sv"]

# Tests of the policy lock, in a bench of their own beside the locked top bench
[[extra_bench]]
top = "noc_top_lock_tb"
files = ["tb/noc_top_tb_pkg.sv", "tb/noc_top_lock_tb.sv"]
inc = ["tb"]
plusargs = ["+test=policy_gate_lock", "+test=lock_reset", "+test=policy_lock_reset"]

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

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave serves every transfer without wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are 32-bit words: byte lanes, HSIZE and the SEQ/NONSEQ difference are not decoded"
