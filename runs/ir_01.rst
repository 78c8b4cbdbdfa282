IR run 01: static drop at shift activity
========================================

This run measured the static IR drop of both levels while the chains shift, against the shares
of the 2.4% that the specification allows at the measured power: 0.6% in the tile, fed at its M6
pins, and 1.8% in the top, fed at the bump points of its sign-off configuration. It read the
routed tile and top of the current flow (DEF, SPEF), the kit's typical Liberty and, at the top,
the tile's typical view and LEF and the PHY's views.

.. code-block:: text

   make ir ir-bad check-macros check-macros-bad policy-gate policy-gate-bad

Both levels fail their shares. The bad inputs fail as they should, and the macro outline check
and the policy test on the final netlists pass.

Method
------

The script runs in OpenROAD. Every scan flop's output toggles once a shift period (the pattern
of alternating ones and zeros along every chain), the four shift phases run at 200 MHz with
every clock gate open (``scan_en`` and ``test_mode`` held at 1), ``fab_clk`` and the chiplet
clocks are stopped, and every input other than ``scan_in`` holds still. The reset synchronizers'
flops hold their state. The timer propagates the activity through the logic behind the flops,
and glitches are not counted.

OpenROAD's ``read_spef`` binds none of the layout's flat names that hold the divider (for
example ``u_router/_09968_``) to a database read from DEF, so the script sets each net's total
SPEF capacitance on the net as its wire load instead. That covers every routed net (31,434 in the
tile, 18,263 in the top), and the nets left out are the supplies and outputs that drive nothing.
The resistance of signal wires is left out of the slews.

M8 and M9 get 8.4e-3 and 8.9e-3 as their ``set_layer_rc`` resistance, the platform's values serve
M1 to M7, and the supply is 0.7 V. The tile is fed over its supply pins: with no source file,
``analyze_power_grid`` gave the same drop for every ``-source_type``, so it takes the M6 pins. The
top is fed at the 90 points a rail of ``[power] sources``, each a 1 um square on M9, and the
script fails if a point misses the net's top-layer wires. The tiles' timing views carry no power, so each
tile instance at the top draws the power of the tile's own run. The PHY's views carry none either,
so the PHYs draw nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - power at shift (mW)
     - VDD drop
     - VSS drop
     - share
     - verdict
   * - tile
     - 10.591
     - 0.76 mV, 0.109%
     - 9.70 mV, 1.385%
     - 0.6%
     - FAIL
   * - top
     - 3.584 own, 8 x 10.591 tiles (88.3)
     - 78.93 mV, 11.276%
     - 28.01 mV, 4.002%
     - 1.8%
     - FAIL

.. code-block:: text

   shift_ir: VSS worst drop 9.70 mV (1.385% of 0.70 V) at output3532 VSS at (5.9400, 59.9400), over 65374 pins
   shift_ir: VDD worst drop 78.93 mV (11.276% of 0.70 V) at u_tile_x3_y0 VDD at (470.6040, 68.1210), over 154224 pins
   shift_ir: VSS worst drop 28.01 mV (4.002% of 0.70 V) at u_tile_x1_y0 VSS at (213.0360, 67.7370), over 154224 pins

Tile: one VSS rail fed from one end
-----------------------------------

All 62 pins that sit more than 4 mV above VSS lie on the rail at y = 59.94 um, the lowest row of
the L's west arm.
In the west arm the M5 straps start at y = 60.187 um, so this rail has no via up to them and is
fed only through M1 and M2 from the east arm, about 60 um away. The blockage that keeps the grid
out of the notch while the grid is built reaches 59.94 um (half the box plus the core's offset)
in both directions, which covers that rail. VDD, whose lowest rail in the west arm lies at
60.21 um, drops 0.109%. The grid script's notch blockage should end at the notch's edge
(59.40 um) so that the rail of row 220 gets its vias, and the tile should then be run again. The
same rail limits the tile at the peak workload too.

Top: bump plan and thin upper metal
-----------------------------------

The VDD bump columns stand at x = 25.28 to 425.28 um and the VSS columns at 75.28 to 475.28 um,
100 um apart for each rail, and the die ends at 525.12 um. The last 100 um in the east hold no VDD
column, and the worst VDD pins lie on the tiles x = 3, which M8 must feed sideways from x = 425 um.
A scratch session on the same layout and power fed VDD over its whole M9 straps (the pins)
instead of the bump points. The drop fell to about a third, and it still exceeds the share, so
M8 and M7 with the tiles' pin connections also carry too much of it:

.. list-table::
   :header-rows: 1

   * - top VDD fed at
     - worst drop
     - lowest cell voltage, x 0 to 130 um
     - lowest cell voltage, x 390 um to the edge
   * - 90 bump points (sign-off's sources)
     - 78.9 mV, 11.28%
     - 0.6524 V
     - 0.6228 V
   * - whole M9 straps (diagnosis only)
     - 29.5 mV, 4.21%
     - 0.6868 V
     - 0.6717 V

Sign-off's IR check reads the same grid and sources at the peak workload's power, which has no
run on record yet. Bumps that alternate in both directions, a VDD column at the
east edge and wider or more M8 straps are the choices to weigh in the top's grid.

Bad inputs
----------

``make ir-bad`` feeds the tile at one point a rail on its north-east corner and fails with
56.985% (VDD) and 56.597% (VSS). ``make check-macros-bad`` reads a small DEF with PHY x2_y1 moved
30 um east and fails on the overlap with its tile's L (1,143.6 um2).
``make policy-gate-bad`` fails twice, once expecting the denied request to pass and once on a
tile netlist copy whose 16 ``m1_below_limit`` registers have D tied high.

Other checks of this run
------------------------

``make check-macros`` passes: 16 macros inside the die, all placed N, no two outlines overlapping,
and every PHY in its tile's notch, 4.014 um from the L. ``make policy-gate`` passes on the final
tile and top netlists with the kit's cell models, four-state and without delays. It programs
entry 2 of tile 0 over AHB-Lite, and an allowed read reaches chiplet 1 with the generation
stamped. A denied read gets an ERROR response at chiplet 0 and raises ``irq_violation``, its
record ``00180100_00130040`` (NO_ENTRY) is read from the log, and the pop clears the interrupt.

Not checked
-----------

The PHYs' own current, glitch power and current density were not checked. No figure here was
compared with sign-off's IR check, which has no run on record. Each tile's current enters the top's
grid through the macro model of ``analyze_power_grid``, whose worst pin is the tile's own terminal
node. The drop inside the tile was not added to the top's figure.
