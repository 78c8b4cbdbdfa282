# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log, and the test controller. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/), its verification in *Porthcawl-NOC test plan* and the reviews of its plan in *Porthcawl-NOC design review*.

| tile, routed (finish) | top, routed, estimated routing congestion |
|---|---|
| ![Routed tile: the L with its notch for the PHY](doc/img/tile_finish.png) | ![Routed top: eight tiles, PHYs in the notches, control strip on the north edge](doc/img/top_finish_congestion.png) |

The pictures are drawn by flow/picture.tcl from the routed databases of layout runs tile_10 and top_22 (the flow of commit fe78634) and scaled down with ImageMagick.

## Status

**The tile is signed off. The top passes every check of the sign-off command but one, which is open on a fault of the command.** On the layouts of runs tile_10 and top_22 (runs/runs.csv):

- `signoff run signoff/noc_tile.toml` gave **SIGNOFF PASS** (27 checks). Its lines are in runs/signoff/noc_tile.txt.
- `signoff run signoff/noc_top.toml` gave **SIGNOFF OPEN** (27 checks passed). The one open check is macros: it compares bounding boxes, so it reports each PHY in its tile's notch as an overlap of the two. That item stays in signoff/pending with a reason that starts `tool:`, and `make check-macros`, which compares the LEF outlines, stands in for it and passes. Its lines are in runs/signoff/noc_top.txt.
- Both runs wrote their figures to runs/signoff.csv.

One `make signoff` from a clean checkout of commit fe78634, with build/ empty, ran for 56 minutes at 8 threads while other runs shared the machine. It rebuilt both levels to the same layouts and gave SIGNOFF PASS at `noc_tile` (28 checks, the record of runs/signoff.csv among them) and SIGNOFF OPEN at `noc_top` (28 checks passed, macros open as above), and every own check passed; its figures equal those below. `signoff run --release` on the layouts of runs tile_10 and top_22 gave SIGNOFF PASS at `noc_tile` and **SIGNOFF FAIL** at `noc_top`, where the release bars turn the open macros item into a failure. The verdicts are in runs/signoff/release.txt.

### Release 1.1

**Release 1.1 is commit fe78634**, the commit that the clean run built; the commits after it change documents and the tools list only. The tile is signed off in it. The top is **not signed off**: its layout passes every check of `signoff` but the macros check, whose fault is described above, and signoff/pending keeps that item. signoff/pending also lists `handoff_views`, the read-back of the top's hand-off views, which is the project's own check.

Release 1.0 was commit 2a5bd34. It stays buildable from that commit. What changed since, and what each change gained (records in runs/top_04_views_and_balance.rst and runs/ir_03.rst):

- **Static IR at SS.** Sign-off's power and ir checks and `make ir` now run at SS, 0.63 V, where the specification states the limit, and each drop is a share of 0.63 V. The shares hold at SS with the same margin as at TT.
- **Timing views checked against the netlist.** `make check-tile-views` compares every port group of each tile view with the routed netlist at SS, TT and FF, within 3 ps or 1% (argued in *Porthcawl-NOC specification*, Timing views), and passes. The views state the tiles' insertion within 1.3 ps of flat timing when read at the clock pin's slew; the 25 ps that release 1.0 recorded came from the flow's balance, not from the views. The reset and tile ID pins' arcs, which took credit for up to 306 ps of clock insertion that their bound excludes, now come from an ideal-clock view.
- **The top balanced on them.** In flat timing the top's own registers now take `fab_clk` 1.2 ps after the die's mean at SS and 0.6 ps before it at FF, where they were 23 ps and 20 ps early. The balance compares arrivals midway between early and late at both corners, reads the views at each pin's slew, measures on the sign-off extraction, and uses SLVT delay cells, which scale between the corners as the tiles' trees do.
- **The flow times port budgets as sign-off does.** Output setup budgets count from the reference register's late arrival, and every budget takes the register that sign-off takes at its corner. The flow's last report now reads the top's worst hold as sign-off does and its worst setup 4.7 ps better (19.3 ps against 14.6 ps), where output ports read 90 ps worse; on that port the flow's session counts from a reference register whose late arrival is 5.5 ps later than sign-off's, which was not traced further. Output hold budgets remain pessimistic in the flow (by up to 77 ps at SS, see the record).
- **The top's hand-off views are read back** into a wrapper by `make handoff`, and each verdict is in the manifest (*Porthcawl-NOC integration*, Reading the views back). They agree with the netlist within 4.0 ps; the bump inputs and reset pins stay outside the 3 ps floor, and signoff/pending lists that as `handoff_views`.

