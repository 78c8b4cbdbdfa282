==========================================
Directed run 02: the cut packet test
==========================================

Up to release 1.7 the fabric closed a packet cut by a reset with a tail whose
64 data bits are all ones, and a receiver discarded every packet that ended in
such a tail. A whole WRITE or READ_DATA whose last data word is all ones was
then lost, and its requester waited forever. A reset of the sending chiplet
after all the bodies had passed its tile's monitor, but before the tail, also
gave a cut packet of full length, which nothing but its data told from a whole
one.

Commit cec7e37 holds the flit before a packet's last data flit in the monitor's
stage until the last one arrives (*Porthcawl-NOC specification*, Local input
stage), so a cut packet always arrives short or not at all. A receiver now
tells a cut packet by where its tail comes (*Porthcawl-NOC interface*, Flit
format): a tail while ``cpl{N}_link_up`` is low, or before the length + 1 data
flits that the head announces. ``cut_marker`` was rewritten to judge by that
rule.

The test
========

The chiplet model in the top bench's package still takes every all-ones tail as
a cut, so ``cut_marker`` has its own receiver at every chiplet's output pins. It
counts the data flits of each packet against the head's length and keeps each
packet's flits. The test tells the model to accept a cut of the packets it
judges, and it answers the WRITE itself, since the model answers no packet that
it took as cut.

The first part sends the all-ones packets: a WRITE from chiplet 3 to chiplet 0,
its WRITE_ACK from chiplet 0 once the receiver has kept the WRITE, and a
READ_DATA from chiplet 0 to chiplet 3. Each must be kept once with exactly the
flits sent. The second part drives chiplet 3's input pins from the test, with
the slot credits of its tile, and sends WRITEs of length 0, 1, 3 and 7 without
their last data flit. 300 ns later chiplet 3 is reset for 5.005 ns, the
shortest reset. A WRITE that chiplet 0 keeps as whole fails the test.

On the RTL of commit 742d5d2 every cut WRITE arrives with its head, all its
bodies and the error tail while the link is up, so the receiver keeps it:

::

  BENCH FAIL at 784.136 ns: cut_marker: chiplet 0 kept the WRITE of length 0 that a reset cut, 1 data flit with the link up
  BENCH FAIL at 2047.451 ns: cut_marker: chiplet 0 kept the WRITE of length 7 that a reset cut, 8 data flits with the link up
  [   2047.5 ns] cut_marker: 4 cut WRITEs, 0 discarded as cut, 0 never arrived, 4 kept whole

On the current RTL (unchanged since commit 971fa3e, which holds the monitor
change) the WRITE of length 0 never leaves its tile, since its head was the staged flit, and the
others arrive one data flit short:

::

  [    784.1 ns] cut_marker: the WRITE of length 0 never ended at chiplet 0
  [   2047.5 ns] cut_marker: chiplet 0 discarded the WRITE of length 7 as cut, 7 of 8 data flits, link up at its tail
  [   2047.5 ns] cut_marker: 4 cut WRITEs, 3 discarded as cut, 1 never arrived, 0 kept whole

The all-ones packets are kept whole on both RTLs, and the log stays empty on
both.

READ_DATA cut by its sender
===========================

The cut WRITEs left the response VC untried. The test now also answers a READ of
chiplet 3 from chiplet 0's own pins, with READ_DATA of length 0, 1, 3 and 7 that
stops before its last data flit, and resets chiplet 0 300 ns after the last
flit. On commit
742d5d2 each one reaches chiplet 3 at full length, as the WRITEs did:

::

  BENCH FAIL at 2554.956 ns: cut_marker: chiplet 3 kept the READ_DATA of length 0 that a reset cut, 1 data flit with the link up
  BENCH FAIL at 4088.471 ns: cut_marker: chiplet 3 kept the READ_DATA of length 7 that a reset cut, 8 data flits with the link up
  [   4088.5 ns] cut_marker: 4 cut READ_DATA packets, 0 discarded as cut, 0 never arrived, 4 kept whole

On the current RTL the monitor stage works on VC 1 as on VC 0:

::

  [   2555.0 ns] cut_marker: the READ_DATA of length 0 never ended at chiplet 3
  [   4088.5 ns] cut_marker: chiplet 3 discarded the READ_DATA of length 7 as cut, 7 of 8 data flits, link up at its tail
  [   4088.5 ns] cut_marker: 4 cut READ_DATA packets, 3 discarded as cut, 1 never arrived, 0 kept whole

Packets cut at the receiver's end
=================================

The other half of the rule, a tail that arrives while the link is down, was not
reached by any check. The test now holds a WRITE of length 7 from chiplet 3 at
chiplet 0's pins. Chiplet 0 stops freeing its request buffer, and WRITEs and
READs from chiplet 1 fill it until 2, 5 or 8 slots are free, so the WRITE stops
after that many flits. The test then resets chiplet 0 at each point, and the
fabric at each point, after which every tile is programmed again.

