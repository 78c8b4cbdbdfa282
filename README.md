# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz, with a 1,333 MHz speed grade from the same layouts. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log and the policy lock, and the test controller. Both levels carry spare cells for metal-only fixes. A cost-down derivative whose mesh VC buffers hold 6 entries in place of 8 is built from the same RTL and flow at both levels. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/), its verification in *Porthcawl-NOC test plan* and the reviews of its plans in *Porthcawl-NOC design review*.

| tile, routed (finish) | top, routed, estimated routing congestion |
|---|---|
| ![Routed tile: the L with its notch for the PHY](doc/img/tile_finish.png) | ![Routed top: eight tiles, PHYs in the notches, control strip on the north edge](doc/img/top_finish_congestion.png) |

The pictures are drawn by flow/picture.tcl from the routed layouts of runs tile_26 and top_47 (the flow of commit f17f685, in the clean run) and scaled down with ImageMagick. The derivative's are doc/img/tile_d6_finish.png and doc/img/top_d6_finish_congestion.png (runs tile_d6_04 and top_d6_07), and each tile's placement by unit is in doc/img/tile_units.png and doc/img/tile_d6_units.png.

## Status

**Release 1.8 is commit 5b65dea.** Its RTL, flow and sign-off configurations are those of commit f17f685, which the clean run below built; later commits add records, documents, pictures and the pending list's rows, and, after the release, document fixes, a stronger cut packet test, the reference model's local input stage and the top's M6 strap clearance, which leaves both products' layouts byte for byte as they were (Since release 1.8, below). No RTL changed after the release, and no clean `make signoff` was run of those commits: the release's sign-off stands for them because CI rebuilt the four layouts byte for byte. It mends the last of the three faults of the tile's local port that release 1.7 left open: a whole packet whose last data word is all ones is kept, and a cut packet is told by where its tail comes (below). **The tile of each product is signed off. Each top passes every check of the sign-off command but macros, which is open on a fault of the command at all three tops.**

- One `make signoff` from a clean checkout of commit f17f685, with build/ empty and at 8 threads, rebuilt both levels of both products (runs tile_26, top_47, tile_d6_04 and top_d6_07) and ran `signoff run --record` on the six configurations: **SIGNOFF PASS** at `noc_tile`, `noc_tile_1333` and `noc_tile_d6` (27 checks each), and **SIGNOFF OPEN** at `noc_top`, `noc_top_1333` and `noc_top_d6` (27 passed each, open: macros, the `tool:` rows, tried again with signoff 1.6d alone on top_44 and in this run, with the same 8 overlaps). Each product's own checks then ran (`make own-checks`, `make PRODUCT=d6 own-checks`), and every one passed: the floorplan and scan-group check, the tile's views, flat timing and the clock report, the power reports, IR at shift activity, the policy gate and the lock's bench on the netlists with their bad runs, the spares, the full-log bench on the RTL, its bad run and its netlist run, the seed sweep, the directed tests (the cut packet test among them) on the RTL at both depths with their bad runs on the RTL of commit 742d5d2 and on each product's netlists, the four-state run, the shift of every chain at both levels, equivalence and the grade's runs; `make compare-products` passed. The run ended with every step passed (exit status 0) after 3 hours 57 minutes. The lines of each run are in runs/signoff/, and all six runs wrote their figures to runs/signoff.csv.
- CI (`.ci/run`) passed from a fresh clone of commit 60370f8 (release 1.8 with the changes below; later commits change documents only) with an empty HOME in 1,463 s (24.4 minutes), inside its 30-minute aim. It ran the directed tests, the cut packet test's reset sweep and its four fabric phases among them, on the RTL at both depths and on both products' final netlists, the reference model's unit tests with their five broken copies and the vector check, proved every final netlist equal to its RTL, and passed the flow gate of both products with no listed miss. The finished DEFs of its four layouts are byte for byte those of the clean run of commit f17f685, as they were in CI's run of commit 3f3a149 (1,410 s, alone), so the flow with the M6 strap clearance rebuilds release 1.8's layouts from an empty build.
- `make release-runs` and the hand-offs (`make handoff`, `make handoff PRODUCT=d6`) ran afterwards on the clean run's build, from a checkout of commit d3ca3c9: the tiles pass with the release bars and the tops fail on macros alone, as the target expects, and both hand-offs were assembled with their top views passing against the netlists (runs/signoff/release.txt).

signoff/pending lists, besides the `tool:` rows, `power_goal` (release 1.2's goal of 10% under release 1.1's power) alone.

### Since release 1.8

