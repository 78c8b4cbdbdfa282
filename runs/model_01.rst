Model run 01: first results of the Murphi models
================================================

Before this run the Murphi models had never run to a result. rumur v2025.02.02-1 translated
them, and gcc 12.4 compiled each checker with ``-O2 -mcx16``. Every run used four threads
(``MODEL_THREADS`` 4) and the build folder ``build/model2``:

.. code-block:: text

   make model BUILD=build/model2
   make model-bad BUILD=build/model2
   make model-drain BUILD=build/model2

Results
-------

.. code-block:: text

   model check noc_message.checker: pass in 232 s, 7242803 states, 38660559 rules fired in 231s.
   model check noc_message_reset_deny.checker: pass in 221 s, 7319032 states, 38651694 rules fired in 220s.
   model check noc_alloc.checker: pass in 139 s, 1591833 states, 4546694 rules fired in 138s.
   model check noc_message_drain.checker: pass in 697 s, 7242803 states, 38660559 rules fired in 697s.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 12 16

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - message, denials at A
     - 7,242,803
     - 38,660,559
     - 231
     - no error
   * - message, denials at B (the reset tile)
     - 7,319,032
     - 38,651,694
     - 220
     - no error
   * - allocation
     - 1,591,833
     - 4,546,694
     - 138
     - no error
   * - message with the drain property
     - 7,242,803
     - 38,660,559
     - 697
     - no error

No run found a counterexample, so no new bench test follows from this run. A message state
takes 157 bytes and an allocation state 22. ``make model`` took 11 min 37 s, about 1.5 min of it
in translation and compilation. The drain run spent all but about 4 min of its time in rumur's
final liveness pass, which runs on one thread.

Broken copies
-------------

``make model-bad`` changes one line of a copy of a model with sed and requires the checker to
report the error named for that copy. It took 4 min 29 s.

.. list-table::
   :header-rows: 1
   :widths: 22 34 28 8 8

   * - Copy
     - Change
     - Error reported
     - Rules in trace
     - States
   * - noc_message_credit
     - every credit returned twice
     - invariant "chiplet credits conserved while the link is up"
     - 2
     - 20
   * - noc_message_generation
     - local output without the generation filter
     - stale response passed the generation filter
     - 11
     - 26,599
   * - noc_message_deadlock
     - local output waits for two chiplet credits
     - deadlock
     - 13
     - 2,962
   * - noc_alloc_credit
     - returned credit counted twice
     - invariant "output credits conserved"
     - 7
     - 6,095
   * - noc_alloc_owner
     - a head may take an output VC that another packet holds
     - packet tail lost, repeated or interleaved
     - 5
     - 847
   * - noc_alloc_starve
     - output pointer always set to input 1, so input 0 comes last
     - input VC starved
     - 27
     - 1,436,079

Every copy failed within 1 s except the starved arbiter, which needed 97 s and a trace of 27
cycles. In the trace without the generation filter, B reads the target, the target's READ_DATA
head leaves tile 1, B's chiplet resets and its link comes up, and the head then reaches B's new
chiplet. The counts differ a little from one run to the next, because four threads share the
search. In four runs of the starved arbiter it took 97 to 186 s.

The check script was also run on bad inputs. It failed a passing model given as a broken copy
("the broken model passed"), a broken copy that reported another error than the one expected, a
run cut at 2 s ("no result after 2 s"), a sed that matched nothing and a missing rumur.

Cause and fix
-------------

The check script printed no error line for a failed invariant, because rumur writes
"invariant" in lower case. It now takes the line after the trace header, and with a fourth
argument it checks a broken copy.

The message model emptied B's error queue when B's chiplet reset, whereas the error queues
survive a chiplet reset. With the denials at A that queue was always empty, so the fix left the
state count at 7,242,803. The model now names the chiplet with two open requests
(``TWO_REQUEST_TILE``) apart from the one that is denied, and ``make model`` also runs a copy with
``DENY_TILE`` at B. That copy reaches a reset with an ERROR waiting in B's queue in two moves
(shown with a probe invariant in the build folder), so a denial and a reset meet there.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Before
     - After
   * - message, denials at A
     - never run
     - 7,242,803 states, no error
   * - message, denials at B
     - not in the models
     - 7,319,032 states, no error
   * - allocation
     - never run
     - 1,591,833 states, no error
   * - broken copies rejected
     - none built
     - 6 of 6

Unchecked
---------

A first copy with the denials at B also let B keep two requests open. It explored 43,270,000
states in its 1,800 s and found no error, but it did not finish, so it decides nothing, and
that size is not part of ``make model``. The parts of the design that the models leave out are
listed in *Porthcawl-NOC specification*, section Model checking.
