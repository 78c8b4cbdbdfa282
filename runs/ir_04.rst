IR run 04: static drop of release 1.2
=====================================

The workload figures are sign-off's ir checks in the whole runs on layouts tile_19 and top_29
(runs/signoff/noc_tile.txt and noc_top.txt); at the top each tile draws the 9.255 mW of its own
run. The shift figures are ``make ir`` on the same layouts. Both read the kit's SS Liberty at
0.63 V and the kit's wire values. Release 1.1's figures are those of runs/ir_03.rst.

``make ir`` now also states each drop with the metal at 100 C, the specification's corner. The
kit's wire values state no temperature and are taken to hold at 25 C. Copper's resistance rises by
0.39% a kelvin (CRC Handbook of Chemistry and Physics, resistivity of metals), 1.29 times over
75 K, and thin lines rise somewhat less, so the factor is an upper bound. Every wire and cut of
the grid scales alike while the cells' currents stay, so each drop scales by the same factor. The
workload rows below are scaled in the same way. Sign-off's ir check, and every verdict here,
reads the kit's values unscaled.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
     - Release 1.2, metal at 100 C
   * - tile power, workload
     -
     - 9.87 mW
     - 9.25 mW
     -
   * - top power with tiles, workload
     -
     - 88.65 mW
     - 83.04 mW
     -
   * - tile, workload, VDD / VSS
     - 0.6%
     - 0.24% / 0.27%
     - 0.28% / 0.27%
     - 0.36% / 0.35%
   * - top, workload, VDD / VSS
     - 1.8%
     - 1.12% / 1.12%
     - 1.36% / 1.41%
     - 1.75% / 1.82%
   * - both levels x 1.25, workload, VDD / VSS
     - 3%
     - 1.70% / 1.73%
     - 2.05% / 2.10%
     - 2.64% / 2.71%
   * - tile, shift, VDD / VSS
     - 0.6%
     - 0.125% / 0.130%
     - 0.119% / 0.126%
     - 0.153% / 0.163%
   * - top, shift, VDD / VSS
     - 1.8%
     - 0.93% / 0.95%
     - 0.92% / 0.94%
     - 1.19% / 1.22%

Every figure passes its limit at the kit's values, and the sums at 1.25 times the workload pass the
3% limit with the metal at 100 C too. The top's own figure at 100 C (1.82% on VSS) would sit just
over its 1.8% share. The share is the project's split of the 3% limit, and the sum stays within it.

The top's worst drop moved. In release 1.1 it stood on the south-row tiles' supply pins; in
release 1.2 it stands at the control strip's clock repeaters beside the group muxes
(``clock_g0_relay_x1_repeater0`` at 338.4, 282.2 on VDD and ``clock_g0_link_v_x0_repeater0`` on
VSS), 8.6 and 8.9 mV. The tiles draw 6% less, which lowers the drop at their pins. The top's own
tree grew by 0.13 mW, and the recovery stage gave 202 cells on the top's short paths a faster
flavor. How much of either stands in the strip was not measured. The grid is unchanged.
