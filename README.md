# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log, and the test controller. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/), its verification in *Porthcawl-NOC test plan* and the reviews of its plan in *Porthcawl-NOC design review*.

| tile, routed (finish) | top, routed, estimated routing congestion |
|---|---|
| ![Routed tile: the L with its notch for the PHY](doc/img/tile_finish.png) | ![Routed top: eight tiles, PHYs in the notches, control strip on the north edge](doc/img/top_finish_congestion.png) |

The pictures are drawn by flow/picture.tcl from the routed databases of layout runs tile_19 and top_29 (the flow of commit 3c22ad1) and scaled down with ImageMagick.

## Status

**The tile is signed off. The top passes every check of the sign-off command but one, which is open on a fault of the command.** On the layouts of runs tile_19 and top_29 (runs/runs.csv):

- `signoff run signoff/noc_tile.toml --record` gave **SIGNOFF PASS** (27 checks). Its lines are in runs/signoff/noc_tile.txt.
- `signoff run signoff/noc_top.toml --record` gave **SIGNOFF OPEN** (27 checks passed). The one open check is macros: it compares bounding boxes, so it reports each PHY in its tile's notch as an overlap of the two. That item stays in signoff/pending with a reason that starts `tool:`, and `make check-macros`, which compares the LEF outlines, stands in for it and passes. Its lines are in runs/signoff/noc_top.txt.
- Both runs wrote their figures to runs/signoff.csv.

One `make signoff` from a clean checkout of commit 3c22ad1, with build/ empty, ran for 71 minutes at 8 threads while CI and the release runs shared the machine. It rebuilt both levels to the same layouts (their DEFs equal byte for byte) and gave SIGNOFF PASS at `noc_tile` (28 checks, the record of runs/signoff.csv among them) and SIGNOFF OPEN at `noc_top` (28 checks passed, macros open as above), and every own check passed. `signoff run --release` on the layouts of runs tile_19 and top_29 gave SIGNOFF PASS at `noc_tile` and **SIGNOFF FAIL** at `noc_top`, where the release bars turn the open macros item into a failure. The verdicts are in runs/signoff/release.txt. CI (`.ci/run`) passed from a fresh clone of commit 3c22ad1 with an empty HOME in 35 minutes, beside the clean run.

### Release 1.2

**Release 1.2 is commit 3c22ad1**, the commit that the clean run built; the commits after it change documents and records only. The tile is signed off in it. The top is **not signed off**: its layout passes every check of `signoff` but the macros check, and signoff/pending keeps that item. signoff/pending also lists two misses of the project's own: `handoff_views` (the read-back of the top's hand-off views, within 3.97 ps against a 3 ps floor) and `power_goal` (the top with its tiles 6.3% under release 1.1's power, against a goal of 10%).

Release 1.2 recovers power and the top's threshold-voltage and hold-buffer headroom. Each change answers an item of the power breakdown of release 1.1 (runs/power_01_breakdown.rst), and runs/power_02_recovery.rst records each one's trials and gain:

- **Power breakdown.** `make power-report` splits each level's power at the workload and at shift activity into the clock network (tree, gates, registers' clock pins), the registers, the logic of each unit and the leakage of each threshold voltage, with the clock gates' enables. Its totals equal sign-off's power check.
- **Power-priced tile layout.** The tile's placement, clock tree and repairs price the power of its workload run (9.81 to 9.33 mW on its own, mostly in the clock tree), and its leaves aim at a softer edge (9.87 to 9.81 mW).
- **Hold repair with delay cells.** The kit's HB delay cells, which the platform bars, may serve hold repair. The top's hold buffers fell from 6.21% to 4.76% of its cell area.
- **Threshold-voltage recovery.** A stage after routing at each level swaps SLVT cells to LVT and LVT to RVT wherever every path through the cell keeps its margins, and at the top gives cells on paths that the ECO's routes left short, or edges over their limit, a faster flavor. The top's SLVT share fell from 23.0% to 2.9% and its own leakage from 0.594 to 0.142 mW.
- **Output budgets and near ties.** An output's setup budget counts from the earliest late arrival among registers tied with the reference, since two registers within 0.03 ps of the mean arrival gave release 1.1's flow and sign-off late arrivals 5.7 ps apart. The flow's last report now reads the top's worst setup as sign-off does (13.2 ps).
- **Bounded tile pins.** Each group of the tile's bounded pins takes its arcs from an ideal-clock view at the slew of the registers that it reaches; `make check-tile-views` passes on the new tree.
- **IR at 100 C.** `make ir` also states each drop with the metal's resistance scaled to 100 C (1.29 times, *Porthcawl-NOC specification*, Power); sign-off's check reads the kit's values.

