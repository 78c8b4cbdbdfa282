Top runs 08 to 10 and tile runs 08 and 09: closing the top
===========================================================

The last whole run of the top before these (commit fc66e9c, ``runs/signoff/noc_top.txt`` of
that commit) was open on setup (-106.0 ps on 42 relay endpoints), static IR (VDD 2.65%, VSS
3.04% against 1.8%), mutants (24 of 30), gatesim, the top's scan-group balance and the macros
check. Each class below names its cause, its fix and the figures before and after. All figures
of runs 08 to 10 were read on this machine in one session, at 8 threads for layout.

Configuration relays
--------------------

*Before:* one relay register set in the middle channel crossing drove all four south tiles'
configuration ports, up to 250 um away; sign-off read -106.0 ps from
``u_control/relay_wr_data[7]`` to ``u_tile_x0_y0/cfg_wr_data[7]``. Each south tile now has its
own relay (``u_relay_x0`` to ``u_relay_x3``) in the middle channel over its configuration pins.
With that, the flow read -21.6 ps on relay x3's word registers, whose synchronous clear came
from the control block's reset synchronizer across the die; each relay now retimes the reset
beside it (commit message of the RTL change gives the reason).

*After (run top_10, flow report at SS):* the control block's stage registers to the relays
+207.3 ps and more, the relays to the tiles' ``cfg_*`` pins +108.6 ps and more, the reset
synchronizer to the relays' reset registers +316.8 ps. The top bench's ``policy_ahb`` and
``epoch`` runs and ``make policy-gate`` on the final netlists pass.

Top clock against the tiles
---------------------------

*Before:* the top's own registers took ``fab_clk`` some 45 ps after the tiles' registers at
sign-off. Every tap is now trimmed to the mean of the tiles' ``fab_clk`` pins plus the
insertion of the tile's SS view, once after placement and again after routing in the balance
stage, with the delay cells ahead of each tap buffer. *After* (``make clock-report`` on run
top_10, flat, ``fab_clk`` in the functional mode):

=========================  ===========  ===========
registers                  SS mean (ps)  FF mean (ps)
=========================  ===========  ===========
top's own (2,879)          529.0        300.5
tiles' port registers      552.8        321.6
whole die (76,615)         552.1        320.8
=========================  ===========  ===========

The top's own registers now come 23 ps before the die's mean at SS and 20 ps at FF, where the
tiles' Liberty insertion (330.5 ps at SS) puts them; the flat netlists read the tiles' insertion
some 25 ps shorter than their views do. The worst static drop no longer sits at the tree's
root (below).

One repair for both modes
-------------------------

The ECO stage loads both modes at both corners as scenes and repairs slew, setup and hold once
(``flow/top/eco.tcl``), on the balance stage's routed wires as extracted by the open extractor
that sign-off runs. Run top_09 raised the area price to its highest value with wide late nets
and high effort: setup moved from -11.8 to -11.3 ps, since every remaining move was on the one
path that the tile's output stage limited (below); it was taken back. On run top_10 one layout
meets setup and hold in both modes at SS and FF at sign-off, with hold buffers at 5.82% of the
top's cell area (``make check-hold-buffers``).

The tile's scan output stages
-----------------------------