- **Documents.** The specification's Security monitor section says that a head that waits in the local input stage takes as many more cycles as it waits there, the head of a packet of one data flit waiting for its tail; the stage table gives the cycles of a head that does not wait, and the header latency of 4 cycles is that of a READ request of one flit, which never waits (the `latency` run's probes). Its Local input stage section says, as the RTL does it, that a boundary reset's first cycle still writes one staged flit that does not wait (VC 0's first) and drops a flit that waits, so that a packet cut by its chiplet's reset reaches the buffer at least two data flits short, or not at all; its sizes and planned cell counts follow release 1.8's layouts.
- **The top's M6 straps clear of the tile edges.** The 72 router violations of top_45 (120.96 um tiles) came from the top's VDD M6 strap 0.105 um above the south row's north edges, where the channel's M5 straps began, so a tile pin that faced an M5 strap had no free M6 track outside the tile. The top's power grid stage now keeps every M6 strap 0.22 um from each tile's north and south edges and moves the tile's M6 offset by the M6 pitch where it would not (commit fc505ba, *Porthcawl-NOC specification*, Power). For both products the offset stays the tile's and the stage writes its database byte for byte as the clean run did, so layouts top_47 and top_d6_07 and their sign-off stand; the 120.96 um tiles laid out again (top_48) took another offset and routed with no violation (runs/top_10_m6_strap_clearance.rst).
- **The cut packet test** resets the sender at five times after each cut packet's last flit, from the ingress path to the receiver's pins, and follows every cut with a whole packet on the same path that must be the next on its VC; it passes on the RTL at both depths and on both products' netlists and fails on commit 742d5d2. `make bench-cut-marker-phases` runs it again with the fabric clock's first edge at four phases, which the harness takes from `+fab_phase_ns` (its default unchanged): all 8 runs on the RTL pass and all 8 on commit 742d5d2 fail (runs/directed_02_cut_marker.rst). The locked top bench, run alone on the new harness (`signoff run --only bench`), printed release 1.8's figures.
- **The reference model's local input stage.** model/noc_monitor.py has the stage as a class of its own between the monitor and the local input buffer, with the hold, swap and release rules, the boundary reset's first-cycle write and drops, and closing tails for the packets that the buffer holds open; its monitor now keeps the error queue across a boundary reset, as the RTL does. Fourteen tests of the stage follow the specification's rules, `make model-unit-bad` shows them failing on four broken copies of the stage, and the generated vectors are unchanged (`make model-cases-check`). The stage is not compared with the RTL cycle by cycle.
- **Release runs and hand-offs of release 1.8.** `make release-runs` on the clean run's build: the three tiles pass with the release bars and the three tops fail on macros alone, 6 of 6 runs as expected; `make handoff` assembled both products' hand-offs, whose top views pass against the netlists at SS, TT and FF in both modes (runs/signoff/release.txt). The macros check, run alone again on top_47 and top_d6_07, reports the same 8 overlaps.

### Release 1.8

- **Cut packets told by position.** A packet that a chiplet reset cut after all its bodies had passed the monitor was closed at full length, so only its all-ones tail told it from a whole packet, and a whole WRITE or READ_DATA whose last data word was all ones was discarded as cut. The monitor now writes the local input through a one-flit stage for each VC and holds the flit before a packet's last data flit there until the last one arrives; a boundary reset keeps a staged tail and drops any other staged flit, and the slot ledger counts staged flits (commit cec7e37, *Porthcawl-NOC specification*, Local input stage). A packet that its chiplet's reset cuts therefore always arrives short or not at all, and toward a chiplet a cut packet is closed only while the link is down. Receivers discard a packet whose tail comes while the link is down or before the length + 1 data flits that its head announces, and keep every other packet whatever its data (*Porthcawl-NOC interface*, Flit format). `cut_marker` (tb/noc_top_link_tb.sv) judges every chiplet's packets by that rule with a receiver of its own at the pins: whole packets ending in all ones must be kept and answered, WRITEs and READ_DATA cut by their sender's reset before their last data flit must never be kept whole, and a WRITE cut at its receiver by a fabric reset must end while the link is down. On the RTL of commit 742d5d2 it fails 8 checks at both depths in both simulators (each cut packet arrives at full length with the link up); on the mended RTL it passes (runs/directed_02_cut_marker.rst). The locked benches' chiplet models still take an all-ones tail as the cut marker; they never send one in a whole packet, and they pass.
- **The top's scan groups.** The lost-count collection's nine flags now run on the clocks of groups 1 and 2 (commit 971fa3e), and the groups hold 732, 728, 721 and 727 flops at both products' tops (1.5% of their mean apart), so `floorplan_top_scan_groups` left the pending list.
- **The tile's box.** The new netlist's cell sum would have taken the tile to the next side, 120.96 um, for 6 um2 of its L; the top around those tiles left 72 router violations at the tiles' north edges. The floorplan now takes the side nearer 62%, which keeps the product's tile at 118.80 um (62.3% finished) and the derivative's at 114.48 um (commit d4e8b5f, runs/top_09_box_and_ahb_lead.rst).
- **The AHB-Lite lead at the grade.** On the new top the control taps lead the budget's reference register by 95 ps, not 75, and sign-off read -5.6 ps at 1,333 MHz on the read decode; synthesis is now given the measured 95 ps (commit f17f685, runs/top_09_box_and_ahb_lead.rst).
- **The derivative's flow gate** passes without listed misses: its tile routes with no overflow in any global route, and its top reads +18.3 ps at the flow's 750 ps, so both of its rows left the pending list.

