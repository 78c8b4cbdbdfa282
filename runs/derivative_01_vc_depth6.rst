======================================
Derivative 01: mesh VC buffers of 6
======================================

The derivative holds 6 entries in each mesh input VC in place of 8, with
LOCAL_DEPTH 14 and everything else as the product. Its design descriptions set
``NOC_VC_DEPTH`` to 6, and ``make PRODUCT=d6`` builds it in build/d6 with the
product's flow. The floorplan comes from its own netlist by the product's
steps (*Porthcawl-NOC specification*, VC_DEPTH 6 derivative).

Tile bench
==========

The tile bench fixed its depth at 8, which the derivative cannot use. Its one
change against release 1.4 (``git diff bdc587b -- tb/noc_tile_tb.sv``) takes
the depth from the same define as the RTL, with the default 8:

::

  -  localparam int VC_DEPTH = 8;
  +`ifndef NOC_VC_DEPTH
  +`define NOC_VC_DEPTH 8
  +`endif
  +  localparam int VC_DEPTH = `NOC_VC_DEPTH;

Tile
====

Synthesis gave 23,255 cells against the product's 25,190. The floorplan stage
summed 5,199.7 um2, grew it by 1.11 and divided by 0.62 for an L of
9,309.1 um2, which took a box of 114.48 um (two 2.16 um steps under 118.80 um)
with a notch of 57.24 um. The scan groups hold 2,610, 2,610, 2,608 and 2,609
flops in 6 chains each, as the chain formula gives.

Layout tile_d6_01 closed setup at once (+19.6 ps at 750 ps in the flow) but its
hold at sign-off, shift mode at FF, was -0.7 ps on five ``lcl_rx_data`` inputs
into the ingress FIFO, where the flow's report read +1.0 ps:

::

  fail hold/shift/FF: -0.000687 ns (at least 0), lcl_rx_data[22] to
  u_local_port/u_ingress_fifo/g_entry[3].entry_data[22]$_DFF_P_/D; 5 of 20954 endpoints miss

The route stage pads hold to 5 ps on global routes, and detailed routing took
4 ps of it from these port paths. A new eco stage between recovery and finish
times each mode at each corner on extracted wires and puts one delay cell
(HB1xp67) ahead of each endpoint under 4 ps whose setup slack is at least
30 ps, then routes the changed nets with the notch kept clear, for up to three
rounds. The stock hold repair was tried first: it pads every narrow endpoint
against coupling as well, 656 buffers on the full-size tile whose paths all
kept 4 ps, so it is not used.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - tile_d6_01
     - tile_d6_02
   * - endpoints padded (rounds)
     - none
     - 22 (15, 4, 3)
   * - flow's worst hold, shift FF
     - +1.0 ps
     - +4.0 ps
   * - sign-off setup, hold (whole run, before the clean run)
     - +40.5, -0.7 ps
     - +40.5, +2.0 ps
   * - cells, cell area
     - 29,498, 5,788.6 um2
     - 29,520, 5,789.9 um2
   * - utilization of the L
     - 60.4%
     - 60.4%

The whole sign-off run of tile_d6_02 before the clean run passed every check
but record, which wants the derivative's row in runs/signoff.csv (the clean
run writes it); die area 13,106 um2 against the goal's 13,605, and
``bench_vc_stream_pct`` 100.

Top
===

The top's floorplan takes the derivative tile's LEF: a die of 507.84 x
285.79 um (4 x 114.48 + 5 x 9.984 um wide), with 60 bumps on the 50 um array
written into signoff/noc_top_d6.power.toml by ``make PRODUCT=d6 bump-sources``.
top_d6_01 used release 1.4's spare-flop choice (groups 734, 718, 718 and 729);
top_d6_02 has the new one (732, 720, 720 and 727). Its flow report reads
+16.6 ps of setup at 750 ps and +2.1 ps of hold, with 15,421 cells of its own.
Global routing left an overflow of 606, which detailed routing cleared.

The whole sign-off run of top_d6_02 before the clean run failed on the locked
top bench's ``reset_ahb`` run, and with it coverage, the netlist runs and the
mutants, which need every run to pass:

::

  fail run/test=reset_ahb: BENCH FAIL at 866.359 ns: after the fabric reset: LOST is 3,
  the logged records count 1

After the fabric reset in mid-traffic the chiplets' queued requests are
denied, and at depth 6 they can fill the control block's 16-entry log. LOST
counts records lost at the tiles or at a full log (*Porthcawl-NOC interface*,
LOST), while the bench's check compares it with the tiles' lost counts alone.
The same run at depth 8 logged 13 to 15 records over Verilator seeds 1 to 8
and passed; at depth 6 seeds 1 and 6 of 1 to 6 failed (16 records each). The
bench is locked, so the run stays in and the four checks are on the pending
list. This reading of the failure comes from the logs and the bench's code; no
bench of the project's own checks the log at overflow after a reset.

Cost
====

``make depth-cost`` runs the top's saturated uniform-random workload at both
depths from the same bench with a latency probe at the chiplet ports
(runs/depth_cost.txt). Over 16 runs at each depth, the accepted flits per
port and chiplet cycle fall by 1.9% +/- 1.5% (0.640 to 0.628), and the mean
header latency by 5.1% +/- 1.9%; the single run that sign-off makes reads
-11%, within the seed-to-seed spread of that run's 1,500 ns window.

Clean run
=========

The clean ``make signoff`` of commit 96f30cf rebuilt tile_d6_02 and top_d6_02
byte for byte and signed them off: SIGNOFF PASS at ``noc_tile_d6`` (27 checks;
setup +40.5 ps, hold +2.0 ps, 8.86 mW, IR 0.34% and 0.24%), and SIGNOFF OPEN at
``noc_top_d6`` on macros and the four listed checks (23 passed; setup +20.2 ps,
hold +2.1 ps, 79.82 mW with the tiles, IR 1.00% and 1.26%). Every own check of
the derivative passed, flat timing of the top with its tiles included (worst
hold +1.7 ps in shift mode at FF), and ``make compare-products`` passed:

::

  tile: noc_tile against noc_tile_d6
    cells                              31,675       29,520     -6.8%
    cell area (um2)                   6,352.7      5,789.9     -8.9%
    die area (um2)                   14,113.4     13,105.7     -7.1%
    power at the workload (mW)           9.29         8.86     -4.6%
    leakage (mW)                        0.152        0.139     -8.7%
  top: noc_top against noc_top_d6
    cells                              15,000       15,421     +2.8%
    cell area (um2)                   2,266.1      2,278.9     +0.6%
    die area (um2)                  154,612.1    145,136.6     -6.1%
    power at the workload (mW)          83.25        79.82     -4.1%
    leakage (mW)                        0.144        0.153     +6.3%
