=====================================
Tile 06: clock slews of the pin views
=====================================

The tile's slow and typical views read cpl_rst_n's setup arc to ``fab_clk`` 3.59
and 3.26 ps above the routed netlist on layout tile_21 (62.17 against 58.91 ps at
TT), over the 3 ps floor, and signoff/pending listed the miss as ``tile_views``.

Cause
=====

The pin reaches one fabric register, the first stage of
``u_chiplet_reset_at_fabric``, and its view is written with ideal clocks at the
clock slew of the registers that it reaches. The view script read those slews
after ``unset_propagated_clock``, where the timer reports a far sharper edge at
the clock pins: 7.12 ps at that register at TT instead of 12.30 ps late and
11.48 ps early. A sharper capturing edge asks for a longer setup time. In the
ideal-clock session a transition of 7.12 ps gave 62.18 ps (the view's figure),
12.30 ps gave 58.71 ps and 11.48 ps gave 58.91 ps, the netlist's figure: the
setup and recovery checks take the capturing edge's early slew.

Fix
===

flow/tile/views.tcl reads every register's early clock slew while the clocks are
still propagated, and takes their means from those. A first attempt that moved
only the read ahead of ``unset_propagated_clock`` and kept the late slew passed
too, but left the reset arcs up to 1.16 ps low.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14

   * - Arc, setup
     - Corner
     - tile_21 views
     - tile_21, fixed views
     - tile_23 (base)
   * - cpl_rst_n to fab_clk
     - SS
     - +3.59 (fail)
     - -0.01
     - -0.01
   * - cpl_rst_n to fab_clk
     - TT
     - +3.26 (fail)
     - -0.02
     - -0.02
   * - cpl_rst_n to fab_clk
     - FF
     - +0.71
     - -0.02
     - -0.02
   * - fab_rst_n to fab_clk
     - SS, TT, FF
     - +0.72, +0.90, +1.23
     - -0.07, -0.04, 0.00
     -
   * - cfg_tile_id to shift_clk1
     - SS
     - -1.15
     - -3.59 (within 1% of 543 ps)
     - -3.98 (within 1%)

Figures are view minus netlist in ps, from ``make check-tile-views``: on a copy of
tile_21's build with the fixed script, and on the base layout tile_23 of this
release, where every corner passes (393 figures each; worst -3.98 ps at SS,
+1.78 ps at TT and -1.72 ps at FF, all on cfg_tile_id). cfg_tile_id reaches many
registers, and one mean transition a clock can't fit each of them: its
shift_clk1 endpoint has a 15.0 ps early slew against the clock's 22.4 ps mean,
which the old, late slews had partly hidden. ``tile_views`` leaves
signoff/pending. ``make check-tile-views-bad`` still fails both of its bad views.
