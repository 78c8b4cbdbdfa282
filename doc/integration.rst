================================
Porthcawl-NOC integration notes
================================

``noc_top`` is handed to chip integration as one hardened block that contains the
eight router tiles, their PHY black boxes, the link registers, the control block
and the test controller. These notes say how the block is built, what each
hand-off view holds, and what you need to connect and bring it up. The ports are
listed in *Porthcawl-NOC interface*, and the sizes and budgets are derived in
*Porthcawl-NOC specification*. The README of the project says whether each level
is signed off and gives the measured results against the targets.

Assembly
========

The tile ``noc_tile`` is hardened once and placed eight times, unmirrored, in a
4 x 2 array with plain channels of 9.984 um between tiles and about the same
width at the die's south and west edges. The tile's box is square, and its side
is a multiple of 2.16 um so that every placed tile lands on the top's sites, rows
and tracks. Instance ``u_tile_x{X}_y{Y}`` sits in column X (west to east) and row
Y (south to north) and is tile number N = 4Y + X. For a tile side s and an array
origin e, the die is 4s + 3 x 9.984 um + 2e wide. The origin is the nearest to
9.984 um, in steps of 0.048 um, at which the global router finds a way out for
every tile pin: 9.984 um for the full-size product and 10.080 um for the
derivative. Above the north row, a lane of 24.96 um takes the test and
configuration wires of both rows, and a control strip along the north edge holds
the control block, the test controller and the AHB, test and clock ports. The
strip is sized from the top's own cells and is at least 12.96 um tall, so the
die height follows each synthesis. The sizes of the tile, the PHY and the top in
a hand-off stand in its manifest.

Release 1.6 moved pins of both products' tops. The full-size product's die is
2.16 um taller (525.120 x 296.592 um), so its north-edge pins stand 2.16 um
higher, and its chiplet ports are where they were. The derivative's array moved
0.096 um north and east (die 508.032 x 288.048 um), and its chiplet ports with
it; its north-edge pins stand 2.256 um higher and 0.096 um further east.

Two products are built from the same RTL and flow, each with a hand-off of its
own: the full-size product, whose mesh VC buffers hold 8 entries (build/handoff),
and a derivative whose buffers hold 6 (build/d6/handoff, *Porthcawl-NOC
specification*, VC_DEPTH 6 derivative). The derivative's tile is smaller, so its
die is too; its ports, pins, clocks, modes and constraints are the product's.
The policy lock (CTRL[1]) is part of the control block in both. Each level
carries spare cells for later metal-only fixes (*Porthcawl-NOC specification*,
Spare cells).

The E and W link registers sit in the three vertical channels, and the N and S
link registers and the south row's configuration relays in the middle horizontal
channel. Credit wires cross the channels unregistered. Wires from the control
strip to the south row cross the north row on M7, which the tiles leave free
because they route only up to M6. The mesh ports at the edges of the array are
tied off inside the top.

Pins of the block
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Layer
     - Place
   * - ``fab_clk``
     - M5
     - north edge, at the middle of the die
   * - ``ahb_*``, ``irq_violation``, ``fab_rst_n``, ``test_mode``, ``scan_en``,
       ``shift_clk*``, the top's own ``scan_in`` and ``scan_out`` bits
     - M5
     - north edge, either side of ``fab_clk``
   * - tile N's ``scan_in`` and ``scan_out`` bits
     - M5
     - north edge, in a span of 40 um over column X, shared by the column's two
       tiles and centred over their scan pins
   * - ``cpl{N}_*``
     - M7
     - over PHY N, in a row 1 um above its south edge
   * - ``VDD``, ``VSS``
     - M9
     - the straps of the top's supply mesh

PHY and bumps
=============

PHY in the notch
----------------

Each tile is an L whose south-west quarter is left empty, with no rows, no tile
metal and no LEF obstruction. ``u_phy_x{X}_y{Y}`` (``d2d_phy``) is placed in that
notch with its north and east edges 4 um from the notch's inner edges, rounded
down to the 0.048 um track grid. That gap takes the local port's wires. The PHY's
LEF outline must fit inside the notch, a square of half the tile side, with that
gap to spare. Its tile-side pins face the notch's inner edges (``lcl_rx_*`` on
the north edge, ``lcl_tx_*`` on the east edge) on M4 and M5, and its bump-side
pins lie on its west and south edges. Its supply pins are M6 straps, which the
top's M7 straps reach.