### Release 1.7

- **The link-down queue under short chiplet resets.** The queue of four ERROR responses drains only into a free slot of local input VC 1, so with every requester's response buffer full its heads outlasted the link-down period, and a request credit given while the link was up brought one more head after each short reset, until a push found the queue full and an ERROR was lost while another left twice. While the queue holds a head, request credits given while up now keep the link-down budget (commit f68ce38); *Porthcawl-NOC specification*, Link-down sink, gives the bound. `sink_resets` (tb/noc_top_link_tb.sv, `make bench-directed`) builds the case at tile x2_y0 with eight minimum-length resets: on the RTL of commit 742d5d2 the queue passes four heads at both depths, and on the mended RTL it holds two at every link-up and answers each sunk READ once (runs/directed_01_sink_and_lost.rst).
- **Lost counts left at the tiles.** A denial that found its tile's record register full reached LOST only inside that tile's next record. An empty register now shows its running count in the record's lost field, and the control block collects it with an acknowledge that stores nothing in the log (commits 3108bdd and 1524206); the field and the register are described anew in *Porthcawl-NOC interface*. `stray_flits` and `full_log_unflushed` (tb/noc_top_log_tb.sv) need records logged plus LOST to equal the denials: the RTL of commit 742d5d2 gives 9 records and LOST 1 of 24, and 46 of 63, and the mended RTL meets both at both depths. The top bench's log check now holds LOST to the records not logged, exactly (runs/directed_01_sink_and_lost.rst).
- **Not mended in this release: a whole packet whose last data word is all ones.** The error tail that closes a packet cut by a reset was a data value, so such a packet was discarded as cut by its receiver; release 1.8 mends it.
- **The AHB-Lite read decode at the grade.** The first top laid out from the mended RTL (top_42) missed the 1,333 MHz grade by 0.9 ps from `ahb_haddr[12]` into the read select, which synthesis had mapped in seven gates. Synthesis now sees the control taps' 75 ps lead on the AHB-Lite budget's reference, and the ECO and recovery stages time the AHB-Lite inputs' hold 10 ps harder, since with both corners loaded they read one path 6.9 ps better than sign-off (runs/top_08_ahb_port_paths.rst).
- **Hold cells of the tile's ECO.** `make check-hold-buffers` counts the ECO stage's delay cells (`eco_hold`) with the repair's buffers at every level and holds their count to the ECO's own log line; `make check-hold-buffers-bad` shows it failing on a layout whose hold cells carry only the ECO's names.
- **Documents.** *Porthcawl-NOC interface* gives the order of one chiplet's packets to one destination, the WRITE_ACK length, EPOCH_PERIOD's width and what unused register bits read; the specification says what the monitor does with a denied head that is not a tail and asks a chiplet to finish a packet once begun. The comment on group 3's fabric chains in the tile's scan stitching now counts four.

### Release 1.6

