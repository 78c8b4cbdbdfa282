Tile run 01: clock-mux select and scan enable
=============================================

This record covers the routed tile from before the fixes (the 24-chain netlist, box side
112.32 um) and the constraint changes that followed it.

Failing paths
-------------

The finish report of the merged layout constraints showed three kinds of failure, none of them a
functional path:

.. code-block:: text

   Startpoint: test_mode (input port clocked by fab_clk)
   Endpoint: g_group[2].u_clock_mux/u_mux
   Path Group: gated clock
          -682.8   slack (VIOLATED)
   Startpoint: test_mode (input port clocked by cpl_clk)
   Endpoint: g_group[2].u_clock_mux/u_mux/A2
   Path Group: path delay
          -810.2   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by cpl_clk)
   Endpoint: u_monitor/stage_base[1]$_DFFE_PP_
   Path Group: path delay
           -97.0   slack (VIOLATED)

The hold side of the same clock-gating check (-17.0 ps) had been repaired with a chain of 58
buffers on the chiplet mux's select, about 500 ps at the fast corner, and that chain then failed
setup. The worst setup path of the run (-1384.1 ps, scan_out[5] against shift_clk1) was a scan
port timed against the wrong phase, which the constraints had corrected since.

Diagnosis
---------

The merged constraints leave test_mode free so that the shift phases reach the registers. The
timer therefore infers a clock-gating check on the select inputs of each AO22 clock mux and times
test_mode against both functional clocks, including through the fab_clk and cpl_clk crossing bound.
test_mode is a static mode pin, and the mode constraints hold it by case analysis, so these checks
describe no path of the chip.

scan_en was timed against fab_clk and cpl_clk at half their periods. In functional mode it is
held low, so neither reference is real, and the cpl_clk reference met every fabric flop through the
crossing bound of 833 ps, which the scan enable tree of about 250 ps cannot meet after a 500 ps
input delay.

Fix
---

In the merged constraints only:

* ``set_disable_inferred_clock_gating`` on the five ``*clock_mux/u_mux`` cells, with its reason.
  A case analysis would have removed the shift clocks that hold repair needs.
* scan_en is timed against the four shift phases, each group against its own phase at half the
  shift period, and setup from one phase's delay into another group is dropped, with its reason.
  Hold stays checked between all phases.

A check of the old clock tree database with the new file gave scan_en a setup slack of about
2.1 ns in every group and a worst hold of +5.9 ps (shift_clk3), and no timed path from test_mode.
