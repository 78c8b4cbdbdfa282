# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log, and the test controller. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/), its verification in *Porthcawl-NOC test plan* and the reviews of its plan in *Porthcawl-NOC design review*.

| tile, routed (finish) | top, routed, estimated routing congestion |
|---|---|
| ![Routed tile: the L with its notch for the PHY](doc/img/tile_finish.png) | ![Routed top: eight tiles, PHYs in the notches, control strip on the north edge](doc/img/top_finish_congestion.png) |

The pictures are drawn by flow/picture.tcl from the routed databases of commit 975b788 and scaled down with ImageMagick.

## Status

**The tile is signed off; the top is not.** `signoff run signoff/noc_tile.toml` gave SIGNOFF PASS (27 checks) on the layout of commit fc66e9c; its lines are in runs/signoff/noc_tile.txt and its figures in runs/signoff.csv. The top's whole run on the layout of the same commit passed 20 checks (lock, design, bench, coverage, size, structure, equiv, rtl, crossings, placement, grid, routing, power, drc, lvs, corners, parasitics, electrical, clocks, levels and the sdc group) and missed slack, ir, mutants and gatesim; macros fails on a fault of the command (below). Its lines are in runs/signoff/noc_top.txt. The top bench's reset fix landed after that run and clears gatesim (sign-off `--only ...,gatesim`), and its edges run raises the mutants to 24 of 30. Every miss stands in signoff/pending with its figure and cause.

| target | specification | tile | top | run |
|---|---|---|---|---|
| setup at SS, 0.833 ns | slack >= 0 | +10.3 ps | -106.0 ps (42 relay paths) | whole runs |
| hold, every corner and mode | slack >= 0 | +5.0 ps | +2.4 ps | whole runs |
| static IR drop at the workload | 0.6% tile, 1.8% top | 0.26% | VDD 2.65%, VSS 3.04% | whole runs |
| static IR drop at shift activity | same shares | 0.13% | VDD 1.59%, VSS 1.02% | `make ir` |
| router DRC | 0 | 0 | 0 | flow route and ECO stages |
| deck DRC, LVS | as a stock block | pass | pass | whole runs |
| cells | tile ~25,000, top ~12,000 own | 30,976 placed, 24,997 synthesized | 14,121 own placed | flow finish |
| L utilization | 62% | 61.2% | | `make check-floorplan` |
| SLVT share | <= 35% of cells | 1.3% | 24.4% | `make check-slvt` |
| hold buffers | < 7% of cell area | 2.64% | 2.74% (run top_07) | `make check-hold-buffers` |
| one VC stream | >= 99% | 100% (VC_DEPTH 8; 100% at 5, 40% at 2) | request 99.8%, response 100% | benches |
| header latency | <= 7 cycles | 4 | | tile bench `latency` |
| coverage | 90% lines and branches | 100%, 100% | 100%, 98.7% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 24 of 30, 16 of 20 | sign-off mutants (top: with the edges run) |
| power at the workload | | 11.9 mW | | tile whole run |

Signoff's macros check compares bounding boxes, so it reports every PHY in its tile's notch as an overlap. That item is listed with a reason starting `tool:`, and `make check-macros`, which compares the LEF outlines, stands in for it and passes.

The flow's own timing reports load both corners in one session and read hold worse than sign-off does (tile -20.9 ps, top -74.1 ps at finish); the flow gate in CI holds them to the rows `flow_tile_hold` and `flow_top_hold`.

## RTL freeze

The RTL is frozen at commit 975b788. The last RTL change before it, commit 22904f5 (the AHB-Lite slave registers its address phase and keeps the log's oldest record in a register), came from the top's timing reports. Any later RTL change needs its reason from a report, a review or a failing test, given in its commit message.

## Use

You need the installed sign-off command `signoff`, the open tools on this machine (Verilator, OpenROAD, KLayout, Yosys, rumur for the models, Python 3) and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: both benches with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, both levels laid out through detailed routing and held to signoff/pending by the flow gate, early sign-off, equivalence of both final netlists to the RTL, the four-state run, the floorplan and macro checks, and every own check on its bad input |
| `make signoff` | rebuilds both levels from a clean build to GDS, runs `signoff` at each level (tile first) and every own check; it fails if any step fails |
| `make flow`, `make tile`, `make top` | the layout of both levels, or of one, to GDS; a stage is redone when the content of its inputs changes |
| `make bench-tile`, `make bench-top`, `make bench-depth` | the benches, and the tile's single-VC stream at VC_DEPTH 5 and 2 |
| `make flat-timing`, `make clock-report` | flat timing of the top with the eight tiles' netlists and parasitics, both modes, SS and FF; skew and insertion at the port registers |
| `make ir`, `make check-macros`, `make policy-gate` | static IR at shift activity, the macro outline check, and the AHB-Lite policy test on the final netlists |
| `make checks`, `make xprop`, `make scan-sim-tile`, `make equiv-tile`, `make equiv-top` | SLVT share, hold-buffer area and L utilization; the four-state reset run; the shift simulation through every chain; equivalence |
| `make model`, `make model-bad` | the Murphi models (outside CI, about 12 minutes), and the models failing on broken copies |

Each own check has a `-bad` target that shows it failing on a bad input. The runs that decided something are recorded in runs/, with their figures in runs/runs.csv.
