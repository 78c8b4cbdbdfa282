===================================
CI 02: the derivative top's benches
===================================

With the derivative top's bench passing, CI runs its bench, coverage and mutant
checks as it runs the product's. Each of those steps peaks near 20 GB, so the
derivative's runs after the layouts, beside the light checks that follow them,
and never beside the product's step or the layouts. CI also runs the lock's
bench on both products' final netlists and the flow gate's overflow check.

CI (``.ci/run``) ran alone from a fresh clone of commit 742d5d2 with an empty
HOME, started at 17:09:44 after the clean run and its release runs had ended,
and passed after 1,512 s (25.2 minutes), under the 30 minutes that it aims at.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Step (build/memory/ci_peaks.tsv)
     - Wall
     - Peak
     - Beside
   * - ``noc_top`` benches, coverage, mutants
     - 616 s
     - 19.75 GB
     - the other bench steps and both products' layouts
   * - ``noc_top_d6`` benches, coverage, mutants
     - 511 s
     - 19.91 GB
     - early sign-off, logic checks and bad inputs
   * - ``noc_tile`` benches, coverage, mutants
     - 174 s
     - 2.94 GB
     - bench steps
   * - grade's benches, derivative tile's, lock bench and mutants
     - 31 to 157 s
     - up to 2.95 GB
     - bench steps
   * - product tile, top layouts
     - 542 s, 307 s
     - 2.77, 5.68 GB
     - the derivative's layouts and the bench steps
   * - early sign-off, four levels
     - 56 to 118 s each
     - up to 3.37 GB
     - the derivative top's bench step
   * - logic checks, product
     - 143 s
     - 1.16 GB
     - the derivative top's bench step
   * - bad inputs
     - 156 s
     - 1.17 GB
     - the derivative top's bench step

The two 20 GB steps never overlapped: the product's ended at about 17:20, and
the derivative's started after the layouts, at about 17:24. The file of peaks
has no rows for the derivative's layouts or its logic checks, and two rows for
the product's layouts that last one and two seconds (the second make's no-op
layout calls under the same labels); the missing rows were not traced, and the
derivative's layout times above are not known.
