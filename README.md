# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz, with a 1,333 MHz speed grade from the same layouts. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log, and the test controller. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/), its verification in *Porthcawl-NOC test plan* and the reviews of its plan in *Porthcawl-NOC design review*.

| tile, routed (finish) | top, routed, estimated routing congestion |
|---|---|
| ![Routed tile: the L with its notch for the PHY](doc/img/tile_finish.png) | ![Routed top: eight tiles, PHYs in the notches, control strip on the north edge](doc/img/top_finish_congestion.png) |

The pictures are drawn by flow/picture.tcl from the routed layouts of runs tile_21 and top_36 (the flow of commit 0b6f901) and scaled down with ImageMagick.

## Status

**Release 1.3 is commit 3ba91f3.** Its RTL, flow, constraints and sign-off configurations are those of commit 0b6f901, which the clean run below built; the commits between them change documents, the pending list and the tile view check's hold to it. One layout of each level serves two parts: the specification's 1.2 GHz part and a 1,333 MHz grade with `fab_clk` at 0.750 ns. Both levels are laid out at the grade's period and signed off at both clocks. **The tile is signed off at both clocks. The top passes every check of the sign-off command at both clocks but one, which is open on a fault of the command.** On the layouts of runs tile_21 and top_36 (runs/runs.csv):

- `signoff run --record` gave **SIGNOFF PASS** at `noc_tile` and `noc_tile_1333` (27 checks each) and **SIGNOFF OPEN** at `noc_top` (27 checks passed). The one open check is macros: it compares bounding boxes, so it reports each PHY in its tile's notch as an overlap of the two. That item stays in signoff/pending with a reason that starts `tool:`, and `make check-macros`, which compares the LEF outlines, stands in for it and passes. At `noc_top_1333` the same 27 checks passed and macros read as a failure, because its own `tool:` row was added to signoff/pending while that run went. The lines of each run are in runs/signoff/, and all four runs wrote their figures to runs/signoff.csv.
- One `make signoff` from a clean checkout of commit 0b6f901, with build/ empty and at 8 threads, rebuilt both levels to the same layouts (their DEFs equal those of runs tile_21 and top_36 byte for byte) and gave SIGNOFF PASS at `noc_tile` and `noc_tile_1333` (27 checks each, the record of runs/signoff.csv among them) and SIGNOFF OPEN at `noc_top` (27 checks passed, macros open as above). Its `noc_top_1333` run was stopped when the machine ran out of memory with CI and other runs beside it, and was run again in the same build with `make signoff-noc_top_1333`: SIGNOFF OPEN, 27 checks passed and macros open. Of the own checks, `check-tile-views` failed on the miss that signoff/pending now lists as `tile_views` (commit 3ba91f3 holds the check to that row); every other own check passed, at both clocks where it has two (flat timing, the clock report and the power breakdown). The run took 88 minutes, and the rerun of `noc_top_1333` 24 more. Its lock check had nothing to compare from where the checkout stood; `signoff lock` passes on this repository.
- `signoff run --release` gave SIGNOFF PASS at `noc_tile` and `noc_tile_1333` (28 checks each) and **SIGNOFF FAIL** at `noc_top` and `noc_top_1333` (28 checks passed each), where the release bars turn the open macros item into a failure, as in release 1.2. The verdicts are in runs/signoff/release.txt.
- CI (`.ci/run`) passed from a fresh clone of commit 3ba91f3 with an empty HOME in 36 minutes, beside the clean run; it runs both levels' benches at the grade's clock too.

signoff/pending also lists three misses of the project's own: `tile_views` (the tile's slow and typical views read one pin's setup arc 3.59 ps above its routed netlist, over the 3 ps floor), and from release 1.2 `handoff_views` (the read-back of the top's hand-off views) and `power_goal` (release 1.2's goal of 10% under release 1.1's power). `make check-tile-views` reports its miss and holds it to the `tile_views` row, as the flow gate holds the flow's misses.

### Release 1.3

Each change answers a report, and runs/grade_01_study.rst and runs/grade_02_closure.rst record each one's trials and gain. The RTL is unchanged.

