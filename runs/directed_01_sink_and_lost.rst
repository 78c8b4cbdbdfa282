=========================================================
Directed run 01: the link-down queue and the lost count
=========================================================

Two RTL faults of release 1.6 (commit 742d5d2) were mended by commits f68ce38
and 3108bdd, and commit ad1f722 lets the control block's acknowledge check meet
the collected count. This record covers the directed top tests that show each
fault on the RTL of commit 742d5d2 and its absence on the mended RTL, the top
bench's log check that the second mend made wrong, and a third fault that is
not mended. Every run used seed 1 unless stated.

Link-down queue under short chiplet resets
==========================================

A chiplet may be reset alone at any time at the minimum length, and a requester
may leave its response buffer full (*Porthcawl-NOC specification*, Link-down
sink). The link-down queue of four entries drains only into a free slot of
local input VC 1. With every requester's buffer full, heads stay queued when the
link comes up. Release 1.6 then gave request credits while the link was up
without looking at the queue, so a READ granted just before the next credit
clear was pushed after the fall, one more head for each short reset.

``sink_resets`` (*Porthcawl-NOC test plan*, Link bench) builds that state at
tile x2_y0: the other chiplets keep one or two free VC 1 slots and send READs to
chiplet 2, chiplet 2 is held in reset for 300 ns, and then it is reset eight
times for 4 chiplet cycles and 1 fabric cycle, 3 to 9 ns after each rise of its
link. On the RTL of commit 742d5d2 the queue grows by one head a reset from the
second reset on, and Verilator stops at the egress control's assertion:

::

  [    561.5 ns] sink_resets: the link-down queue of tile 2 holds 3 heads
  [    584.0 ns] sink_resets: the link-down queue of tile 2 holds 4 heads
  [608000] %Error: noc_egress_control.sv:239: Assertion failed in noc_top_link_tb.dut.u_tile_x2_y0.u_local_port.u_egress_control: 'assert' failed.

With the assertions off (``+no_assertions``) the count passes 4, and the bench's
own checks find the answers lost and doubled:

::

  BENCH FAIL at 608.236 ns: sink_resets: the link-down queue of tile 2 holds 5 heads, more than its 4 entries
  BENCH FAIL at 1150.997 ns: sink_resets: READ of chiplet 0, tag fc, address 00000fb000 taken by the link-down queue got no ERROR

The simulator reports both the egress control's and the queue's assertions and
goes on, and the same run there also showed READs answered by 2 ERRORs. On the
mended RTL the queue holds 2 heads at each of the eight link-ups and never
more, and every READ is accounted for: of 226 READs (simulator, depth 8), 40
were taken by the link-down queue and answered once each, and 186 were written
to the egress FIFO, of which 183 were delivered and 3 dropped at a reset.

Lost counts left at the tiles
=============================

A denial that found its tile's record register full was counted in the
register, and release 1.6 brought that count to LOST only inside the tile's
next record. ``stray_flits`` sends three stray body flits on VC 1 from every
chiplet in consecutive cycles and nothing after, and ``full_log_unflushed`` is
the full-log test without its last denial at every tile:

.. list-table::
   :header-rows: 1
   :widths: 26 12 31 31

   * - Test
     - Depth
     - Commit 742d5d2: logged, LOST, denials
     - Mended RTL: logged, LOST, denials
   * - ``stray_flits``
     - 8 and 6
     - 9, 1, 24
     - 9, 15, 24
   * - ``full_log_unflushed``, Verilator
     - 8
     - 16, 46, 79
     - 16, 63, 79
   * - ``full_log_unflushed``, Verilator
     - 6
     - 16, 49, 79
     - 16, 63, 79

On the mended RTL the records logged plus LOST equal the denials in each run.

The top bench's log check
=========================

``check_log`` expected each logged record to carry exactly the records its tile
lost before it, and LOST to equal the sum of those counts. On the mended RTL a
tile's count can reach LOST from its empty register and appear in no record, so
the ``monitor`` test failed at both depths on correct behaviour (57 checks
each):

::

  BENCH FAIL at 735.421 ns: monitor cases: LOST is 4, the logged records count 3
  BENCH FAIL at 777.121 ns: monitor cases: record a0182e0000405000 counts 0 lost, expected 1

