Top run 31: the hold-buffer swing between top_28 and top_29
===========================================================

Release 1.2 left 973 hold cells at the top (3.13% of its cell area) on layout run top_28 and
1,423 (4.76%) on top_29. The two runs differ only in the tile's timing views, which commit
e9d4c25 changed for the bounded pins (``fab_rst_n``, ``cpl_rst_n`` and ``cfg_tile_id``). This
record finds which top paths took the extra cells and why.

top_28 was rebuilt for this study from commit 3227892 on release 1.2's routed tile, with the
tile's views written again by that commit's rules (``make tile-views`` after deleting the three
Liberty files, then ``make top THREADS=4``). No tile stage ran again. The rebuilt layout matches
the original run: 973 hold cells, 3.13%, and a finish report equal line for line to the one that
top_28 left. top_29 is release 1.2's own layout, read as it stands.

What differs in the views
-------------------------

The two sets of views differ only in the setup arcs of the five bounded pins. Those pins have no
hold arc in either set, no input pin has a clock-to-output arc, and every capacitance is the
same. Commit e9d4c25 reads each group's checks at the clock slew of the registers that it reaches
instead of the mean of all registers, and every changed arc grew.

.. list-table::
   :header-rows: 1

   * - pin
     - setup arcs, SS (ps)
     - setup arcs, FF (ps)
   * - ``fab_rst_n``
     - +0.05 to +2.2
     - -0.04 to +0.8
   * - ``cpl_rst_n``
     - +2.4 to +7.4
     - +1.4 to +2.2
   * - ``cfg_tile_id[2:0]``
     - +3.1 to +5.3
     - +0.9 to +2.2

Each layout was also timed with the other layout's views (balance stage, both modes at SS and FF,
every endpoint within 30 ps). Not one hold slack changed, so the views themselves move no hold
check at the top.

Cause
-----

A change of the tile's slow view reruns the whole top, from synthesis on. Synthesis, floorplan,
power grid and scan swap came out identical. Timing-driven global placement parted at its first
timing pass, the first step that reads the views' setup arcs, and every stage after that works
on a different layout. The extra cells come from two events in those layouts, neither of
which involves a bounded pin. Neither layout has a hold cell on a reset pin, on ``cfg_tile_id``
or on a mesh link input of a tile.

*Shift clocks at the tree stage.* The tree stage puts a shared delay cell ahead of the four clock
muxes when the latest tap lies more than half a step (13.5 ps) short of the tiles' registers.
top_28 got one such cell (latest tap under 861.8 ps against 875.3 ps) and top_29 none (872.4 ps
against 877.4 ps). The step that then levels the four shift phases finds the muxes by their
``A1`` pin on the ``fab_clk`` port's net. Behind the shared cell that net reaches no mux, so in
top_28 the step found none and did nothing, without a message. In top_29 each phase got one
delay cell at its tree's root and one ahead of its mux. In shift mode, top_29's own registers
therefore take each phase 22 to 30 ps later at FF (32 to 46 ps at SS) and the tiles' shift pins
15 to 26 ps later. The references of the shift-mode port budgets moved 20 to 29 ps later at FF.
The tile-to-link-register paths and the tile scan outputs at the top's ports are timed in shift
mode against the top's later clock, so they need more padding, and took 135 and 74 more cells.

*AHB inputs into the control strip.* These paths run from ``ahb_hwdata`` and ``ahb_haddr``
through an input buffer and one gate to the control block's registers. Their hold budget counts
from the reference register's early arrival, which is about the same in both layouts (288.2 and
291.0 ps at FF). In top_29 the capturing registers take the clock later behind their clock
gates, and the repairs before the ECO sized some of them to flops with a longer hold time
(``stage_wr_data[20]`` ended as an SDFHx2 with 3.95 ps, against an SDFHx4 with -0.48 ps in
top_28). Before repair these paths need 5.7 ns of
padding in all against 2.0 ns in top_28, most of it at SS. The route stage's setup repair sizes
every cell, and the kit's delay cells are barred outside ``repair_hold``. In top_29 it turned
126 of the tree stage's delay cells on these paths into plain buffers, and then padded the
paths itself with 226 more buffers. top_28's route stage changed 5 and added 6. top_29 ended
with 406 plain buffers among its hold cells against 37, and 568 cells on the control strip
against 262.

