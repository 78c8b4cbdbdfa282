==============================
ECO 01: policy lock on spares
==============================

The policy lock (CTRL[1], *Porthcawl-NOC specification*, Policy lock) is a
metal-only ECO on the base top's routed database, layout top_39. flow/eco/lock.tcl
reads the patch as spare cell kinds (eco/policy_lock_cells.tcl), finds the base
signals and the spares by query, connects them, routes the changed nets alone and
writes build/eco. ``make eco`` then extracts it as sign-off does, streams its GDS
and times both modes at both corners and both clocks, each in a session of its
own. All figures below are the flow's own reports on that extraction.

First trials
============

The first trials ran on top_37's finished top, whose kits were smaller.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Patch
     - Worst setup, 750 ps
     - Cause
   * - write gated by a decode of the registered address in the data phase,
       ports taken at the end of their hold chains
     - -273.9 ps at the new register's D
     - a 174 ps hold delay cell ahead of the decode
   * - guarded word marked in the address phase from two address bits (taken
       behind the base's hold buffers on the D inputs of ``data_address``), the
       write gated in the data phase by two registers
     - -123.7 ps at ``ahb_hrdata[1]``
     - the read-back's OR in series behind the port's delay cell and buffer,
       28 um away
   * - read-back in place of the delay cell
     - -31.3 ps at ``ahb_hrdata[1]``
     - the OR's detour to a spare 28 um off

The read kit was then given a flop-free small kit at the ``ahb_hrdata`` pins in
the base (runs/spares_01_base.rst).

On the base
===========

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - Run
     - Change
     - 750 ps: setup, hold
     - Worst path
   * - eco_01
     - read-back behind the port's two buffers
     - -12.3, +2.4 ps
     - ``ahb_hrdata[1]``
   * - eco_02
     - read-back at the input of the buffer nearest the logic
     - -25.7, +2.4 ps
     - ``ahb_hrdata[1]``
   * - eco_03
     - read-back at the OR input with the most slack (an OR3 input with 51 ps)
     - -6.5, +2.4 ps
     - epoch_count[1] from ``ahb_hwdata[1]``, whose copy took the patch's wire
   * - eco_04
     - the write data bit two levels from LOCK instead of four
     - -62.1, +2.4 ps
     - epoch_count[1]: its copy was taken behind a delay cell
   * - eco_05
     - each copy also weighed by the loss of its own loads
     - -6.3, -2.3 ps
     - ``ahb_hrdata[1]``; hold at the guarded-word mark
   * - eco_06
     - a spare buffer ahead of the mark; read-back in place of the inner
       buffer ahead of the port's buffer
     - -5.9, +2.4 ps
     - epoch_count[17] behind LOCK's output, 106 ps with four loads
   * - eco_07
     - LOCK's output drives the write gate alone, a spare buffer the rest
     - 0.0, +2.4 ps
     - ``ahb_hrdata[1]``
   * - eco_08
     - the read-back's OR aims at the driver of the path that it joins
     - 0.0, +2.4 ps
     - ``ahb_hrdata[1]``, the same spare chosen

At 833 ps eco_07 and eco_08 give +16.4 ps setup and +2.4 ps hold, and at 750 ps
every path but ``ahb_hrdata[1]`` keeps +16.4 ps. The read-back joins the base's
read multiplexer, whose path to ``ahb_hrdata[1]`` kept 22.6 ps at 750 ps in the
base; an OR gate in its path costs about 40 ps, and sign-off asks for a buffer
at the port, so the OR can't take the port buffer's place. In place of the inner
buffer it costs about 22 ps. Three placements were tried on the base, and the
best leaves 0.0 ps against the specification's +5 ps at the grade, so the margin
stays listed in signoff/pending as ``eco_grade_margin``. Sign-off of the clean
run read +16.4 ps and +2.3 ps at 1.2 GHz, and +0.6 ps on ``ahb_hrdata[1]`` (+9.3 ps
on every register) and +2.3 ps at the grade.

.. code-block:: text

   750  func   slow   setup      0.0  ahb_hrdata[1]
   750  func   fast   hold       4.9  u_phy_x2_y0/bump_rx_type[0]
   750  shift  fast   hold       2.4  u_link_h_x2_y0_east/out_data[19]$_DFF_P_/D
   833  func   slow   setup     16.4  u_phy_x3_y0/bump_rx_data[41]

Spares used
===========

The ECO uses 21 of the top's 237 spares, all in the AHB-Lite clusters, and
leaves 216; the tile's 314 are all left.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Kind
     - Used
     - Functions
   * - SDFHx1
     - 2
     - LOCK, the guarded-word mark (group 0, ungated)
   * - AND4x1
     - 4
     - the CTRL decode of the registered address, and the LOCK write
   * - AND2x2
     - 2
     - the CTRL decode
   * - INVx2
     - 4
     - address bit 13 twice, the write, LOCK
   * - NOR2x1
     - 3
     - LOCK's next state, the locked hit, the read-back's term
   * - OR2x2
     - 3
     - the mark, the write gate, the read-back
   * - AOI21x1
     - 1
     - LOCK's next state
   * - BUFx4
     - 2
     - ahead of the mark, and LOCK's other loads

The routing of the 41 changed nets took some seconds and left no violation.
``make compare-masks`` finds only M1 to M7 and V1 to V6 changed, and passes.

Mutants of the patch
====================

``make eco-mutants`` edits one line of the patched control block in a copy for
each mutant of eco/policy_lock_mutants.txt and runs the top bench's
``+test=policy_lock_reset`` on it in the simulator, which must fail, and once on
the unedited copy, which must pass. All nine are killed: the lock ignored, the
mark without EPOCH_PERIOD or without POLICY, the mark on address bit 3, LOCK set
by bit 0 or by a write to any word, LOCK kept through reset, LOCK cleared by a
CTRL write with bit 1 clear, and CTRL read without bit 1. The first form of the
clearing mutant only rewrote the value inside the branch that bit 1 already
guards, so it changed nothing and survived; it now also drops bit 1 from the
branch's condition. The run takes about 20 s.