| figure | release 1.0 (tile_09, top_10) | release 1.1 (tile_10, top_22) | run |
|---|---|---|---|
| tile setup, hold at sign-off | +20.0 ps, +4.3 ps | +18.9 ps, +3.2 ps | whole runs |
| top setup, hold at sign-off | +16.0 ps, +3.5 ps | +14.6 ps, +1.9 ps | whole runs |
| flat timing of the top, setup, hold | +37.3 ps, +3.7 ps | +22.4 ps, +2.1 ps | `make flat-timing` |
| top's own registers against the die's mean `fab_clk` (flat) | -23.1 ps SS, -20.3 ps FF | +1.2 ps SS, -0.6 ps FF | `make clock-report` |
| top `fab_clk` port-register skew at SS (window 41.65 ps) | 39.9 ps | 22.0 ps at SS (limit 41.65) | whole runs, clocks |
| flow's last report against sign-off, top, worst setup | 0.6 ps against 16.0 ps | 19.3 ps against 14.6 ps | flow report, whole run |
| SLVT share, tile and top | 1.0%, 26.9% | 0.8%, 23.0% | `make check-slvt` |
| hold buffers, tile and top | 2.59%, 5.82% | 2.67%, 6.21% | `make check-hold-buffers` |
| cell area, tile and top's own | 6,380.6, 2,323.4 um2 | 6,395.4, 2,346.9 um2 | whole runs |
| leakage at SS, tile and top's own | 0.180 mW, 0.712 mW | 0.173 mW, 0.594 mW | power check at SS |
| power at the workload, SS, tile and top with the tiles | 9.87 mW, 88.1 mW | 9.87 mW, 88.7 mW | power check at SS |

The release 1.0 figures at SS come from sign-off's power check run at SS on the layouts of release 1.0 (runs/ir_03.rst); its whole runs had measured power at TT (12.2 mW and 108.1 mW).

| target | specification | tile | top | run |
|---|---|---|---|---|
| setup at SS, 0.833 ns | slack >= 0 | +18.9 ps | +14.6 ps | whole runs |
| hold, every corner and mode | slack >= 0 | +3.2 ps | +1.9 ps | whole runs |
| flat timing of the top with the tiles' netlists | slack >= 0 | | setup +22.4 ps, hold +2.1 ps | `make flat-timing` |
| static IR drop at the workload, SS | 0.6% tile, 1.8% top | VDD 0.24%, VSS 0.27% | VDD 1.12%, VSS 1.12% (at the south-row tiles' pins) | whole runs |
| static IR drop at shift activity, SS | same shares | VDD 0.13%, VSS 0.13% | VDD 0.93%, VSS 0.95% | `make ir` |
| both levels at 1.25 times the workload | 3% per rail | | VDD 1.70%, VSS 1.73% | sums of the rows above |
| router DRC | 0 | 0 | 0 in route, balance and ECO | flow gate |
| deck DRC, LVS | as a stock block | pass | pass | whole runs |
| cells | tile ~31,500, top ~16,000 own | 31,502 at finish, 24,997 synthesized | 15,951 own at finish, 6,402 synthesized | `make checks`, whole runs |
| L utilization | 62% | 61.9% | | `make check-util-l` |
| SLVT share | <= 35% of cells | 0.8% | 23.0% | `make check-slvt` |
| hold buffers | < 7% of cell area | 2.67% | 6.21% | `make check-hold-buffers` |
| port register skew, fab_clk | sign-off window | 7.0 ps at SS (limit 41.65) | 22.0 ps at SS (limit 41.65) | whole runs, clocks |
| one VC stream | >= 99% | 100% (VC_DEPTH 8; 100% at 5, 40% at 2) | request 99.8%, response 100% | benches |
| header latency | <= 7 cycles | 4 | | tile bench `latency` |
| coverage | 90% lines and branches | 100%, 100% | 100%, 98.7% | whole runs |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 26 of 30, 17 of 20 | whole runs |
| scan shift, every chain | all chains pass | 24 chains, 11,563 flops | 200 chains, 95,381 flops | `make scan-sim-tile`, `make scan-sim-top` |
| timing views against the netlist | 3 ps or 1% | pass at SS, TT, FF (worst -3.3 ps at SS) | hand-off views within 4.0 ps, open (`handoff_views`) | `make check-tile-views`, `make handoff` |
| power at the workload (SS) | | 9.87 mW | 88.7 mW with the tiles | whole runs |

The flow's own last reports time one mode and one corner a session, on the parasitics of the extractor that sign-off runs, with the port budgets that sign-off times (runs/top_04_views_and_balance.rst). On the top they read setup 19.3 ps and hold 1.9 ps, against sign-off's 14.6 ps and 1.85 ps. Output hold budgets keep the router's own reading of the reference register, which is up to 77 ps harder at SS than sign-off's, because the top's hold buffers rose to 9.6% of its cell area when they were counted as sign-off counts them.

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
| `make check-tile-views`, `make check-handoff-views` | the tile's timing views against its routed netlist at SS, TT and FF, and the read-back of the top's hand-off views, by the rule of *Porthcawl-NOC specification*, Timing views |
| `make own-checks` | every own check above on the current layouts, one after the other (the hand-off read-back runs in `make handoff`) |
| `make handoff` | the hand-off views of both levels in build/handoff/ with their manifest and sums (see *Porthcawl-NOC integration*) |
| `make model`, `make model-bad` | the Murphi models (outside CI, about 12 minutes), and the models failing on broken copies |

Each own check has a `-bad` target that shows it failing on a bad input. The runs that decided something are recorded in runs/, with their figures in runs/runs.csv.
