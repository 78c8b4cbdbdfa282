Top runs 01 to 04: local clock taps and PHY-referenced bump budgets
===================================================================

Before these runs the top's own registers hung on four clock trees, one per scan group, each
built by the tree builder from its group mux in the north strip to every channel that held a
register of the group. At placement estimates the routed database of the last committed run
read -406 ps of setup at SS and -248 ps of hold at FF.

.. code-block:: text

   top registers, least     285.2 ps (slow)   144.7 ps (fast)
   top registers, most      869.1 ps (slow)   481.0 ps (fast)
   u_tile_x0_y1/fab_clk     267.4 ps          u_tile_x0_y0/fab_clk   288.6 ps
   [INFO CTS-0901]  Latency 531.5 - 688.0 ps, skew 156.5 ps  (group 0, 537 sinks)

Cause
-----

Each group's tree spanned the die, so a link register's clock depended on how far its channel
lay from the strip and on the gated branches of the control block, and the links between a
tile's output register and the next tile's input saw the whole spread. The chiplet bump ports
were referenced to the undelayed port clock while each PHY's clock is delayed by about 240 ps to
match the tile's chiplet insertion, so every bump input missed hold at FF.

Fix
---

The clock tree script now cuts each group into taps, one per fence (a channel segment, the relay
crossing or the control strip), with the clock gates of a group in a tap of their own. Each tap
is a buffer at the centre of its registers, fed by a repeated trunk of its own from the group mux
along the lane and the channels, and the tree builder builds only inside the taps, with a skew
limit of 15 ps. Each tap's trunk is then trimmed with delay cells to the tiles' register arrival
(the tile clock pin plus the view's insertion), in two passes around a legalization. In run 02
the first repeater moved next to the mux, which had driven ten 60 um wires and taken 233 ps.

The bump port delays of both modes now name each PHY's clock pin as reference pin. The tile's
scan chain map was checked against its slow view: chains 0 to 21 are timed to ``fab_clk`` and
22 and 23 to ``cpl_clk``, as both SDC files assume (200 scan ports, the top's own on 192 to 199).
The north and south rows differed by about 6 ps with the new tile views, and one delay cell ahead
of each north leaf left them 5.5 ps apart the other way.

Results
-------

.. code-block:: text

   tile registers, mean                      560.7      309.5
   tap clock_g3_link_h_x1_y1                 549.9      286.1
   tap clock_g3_link_v_x0                    626.3      342.4
   tap clock_g0_control_gates                650.5      345.5  spread  92.2
   top registers, least / most               527.6 / 707.7 ps (slow)

=========  =======  ========  ==========  =========  ==========  =====
run        stage    WNS (ps)  TNS (ps)    hold (ps)  cells       DRC
=========  =======  ========  ==========  =========  ==========  =====
committed  cts      -540.7    -107496.2   -262.7     12,100
committed  route    -406.4    -72014.1    -248.1     12,100      0
01         cts      -374.7    -43882.5    +1.4       11,954
02         cts      -347.2    -43343.4    +5.3       11,954
03         cts      -295.2    -45876.7    +5.3       11,954
04         route    -447.0    -64475.6    -187.7     11,954      1053
=========  =======  ========  ==========  =========  ==========  =====

Cells are the placed count without taps and fill. The worst setup paths after run 03 are the
AHB-Lite read path (``ahb_haddr[11]`` to ``u_control/ahb_hrdata[25]``, about 630 ps of decode
logic behind a 417 ps input budget) and tile-to-tile credits (``mesh_e_rx_credit[0]`` of
``u_tile_x2_y0``, 640 ps from the tile's clock pin in its view).

Open
----

Run 04 ran on new tile views (box 118.80 um, so the die grew to 525.12 x 294.43 um). Detailed
routing took 530 s and left 1053 violations, most of them corner spacing near the crossing of
the x2 channel and the middle channel, and extraction stopped on the open and shorted nets
(RCX-0577), so no SPEF, final timing, top GDS or sign-off run exists for it. The west taps
(x0 channels) and the block's own gated taps arrive 45 to 90 ps after the tiles, because their
trunks are longer than the others and trimming can only add delay. Hold at FF after routing
(-187.7 ps) was not traced to its paths.