The tiles' scan inputs went the other way, from 154 cells to 72. The need before repair is
about the same (1.9 and 2.1 ns), but top_29's tree stage padded more of it, and the ECO then
added 9 cells there against 108. Why the ECO's repair took that many cells on top_28 was not
traced.

Hold cells by class
-------------------

Each hold cell is counted once, by the endpoints that its output reaches through combinational
cells (``scripts/hold_cells.py``). Registers are classed by instance, with scan inputs (SI) apart.
The stage is the first whose layout holds the cell.

.. list-table::
   :header-rows: 1

   * - class
     - top_28 cells
     - top_28 um2
     - top_29 cells
     - top_29 um2
     - stages, top_28 (tree, route, ECO)
     - stages, top_29 (tree, route, ECO)
   * - tile scan inputs
     - 154
     - 10.4
     - 72
     - 6.1
     - 44, 2, 108
     - 63, 0, 9
   * - tile configuration inputs
     - 3
     - 0.2
     - 0
     - 0.0
     - 0, 0, 3
     - 0, 0, 0
   * - tile reset pins, ``cfg_tile_id``, mesh links
     - 0
     - 0.0
     - 0
     - 0.0
     - 0, 0, 0
     - 0, 0, 0
   * - PHY bump pins
     - 10
     - 0.6
     - 13
     - 0.8
     - 0, 0, 10
     - 0, 0, 13
   * - link registers, D
     - 319
     - 24.8
     - 454
     - 34.9
     - 85, 0, 234
     - 145, 0, 309
   * - link registers, SI
     - 7
     - 0.5
     - 11
     - 0.8
     - 0, 2, 5
     - 2, 4, 5
   * - configuration relays, SI
     - 8
     - 0.6
     - 10
     - 0.8
     - 5, 0, 3
     - 8, 0, 2
   * - control strip, D
     - 262
     - 18.2
     - 568
     - 45.3
     - 134, 2, 126
     - 263, 226, 79
   * - control strip, SI
     - 14
     - 1.2
     - 16
     - 1.3
     - 13, 0, 1
     - 14, 0, 2
   * - AHB output ports
     - 30
     - 1.7
     - 39
     - 2.3
     - 0, 0, 30
     - 0, 0, 39
   * - scan output ports
     - 166
     - 12.3
     - 240
     - 17.3
     - 0, 0, 166
     - 0, 0, 240
   * - total
     - 973
     - 70.4
     - 1,423
     - 109.5
     - 281, 6, 686
     - 495, 230, 698

Hold need before repair
-----------------------

``scripts/hold_need.tcl`` opens each layout's balance stage as the ECO does and writes every hold
slack within 30 ps in both modes at SS and FF. It then takes out the hold cells of the tree and
route stages and times again, which gives the need before any repair. The joined nets are
estimated again, so those figures are estimates. The table counts the endpoints under the ECO's
2 ps margin in any scene and their shortfall in all.

.. list-table::
   :header-rows: 1

   * - class
     - top_28, no hold cells
     - top_29, no hold cells
     - top_28, at the ECO
     - top_29, at the ECO
   * - tile scan inputs
     - 60, 1,923 ps
     - 43, 2,087 ps
     - 39, 151 ps
     - 1, 3 ps
   * - link registers, D (shift mode)
     - 120, 1,619 ps
     - 154, 2,823 ps
     - 119, 1,479 ps
     - 154, 2,592 ps
   * - control strip, D
     - 119, 2,037 ps
     - 150, 5,658 ps
     - 7, 60 ps
     - 0
   * - scan output ports (shift mode)
     - 72, 1,794 ps
     - 98, 3,209 ps
     - 72, 1,794 ps
     - 98, 3,209 ps
   * - all classes
     - 390, 7,733 ps
     - 471, 14,279 ps
     - 246, 3,513 ps
     - 266, 5,827 ps

