# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz, with a 1,333 MHz speed grade from the same layouts. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log, and the test controller. Both levels carry spare cells for metal-only fixes, and the top has an ECO revision with a policy lock. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/), its verification in *Porthcawl-NOC test plan* and the reviews of its plan and of the lock in *Porthcawl-NOC design review*.

| tile, routed (finish) | top after the ECO, routed, estimated routing congestion |
|---|---|
| ![Routed tile: the L with its notch for the PHY](doc/img/tile_finish.png) | ![Routed top: eight tiles, PHYs in the notches, control strip on the north edge](doc/img/top_finish_congestion.png) |

The pictures are drawn by flow/picture.tcl from the routed layouts of run tile_23 and of the ECO on run top_39 (the flow of commit f290676) and scaled down with ImageMagick.

## Status

**Release 1.4 is commit bdc587b.** Its RTL, flow, patches and sign-off configurations are those of commit f290676, which the clean run below built. It has two parts: a base of both levels with spare cells in their base layers, and a metal-only ECO of the top on that base that adds a policy lock (CTRL[1]). One layout of each level serves the specification's 1.2 GHz part and a 1,333 MHz grade with `fab_clk` at 0.750 ns. **The tile is signed off at both clocks. The base top and the ECO pass every check of the sign-off command at both clocks but one, which is open on a fault of the command. The ECO keeps 0.0 ps of setup at the grade on one port in the flow's report, short of the specification's +5 ps margin, and that miss is listed.**

- One `make signoff` from a clean checkout of commit f290676, with build/ empty and at 8 threads, rebuilt the tile (run tile_23), the base top (top_39) and the ECO (their DEFs equal those of the runs recorded in runs/ byte for byte), and ran `signoff run --record` on all six configurations: **SIGNOFF PASS** at `noc_tile` and `noc_tile_1333` (27 checks each), and **SIGNOFF OPEN** at `noc_top` and `noc_top_1333` (27 checks passed) and at `noc_top_eco` and `noc_top_eco_1333` (29 checks passed, the frozen check and the goals that hold cells added, moved and resized at 0 among them; equivalence and the RTL check pass against the patched RTL). The open check is macros: it compares bounding boxes, so it reports each PHY in its tile's notch as an overlap of the two. Those items stay in signoff/pending with reasons that start `tool:`, and `make check-macros`, which compares the LEF outlines, stands in for them. Of the own checks, only `check-floorplan` failed: the top's four scan groups hold 733, 718, 718 and 729 flops with the base's spare flops, 2.07% of their mean apart against 2%. signoff/pending lists that miss as `floorplan_top_scan_groups` since, and the check, run again in the same build with that list, holds it to the row. Every other own check passed, among them the spare check, the mask comparison (only M1 to M7 and V1 to V6 differ), the ECO's policy gate with the lock, its scan shift and four-state run, its nine mutants, both equivalence proofs, the tile's views at SS, TT and FF, and flat timing, the clock report and the power breakdown at both clocks. `make eco-bench-netlist`, added after that commit, runs the lock's tests and two locked tests on the ECO's netlist and passed on the same layouts. The run took 147 minutes. The lines of each run are in runs/signoff/, and all six runs wrote their figures to runs/signoff.csv.
- `signoff run --release` gave SIGNOFF PASS at `noc_tile` and `noc_tile_1333` (28 checks each). The top's and the ECO's four release runs, made after this release landed in the working build, passed every check but macros (its `tool:` row, which the release bars turn into a failure, as in release 1.3) and levels or record: that build's tile runs had failed on record alone before runs/signoff.csv took the new figures, and the 1.2 GHz top took the grade's tile power from the tile run that had ended last, which commit ac8e361 fixes by naming the run. No release run of the top or the ECO was made on a build whose tile runs pass (runs/signoff/release.txt).
- CI (`.ci/run`) passed from a fresh clone of commit 7ed8a42 with an empty HOME in 41 minutes, run beside the clean run's two ECO sign-off runs, which share the machine's cores; its steps add up to 40.7 minutes, over the 30 minutes that it aims at, and it was not timed alone. It now also runs the ECO's lock, design and bench checks, its mutants, the ECO stage with its mask comparison, policy gate and scan shift, and the new checks' bad inputs.

