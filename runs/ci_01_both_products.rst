===========================================
CI 01: both products, timed on its own
===========================================

CI now lays out every level of both products through detailed routing, with the
flow gate, early sign-off and equivalence, and runs the benches of both levels
at the product's depth, the grade's clock and the derivative's depth, the
policy lock's bench and mutants, and every own check's bad input. Release
1.4's CI ran its steps one after the other in 41 minutes, shared with a
sign-off run. The bench steps now run four at a time, beside the two products'
layouts, and the products' logic checks side by side.

Run
===

``.ci/run`` from a fresh clone of commit 96f30cf, with an empty HOME and
build/ empty, started at 06:24:49 and passed after 1,582 s (26.4 minutes),
under the 30 minutes that CI aims at. No layout or sign-off run shared the
machine; equivalence jobs of the roll-in proofs (4 threads) ran during part of
it. An earlier run from commit 663c740 stopped after 18 minutes at the flow
gate, on the derivative top's 96 router markers, which were then listed
(``flow_top_d6_drc``); two starts before it were stopped by hand, the first
because it ran with the environment cleared and so without the flow's paths.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Step (build/memory/ci_peaks.tsv)
     - Wall
     - Peak
     - Beside
   * - ``noc_top`` benches, coverage, mutants
     - 748 s
     - 18.33 GB
     - the other bench steps, then both layouts
   * - ``noc_tile`` benches, coverage, mutants
     - 203 s
     - 3.00 GB
     - bench steps
   * - grade's and derivative's benches (4 steps)
     - 34 to 149 s
     - up to 3.00 GB
     - bench steps
   * - lock bench and mutants
     - 36 s
     - 1.47 GB
     - bench steps
   * - product tile, top layouts
     - 648 s, 397 s
     - 2.67, 5.94 GB
     - the derivative's layouts and the bench steps
   * - derivative tile, top layouts
     - 590 s, 438 s
     - 2.68, 6.07 GB
     - the product's layouts
   * - early sign-off, four levels
     - 58 to 102 s each
     - up to 3.59 GB
     - alone, one after the other
   * - logic checks, each product
     - 79 s, 78 s
     - 0.96 GB
     - side by side
   * - bad inputs
     - 125 s
     - 1.02 GB
     - alone

The layouts took about 2.5 times their time alone, since they share the cores
with each other and with the bench steps; the bench steps and the two layouts
together took the first 17.5 minutes.
