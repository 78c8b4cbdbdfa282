===========================================
Spares 01: spare cells in the base layouts
===========================================

Release 1.3 had no spare cell at either level. The base of release 1.4 places
them in a stage of their own after the first global placement (flow/tile/spares.tcl,
flow/top/spares.tcl), as *Porthcawl-NOC specification*, Spare cells derives:
314 cells in 23 clusters at the tile (26 flops) and 237 in 16 clusters at the
top (21 flops).

Tile
====

Layout tile_22 was the first with spares, and tile_23 the same flow after the
kits' definitions moved into the stage scripts. It closed at once, with the
views written by the fixed view script (runs/tile_06_view_slews.rst).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - Figure (flow's finish report, 750 ps)
     - tile_21 (1.3)
     - tile_23
     - change
   * - setup, hold
     - +16.8, +7.7 ps
     - +14.2, +5.0 ps
     - -2.6, -2.7 ps
   * - cells, cell area
     - 31,779, 6,350.9 um2
     - 31,675, 6,352.7 um2
     - -104, +1.8 um2
   * - placed cells, utilization at placement
     - 28,594, 58.1%
     - 28,910, 58.5%
     - +316
   * - allocation loop at placement
     - -49.3 ps
     - -58.5 ps
     -

The spares themselves hold 35.8 um2 (0.56% of the tile's cell area), and the
rest of the layout came out with 418 fewer cells. The L's utilization at finish
is 61.5%, as in release 1.3.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Run
     - Spares
     - Setup, hold (750 ps)
     - Worst path
   * - top_36 (1.3)
     - none
     - +18.8, +2.8 ps
     -
   * - top_37
     - full kits at the AHB-Lite decode, timer and log; log flops on groups
       1 and 2
     - -24.2, +2.1 ps
     - read_select[5], an AHB-Lite input
   * - top_38
     - wide kits at the decode and read select; flops only on groups with
       ungated registers in their region
     - -22.9, +2.0 ps
     - read_select[3]
   * - scratch run, no spares
     - none, on top_38's global placement
     - -7.0, +2.1 ps (ECO stage)
     - read_select[3]
   * - scratch run, read kit at the pins
     - top_38's with the read kit's flop at the ``ahb_hrdata`` pins
     - +18.1, -22.6 ps
     - read_select[0], hold
   * - scratch run from top_38's balance
     - top_38's, with hold buffers taken out in the ECO
     - +0.3, +2.3 ps
     - read_select[3]
   * - top_39
     - top_38's and a flop-free small kit at the ``ahb_hrdata`` pins, with
       hold buffers taken out in the ECO
     - +10.9, +2.4 ps
     - scan_out[15]

top_37's log cluster put spare flops on groups 1 and 2 in the control region,
where those groups had only gated registers, and the tree grew two taps (34
against 32). The spare stage now gives a cluster flops only on groups with
ungated registers near it.

With spares, the AHB-Lite inputs' decode into read_select missed setup by about
23 ps. The re-synthesized top (its tile views changed) had a slightly slower
decode, and three hold buffers that the route stage had put on it on global
routes stayed through the ECO, since its repair keeps every buffer. Their path's
hold kept 44 ps at SS and 34 ps at FF (top_38). Without spares the same path
read -7.0 ps, so the spares took part of it and the synthesis the rest. With the
read kit's flop at the pins, the control tap moved and the window turned into a
hold miss of 22.6 ps on the same registers.

Each ECO round of the top now takes out the hold buffers on paths under the
setup margin wherever the hold slack through them, less their own delay, keeps
the margin and 2 ps more (flow/top/eco.tcl). In top_39's rounds that took out
290, 67 and 17 buffers, and the ECO reached -7.9, +8.3 and +8.3 ps, with hold at
2.4 ps. The recover stage left the top at +10.9 ps and +2.4 ps.

.. code-block:: text

   ECO: 290 of 474 hold buffers on paths under the setup margin taken out
   ECO: round 1, extracted setup -7.9 ps, hold 2.4 ps
   ECO: 67 of 111 hold buffers on paths under the setup margin taken out
   ECO: round 2, extracted setup 8.3 ps, hold 2.4 ps
   ECO: round 3, extracted setup 8.3 ps, hold 2.4 ps

top_39 has 15,316 cells of its own with 2,320.0 um2, against 14,387 and
2,223.7 um2 in top_36. The spares hold 27.3 um2 of it. The route stage left an
overflow of 317 after its incremental repair and detailed routing closed with
no violation. ``make check-spares`` passes at both levels: every spare keeps the
master and place that the spare stage gave it, gates are tied low with open
outputs, and flops sit on a tree leaf and in a chain. Sign-off figures of both
levels are in the README, from the clean run.

Spare cells by kind
===================

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell (LVT)
     - Tile
     - Top
     - Used by the ECO
     - Top, left
   * - AND2x2
     - 28
     - 24
     - 2
     - 22
   * - AND4x1
     - 28
     - 20
     - 4
     - 16
   * - AO21x1
     - 5
     - 4
     - 0
     - 4
   * - AO22x1
     - 23
     - 16
     - 0
     - 16
   * - AOI21x1
     - 5
     - 4
     - 1
     - 3
   * - BUFx4
     - 23
     - 16
     - 2
     - 14
   * - INVx2
     - 28
     - 20
     - 4
     - 16
   * - NAND2x1
     - 23
     - 18
     - 0
     - 18
   * - NOR2x1
     - 28
     - 24
     - 3
     - 21
   * - OR2x2
     - 28
     - 22
     - 3
     - 19
   * - SDFHx1
     - 26
     - 21
     - 2
     - 19
   * - TIEHIx1
     - 23
     - 16
     - 0
     - 16
   * - TIELOx1
     - 23
     - 16
     - 0
     - 16
   * - XNOR2x1
     - 23
     - 16
     - 0
     - 16
   * - all
     - 314
     - 237
     - 21
     - 216

The counts are those of the spare stage's reports/spares.tsv of runs tile_23 and
top_39, and the ECO's of runs/eco_01_policy_lock.rst.
