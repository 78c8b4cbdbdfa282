# Router tile sign-off, shared by both speed grades and both products

# Port budgets
# Mesh ports face the neighbour tile across a channel
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The local port faces the PHY in the notch, on the chiplet clock
[[timing.port]]
name = ["lcl_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# Configuration from the top; cfg_tile_id is tied there and bounded as a static input
[[timing.port]]
name = ["cfg_wr_*", "cfg_epoch", "cfg_rec_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports, against the clock of the flops they meet. test_mode drives only the clock muxes'
# selects and is held by case analysis in every mode, so it carries no budget.
[[timing.port]]
name = ["scan_out*", "scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# A scan input is reached over the top's port buffer and its wires across the lane and the
# north row. They take up to a quarter of the period at the slow corner, on top of the top's
# half, and at least 6% of the fabric period at the fast corner (1% of the shift period);
# the top's own checks hold both.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [6.0, 75.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [1.0, 50.0]

# Nothing is captured from the functional ports while the chains shift. A tenth of the shift
# period leaves the path most of the quarter period between neighbouring phases.
[[timing.port]]
name = ["mesh_*", "lcl_*", "cfg_wr_*", "cfg_epoch", "cfg_rec_*"]
modes = ["shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "cpl_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized into both clock domains by noc_reset_sync and noc_sync"

[[crossing]]
scheme = "reset"
from = ["u_chiplet_reset.second_stage", "u_chiplet_reset_at_fabric.second_stage", "u_fabric_reset.second_stage",
        "u_fabric_reset_at_chiplet.second_stage"]
modes = ["func"]
reason = "each domain's synchronized reset tells the other side's pointer-reset logic, through a two-flop noc_sync, that the far side is in reset"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "cpl_rst_n"]
modes = ["shift"]
reason = "the tester holds both reset pins inactive while the chains shift, and no flop captures functional data"

[[crossing]]
scheme = "synchroniser"
from = ["u_local_port.*.source_gray", "u_local_port.u_link.chiplet_ready", "u_local_port.u_link.fabric_ready"]
reason = "Gray-coded FIFO pointers and slot-credit counts, one bit changing a step, and the link's ready flags, each into a two-flop noc_sync"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out_stage_22", "scan_out_stage_23"]
modes = ["func"]
reason = "the chiplet chains' output stages run on group 3's fabric clock; in the functional mode they feed only scan_out, which nothing in the fabric captures, and while the chains shift both sides run on shift_clk3"

[[crossing]]
scheme = "qualified"
from = ["u_local_port.u_ingress_fifo.g_entry[*].entry_data", "u_local_port.u_egress_fifo.g_entry[*].entry_data"]
reason = "boundary FIFO words, held from their write until the read side has seen the Gray write pointer, and picked by the read pointer"

[[crossing]]
scheme = "static"
from = ["cfg_tile_id"]
reason = "tied to the tile's coordinates at the top, so it never changes while a clock runs"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement, which moves registers between the four group clock muxes; in functional mode test_mode is low and every mux passes fab_clk"

# Power and static drop at SS, 0.63 V
[power]
corner = "SS"

# Structure
[[allow]]
what = "constant_output"
names = ["cfg_rec_data[61]", "cfg_rec_data[62]", "cfg_rec_data[63]"]
reason = "the record's tile field is filled in by the top's log merge, so the tile drives it low"
