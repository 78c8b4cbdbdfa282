# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log, and the test controller. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/), its verification in *Porthcawl-NOC test plan* and the reviews of its plan in *Porthcawl-NOC design review*.

| tile, routed (finish) | top, routed, estimated routing congestion |
|---|---|
| ![Routed tile: the L with its notch for the PHY](doc/img/tile_finish.png) | ![Routed top: eight tiles, PHYs in the notches, control strip on the north edge](doc/img/top_finish_congestion.png) |

The pictures are drawn by flow/picture.tcl from the routed databases of layout runs tile_09 and top_10 (the flow of commit 7900c3d) and scaled down with ImageMagick.

## Status

**The tile is signed off. The top passes every check of the sign-off command but one, which is open on a fault of the command.** On the layouts of commit 7900c3d (layout runs tile_09 and top_10 in runs/runs.csv):

- `signoff run signoff/noc_tile.toml` gave **SIGNOFF PASS** (27 checks). Its lines are in runs/signoff/noc_tile.txt.
- `signoff run signoff/noc_top.toml` gave **SIGNOFF OPEN** (27 checks passed). The one open check is macros: it compares bounding boxes, so it reports each PHY in its tile's notch as an overlap of the two. That item stays in signoff/pending with a reason that starts `tool:`, and `make check-macros`, which compares the LEF outlines, stands in for it and passes. Its lines are in runs/signoff/noc_top.txt.
- Both runs wrote their figures to runs/signoff.csv, and every own check (`make own-checks`) passed on the same layouts.

The record of the closure runs is runs/top_03_closure.rst.

One `make signoff` from a clean checkout of commit 2a5bd34, with build/ empty, ran for 51 minutes at 8 threads. It rebuilt both levels and gave SIGNOFF PASS at `noc_tile` (28 checks, the record of runs/signoff.csv among them) and SIGNOFF OPEN at `noc_top` (28 checks passed, macros open as above), and every own check passed; its figures equal those below. `signoff run --release` on that build gave SIGNOFF PASS at `noc_tile` and **SIGNOFF FAIL** at `noc_top`, where the release bars turn the open macros item into a failure. The verdicts are in runs/signoff/release.txt.

**Release 1.0 is commit 2a5bd34** (tag v1.0), the commit that the clean run built; the commits after it change documents, run records and the wording of the pending row only. The tile is signed off in it. The top is **not signed off**: its layout passes every check of `signoff` but the macros check, whose fault is described above, and signoff/pending keeps that item.

| target | specification | tile | top | run |
|---|---|---|---|---|
| setup at SS, 0.833 ns | slack >= 0 | +20.0 ps | +16.0 ps | whole runs |
| hold, every corner and mode | slack >= 0 | +4.3 ps | +3.5 ps | whole runs |
| flat timing of the top with the tiles' netlists | slack >= 0 | | setup +37.3 ps, hold +3.7 ps | `make flat-timing` |
| static IR drop at the workload | 0.6% tile, 1.8% top | VDD 0.24%, VSS 0.27% | VDD 1.12%, VSS 1.12% (at the south-row tiles' pins) | whole runs |
| static IR drop at shift activity | same shares | VDD 0.13%, VSS 0.12% | VDD 0.92%, VSS 0.94% | `make ir` |
| both levels at 1.25 times the workload | 3% per rail | | VDD 1.70%, VSS 1.74% (shift: 1.31%, 1.33%) | sums of the rows above |
| router DRC | 0 | 0 | 0 in route, balance and ECO | flow gate |
| deck DRC, LVS | as a stock block | pass | pass | whole runs |
| cells | tile ~25,000, top ~12,000 own | 31,457 at finish, 24,997 synthesized | 15,800 own at finish, 6,535 synthesized | `make checks`, whole runs |
| L utilization | 62% | 61.8% | | `make check-util-l` |
| SLVT share | <= 35% of cells | 1.0% | 26.9% | `make check-slvt` |
| hold buffers | < 7% of cell area | 2.59% | 5.82% | `make check-hold-buffers` |
| port register skew, fab_clk | sign-off window | pass | 39.9 ps at SS (limit 41.65) | whole runs, clocks |
| one VC stream | >= 99% | 100% (VC_DEPTH 8; 100% at 5, 40% at 2) | request 99.8%, response 100% | benches |
| header latency | <= 7 cycles | 4 | | tile bench `latency` |
| coverage | 90% lines and branches | 100%, 100% | 100%, 98.7% | whole runs |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 26 of 30, 17 of 20 | whole runs |
| scan shift, every chain | all chains pass | 24 chains, 11,563 flops | 200 chains, 95,381 flops | `make scan-sim-tile`, `make scan-sim-top` |
| power at the workload (TT) | | 12.2 mW | 108.1 mW with the tiles | whole runs |

The flow's own last reports time one mode and one corner a session, on the parasitics of the extractor that sign-off runs. They agree with sign-off within 1 ps on the worst register and input paths of the top and within 1 ps on its hold; on output ports the flow reads up to 90 ps worse, since its timer takes the budget's reference register at its early clock arrival and sign-off at its late one (runs/top_03_closure.rst).

## RTL freeze

The RTL is frozen at commit 975b788. The last RTL change before it, commit 22904f5 (the AHB-Lite slave registers its address phase and keeps the log's oldest record in a register), came from the top's timing reports. Any later RTL change needs its reason from a report, a review or a failing test, given in its commit message. Two have been made since, each for a timing report: commit a162c61 gives each south-row tile its own configuration relay (sign-off read -106 ps from the single relay to tile x0_y0), and commit 1f7075a retimes the reset at each relay (the flow read -21.6 ps on relay x3's word registers).

## Use

You need the installed sign-off command `signoff`, which is the project's sign-off and the only judge of SIGNOFF PASS, the open tools on this machine (Verilator, OpenROAD, KLayout, Yosys, rumur for the models, Python 3) and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: both benches with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, both levels laid out through detailed routing and held to signoff/pending by the flow gate, early sign-off, equivalence of both final netlists to the RTL, the four-state run, the floorplan and macro checks, and every own check on its bad input |
| `make signoff` | rebuilds both levels from a clean build to GDS, runs `signoff` at each level (tile first) and every own check; it fails if any step fails |
| `make flow`, `make tile`, `make top` | the layout of both levels, or of one, to GDS; a stage is redone when the content of its inputs changes |
| `make bench-tile`, `make bench-top`, `make bench-depth` | the benches, and the tile's single-VC stream at VC_DEPTH 5 and 2 |
| `make flat-timing`, `make clock-report` | flat timing of the top with the eight tiles' netlists and parasitics, both modes, SS and FF; skew and insertion at the port registers |
| `make ir`, `make check-macros`, `make policy-gate` | static IR at shift activity, the macro outline check, and the AHB-Lite policy test on the final netlists |
| `make checks`, `make xprop`, `make scan-sim-tile`, `make scan-sim-top`, `make equiv-tile`, `make equiv-top` | SLVT share, hold-buffer area and L utilization; the four-state reset run; the shift simulation through every chain of the tile, and of the assembled top on its four staggered phases; equivalence |
| `make own-checks` | every own check above on the current layouts, one after the other |
| `make handoff` | the hand-off views of both levels in build/handoff/ with their manifest and sums (see *Porthcawl-NOC integration*) |
| `make model`, `make model-bad` | the Murphi models (outside CI, about 12 minutes), and the models failing on broken copies |

Each own check has a `-bad` target that shows it failing on a bad input. The runs that decided something are recorded in runs/, with their figures in runs/runs.csv.