- **The top bench at a full log.** A directed bench of the project's own (tb/noc_top_log_tb.sv, `make bench-log`) fills the violation log after a fabric reset in mid-traffic, ends with one flushing denial at each tile after a pause, and requires the records logged plus LOST to equal every denial, counted by the reference model and at the chiplet pins. It passed exactly at depths 6 and 8 over seeds 1 to 16 and on both products' final netlists, so the design counts a full log correctly and the bench was wrong: its lossy log check compared LOST with the logged records' counts, which records dropped at a full log do not reach. The check now stays exact while the log has room and, when the log holds 16 records, bounds LOST from the logged counts (at least, since a log can fill with nothing dropped: depth 8 seed 10 logged exactly 16 denials) to those plus every denial not logged. `reset_ahb` then passes 16 of 16 seeds at both depths (release 1.5's bench failed 5 of 16 at depth 6, and depth 8 seed 14 fills the log too). The top bench, the lock's bench and the full-log bench share one harness, tb/noc_top_harness.svh; every run at depth 8 and seed 1 printed the same lines before and after the move, the product top's mutant score stayed 26 of 30 with the same survivors, and `make lock-mutants` still kills 14 of 14 (runs/log_01_full_log.rst). The equivalence proofs' record states why the log read's undefined bits may be tied to 0 (runs/rollin_proofs.rst).
- **The router markers at the derivative's PHY.** The 96 V6 markers were one-cut vias that the tile's macro grid, which spans its whole outline, put on the top's M6 straps in its notch, abutting the top grid's own array at each strap end. The grid now drops every via that lies inside another via of its net; it removed 24 from the derivative and none from the product, whose power grid is unchanged, and no strap moved (runs/top_07_grid_and_routes.rst).
- **Both tops routed from global routes without overflow.** The legalizer had moved the 1,136 buffers of the chiplet ports 100 to 240 um away, since a tile's outline takes the rows of its notch, and their wires ran back over the tiles on M7; each now stands in the rows just below its tile. The strip is at least 12.96 um tall, each clock tree's root net alone takes the wider spacing rule, and the array's origin is chosen so that no tile pin lies in a gcell with no way out (9.984 um for the product, 10.080 um for the derivative, whose five local port pins had no raw capacity). Every routed stage of both tops now reaches detailed routing with no overflow, the route stage no longer accepts congestion, and the flow gate fails a layout whose routes were over capacity (runs/top_07_grid_and_routes.rst, route_01 to route_08 in runs/runs.csv). The tiles' routes never accepted congestion and were not laid out again. The pins that moved are listed in *Porthcawl-NOC integration*.
- **The top's hand-off views.** The model writer keeps each input's entry wire at its zero-slew delay on the late side, though it sweeps the port slew for the tables; the view session now times every input's entry wire over the slews, and the hand-off adds the wire's growth to the setup and recovery tables (runs/top_06_view_entry_wires.rst). The views of both tops read back within the 3 ps floor at every corner and mode.
- **The lock on the final netlists.** `make bench-lock-netlist` runs the lock's bench on each product's final netlists from six start states (24 of 24 runs pass), `make policy-gate` runs its case in which LOCK blocks a widening rewrite beside the locked policy test, and both bad runs fail on a netlist whose lock register is tied clear (runs/lock_02_netlists.rst).
- **CI** runs the derivative top's bench, coverage and mutants, after the layouts and beside the light checks, never beside the product's step of that kind (each peaks at 11 to 18 GB).

### Release 1.5

