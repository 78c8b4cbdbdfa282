=============================================
Top 05: the top laid out anew from the lock
=============================================

Release 1.4 shipped the policy lock as a metal-only ECO on spare cells of layout
top_39, and its RTL stayed without the lock. Release 1.5 rolls the lock into
``noc_control`` (CTRL[1] set by a CTRL write with bit 1, cleared by the fabric
reset alone, and a gate on the registered write strobe ahead of the guarded
words' decode), and lays the top out again from that RTL on release 1.4's
floorplan and tile layout (tile_23, unchanged).

Tile
====

The tile's RTL changed only in the define that sets its depth, whose default
is 8. Its synthesis gave a netlist byte for byte equal to tile_23's, and the
workload dump that placement reads is equal as well, so no layout stage reran.
With the hold ECO stage added after recovery (runs/derivative_01_vc_depth6.rst),
the full-size tile keeps at least 4 ps of hold in every mode and corner, the
stage pads nothing, and the finished DEF is still tile_23's (sha256 96ca5203...).

Spare flops and scan groups
===========================

Release 1.4 gave a cluster's flop to each group holding a tenth of the ungated
registers near it, which put 10 of the 21 flops on group 0 and left the groups
733, 718, 718 and 729 flops, 2.07% of their mean apart against the
specification's 2%. Now each flop goes to the one of those groups with the
fewest scan flops so far, spares and the lock included. The control block's
and the relays' clusters have one group each, and the channel grid's 12 flops
even out the rest (4 each to groups 1, 2 and 3). No control-region flop goes to
a gated group 1 or 2 branch, so the tree gains no tap.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Groups 0 to 3
     - Spread
   * - top_39 (1.4)
     - 733, 718, 718, 729
     - 2.07%
   * - new RTL, before the spares
     - 724, 716, 716, 722
     -
   * - top_40
     - 732, 720, 720, 727
     - 1.66%

With a group 0 of 732 fixed by the single-group clusters, 720, 720 and 727 is
the best that the channel clusters reach. ``make check-floorplan`` passes with
no listed row, and ``floorplan_top_scan_groups`` left the pending list.

Timing
======

The flow's finish reports of top_40 at 750 ps, and the 833 ps figures from the
same report script at that period:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Mode, corner
     - Setup, 750 ps
     - Setup, 833 ps
     - Hold
   * - func, SS
     - +12.2 ps (``scan_out[41]``)
     - +20.0 ps
     - +18.4 ps
   * - func, FF
     - +128.3 ps
     - +128.3 ps
     - +5.6 ps
   * - shift, FF
     - +128.3 ps
     - +128.3 ps
     - +2.1 ps (a link register)

The AHB-Lite read select, the thinnest path at the grade in release 1.4, keeps
+20.2 ps at 750 ps on its worst bit (``ahb_hrdata[20]``), +21.7 ps on
``ahb_hrdata[1]``, and +45.8 ps from ``lock`` to ``ahb_hrdata[1]``, so CTRL[1]
joins the read select like any other bit. Sign-off's timing checks on top_40
(``noc_top_1333 --only timing``) read +11.5 ps of setup and +2.0 ps of hold at
the grade, where the ECO had kept +0.6 ps on ``ahb_hrdata[1]``, so
``eco_grade_margin`` left the pending list.

The top's own cells came to 15,000 (2,266.1 um2) against top_39's 15,316
(2,320.0 um2), with SLVT at 3.2% and hold buffers at 3.52% of cell area. The
top was first laid out in a separate build and then rebuilt in the main build
after the ECO procedures moved into the shared settings: both gave the same
finished DEF and netlist byte for byte.

Not checked here
================

The whole sign-off of top_40 is in the clean run of release 1.5
(runs/signoff/). Scan loading of LOCK and a ``scan_en`` pulse in functional mode
are not tested by any bench.