signoff/pending lists, besides the `tool:` rows: `floorplan_top_scan_groups` (the top's scan groups 2.07% apart against 2%, from the spare flops' groups), `eco_grade_margin` (the ECO's read-back of CTRL[1] on `ahb_hrdata[1]` keeps +0.6 ps at sign-off against +5 ps at the grade, after three placements), and from earlier releases `handoff_views` (the read-back of the top's hand-off views, 3.96 ps against the 3 ps floor, not tried again) and `power_goal` (release 1.2's goal of 10% under release 1.1's power). The tile's views now pass their read-back at every corner, so `tile_views` left the list (runs/tile_06_view_slews.rst).

### Release 1.4

- **Spare cells in the base.** A stage of each level's flow places clusters of spare gates, ties and scan flops after the first global placement, where change is likely and on a grid over the rest, as *Porthcawl-NOC specification*, Spare cells derives: 314 cells in 23 clusters at the tile (26 flops), 237 in 16 clusters at the top (21 flops). Gates are tied low, fixed and held; flops sit on an ungated branch of their region's clock group and in a chain. `make check-spares` holds the finished layouts to the spare stage's placement. The spares cost the tile 35.8 um2 of cell area (0.56%), and the top 27.3 um2 (1.2%); the tile's L stays at 61.5% utilization and the die, outline, pins and channels are as in release 1.3 (runs/spares_01_base.rst).
- **Hold buffers that setup paths can spare.** With spares and the re-synthesized top, the AHB-Lite decode into read_select missed setup by 23 ps behind hold buffers that the route stage put in on global routes. Each ECO round of the top now takes out hold buffers on paths under the setup margin where the hold slack through them allows, and the base top closed (runs/spares_01_base.rst).
- **The tile's views at the early, propagated clock slew.** The ideal-clock pin views read their clock slews after the clocks went ideal, which gave a sharper edge; cpl_rst_n's arc came 3.3 ps late. They are now read first, at the early edge (runs/tile_06_view_slews.rst).
- **The policy lock as a metal-only ECO.** The RTL stays frozen and locked; eco/ holds the RTL patch, the tests' patch to a copy of the benches, and the patch mapped onto spare cell kinds. `make eco` applies the patches to a copy, synthesizes the patched RTL, connects 21 spares of the base top found by query (2 scan flops of group 0, 19 gates), routes the 41 changed nets alone and extracts, streams and times the result. Only M1 to M7 and V1 to V6 differ from the base's GDS (`make compare-masks`), and 216 of the top's spares and all of the tile's are left (runs/eco_01_policy_lock.rst). The lock was reviewed before its patch was written, and each finding has its row in *Porthcawl-NOC design review*, Policy lock review.
- **Memory.** Each sign-off run and CI step is measured by scripts/peak_memory.py. A tile run peaks at about 16 GB and a top or ECO run at about 25 GB, so `make signoff` runs the tile's pair side by side and the top's and the ECO's one at a time, as runs/memory_peaks.tsv decides (runs/memory_01.rst).

