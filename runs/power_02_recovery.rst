Power run 02: recovery at both levels
=====================================

The breakdown of release 1.1 (runs/power_01_breakdown.rst) put the tile's clock network first
(4.21 of 9.87 mW), the tile's registers and logic next, and at the top the SLVT cells (85% of its
leakage, 23% of its cells) and the clock taps. Each change below answers one of those items. Its
trial layouts are rows tile_11 to tile_19 and top_23 to top_30 of runs/runs.csv. Power, setup and
hold are sign-off's (``signoff run --only power,slack`` on the trials, whole runs on the final
layouts tile_19 and top_29); hold-buffer and SLVT shares are ``make checks``.

Changes and what each gained
----------------------------

Tree aimed at a softer edge (tile_11). The tile's leaves aimed at the 37.5 ps that the builder
takes from the libraries. Sign-off allows 60 ps at the typical corner, where the slew is about
two thirds of that at SS, so the leaves now aim at 55 ps at SS. Leaf buffers went from 1,070 to
1,040 and the tree's power from 2.31 to 2.16 mW: the tree's size is set by its balance, not by
the edge. The tile's clock slew at sign-off is now 37.1 ps at TT (24.7 ps in 1.1).

Hold repair with delay cells (tile_13, top_24). The platform bars every cell with ``xp`` in its
name, the kit's HB delay cells among them, so hold repair used BUFx2 and BUFx4. For the same area
HB4xp67 gives about 2.3 times a BUFx2's delay at SS. Hold repair alone may now take them. The
tile's hold buffers fell from 2.67% to 1.83% of cell area and from 2,087 to 1,765 cells, and the
top's from 6.21% (1,761 cells) to 3.13% (973) on top_27 and 4.76% (1,423) on the final top_29,
which was placed anew on the tile's new views. At the top the delay cells cost setup on the scan
outputs' paths, which the recover stage puts right (below).

