==============================================
Top 08: the AHB-Lite read decode and its hold
==============================================

The mended RTL of release 1.7 changes the tile and the top's control block, and
the first top laid out from it (top_42, on tile_24) missed the 1,333 MHz grade.
Two changes closed it: the AHB-Lite inputs' setup budget in synthesis, and their
hold budget in the repair sessions. Neither moves a target or a budget that
sign-off reads.

Setup at the grade
==================

``signoff run signoff/noc_top_1333.toml --only slack`` on top_42:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
   setup/func/SS fail -0.000871 ns (at least 0), ahb_haddr[12] to
       u_control/read_select[5]$_SDFF_PP0_/D; 2 of 9450 endpoints miss

The path is seven gates from the input buffer to the register (OR4, OR5, OR5,
INV, AND5, AND2, AND3, all SLVT and at fanouts of one to four), 257 ps in all.
The same decode in the netlist of release 1.6, rebuilt here from commit 97fe754,
is five gates deep (two ORs side by side, then NOR2, AND2, AND3). Synthesis
mapped it afresh because the control block around it changed. The top's ECO
could not recover it by sizing (-3.7 ps after three rounds in the flow's own
timing at 750 ps).

The path is short of time because the control's registers take fab_clk about
75 ps before the register nearest the mean arrival, from which the AHB-Lite
budget counts (488.8 ps against 562.4 ps at SS). With ideal clocks, synthesis
sees none of that. The functional SDC now adds the lead to the inputs' setup
budget while the clocks are ideal, and drops it once the tree is built, which
the budget's reference pin shows. Synthesis then mapped the decode in six gates
with the two OR chains beside each other, and the layout met setup.

Hold at sign-off
================

That layout (top_43) read +1.2 ps of hold at sign-off, under the +1.5 ps target,
from ``ahb_hwdata[15]`` into ``u_control/stage_wr_data[15]``, a register behind
the staging clock gate, whose clock arrives 75 ps after the reference. The ECO
and recovery stages had timed the same path at 8.1 ps: they load both corners,
and the register nearest the mean that the budget counts from fell elsewhere
than in sign-off's one-corner session. A one-corner session on the finished
layout read 1.27 ps, as sign-off did. The ECO and recovery stages now time the
AHB-Lite inputs' minimum delay 10 ps early in both functional modes while they
repair, so that the padding they leave holds in either session.

Results
=======

Sign-off slack, ``--only slack``, each on the layout named:

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - Layout
     - Change
     - Setup, 833 ps
     - Setup, 750 ps
     - Hold
   * - top_42
     - mended RTL alone
     - +40.1 ps
     - -0.9 ps
     - +2.1 ps
   * - top_43
     - AHB-Lite lead in synthesis
     - +54.3 ps
     - +13.3 ps
     - +1.2 ps
   * - top_44
     - and the repair's hold margin
     - +54.4 ps
     - +13.4 ps
     - +1.95 ps

The derivative's top was laid out again with both changes (top_d6_05). Its
first layout from the mended RTL (top_d6_04) read -0.2 ps of setup at 750 ps in
the flow's own timing, which the derivative is not signed off at.

Not checked: whether the lead would serve another decode that synthesis maps
differently. The lead is a measured figure of this floorplan's clock taps, and
the flow reads it as a constant.