| figure | release 1.3, 1.2 GHz (tile_21, top_36) | 1.4 base, 1.2 GHz (tile_23, top_39) | 1.4 ECO, 1.2 GHz | release 1.3, 1,333 MHz | 1.4 base, 1,333 MHz | 1.4 ECO, 1,333 MHz | run |
|---|---|---|---|---|---|---|---|
| setup at sign-off, tile | +38.9 ps | +34.1 ps | the tile is not changed | +17.9 ps | +13.1 ps | | whole runs |
| hold at sign-off, tile | +7.0 ps | +3.7 ps | | +7.0 ps | +3.7 ps | | whole runs |
| setup at sign-off, top | +19.9 ps | +16.4 ps | +16.4 ps | +14.9 ps | +10.8 ps | +0.6 ps (`ahb_hrdata[1]`) | whole runs |
| hold at sign-off, top | +2.2 ps | +2.3 ps | +2.3 ps | +2.2 ps | +2.3 ps | +2.3 ps | whole runs |
| SLVT share, tile and top | 0.5%, 3.1% | 0.5%, 3.4% | 0.5%, 3.4% | same layouts | same layouts | same layouts | `make checks` |
| hold buffers, tile and top | 2.25%, 2.05% | 1.85%, 3.50% | 1.85%, 3.50% | same layouts | same layouts | same layouts | `make checks` |
| cell area, tile and top's own | 6,350.9, 2,223.7 um2 | 6,352.7, 2,320.0 um2 | the base's | same layouts | same layouts | same layouts | whole runs |
| cells, tile and top's own | 31,779, 14,387 | 31,675, 15,316 | the base's | same layouts | same layouts | same layouts | whole runs |
| power at the workload, tile | 9.48 mW | 9.29 mW | 9.29 mW | 10.13 mW | 9.92 mW | 9.92 mW | whole runs |
| power at the workload, top with the tiles | 85.06 mW (2.4% over 83.04) | 83.68 mW (0.8% over 83.04) | 83.68 mW (0.8% over 83.04) | 90.61 mW | 89.07 mW | 89.07 mW | whole runs |
| leakage, tile and top's own | 0.153, 0.146 mW | 0.152, 0.169 mW | 0.152, 0.169 mW | 0.153, 0.146 mW | 0.153, 0.169 mW | 0.153, 0.169 mW | whole runs |
| static IR at the workload, tile (VDD, VSS; share 0.6%) | 0.30%, 0.29% | 0.26%, 0.28% | the tile's | 0.33%, 0.32% | 0.29%, 0.31% | the tile's | whole runs |
| static IR at the workload, top (share 1.8%) | 1.06%, 1.07% | 1.04%, 1.05% | 1.04%, 1.05% | 1.14%, 1.15% | 1.11%, 1.12% | 1.11%, 1.12% | whole runs |
| both levels at 1.25 times the workload (limit 3%) | 1.71%, 1.70% | 1.63%, 1.67% | 1.63%, 1.67% | 1.83%, 1.83% | 1.75%, 1.80% | 1.75%, 1.80% | sums of the rows above |
| the same with the metal at 100 C (1.29 times) | 2.20%, 2.19% | 2.10%, 2.15% | 2.10%, 2.15% | 2.36%, 2.36% | 2.26%, 2.31% | 2.26%, 2.31% | sums scaled |

Every figure of release 1.4 is from the clean run's `signoff run --record` on layouts tile_23 and top_39 and on the ECO of top_39, or from the named own check on the same layouts; release 1.3's are from its README. The ECO changes no cell, so its SLVT share, hold buffers, cells and area are the base top's.


