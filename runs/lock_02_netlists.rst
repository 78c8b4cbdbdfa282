==================================================
Lock run 02: the policy lock on the final netlists
==================================================

Since the lock left its ECO revision for the RTL, its bench
(``noc_top_lock_tb``) had run on RTL alone. Sign-off's gate-level check runs the
top bench on the netlists, not the lock bench, so no run showed LOCK at work
after layout. ``make bench-lock-netlist`` now runs the lock bench on each
product's final tile and top netlists, and ``make policy-gate`` runs its
``policy_gate_lock`` test beside the policy test. Both are own checks of both
products and run in CI.

All runs below were made on the final netlists of the clean build of release
1.5 (commit 96f30cf), which are byte for byte those of tile_23 with top_40 and of
tile_d6_02 with top_d6_02. The simulator ran each test on one thread with the
kit's cell models, without timing, at the 0.833 ns fabric period, and the tests
ran one at a time. The bench files were those of commit 7fee3d3.

Start states
============

Sign-off starts its netlists from ones and from three draws. The simulator
starts the flops of the kit's models the same way (``netlist_start`` in the
tools' make include), and the unknown start of the policy test runs as well.
The lock register keeps its complement in its cell, so ones starts LOCK clear
and zeros starts it set. To see that zeros really powers the lock up set, a
scratch copy of the top netlist fed the register's own value back to its input,
so that no write or reset could move it. ``policy_lock`` then failed from zeros at the first read, and from
ones at the first locked write:

.. code-block:: text

   zeros: BENCH FAIL at 39.865 ns: CTRL after reset: read 00000002 at 2000, expected 00000000
   ones:  BENCH FAIL at 355.951 ns: CTRL after the write that set LOCK: read 00000001 at 2000, expected 00000003

Results
=======

Every test passed from every start on both products, 24 of 24 runs each. Every
bad target failed as it should, and its make command exited 0:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Command
     - Full size (VC_DEPTH 8)
     - Derivative (VC_DEPTH 6)
     - Runs
   * - ``make bench-lock-netlist``
     - pass, 89 s, 1.21 GB
     - pass, 72 s, 1.12 GB
     - 4 tests from x, zeros, ones and random 1 to 3
   * - ``make policy-gate``
     - pass, 7 s, 1.09 GB
     - pass, 5 s, 1.04 GB
     - policy test, then ``policy_gate_lock`` from x
   * - ``make bench-lock-netlist-bad``
     - fails as it should, 21 s, 1.22 GB
     - fails as it should, 18 s, 1.24 GB
     - 4 tests from x on the tied copy
   * - ``make policy-gate-bad``
     - fails as it should, 11 s, 1.09 GB
     - fails as it should, 8 s, 1.04 GB
     - three runs that must fail

Times are wall-clock times of the whole target, and memory is the peak resident
set of its largest run, both from ``/usr/bin/time -v``.

``make own-checks`` and ``make PRODUCT=d6 own-checks`` were run with their list
cut to ``policy-gate policy-gate-bad bench-lock-netlist
bench-lock-netlist-bad`` and passed in 136 s and 103 s, with a peak of 1.22 GB.

The lock case passed from x on the full-size netlists with these lines:

.. code-block:: text

   [    275.1 ns] policy_gate_lock: reads at pages 0000123 and 0000130 (wide entry, locked)
   [    375.1 ns] wide entry, locked: 2 records in the log
   [    378.1 ns] test policy_gate_lock done
   BENCH PASS

Bad inputs
==========

Both bad targets copy the top netlist with the output of
``u_control/lock$_DFFE_PP_`` (``QN``, net ``_01701_`` on both products)
disconnected and the net tied to 1, so every load sees LOCK clear. The copy
then also reads CTRL[1] as 0, so the bad targets count a test as failed only on
a line other than a CTRL read. Every test failed on a write that the lock let
through, on both products at the same times:

.. code-block:: text

   bench-lock-netlist-bad: policy_gate_lock failed as it should
       BENCH FAIL at 292.439 ns: chiplet 1 received an unexpected single flit on VC 0: head 000001300400c029
   bench-lock-netlist-bad: lock_reset failed as it should
       BENCH FAIL at 101.211 ns: chiplet 0 received an unexpected single flit on VC 1: head 0000012304001108
   bench-lock-netlist-bad: policy_lock failed as it should
       BENCH FAIL at 357.619 ns: EPOCH_PERIOD after a write while locked: read 00000003 at 200c, expected 000000c7
   bench-lock-netlist-bad: policy_lock_reset failed as it should
       BENCH FAIL at 357.619 ns: EPOCH_PERIOD after a write while locked: read 00000003 at 200c, expected 000000c7

These are the first lines that ``make bench-lock-bad`` gives on RTL with the
mutant ``lock_ignored`` (*Lock run 01: the policy lock in the RTL*). In
``make policy-gate-bad`` the policy test failed twice as before, and the lock
case failed with 11 checks, the denied read reaching chiplet 1 at 292.439 ns.

Time and memory
===============

Each run simulates the top with its eight tiles. In the runs above a test of
the lock bench took 2.0 to 5.7 s, the longest being ``policy_lock_reset`` from
x. Over all runs made for this record, single runs measured with
``/usr/bin/time -v`` peaked at 0.85 to 1.32 GB, and the slowest took 8.2 s while
the machine carried a load average of 15 to 19. A whole ``make
bench-lock-netlist`` peaks at no more than one run, since the runs go one at a
time. CI adds ``bench-lock-netlist`` to each product's logic checks, which run
side by side, and ``bench-lock-netlist-bad`` to the bad inputs. That is about 2
minutes of CI's time, and 1.3 GB for each product after its equivalence checks.

Not run
=======

- CI itself, and the full own-check lists. Only the four targets above ran
  through ``own-checks``.
- A bad copy that defeats the gate alone. The lock register is tied, so the
  copy also reads LOCK back as 0. The register is found by its instance name,
  and a layout that renamed it would stop both bad targets until the pattern is
  changed.
- The lock bench in sign-off's gate-level check, and on the synthesized
  netlists.
- Any run with timing. The netlist runs show the lock's logic after layout,
  and its timing rests on the sign-off timing checks.
- Scan shift and capture loading LOCK, as on RTL.
