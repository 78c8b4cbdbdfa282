=================================================
Top 07: cut spacing at the notch, route overflow
=================================================

Release 1.5's tops reached detailed routing with global route overflow (138
interim and 2 final edges at top_40, 606 and 5 at top_d6_02), which the
detailed router then cleared, and the derivative's top kept 96 router markers
of V6 cut spacing. Both are gone at layouts top_41 and top_d6_03 (commits
e3d1a2f to 4e325e3), and the flow now stops on either.

Router markers at the derivative's PHY
======================================

The markers stood at x = 143.34 um, at the ends of the top's M6 straps in
tile x1_y0's notch. A dump of the V6 vias there (power_grid stage of
top_d6_02) showed three vias on each strap end that carried markers: the top
grid's own 3-column array, 143.308 to 143.560 um, and two one-cut vias,
143.308 to 143.340 and 143.528 to 143.560 um, abutting its outer cuts. The
PHY's own arrays start at 143.664 um, 0.104 um away, and take no part. The
one-cut vias come from the tile's macro grid: a grid built for the tile alone
left the strap ends with all three, and one for the PHY alone left them with
the array only. The tile's grid spans its whole outline, so it also joins
straps in its notch to M7 and fills the one-cut margin that the top's array
leaves where the strap overlaps M7 by 0.252 um (0.212 um overlaps leave no
room for a cut, which is why half the straps were clean).

The grid now drops every via that lies inside another via of its net on the
same cut layer. The rule removed 24 vias from the derivative and none from
the product, whose power grid DEF is byte for byte the same.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layout
     - Contained vias
     - Router markers
     - Notes
   * - top_d6_02 (release 1.5)
     - 24
     - 96 Cut Short, V6
     - 8 at each of 12 strap ends
   * - top_d6_03
     - 0 (24 dropped)
     - 0
     -
   * - top_41
     - 0
     - 0
     - power grid DEF unchanged

Global route overflow
=====================

Each trial below ran the route stage's global route, repair and incremental
route alone on the stage's placed and clocked layout (4 threads), and read
the router's overflow: edges over their adjusted capacity with raw tracks
free, and edges short of raw tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Trial
     - Product, first / end
     - Derivative, first / end
     - What it showed
   * - release 1.5 layouts
     - 5 / 2
     - 5 / 5 short
     - product: M7 at the north row's PHYs' south edges; derivative: five
       local port pins at capacity 0
   * - north row's ports a track off the south row's
     - 6 / 6
     - 5 / 5 short
     - no gain, withdrawn
   * - no layer adjustment (a probe: it leaves the detailed router no reserve)
     - 0 / 0
     - 5 / 5 short
     - the product's edges fit their raw tracks, the derivative's five have
       none
   * - no M7 adjustment over the PHYs
     - 647 / 633
     -
     - worse, withdrawn
   * - chiplet port buffers below the tiles
     - 5 / 4
     - 11 / 6 (with the origin rule below)
     - M7 clear; what is left lies in the strip
   * - array origin 0.096 um lower (ports a track off)
     -
     - 7 / 4
     - the five pins at capacity 0 go
   * - strip 12.96 um tall
     - 1 / 1
     -
     - M4 at the clock's root
   * - each clock tree's root net alone with the wider spacing
     - 0 / 0
     - 0 / 0
     - with the origin rule at the derivative

The product's overflow came from the chiplet ports. A tile's outline takes the
rows of its notch, so the legalizer had moved the 1,136 buffers of the ports
over the PHYs 100 to 240 um away, mostly into the lane above the north row
(total displacement 284,421 um, at most 303 um). Their wires ran back over the
tiles on M7, and the south row's wires crossed the north row's PHYs where that
row's ports drop to their pins. The place stage now stands each chiplet port's
buffer in the rows just below its tile. M7's demand at global route fell from
447,391 to 153,864, and the whole route's from 1,299,630 to 737,019.

The rest lay in the strip near the clock's root, on M4 and M6: the control
block's 18 gated trees, with the spacing rule on the upper half of each tree,
and the control ports' wires, in a strip 10.8 um tall whose rows were 20%
full. The strip's least height is now 12.96 um (the product's die is 2.16 um
taller), and the tree builder gives the spacing rule to each tree's root net
alone.

The derivative's five overflows had no raw capacity. Its notch's north edge
stands 0.036 um below a gcell edge, so the router put five of the tile's local
port pins (0.2 um long, on M5) in gcells wholly inside the tile, whose only
way out is M7, under an M7 strap. A floorplan with the array 0.096 um lower
cleared them. The floorplan now takes the array's origin nearest one channel
width, in track steps, at which no tile pin lies in a gcell wholly inside its
tile under a strap: 9.984 um for the product, as before, and 10.080 um for the
derivative, whose die is 508.032 x 288.048 um.

The route stage no longer passes ``-allow_congestion``. The router still
accepts edges over their adjusted capacity with a note, so the flow gate reads
each routed stage's log for those notes and for routes ended short; release
1.5's route log lines fail it (``make flow-gate-bad``, 7 edges).

Results
=======

Flow figures at the finish stage (8 threads), slow corner setup and fast
corner hold, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Layout
     - Overflow, every routed stage
     - Setup
     - Hold
     - Router markers
   * - top_40
     - 7
     - +12.2 ps
     - +2.1 ps
     - 0
   * - top_41
     - 0
     - +12.5 ps
     - +2.1 ps
     - 0
   * - top_d6_02
     - 5 (606 interim)
     - +16.6 ps
     - +2.1 ps
     - 96
   * - top_d6_03
     - 0
     - +17.2 ps
     - +2.1 ps
     - 0

The tiles were not laid out again. Their route stages never accepted
congestion: tile_23's logs show no overflow, and tile_d6_02's incremental
route left 10 that its own passes cleared.

Not done: the gcell size (0.57 um) is the router's and is read from its
congestion reports, not from the router itself, so a router with another grid
needs the origin rule's figure changed. The origin rule counts a pin as
trapped from its gcell and the nearest strap alone; at the derivative's first
origin it counted 50 such pins, of which the router overflowed at five.