| target | specification | tile | top, base | top, ECO | run |
|---|---|---|---|---|---|
| setup at SS, 0.833 ns | slack >= +10 ps | +34.1 ps | +16.4 ps | +16.4 ps | whole runs |
| setup at SS, 0.750 ns (grade) | slack >= +5 ps | +13.1 ps | +10.8 ps | **+0.6 ps** on `ahb_hrdata[1]` (+9.3 ps on every register), listed as `eco_grade_margin` | whole runs |
| hold, every corner and mode, both clocks | slack >= +1.5 ps | +3.7 ps | +2.3 ps | +2.3 ps | whole runs |
| static IR drop at the workload, SS | 0.6% tile, 1.8% top | 0.26%, 0.28% | 1.04%, 1.05% | 1.04%, 1.05% | whole runs |
| both levels at 1.25 times, also with the metal at 100 C, both clocks | 3% per rail | | at most 1.80%; 2.31% | 1.75%, 1.80%; 2.26%, 2.31% | sums |
| power at 1.2 GHz | at most 5% over 83.04 mW | 9.29 mW | 83.68 mW with the tiles | 83.68 mW (0.8% over 83.04) | whole runs |
| only metal and via masks change | ECO | | | M1 to M7, V1 to V6; no cell added, moved or resized | `make compare-masks`, frozen check |
| equivalence | netlists to their RTL | pass | pass | to the patched RTL: pass (equiv and rtl, the spare flops matched by behaviour) | whole runs, `make equiv-tile`, `make equiv-top` |
| router DRC | 0 | 0 | 0 in route, balance and ECO | 0 | flow gate, ECO's report |
| deck DRC, LVS | as a stock block | pass | pass | pass | whole runs |
| L utilization | 62% | 61.5% | | | `make check-util-l` |
| SLVT share | <= 35% of cells | 0.5% | 3.4% | 3.4% | `make check-slvt` |
| hold buffers | < 7% of cell area | 1.85% | 3.50% | 3.50% | `make check-hold-buffers` |
| coverage | 90% lines and branches | 100%, 100% | 100%, 98.7% | 100%, 98.7% | whole runs |
| mutants | 26 of 30, 14 of 20 | 96.7%, 90% | 86.7%, 85% | 86.7%, 85%; 9 of 9 of the patch (`make eco-mutants`) | whole runs |
| scan shift, every chain | all chains pass | 24 chains | 200 chains, 95,610 flops | 200 chains, 95,610 flops | `make scan-sim-top`, `make eco-scan-sim` |
| policy gate | the denied request stays denied | | pass | pass, and with the lock set ahead of a reprogramming | `make policy-gate`, `make eco-policy-gate` |
| timing views against the netlist | 3 ps or 1% | pass at SS, TT and FF | hand-off views open (`handoff_views`) | | `make check-tile-views`, `make handoff` |


Release 1.3 was commit 3ba91f3, release 1.2 commit 3c22ad1, release 1.1 commit fe78634 and release 1.0 commit 2a5bd34; each stays buildable from its commit. Their changes and figures are recorded in runs/grade_02_closure.rst, runs/power_02_recovery.rst, runs/top_04_views_and_balance.rst and the runs before them.

## RTL freeze