The PHY holds one register each way on its tile's chiplet clock, so every
``cpl{N}_*`` signal is one chiplet cycle later at the bumps than at the tile.
Sign-off compares instance bounding boxes and reports each PHY as overlapping
its tile. That report is expected, and the project's own macro check compares
the LEF outlines of the L and the PHY.

Chiplet ports
-------------

Over a PHY only M7 is free for signals, and it runs north to south. Each of
chiplet N's ports therefore takes an M7 track of its own over PHY N, and its wire
drops straight off the PHY's south edge. The ports stand in the order of the
PHY's bump-side pins round its south-west corner (the west edge from south to
north, then the south edge from west to east), followed by ``cpl{N}_rst_n`` and
``cpl{N}_clk``. Tracks within 0.35 um of an M7 supply strap's edge are left out.
Each port's buffer stands in the rows just below its tile, since the notch has no
rows of its own.
The M8 and M9 supply mesh runs over these ports, so you must bring the chiplet's
signals down to them between the mesh straps.

Supply bumps
------------

VDD and VSS bumps alternate along rows and columns alike (a checkerboard) on a
50 um array over the whole die. The first bump centre is 25 um from the die's
south and west edges and is VDD, a bump is VDD where its column and row numbers
add up to an even number, and a bump is placed wherever its 16 um pad fits inside
the die (60 bumps, 30 of each net). Under the bumps the top has an M9 mesh running
north to south and an M8 mesh running east to west. Each mesh has 2 um straps
with one strap of each net every 10 um, so VDD and VSS alternate every 5 um; the
mesh is offset from the die's origin so that every pad covers two straps of its
own net. The VDD and VSS pins of ``noc_top.lef`` are these M9 straps. M7 straps,
0.544 um wide with each net every 20 um, carry the supply down to the tiles' and
PHYs' M6 pins and to the top's own rows, where M5 and M6 straps at the tile's
pitch of 5.4 um and via stacks reach the M1 and M2 rails.

The IR analysis of the top is fed at three points along each M9 strap of a
bump's own net under its pad, at the pad's centre line and a quarter of the pad
above and below it. ``scripts/bump_sources.py`` writes these points from the
top's power-grid DEF into the top's shared sign-off configuration
(``signoff/noc_top.common.toml``), and must be run again
when the top's floorplan changes the die size.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Clock
     - Period
     - Distribution in the top
   * - ``fab_clk``
     - 0.833 ns, or 0.750 ns for the 1,333 MHz grade
     - Enters at the middle of the north edge and reaches the eight tiles'
       ``fab_clk`` pins through a balanced H-tree. The top's own registers are
       balanced against the tiles' insertion delay.
   * - ``cpl{N}_clk``
     - 1.000 ns
     - Reaches tile N's ``cpl_clk`` pin and PHY N's ``clk`` pin. The PHY branch is
       delayed, at each corner, to the tile's chiplet-domain insertion delay taken
       from its Liberty view, so the PHY-to-tile paths hold at FF without hold
       buffers on every bit.
   * - ``shift_clk0`` to ``shift_clk3``
     - 5.000 ns
     - Buffered by the test controller to every tile and to the top's own scan
       groups. The tester drives the four phases, rising at 0, 1.25, 2.5 and
       3.75 ns, each high for half the period.

The eight chiplet clocks are asynchronous to ``fab_clk`` and to each other. Each
must run no faster than ``fab_clk``, because the ingress FIFO relies on the fabric
side reading it faster than the chiplet writes it.

Resets
======

``fab_rst_n`` resets the whole fabric and the control block. ``cpl{N}_rst_n`` goes
straight to tile N's ``cpl_rst_n``. Both are asynchronous and active low, and
both clocks must run during every reset. What each reset clears is given in
*Porthcawl-NOC specification*, section Resets and the boundary.

Reset sequence
--------------

1. Start ``fab_clk`` and every ``cpl{N}_clk``, with ``test_mode``, ``scan_en`` and
   the four shift phases held low.
2. Assert ``fab_rst_n`` and every ``cpl{N}_rst_n``, in any order, and hold each
   low for at least the time given in *Porthcawl-NOC specification*, section
   Minimum reset length.
