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

  BENCH FAIL at 784.136 ns: cut_marker: chiplet 0 kept the WRITE of length 0 that a reset cut, 1 data flits with the link up
  BENCH FAIL at 2047.451 ns: cut_marker: chiplet 0 kept the WRITE of length 7 that a reset cut, 8 data flits with the link up
  [   2047.5 ns] cut_marker: 4 cut WRITEs, 0 discarded as cut, 0 never arrived, 4 kept whole

On the mended RTL (commit 971fa3e, which holds the monitor change) the WRITE of
length 0 never leaves its tile, since its head was the staged flit, and the
others arrive one data flit short:

::

  [    784.1 ns] cut_marker: nothing of the WRITE of length 0 reached chiplet 0
  [   2047.5 ns] cut_marker: chiplet 0 discarded the WRITE of length 7 as cut, 7 of 8 data flits, link up at its tail
  [   2047.5 ns] cut_marker: 4 cut WRITEs, 3 discarded as cut, 1 never arrived, 0 kept whole

The all-ones packets are kept whole on both RTLs, and the log stays empty on
both.

Runs
====

Seed 1, times in seconds:

.. list-table::
   :header-rows: 1
   :widths: 10 16 40 17 17

   * - Depth
     - Run
     - Command
     - Commit 742d5d2
     - Mended RTL
   * - 8
     - Verilator
     - ``make bench-directed-bad``, ``make bench-directed``
     - fail 3.6
     - pass 4.2
   * - 8
     - simulator
     - the same
     - fail 0.6
     - pass 0.8
   * - 6
     - Verilator
     - the same
     - fail 3.2
     - pass 3.4
   * - 6
     - simulator
     - the same
     - fail 0.5
     - pass 0.8

Each failed run failed the 4 checks of the cut WRITEs and no other.
``make bench-cut-marker`` passed the same four runs on the mended RTL (3.9,
0.7, 3.3 and 0.6 s). ``make bench-directed-bad`` reported "failed as it should"
for every run, and ``make bench-directed`` passed all 16, with
``cut_marker`` now in its list. The Verilator binaries of both RTLs also ran
``cut_marker`` at seeds 1 to 8 at both depths, which draws all-ones packets of
2 to 8 words: every run passed on the mended RTL and failed with 4 checks on
commit 742d5d2. The simulator, run as ``make bench-cut-marker`` runs it, on the
RTL of commit 140bc87 taken from git, which has the release 1.7 monitor, failed
the same 4 checks at both depths.

To see the whole-packet check fail, the receiver was once made to discard every
packet ending in an all-ones tail, and the test run in the simulator on the
mended RTL at both depths. It failed 3 checks at each, and the change was then
taken out:

::

  BENCH FAIL at 106.331 ns: cut_marker: chiplet 0 discarded the WRITE as cut (4 flits, link up at its tail)
  BENCH FAIL at 106.331 ns: cut_marker: chiplet 3 got no WRITE_ACK, since chiplet 0 did not keep its WRITE
  BENCH FAIL at 281.431 ns: cut_marker: chiplet 3 discarded the READ_DATA as cut (4 flits, link up at its tail)

The harness gained the test's pin driver, which is idle unless a test starts it.
``make bench-top-sim`` passed its 11 tests and ``make bench-lock-sim`` its 4
with the changed harness.

What was not run
================

``make bench-directed-netlist`` was not run, since no final netlists were built
from the mended RTL. The Verilator runs of the top bench, the lock bench and the
full-log bench were not repeated. The test cuts only WRITEs on VC 0, from the
sending side, at one reset time a length. Neither a READ_DATA cut by a reset of
its sender nor a packet cut by a reset of its receiver, which ends while the
link is low, is covered by a check of its own. Coverage and mutants were not
measured.
