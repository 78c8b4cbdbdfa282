Tile run 07: scan output stages and the notch edge of the grid
===============================================================

The tile of run 06 passed sign-off's timing checks, but its scan outputs left the tile from
deep inside it. Chains ran from the scan pins on the north edge to the far end of their band,
so ``scan_out`` of chain 4 arrived 525 ps after the clock pin at SS, and the top's 50% output
budget for the south row's scan ports was missed by up to 350 ps.

Changes
-------

* Chains are folded, so each ends next to its start, and end on a DFFHQNx3 output stage placed
  at the ``scan_out`` pin and clocked from the group's fabric clock mux. The chiplet chains'
  stages run on group 3's fabric clock too, because the top has no chiplet-clock register from
  which a chiplet port budget could count. Each chain grows by one bit.
* Every output port gets a BUFx6f held against downsizing (repair had left BUFx2 on all 437).
* The notch blockage of the power grid now ends on the notch edge. The first whole sign-off
  run failed only ``ir``:

  .. code-block:: text

     FAIL  ir           1 of 2 items passed, 566 s
             fail drop/VSS: 3.3443 % (at most 0.6), 23.4 mV at output3532 (5.94, 59.94)

  The west arm's lowest rail had no strap via, because the blockage reached 0.54 um beyond
  the notch.

Results
-------

==========================  ===============  ===============
figure                      run 06           run 07
==========================  ===============  ===============
scan_out at SS from clock   525 ps           392 ps
VSS drop                    not run          0.26%
cells, area                 31,260, 6327     30,979, 6328
L utilization               61.3%            61.3%
sign-off                    not whole        SIGNOFF PASS
==========================  ===============  ===============

The whole run (``signoff run signoff/noc_tile.toml --record``) passed 27 checks in 13 minutes,
with setup +17.4 ps and hold +6.1 ps; its lines are in ``runs/signoff/noc_tile.txt``. The
flow's own finish report still reads hold -20.9 ps with both corners loaded in one session,
which sign-off, one corner at a time, does not see; it stays listed as ``flow_tile_hold``.