The RTL is frozen at commit 975b788. The last RTL change before it, commit 22904f5 (the AHB-Lite slave registers its address phase and keeps the log's oldest record in a register), came from the top's timing reports. Any later RTL change needs its reason from a report, a review or a failing test, given in its commit message. Two have been made since, each for a timing report: commit a162c61 gives each south-row tile its own configuration relay (sign-off read -106 ps from the single relay to tile x0_y0), and commit 1f7075a retimes the reset at each relay (the flow read -21.6 ps on relay x3's word registers). Release 1.5 makes one more, commit ba3119c, whose reason is release 1.4's metal-only ECO: it rolls the policy lock into the control block, so that a new mask set made from rtl/ keeps it, and sets the tile's mesh VC depth from one define (default 8) for the derivative.

## Use

You need the installed sign-off command `signoff`, which is the project's sign-off and the only judge of SIGNOFF PASS, the open tools on this machine (Verilator, OpenROAD, KLayout, Yosys, rumur for the models, Python 3) and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: the benches of both levels with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the benches at the grade's clock and at the derivative's depth (with its lock and design checks), the policy lock's bench and mutants, both levels of both products laid out through detailed routing and held to signoff/pending by the flow gate, early sign-off of all four levels, equivalence of every final netlist to the RTL at its product's depth, the four-state run, the floorplan, macro and view checks of each product, and every own check on its bad input; independent steps run side by side, and each step's memory peak goes to build/memory |
| `make signoff` | rebuilds both levels of both products from a clean build to GDS, runs `signoff` on `noc_tile`, `noc_tile_1333`, `noc_tile_d6`, `noc_top`, `noc_top_1333` and `noc_top_d6` (tiles first; runs side by side only where their measured memory peaks fit, runs/memory_peaks.tsv), each product's own checks and `make compare-products`; it fails if any step fails. `SIGNOFF_FLAGS=--record` records the figures |
| `make study` | setup by class of path on each level's clock-tree database on global routes, and with every failing cell SLVT |
| `make flow`, `make tile`, `make top` | the layout of both levels, or of one, to GDS; a stage is redone when the content of its inputs changes. Add `PRODUCT=d6` for the VC_DEPTH 6 derivative, which builds in build/d6 with its design descriptions' define |
| `make release-runs` | `signoff run --release` on every configuration of the clean run's build, one at a time, each verdict judged against what is open (a tile must pass, a top may fail on its macros row alone), in build/release/verdicts.txt |
| `make compare-products`, `make pictures`, `make bump-sources` | what the derivative saves and costs against the product, from their sign-off runs; the placed and routed pictures and the tile's placement by unit; the bump feed points of a product's top, written into its sign-off configuration |
| `make bench-tile`, `make bench-top`, `make bench-depth` | the benches, and the tile's single-VC stream at VC_DEPTH 5 and 2; with `VC_DEPTH=6` both benches build the RTL at that mesh VC depth (the define NOC_VC_DEPTH) in folders of their own |
| `make depth-cost`, `make depth-cost-bad` | the top's workload run at VC_DEPTH 8 and 6 with a probe of header latency at the chiplet ports, tabulated in runs/depth_cost.txt; and the table failing on a run that lacks a figure |
| `make bench-lock`, `make bench-lock-bad`, `make lock-mutants` | the policy lock's bench, in Verilator and the simulator; the same tests failing on RTL whose lock guards no write; and mutants of the lock, each of which a test must kill |
| `make flat-timing`, `make clock-report` | flat timing of the top with the eight tiles' netlists and parasitics, both modes, SS and FF; skew and insertion at the port registers; `-1333` runs each at the grade |
| `make ir`, `make check-macros`, `make policy-gate` | static IR at shift activity (also with the metal at 100 C), the macro outline check, and the AHB-Lite policy test on the final netlists |
| `make power-report`, `make power-report-1333` | each level's power at the workload and at shift activity by clock network, registers, unit and threshold voltage, from sign-off's power run; `make power-report-bad` shows it failing, and both run in `make own-checks` |
| `make checks`, `make xprop`, `make scan-sim-tile`, `make scan-sim-top`, `make equiv-tile`, `make equiv-top` | SLVT share, hold-buffer area and L utilization; the four-state reset run; the shift simulation through every chain of the tile, and of the assembled top on its four staggered phases; equivalence |
| `make check-tile-views`, `make check-handoff-views` | the tile's timing views against its routed netlist at SS, TT and FF, and the read-back of the top's hand-off views, by the rule of *Porthcawl-NOC specification*, Timing views |
| `make own-checks` | every own check above on the current layouts, one after the other (the hand-off read-back runs in `make handoff`) |
| `make handoff` | the hand-off views of both levels in build/handoff/ (build/d6/handoff/ with `PRODUCT=d6`) with their manifest and sums (see *Porthcawl-NOC integration*) |
| `make check-spares`, `make compare-masks` | each level's spare cells as the spare stage placed and tied them; a metal ECO's GDS (`MASKS_ECO`) against the base's, metal and via layers alone, for the next metal fix |
| `make rollin-proofs`, `make rollin-proofs-bad` | rebuilds release 1.4 from its commit at 8 threads (or takes the build named by `RELEASE_BUILD`), proves main's top RTL equal to release 1.4's patched RTL both ways and release 1.4's ECO netlist equal to main's top RTL, each from the fabric reset; `RELEASE_REFERENCE` names another build of the release to compare by sums; the `-bad` target shows both proofs failing with the lock gate removed, and the release check and the comparison failing on changed inputs (runs/rollin_proofs.rst) |
| `make model`, `make model-bad` | the Murphi models (outside CI, about 12 minutes), and the models failing on broken copies |

Each own check has a `-bad` target that shows it failing on a bad input. The runs that decided something are recorded in runs/, with their figures in runs/runs.csv.
