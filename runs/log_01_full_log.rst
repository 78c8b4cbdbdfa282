==============================
Log run 01: LOST at a full log
==============================

The control block's violation log holds 16 records. A record that reaches a
full log is dropped, and LOST grows by one plus the count of records that the
tile lost before it (*Porthcawl-NOC interface*, LOST). A tile keeps that count
in its record register until its next record is captured, so a count can wait
at the tile for as long as the tile denies nothing.

At VC_DEPTH 6 the top bench's ``reset_ahb`` run failed at Verilator seed 1, and
with it the derivative top's coverage, netlist and mutant checks:

::

  fail run/test=reset_ahb: BENCH FAIL at 866.359 ns: after the fabric reset: LOST is 3,
  the logged records count 1

After the fabric reset in mid-traffic the cleared tables deny every queued
request. The bench's lossy check (``check_log`` with ``allow_loss``) expected
LOST to equal the sum of the counts that the logged records carry. That holds
only while the log has room. The open question was which side was wrong: the
design's count at a full log, or the bench's expectation.

Decision: the design counts a full log correctly
================================================

``noc_top_log_tb`` (``tb/noc_top_log_tb.sv``, ``make bench-log``) resets the
fabric alone in mid-traffic and then fills the log past its end: three reads at
every tile, two single rounds, and four reads at every tile into the full log.
After a pause it denies one more read at every tile, which brings each count
held at a tile into LOST. It then requires the records logged plus LOST to equal
every denial, the flushing ones included. The denials are counted twice, by the
reference model and as ERROR responses at the chiplet pins, and the two counts
agreed in every run.

The test passed at both depths over Verilator seeds 1 to 16, built as sign-off
builds its bench (unknown bits drawn from the seed):

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Seed
     - Depth 6: logged, LOST
     - Depth 6: denials
     - Depth 8: logged, LOST
     - Depth 8: denials
     - Counts carried (6, 8)
   * - 1
     - 16, 71
     - 87
     - 16, 71
     - 87
     - 1, 4
   * - 2
     - 16, 68
     - 84
     - 16, 68
     - 84
     - 7, 7
   * - 3
     - 16, 70
     - 86
     - 16, 70
     - 86
     - 3, 9
   * - 4
     - 16, 70
     - 86
     - 16, 73
     - 89
     - 3, 3
   * - 5
     - 16, 72
     - 88
     - 16, 74
     - 90
     - 0, 1
   * - 6
     - 16, 72
     - 88
     - 16, 72
     - 88
     - 0, 0
   * - 7
     - 16, 72
     - 88
     - 16, 69
     - 85
     - 2, 5
   * - 8
     - 16, 68
     - 84
     - 16, 68
     - 84
     - 7, 7
   * - 9
     - 16, 73
     - 89
     - 16, 69
     - 85
     - 1, 5
   * - 10
     - 16, 69
     - 85
     - 16, 68
     - 84
     - 5, 7
   * - 11
     - 16, 68
     - 84
     - 16, 69
     - 85
     - 7, 5
   * - 12
     - 16, 74
     - 90
     - 16, 68
     - 84
     - 0, 7
   * - 13
     - 16, 75
     - 91
     - 16, 73
     - 89
     - 1, 1
   * - 14
     - 16, 71
     - 87
     - 16, 71
     - 87
     - 4, 1
   * - 15
     - 16, 72
     - 88
     - 16, 70
     - 86
     - 0, 3
   * - 16
     - 16, 71
     - 87
     - 16, 73
     - 89
     - 1, 0

"Counts carried" is the sum of the lost counts in the 16 logged records. In
every run LOST exceeds it by the records dropped at the full log and their
counts. On the final netlists of both products (layouts tile_23 and top_40,
tile_d6_02 and top_d6_02, as in the clean build of release 1.5), in the
four-state simulator at its seed 1, the test passed with exact counts:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Netlists
     - First harness (commit cfe3f8d)
     - Shared harness (commit 8876846)
   * - product, tile_23 and top_40
     - 16 logged, LOST 68, 84 denials
     - 16 logged, LOST 70, 86 denials
   * - derivative, tile_d6_02 and top_d6_02
     - 16 logged, LOST 73, 89 denials
     - 16 logged, LOST 69, 85 denials

The simulator seeds each process's random numbers from its place in the bench,
so moving to the shared harness changed the traffic there, while Verilator's
runs gave the same figures before and after. Each netlist run takes about 5 s.