| figure | release 1.1 (tile_10, top_22) | release 1.2 (tile_19, top_29) | run |
|---|---|---|---|
| power at the workload, SS, top with the tiles | 88.65 mW | 83.04 mW (6.3% under) | power check, whole runs |
| tile power at the workload: clock network, registers, logic, leakage | 9.87 mW: 4.21, 2.28, 3.21, 0.173 | 9.25 mW: 3.93, 2.26, 2.93, 0.138 | `make power-report` |
| top's own cells at the workload: clock network, registers, logic, leakage | 9.35 mW: 5.99, 0.67, 2.09, 0.594 | 8.67 mW: 6.13, 0.65, 1.74, 0.142 | `make power-report` |
| power at shift, tile and top with the tiles | 8.49 mW, 73.9 mW | 8.47 mW, 72.5 mW | `make power-report` |
| SLVT share, tile and top | 0.8%, 23.0% | 0.1%, 2.9% | `make check-slvt` |
| hold buffers, tile and top | 2.67%, 6.21% | 1.83%, 4.76% | `make check-hold-buffers` |
| cell area, tile and top's own | 6,395.4, 2,346.9 um2 | 6,310.9, 2,300.3 um2 | whole runs |
| setup, hold at sign-off, tile | +18.9 ps, +3.2 ps | +15.4 ps, +5.4 ps | whole runs |
| setup, hold at sign-off, top | +14.6 ps, +1.85 ps | +13.2 ps, +2.3 ps | whole runs |
| flat timing of the top, setup, hold | +22.4 ps, +2.1 ps | +14.7 ps, +2.5 ps | `make flat-timing` |
| top's own registers against the die's mean `fab_clk` (flat) | +1.2 ps SS, -0.6 ps FF | +1.1 ps SS, -3.6 ps FF | `make clock-report` |
| static IR at the workload, tile; top | 0.24%, 0.27%; 1.12%, 1.12% | 0.28%, 0.27%; 1.36%, 1.41% | whole runs |
| both levels at 1.25 times the workload (limit 3%) | 1.70%, 1.73% | 2.05%, 2.10% (2.64%, 2.71% with the metal at 100 C) | sums of the rows above |

The top's workload drop rose although its power fell: its worst point moved from the tiles' pins to the control strip's clock repeaters (runs/ir_04.rst). Every drop passes its share, and the sums pass the 3% limit with the metal at 100 C as well.

Release 1.1 was commit fe78634 and release 1.0 commit 2a5bd34; each stays buildable from its commit. Their changes and figures are recorded in runs/top_04_views_and_balance.rst, runs/ir_03.rst and the runs before them.

| target | specification | tile | top | run |
|---|---|---|---|---|
| setup at SS, 0.833 ns | slack >= 0 | +15.4 ps | +13.2 ps | whole runs |
| hold, every corner and mode | slack >= 0 | +5.4 ps | +2.3 ps | whole runs |
| flat timing of the top with the tiles' netlists | slack >= 0 | | +14.7 ps, +2.5 ps | `make flat-timing` |
| static IR drop at the workload, SS | 0.6% tile, 1.8% top | VDD 0.28%, VSS 0.27% | VDD 1.36%, VSS 1.41% (at the control strip's clock repeaters) | whole runs |
| static IR drop at shift activity, SS | same shares | VDD 0.12%, VSS 0.13% | VDD 0.92%, VSS 0.94% | `make ir` |
| both levels at 1.25 times the workload | 3% per rail | | VDD 2.05%, VSS 2.10% | sums of the rows above |
| router DRC | 0 | 0 | 0 in route, balance and ECO | flow gate |
| deck DRC, LVS | as a stock block | pass | pass | whole runs |
| cells | tile ~31,500, top ~16,000 own | 31,165 at finish, 24,997 synthesized | 15,540 own at finish, 6,539 synthesized | `make checks`, whole runs |
| L utilization | 62% | 61.1% | | `make check-util-l` |
| SLVT share | <= 35% of cells | 0.1% | 2.9% | `make check-slvt` |
| hold buffers | < 7% of cell area | 1.83% | 4.76% | `make check-hold-buffers` |
| port register skew, fab_clk | sign-off window | 9.5 ps at SS (limit 41.65) | 21.3 ps at SS (limit 41.65) | whole runs, clocks |
| one VC stream | >= 99% | 100% (VC_DEPTH 8; 100% at 5, 40% at 2) | request 99.8%, response 100% | benches |
| header latency | <= 7 cycles | 4 | | tile bench `latency` |
| coverage | 90% lines and branches | 100%, 100% | 100%, 98.7% | whole runs |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 26 of 30, 17 of 20 | whole runs |
| scan shift, every chain | all chains pass | 24 chains, 11,563 flops | 200 chains, 95,381 flops | `make scan-sim-tile`, `make scan-sim-top` |
| timing views against the netlist | 3 ps or 1% | pass at SS, TT, FF (worst +3.5 ps at SS, in the 1% term) | hand-off views within 3.97 ps, open (`handoff_views`) | `make check-tile-views`, `make handoff` |
| power at the workload (SS) | | 9.25 mW | 83.04 mW with the tiles | whole runs |

The flow's own last reports time one mode and one corner a session, on the parasitics of the extractor that sign-off runs, with the port budgets that sign-off times. On the top they read setup 13.2 ps and hold 2.4 ps, against sign-off's +13.2 ps and +2.3 ps.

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
| `make ir`, `make check-macros`, `make policy-gate` | static IR at shift activity (also with the metal at 100 C), the macro outline check, and the AHB-Lite policy test on the final netlists |
| `make power-report` | each level's power at the workload and at shift activity by clock network, registers, unit and threshold voltage, from sign-off's power run; `make power-report-bad` shows it failing, and both run in `make own-checks` |
| `make checks`, `make xprop`, `make scan-sim-tile`, `make scan-sim-top`, `make equiv-tile`, `make equiv-top` | SLVT share, hold-buffer area and L utilization; the four-state reset run; the shift simulation through every chain of the tile, and of the assembled top on its four staggered phases; equivalence |
| `make check-tile-views`, `make check-handoff-views` | the tile's timing views against its routed netlist at SS, TT and FF, and the read-back of the top's hand-off views, by the rule of *Porthcawl-NOC specification*, Timing views |
| `make own-checks` | every own check above on the current layouts, one after the other (the hand-off read-back runs in `make handoff`) |
| `make handoff` | the hand-off views of both levels in build/handoff/ with their manifest and sums (see *Porthcawl-NOC integration*) |
| `make model`, `make model-bad` | the Murphi models (outside CI, about 12 minutes), and the models failing on broken copies |

Each own check has a `-bad` target that shows it failing on a bad input. The runs that decided something are recorded in runs/, with their figures in runs/runs.csv.
