=========================
Memory 01: sign-off peaks
=========================

Two runs of release 1.3 died when the machine ran out of memory with three or
four sign-off runs beside CI. scripts/peak_memory.py now runs each sign-off run
and each CI step, samples the proportional set size of the whole process tree
(the command's session and every process reparented to the probe) once a
second, and writes its peak to build/memory/. ``make signoff`` reads the peaks of
runs/memory_peaks.tsv and runs a level's pair side by side only where their sum
fits 80% of the machine's memory (37.8 GB of 47.2 GB), and one at a time where a
figure is missing.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Run
     - Peak
     - Wall time
     - Notes
   * - ``noc_tile``
     - 15.48 GB
     - 18.4 min
     - clean run, beside ``noc_tile_1333``
   * - ``noc_tile_1333``
     - 15.32 GB
     - 17.8 min
     - clean run, beside ``noc_tile``
   * - ``noc_top``
     - 24.46 GB
     - 23.2 min
     - clean run, alone; an earlier run beside ``noc_top_1333`` was stopped by the
       kernel at 8 min
   * - ``noc_top_1333``
     - 25.29 GB
     - 20.6 min
     - clean run, alone
   * - ``noc_top_eco``
     - 30.09 GB
     - 24.7 min
     - clean run, beside CI
   * - ``noc_top_eco_1333``
     - 27.53 GB
     - 19.8 min
     - clean run, beside CI
   * - CI, largest step
     - 11.80 GB
     - 9.9 min
     - the top's benches with coverage and mutants; every other step stays under
       6.2 GB

The peaks come at one to five minutes into a run. The top's two runs side by
side need some 50 GB, more than the machine has, so the top's and the ECO's runs
go one at a time, and the tile's pair side by side (31 GB of the 37.8 GB
budget). One CI run beside one top or ECO run fits. Two CI runs beside the
clean run's top run filled the machine once this session, and both were stopped
by hand. runs/memory_peaks.tsv holds these
figures for ``make signoff``.

Release 1.5
===========

The clean run of commit 96f30cf measured every configuration of both products
(build/memory/peaks.tsv of that run, now runs/memory_peaks.tsv): the tiles 15.30,
15.90 and 15.93 GB (the derivative's alone, in 9.9 minutes), and the tops 25.34,
28.72 and 28.91 GB, each alone. The derivative's tile would take the pair over
the 37.8 GB budget (47.1 GB), and beside a top it makes 41.3 GB, so it keeps a
turn of its own; the tops stay one at a time. The release runs of the tiles ran
one at a time beside the product's own checks, which peak far lower.

Release 1.6
===========

The clean run of commit 742d5d2 measured every configuration again (its
build/memory/peaks.tsv, now runs/memory_peaks.tsv): the tiles 15.91, 15.65 and
15.97 GB, and the tops 27.02, 27.06 and 26.43 GB, each top alone in 18 to 19
minutes. The plan is unchanged: the product's tiles side by side (31.6 GB), the
derivative's tile and each top alone. The tiles' release runs peaked at 15.73,
15.24 and 17.03 GB beside the own checks. The derivative top's bench, coverage,
netlist and mutant checks peaked at 11.1 GB for the whole process tree under
scripts/peak_memory.py, at 4 threads, against 11.7 GB for the product's
(runs/log_01_full_log.rst).
