Tile runs 05 and 06: timing sign-off and port buffers
=====================================================

The routed layout of run 05 was judged with ``signoff run signoff/noc_tile.toml --only
slack,electrical,clocks``.

Results
-------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 127 s
           fail port_buffers: 23 ports meet logic with no buffer or pad between: cfg_tile_id[2],
           cfg_wr_en, cpl_rst_n, lcl_rx_valid, lcl_tx_credit[0] and 18 more
   PASS  slack        36 of 36 items passed, 128 s
   PASS  clocks       22 of 22 items passed, 724 s
   figures: period_ns=0.833 setup_slack_ns=0.025134 hold_slack_ns=0.005926

Setup and hold met in both modes at every corner (worst setup +25.1 ps, worst hold +5.9 ps). The
flow's own finish report had shown a hold of -47.3 ps, all of it on port inputs and scan inputs of
the merged constraints, which time every port against both the functional clock and its shift
phase. Sign-off's mode files did not show those misses, so the gap between the two is not closed
yet and the flow's figure stays the one that the flow gate reads.

Fix
---

The placement script now runs ``buffer_ports -inputs -outputs`` ahead of repair, which put 387
input and 437 output buffers on the ports of run 06. Run 06 finished with setup met, a flow hold
figure of -27.7 ps, no router violation, 31,260 cells and 6,327.3 um2 (61.3% of the L).

.. list-table::
   :header-rows: 1

   * - run
     - placed cells
     - finish cells
     - finish area (um2)
     - flow setup WNS (ps)
     - flow hold worst (ps)
   * - 05
     - 26,594
     - 30,900
     - 6,333.9
     - 0.0
     - -47.3
   * - 06
     - 28,025
     - 31,260
     - 6,327.3
     - 0.0
     - -27.7

Whole sign-off of run 06
------------------------

``signoff run signoff/noc_tile.toml`` on run 06 gave SIGNOFF FAIL. Slack (setup +7.0 ps, hold
+7.0 ps), electrical, clocks, corners, parasitics, sdc, constrained, exceptions, routing,
placement, grid, drc and lvs passed. These failed:

* rtl and equiv, item clocks: 8,246 of 11,315 registers' clocks differ from the RTL, and 8,427 of
  11,543 from the synthesized netlist. The scan stitch moves clock gates and flops between the four
  group muxes by location, and the check compares clock sources with only scan_en held.
* crossings: four reset-synchronizer outputs reach the pointer-reset synchronizers of the other
  domain without a ``[[crossing]]`` entry.
* structure: cfg_rec_data[63:61] are constant and not listed under ``[[allow]]``.
* gatesim, coverage, mutants, power and ir: the bench stops at cycle 35 on the RTL and on both
  netlists (``chiplet holds 13 slot credits on VC0, above LOCAL_DEPTH``), so no activity was
  measured. bench reports stale pending rows. goals has no bench_vc_stream_pct for that reason,
  and record has no row in runs/signoff.csv.