3. Release the resets. The tiles take a mesh flit, a configuration write or an
   epoch pulse from the third ``fab_clk`` rising edge after ``fab_rst_n`` rises,
   and the AHB-Lite slave ignores a transfer whose address phase ends at the
   first or second edge (*Porthcawl-NOC interface*, section When requests meet).
   Start your first AHB transfer with its address phase ending at the third
   edge or later.
4. Program each tile's range table and token bucket over AHB-Lite, with the
   POLICY or POLICY_ALL registers (*Porthcawl-NOC interface*, sections AHB
   registers and Configuration words), and then CTRL and EPOCH_PERIOD. A fabric
   reset leaves every range-table entry invalid, so until an entry is written
   every well-formed request from a chiplet is denied with NO_ENTRY, answered
   with an ERROR response and logged.
5. Each chiplet waits for ``cpl{N}_link_up``, announces its free receive slots
   with ``cpl{N}_tx_credit`` pulses and sends only with the slot credits that it
   receives. The time until the link comes up is bounded in *Porthcawl-NOC
   specification*, section Drain and link-up, and the chiplet must wait for the
   signal, not for a fixed time.

Any chiplet may be reset alone while the rest of the fabric runs, with its
``cpl{N}_rst_n`` held low for the same minimum time. Its tile then lowers
``cpl{N}_link_up``, discards traffic addressed to it, and answers requests to it
with ERROR responses. Every chiplet must follow the rules given in
*Porthcawl-NOC specification*, section Chiplet rules. When ``cpl{N}_link_up``
falls, which every fabric reset causes, it drops the requests that it holds as
responder and abandons its own outstanding requests. While the link is low it
clears its credit counters, sends nothing, and accepts the error tail that
closes a packet cut short by a fabric reset. It discards a packet as cut when its
tail arrives while the link is low or before the length + 1 data flits that the
head announces, and keeps every other packet whatever its data. It matches
responses on source ID and tag.

Scan and test
=============

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``fab_clk`` and the chiplet clocks
   * - ``shift``
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``, one per scan group

The top has 200 scan chains, each with its own ``scan_in`` and ``scan_out`` bit.
Bits [24N+23:24N] are tile N's chains, 6 per scan group, and bits [199:192] are
the top's own, 2 per group. Every chain holds at most 600 flops and stays inside
one group, and each chain is shifted by one phase. In a tile, the
chiplet-domain flops are in group 3 and shift on ``shift_clk3``. Drive the four
phases as a set, because the staggering limits the current that the tester
supply must deliver on any one edge.

The hand-off gives the order of every chain in ``scan_chains.tsv`` of each level,
one line per flop from the ``scan_in`` end, with its group and clock domain. The
tile's chains are numbered as its own ``scan_in`` bits, and the top's own chains
are numbered from 0 for bits 192 to 199. Each tile chain ends on an output
stage beside its ``scan_out`` pin, which is the chain's last line, and each of the
top's chains ends on its last flop. Every scan flop and every output stage drives
the next from its inverting output, so in a chain of L lines the bit shifted in
at edge k appears at ``scan_out`` after edge k + L - 1, inverted when L is odd.

Test sequence
-------------

1. Hold every reset pin high, and stop ``fab_clk`` and every ``cpl{N}_clk`` low
   with the four phases low.
2. Set ``test_mode`` to 1 and then ``scan_en`` to 1. ``test_mode`` switches the
   clock muxes of every tile and of the top, and must change only while the
   clocks that they select are stopped. The chiplet clocks may then run again,
   because in test mode each tile takes ``shift_clk3`` in place of its chiplet
   clock, and only the PHYs, which have no scan, use them.
3. Shift with the four phases running together, a quarter period apart. Change
   each chain's ``scan_in`` at the falling edge of its phase and sample its
   ``scan_out`` there, as the shift simulation does.
4. Stop the phases and the chiplet clocks low, set ``scan_en`` to 0 and then
   ``test_mode`` to 0, and start ``fab_clk`` and the chiplet clocks again.
5. Apply the reset sequence above before any functional traffic, because the
   chains leave every flop, the reset synchronizers aside, in an arbitrary state.

Only the ``func`` and ``shift`` modes are specified and timed. A capture cycle
(``test_mode`` 1 with ``scan_en`` 0) is timed by neither mode's constraints.

Power
=====