A chiplet reset gives no tail at all. It clears the open-packet flags of the
tile's chiplet side in the same cycle as ``cpl0_link_up``, as *Porthcawl-NOC
specification*, Resets and the boundary, states, and chiplet 0's receiver drops
the open packet in its own reset. Nothing of the WRITE comes after the reset.
The link-down tail comes only from a fabric reset, which leaves those flags set,
so the tile closes the WRITE while ``cpl0_link_up`` is low. With 8 flits held,
that tail completes the announced length, and only the link state marks the
packet as cut:

::

  [   4689.5 ns] cut_marker: the WRITE of length 7 never ended at chiplet 0
  [   4689.5 ns] cut_marker: chiplet 0 dropped the open WRITE in its own reset, and no tail followed
  [   5738.5 ns] cut_marker: chiplet 0 discarded the WRITE of length 7 as cut, 8 of 8 data flits, link down at its tail
  [   5738.5 ns] cut_marker: 6 WRITEs cut at the receiver, 3 dropped in its reset, 3 discarded as cut, 3 of them with the link down, 0 kept whole

The test fails when no tail came while the link was down. This part gives the
same outcome on commit 742d5d2 and on the current RTL, since the chiplet side
of the link is the same in both. The make targets that run the test now print
the summary line of each part.

To see these checks fail, a copy of the bench whose receiver took the link as
always up was run once in the simulator on the current RTL at both depths. Each
run failed the same 2 checks, and the bench itself was not changed:

::

  BENCH FAIL at 5738.507 ns: cut_marker: chiplet 0 kept the WRITE of length 7 that a reset cut, 8 data flits with the link up
  [   5738.5 ns] cut_marker: 6 WRITEs cut at the receiver, 3 dropped in its reset, 2 discarded as cut, 0 of them with the link down, 1 kept whole
  BENCH FAIL at 5738.507 ns: cut_marker: no tail reached chiplet 0 while its link was down

The messages now say "1 data flit" where they said "1 data flits".

Runs
====

Seed 1. Each cell gives the cut WRITEs, cut READ_DATA packets and WRITEs cut at
the receiver that were kept whole, then the verdict and the time in seconds. The
first pair of columns comes from ``make bench-directed-bad``, the second from
``make bench-directed``:

.. list-table::
   :header-rows: 1
   :widths: 10 16 37 37

   * - Depth
     - Run
     - Commit 742d5d2
     - Current RTL
   * - 8
     - Verilator
     - 4, 4, 0 kept: fail 13.1
     - 0, 0, 0 kept: pass 14.5
   * - 8
     - simulator
     - 4, 4, 0 kept: fail 1.8
     - 0, 0, 0 kept: pass 2.2
   * - 6
     - Verilator
     - 4, 4, 0 kept: fail 11.3
     - 0, 0, 0 kept: pass 13.4
   * - 6
     - simulator
     - 4, 4, 0 kept: fail 1.9
     - 0, 0, 0 kept: pass 2.5

Every failed run failed the 8 checks of the cut WRITEs and READ_DATA packets and
no other, and every run had a tail come while the link was down in all 3 fabric
resets. ``make bench-cut-marker`` passed the same four runs on the current RTL
(12.6, 1.6, 10.8 and 2.0 s). ``make bench-directed-bad`` reported "failed as it
should" for all 20 runs, and ``make bench-directed`` passed all 16. The
simulator also ran ``cut_marker`` at seeds 2 to 8 at both depths on both RTLs:
every run passed on the current RTL and failed with 8 checks on commit 742d5d2.

The reset sweep
===============

A later version of the test resets the sender at five times after the chiplet
edge at which its pins take a cut packet's last flit: 1.25, 4.25, 8.25, 14.25
and 40.25 ns. These place the cut with the last flits in the ingress path, in
the monitor or the local input stage, with the flits ahead on the mesh, in the
receiver's egress path, and at the receiver's pins (*Porthcawl-NOC test plan*,
the cut packet test). Each of the four lengths of WRITE and of READ_DATA is cut
at every time, and each cut is followed, once the link is up, by a whole packet
of the same kind and length on the same path, which must be kept once and be
the next packet on its VC. A length-0 packet must not arrive at all, a longer
one may be lost only while its head can still be in the ingress path, and a
flit that the pins took 6.83 ns or more before the reset must arrive unless it
is the staged one. The fabric resets of the receiver's case must each give a
tail while the link is down. The fabric reset's release moved into one harness
task, ``release_fabric_reset``, that the full-log bench calls too.

``make bench-directed`` and ``make bench-directed-bad`` on the current RTL and
on the RTL of commit 742d5d2 (seed 1):

