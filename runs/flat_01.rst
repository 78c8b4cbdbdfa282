Flat run 01: timing across the hierarchy
========================================

The routed top was timed flat, with the eight tiles read as their routed netlist and each tile's
SPEF read once for every instance. Sign-off times each level with the other level's Liberty view,
so these runs are the only ones that see a PHY register, a tile register and a link register on
one clock tree. Each run loads one corner and one mode, as sign-off does, so the four runs are
func and shift at SS and at FF.

The layouts were rebuilt while these runs went on, so they read a copy of the four build
products, kept in ``build/flat/inputs/``:

=====================  ==================  ==============
file                   copied from         sha256 (head)
=====================  ==================  ==============
noc_tile_final.v       build/tile/         7d1ee03b0584
noc_tile.spef          build/tile/         46852b6594cf
noc_top_final.v        build/top/          8fafe4d67574
noc_top.spef           build/top/          fa03faf3e78c
=====================  ==================  ==============

.. code-block:: text

   make flat-timing flat-timing-tile clock-report flat-timing-bad \
     FLAT_TILE_NETLIST=build/flat/inputs/noc_tile_final.v FLAT_TILE_SPEF=build/flat/inputs/noc_tile.spef \
     FLAT_TOP_NETLIST=build/flat/inputs/noc_top_final.v FLAT_TOP_SPEF=build/flat/inputs/noc_top.spef

Without the four settings the targets read the current files in ``build/tile/`` and
``build/top/``. The SDC files and the PHY views are read from the checkout. Each set of runs
keeps the sums of all its inputs and fails if they change under it. The top's functional SDC
changed between two sets of these runs (the tiles' ``scan_out`` delays now count from
``fab_clk``), and no figure below moved.
A flat run took 25 to 35 s with 4 threads in the layout tool, and the whole command about 4
minutes.

Reading the top's constraints flat
----------------------------------

The top's SDC files were written against the tile's timing view, in which ``fab_clk`` and
``cpl_clk`` never meet. Read flat, they leave the tile's own crossings timed as synchronous paths
between unrelated clocks. Before that was handled, the boundary FIFOs and the synchronizers'
first stages missed setup by up to 790 ps and hold by up to 169 ps in every tile. The script therefore
repeats the tile's crossing exceptions for each chiplet clock in functional mode
(``set_max_delay`` of one fabric period with ``-ignore_clock_latency``, and ``set_false_path
-hold``, both ways). Each chiplet clock reaches only its own tile and PHY, so nothing else at the
top is covered by them. The tile's shift SDC has no such exceptions, and none are added there.

Port budgets count from the register nearest the mean clock arrival. Flat, that mean takes in
every tile register, while sign-off of each level takes only that level's own registers. Port
paths are therefore listed apart and not judged here: they are sign-off's. The verdict covers
every path between two registers.

Results
-------

Every run gave FLAT PASS. Slack is in ps, and TNS between registers was 0 in every run.

=========  =============  ============  ============  ============  ============  ============  ============
run        setup, regs    hold, regs    PHY to tile   tile to link  link to tile  credits       ports
                                        (hold)        (hold)        (hold)        (hold)        setup / hold
=========  =============  ============  ============  ============  ============  ============  ============
func SS    24.9           16.6          83.8          67.9          87.8          208.6         -136.5 / 10.2
func FF    382.7          6.3           30.0          39.1          28.9          94.2          171.4 / 2.2
shift SS   411.5          16.6          not timed     53.0          132.8         208.3         113.9 / 4.6
shift FF   622.7          6.3           not timed     25.3          41.6          86.1          252.1 / 2.2
=========  =============  ============  ============  ============  ============  ============  ============

