================================
Porthcawl-NOC integration notes
================================

``noc_top`` is handed to chip integration as one hardened block that contains the
eight router tiles, their PHY black boxes, the link registers, the control block
and the test controller. These notes say how it is assembled and what you need
to connect it. The ports are listed in *Porthcawl-NOC interface*, and the
sizes and budgets are derived in *Porthcawl-NOC specification*.

Assembly
========

The tile ``noc_tile`` is hardened once and placed eight times, unmirrored, in a
4 x 2 array with plain channels of 9.984 um between tiles. Its box is a square of
118.80 um (*Porthcawl-NOC specification*, section Floorplan), and its side is a multiple of 2.16 um so that
every placed tile lands on the top's sites, rows and tracks. Instance
``u_tile_x{X}_y{Y}`` sits in column X (west to east) and row Y (south to north)
and drives tile number N = 4Y + X. For a tile box side s, the array is
4s + 3 x 9.984 um wide and 2s + 9.984 um high, with a margin of one channel at
the die's edges. A lane above the north row and a control strip along the north
edge of the die hold the test and configuration wiring, the control block, the
test controller and the AHB, test and clock ports.

The link registers sit in the channels, E and W links in the three vertical
channels and N and S links in the middle horizontal channel. Credit wires cross
the channels unregistered. Wires from the control strip to the south row cross
the north row on M7, which the tiles leave free because they route only up to
M6. The mesh ports at the edges of the array are tied off inside the top.

PHY in the notch
================

Each tile is an L whose south-west quarter is left empty, with no rows, no tile
metal and no LEF obstruction. ``u_phy_x{X}_y{Y}`` (``d2d_phy``) is placed in that
notch, and its LEF outline must fit inside a square of half the tile side. Its
signal pins face the tile's notch edges (``lcl_rx_*`` on the inner north edge,
``lcl_tx_*`` on the inner east edge), and its bump-side pins carry the top's
``cpl{N}_*`` ports, which are placed over the PHY. The PHY holds one register each
way on its tile's chiplet clock. Every ``cpl{N}_*`` signal is one chiplet
cycle later at the bumps than at the tile.

Sign-off compares instance bounding boxes and reports each PHY as overlapping
its tile. That report is expected, and a check of the project's own compares the
LEF outlines of the L and the PHY.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Clock
     - Period
     - Distribution in the top
   * - ``fab_clk``
     - 0.833 ns
     - Enters at the middle of the north edge and reaches the eight tiles'
       ``fab_clk`` pins through a balanced H-tree. The top's own registers are
       balanced against the tiles' insertion delay.
   * - ``cpl{N}_clk``
     - 1.000 ns
     - Reaches tile N's ``cpl_clk`` pin and PHY N's ``clk`` pin. The PHY branch is
       delayed, at each corner, to the tile's chiplet-domain insertion delay taken
       from its Liberty view, so the PHY-to-tile paths hold at FF without hold
       buffers on every bit.
   * - ``shift_clk0`` to ``shift_clk3``
     - 5.000 ns
     - Buffered by the test controller to every tile and to the top's own scan
       groups. The tester drives the four phases, rising at 0, 1.25, 2.5 and
       3.75 ns.

The eight chiplet clocks are asynchronous to ``fab_clk`` and to each other. Each
must run no faster than ``fab_clk``, because the ingress FIFO relies on the fabric
side reading it faster than the chiplet writes it.

Resets
======

``fab_rst_n`` resets the whole fabric and the control block. ``cpl{N}_rst_n`` goes
straight to tile N's ``cpl_rst_n``. Both are asynchronous and active low, and
each must be held low, with both clocks running, for the time given in
*Porthcawl-NOC specification*, section Minimum reset length.
Any chiplet may be reset alone while the rest of the fabric runs. Its tile then
lowers ``cpl{N}_link_up``, discards traffic addressed to it, and answers requests
to it with ERROR responses.

A chiplet must follow the rules given in *Porthcawl-NOC specification*, section
Chiplet rules. When ``cpl{N}_link_up`` falls, which every fabric reset causes,
it drops the requests that it holds as responder and abandons its own
outstanding requests. While the link is low it clears its credit counters,
sends nothing, and accepts the error tail that closes a packet cut short by a
fabric reset. After the link comes up, it announces its free receive slots with
``cpl{N}_tx_credit`` pulses and sends only with the slot credits it receives. It
matches responses on source ID and tag.

Scan and modes
==============

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``fab_clk`` and the chiplet clocks
   * - ``shift``
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``, one per scan group

The top has 200 scan chains, each with its own ``scan_in`` and ``scan_out`` bit.
Bits [24N+23:24N] are tile N's chains, 6 per scan group, and bits [199:192] are
the top's own, 2 per group. Every chain holds at most 600 flops and stays inside
one group, and each chain is shifted by one phase. In a tile the
chiplet-domain flops are in group 3 and shift on ``shift_clk3``. Drive the four
phases as a set, because the staggering limits the current that the tester
supply must deliver on any one edge.

Power
=====

VDD and VSS bumps alternate on a 50 um array over the whole die. Under the bumps
the top has an M9 and M8 mesh, with M7 straps down to the tiles' and PHYs' M6
supply pins and to the rows in the channels. Over each tile the M7 straps are at
most 20 um apart. The IR analysis of the top takes its sources at points on the
straps under each bump pad.

The static IR drop is at most 2.4% per rail at the peak workload's measured power
(3% at 1.25 times that power), shared as 0.6% in each tile and 1.8% in the top.
Both the peak and the shift workload are analysed at both levels.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the tile, and the top with the eight tiles merged in (the PHY stays a black
       box)
   * - LEF
     - the tile and the top as abstracts, and the PHY black box
   * - Liberty
     - the tile and the top at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), one view
       per corner, and the PHY black box at the same corners
   * - netlist
     - the tile and the top after routing, with scan stitched
   * - SPEF
     - the tile and the top at each corner
   * - SDC
     - each level in ``func`` and ``shift`` mode
   * - IR results
     - each level for the peak and the shift workload

The tile's Liberty views are written from one merged SDC in which all six
clocks are live and ``test_mode`` and ``scan_en`` are free, and without a driving
cell on the clock ports. The README of the project says what ran to produce each
view and whether each level is signed off.