Report lines
------------

The tree stage's logs, top_28 and then top_29::

    Shared delay: 1 cells ahead of the muxes, latest tap 863.6 ps against 875.3 ps, SS and FF added
    Shared delay: 0 cells ahead of the muxes, latest tap 872.4 ps against 877.4 ps, SS and FF added
    Shift clock shift_clk0: 1 delay cells to the tiles, tiles at 243.9 ps against 243.1 ps; 1 to its mux

The second line has no counterpart in top_28. The reference of ``shift_clk0``'s budgets at FF
(``hold_need.tcl``), top_28 and then top_29::

    shift_fast shift_clk0 reference u_relay_x0/out_wr_data[12]$_DFF_P_/CLK early 263.3 late 308.6
    shift_fast shift_clk0 reference u_link_h_x0_y0_west/out_data[61]$_DFF_P_/CLK early 292.6 late 338.3

``scan_out[147]`` in shift mode at FF before repair. The tile's pin takes the phase 17.3 ps later
in top_29, the reference 29.7 ps later::

    top_28   98.63 ^ u_tile_x2_y1/shift_clk0      316.62 data required time    -28.64 slack
    top_29  115.94 ^ u_tile_x2_y1/shift_clk0      346.30 data required time    -43.50 slack

``u_control/data_address[5]`` in functional mode at FF before repair::

    top_28  329.14 ^ u_control/data_address[5]$_DFF_P_/CLK   0.84 library hold time   -27.66 slack
    top_29  336.50 ^ u_control/data_address[5]$_DFF_P_/CLK   6.34 library hold time   -40.19 slack

The ECO's starting point (``eco_before.rpt``), hold lines, top_28 and then top_29::

    func_slow   hold      -14.6  u_control/g_entry[5].stored[55]$_DFF_P_/D
    shift_slow  hold      -49.5  scan_out[168]
    shift_fast  hold      -36.6  u_link_v_x2_south/out_data[47]$_DFF_P_/D

    func_slow   hold       -1.4  u_phy_x2_y0/bump_rx_data[16]
    shift_slow  hold      -73.9  scan_out[147]
    shift_fast  hold      -43.5  u_link_v_x2_south/out_data[7]$_DFF_P_/D

What could hold the count steady
--------------------------------

Nothing below was implemented or tried. The shift leveling in ``flow/top/cts.tcl`` could find
each mux through the shared delay cells, or run before they go in, and stop the stage when it
finds no mux. Both layouts would then build the same kind of shift tree. Hold padding could be
left to ``repair_hold`` with the delay cells, by keeping the setup repairs of the tree and route
stages from padding hold or by letting them take the same cells. Even so, any change to the tile's
setup arcs replaces the top's whole placement, so hold counts from two top runs can differ by
some hundreds of cells that the change itself does not explain. Runs are best compared by area
share, and by class with ``scripts/hold_cells.py``.

What was run and what was not
-----------------------------

Run: the tile's views at commit 3227892, the top's flow to finish at 4 threads, the project's
hold-buffer count on both finish DEFs, ``scripts/hold_cells.py`` on both layouts and their
stages, ``scripts/hold_need.tcl`` on both balance stages, each of them again with the other
layout's views, and a check of which clock muxes the tree stage's search finds on each layout.

Not run or not checked: sign-off on the rebuilt top_28, since only its hold cells were in
question. The route stage's reasons for resizing the delay cells on top_29's control strip were
not traced, and neither was the ECO's count on top_28's tile scan inputs. Figures without hold
cells are estimates, since the joined nets lose their extracted wires. Whether the suggested
changes would make the counts steady was not tried.