- **One variable for the period.** Every SDC takes the fabric period from `FAB_PERIOD_PS` (833 ps when unset, 750 ps for the grade), and every budget and crossing bound follows it. signoff/noc_tile_1333.toml and noc_top_1333.toml sign off the same files at the grade, with the level's locked limits and a shared part of the configuration. `make signoff` runs all four, tile first at each clock.
- **Study by class of path.** `make study` times each level's tree on global routes at SS by class of path and with every failing cell SLVT. On release 1.2's flow at 750 ps the tile missed by 23 ps at most and the top by up to 124 ps on paths that cross the die, where SLVT alone bought 10 to 37 ps. The tile's placement stage now reports the allocation loop's placed worst path, in each tile row of runs/runs.csv.
- **Faster flavors at the tile.** The recover stage first steps cells on paths under 20 ps down one flavor on the sign-off extraction, then gives back what paths do not need. A scan input went from -7.1 to +16.8 ps with 51 cells.
- **The top's ECO extracts its own routes.** Each round routes its changes, extracts them with the extractor that sign-off runs, and the loop stops once the layout holds 10 ps of setup and 2 ps of hold. The recover stage, which stepped 187 to 202 cells down a flavor after the ECO of release 1.2, now steps none.
- **Relay inverters beside their registers.** A relay register's output inverter had stayed at the control strip, so its word crossed the north row twice (-6.0 ps). It now follows its register into the middle channel.
- **Clock muxes behind delay cells.** The shift-clock levelling found no mux behind a shared delay cell and did nothing, without a message, which runs/top_31_hold_swing.rst found behind part of release 1.2's hold-cell swing. It now follows the clock through buffers and delay cells and stops if it finds fewer than four muxes.
- **First repeaters on rows of their own.** The 32 first trunk repeaters stood side by side on one row, which read 6.9 mV of VSS drop with the top's own power alone. They now stand two rows apart, and the top's worst workload drop fell from 1.41% to 1.07% and moved to the tiles' pins.
- **Shift IR at sign-off's power.** `make ir` takes its power from sign-off's database as `make power-report` does, and fails if the two differ by more than 1% (runs/ir_05_shift_power.rst).

| figure | release 1.2 at 1.2 GHz (tile_19, top_29) | release 1.3 at 1.2 GHz (tile_21, top_36) | release 1.3 at 1,333 MHz (tile_21, top_36) | run |
|---|---|---|---|---|
| setup, hold at sign-off, tile | +15.4 ps, +5.4 ps | +38.9 ps, +7.0 ps | +17.9 ps, +7.0 ps | whole runs |
| setup, hold at sign-off, top | +13.2 ps, +2.3 ps | +19.9 ps, +2.2 ps | +14.9 ps, +2.2 ps | whole runs |
| flat timing of the top, setup, hold | +14.7 ps, +2.5 ps | +95.1 ps, +2.9 ps | +12.1 ps, +2.9 ps | `make flat-timing`, `make flat-timing-1333` |
| SLVT share, tile and top | 0.1%, 2.9% | 0.5%, 3.1% | same layouts | `make checks` |
| hold buffers, tile and top | 1.83%, 4.76% | 2.25%, 2.05% | same layouts | `make checks` |
| cell area, tile and top's own | 6,310.9, 2,300.3 um2 | 6,350.9, 2,223.7 um2 | same layouts | whole runs |
| cells, tile and top's own | 31,165, 15,540 | 31,779, 14,387 | same layouts | whole runs |
| power at the workload, tile | 9.25 mW | 9.48 mW | 10.13 mW | whole runs |
| tile: clock network, registers, logic, leakage | 3.93, 2.26, 2.93, 0.138 mW | 4.10, 2.26, 2.97, 0.153 mW | 4.48, 2.37, 3.13, 0.153 mW | `make power-report`, `make power-report-1333` |
| power at shift activity, tile; top with the tiles; top's own cells | 8.47, 72.51, 4.77 mW | 8.58, 73.19, 4.52 mW | the same | `make power-report` |
| power at the workload, top with the tiles; top's own cells | 83.04 mW; 8.67 mW | 85.06 mW (2.4% over 83.04); 8.88 mW | 90.61 mW; 9.27 mW | whole runs |
| leakage, tile and top's own | 0.138, 0.142 mW | 0.153, 0.146 mW | 0.153, 0.146 mW | whole runs |
| static IR at the workload, tile (VDD, VSS; share 0.6%) | 0.28%, 0.27% | 0.30%, 0.29% | 0.33%, 0.32% | whole runs |
| static IR at the workload, top (share 1.8%) | 1.36%, 1.41% | 1.06%, 1.07% | 1.14%, 1.15% | whole runs |
| both levels at 1.25 times the workload (limit 3%) | 2.05%, 2.10% | 1.71%, 1.70% | 1.83%, 1.83% | sums of the rows above |
| the same with the metal at 100 C (1.29 times) | 2.64%, 2.71% | 2.20%, 2.19% | 2.36%, 2.36% | sums scaled |
| static IR at shift activity, tile; top | 0.12%, 0.12%; 0.91%, 0.93% (runs/ir_05) | 0.13%, 0.13%; 0.92%, 0.94% | the same: the grade leaves the shift clock as it is | `make ir` |