The static IR-drop limit and its shares between the tile and the top are derived
in *Porthcawl-NOC specification*, section Power. Both the peak workload and the
shift workload are analysed at both levels, by the sign-off runs and by
``make ir``, and those results are not part of the hand-off folder.

At SS and the peak workload a tile draws 9.25 mW and the top with its eight tiles
83.04 mW (runs tile_19 and top_29). With the chains shifting at 200 MHz a
tile draws 8.47 mW and the top with its tiles 72.51 mW. The chip's supply
plan should take these at the SS corner of the specification. They come from
simulated activity without cell delays, so glitch power is left out.
``make power-report`` breaks each figure down by group, unit and threshold
voltage (*Porthcawl-NOC specification*, Power at the workload and at shift).

Hand-off views
==============

``make handoff`` writes the hand-off into ``build/handoff`` from the final
databases of both levels. It takes the layouts as they stand and rebuilds
none of them. It stops, naming each file, if any input is missing or empty, and
it is redone when the content of any input changes, as the layout stages are.
``make handoff-bad`` shows it stopping without the tile's layout, and refusing a
fast Liberty view handed off under the slow corner's name.

The folder holds one subfolder for each of ``noc_tile``, ``noc_top`` and
``d2d_phy``, a manifest (``manifest.txt``) and the sums of every file
(``SHA256SUMS``, for ``sha256sum -c``). The manifest names the two databases the
views come from, with their sums, and gives each file's view, corner, mode,
size, sum and source. The top's LEF and Liberty views are written by the
hand-off itself, into its work folder, and their logs stay there.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - How it is made
   * - GDS
     - ``noc_tile.gds``, ``noc_top.gds``
     - The finished layout's DEF streamed with the kit's cell layouts. The top's
       GDS has the tile's merged in, and ``d2d_phy`` stays an empty cell.
   * - LEF
     - ``noc_tile.lef``, ``noc_top.lef``, ``d2d_phy.lef``
     - The tile's abstract blocks every layer it uses over the L only, and leaves
       each pin open with room for a wire. The top's abstract blocks M1 to M9
       over the whole box, with signal pins on M5 and M7 and the supply pins on
       M9. The PHY's black box is written by ``make phy-views``.
   * - Liberty
     - ``noc_tile_{slow,typical,fast}.lib``,
       ``noc_top_{func,shift}_{slow,typical,fast}.lib``,
       ``d2d_phy_{ss,tt,ff}.lib``
     - One timing model a corner for the tile and one a corner and mode for the
       top, each written with its corner alone loaded and read with the level's
       SPEF. The top's models read the tile's and the PHY's views of the same
       corner. The PHY's views are estimates written by ``make phy-views``.
   * - netlist
     - ``noc_tile_final.v``, ``noc_top_final.v``
     - The finished layouts, scan stitched, without fill and tap cells. The top's
       netlist holds ``noc_tile`` and ``d2d_phy`` as blocks.
   * - SPEF
     - ``noc_tile.spef``, ``noc_top.spef``
     - One extraction of each finished layout, which serves every corner (below).
       The top's SPEF holds the top's own nets, with the tiles as blocks.
   * - SDC
     - ``noc_tile_{func,shift,views}.sdc``, ``noc_top_{func,shift}.sdc``
     - The constraints of each mode, and the tile's merged constraints from which
       its Liberty views are written. Each serves both parts (below).
   * - scan chains
     - ``scan_chains.tsv`` of each level
     - The chain order that the scan stitch wrote.

Reading the views back
----------------------

``make handoff`` also reads ``noc_top.lef`` and each of the top's Liberty views
into a wrapper that places ``noc_top`` once, as your chip netlist does. It checks
that every Liberty pin is a LEF pin of the same direction, then times each port
group against each clock on the view and on the routed netlist with its SPEF and
the same mode's constraints, and compares the two by the rule of *Porthcawl-NOC
specification*, section Timing views. The manifest lists the verdict of each
mode and corner with the path and sum of its table. A failed verdict is
recorded and does not stop the hand-off. ``make check-handoff-views`` runs the
read-back alone and fails on any failed verdict, and
``make check-handoff-views-bad`` shows it failing on an abstract with a pin
turned round and on a fast view handed off as slow.