.. code-block:: text

   bench-directed: VC_DEPTH 8 verilator cut_marker           PASS  16.5 s
   bench-directed: VC_DEPTH 8 simulator cut_marker           PASS   2.1 s
         [   2814.1 ns] cut_marker: 20 cut WRITEs at 5 reset times, 14 discarded as cut, 6 never arrived, 0 kept whole, 20 followed by a whole one
         [   8716.8 ns] cut_marker: 20 cut READ_DATA packets at 5 reset times, 14 discarded as cut, 6 never arrived, 0 kept whole, 20 followed by a whole one
         [  10368.0 ns] cut_marker: 6 WRITEs cut at the receiver, 3 dropped in its reset, 3 discarded as cut, 3 of them with the link down, 0 kept whole
   bench-directed: VC_DEPTH 6 verilator cut_marker           PASS  14.8 s
   bench-directed: VC_DEPTH 6 simulator cut_marker           PASS   2.0 s
   bench-directed-bad: VC_DEPTH 8 verilator cut_marker                           failed as it should  16.6 s
   bench-directed-bad: VC_DEPTH 8 simulator cut_marker                           failed as it should   2.1 s
         [   2804.1 ns] cut_marker: 20 cut WRITEs at 5 reset times, 2 discarded as cut, 2 never arrived, 16 kept whole, 20 followed by a whole one
         [   8691.8 ns] cut_marker: 20 cut READ_DATA packets at 5 reset times, 2 discarded as cut, 2 never arrived, 16 kept whole, 20 followed by a whole one
   bench-directed-bad: VC_DEPTH 6 verilator cut_marker                           failed as it should  14.7 s
   bench-directed-bad: VC_DEPTH 6 simulator cut_marker                           failed as it should   2.1 s

Every other directed test passed at both depths in both simulators and failed
as it should on commit 742d5d2 (20 runs). ``make bench-directed-netlist`` ran
all four tests on the final netlists of the clean run of commit f17f685, at
each product's depth, and every one passed, with the same three summary lines
as the RTL at depth 8 (2824.2, 8726.8 and 10378.0 ns):

.. code-block:: text

   bench-directed-netlist: cut_marker           PASS   7.4 s    (product)
   bench-directed-netlist: cut_marker           PASS   6.6 s    (derivative)

Three bad inputs were made by hand in copies under build/ and run once in the
simulator at depth 8 with assertions off. An RTL copy whose tile 0 drops its
chiplet's response flits after a chiplet reset passed the earlier version
("4 cut READ_DATA packets, 0 discarded as cut, 4 never arrived") and fails this
one ("the next READ_DATA reached chiplet 3 0 times, expected once"). An RTL
copy that keeps a staged head across the boundary reset fails with "the WRITE
of length 0 is still open at chiplet 0 after 1 flits". A bench copy that sends
an extra READ ahead of the next WRITE fails with "1 flit on VC 0 reached
chiplet 0 between the cut WRITE of length 3 and the next one".

``make bench-cut-marker-phases`` then ran the test in the simulator with the
fabric clock's first edge at 0.05, 0.25, 0.45 and 0.65 ns, so that each reset
meets the fabric clock at other phases. All 8 runs on the current RTL passed
(14 cut WRITEs and 14 cut READ_DATA discarded as cut and 6 of each never
arrived, at every phase), and all 8 on commit 742d5d2 failed with 16 of each
kept whole. The run at 0.25 ns, the default, printed the lines of the plain
run:

.. code-block:: text

   bench-cut-marker-phases: rtl          VC_DEPTH 8 phase 0.05 ns PASS, as expected   1.9 s
   bench-cut-marker-phases: rtl          VC_DEPTH 8 phase 0.65 ns PASS, as expected   1.8 s
         [   2802.1 ns] cut_marker: 20 cut WRITEs at 5 reset times, 14 discarded as cut, 6 never arrived, 0 kept whole, 20 followed by a whole one
   bench-cut-marker-phases: rtl_742d5d2  VC_DEPTH 6 phase 0.65 ns FAIL, as expected   1.8 s
         [   2792.1 ns] cut_marker: 20 cut WRITEs at 5 reset times, 2 discarded as cut, 2 never arrived, 16 kept whole, 20 followed by a whole one

What was not run
================

A cut packet's closing tail reaches its receiver 0.1 to 2.1 ns after the
sender's link is up again, since it still crosses the mesh, so the test orders
a cut packet's flits against the whole packet that follows it and not against
the link. The lower bound of 6.83 ns is the specification's worst case, and the
RTL delivers heads taken about 3 ns before the reset, so a design that lost
flits 3 to 6.8 ns old would still pass. The phase sweep moves the fabric clock
alone, ran in the simulator only and at seed 1, and no other traffic contends. The receiver's end is tried only with a WRITE on VC 0
at chiplet 0, and a tail while the link is down is reached only through a
fabric reset, because a chiplet reset sends none. The bad inputs ran in the
simulator only. Coverage and mutants were not measured.
