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
   :widths: 26 14 60

   * - Run
     - Peak
     - Notes
   * - ``noc_tile``
     - 15.99 GB
     - at 2.2 min, 14.9 min in all, beside ``noc_tile_1333``
   * - ``noc_tile_1333``
     - 16.21 GB
     - at 2.0 min, 14.8 min in all, beside ``noc_tile``
   * - ``noc_top``
     - 24.15 GB or more
     - at 1.3 min; the kernel stopped the run at 8 min, beside ``noc_top_1333``
       and a 4-thread ECO stage

The top's two runs side by side therefore need some 48 GB, more than the
machine has, and the top's and the ECO's runs go one at a time. The clean run of
this release measures the rest, and runs/memory_peaks.tsv takes its figures.
