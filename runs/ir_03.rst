IR run 03: static drop at the slow corner
=========================================

The specification states every target at SS, 0.63 V and 100 C, the static drop limit among
them (*Porthcawl-NOC specification*, Power). Until this run the sign-off power and ir checks ran
at their default, the typical corner at 0.70 V, and ``make ir`` read the kit's TT Liberty and the
tile's and PHY's typical views and took its percentages against 0.70 V. No drop had been measured
at the corner of the limit.

Both sign-off configurations now set ``corner = "SS"`` in their ``[power]`` table. The kit's SS
Liberty states 0.63 V, so the drop is taken against that supply and ``power.volts`` is not set
(1.684 mV reads as 0.2673% at the tile). ``make ir`` takes ``IR_CORNER = SS`` and
``IR_VOLTS = 0.63``: the script reads the kit's SS Liberty of every flavor, and at the top the
tile's and the PHY's SS views. It fails when a plain Liberty file states another VDD than the
run's supply, and when the tile's shift power comes from a run at another corner (the tile's
``power.txt`` now carries a ``corner`` line).

Every run below read the layouts of runs tile_09 and top_10. Sign-off read the same DEF and
netlists as the whole runs of release 1.0, and ``make ir`` loaded the same nets and wire
capacitance as in runs/ir_02.txt.

.. code-block:: text

   signoff validate signoff/noc_tile.toml
   signoff validate signoff/noc_top.toml
   signoff run signoff/noc_tile.toml --only power,ir -j 4 -v --out build/ir_ss/tile
   signoff run signoff/noc_top.toml --only power,ir -j 4 -v --out build/ir_ss/top
   signoff run build/ir_ss/config/noc_top.toml --only power,ir -j 4 -v --out build/ir_ss/top_tiles
   make ir
   make ir-bad

The tile run took 5.0 minutes, each top run 7.4 to 7.6 minutes, ``make ir`` 5.0 and
``make ir-bad`` 2.0. Their lines are in runs/ir_03.txt.

The top's tile current
----------------------

At the top each tile counts with the power of its own sign-off run, which the levels check
reads. A run with ``--only power,ir`` does not run that check, and the top's power then holds no
tile current:

.. code-block:: text

   pass total: 9.123 mW on the run test=workload, mode func, corner SS
   note: the power of d2d_phy, noc_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   pass drop/VDD: 0.82127 % (at most 1.8), 5.17 mV at clock_g1_control_gates_repeater0 (382.05, 282.15)

Those 0.82% and 0.96% are the strip's own drop and not the top's figure. The top was therefore
run a second time from a scratch configuration outside the project, which includes
signoff/noc_top.toml and adds ``power.macro_mw.noc_tile = 9.8678``, the tile's SS power above.
That run read 88.07 mW and put the worst drop on the south-row tiles' supply pins, where the
whole run of release 1.0 had it. Its figures are the top's workload figures below.

Results
-------

The tile's shares are 0.6% and the top's 1.8% (``ir_drop_pct`` in the two limits files). The sum
of both levels at 1.25 times the power is held to 3% a rail. The TT figures are release 1.0's
(whole sign-off runs and ``make ir``).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - TT, 0.70 V (release 1.0)
     - SS, 0.63 V (this run)
     - verdict at SS
   * - tile power, workload
     -
     - 12.20 mW
     - 9.87 mW
     -
   * - top power with tiles, workload
     -
     - 108.14 mW
     - 88.07 mW
     -
   * - tile, workload, VDD
     - 0.6%
     - 0.24% (1.68 mV)
     - 0.24% (1.48 mV)
     - pass
   * - tile, workload, VSS
     - 0.6%
     - 0.27% (1.90 mV)
     - 0.27% (1.68 mV)
     - pass
   * - top, workload, VDD
     - 1.8%
     - 1.12% (7.82 mV)
     - 1.12% (7.05 mV)
     - pass
   * - top, workload, VSS
     - 1.8%
     - 1.12% (7.81 mV)
     - 1.12% (7.03 mV)
     - pass
   * - both levels x 1.25, workload, VDD
     - 3%
     - 1.70%
     - 1.69%
     - pass
   * - both levels x 1.25, workload, VSS
     - 3%
     - 1.74%
     - 1.73%
     - pass
   * - tile, shift, VDD
     - 0.6%
     - 0.125%
     - 0.126%
     - pass
   * - tile, shift, VSS
     - 0.6%
     - 0.123%
     - 0.125%
     - pass
   * - top, shift, VDD
     - 1.8%
     - 0.922%
     - 0.925%
     - pass
   * - top, shift, VSS
     - 1.8%
     - 0.944%
     - 0.945%
     - pass
   * - both levels x 1.25, shift, VDD
     - 3%
     - 1.31%
     - 1.31%
     - pass
   * - both levels x 1.25, shift, VSS
     - 3%
     - 1.33%
     - 1.34%
     - pass

The TT workload sum for VSS is 1.74% as the README gives it, from rounded rows; from the
unrounded figures it is 1.73%.

The shares hold at SS with the same margin as at TT. At 0.63 V the cells draw about 19% less
power (tile 12.20 to 9.87 mW, shift 10.63 to 8.62 mW), since internal and switching energy
scale with the square of the supply, and the tile's leakage rises from 0.018 to 0.180 mW, which
is small. The current falls by about 10% and so does the supply, so the drop as a share of the
supply stays within 0.01 points of the typical figure. The worst points did not move: the tile's
VDD at ``output3255`` on the east edge and VSS at ``clkbuf_leaf_0__1766_``, and the top's at the
supply pins of tiles x3_y0 (VDD, 470.604, 68.121 um) and x1_y0 (VSS, 213.036, 67.737 um), which
the M7 straps feed from the mesh across the north row. The top's share holds with up to 1.6
times the current or grid resistance that it has now.

Bad inputs
----------

``make ir-bad`` fails twice as it should. The tile fed at one point a rail reads 57.280% (VDD)
and 56.902% (VSS), and a top given the tile's shift power from a TT run
(tests/cases/ir_tile_power_typical.txt) stops before it reads the layout.

Not run or not checked
----------------------

No whole sign-off run was made at SS at either level. The top's SS workload figure rests on
``power.macro_mw`` in a scratch configuration, with the tile's power from its ``--only`` run, and
not on the levels check. A whole run of the top reads the tile's power from the tile's run in
build/signoff/noc_tile, which still holds release 1.0's TT run (12.2 mW): run the tile's whole
sign-off first, as ``make signoff`` does.

runs/signoff.csv was not renewed. It holds ``power_mw`` of 12.1976 (tile) and 108.143 (top) at
TT, and the SS figures lie about 19% below them, so the record check of the next whole run will
fail until the figures are recorded again with ``--record``.

Sign-off gave the grid the same layer resistances at SS as at TT (its ir scripts of both runs),
and the shift script takes the platform's. Neither scales the metal to 100 C. The PHYs draw only what their Liberty states (0.34 mW of pin switching in all), and
glitch power and current density were not checked, as in runs 01 and 02.