In shift mode the top's SDC drops hold between each PHY's chiplet clock and its tile's last phase,
so the PHY groups have setup paths alone there (426.2 ps at SS). The worst setup between registers
is in the control block (``u_control/epoch_count[0]`` to ``epoch_count[19]``, 24.9 ps), and the
worst link path is from a link register into a tile's VC buffer (48.1 ps at SS). The worst hold
between registers is inside the tiles at FF (6.3 ps, the allocator's ``credit_nonzero`` into an
``owner`` register's scan input). Each group counts the endpoints of the paths through its pins: 4,608
from the PHYs into the tiles, 568 from the tiles into the PHYs, 1,360 link registers, 22,768 VC
buffer registers behind them and 40 credit registers.

The PHY-to-tile hold of design review case DR-9 is met by 30 ps at FF. The PHY clock arrives 36 ps before the
ingress FIFO register, and the tile's input hold buffers cover that:

.. code-block:: text

   2.0   99.0 ^ u_phy_x0_y0/clk (d2d_phy)
  30.5  129.5 v u_phy_x0_y0/lcl_rx_data[38] (d2d_phy)
  17.3  146.8 v u_tile_x0_y0/input2807/Y (BUFx2_ASAP7_75t_R)
  13.9  160.8 v u_tile_x0_y0/hold5076/Y (BUFx2_ASAP7_75t_R)
  16.1  176.8 v u_tile_x0_y0/hold5077/Y (BUFx4_ASAP7_75t_R)
        176.9   data arrival time
   2.7  134.9 ^ u_tile_x0_y0/u_local_port/u_ingress_fifo/g_entry[3].entry_data[38]$_DFF_P_/CLK
        146.7   data required time
         30.2   slack (MET)

The port paths that miss at func SS are the scan inputs of the tiles' chiplet-domain chains into
the ingress FIFO's scan inputs (``scan_in[71]`` to ``u_tile_x2_y0``, -136.5 ps, 14 endpoints).
Sign-off of the top has not been run, so it is not known whether its own reference register
gives the same.

Earlier top layout
------------------

The first copy of the top, one layout earlier, gave FLAT FAIL in shift mode. There the link
registers of ``u_link_h_x0_y1_east`` were clocked 85 ps after the east output registers of
``u_tile_x0_y1``, whose paths to them take 74 ps, so hold failed at both corners. The current
layout no longer shows it.

============================  ===============  ==============
shift mode, tile to link      earlier layout   current layout
============================  ===============  ==============
hold at SS (ps)               -17.9 (23)       53.0
hold at FF (ps)               -20.3 (39)       25.3
functional setup at SS (ps)   31.0             24.9
============================  ===============  ==============

The figure in parentheses is the number of failing endpoints.

Flat against the block alone
----------------------------

``make flat-timing-tile`` times the tile alone through the same script, with its own SDC. The worst
endpoints inside the tile are the same in both, and hold is unchanged flat. The margin of 4 to 6 ps
that flat hold has cost other designs was not spent here.

===================================  ============  ============  ====================
tile paths between registers         tile alone    flat top      difference
===================================  ============  ============  ====================
setup, func SS (ps)                  29.7          31.0          +1.3
hold, func FF (ps)                   6.3           6.3           0.0
hold, func SS (ps)                   16.6          16.6          0.0
===================================  ============  ============  ====================

With its ports, the tile alone gave 10.7 ps of setup at SS and 6.3 ps of hold at FF. The last
whole sign-off of the tile, on an earlier layout, gave 7.0 ps and 7.0 ps. The top's own flow
report on the current layout reads -41.5 ps of setup and -74.0 ps of hold with the tiles' views.

Clock insertion and skew
------------------------

``make clock-report`` gives the latency of each register's clock pin, midway between the early
and late arrival with the derates, from the clock's port. Port registers are those that a port
reaches through logic alone (the tile's ``mesh_*``, ``lcl_*``, ``cfg_*`` and ``scan_*`` pins;
the top's ``ahb_*``, ``irq_*``, ``scan_*`` and chiplet bump ports). The chiplet rows take all
eight clocks together, and the shift rows all four phases. Skew is the largest spread of one
clock, and each chiplet clock has one PHY, so the PHY rows have none.

=====  =====  ====  =================  ==========  =========  ========  ========  ========  ======
level  mode   cor.  registers          clock       count      min       max       mean      skew
=====  =====  ====  =================  ==========  =========  ========  ========  ========  ======
tile   func   SS    tile ports         fab_clk     5,017      302.1     316.0     309.6     14.0
tile   func   SS    tile ports         cpl_clk     641        199.8     208.5     205.3     8.7
tile   func   FF    tile ports         fab_clk     5,017      170.4     186.4     177.0     16.1
tile   func   FF    tile ports         cpl_clk     641        113.5     118.5     115.5     5.0
tile   shift  SS    tile ports         phases      5,658      243.1     276.4     258.3     14.9
tile   shift  FF    tile ports         phases      5,658      136.7     154.9     144.6     10.5
top    func   SS    top ports          fab_clk     567        460.4     517.4     490.5     57.1
top    func   SS    top's own          fab_clk     2,755      456.0     539.2     479.1     83.1
top    func   SS    tiles' ports       fab_clk     25,053     485.2     517.8     501.4     32.7
top    func   SS    tiles' ports       chiplet     5,128      212.5     227.2     220.0     8.7
top    func   SS    PHY clock pins     chiplet     8          191.0     198.6     194.4     -
top    func   FF    top ports          fab_clk     567        257.6     306.1     281.9     48.5
top    func   FF    top's own          fab_clk     2,755      257.0     310.4     271.9     53.5
top    func   FF    tiles' ports       fab_clk     25,053     284.0     306.9     293.5     22.9
top    func   FF    tiles' ports       chiplet     5,128      119.6     127.6     122.6     5.0
top    func   FF    PHY clock pins     chiplet     8          103.4     107.3     105.2     -
top    shift  SS    top ports          phases      619        405.6     467.2     441.7     57.6
top    shift  SS    top's own          phases      2,755      427.3     496.2     448.3     69.0
top    shift  SS    tiles' ports       phases      30,201     403.5     469.5     436.7     51.8
top    shift  FF    top ports          phases      619        235.9     283.7     255.4     44.1
top    shift  FF    top's own          phases      2,755      239.0     287.1     256.9     42.4
top    shift  FF    tiles' ports       phases      30,201     233.2     284.1     256.3     39.6
=====  =====  ====  =================  ==========  =========  ========  ========  ========  ======

Flat, the tiles' port registers on ``fab_clk`` spread over 32.7 ps at SS, against 14.0 ps in the
tile alone, because the top's tree reaches the eight ``fab_clk`` pins up to 20 ps apart, the north
row about 12 ps after the south row. The top's port registers lie within 30.1 ps of their mean
at SS and 24.4 ps at FF, inside the 41.7 ps that sign-off allows at 5% of the fabric period. The
top's own registers as a whole spread over 83.1 ps at SS. The PHY clock pins arrive 26 ps (SS)
and 17 ps (FF) before the mean of their tiles' chiplet port registers. In
functional mode 13,184 register clock pins have no clock: they are the VC buffers behind the edge
tiles' unused mesh inputs, whose clock gates the top's tied-off ``rx_valid`` holds closed. They are
listed in ``held_clock_pins.txt`` and left out of the table.

Bad inputs
----------

``make flat-timing-bad`` writes a copy of the functional SDC with ``fab_clk`` cut to 0.3 ns, and
points a second run at a tile SPEF that does not exist. Both failed, as they should:

.. code-block:: text

   FLAT FAIL top func SS: setup WNS -508.1 ps TNS -9996867.6 ps (67914 misses), ...
   FLAT FAIL top func SS: stopped at the parasitics (cannot read .../none.spef; ...)

Cross-check in the open timer
-----------------------------

The functional FF run was repeated in OpenSTA's ``sta`` with 4 threads (8 minutes, against 30 s).
Its figures agree with the layout tool's to within 3.2 ps:

=======================  ============  =====
func FF (ps)             layout tool   sta
=======================  ============  =====
setup between registers  382.7         385.9
hold between registers   6.3           6.3
PHY to tile hold         30.0          29.9
tile to link hold        39.1          38.6
link to tile hold        28.9          28.8
credit hold              94.2          93.9
=======================  ============  =====

Not run or open
---------------

* The TT corner was not timed flat, and only func FF was repeated in ``sta``.
* Sign-off of the top has not been run on this layout, so the port-path misses above (-136.5 ps
  at func SS) and the skew of the top's port registers are not compared with its figures.
* The gap between the top's flow report (-41.5 ps of setup, -74.0 ps of hold) and these figures
  was not traced.
* The clock report gives figures and judges none. The window at the port registers is sign-off's
  clocks check.
