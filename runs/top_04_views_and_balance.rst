Top runs 11 to 21 and tile run 10: views, clock balance and the flow's port budgets
==================================================================================

Release 1.0 (layout runs tile_09 and top_10) balanced the top's clock taps on a figure that
mixed two kinds of arrival, read the tiles' views at a fixed slew, and repaired output ports
against a budget that sign-off does not time. This record gives the comparison that found each
cause, the fix, and the figures before and after. Every layout run below was made in one
session at 8 threads, from the flow of the commit that this record comes with or its
predecessors in that session.

The tiles' insertion
--------------------

*Comparison.* Flat timing of the release 1.0 layouts (``make clock-report``, which now writes
``tile_insertion.tsv``) against the tile's views, pin by pin. Each arrival is taken midway
between early and late. The view's figure is the middle of its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, read at the pin's slew.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - pin slew (ps)
     - flat insertion, 8 tiles (ps)
     - view at the pin's slew (ps)
     - view at 20 ps, as the flow read it (ps)
   * - ``fab_clk``, SS
     - 9.0 to 11.2
     - 327.3 to 327.7
     - 327.7
     - 330.5
   * - ``fab_clk``, FF
     - 5.2 to 6.8
     - 187.6 to 188.0
     - 188.0
     - 190.6
   * - ``cpl_clk``, SS
     - 36.4 to 42.8
     - 221.2 to 222.5
     - 221.3
     - 217.3
   * - ``cpl_clk``, FF
     - 18.1 to 21.9
     - 125.1 to 125.6
     - 124.3
     - 124.5

The views state the tiles' insertion within 1.3 ps of flat timing once they are read at the
pin's slew. The 25 ps that release 1.0 recorded did not lie in the views. The items that the
comparison checked:

- *Slew at the clock pins.* The flow read every view at 20 ps, 3 ps long for ``fab_clk`` and
  4 ps short for ``cpl_clk``. It now interpolates at each pin's slew.
- *Derates.* The model writer includes the constraints' derates in the setup and hold arcs and
  writes the clock-to-output arcs and the clock tree paths without them. The top's sign-off
  applies its own derates once, to the clock-to-output arcs, so nothing is derated twice.
- *Common-path pessimism.* A view's arcs start at a port and share no clock path, so none
  applies inside it.
- *Latency and transition settings.* The views' SDC sets neither.
- *Order of SDC and SPEF.* Views written in either order came out byte-identical. The views now
  read the SPEF first, as the top's do, so that the budgets' reference registers are chosen on
  extracted arrivals.

*Cause.* The flow's balance compared the top's registers at their late arrival at SS, which the
5% derate lengthens, with the tiles' pins at their late arrival plus the view's middle, which is
not derated. The top's registers were therefore trimmed about 16 ps short of the tiles' (5% of
the 330 ps of insertion), and the rest came from the slew and from wires that the balance stage
read on its own extraction. The PHYs' delay chains were matched in the same way, and their
clocks came 23 to 29 ps ahead of their tiles' chiplet registers at SS and 19 ps at FF.

*Fix.* Every balance figure is now the mean arrival midway between early and late, at SS plus
at FF, on both sides (``flow/top/settings.tcl``, ``flow/top/cts.tcl``). The balance stage
measures the taps on the extraction that sign-off runs (``route.spef``), and then again on the
rerouted wires. It removed its delay cells with remove_buffers, which refused 31 of 42 as
constrained (RSZ-0097); it now joins each cell's nets and deletes it. With LVT ``BUFx2`` delay
cells the top's registers came 7 ps late at SS and 11 ps early at FF (run top_16), because those
cells are 1.81 times as slow at SS as at FF and the die 1.70 times. The taps' delay cells are
now SLVT ``BUFx4`` (1.49 times). The PHY chains keep LVT ``BUFx2``, which scale as the tiles'
chiplet trees do; in SLVT the PHYs came 13 ps late at FF (run top_17).

The tile's views against its netlist
------------------------------------

``make check-tile-views`` (*Porthcawl-NOC specification*, Timing views) failed at first only on
the tile's reset and tile ID pins, whose setup arcs took credit for up to 306 ps of clock
insertion that their ``set_max_delay`` bound excludes. Those pins now take their arcs from a view
written with ideal clocks. Without a clock transition that view read the registers' checks at a
sharp edge and came out 4 to 12 ps long; at the registers' mean clock slew it passes.