*Before (run top_08, flow at SS):* -11.8 ps from ``u_tile_x2_y0/scan_out[14]`` to the top's
``scan_out[62]``: the tile's arc from its clock pin to the scan output was 487 ps, of which the
RVT stage and its port buffer took 157 ps, and the top's wires from the south row round the
north tile to the north edge (about 230 um) 137 ps. The stages and their port buffers are now
SLVT (run tile_09). Swapped on the tile_08 layout, the stage and buffer of ``scan_out[14]``
took 67 ps less at SS and left 19 ps of hold at FF; on the tile_09 layout the worst arc that
the top sees (``scan_out[11]``) is 465 ps, and the tile's output hold is +40.5 ps at FF. *After (run top_10):* the flow reads
+0.6 ps on that class and sign-off +91.0 ps (the difference is the next section's).

Flow against sign-off
---------------------

The flow's last reports now time one mode and one corner a session, on the open extractor's
parasitics, at both levels. Run top_10 and tile_09:

=====================================  ==============  ==============
figure                                 flow (ps)       sign-off (ps)
=====================================  ==============  ==============
top, setup, worst register or input    +15.7           +16.0
top, hold, worst (shift, FF)           +3.7            +3.5
top, setup at output ports             +0.6            +91.0
tile, hold, worst                      +5.2            +4.3
=====================================  ==============  ==============

On output ports the flow's timer takes the budget's reference register at its early, derated
clock arrival and sign-off's at its late one, which with the 5% derates on a 530 ps tree and
the clock port's slew comes to about 90 ps. The flow is the more pessimistic side there, so
no flow row is needed; the difference is listed in the specification's timing budgets.

Static IR
---------

*Before:* VDD 2.65%, VSS 3.04% at the workload, worst at the strip's clock repeaters and delay
cells. The strip's current ran along up to 10 um of M2 rail to the nearest M7 strap. A scratch
run with the mesh offset alone read 4.4% and 2.2%; with M5 and M6 straps at twice the tile's
pitch, still over 1.8%. The grid now straps M5 and M6 at the tile's pitch over the top's own
rows, offsets the M8 and M9 mesh so that each bump pad covers two straps of its own net, and
alternates the bumps in both directions.

*After (run top_10):*

===========================  =======  =======  ========================================
drop                         VDD      VSS      run
===========================  =======  =======  ========================================
top, peak workload           1.12%    1.12%    whole sign-off run, 180 bump points a rail
tile, peak workload          0.24%    0.27%    whole sign-off run of tile_09
sum x 1.25                   1.70%    1.74%    against 3% a rail
top, shift activity          0.92%    0.94%    ``make ir``
tile, shift activity         0.13%    0.12%    ``make ir``
sum x 1.25                   1.31%    1.33%    against 3% a rail
===========================  =======  =======  ========================================

The worst top points at the workload are now the south-row tiles' supply pins (7.82 mV at
tile x3_y0 for VDD, 7.81 mV at tile x1_y0 for VSS), which the M7 straps feed from the mesh
across the north row; the strip is no longer the worst place. A run of sign-off's ir group
alone (``--only slack,electrical,ir``) had read 0.78% and 0.91% on the same layout, worst at
clock repeaters in the strip: without the power check in the same run it had no power for the
tiles and left their current out. The whole run's figures are the ones above.

Scan groups and the notch
-------------------------

The top's own groups hold 723, 716, 716 and 722 flops (``make check-floorplan``), within 2% of
their mean. The whole die shifts 23,851, 23,844, 23,836 and 23,850 flops on phases 0 to 3
(``make scan-sim-top``). ``make check-floorplan`` finds no tile shape in the notch in the
tile's finished DEF or GDS.

Results
-------

=======  =================================  ==========  ==========  ===============
run      change                             setup (ps)  hold (ps)   sign-off
=======  =================================  ==========  ==========  ===============
tile_08  scan input budgets, route margin   0.0         +3.7        all but record
top_08   relay reset, grid, bumps           -11.8       +2.0        not run
top_09   ECO price and effort               -11.3       +2.0        not run
tile_09  SLVT scan output stages            0.0         +5.2        PASS (+20.0 / +4.3)
top_10   tile_09 views                      +0.6        +3.7        see the README
=======  =================================  ==========  ==========  ===============

Setup and hold are the flow's (worst negative slack, 0.0 when met, for the tile); sign-off's
are in brackets. The macros check still reports each PHY in its tile's notch as an overlap of
bounding boxes (tried again on run top_10); ``make check-macros`` stands in for it.
