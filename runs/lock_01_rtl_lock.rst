=======================================
Lock run 01: the policy lock in the RTL
=======================================

Release 1.4 carried the policy lock (CTRL[1]) as a metal-only ECO, with its RTL
and its tests as patches that make applied to copies. Commit ba3119c put the
lock into ``noc_control`` itself (``lock`` and ``guarded_write``), so its tests
now stand in a bench of their own, ``noc_top_lock_tb``, and its mutants in
``tb/lock_mutants.txt``. This run shows that the locked benches pass unchanged
on the new RTL, and that the lock bench passes, fails on RTL whose lock guards
nothing, and kills every mutant of the lock. All runs were made at 0.833 ns
from a checkout of the branch, with at most four threads.

Locked benches on the new RTL
=============================

The top bench and the tile bench were run as they are, with no file of them
changed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Command
     - Result
     - Time
   * - ``make bench-top``
     - 11 of 11 tests pass in Verilator
     - 33.5 s for the runs, 8.7 min to build
   * - ``make bench-tile``
     - 9 of 9 pass in Verilator and 9 of 9 in the simulator
     - 54 s in all

Lock bench
==========

``make bench-lock`` built the bench with Verilator as sign-off does and ran
each test there and in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Test
     - Verilator
     - Simulator
     - Simulated time
   * - ``policy_gate_lock``
     - pass, 0.7 s
     - pass, 0.2 s
     - 0.38 us
   * - ``lock_reset``
     - pass, 2.9 s
     - pass, 0.8 s
     - 1.6 us
   * - ``policy_lock``
     - pass, 3.3 s
     - pass, 0.4 s
     - 1.7 us
   * - ``policy_lock_reset``
     - pass, 5.8 s
     - pass, 1.1 s
     - 3.3 us
   * - all four
     - 12.7 s
     - 2.6 s
     -

The three runs that the top's sign-off takes as an extra bench
(``policy_gate_lock``, ``lock_reset`` and ``policy_lock_reset``) take 9.4 s in
Verilator. They also passed from the start states that the mutant check uses,
with ``+verilator+rand+reset+1`` (all ones) and ``+verilator+rand+reset+2``
(random): 0.7, 2.8 and 5.9 s.

Bad input
=========

``make bench-lock-bad`` applies the mutant ``lock_ignored``
(``guarded_write = data_write``) to a copy of the RTL. LOCK still sets and reads
back, so every test has to see a write that got through. Each failed:

.. code-block:: text

   bench-lock-bad: policy_gate_lock failed as it should
       BENCH FAIL at 292.439 ns: chiplet 1 received an unexpected single flit on VC 0: head 000001300400c029
   bench-lock-bad: lock_reset failed as it should
       BENCH FAIL at 101.211 ns: chiplet 0 received an unexpected single flit on VC 1: head 0000012304001108
   bench-lock-bad: policy_lock failed as it should
       BENCH FAIL at 357.619 ns: EPOCH_PERIOD after a write while locked: read 00000003 at 200c, expected 000000c7
   bench-lock-bad: policy_lock_reset failed as it should
       BENCH FAIL at 357.619 ns: EPOCH_PERIOD after a write while locked: read 00000003 at 200c, expected 000000c7

The same copy, built by hand with Verilator as ``make bench-lock-verilator``
builds the bench, failed every test too, with 9, 456, 126 and 544 failed checks
in the order above.

Mutants
=======

``make lock-mutants`` ran the unedited copy through all four tests, which
passed, and then each mutant through the tests in the order above until one
failed. **14 of 14 mutants were killed.** The table also gives, from a run of
every test on every mutant, which tests kill each one.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Mutant
     - Change
     - Killed by
   * - ``lock_ignored``
     - no write is guarded
     - all four
   * - ``policy_unguarded``
     - POLICY[T] writes not guarded
     - all four
   * - ``policy_all_unguarded``
     - POLICY_ALL writes not guarded
     - all four
   * - ``epoch_unguarded``
     - EPOCH_PERIOD writes not guarded
     - ``policy_lock``, ``policy_lock_reset``
   * - ``pulse_sees_locked_write``
     - the epoch pulse is held off by a locked period write
     - ``policy_lock``, ``policy_lock_reset``
   * - ``ctrl_guarded``
     - CTRL[0] locked too
     - ``policy_lock``, ``policy_lock_reset``
   * - ``lost_guarded``
     - the LOST clear locked too
     - ``policy_lock``, ``policy_lock_reset``
   * - ``set_by_bit_0``
     - LOCK set by CTRL bit 0
     - all four
   * - ``set_without_ctrl``
     - LOCK set by any write with bit 1
     - all four
   * - ``set_by_lost_write``
     - LOCK set by a LOST write with bit 1
     - all four
   * - ``reset_kept``
     - the fabric reset leaves LOCK as it is
     - all four from an unknown start; ``lock_reset`` and
       ``policy_lock_reset`` from a start of zeros
   * - ``cleared_by_zero``
     - a CTRL write with bit 1 clear clears LOCK
     - ``policy_lock``, ``policy_lock_reset``
   * - ``read_back_missing``
     - CTRL[1] reads 0
     - all four
   * - ``read_back_swapped``
     - CTRL bits 0 and 1 read back exchanged
     - all four

The simulator starts every register unknown, so ``reset_kept`` fails at the
first CTRL read. Verilator and sign-off's mutant check start from ones or from
random values, so that mutant was also run from a start of zeros
(``--x-initial 0``), where only the fabric reset of a set lock shows it.
``make lock-mutants LOCK_BENCH_TESTS=policy_gate_lock`` shows the check
failing: 9 of 14 killed, and the target exits 1. A list line whose text no
longer matches the RTL also stops it ("changed nothing").

Reference model
===============

``make model-unit`` passes its 57 tests, of which 9 in ``test_lock.py`` are
the lock's. ``make model-unit-bad`` runs them on a copy whose lock guards no
write, and 3 fail (the dropped policy writes, the epoch timer's course and the
write in the next data phase).

Not run
=======

- The top's sign-off with the lock bench as an extra bench: the bench, coverage
  and mutant checks of ``signoff run`` were not run here. The configuration was
  read by ``signoff validate`` with the extra bench added.
- Any netlist: no layout of the RTL with the lock exists yet, so neither the
  lock bench nor the policy gate has run on a netlist of it, and the timing of
  the guard (review finding L3) is open.
- Scan shift and capture loading LOCK, since the bench holds ``test_mode`` low.
