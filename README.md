# Porthcawl-NOC

Porthcawl-NOC is the secure packet fabric of a chiplet processor's active interposer, in ASAP7 at 1.2 GHz. Eight chiplets sit on a 2 x 4 mesh, each behind one hardened router tile (`noc_tile`) with a five-port wormhole router, boundary FIFOs to its chiplet clock and an inline security monitor. The top (`noc_top`) holds the eight tiles, their die-to-die PHY black boxes, the link registers, an AHB-Lite control block with the violation log, and the test controller. The design is described in *Porthcawl-NOC specification* and *Porthcawl-NOC interface* (doc/).

![Placed tile, the L with its notch for the PHY](doc/img/tile_place.png)

**Status: not signed off.** No whole sign-off run is on record yet. The figures below come from the layout runs of commit 1a82c61 (estimates where marked) and are listed with their misses in signoff/pending and tb/pending.

| target | specification | measured | source |
|---|---|---|---|
| tile setup at SS, 833 ps | slack >= 0 | -149.8 ps | tile finish run, extracted |
| tile hold | slack >= 0 | -356.1 ps | tile finish run |
| top setup at SS | slack >= 0 | -406.4 ps | top route run, estimate |
| top hold at FF | slack >= 0 | -248.1 ps | top route run, estimate |
| router DRC | 0 | 0 (tile), 0 (top) | route runs |
| SLVT share | <= 35% | 6.9% (tile) | slvt_share.py on the tile finish |
| hold buffers | < 7% of area | 3.27% (tile) | hold_buffers.py |
| L utilization | 62% | 61.6% placed, 67.8% finished | util_l.py |
| one VC stream | >= 99% | 100% (tile bench, depth 6) | noc_tile_tb +test=vc_stream |
| header latency | <= 7 cycles | 4 | noc_tile_tb +test=latency |
| IR drop | 0.6% tile, 1.8% top | not run | |

## Use

You need the installed sign-off command `signoff`, the open tools on this machine (Verilator, OpenROAD, KLayout, Python 3) and the team's tools named in tools/README.rst. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: benches through `signoff run --only lock,design,bench`, the tile laid out through finish and the top through placement, early sign-off, equivalence, four-state run, floorplan checks, own checks on bad inputs |
| `make flow` | both levels from synthesis to GDS |
| `make bench-tile`, `make bench-top` | the benches |
| `make model` | the Murphi models (outside CI) |

RTL is not frozen yet.