Power-priced layout of the tile (tile_12, tile_14, tile_15). The layout tool prices power by a
test played from a dump of the tile bench's ports at the workload run, in global placement,
placement, the clock tree and the repairs. Alone it took the tile from 9.81 to 9.33 mW, 0.41 mW of
it in the clock tree, with setup +26.6 ps and hold +5.4 ps. Letting the tool also give spare
slack to power reached 9.00 mW (all stages) and 8.97 mW (placement alone), but left setup at
-2.4 and +5.5 ps and hold at -0.8 and -1.4 ps at sign-off, and was dropped. In global placement
alone it left setup 8.0 ps and hold 0.8 ps in the flow (tile_18's note) and was dropped too.

Threshold-voltage recovery (tile_16 to tile_18, top_23 to top_29). A stage between routing (the
top's ECO) and finish swaps each SLVT cell to LVT and each LVT cell to RVT, most slack first,
where every path through the cell keeps 20 ps of setup and the stage's hold margin (tile 5 ps,
top 2 ps) in every mode at SS and FF. Flavors share their cells' outlines and pins, so nothing is
routed again. Three faults were found on the way:

- tile_16 timed without wires, because the tool's extraction reaches its timer only when asked
  (``-for_timing``), and finished at -186 ps.
- top_23 checked only a cell's outputs. A register swapped from SLVT to RVT took 15 ps more setup
  time (``u_control/read_select[0]``, 19.6 to 4.3 ps). Every data pin now counts.
- tile_17 read the merged views constraints with both corners in one mode. Mesh inputs read up
  to 28 ps better there than in the finish stage's one-corner sessions, and the swaps took them
  to +2.2 ps (-7.6 ps beside spare slack given in global placement). The stage now reads each
  mode once a corner, as the top's ECO does.

On the final layouts the tile's recovery swapped 336 cells to LVT and 1,570 to RVT, and the top's
4,667 and 4,793. SLVT fell to 43 cells (0.1%) at the tile and 452 (2.9%) at the top, where the
steps below gave some cells back. At the top the swaps took the port and repair buffers' internal
power with them: the top's own cells with the PHYs' outputs went from 9.675 to 8.403 mW on trial
top_24, and its leakage from 0.594 to 0.101 mW.

Short paths and slow edges after the top's ECO (top_26 to top_29). The ECO repairs on the
extraction from before its own routes. Routed, its delay cells on the scan outputs' shift-hold
paths left one output's functional setup at 1.6 ps (``scan_out[84]``), and two of them drove
long wires with 328 ps edges at SS, over the 320 ps limit, which sign-off's electrical check
failed. A slew repair added to the ECO read the same stale wires and changed neither. The
recover stage now also steps cells on paths under the setup margin, and the drivers of edges over
their limit, down one flavor where hold keeps its margin. On top_27 33 cells took the output to
20.0 ps; on the final top_29 202 cells took the worst path from -21.9 to +13.1 ps and 6 drivers
brought every edge within its limit.

Bounded tile pins (tile_19). The tile's softer leaves made ``make check-tile-views`` fail:
``cpl_rst_n``'s setup arc into the fabric domain read 7.3 ps short at SS. The ideal-clock view of
the bounded pins read every check at the mean slew of all clock pins, and the reset
synchronizer's pin sits well off it. Each group of bounded pins now has an ideal-clock view of
its own at the mean slew of the registers that it reaches, and the check passes at SS, TT and FF
(worst +3.48 ps at SS, within the 1% term). The top was laid out again on the new views.

Output setup budgets and near ties. The flow's worst top output read 5.5 ps better than sign-off
in release 1.1. Both pick the register nearest the mean midway arrival, and on ``scan_out[135]``
two registers stood within 0.03 ps of it: the flow took ``u_relay_x2/out_wr_addr[3]`` (late
arrival 581.6 ps) and sign-off ``u_control/g_entry[7].stored[29]`` (575.9 ps). The output's setup
budget counts from the late arrival, so the pick moved it by 5.7 ps. The flow now counts each
output's setup budget from the earliest late arrival among the registers within 1 ps of the
reference's midway arrival, so that it never reads an output better than sign-off can.

Output hold budgets from the early arrival (top_30). The flow kept the reference register for
output hold budgets, which its timer reads at the late arrival. top_30 is top_26's flow with
those budgets counted from the reference's early arrival as sign-off counts them, and nothing
else changed. Its ECO left 1,039 hold cells against 973. By the end that each chain of hold cells
serves, the additions are 49 cells on the chiplet-side outputs (``cpl*_tx_data``, ``rx_credit``,
``link_up``, which had none), 15 on ``ahb_hrdata``, 10 on the scan outputs and 37 in logic ahead
of ports; the register and tile inputs' chains changed by a few cells each way. In top_19 and
top_20 of release 1.1 the same change left 1,800 BUFx2 and BUFx4 cells, which give about a third
of an HB cell's delay each. The flow keeps the late reading, which sign-off's hold passes.

Probe: synthesis-inferred clock gates. The breakdown's largest item is the tile's 1,698 ungated
registers, most of which have an enable in the RTL. Synthesis asked to gate enables of 8 bits
or more found 271 candidate bits, all with a late or untimed enable, and added no gate. The
enables that matter are also mostly high at the workload: the local port's pipeline (page and
data words, the monitor's two stages) loads on 79% of cycles (``m1_valid`` duty 0.786), so a gate
would save about a fifth of their clock pins' power. Only the monitor's open heads (92 bits,
0.09 mW of clock pins) load rarely. No RTL was changed.

Final figures
-------------

Whole sign-off runs on tile_19 and top_29 (runs/signoff/noc_tile.txt and noc_top.txt), and
``make power-report`` on them (runs/power_03.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top with the tiles, workload, SS
     - 88.65 mW
     - 83.04 mW (-6.3%)
   * - Tile: clock network, registers, logic, leakage
     - 4.21, 2.28, 3.21, 0.173 mW
     - 3.93, 2.26, 2.93, 0.138 mW
   * - Tile total
     - 9.872 mW
     - 9.255 mW (-6.3%)
   * - Top's own cells: clock network, registers, logic, leakage
     - 5.99, 0.67, 2.09, 0.594 mW
     - 6.13, 0.65, 1.74, 0.142 mW
   * - Top's own cells total
     - 9.346 mW
     - 8.666 mW (-7.3%)
   * - Shift, tile and top with the tiles
     - 8.49, 73.9 mW
     - 8.47, 72.5 mW
   * - SLVT, tile and top
     - 0.8%, 23.0%
     - 0.1%, 2.9%
   * - Hold buffers, tile and top
     - 2.67%, 6.21%
     - 1.83%, 4.76%
   * - Setup, hold at sign-off, tile
     - +18.9, +3.2 ps
     - +15.4, +5.4 ps
   * - Setup, hold at sign-off, top
     - +14.6, +1.85 ps
     - +13.2, +2.3 ps

The goals of at most 10% SLVT and 5% hold buffers at the top are met, as are the margins (setup at
least +10 ps and hold at least +1.5 ps at each level). The power goal, 10% under 88.65 mW, is missed
at 6.3% and stays in signoff/pending as ``power_goal``. The top's own tree grew by 0.13 mW, since
the balance's delay cells follow the tile's insertion. What is left is the tiles' clock network.
Its ungated registers load on most cycles at this workload, and the output ports' flit registers on
every one, so neither a clock gate nor the tools' pricing takes much more from it.