The reset pins' arcs are taken from a view written with ideal clocks, because
the model writer ignores the ``set_max_delay`` that bounds them. In shift mode
the chiplet clocks are stopped at the tiles' pins for the writer, which would
otherwise count the tiles' chiplet registers that the mode holds.

The model writer sweeps each input's slew for its tables, but on the late side
it keeps the delay of the wire from the port to its first pins at the value of
a zero slew. The long entry wires of the bare bump and reset ports (15 to 17 fF)
grow by about 4 ps from a zero to a 40 ps slew, so up to release 1.5 these
views read up to 4.0 ps optimistic at 40 ps. The view session therefore times
every input's entry wire from 0 to 400 ps of port slew, and the hand-off adds
the wire's growth to the setup and recovery tables of both written views before
the reset pins are taken. Hold tables are left as written, since the writer's
early side grows with the slew as the netlist does.

With that correction every mode and corner of both products passes the
read-back. The inputs agree within 0.12 ps and the outputs within 1.3 ps (run
record *Top 06: entry wires of the hand-off views*).

Corners and modes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Corner
     - Operating point
     - Use
   * - SS (slow)
     - 0.63 V, 100 C
     - setup in both modes, power and static IR drop
   * - TT (typical)
     - 0.70 V, 25 C
     - views only, not timed by sign-off
   * - FF (fast)
     - 0.77 V, 0 C
     - hold, in both modes

The tile's Liberty views are written from one merged SDC in which all six clocks
are live and ``test_mode`` and ``scan_en`` are free, so each view serves both
modes. The top has no merged SDC, so its views are written for each mode from
that mode's SDC. In the top's views ``test_mode`` and ``scan_en`` have no arcs,
because each mode holds them constant. Every view is written from an SDC without
``set_driving_cell``, because the model writer counts the driving cell into every
arc. The model writer also leaves out path exceptions given with ``-through`` or
``-to``, such as the bounds between unrelated clocks, so those paths are
modelled tighter than the constraints time them.

The kit's extraction rules hold one model, so an extraction at any corner gives
the same parasitics, and the one SPEF of each level serves SS, TT and FF. The
corners differ only in their cell libraries. For flat timing of the top, read the
tile's SPEF once for each tile instance, as ``make flat-timing`` does.

Constraints
-----------

Each mode's SDC drives every port from ``BUFx4_ASAP7_75t_R``, loads every output
with 10 fF, and sets the port budgets and exceptions given in *Porthcawl-NOC
specification*, section Timing budgets. The SDC files source the sign-off
command's helper (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` makes each
port budget count from a register clock pin near the mean clock arrival of the
layout. Where that helper is not installed, you need a procedure of the same
name, or constraints written out with the reference pins resolved from a session
that has read them. At chip level the port budgets give way to the chip's own
paths, and the clocks, modes and exceptions carry over.

The same layouts and views serve the 1.2 GHz part and the 1,333 MHz grade. Each
SDC takes the fabric period from the environment variable ``FAB_PERIOD_PS``:
unset, ``fab_clk`` runs at 833 ps, and with ``FAB_PERIOD_PS=750`` at the grade's
750 ps, with every ``fab_clk`` budget and bound scaled with it. The chiplet and
shift clocks stay as they are. Set the variable before reading any SDC of
either level, since the tiles' budgets and the top's must agree. The Liberty
views hold no period, so one set serves both parts; the sign-off configurations
``signoff/noc_tile_1333.toml`` and ``signoff/noc_top_1333.toml`` show the grade's
settings.

What was not checked
====================

- No chip-level timing with the top's views was run. The read-back below places
  the top alone.
- The hand-off checks each file only for its form: the corner of a Liberty view
  from its operating point against its name, the block in a LEF, netlist and
  SPEF, the header of a chain table and a GDS, and a clock in an SDC.
- The PHY is a black box whose views the project wrote. Its timing is an
  estimate, it has no layout in the GDS, and the connection from the
  ``cpl{N}_*`` ports to the chiplet's signal bumps is not drawn.
- The shift simulations (``make scan-sim-tile`` and ``make scan-sim-top``) run
  without timing, so hold between the phases rests on the shift mode's timing at
  sign-off. A capture cycle is not simulated.
- A capture cycle is not timed, and the typical corner is not timed by sign-off.
- RC variation between corners is not modelled, because the kit's extraction
  rules hold one model.
