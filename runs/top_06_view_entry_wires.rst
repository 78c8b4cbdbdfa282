==========================================
Top 06: entry wires of the hand-off views
==========================================

From release 1.1 to release 1.5 the top's hand-off views failed the read-back
(``make check-handoff-views``) at every mode and corner, and signoff/pending
listed the miss as ``handoff_views``. In the clean run of release 1.5 the
product's worst figure was 3.97 ps optimistic at SS and TT and 3.96 ps at FF,
on 28 to 30 figures a view, all of them setup at the bump inputs
(``cpl{N}_rx_*``, ``cpl{N}_tx_credit``) and the chiplet reset pins. The
derivative failed the same way (21 to 28 figures, 3.97 ps at worst).

Trace
=====

The worst bump input and the worst reset pin of each mode and corner were timed
on the routed netlist, as the read-back's netlist side times them (same SDC,
SPEF and corner, 40 ps data slew, 20 ps clock slew, derates on, no
uncertainty), with ``report_checks -format full_clock_expanded -fields {slew cap
input_pins nets}``. The session that writes the views, timed the same way before
``write_timing_model``, gave the netlist's figure to 0.01 ps, so the session's
setup, parasitics, derates and clock latency are not the cause. The view's
table, looked up at exactly its index points 20 and 40 ps, was 3.97 ps short.

Sweeping the port slew in the writer's session matched every point of the
view's setup table once the entry wire's delay was held at its zero-slew value.
For ``cpl3_tx_credit[0]`` (falling, SS, clock slew 20 ps):

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10 10

   * - Port slew (ps)
     - 0
     - 5
     - 10
     - 20
     - 40
     - 80
     - 160
   * - Netlist and session (ps)
     - 149.12
     - 151.34
     - 153.75
     - 159.11
     - 170.50
     - 188.87
     - 217.07
   * - View table (ps)
     - 149.12
     - 151.26
     - 153.42
     - 157.81
     - 166.53
     - 182.94
     - 210.46
   * - Entry wire's growth (ps)
     - 0
     - 0.08
     - 0.33
     - 1.31
     - 3.96
     - 5.93
     - 6.61

The entry wire runs from the bare port to the first cell (``rebuffer5251/A``)
over 15.3 fF. In the netlist its late delay grows from 15.08 ps at a zero slew
to 19.04 ps at 40 ps, and the slew at the first pin from 45.5 to 85.5 ps. The
view carries the degraded slew on to the first cell, whose delay agrees, but
keeps the wire's delay at 15.08 ps. Hold tables match the session at every
point. Setting the port slews in the writer's session changed no table, so the
writer always starts its sweep from a zero slew.

Worst pins, stage by stage
--------------------------

Full-size product, each stage in ps, derated as the netlist side reads it (late
data 1.05, early capture clock 0.95). The view's entry wire is its zero-slew
delay, and every other stage of the view equals the netlist's to 0.01 ps. The
reset pins are judged against their 833 ps bound, so they have no clock stage.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 9 8 8 8 8 7 9 9

   * - Mode, corner
     - Pin, edge
     - Wire, netlist
     - Wire, view
     - Slew at first pin
     - First cell
     - Rest of data
     - Capture clock
     - Setup
     - Netlist figure
     - View, before
   * - func, shift SS
     - cpl3_tx_credit[0] fall
     - 19.04
     - 15.08
     - 85.5
     - 55.38
     - 274.09
     - 216.02
     - 38.00
     - 170.50
     - 166.53
   * - func, shift TT
     - cpl3_tx_credit[0] fall
     - 19.34
     - 15.37
     - 86.4
     - 39.14
     - 232.51
     - 156.96
     - 26.64
     - 160.67
     - 156.70
   * - func, shift FF
     - cpl0_rx_data[52] fall
     - 20.42
     - 16.46
     - 89.7
     - 36.66
     - 48.08
     - 122.64
     - 15.31
     - -2.18
     - -6.14
   * - func, shift SS
     - cpl5_rst_n rise
     - 21.51
     - 17.59
     - 93.1
     - 94.02
     - 13.81
     - bound
     - 104.31
     - 233.66
     - 229.73
   * - func, shift TT
     - cpl5_rst_n rise
     - 21.56
     - 17.64
     - 93.3
     - 62.04
     - 13.41
     - bound
     - 66.55
     - 163.56
     - 159.64
   * - func, shift FF
     - cpl5_rst_n rise
     - 21.64
     - 17.72
     - 93.5
     - 41.97
     - 13.01
     - bound
     - 48.40
     - 125.01
     - 121.09

Both modes give the same figures, since these paths hold no mode-dependent
cell. In the derivative the worst pins are ``cpl5_rx_type[1]`` (SS) and
``cpl2_rx_data[56]`` (TT, FF) with wires of 19.50 to 19.63 ps against 15.54 to
15.66 ps, and ``cpl7_rst_n`` with 19.95 to 20.03 ps against 15.99 to 16.07 ps.
The entry wire is the one stage that differs in every case, and the gap hardly
moves with the corner because one extraction serves all three.

Fix
===

The view session (flow/top/views.tcl) now times every data input's entry wire
at port slews of 0 to 400 ps after it has written both views, and
scripts/entry_wire_tables.py adds the growth over the zero-slew delay to each
setup and recovery table of both views along its data slew axis. Slews between
the timed points are interpolated, which matters only for each pin's last index
point (217 to 320 ps), where the growth is flat to 0.01 ps. The script stops if
an input with setup tables has no timed wire, if a slew lies beyond 400 ps, or
if an input has an arc that is not a check. The written views themselves came
out byte for byte as in the clean run.

.. list-table::
   :header-rows: 1
   :widths: 18 20 31 31

   * - Product
     - Mode, corner
     - Clean run of release 1.5
     - Corrected views
   * - full size
     - func SS, TT, FF
     - FAIL, -3.97, -3.97, -3.96
     - PASS, -1.04, +0.75, +0.69
   * - full size
     - shift SS, TT, FF
     - FAIL, -3.97, -3.97, -3.96
     - PASS, -1.09, -0.75, +0.63
   * - VC_DEPTH 6
     - func SS, TT, FF
     - FAIL, -3.97, -3.97, -3.97
     - PASS, +1.28, +0.89, +0.70
   * - VC_DEPTH 6
     - shift SS, TT, FF
     - FAIL, -3.97, -3.97, -3.97
     - PASS, -0.92, +0.82, +0.68

Figures are the worst of each view (view minus netlist, ps) against max(3 ps,
1%). After the fix every worst figure is at an output, and the inputs agree
within 0.12 ps (full size) and 0.11 ps (derivative). The worst pins above read
170.49, 160.67, -2.18, 233.65, 163.56 and 125.01 ps on the corrected views.

Runs
====

``make check-handoff-views THREADS=4`` and
``make check-handoff-views PRODUCT=d6 THREADS=4`` on copies of the release 1.5
layouts (build/top and build/d6/top, whose netlists and databases equal the
clean run's, and whose SPEF files differ only in their date) rewrote the views
and passed all twelve verdicts.
``make check-handoff-views-bad`` still fails the turned pin and the fast view
given as slow. Each view session took about 5 s and 0.55 GB.

Not checked: the tile's views, which pass their own read-back, were not given
the correction. The correction takes the worst of a port's first pins, which is
exact here because every data input of both tops drives one pin. Slews beyond
the 40 ps of the read-back were compared only in the sweep above.