- **The policy lock in the RTL.** CTRL[1] is now part of `noc_control` as a full-layer design: a CTRL write with bit 1 sets it, only the fabric reset clears it, and while it is set POLICY, POLICY_ALL and EPOCH_PERIOD writes are dropped with an OKAY response; CTRL[1] joins the AHB-Lite read select like any other bit (commit ba3119c, whose reason is release 1.4's ECO). `make rollin-proofs` rebuilds release 1.4 from its commit at 8 threads (its netlists and DEFs came out equal to the clean build of release 1.4 by sha256) and proves main's top RTL equal to release 1.4's patched RTL both ways, and release 1.4's ECO netlist equal to main's top RTL. Each proof starts from `fab_rst_n` asserted and takes one hint for the patch's guarded-word mark register, which main's RTL does not have and which matches its decode only once the reset has acted; without the reset start all proofs end undecided (runs/rollin_proofs.rst). The lock's tests are a bench of their own (tb/noc_top_lock_tb.sv) that every top sign-off's coverage and mutant checks run beside the locked bench (the command's bench check runs the design's own bench alone), and `make bench-lock-sim` runs in each product's own checks; one of its runs widens the policy gate's entry while LOCK holds and the denied request stays denied; 14 of 14 mutants of the lock are killed (`make lock-mutants`), the reference model has the lock, and the specification and *Porthcawl-NOC interface* describe it as the design's register (runs/lock_01_rtl_lock.rst).
- **One define for each product's depth.** The design descriptions set `NOC_VC_DEPTH` (8 for the product, 6 for the derivative), and synthesis, the workload dump, equivalence, the benches and flat timing all take it; `make PRODUCT=d6` builds the derivative in build/d6. The tile bench takes its depth from the same define (its one change, below). The product's tile rebuilt from the new RTL is layout tile_23 of release 1.4, byte for byte in its netlist and finished DEF.
- **The full-size top laid out anew** (top_40) on release 1.4's floorplan and tile. Each spare flop now goes to the least-filled of the groups whose ungated registers stand in its region, so the tree gains no tap: the scan groups hold 732, 720, 720 and 727 flops, 1.66% apart, and `floorplan_top_scan_groups` left the pending list. The read select, the thinnest path at the grade in release 1.4, keeps +20.2 ps at 750 ps in the flow (runs/top_05_rollin.rst).
- **The VC_DEPTH 6 derivative**, at both levels, from the same RTL and flow (*Porthcawl-NOC specification*, VC_DEPTH 6 derivative): a 114.48 um tile box and a 507.84 x 285.79 um die, 24 chains a tile, the same spare kits. Its tile needed a hold ECO: a new stage after recovery pads each endpoint under 4 ps with one delay cell and routes it, which took the derivative's shift-mode hold at FF from -0.7 ps to +2.0 ps at sign-off and leaves the product's tile as it was (runs/derivative_01_vc_depth6.rst).
- **Release runs** have a target of their own (`make release-runs`), run on the clean run's build after `make signoff`, since the release bars turn each top's open macros row into a failure.
- **Pictures by unit.** `make tile-units` draws each tile's placement coloured by unit with a table of cells and area, for both products (doc/img/tile_units.png, doc/img/tile_d6_units.png).
- **CI** lays out every level of both products through detailed routing with the flow gate, early sign-off and equivalence, and runs the derivative's lock, design and bench checks; its independent steps run side by side. Release 1.4's ECO steps left it.

Release 1.7 was commit f16bc33, built by the clean run of commit be441e4, and release 1.6 commit f80b44c: the tiles of each passed, and the tops were open on macros alone.

| figure | 1.7 product, 1.2 GHz (tile_24, top_44) | 1.8 product, 1.2 GHz (tile_26, top_47) | 1.8 product, 1,333 MHz | 1.8 derivative, 1.2 GHz (tile_d6_04, top_d6_07) | derivative against product | run |
|---|---|---|---|---|---|---|
| setup at sign-off, tile | +37.2 ps | +34.4 ps | +13.4 ps | +41.7 ps | | whole runs |
| hold at sign-off, tile | +6.6 ps | +5.5 ps | +5.5 ps | +5.1 ps | | whole runs |
| setup at sign-off, top | +54.4 ps | +49.7 ps | +8.7 ps | +58.1 ps | | whole runs |
| hold at sign-off, top | +1.95 ps | +2.03 ps | +2.03 ps | +2.14 ps | | whole runs |
| global route overflow ahead of detailed routing, tile and top | 0, 0 | 0, 0 | same layouts | 0, 0 | | flow gate |
| router markers, top | 0 | 0 | same layouts | 0 | | flow gate |
| SLVT share, tile and top | 0.5%, 3.2% | 0.5%, 3.6% | same layouts | 0.5%, 2.6% | | `make checks` |
| hold buffers, tile and top | 2.09%, 6.13% | 2.11%, 5.53% | same layouts | 1.71%, 3.67% | | `make checks` |
| cells, tile and top's own | 32,075, 14,716 | 31,878, 14,397 | same layouts | 29,644, 13,669 | -7.0%, -5.1% | whole runs |
| cell area, tile and top's own | 6,375.5, 2,074.7 um2 | 6,437.7, 2,061.3 um2 | same layouts | 5,845.5, 2,040.7 um2 | -9.2%, -1.0% | whole runs |
| die, top | 525.12 x 296.59 um, 155,746.4 um2 | 525.12 x 296.59 um, 155,746.4 um2 | same layouts | 508.03 x 288.05 um, 146,337.6 um2 | -6.0% | whole runs |
| die area, tile | 14,113.4 um2 | 14,113.4 um2 | same layouts | 13,105.7 um2 | -7.1% | whole runs |
| power at the workload, tile | 9.50 mW | 9.85 mW | 10.56 mW | 9.16 mW | -7.0% | whole runs |
| power at the workload, top with the tiles | 83.55 mW | 86.66 mW (4.4% over 83.04) | 92.99 mW | 80.69 mW | -6.9% | whole runs |
| leakage, tile and top's own | 0.155, 0.119 mW | 0.162, 0.130 mW | 0.163, 0.130 mW | 0.136, 0.103 mW | -16.2%, -20.6% | whole runs |
| static IR at the workload, tile (VDD, VSS; share 0.6%) | 0.31%, 0.33% | 0.28%, 0.32% | 0.31%, 0.35% | 0.27%, 0.30% | | whole runs |
| static IR at the workload, top (share 1.8%) | 1.06%, 1.07% | 1.10%, 1.11% | 1.17%, 1.19% | 1.01%, 1.09% | | whole runs |
| both levels at 1.25 times the workload (limit 3%) | 1.71%, 1.75% | 1.72%, 1.78% | 1.85%, 1.93% | 1.61%, 1.74% | | sums of the rows above |
| the same with the metal at 100 C (1.29 times) | 2.21%, 2.26% | 2.22%, 2.30% | 2.39%, 2.48% | 2.08%, 2.24% | | sums scaled |
| chiplet streams at the top, requests and responses | 99.8%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | | whole runs (`stream`) |
| top's workload, ingress and egress | 64.5%, 64.2% | 68.1%, 68.3% | 65.0%, 64.4% | 58.0%, 57.8% | | whole runs (`workload`) |
| header latency (READ requests of one flit) and hop, tile | 4 and 2 cycles | 4 and 2 cycles | 4 and 2 cycles | 4 and 2 cycles | | whole runs (`latency`) |
| one VC's stream, local stream, tile | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | | whole runs |
| coverage of the top, lines and branches | 100%, 98.8% | 100%, 98.8% | 100%, 98.8% | 100%, 98.8% | | whole runs |
| mutants of the top, all and control | 86.7%, 85% | 86.7%, 80% | 86.7%, 80% | 86.7%, 80% | | whole runs |
| top's saturated workload, accepted flits a port and chiplet cycle | the RTL's of release 1.5, not run again | not run again | | | | `make depth-cost` (release 1.5: 0.640 and 0.628 +/- 0.007) |

Every figure of release 1.8 is from the clean run's `signoff run --record` on the named layouts, or from the named own check on the same layouts; release 1.7's are from its clean run. The tile lost 197 cells and gained 1.0% of cell area with its local input stage, and draws 0.35 mW more at the workload: the monitor's clock tree and clock pins draw 0.33 mW more (`make power-report`, by unit), since the stage's 130 or so flops load on the ungated clock; the top with its tiles draws 86.66 mW, 4.4% over 83.04 mW and inside its 5% bound. The top's own logic lost 319 cells, and its hold buffers fell from 6.13% to 5.53% of its cell area. The chiplet streams hold 100% of the chiplet rate both ways and the header latency of a READ request of one flit stays 4 cycles; the top's workload run, whose traffic depends on every cycle of the design, moved from 64.5% to 68.1% at the ingress. The derivative saves 9.2% of the tile's cell area, 7.1% of its die and 6.0% of the top's die, and 7.0% of a tile's power and 6.9% of the top's with its tiles at the workload.

| target | specification | 1.8 product tile | 1.8 product top | derivative tile | derivative top | run |
|---|---|---|---|---|---|---|
| setup at SS, 0.833 ns | slack >= +10 ps | +34.4 ps | +49.7 ps | +41.7 ps | +58.1 ps | whole runs |
| setup at SS, 0.750 ns (grade, product only) | slack >= +5 ps | +13.4 ps | +8.7 ps | | | whole runs |
| hold, every corner and mode | slack >= +1.5 ps | +5.5 ps | +2.03 ps | +5.1 ps | +2.14 ps | whole runs |
| static IR drop at the workload, SS | 0.6% tile, 1.8% top | 0.28%, 0.32% | 1.10%, 1.11% | 0.27%, 0.30% | 1.01%, 1.09% | whole runs |
| both levels at 1.25 times, also with the metal at 100 C | 3% per rail | | at most 1.93%; 2.48% (grade) | | 1.74%; 2.24% | sums |
| power at 1.2 GHz | at most 5% over 83.04 mW; the derivative at most the product's | 9.85 mW | 86.66 mW with the tiles | 9.16 mW | 80.69 mW with the tiles | whole runs, `make compare-products` |
| box of the tile | derivative at most 116.64 um | 118.80 um | | 114.48 um (13,105.7 um2) | | `goals` check |
| L utilization | 62% (60 to 64%) | 62.3% | | 61.0% | | `make check-util-l` |
| SLVT share | <= 35% of cells | 0.5% | 3.6% | 0.5% | 2.6% | `make check-slvt` |
| hold buffers | < 7% of cell area | 2.11% | 5.53% | 1.71% | 3.67% | `make check-hold-buffers` |
| scan chains, groups | chains of at most 600 flops, groups within 2% | 24 chains | 8 chains, groups 1.5% apart | 24 chains | 8 chains, groups 1.5% apart | `make check-floorplan` |
| scan shift, every chain | all chains pass | pass | pass, 200 chains | pass | pass, 200 chains | `make scan-sim-tile`, `make scan-sim-top` |
| equivalence | netlists to their RTL at the product's depth | pass | pass | pass | pass | whole runs, CI's `make equiv-tile`, `make equiv-top` |
| policy gate | the denied request stays denied, and LOCK blocks a widening rewrite | | pass on the netlists, LOCK too | | pass on the netlists, LOCK too | `make policy-gate`, `make bench-lock-netlist` |
| `bench_vc_stream_pct` | derivative at least 99 | 100 | | 100 | | whole runs |
| coverage | 90% lines and branches | 100%, 100% | 100%, 98.8% | 100%, 100% | 100%, 98.8% | whole runs |
| mutants | 26 of 30, 14 of 20 | 96.7%, 90% | 86.7%, 80% | 96.7%, 85% | 86.7%, 80% | whole runs |
| router DRC | 0 | 0 | 0 in route, balance and ECO | 0 | 0 in route, balance and ECO | flow gate |
| deck DRC, LVS | as a stock block | pass | pass | pass | pass | whole runs |
| timing views against the netlist | 3 ps or 1% | pass at SS, TT and FF | pass at SS, TT and FF in both modes | pass at SS, TT and FF | pass at SS, TT and FF in both modes | `make check-tile-views`, `make handoff` |

Release 1.4 was commit bdc587b (the flow of commit f290676: spare cells in the base and the policy lock as a metal-only ECO), release 1.3 commit 3ba91f3, release 1.2 commit 3c22ad1, release 1.1 commit fe78634 and release 1.0 commit 2a5bd34; each stays buildable from its commit, and release 1.4's ECO needs `make flow` before `make eco` in an empty build. Their changes and figures are recorded in runs/eco_01_policy_lock.rst, runs/spares_01_base.rst, runs/grade_02_closure.rst, runs/power_02_recovery.rst and the runs before them.

## RTL freeze

The RTL is frozen at commit 975b788. The last RTL change before it, commit 22904f5 (the AHB-Lite slave registers its address phase and keeps the log's oldest record in a register), came from the top's timing reports. Any later RTL change needs its reason from a report, a review or a failing test, given in its commit message. Two have been made since, each for a timing report: commit a162c61 gives each south-row tile its own configuration relay (sign-off read -106 ps from the single relay to tile x0_y0), and commit 1f7075a retimes the reset at each relay (the flow read -21.6 ps on relay x3's word registers). Release 1.5 makes one more, commit ba3119c, whose reason is release 1.4's metal-only ECO: it rolls the policy lock into the control block, so that a new mask set made from rtl/ keeps it, and sets the tile's mesh VC depth from one define (default 8) for the derivative. Release 1.6 changes no RTL. Release 1.7 makes three changes, each for a failing test given in its commit message: commit f68ce38 budgets request credits against the link-down queue while the link is up, commit 3108bdd brings a tile's lost count to LOST from its empty record register, and commit 1524206 lets the control block's acknowledge check meet that collection. Release 1.8 makes two: commit cec7e37, for the failing cut packet test, holds back each packet's last-but-one flit in a stage of the monitor, and commit 971fa3e, for check-floorplan's report of the top's scan groups (2.9% apart), clocks the lost-count collection's flags from the log's groups.

## Use

You need the installed sign-off command `signoff`, which is the project's sign-off and the only judge of SIGNOFF PASS, the open tools on this machine (Verilator, OpenROAD, KLayout, Yosys, rumur for the models, Python 3) and the team's synthesis, layout, simulation and equivalence tools, which tools/README.rst names with their versions. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: the benches of both levels with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the benches at the grade's clock and at the derivative's depth (with its lock and design checks, and the derivative top's coverage and mutants after the layouts), the policy lock's bench and mutants, the directed link and log tests at both depths, both levels of both products laid out through detailed routing and held to signoff/pending by the flow gate (router markers and global route overflow at every routed stage), early sign-off of all four levels, equivalence of every final netlist to the RTL at its product's depth, the four-state run, the floorplan, macro and view checks, the lock's bench and the directed tests on the final netlists of each product, and every own check on its bad input; independent steps run side by side, and each step's memory peak goes to build/memory |
| `make signoff` | rebuilds both levels of both products from a clean build to GDS, runs `signoff` on `noc_tile`, `noc_tile_1333`, `noc_tile_d6`, `noc_top`, `noc_top_1333` and `noc_top_d6` (tiles first; runs side by side only where their measured memory peaks fit, runs/memory_peaks.tsv), each product's own checks and `make compare-products`; it fails if any step fails. `SIGNOFF_FLAGS=--record` records the figures |
| `make study` | setup by class of path on each level's clock-tree database on global routes, and with every failing cell SLVT |
| `make flow`, `make tile`, `make top` | the layout of both levels, or of one, to GDS; a stage is redone when the content of its inputs changes. Add `PRODUCT=d6` for the VC_DEPTH 6 derivative, which builds in build/d6 with its design descriptions' define |
| `make release-runs` | `signoff run --release` on every configuration of the clean run's build, one at a time, each verdict judged against what is open (a tile must pass, a top may fail on its macros row alone), in build/release/verdicts.txt |
| `make compare-products`, `make pictures`, `make bump-sources` | what the derivative saves and costs against the product, from their sign-off runs; the placed and routed pictures and the tile's placement by unit; the bump feed points of a product's top, written into its sign-off configuration |
| `make bench-tile`, `make bench-top`, `make bench-depth` | the benches, and the tile's single-VC stream at VC_DEPTH 5 and 2; with `VC_DEPTH=6` both benches build the RTL at that mesh VC depth (the define NOC_VC_DEPTH) in folders of their own |
| `make depth-cost`, `make depth-cost-bad` | the top's workload run at VC_DEPTH 8 and 6 with a probe of header latency at the chiplet ports, tabulated in runs/depth_cost.txt; and the table failing on a run that lacks a figure |
| `make bench-lock`, `make bench-lock-bad`, `make lock-mutants` | the policy lock's bench, in Verilator and the simulator; the same tests failing on RTL whose lock guards no write; and mutants of the lock, each of which a test must kill |
| `make bench-lock-netlist`, `make bench-lock-netlist-bad` | the policy lock's bench on the product's final netlists from six start states, and the same runs failing on a netlist whose lock register is tied clear |
| `make bench-log`, `make bench-log-netlist`, `make bench-log-bad` | the full-log bench, which fills the violation log after a fabric reset in mid-traffic and checks LOST exactly, over 16 seeds on the RTL and on the final netlists; and the same test failing on a control block that counts a dropped record without its own one |
| `make bench-directed`, `make bench-directed-bad`, `make bench-directed-netlist` | the directed top tests of the link-down queue under short chiplet resets, of lost counts left at the tiles and of cut packets, at VC_DEPTH 8 and 6 on the RTL in Verilator and the simulator; the same tests failing on the RTL of commit 742d5d2, taken from the repository; and the tests on the product's final netlists |
| `make bench-cut-marker` | the cut packet test alone at VC_DEPTH 8 and 6, in Verilator and the simulator: whole packets whose last data word is all ones must be kept, WRITEs and READ_DATA cut by their sender's reset at five times after their last flit must never be kept whole and must each be followed by a whole packet on the same path, and a WRITE cut at its receiver by a fabric reset must end while the link is down |
| `make bench-cut-marker-phases` | the cut packet test in the simulator at both depths with the fabric clock's first edge at four phases; every run on the RTL must pass and every run on the RTL of commit 742d5d2 must fail |
| `make bench-top-seeds` | one test of the top bench (`reset_ahb` by default) over 16 seeds, built as sign-off builds its bench |
| `make flat-timing`, `make clock-report` | flat timing of the top with the eight tiles' netlists and parasitics, both modes, SS and FF; skew and insertion at the port registers; `-1333` runs each at the grade |
| `make ir`, `make check-macros`, `make policy-gate` | static IR at shift activity (also with the metal at 100 C), the macro outline check, and the AHB-Lite policy test on the final netlists with the lock bench's case in which LOCK blocks a widening rewrite beside it (`make policy-gate-bad` fails on netlists whose range check or lock is defeated) |
| `make power-report`, `make power-report-1333` | each level's power at the workload and at shift activity by clock network, registers, unit and threshold voltage, from sign-off's power run; `make power-report-bad` shows it failing, and both run in `make own-checks` |
| `make checks`, `make xprop`, `make scan-sim-tile`, `make scan-sim-top`, `make equiv-tile`, `make equiv-top` | SLVT share, hold-buffer area and L utilization; the four-state reset run; the shift simulation through every chain of the tile, and of the assembled top on its four staggered phases; equivalence |
| `make check-tile-views`, `make check-handoff-views` | the tile's timing views against its routed netlist at SS, TT and FF, and the read-back of the top's hand-off views, by the rule of *Porthcawl-NOC specification*, Timing views |
| `make own-checks` | every own check above on the current layouts, one after the other (the hand-off read-back runs in `make handoff`) |
| `make handoff` | the hand-off views of both levels in build/handoff/ (build/d6/handoff/ with `PRODUCT=d6`) with their manifest and sums (see *Porthcawl-NOC integration*) |
| `make check-spares`, `make compare-masks` | each level's spare cells as the spare stage placed and tied them; a metal ECO's GDS (`MASKS_ECO`) against the base's, metal and via layers alone, for the next metal fix |
| `make rollin-proofs`, `make rollin-proofs-bad` | rebuilds release 1.4 from its commit at 8 threads (or takes the build named by `RELEASE_BUILD`), proves main's top RTL equal to release 1.4's patched RTL both ways and release 1.4's ECO netlist equal to main's top RTL, each from the fabric reset; `RELEASE_REFERENCE` names another build of the release to compare by sums; the `-bad` target shows both proofs failing with the lock gate removed, and the release check and the comparison failing on changed inputs (runs/rollin_proofs.rst) |
| `make model-unit`, `make model-unit-bad`, `make model-cases-check` | the reference model's unit tests, the same tests failing on five broken copies of the model (the lock, and four of the local input stage), and the committed vectors in tests/cases/ against what the model writes; CI runs all three |
| `make model`, `make model-bad` | the Murphi models (outside CI, about 12 minutes), and the models failing on broken copies |

Each own check has a `-bad` target that shows it failing on a bad input. The runs that decided something are recorded in runs/, with their figures in runs/runs.csv.
