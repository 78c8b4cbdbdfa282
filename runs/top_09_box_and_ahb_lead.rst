=====================================================
Top 09: the tile's box and the AHB-Lite lead again
=====================================================

The local input stage (commit cec7e37) and the lost-count flags on the log's
groups (commit 971fa3e) changed the tile and the top's control block, so both
levels of both products were laid out again. Two flow changes were needed before
the product's top closed: the tile's box rule and the AHB-Lite lead that
synthesis is given.

The tile's box
==============

The new netlist's cell sum grew from 5,723 to 5,773 um2. Grown by 1.11 and
divided by 0.62 that asks for an L of 10,335.5 um2, and a 118.80 um box has
10,329.6 um2 of rows, so the floorplan took the next side, 120.96 um (tile_25).
The tile routed clean and finished at 60.2% of its L. The top laid out around it
(top_45, on a die of 533.76 x 300.91 um) ended detailed routing with violations
at the tiles' north edges, and its flow gate failed:

.. code-block:: text

   MISS not listed in signoff/pending: flow_top_drc: 52 router violations after route
   MISS not listed in signoff/pending: flow_top_drc: 66 router violations after balance
   MISS not listed in signoff/pending: flow_top_drc: 72 router violations after eco

   violation type: Short
        srcs: net:_04883_ inst:u_tile_x0_y0
        bbox = (22.9650, 130.8160) - (23.0340, 130.8480) on Layer M6

Of the 72, 51 are shorts and 17 spacing faults, on M5 and M6 along y = 130.8 um,
0.1 um inside the north edge of tile x0_y0, whose LEF obstructs M6 over its whole
upper half. The cause, the top's M6 straps at the tiles' edges, and its mend
are in the run record Top 10.

The floorplan now takes the side one step smaller when the L falls short of the
grown area by a smaller share than the larger side exceeds it (commit d4e8b5f,
*Porthcawl-NOC specification*, Floorplan). For this netlist that is 118.80 um,
0.06% short, against 3.5% free at 120.96 um; the derivative keeps 114.48 um.
The product's tile (tile_26) finished at 62.4% of its L, inside the 60% to 64%
that the specification allows, and the top around it routed with no violation.

The AHB-Lite lead
=================

That top (top_46) read +3.1 ps of setup at 750 ps in the flow's own timing, but
``signoff run signoff/noc_top_1333.toml --only slack`` failed it:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 53 s
           fail setup/func/SS: -0.005588 ns (at least 0), ahb_haddr[11] to
           u_control/read_select[0]$_SDFF_PP0_/D; 4 of 9450 endpoints miss

The budget's reference register is now ``u_relay_x0/out_wr_data[22]``, which
takes fab_clk at 590.2 ps at SS, and the read select takes it at 495.4 ps: a
lead of 95 ps, where top_44's control registers led by 75 ps. Synthesis had been
given 75 ps, and mapped the read decode nine gates deep (239 ps, OR4, OR5, OR5,
INV, AND4, INV, OR3, NOR2). The flow's repair sessions, which load both corners,
read the path 8.7 ps better than sign-off and could not size it further. The
functional SDC now gives synthesis the measured 95 ps (commit f17f685). The top
laid out with it (top_47) reads +8.7 ps at the grade in the same run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 50 s
   figures: period_ns=0.75 setup_slack_ns=0.008739 hold_slack_ns=0.002026

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 14 16

   * - Layout
     - Change
     - Flow setup, 750 ps
     - Flow hold
     - Sign-off setup, 750 ps
   * - tile_25
     - local input stage, box 120.96 um
     - +19.4 ps
     - +7.7 ps
     - not run
   * - top_45
     - on tile_25
     - +2.6 ps
     - +2.0 ps
     - not run (72 router violations)
   * - tile_26
     - box 118.80 um
     - +14.0 ps
     - +6.3 ps
     - see the clean run
   * - top_46
     - on tile_26, lead 75 ps
     - +3.1 ps
     - +2.0 ps
     - -5.6 ps
   * - top_47
     - lead 95 ps
     - +8.7 ps
     - +2.0 ps
     - +8.7 ps

Not checked: whether the flow's two-corner sessions can be made to pick sign-off's
reference register, which would let the flow see this budget as sign-off does.
The port budget procedure that the SDC sources ranks each register by its largest
distance from the mean arrival over the corners loaded, so a session with both
corners takes a register that suits both, while sign-off, with one corner a
session, takes the nearest at each (read from the procedure, not measured). The
lead stays a constant measured on this floorplan.