Port budgets in the flow
------------------------

Three differences between the flow's timing and sign-off's were found in these runs:

- *Output setup.* The router's timer takes an output budget's reference register at its early
  arrival and credits the clock path that the reference shares with the launch. Sign-off takes
  the late arrival. On ``ahb_hrdata[0]`` the flow read the early arrival (499.8 ps) plus 11.9 ps
  of credit where sign-off read 579.2 ps. The flow now counts each output's setup budget from the
  clock's edge less the reference's late arrival.
- *References with several scenes.* The helper that places the budgets chooses the register
  nearest the mean over every scene loaded, and the ECO loads four. It read a scan input into a
  tile 23 ps better than sign-off, and hold at SS 12 ps better. The ECO now reads each mode once
  for each corner, as a mode of its own, and every budget takes the register that sign-off takes
  at that corner.
- *Output hold.* The router's timer takes the reference at its late arrival for an output's hold
  budget, about 77 ps harder at SS than sign-off. Counted from the early arrival (runs top_19 and
  top_20), the ECO left 1,800 hold buffers at the top, 9.6% of its cell area against the
  specification's 7%. That change was taken back, so the flow stays pessimistic there.

The ECO repairs setup and hold a second time behind the first hold buffers. The scan outputs'
shift-mode hold is padded on the wires that limit their functional setup, and with one round a
south-row tile's scan output ended at +0.1 ps at SS (run top_16).

The balance stage put added delay cells on the nearest free site, which in a full channel lay
past the row's end for two cells, and sign-off's placement check failed (run top_22 before the
fix). Added cells are now left to the legalizer.

Results
-------

Whole sign-off runs on the layouts of runs tile_10 and top_22 (runs/signoff/noc_tile.txt and
noc_top.txt), flat timing and the clock report on the same layouts, against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (tile_09, top_10)
     - this record (tile_10, top_22)
   * - tile setup, hold at sign-off
     - +20.0 ps, +4.3 ps
     - +18.9 ps, +3.2 ps
   * - top setup, hold at sign-off
     - +16.0 ps, +3.5 ps
     - +14.6 ps, +1.85 ps
   * - top setup, hold in the flow's last report
     - +0.6 ps, +3.7 ps
     - +19.3 ps, +1.9 ps
   * - top ``fab_clk`` port-register skew at SS (window 41.65 ps)
     - 39.9 ps
     - 22.0 ps
   * - top's own registers against the die's mean ``fab_clk``, flat
     - -23.1 ps SS, -20.3 ps FF
     - +1.2 ps SS, -0.6 ps FF
   * - PHY clocks against their tiles' chiplet registers, flat
     - -23 to -29 ps SS, -16 to -21 ps FF
     - -5 to -12 ps SS, -8 to -11 ps FF
   * - flat timing of the top, setup, hold
     - +37.3 ps, +3.7 ps
     - +22.4 ps, +2.1 ps
   * - SLVT share, tile and top
     - 1.0%, 26.9%
     - 0.8%, 23.0%
   * - hold buffers, tile and top
     - 2.59%, 5.82%
     - 2.67%, 6.21%
   * - cell area, tile and top's own
     - 6,380.6 um2, 2,323.4 um2
     - 6,395.4 um2, 2,346.9 um2
   * - leakage at SS, tile and top's own
     - 0.180 mW, 0.712 mW
     - 0.173 mW, 0.594 mW
   * - power at the workload at SS, tile and top with the tiles
     - 9.87 mW, 88.1 mW
     - 9.87 mW, 88.7 mW

The release 1.0 figures at SS come from the power check at SS on those layouts (runs/ir_03.rst).
On the top's worst output port the flow still reads 20.1 ps where sign-off reads 14.6 ps. The
flow's session counts that port from a reference register whose late arrival is 5.5 ps later
than that of sign-off's reference; the choice of register near the mean was not traced further.
The top's hold margin of 1.85 ps, at FF in shift mode on a link register fed by a tile, is the
thinnest figure of the release.

Not run: chip-level timing with the top's views, and a trim of the PHY chains after routing in
the final flow.