The check now requires LOST to be its value at the previous check plus every
expected record that was not logged, which is exact and compares with the
reference model's denials rather than with the records' counts. A record's
count can only be bounded, by the records of its tile that it passed over,
because the bench can't see whether a count left with a record or alone. The
full-log bound is kept as it was. ``stray_flits`` uses this check, so the runs
on the RTL of commit 742d5d2 above show it failing on a design that holds its
counts (``LOST is 1, expected 15 for 15 records not logged``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top bench list, mended RTL
     - Before the change
     - After
   * - VC_DEPTH 8
     - 10 of 11 pass, ``monitor`` fails
     - 11 of 11 pass, 35.5 s
   * - VC_DEPTH 6
     - 10 of 11 pass, ``monitor`` fails
     - 11 of 11 pass, 40.6 s

The two times were taken while other jobs loaded the machine. No test was added
to the sign-off bench list, because the new tests read inside the tile and live
in benches of their own, and the list already takes 11 of its 12 runs.

The all-ones tail
=================

*Porthcawl-NOC interface*, Flit format, makes every tail whose 64 data bits are
all ones an error tail, which the receiver discards with its packet. A WRITE or
READ_DATA whose last data word is all ones is then lost, although its sender
held a credit for every flit. ``cut_marker`` fails on the RTL of commit 742d5d2
and on the mended RTL, at both depths and in both simulators:

::

  BENCH FAIL at 104.214 ns: chiplet 0: packet 2 from origin 3 on VC 0, head 0600000100002258 was cut by an error tail
  BENCH FAIL at 270.731 ns: cut_marker: chiplet 3 got no WRITE_ACK for its WRITE

The fabric delivers both packets whole, and the chiplet model discards them as
the format says, so no change of the RTL alone mends it. The test stays as a
listed miss (``bench_cut_marker`` in signoff/pending).

Runs
====

The make targets' lines, on the current RTL and on the RTL of commit 742d5d2
taken from git (times in seconds, Verilator, then the simulator):

.. list-table::
   :header-rows: 1
   :widths: 24 10 33 33

   * - Test
     - Depth
     - Current RTL (``make bench-directed``)
     - Commit 742d5d2 (``make bench-directed-bad``)
   * - ``sink_resets``
     - 8
     - pass 3.2, pass 0.5
     - fail 1.6 (assertion), fail 0.7
   * - ``sink_resets +no_assertions``
     - 8
     -
     - fail 5.1, fail 0.9
   * - ``stray_flits``
     - 8
     - pass 0.6, pass 0.3
     - fail 0.7, fail 0.3
   * - ``full_log_unflushed``
     - 8
     - pass 1.8, pass 0.6
     - fail 1.9, fail 0.9
   * - ``sink_resets``
     - 6
     - pass 2.8, pass 0.5
     - fail 1.2 (assertion), fail 0.8
   * - ``sink_resets +no_assertions``
     - 6
     -
     - fail 4.3, fail 0.7
   * - ``stray_flits``
     - 6
     - pass 0.5, pass 0.3
     - fail 0.5, fail 0.2
   * - ``full_log_unflushed``
     - 6
     - pass 1.5, pass 0.7
     - fail 1.6, fail 0.6
   * - ``cut_marker`` (``make bench-cut-marker``)
     - 8 and 6
     - fail 0.9, 0.3, 0.8, 0.3
     - fail at both depths in both simulators

From an empty folder, ``make bench-directed`` and ``make bench-directed-bad``
took 9.7 and 9.8 minutes, nearly all of it their four Verilator builds each, and
the runs themselves take under 20 seconds a target. ``sink_resets`` also ran at
seeds 1 to 8 in Verilator at both depths with ``+no_assertions``: it passed
every run on the current RTL and failed every run on the RTL of commit 742d5d2.
The benches that share the changed harness, and the full-log bench, ran again:
``make bench-log`` passed 16 of 16 seeds at VC_DEPTH 8 and 6, ``make bench-log-
bad`` still fails, ``make bench-lock`` passed its four tests in both simulators,
and ``make bench-top-seeds`` passed ``reset_ahb`` at 16 of 16 seeds at VC_DEPTH
8 and 6. In 14 of the 16 seeds at VC_DEPTH 8 the log held 13 to 15 records after
the fabric reset, so the exact LOST check ran with losses.

What was not run
================

``make bench-directed-netlist`` was not run, since no final netlists were built
for this change. On a netlist the link-down queue and the egress FIFO can't be
read, so ``sink_resets`` there judges only the responses at the pins. Coverage
and mutants were not measured with the new benches, and the sign-off bench
check was not run.
