Grade run 01: release 1.2 at 750 ps, setup by class of path
=========================================================

Release 1.2's RTL and flow were laid out with ``fab_clk`` at 750 ps (the 1,333 MHz grade) and
its port budgets and crossing bounds taken from that period, through the clock tree and global
routes at both levels (runs tile_20 and top_32 of runs/runs.csv). scripts/study_classes.tcl,
which ``make study`` runs on a build's tree databases, then timed every endpoint at SS (0.63 V, 100 C, 5% derate, 25 ps setup uncertainty) on the placed database with
its tree, on global routes, and sorted the paths into classes by their endpoints and
startpoints. It then swapped every cell on a failing path to its SLVT twin, with nothing moved
or resized, and timed again. The tables of both runs, with the ten worst paths of each class and
their cell, wire and clock shares, are runs/grade_01_tile_paths.txt and
runs/grade_01_top_paths.txt, written by scripts/study_tables.py.

Tile
----

The tile misses by little. Its worst class is the output ports (-23.3 ps on the south port's
flit bits, 246 ps of cells and 12 ps of wire behind the output register), then the scan inputs
in the functional mode, the router's inputs (mesh ``rx_valid`` into the buffers' occupancy) and
one allocation-loop path at -1.5 ps. Every class closes once 117 cells on the failing paths are
SLVT.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - Worst with SLVT (ps)
   * - output ports
     - 413
     - 6
     - -23.3
     - +11.5
   * - scan inputs and outputs
     - 72
     - 12
     - -13.0
     - +0.9
   * - router inputs (mesh ports into the buffers' control)
     - 379
     - 7
     - -11.5
     - +11.1
   * - allocation loop
     - 1,374
     - 1
     - -1.5
     - +11.0
   * - buffer writes
     - 12,133
     - 0
     - +8.9
     - +8.9
   * - boundary FIFOs, fabric side
     - 1,929
     - 0
     - +9.3
     - +9.3
   * - monitor check stage
     - 3,327
     - 0
     - +11.9
     - +12.0
   * - route compute
     - 911
     - 0
     - +95.3
     - +95.3
   * - monitor range table
     - 2,306
     - 0
     - +119.0
     - +119.0

The allocation loop's worst path on these routes runs from a west buffer head's request register
through allocation to an east buffer head (574 ps of cells, 10 ps of wire, launch clock and
clock-to-output at 431 ps, capture clock at 307 ps). Its placed worst path with ideal clocks,
which the specification records with each run, is in each tile row of runs/runs.csv from tile_21
on. The tile's layout went on to routing: after extraction the flow's last report read -7.7 ps,
on a scan input's functional path (``scan_in[15]`` through an RVT input buffer).

Top
---

The top misses by more, on four classes that all cross the die. The configuration relays'
word registers reach the south-row tiles' ``cfg_wr_*`` pins (-101.9 ps, 338 ps of repeaters and
84 ps of wire), the control block's record acknowledge and capture registers reach and read
tile x0_y0 (-124.3 ps), the scan inputs reach the tiles' scan pins from the north edge
(-107.6 ps) and a bump input of chiplet 3 reaches its PHY (-82.6 ps, 268 ps of it wire). The link
registers keep +44.1 ps and tile-to-tile credit paths over 200 ps. The test controller holds no
register of its own, so its paths count among the scan ports.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - Worst with SLVT (ps)
   * - AHB-Lite slave and log
     - 2,924
     - 77
     - -124.3
     - -108.0
   * - scan ports
     - 392
     - 130
     - -107.6
     - -107.6
   * - configuration relays
     - 504
     - 39
     - -101.9
     - -64.4
   * - bump ports
     - 1,136
     - 9
     - -82.6
     - -72.5
   * - link registers and channels
     - 4,080
     - 0
     - +44.1
     - +44.1
   * - tile to tile
     - 40
     - 0
     - +204.8
     - +204.8

SLVT alone buys 10 to 37 ps on these classes and nothing on the scan ports, whose paths run
through port buffers that the flow holds. What closes them is the buffering of the long wires,
which the flow's route stage and ECO do on the routed layout: the route stage's repair on global
routes took the top from -219.1 ps (clock tree stage) to -77.0 ps, and the ECO and recovery to
+1.8 ps setup and +1.9 ps hold in the flow's last report. No class missed by more than sizing,
buffering and threshold voltage can give, so no RTL was retimed.

Not checked
-----------

The classes are named from endpoint and startpoint names alone. A path that ends at a port is
counted under the port's class whatever it passes through. The SLVT pass swaps cells only; it
does not resize them or move them, so it is a lower bound of what threshold voltage buys with
sizing.
