Grade run 02: closing both levels at 750 ps
==========================================

The study (runs/grade_01_study.rst) found the tile a few picoseconds short and the top short on
the paths that cross the die. No class missed by more than sizing, buffering and threshold
voltage could give, so the RTL is unchanged. Each change below answers a report, and its layout
is a row of runs/runs.csv (tile_20 and tile_21, top_32 to top_36). Figures are the flow's last
report, one mode and one corner a session on the sign-off extraction, unless a sign-off run is
named.

Changes and what each gained
----------------------------

Constraints and flow at the grade's period (tile_20, top_32). Every SDC takes the fabric period
from one variable, ``FAB_PERIOD_PS``, and synthesis and every layout stage run at 750 ps. On
release 1.2's flow the tile finished at -7.7 ps and the top at +1.8 ps setup and +1.9 ps hold.

Faster flavors at the tile (tile_21). The tile's recover stage now first steps each cell on a path
under 20 ps down one flavor, RVT to LVT and LVT to SLVT, where hold keeps its 5 ps margin, and
only then gives back the flavor that paths do not need. The miss was a scan input's functional
path through an RVT input buffer (``scan_in[15]``, -7.1 ps once extracted). 51 cells stepped
down, and the tile reads +16.8 ps setup and +7.7 ps hold with 153 SLVT cells (0.5%).

An ECO that extracts its own routes (top_33). Each round of the top's ECO now repairs, routes its
changes, writes the layout, extracts it with the open extractor that sign-off runs and reads the
parasitics back. On the same routed top the layout tool's own extraction had read setup 9 ps
worse and hold 5 ps worse (-9.3 and -3.3 ps against -0.7 and +1.9 ps), so the ECO of release 1.2
repaired against the wrong wires. With three rounds aimed at the margins the top read -12.1,
-6.1 and -6.1 ps: every round stopped at one path that it could not repair.

Relay inverters beside their registers (top_34). That path ran from relay x2's word register in
the middle channel to tile x2_y0's ``cfg_wr_data[14]`` by way of the control strip: synthesis
leaves an inverter after each register's QN, and the global placement step moved the relay
registers over their tile pins but not their inverters, which stayed at the strip. The path
crossed the north row twice (401 ps of repeaters for a register that stands over its pin). The
step now moves each relay register's output cells with it, as it did for the link registers. At
the same time hold repair keeps a 10 ps setup floor, since three hold buffers behind the AHB-Lite
address decode had left ``read_select`` at +3.4 ps, and the tree stage finds the clock muxes
through the delay cells ahead of them (below). The ECO then read -2.3, +11.6 and +3.5 ps: the
third round, on rerouted wires, went back.

Stopping at the floors (top_35). The ECO now aims at 20 ps of setup and 2 ps of hold and stops
once the extracted layout holds 10 ps and 2 ps. It stopped after the second round (+11.6 ps,
+3.1 ps). The recover stage's faster-flavor step, whose floor is now the ECO's, stepped 2 cells
down against 187 on top_34. Sign-off read +10.75 ps setup and +3.40 ps hold at 750 ps.

First repeaters on rows of their own (top_36). At 1.2 GHz with the top's own power alone, the
worst VSS drop was 6.9 mV on one row under the control strip, where the first repeaters of all
32 trunks stood side by side at the four group muxes. The rows beside it read 1.5 mV. Scaled to
the grade's workload, with the tiles' current and the metal at 100 C, that row would have taken
the two levels' sum at 1.25 times the workload to about 3.0%. Each group's first repeaters now
stand two rows apart below its mux, at most four to a row. The layout came out better timed too:
the ECO held its floors after two rounds (+17.5 and +19.0 ps setup, +1.8 and +2.8 ps hold on the
sign-off extraction), the recover stage stepped no cell down, and SLVT fell to 3.1% and hold
buffers to 2.05% of the top's cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at 750 ps (ps)
     - Hold (ps)
     - ECO rounds, extracted setup (ps)
     - Cells stepped down after the ECO
     - SLVT
     - Hold buffers
   * - top_32 (release 1.2's flow)
     - +1.8
     - +1.9
     - one, -8.6 on the tool's extraction
     - 189
     - 3.5%
     -
   * - top_33
     - -6.0
     - +4.3
     - -12.1, -6.1, -6.1
     - 212
     - 4.8%
     -
   * - top_34
     - +19.9
     - +1.7
     - -2.3, +11.6, +3.5
     - 187
     - 4.3%
     -
   * - top_35
     - +10.8
     - +1.7
     - -2.3, +11.6
     - 2
     - 4.0%
     - 3.84%
   * - top_36
     - +18.8
     - +2.8
     - +17.5, +19.0
     - 0
     - 3.1%
     - 2.05%

SLVT shares of top_32 to top_34 are the recover stage's flavor counts; those of top_35 and
top_36, and the hold-buffer shares, are ``make checks``. top_32 to top_34 were not counted for
hold buffers.

Hold-buffer swing
-----------------

runs/top_31_hold_swing.rst traces the swing of release 1.2 (973 or 1,423 hold cells). The views
moved no hold check. The top's placement parted at its first timing pass, and one of the two
layouts got a shared delay cell ahead of the clock muxes, behind which the shift-clock levelling
found no mux and did nothing, without a message. The tree stage now follows the clock through
buffers and delay cells to the muxes and stops when it finds fewer than four; top_35 and top_36
levelled all four shift phases. The route stage's setup repair still turns some of the tree's
hold delay cells into plain buffers, which top_31 names as the other part of the swing, and that
was left as it is.

Not checked
-----------

The ECO's floors are judged on the extraction that sign-off runs, but on the ECO's own session,
which loads both modes and corners. On top_36 the flow's last report read hold 2.8 ps where the
ECO read 2.8 ps, and on top_35 1.7 ps where the ECO read 3.1 ps. No ECO round was tried on a
layout that missed hold.
