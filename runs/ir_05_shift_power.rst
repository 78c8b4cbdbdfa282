IR run 05: shift power from sign-off's database
===============================================

Every figure here was taken on release 1.2's layouts (runs tile_19 and top_29, commit 3c22ad1),
with the whole sign-off runs of both levels from that release as input. All runs are at SS,
0.63 V, with the kit's wire values.

``make ir`` found 3.344 mW of shift power in the top's own cells, where ``make power-report``
finds 4.767 mW for the same activity, and 8.616 mW in the tile against 8.468 mW. The IR script
read the flow's final DEF and SPEF, and set each net's D_NET total on the net as a lumped load,
since read_spef could not bind the flat names to a database read from DEF. It read the project's
own views of the tile and the PHY, and no driving cell or load at the ports. The power report
reads what sign-off's power check reads. That is the routed database, sign-off's own SS
extraction, the port loads and driving cells from sign-off's SDC, and sign-off's copies of the
block views.

``make ir`` now reads each level in the same way as the power report, through one procedure in
scripts/report_settings.tcl that both scripts call, and then applies the shift activity of
scripts/shift_activity.tcl. The grid analysis takes each instance's power from the timer, so it
distributes exactly the power that the script reports. With the shared procedure the power
report wrote the same summaries, reports and cell tables as before, in all four runs. The IR
script then compares its total with ``total_mw`` in the power report's
``build/own/power/<level>_shift/summary.txt``, and at the top also its own cells with
``cells_mw``. It fails when the two differ by more than 1%, or when the summary is missing, has
an unreadable line or lacks a figure, or is of another level, design, activity or corner. Make
refuses a summary older than sign-off's layout, and ``own-checks`` now runs ``power-report``
ahead of ``ir``. ``make ir-bad`` gains a case that gives the tile a summary with its figures
halved (tests/cases/ir_tile_shift_power_half.txt).

.. code-block:: text

   shift_ir: power at shift 8.468 mW here and 8.468 mW in build/own/power/tile_shift/summary.txt, 0.00% apart
   IR PASS tile: VDD 0.116%, VSS 0.121% of 0.63 V against a share of 0.60%, 8.468 mW at shift, corner SS
   shift_ir: power at shift 72.512 mW here and 72.512 mW in build/own/power/top_shift/summary.txt, 0.00% apart
   shift_ir: power of own cells 4.767 mW here and 4.767 mW in build/own/power/top_shift/summary.txt, 0.00% apart
   IR PASS top: VDD 0.907%, VSS 0.929% of 0.63 V against a share of 1.80%, 4.767 mW in own cells and 8 x 8.468 mW in noc_tile at shift, corner SS
   IR FAIL tile: power at shift 8.468 mW here and 4.234 mW in tests/cases/ir_tile_shift_power_half.txt, 100.00% apart, more than 1%

The grid analysis states 8.47e-03 W for the tile and 7.25e-02 W for the top, in agreement with
these totals to the three digits that it prints.

Results
-------

The "before" column is ``make ir`` of release 1.2, run again on the same build. It repeats the
shift figures of runs/ir_04.rst. Each power figure gives its difference from the power report in
parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before
     - After
     - ``make power-report``
   * - tile power, shift
     -
     - 8.616 mW (+1.75%)
     - 8.468 mW (0.00%)
     - 8.468 mW
   * - top's own cells, shift
     -
     - 3.344 mW (-29.85%)
     - 4.767 mW (0.00%)
     - 4.767 mW
   * - top with tiles, shift
     -
     - 72.272 mW (-0.33%)
     - 72.512 mW (0.00%)
     - 72.512 mW
   * - tile, shift, VDD / VSS
     - 0.6%
     - 0.119% / 0.126%
     - 0.116% / 0.121%
     -
   * - tile, shift, VDD / VSS, metal at 100 C
     -
     - 0.153% / 0.163%
     - 0.150% / 0.157%
     -
   * - top, shift, VDD / VSS
     - 1.8%
     - 0.922% / 0.944%
     - 0.907% / 0.929%
     -
   * - top, shift, VDD / VSS, metal at 100 C
     -
     - 1.192% / 1.220%
     - 1.173% / 1.200%
     -

Both levels pass their shares with a wider margin than before. The worst points have not moved.
At the tile they are ``u_router/rebuffer5065`` on VDD and ``u_router/u_crossbar/_1241_`` on VSS
(0.73 and 0.76 mV), and at the top the supply pins of the south-row tiles ``u_tile_x3_y0`` and
``u_tile_x1_y0`` (5.72 and 5.85 mV). The top's own cells now draw 1.42 mW more, but the eight
tiles draw 1.18 mW less, and at the tiles' pins the tiles count for more.

Runs
----

.. code-block:: text

   make power-report THREADS=4
   make ir THREADS=4
   make ir-bad THREADS=4

``make power-report`` took 9.0 minutes, ``make ir`` 6.1 and ``make ir-bad`` 3.5. The old scripts
were run once more from an export of the release commit, with their output in a folder of its
own, to give the "before" column and the power report's figures to compare against. The missing
summary, the summary older than the layout, the summary without ``total_mw`` and the summary with
an unreadable line were each run once through ``make ir-tile``, and each gave an ``IR FAIL`` line
and a nonzero exit.

Not checked
-----------

Sign-off was not run again. The workload figures are sign-off's ir checks and did not change.
The new order of ``own-checks`` has not yet run in a clean ``make signoff``. The cause of the
old gap in the top's own cells was not split between the parasitics, the port settings and the
block views.