``make bench-log-bad`` runs the test on a copy of the RTL whose control block
adds only the record's own count when the log drops it. It fails there as it
must:

::

  full_log NOC_VC_DEPTH=6 seed 1: FAIL: full_log: 16 records logged, LOST 35, 87 denials, 87 ERROR responses, records carry 1
      BENCH FAIL at 1082.365 ns: full_log: LOST is 35, expected 71 (87 denials, 16 logged)

Without the flushing round the equality would not hold on a correct design,
since the counts still held at the tiles are in no record and not yet in LOST.

Fix: bound LOST after a full log
================================

``reset_ahb`` has no flushing denial, so its lossy check cannot expect an exact
LOST once the log is full: records dropped there carry counts that the bench
can't see. The check now stays exact while the log holds fewer than 16 records.
When it holds 16, LOST must lie between the sum of the logged records' counts
(added to LOST as it stood) and that value plus every denial that was not
logged, and the bench then takes the LOST it read as its running total. No
run, stimulus, seed, time-out or other check changed. The change against
release 1.5 (``git diff 7fee3d3 c2ebb5d -- tb/noc_top_tb.sv``; the move below
takes this task into tb/noc_top_harness.svh unchanged):

.. code-block:: diff

   @@ -14,6 +14,7 @@ module noc_top_tb;
      localparam logic [15:0] ADDR_EPOCH_PERIOD = 16'h200c;
      localparam logic [15:0] ADDR_LOG_LO = 16'h2010;
      localparam logic [15:0] ADDR_LOG_HI = 16'h2014;
   +  localparam int LOG_ENTRIES = 16;

   @@ -544,9 +545,15 @@ module noc_top_tb;
      task automatic check_log(string what, bit allow_loss);
        int skipped;
        int tile;
   +    int lost_before;
   +    int unlogged;
        logic [31:0] lost;
        sb.settle_records();
   +    lost_before = sb.lost_total;
   +    unlogged = 0;
   +    for (int c = 0; c < CHIPLETS; c++) unlogged += sb.carried[c] + sb.records[c].size();
        read_log();
   +    unlogged -= log_records.size();
        note($sformatf("%s: %0d records in the log", what, log_records.size()));
   @@ -576,7 +583,17 @@ module noc_top_tb;
        ahb_read(ADDR_LOST, lost);
   -    if (int'(lost) != sb.lost_total) begin
   +
   +    // Bound LOST after a full log, which drops records whose counts never reach the bench. It
   +    // holds at least what the logged records count, and at most every denial not logged.
   +    if (allow_loss && log_records.size() == LOG_ENTRIES) begin
   +      note($sformatf("%s: full log, LOST %0d, from %0d to %0d", what, lost, sb.lost_total, lost_before + unlogged));
   +      if (int'(lost) < sb.lost_total || int'(lost) > lost_before + unlogged) begin
   +        sb.fail($sformatf("%s: LOST is %0d, outside %0d to %0d after a full log", what, lost, sb.lost_total,
   +                          lost_before + unlogged));
   +      end
   +      sb.lost_total = int'(lost);
   +    end else if (int'(lost) != sb.lost_total) begin
          sb.fail($sformatf("%s: LOST is %0d, the logged records count %0d", what, lost, sb.lost_total));
        end

The lower bound admits LOST equal to the logged counts, not only above them. A
log can fill with no record dropped: at depth 8, seed 10 logged exactly the 16
denials, with LOST 0, and at depth 6 seeds 4, 5 and 12 filled the log with
LOST equal to the logged counts, which is why they passed the old exact check.
A bound of "more than" would fail those runs on a correct design.

``reset_ahb`` with ``make bench-top-seeds`` (seeds 1 to 16, built as sign-off
builds it), before and after the change. "Full log" gives LOST and its bounds
where the log held 16 records after the fabric reset:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Depth
     - Release 1.5's bench
     - With the bound
     - Full log, LOST (from, to)
   * - 6
     - 11 pass, 5 fail (seeds 1, 6, 8, 9, 16: LOST 3, 2, 2, 1, 1 against counts
       1, 1, 0, 0, 0); 8 seeds fill the log
     - 16 pass
     - seed 1: 3 (1, 3); seed 4: 1 (1, 1); seed 5: 0 (0, 0); seed 6: 2 (1, 2);
       seed 8: 2 (0, 2); seed 9: 1 (0, 1); seed 12: 2 (2, 2); seed 16: 1 (0, 1)
   * - 8
     - not run again (13 to 15 records over seeds 1 to 8 in an earlier run)
     - 16 pass
     - seed 10: 0 (0, 0); seed 14: 3 (2, 3)

At depth 8 seed 14 would have failed release 1.5's exact check too (LOST 3
against counts 2). The product's bench passed at sign-off's seed 1 only because
that seed left room in the log.

One harness for three benches
=============================

The lock bench's harness repeated about 320 lines of the top bench under other
names. Both benches, and the full-log bench, now include
``tb/noc_top_harness.svh``, which holds the top bench's own declarations, clocks,
chiplet models, AHB-Lite master, reset tasks and log checks. The top bench keeps
its tests, and sets ``report_cut_packets`` so that its end of run still lists
the packets cut by error tails. The lock bench now uses the top bench's
watchdog, port names and ``check_log``, which differ from its old harness only
in form while no log of a lossy check is full. Sign-off reads the include
through the ``tb`` include folder that the top's design descriptions and the
extra bench already name, so no file list changed. The make targets of the
benches list it as a prerequisite and pass ``-Itb``.

Every run of both benches at depth 8 and Verilator seed 1 printed the same lines
before (commit c2ebb5d) and after the move, Verilator's own report after
``$finish`` left out (it names the file and its wall time). Each run also ended
at the same simulated time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Lines per run
     - Difference
   * - top bench, 11 tests
     - 9 to 73
     - none
   * - lock bench, 4 tests
     - 15 to 40
     - none
   * - ``reset_ahb``, depth 8, seeds 1 to 16
     - 5 to 6
     - none

The lock's mutants gave the same result after the move: ``make lock-mutants``
killed 14 of 14, each by a test that *Lock run 01* lists for it, and ``make
bench-lock-sim`` passed its four tests.

Sign-off checks
===============

Each configuration ran ``signoff run CONFIG --only bench,coverage,gatesim,mutants``
with ``-j 4`` and no other run of this work beside it, on the layouts of the
clean build of release 1.5 (layout and sign-off runs of other work shared the
machine). The bench check read the new include through the
``tb`` folder. The derivative's run failed only on its four pending rows, since
nothing failed under them any more, and the rows were then removed. Run again
without them, under the peak-memory script, it gave SIGNOFF PARTIAL with all
four checks passed in 23 min 28 s and the same figures. The table gives that
run's peak and the first run's time.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``noc_top_d6``
     - ``noc_top``
   * - bench
     - 11 runs pass (``reset_ahb``: full log, LOST 3, from 1 to 3)
     - 11 runs pass (``reset_ahb``: 14 records after the fabric reset)
   * - coverage
     - lines 100%, branches 98.7% (own bench alone 99.7% and 98.4%)
     - lines 100%, branches 98.7% (own bench alone 99.7% and 98.4%)
   * - gatesim
     - 22 of 22 runs pass, synthesized and final netlists, from three random
       starts and from all ones
     - 22 of 22 runs pass
   * - mutants
     - 86.7% of all (26 of 30), 85.0% in control (17 of 20)
     - 86.7% of all (26 of 30), 85.0% in control (17 of 20)
   * - wall time
     - 24 min 42 s
     - 24 min 48 s
   * - peak memory
     - 11.14 GB for the whole tree at 2.0 min (scripts/peak_memory.py), 2.87 GB
       in the largest process
     - 11.70 GB for the whole tree at 4.5 min (scripts/peak_memory.py), 2.92 GB
       in the largest process

The product's figures equal those of release 1.5's clean run: the same
coverage, the same mutant score and the same seven survivors (the pointer and
link resets and one route select). The derivative's mutant score is its first,
since release 1.5's run had no passing bench, and its survivors are those seven
at the same lines. Both lie within the top's limits (26 of 30 and 14 of 20).

Not checked
===========

- The full-log test on the netlists ran at the simulator's seed 1 only.
- Release 1.5's bench at depth 8 was not run here. An earlier run covered
  seeds 1 to 8.
- The full-log bench is neither an extra bench of sign-off nor one of the own
  checks yet. It runs from ``make bench-log``, ``make bench-log-netlist`` and
  ``make bench-log-bad``.
- The lock bench's lossy check at line 339 of tb/noc_top_lock_tb.sv
  (``requests left from the traffic``) now takes the full-log bound too. It
  did not meet a full log in the runs above.
- After a full log the bench still adds every unlogged record to the tile's
  carried count, though some of them were dropped at the log. No later check in
  ``reset_ahb`` meets a record from those tiles before the next reset, so the
  count is never compared.
