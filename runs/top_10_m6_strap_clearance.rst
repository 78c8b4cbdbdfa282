=============================================
Top 10: the top's M6 straps at the tile edges
=============================================

Layout top_45 (runs/top_09_box_and_ahb_lead.rst) put 120.96 um tiles into the
top and ended with 72 router violations at the south row's north edges. This
record traces them to the top's power grid and gives the grid stage a rule that
keeps its M6 straps clear of every tile edge. The product's and the derivative's
layouts are unchanged by the rule.

Cause
=====

The tiles' north and south pins are M5 stubs, 0.2 um long, under the tile's M6
obstruction. The top's M5 straps over the channels are cut over the tiles, and
each one begins at its first connection beyond the tile, a row's rail or an M6
strap of its net. North of the south row in top_45 that was the M6 strap. In top_45 the VDD M6 strap ran from
131.049 to 131.337 um, 0.105 um above the tiles' north edges at 130.944 um, and
the VSS strap began 0.096 um above it. A pin that faced an M5 strap could not
leave on M5, had no free M6 track between the edge and the strap, and the router
dropped its via inside the tile. For example, net ``_04883_`` at pin
``cfg_rec_data[31]`` of ``u_tile_x0_y0`` (M5, x 22.992 to 23.016 um) faces the
VDD M5 strap at x 22.92 to 23.04 um, which begins at 131.049 um, and route.def
has:

.. code-block:: text

   - _04883_ ( u_tile_x0_y0 cfg_rec_data[31] ) ( rebuffer786 A ) + USE SIGNAL
     + ROUTED M6 ( 23004 130832 ) RECT ( 7 -16 30 16 )
     ...
     NEW M5 ( 23004 130832 ) VIA56 ;

That via's M6 shape lies inside the obstruction, and is the short of
runs/top_09_box_and_ahb_lead.rst. Of the 72 violations after the ECO, 44 lie on
pins that face an M5 strap 0.105 um from the edge and 24 on pins that face one
0.489 um from it (the VSS straps, which have only the VDD strap's 0.105 um below
them for an M6 track). Of the other 4, three are not at a tile's pin and one
lies on a pin that faces a strap 0.799 um away.

The clearance at each level's nearest edge, from the placed DEFs:

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Layout
     - Tile side
     - Nearest top M6 strap to a tile edge
   * - top_45
     - 120.96 um
     - 0.105 um (south row, north edge)
   * - top_47
     - 118.80 um
     - 1.647 um
   * - top_d6_07
     - 114.48 um
     - 0.825 um

Rule
====

A strap that stays 0.22 um or more from an edge leaves an M6 track between them
at any phase of the 0.064 um track grid: 0.048 um for the track's half width and
its spacing to the obstruction, 0.1 um for the via's M5 end and its 0.072 um
spacing to the wide M5 strap, and 0.064 um for the pitch.

The floorplan's array origin was tried first, since it already steps by tracks
to keep pins out of gcells that an M7 strap covers. With 120.96 um tiles no
origin within 12 tracks of one channel width met both that rule and the
clearance, with the x and y offsets equal or apart: every origin that cleared
the straps left 12 or more pins in such gcells. The top's M6 straps, though,
need not line up with anything in the tiles, which join the top through M7. The
top's power grid stage (flow/top/power_grid.tcl) therefore takes the tile's M6
offset, 0.513 um, when it clears every edge, and otherwise moves it in steps of
the M6 pitch until it does (*Porthcawl-NOC specification*, Power).

Results
=======

For the product and the derivative the offset stays 0.513 um ("M6 strap offset
0.513 um: 0 tile edges closer than 0.22 um"), and the power grid stage, run on
the clean run's tiles and synthesis, wrote ``power_grid.odb`` byte for byte as
the clean run of commit f17f685 did, for both. Every later stage reads only
that and unchanged scripts, so layouts top_47 and top_d6_07 and their sign-off
stand.

Layout top_48 put tile_25's 120.96 um tiles into the top again. The grid stage
moved the offset to 0.641 um:

.. code-block:: text

   M6 strap offset 0.513 um: 4 tile edges closer than 0.22 um
   M6 strap offset 0.577 um: 4 tile edges closer than 0.22 um
   M6 strap offset 0.641 um: 0 tile edges closer than 0.22 um

and the flow gate passed:

.. code-block:: text

   top finish: setup WNS 15.0 ps, hold worst 2.1 ps
   top route: 0 router violations
   top balance: 0 router violations
   top eco: 0 router violations
   flow gate: pass

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 14 14 16

   * - Layout
     - Tiles, M6 offset
     - Router violations (route, balance, ECO)
     - Flow setup, 750 ps
     - Flow hold
     - Cells, area
   * - top_45
     - 120.96 um, 0.513 um
     - 52, 66, 72
     - +2.6 ps
     - +2.0 ps
     - 13,847, 2,048.6 um2
   * - top_48
     - 120.96 um, 0.641 um
     - 0, 0, 0
     - +15.0 ps
     - +2.1 ps
     - 14,543, 2,076.3 um2

top_45 was laid out with the AHB-Lite lead of 75 ps, top_48 with 95 ps, so
their setup figures differ for that reason too.

Not run
=======

top_48 was not signed off, since a 120.96 um tile is not the product's. The
clearance was tried only at the three tile sides in the table. The ends of M5
straps that begin at a row's rail rather than at an M6 strap (0.523 um from
the edge at 118.80 um tiles) are not held to any clearance by the rule.