The shift-IR figures of release 1.2 are those of the new `make ir` on its layouts; the old script had read 0.12%, 0.13% and 0.92%, 0.94%. Every figure of release 1.3 is from the layouts of runs tile_21 and top_36. The grade's function is proven on the locked benches as they are: at 0.75 ns the tile's runs give one VC at 100%, a header latency of 4 cycles and the same figures as at 0.833 ns, and the top's runs pass too.

Release 1.2 was commit 3c22ad1, release 1.1 commit fe78634 and release 1.0 commit 2a5bd34; each stays buildable from its commit. Their changes and figures are recorded in runs/power_02_recovery.rst, runs/top_04_views_and_balance.rst, runs/ir_04.rst and the runs before them.

| target | specification | tile | top | run |
|---|---|---|---|---|
| setup at SS, 0.833 ns | slack >= +10 ps | +38.9 ps | +19.9 ps | whole runs |
| setup at SS, 0.750 ns (grade) | slack >= +5 ps | +17.9 ps | +14.9 ps | whole runs |
| hold, every corner and mode, both clocks | slack >= +1.5 ps | +7.0 ps | +2.2 ps | whole runs |
| static IR drop at the workload, SS | 0.6% tile, 1.8% top | 0.30%, 0.29% (grade 0.33%, 0.32%) | 1.06%, 1.07% (grade 1.14%, 1.15%) | whole runs |
| both levels at 1.25 times the workload, also with the metal at 100 C | 3% per rail | | grade 1.83%, 1.83%; 2.36%, 2.36% at 100 C | sums |
| power at 1.2 GHz | at most 5% over 83.04 mW | 9.48 mW | 85.06 mW with the tiles | whole runs |
| router DRC | 0 | 0 | 0 in route, balance and ECO | flow gate |
| deck DRC, LVS | as a stock block | pass | pass | whole runs |
| L utilization | 62% | 61.5% | | `make check-util-l` |
| SLVT share | <= 35% of cells | 0.5% | 3.1% | `make check-slvt` |
| hold buffers | < 7% of cell area | 2.25% | 2.05% | `make check-hold-buffers` |
| port register skew, fab_clk | sign-off window | 13.2 ps at SS | 30.1 ps at SS (window 41.65 ps at 1.2 GHz, 37.5 ps at the grade) | whole runs, clocks |
| one VC stream | >= 99% | 100% at both clocks (VC_DEPTH 8) | request 99.8%, response 100% | benches |
| header latency | <= 7 cycles | 4 | | tile bench `latency` |
| coverage | 90% lines and branches | 100%, 100% | 100%, 98.7% | whole runs |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 26 of 30, 17 of 20 | whole runs |
| scan shift, every chain | all chains pass | 24 chains, 11,563 flops | 200 chains, 95,381 flops | `make scan-sim-tile`, `make scan-sim-top` |
| timing views against the netlist | 3 ps or 1% | SS and TT miss on one pin, listed (`tile_views`: cpl_rst_n's setup arc to fab_clk +3.59 ps at SS); FF passes | hand-off views open (`handoff_views`) | `make check-tile-views`, `make handoff` |

## RTL freeze

The RTL is frozen at commit 975b788. The last RTL change before it, commit 22904f5 (the AHB-Lite slave registers its address phase and keeps the log's oldest record in a register), came from the top's timing reports. Any later RTL change needs its reason from a report, a review or a failing test, given in its commit message. Two have been made since, each for a timing report: commit a162c61 gives each south-row tile its own configuration relay (sign-off read -106 ps from the single relay to tile x0_y0), and commit 1f7075a retimes the reset at each relay (the flow read -21.6 ps on relay x3's word registers).

## Use

You need the installed sign-off command `signoff`, which is the project's sign-off and the only judge of SIGNOFF PASS, the open tools on this machine (Verilator, OpenROAD, KLayout, Yosys, rumur for the models, Python 3) and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: both benches with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, both benches at the grade's clock, the ECO's lock, design and bench checks and its mutants, both levels laid out through detailed routing and held to signoff/pending by the flow gate, the ECO stage with its mask comparison, policy gate and scan shift, early sign-off, equivalence of both final netlists to the RTL, the four-state run, the floorplan and macro checks, and every own check on its bad input; each step's memory peak goes to build/memory |
| `make signoff` | rebuilds both levels and the ECO from a clean build to GDS, runs `signoff` on each at both clocks (tile first, then the base top, then the ECO; a pair side by side only where its measured memory peaks fit, runs/memory_peaks.tsv) and every own check; it fails if any step fails. `SIGNOFF_FLAGS=--record` records the figures |
| `make study` | setup by class of path on each level's clock-tree database on global routes, and with every failing cell SLVT |
| `make flow`, `make tile`, `make top` | the layout of both levels, or of one, to GDS; a stage is redone when the content of its inputs changes |
| `make bench-tile`, `make bench-top`, `make bench-depth` | the benches, and the tile's single-VC stream at VC_DEPTH 5 and 2 |
| `make flat-timing`, `make clock-report` | flat timing of the top with the eight tiles' netlists and parasitics, both modes, SS and FF; skew and insertion at the port registers; `-1333` runs each at the grade |
| `make ir`, `make check-macros`, `make policy-gate` | static IR at shift activity (also with the metal at 100 C), the macro outline check, and the AHB-Lite policy test on the final netlists |
| `make power-report`, `make power-report-1333` | each level's power at the workload and at shift activity by clock network, registers, unit and threshold voltage, from sign-off's power run; `make power-report-bad` shows it failing, and both run in `make own-checks` |
| `make checks`, `make xprop`, `make scan-sim-tile`, `make scan-sim-top`, `make equiv-tile`, `make equiv-top` | SLVT share, hold-buffer area and L utilization; the four-state reset run; the shift simulation through every chain of the tile, and of the assembled top on its four staggered phases; equivalence |
| `make check-tile-views`, `make check-handoff-views` | the tile's timing views against its routed netlist at SS, TT and FF, and the read-back of the top's hand-off views, by the rule of *Porthcawl-NOC specification*, Timing views |
| `make own-checks` | every own check above on the current layouts, one after the other (the hand-off read-back runs in `make handoff`) |
| `make handoff` | the hand-off views of both levels in build/handoff/ with their manifest and sums (see *Porthcawl-NOC integration*) |
| `make eco`, `make eco-checks` | the policy lock ECO on the base top's routed layout (patched copies, synthesis of the patched RTL, the ECO stage, extraction, GDS, timing at both clocks); the policy gate with and without the lock, the scan shift and the four-state run on the ECO, its mutants, the spare check and the mask comparison |
| `make check-spares`, `make compare-masks` | each level's spare cells as the spare stage placed and tied them; the ECO's GDS against the base's, metal and via layers alone |
| `make model`, `make model-bad` | the Murphi models (outside CI, about 12 minutes), and the models failing on broken copies |

Each own check has a `-bad` target that shows it failing on a bad input. The runs that decided something are recorded in runs/, with their figures in runs/runs.csv.
