=======================
Porthcawl-NOC test plan
=======================

Each level has a self-checking testbench written from *Porthcawl-NOC
specification* and *Porthcawl-NOC interface* by someone other than the RTL's
author, one for the tile (``noc_tile_tb``) and one for the top
(``noc_top_tb``). The ``workload`` run of each bench is the peak workload. It
measures the stated throughput and gives the activity for power. The Python
reference model in ``model/`` writes the vectors in ``tests/cases/`` that both
benches replay. Sign-off measures line and branch coverage on both benches and
runs mutants on both. ``make policy-gate`` repeats the policy test over
AHB-Lite, and ``make bench-lock-netlist`` the policy lock bench, on the final
netlists.

Tile bench
==========

``noc_tile_tb`` drives every port of one ``noc_tile`` and checks what leaves
it against its own models. It never looks inside the tile. You select a run with
``+test=NAME`` (and ``+seed=N``). Each run prints its progress and any
``FIGURE`` lines, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
ends a run that hangs.

Bench models
------------

Around the tile stand these models, each stepped once per cycle of its clock:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Model
     - Behaviour
   * - mesh neighbour, sending
     - credit input register, allocation, output register and the top's link
       register, so a credit seen on ``rx_credit`` in cycle t is spent by a flit
       on the port in cycle t + 3 (the five-cycle loop of the specification)
   * - mesh neighbour, receiving
     - link register, a buffer of VC_DEPTH entries per VC and a credit output
       register. It fails a run when its buffer overflows, that is when the
       tile sends without a credit.
   * - chiplet
     - counts ``lcl_rx_credit`` pulses and clears them while ``lcl_link_up``
       is low, sends with a credit in the cycle after it sees it, returns
       ``lcl_tx_credit`` pulses for a buffer of 8 flits per VC, accepts an
       error tail while the link is down, and can answer READ requests
   * - scoreboard
     - one queue of expected packets per source, VC and output. It checks XY
       routing, packet order per input VC, every flit's data, generation
       stamps, error tails and link-down answers.
   * - monitor reference
     - the range table, staging, token bucket, packet-open flags and reason
       order of the specification, applied when the chiplet sends each flit

Clocks and resets
~~~~~~~~~~~~~~~~~

``fab_clk`` takes its period from ``+period_ns`` (0.833 ns by default, rounded
to whole picoseconds), and ``cpl_clk`` runs at 1.000 ns with an odd-picosecond
phase, so no chiplet edge meets a fabric edge. Each reset pin is held low for
5.004 ns, which is 6 fabric and 5 chiplet cycles, the length that the
specification asks for. Reset edges are kept 60 ps or more from every clock
edge. Outputs are judged only after the reset has acted, so the bench holds on
netlists from a random start.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it checks
     - Review finding covered
   * - ``workload``
     - Every input injects every cycle, uniform destinations, every head through
       the monitor, for 12,000 fabric cycles, then a full drain with all
       credits back. It gives the activity for power
       (``workload_mesh_flits_per_cycle``).
     -
   * - ``vc_stream``
     - One VC streams 9-flit packets from W to E. Prints ``vc_stream_pct`` (99 or
       more at VC_DEPTH 5 or above, 100 x VC_DEPTH / 5 below) and
       ``mesh_hop_cycles`` (2: buffer write, then allocation). A held neighbour
       buffer must stop the output after exactly VC_DEPTH flits.
     - DR-1, DR-2
   * - ``latency``
     - Single request heads from the chiplet to E, W and N without contention:
       READ requests of one flit, which never wait in the local input stage.
       Prints ``latency_cycles``, limit 7.
     - header latency requirement
   * - ``monitor``
     - The reference model's vectors (``monitor_cases.hex`` and
       ``record_cases.hex``): every reason code, page crossing, alignment,
       flit type against opcode, packet length, an opcode on the wrong VC, the
       destination ID, a request to its own tile, SOURCE on VC 1, staging and
       commit, commits racing a head in M1, the token bucket with
       ``cfg_epoch``, and lost records. Then denials while the chiplet holds
       its response buffer, random entry bounds against pages that differ from
       a bound first at each bit, and the bucket against the bench's own
       reference, with an epoch timed into the cycle of a token take.
     - DR-4, DR-6, M-3, R-1, R-2, R-3, F2, F3, M3
   * - ``policy_move``
     - An entry is moved, one word at a time 20 cycles apart, under a stream of
       requests to the old region, the new region and a third entry. Every
       request must see either the old or the new entry, with a single switch
       point, once for a move below the old region and once above it.
     - DR-6
   * - ``peer_deny``
     - Peers read the chiplet, which answers, while two of every three of its
       own reads are denied. For 600 cycles the chiplet takes no responses and
       the records are not acknowledged. Its responses must keep flowing and the
       lost count must match the denials.
     - DR-4
   * - ``local_stream``
     - The chiplet sends one class alone, responses and then requests, while
       peers read it. Prints ``local_stream_pct`` and
       ``local_stream_request_pct``, 99 or more. Then a held chiplet request
       buffer must stop the tile at its credits, two neighbours streaming to
       the chiplet must share the local output round-robin, ``test_mode``
       raised in mid-traffic with the shift clocks low must move no output,
       and packets longer than their length from a neighbour pass whole.
     - DR-3, DR-5, R-6
   * - ``resets``
     - Each reset alone in mid-traffic. A configuration write in the last cycle
       of the fabric reset is ignored, and one in the first cycle after it,
       with a flit on every mesh input, is taken. A flit is offered while
       ``lcl_link_up`` is low. Each reset is placed at 10 offsets across a
       transfer in each direction between the clocks, both resets come
       together from three random traffic states, and six pairs are staggered
       or overlapping in both orders. After each, every expected packet
       arrives, cut packets end with an error tail, the generation is 0 after
       a fabric reset and one higher after a chiplet reset, and all credits
       come back. After a staggered pair the bench takes the generation from
       the next stamped head.
     - DR-8, R-4, R-5, F4
   * - ``link_down``
     - The chiplet is held in reset under uniform traffic. Every request for it
       must be answered with exactly one ERROR, while other traffic keeps moving
       (``link_down_mesh_flits_per_cycle``). Long responses for the chiplet are
       sunk at once, and a response for another tile behind them is not held
       up. After the link comes back a response carrying the old generation is
       discarded and a current one delivered.
     - DR-7, R-5, F1

The bench also checks throughout that no port accepts a transfer while the
logic behind it is in reset. Mesh outputs, credits and ``cfg_rec_valid`` are
quiet in every fabric cycle of a fabric reset, the local port is quiet in every
chiplet cycle of a chiplet reset, ``lcl_link_up`` falls within 4 chiplet cycles
of a fabric reset, and no slot credit is released while the link is down.

Header latency
~~~~~~~~~~~~~~

The local input register cannot be seen at the ports, so the latency is
counted from the ingress FIFO write. The crossing is taken as specified: the
head is in the local input register two fabric edges after the first fabric
edge that follows its chiplet write edge. A longer crossing in the design adds
to the printed figure, so the figure is an upper bound.

Other buffer depths
-------------------

``make bench-depth`` builds the tile at VC_DEPTH 5 and 2 through
``noc_tile_depth_tb`` and runs ``vc_stream``. The expected figures are 100% and
40%.

Running
-------

``make bench-tile`` builds the bench in Verilator, runs every run of the
sign-off list and then runs them in the simulator. Results and logs are in
``build/bench/``.

Results
-------

Every run passed in Verilator and in the four-state simulator, against the tile
at VC_DEPTH 8 and LOCAL_DEPTH 14. The nine runs took 3.1 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - 12,365 fabric cycles, 1.89 mesh flits per cycle
   * - ``vc_stream``
     - pass
     - ``vc_stream_pct`` 100, ``mesh_hop_cycles`` 2, the held neighbour buffer
       ends at 8 flits
   * - ``latency``
     - pass
     - ``latency_cycles`` 4 (limit 7)
   * - ``monitor``
     - pass
     -
   * - ``policy_move``
     - pass
     -
   * - ``peer_deny``
     - pass
     -
   * - ``local_stream``
     - pass
     - ``local_stream_pct`` 100, ``local_stream_request_pct`` 100
   * - ``resets``
     - pass
     -
   * - ``link_down``
     - pass
     - ``link_down_mesh_flits_per_cycle`` 1.59
   * - ``vc_stream`` at VC_DEPTH 5 and 2
     - pass
     - ``vc_stream_pct`` 100 and 40

The failures of the earlier runs were faults of the bench. Its receiving
neighbour model had a buffer of 6 entries in place of VC_DEPTH (8), and the
record acknowledge was driven and checked in two processes that raced on one
clock edge, which showed as a lost-count mismatch.

Top bench
=========

``noc_top_tb`` (``tb/noc_top_tb.sv`` and its package ``tb/noc_top_tb_pkg.sv``)
drives ``noc_top`` from its ports only. The tiles run as their RTL and the PHYs
as their model. Its clocks, resets, chiplet models, AHB-Lite master and log
checks stand in ``tb/noc_top_harness.svh``, which the lock and full-log benches
include as well, so all three drive the top alike.

Bench
-----

Eight chiplet models sit at the ``cpl{N}_*`` ports, one on each chiplet clock.
Each model sends on VC 0 (requests) and VC 1 (responses) only while it holds a
slot credit from ``cpl{N}_rx_credit``, announces its 16-slot receive buffer per
VC on ``cpl{N}_tx_credit``, and clears its credits and sends nothing while
``cpl{N}_link_up`` is low. The two VCs interleave flit by flit. A model that
answers turns a READ into READ_DATA and a WRITE into WRITE_ACK, echoing the
tag, address and generation, after a latency that the test sets. The DRAM
chiplets at tiles 1 and 6 always answer, and in some runs every chiplet does.

The scoreboard works out, when a head leaves a chiplet, what the fabric must do
with it. It applies the monitor's checks against its own copy of the policy that
the test wrote over AHB-Lite, and expects either the packet at its destination
with the source tile's generation, or an ERROR response at the source and a
record in the log. It keeps one ordered stream per origin and VC at every
chiplet, so a packet that overtakes another of its stream, arrives twice, is
corrupted, or never arrives fails the run. Requests that only the token bucket
or a moving entry decides may have either outcome, but exactly one of them.

The AHB-Lite master issues word transfers with one idle cycle between them.
The checks of back-to-back transfers set that gap to 0.

These checks run in every test:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Fails when
   * - slot credits
     - a chiplet is given more than LOCAL_DEPTH (14) credits on one VC
   * - buffer credits
     - a flit reaches a chiplet on a VC with no credit while the link is up
   * - link down
     - a flit other than an error tail closing an open packet reaches a chiplet
       while its link is down, or a packet is still open when the link comes up
   * - error tails
     - a packet is cut by an error tail without a reset that may cut it
   * - AHB response
     - ``ahb_hreadyout`` is not 1 or ``ahb_hresp`` is not OKAY once reset has acted
   * - log
     - a record is missing, unexpected or wrong in any field, a record counts
       more lost records than it passed over, or LOST is not its value at the
       previous check plus every denial that was not logged. A tile's lost count
       reaches LOST in its next record or, once the record register is empty, on
       its own, so the bench can bound each record's count but not fix it. Where a
       test allows losses and the log holds all 16 records, LOST must lie between
       the sum of the logged records' counts and the denials that were not
       logged, because a full log drops records whose counts the bench can't see.
   * - watchdog
     - a run is still going at its time limit

Clocks and resets
-----------------

``fab_clk`` runs at the period given by ``+period_ns`` (0.833 ns). Each
``cpl{N}_clk`` runs at 1.0 ns and rises 0.037 N ns after chiplet 0, so every
chiplet has its own phase against the fabric. The chiplet clocks fall together,
which halves the simulator's events. Their duty cycles then lie between 37% and
63%, which the fabric does not see, because it registers only on rising edges
and its clock gates close at the rising edge. The bench measures the clock
periods and holds each reset low for 6 fabric or 5 chiplet cycles, whichever
is longer. In its first cycle out of every reset, each chiplet presents a
request while its link is still down, and the tile must discard it.

Every reset pin is driven high and then low again within time 0, before any
clock edge. A gate-level run starts the bench's variables at random, and a pin
that starts at 0 would otherwise give the asynchronous reset synchronizers no
falling edge, so they would keep their random state until the first clock edge
while the flops behind them already sample it.

Running
-------

Build and run every test with ``make bench-top``. It builds the bench with
Verilator as sign-off does, under ``build/bench_top/``, and prints each run's
result and time. ``make bench-top-sim`` runs the same tests in the simulator.
Run one test with ``build/bench_top/obj/Vnoc_top_tb +test=NAME +period_ns=0.833``.
Add ``+trace=N`` to print chiplet N's pins, ``+trace_ahb`` for the AHB pins and
``+debug`` for the scoreboard's decisions. All tests together must run in under
40 s.

``make bench-top-seeds`` builds the bench as sign-off does, with unknown bits
drawn from the seed, and runs one test (``TOP_SEEDS_TEST``, default
``reset_ahb``) over Verilator seeds 1 to 16 (``TOP_SEEDS``). Add
``VC_DEPTH=6`` for the derivative's buffers.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Test
     - What it checks
     - Review finding
   * - ``workload``
     - Every tile is programmed over AHB to allow all requests. Every chiplet
       then injects uniform-random READs and WRITEs every cycle it holds a
       credit, and every chiplet answers. All headers are checked and all
       packets delivered. This run gives the top's activity for power, over the
       window that ``FIGURE load_start_ns`` and ``load_end_ns`` print. It prints
       ``FIGURE cycles`` and the ingress and egress use of the chiplet ports.
     -
   * - ``stream``
     - One chiplet alone sends 9-flit WRITEs on VC 0 from tile 0 to tile 7, and
       then DRAM chiplet 1 sends READ_DATA only on VC 1 to chiplet 4. Each stream
       must move at least 99% of a flit per chiplet cycle
       (``FIGURE request_stream_pct`` and ``response_stream_pct``).
     - DR-1, DR-3, DR-5, R-6
   * - ``routes``
     - Three requests from every chiplet to every other, each answered, so that
       every route is used both ways through the link registers, in order per
       VC. A request from each chiplet to its own tile is denied with SELF.
     - M-3
   * - ``policy_ahb``
     - The table after reset denies a read (NO_ENTRY). Entries written over AHB
       to a south-row and a north-row tile pass an allowed read and write and
       block a denied write, which is answered with an ERROR response, logged
       with the right record and tile number, and raises ``irq_violation``
       while CTRL enables it. One request each is denied with CLASS (both VCs),
       SOURCE, SELF, BOUNDARY and NO_ENTRY, and misaligned and wrong-type
       requests are denied. Two entries written with back-to-back transfers
       pass and deny as written. An entry moved six times between two regions
       under traffic never passes a request to the pages between them.
     - DR-6, R-3, F3
   * - ``log``
     - A denial at each of the eight tiles, with the heads placed so that all
       eight reach M1 in one fabric cycle, gives eight records, one per tile
       and none lost. Forty denials fill the log: STATUS reads 16, the records
       read plus LOST equal the denials, and each record counts no more losses
       than it passed over. LOG_LO reads do not pop, LOG_HI reads pop in order,
       STATUS falls by one per pop, an empty log reads 0, and a write clears
       LOST.
     - M-1, M-2, M1, M2
   * - ``epoch``
     - An empty bucket denies with RATE. One ``cfg_epoch`` pulse gives the
       refill, and two fill the bucket only to its depth. With EPOCH_PERIOD 99
       and one token per pulse, requests pass one per 100 fabric cycles. A
       bucket staged and committed with back-to-back transfers takes the staged
       refill and depth.
     -
   * - ``reset_ahb``
     - Writes whose address phases end at the first and second ``fab_clk`` edge
       after ``fab_rst_n`` rises are ignored, and the one at the third edge is
       served. A read in the cycle after a write returns the new value, and the
       write stays. A fabric reset of the minimum length in mid-traffic drops
       every link, clears the registers and the policy of every tile (one
       request from each chiplet is denied with NO_ENTRY), and the same three
       edges are checked after it. Traffic then runs again after the policy is
       written. Last, the fabric and every chiplet reset together, at the
       minimum length, in mid-traffic.
     - M-4, DR-8 (fabric reset), M2
   * - ``chiplet_reset``
     - Every chiplet sends uniform-random requests and answers them, the DRAM
       chiplets after 250 ns and the others after 40 ns. Chiplet 5 is held in
       reset for 200 ns. Every other chiplet must keep receiving meanwhile,
       requests that meet its link down must come back as ERROR responses in
       the order in which they were sent, and no response to a request made
       before the reset may reach it afterwards. The run checks that stale
       responses were sent after the link came up, so that the generation
       filter is used. Four resets of the minimum length follow, each a quarter
       of a fabric cycle later in phase, and then 16 resets wrap the 4-bit
       generation back to 0.
     - DR-7, DR-8 (chiplet reset), R-5, F1
   * - ``monitor``
     - Directed cases at one tile: CLASS by flit type (a READ sent as a head,
       a WRITE as one flit, responses of the wrong type), misaligned requests
       (BOUNDARY), packets longer than their length cut with one FRAMING
       record, a short packet forwarded as it is, a head during an overrun,
       stray body and tail flits, a head inside an open WRITE, both VCs open
       at once, and the generation stamp across a chiplet reset. Then the
       reference model's monitor cases are sent as stimulus through chiplet T
       and POLICY[T], and the scoreboard decides each flit by its own rules.
       The cases' outcome columns are not read.
     - DR-6, R-1, R-2, F2, F3
   * - ``edges``
     - Every chiplet frees no buffer slot after link-up while 27 flits on each
       VC are sent toward it, and must take exactly its 16 credits per VC
       before the rest wait. All 16 entries of every tile then hold the range
       of page 0, and a request to each of the 28 single-bit pages must be
       denied with NO_ENTRY, whichever bit decides the limit compare. A limit
       staged without a commit and a write of the unused word 3 must change no
       entry. Last, one ``cfg_epoch`` pulse refills a 129-deep bucket from 16
       to 17 tokens (refill 1). The full test against 128 then differs at bit 7
       and is decided below bit 6, the sum has no carry, and the 18th request
       at every tile is denied with RATE.
     -
   * - ``credits``
     - Right after the fabric reset, before any request has reached a local
       output, the chiplets of each pair (0 and 1, 2 and 3, 4 and 5, 6 and 7)
       stream 9-flit READ_DATA packets to each other. The idle request VC may
       then hold one router credit of the egress FIFO, and every stream must
       still move at least 99% of a flit per chiplet cycle. Then no chiplet
       frees its buffer, and each sends five 9-flit WRITEs and five 9-flit
       READ_DATAs to its partner, more than the slots, the mesh buffer and the
       chiplet buffer on the way hold. Once every chiplet has spent all its
       slot credits with packets still queued, each sends a WRITE_ACK on VC 1
       and a READ on VC 0 without a credit. Both must be dropped without a
       record, and every credited packet must arrive whole once the partners
       free their buffers. The bench switches assertions off with
       ``$assertoff`` for the 30 ns in which these two flits pass M1, because
       the monitor asserts that every flit there holds a slot promise.
     -

What the bench does not see
---------------------------

The ports do not show when a head reaches M2, so a denial in the same cycle as
a commit is tested only in the tile bench. The ingress FIFO's overflow
assertion and the credit counters inside the tiles are checked there too. The
tiles and the PHYs are built as the design builds them, at VC_DEPTH 8 and
LOCAL_DEPTH 14.

Results
-------

All eleven tests passed in the bench check of the top's whole sign-off run on
layout run top_10. ``make bench-top`` took 37.5 s for the same tests. Its build
differs from sign-off's, since it reads the kit's cell models where sign-off
uses plain models of the few cells that the RTL holds.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Test
     - Result
     - Figures
   * - ``workload``
     - pass
     - 1,801 fabric cycles, ``fabric_flits_per_cycle`` 4.27, ``ingress_pct``
       64.5, ``egress_pct`` 64.2
   * - ``stream``
     - pass
     - ``request_stream_pct`` 99.8, ``response_stream_pct`` 100
   * - ``routes``
     - pass
     -
   * - ``policy_ahb``
     - pass
     -
   * - ``log``
     - pass
     -
   * - ``epoch``
     - pass
     -
   * - ``reset_ahb``
     - pass
     -
   * - ``chiplet_reset``
     - pass
     -
   * - ``monitor``
     - pass
     -
   * - ``edges``
     - pass
     -
   * - ``credits``
     - pass
     - every response stream 100% of chiplet cycles


Policy lock bench
-----------------

The policy lock (CTRL[1]) is tested by a bench of its own, ``noc_top_lock_tb``,
so that the top bench and its locked package stay as they are. It uses the top bench's chiplet
models and scoreboard from ``noc_top_tb_pkg`` and includes the top bench's
harness (``tb/noc_top_harness.svh``) with its clocks, resets, AHB-Lite master
and log checks. It was written from the specification by someone other than the
author of the lock's RTL, and never looks inside the top: it judges each tile by
what it does with requests, so a locked write that got through would change
which requests pass.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it shows
   * - ``policy_lock``
     - LOCK reads 0 after reset and is set only by a CTRL write with bit 1, not
       by writes of all ones to LOST, STATUS or LOG_HI or by a period with bit
       1; writes of 0 leave it; CTRL reads both bits. A POLICY_ALL commit in the
       relays when LOCK rises lands in every tile, and an EPOCH_PERIOD write in
       the next data phase is dropped. Locked POLICY[T], POLICY_ALL and
       EPOCH_PERIOD writes, back to back and one in the expiring cycle, change
       no tile and leave the epoch's token counts exact. CTRL[0], the log and
       LOST work while locked, and every transfer answers OKAY at once.
   * - ``lock_reset``
     - A POLICY write in the data phase right after the LOCK write is dropped;
       chiplet resets keep LOCK; the fabric reset alone, and in mid-traffic,
       clears it, writes at the first and second edge after release are
       ignored, and the first served write lands; a CTRL read right after the
       write that sets LOCK reads it; a POLICY_ALL write right after it is
       dropped.
   * - ``policy_lock_reset``
     - both of the above, with a fabric reset of the locked fabric between them
   * - ``policy_gate_lock``
     - the policy gate's entry (tile 0, pages 0x120 to 0x12f, chiplet 0 reads
       tile 1): the read of page 0x130 is denied. Widened to 0x13f while LOCK
       is 0, the entry lets it through. Narrowed again and then locked, the
       same rewrite at tile 0 and one over POLICY_ALL are dropped, and the read,
       and one from chiplet 5, are denied, answered with ERROR, logged and
       interrupted.

``make bench-lock`` builds the bench with Verilator as sign-off does and runs
the four tests there and in the simulator, with each run's result and time.
``make bench-lock-bad`` runs them in the simulator on a copy of the RTL whose
lock guards no write (the mutant ``lock_ignored``), where every test must fail.
``make lock-mutants`` applies each one-line mutant of ``tb/lock_mutants.txt``
to a copy of ``noc_control.sv`` and requires some test to fail on it, after
the unedited copy has passed every test. The top's sign-off configuration
lists the bench as an extra bench with the runs ``policy_gate_lock``,
``lock_reset`` and ``policy_lock_reset``, which count in its coverage and
mutant checks. ``policy_lock`` is the first half of ``policy_lock_reset`` and
runs only in ``make bench-lock`` and ``make bench-lock-netlist``. Scan shift
and capture loading LOCK are not tested, since the bench holds ``test_mode``
low. The results are recorded in *Lock run 01: the policy lock in the RTL*.

Full-log bench
--------------

``noc_top_log_tb`` (``tb/noc_top_log_tb.sv``) checks that LOST counts every
record that the tiles or a full log lose. Its test ``full_log`` resets the
fabric alone in mid-traffic, so that the cleared tables deny every request.
Bursts and single reads then fill the log, and a burst of four reads at every
tile meets the full log. After a pause one more read is denied at every tile.
At the end the records logged plus LOST must equal the denials, which the
reference model counts and the bench also counts as ERROR responses at the
chiplet pins. The log must hold 16 records, and their counts must not exceed
LOST. ``full_log_unflushed`` is the same test without the last read at every
tile, so each tile's lost count must reach LOST from its empty record register.

``stray_flits`` sends three stray body flits on VC 1 from every chiplet in
three consecutive chiplet cycles, with the log empty and nothing else running.
Each is a FRAMING denial with no response, and most find their tile's record
register full. 200 ns later the bench reads STATUS, then LOG_LO and LOG_HI
while STATUS is not 0, then LOST, and the records logged plus LOST must equal
the 24 denials. The comparison is the harness's log check with losses allowed.

``make bench-log`` builds the bench as sign-off does and runs ``full_log`` over
Verilator seeds 1 to 16 (``LOG_BENCH_SEEDS``), with ``VC_DEPTH=6`` or
``VC_DEPTH=8`` for either buffer depth. ``make bench-log-netlist`` runs it in
the simulator on the product's final tile and top netlists (``PRODUCT=d6`` for
the derivative's). ``make bench-log-bad`` runs it on a copy of the RTL whose
control block adds no 1 to LOST for a record dropped at a full log, where it
must fail. The results are recorded in *Log run 01: LOST at a full log*.
``full_log_unflushed`` and ``stray_flits`` run in ``make bench-directed``
(see Directed tests).

Link bench
----------

``noc_top_link_tb`` (``tb/noc_top_link_tb.sv``) includes the same harness and
tests the chiplet link at tile x2_y0 (chiplet 2).

``sink_resets`` fills the VC 1 receive buffer of every other chiplet but one or
two slots, and those chiplets free no slot. Each then sends READs to chiplet 2
about once every two chiplet cycles. Chiplet 2 is held in reset for 300 ns, so
its tile answers the READs from its link-down queue, and the ERROR responses
back up through local input VC 1 and the mesh toward the full buffers. Heads are
then still queued when the link comes up. The chiplet is reset again for 4
chiplet cycles and 1 fabric cycle, 3 to 9 ns after each rise of ``cpl2_link_up``
(the spacing is drawn from the seed), eight times. Once the requesters free
their buffers, every READ must have been delivered to chiplet 2, answered by
exactly one ERROR with its tag and address, or dropped with the egress FIFO at a
reset. The bench also reads the queue's count and the heads written into the
queue and into the egress FIFO inside the tile. Every READ must reach one of the
two, each READ that the queue took must be answered, and the count must never
pass 4. It prints the count as it grows, and fails when no link-up found 2 or
more heads queued, because the test then proves nothing. A run with
``+no_assertions`` switches the RTL's assertions off, so that only the bench's
checks judge it.

``cut_marker`` judges packets by the receiver's rule of *Porthcawl-NOC
interface*, Flit format, with a receiver of its own at every chiplet's output
pins, because the chiplet model still takes every all-ones tail as a cut. The
receiver samples the pins at the rising edge of the chiplet's clock, counts the
data flits of each packet against its head's length, and keeps the packet
unless its tail comes while ``cpl{N}_link_up`` is low or before length + 1 data
flits. The chiplet model is told to expect a cut of these packets, so only the
receiver judges them.

The test first sends a WRITE from chiplet 3 to chiplet 0 whose last data word is
all ones. Once the receiver has kept it, the test answers it from chiplet 0 with
a WRITE_ACK that echoes its tag, address and generation. It then answers a READ
of chiplet 3 with READ_DATA whose last word is all ones. Each packet must be
kept exactly once, with the flits that were sent, and chiplet 3 must get exactly
one WRITE_ACK.

Chiplet 3 then sends WRITEs of length 0, 1, 3 and 7 to chiplet 0, each without
its last data flit. The test drives chiplet 3's input pins itself for these,
with the slot credits that the tile gives, and registers each flit with the
reference model as the chiplet model would. It notes the chiplet edge at which
the pins take each flit and resets chiplet 3 for the minimum length at a set
time after the edge that takes the last one. Each length is cut at all five
times:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset after the last flit
     - Where the flits are when the reset starts
   * - 1.25 ns
     - The last two flits are in the PHY, the ingress FIFO or its synchronizer.
   * - 4.25 ns
     - The last flit is in the monitor or the local input stage.
   * - 8.25 ns
     - The last flit waits in the local input stage, and the flits ahead of it
       cross the mesh.
   * - 14.25 ns
     - The flits ahead of the last one are in chiplet 0's egress path.
   * - 40.25 ns
     - The flits ahead of the last one have all reached chiplet 0's pins.

The times follow the ingress figures of *Porthcawl-NOC specification*, Ingress
slot loop and LOCAL_DEPTH, and the hop latency of its section Security monitor.
A flit takes at most 6.83 ns from the pins to the local input buffer, and each
hop adds 3 fabric cycles. The quarter nanosecond keeps the reset clear of the
sender's clock edges.

Chiplet 0 must not keep a cut WRITE whole, and each flit before the closing tail
must be one that was sent, in the order sent. A WRITE of length 0 must not
arrive at all, because its head waits in the local input stage for its only
data flit and the reset drops it. A longer WRITE may be lost only while its head
can still be in the ingress path. A flit that the pins took 6.83 ns or more
before the reset has reached the local input buffer and must arrive, unless it
is the one that waits in the stage. At 40.25 ns the test also checks that the
flits ahead of the staged one are at chiplet 0's pins when the reset starts.

As soon as chiplet 3's link is up again, it sends a whole WRITE of the same
length to chiplet 0. Chiplet 0 must keep it once, with the flits that were sent,
and it must be the next packet on VC 0 after the cut one, with no flit between
them. A path that a reset leaves broken therefore fails the test even when it
loses the cut packets whole. At the end of the test each cut packet must have
reached chiplet 0 as often as when it was judged, so no flit of it may come
later.

Note that the closing tail of a cut packet can reach the receiver after the
sender's link is up. The fabric side writes the tail into the local input buffer
before the link comes up, but the tail still has to cross the mesh. The test
prints the time from the rise of ``cpl{N}_link_up`` at the sender's pins to the
tail's arrival, which is 0.1 to 2.1 ns on the RTL. It therefore orders the flits
of a cut packet against the whole packet that follows it, and not against the
link.

The same is done the other way with READ_DATA. Chiplet 3 sends a READ of length
0, 1, 3 or 7 to chiplet 0, whose model does not answer, and the test answers it
from chiplet 0's pins with READ_DATA that echoes its tag and address, without
the last data flit. Chiplet 0 is reset at the same five times, and chiplet 3
judges the READ_DATA by the same rules. Once chiplet 0's link is up, chiplet 3
sends a new READ, and its whole READ_DATA must be the next packet on VC 1.

Last, a WRITE of length 7 from chiplet 3 is cut at chiplet 0's end of the link.
Chiplet 0 stops freeing its request buffer, and requests from chiplet 1 fill it
until only 2, 5 or 8 slots are free, so the WRITE stands still at chiplet 0's
pins after that many flits. Chiplet 0 is then reset for the minimum length, once
at each point, and the fabric once at each point, after which every tile is
programmed again. A chiplet reset clears the open-packet flags of the tile's
chiplet side (*Porthcawl-NOC specification*, Resets and the boundary), so no
tail follows and chiplet 0's receiver drops the open packet in its own reset. A
fabric reset leaves them set, so the tile closes the WRITE while
``cpl0_link_up`` is low, and with 8 flits held that tail completes the announced
length, which leaves the link state as the only mark. Chiplet 0 must never keep the
WRITE whole, no flit of it may come after a chiplet reset, and each fabric reset
must give its tail while the link is low. The log must stay empty.

Directed tests
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it runs
   * - ``make bench-directed``
     - ``sink_resets``, ``stray_flits``, ``full_log_unflushed`` and
       ``cut_marker`` at VC_DEPTH 8 and 6 on ``rtl/``, each in Verilator built
       as sign-off builds its bench and in the simulator. Every run must pass.
   * - ``make bench-directed-bad``
     - the same tests on the RTL of commit 742d5d2, taken from the repository
       with ``git show``, where every run must fail. Verilator stops at the first
       failed assertion, so ``sink_resets`` runs there again with
       ``+no_assertions``. Every run but that first one must fail on a check of
       the bench.
   * - ``make bench-directed-netlist``
     - the four tests in the simulator on the product's final tile and top
       netlists (``PRODUCT=d6`` for the derivative's). The netlist has no
       link-down queue to read, so ``sink_resets`` judges the responses at the
       pins alone.
   * - ``make bench-cut-marker``
     - ``cut_marker`` alone at VC_DEPTH 8 and 6 on ``rtl/`` in both simulators
   * - ``make bench-cut-marker-phases``
     - ``cut_marker`` in the simulator at both depths with the fabric clock's
       first edge at 0.05, 0.25, 0.45 and 0.65 ns (``+fab_phase_ns``, 0.25 ns
       by default), so that each reset meets the fabric clock at other phases.
       Every run on ``rtl/`` must pass and every run on the RTL of commit
       742d5d2 must fail.

``DIRECTED_SEED`` sets the seed of every run (default 1). The binaries are
built under ``build/bench_directed/``. The results are recorded in *Directed
run 01: the link-down queue and the lost count* and *Directed run 02: the cut
packet test*.

Coverage and mutants
====================

Coverage is measured over all the runs of each bench. The top's figures count
the tile's modules too.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bench
     - Lines
     - Branches
   * - tile
     - 100% (608)
     - 100% (252)
   * - top
     - 100% (746)
     - 98.7% (306 of 310)

The tile bench reaches every line and branch with no exclusion. The top bench
leaves four branches:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Branch
     - Count
     - Reason
   * - saturation of the 32-bit LOST counter
     - 2
     - no run lasts long enough to lose 2\ :sup:`32` records
   * - a body flit after the packet's length at the egress control
     - 1
     - the source tile's monitor cuts every packet at its length, so none
       reaches the egress control
   * - ``cfg_epoch`` meeting a request at a full bucket
     - 1
     - the ``epoch`` test aims stimulus at it, and it was not hit

The mutant check of the top's whole sign-off run on layout run top_10 caught 26 of 30
mutants over all the logic (26 are needed) and 17 of 20 in the control logic
(14 are needed). Two more mutants over all the logic and one in the control
logic were proved equivalent and replaced. The ``credits`` test catches two mutants that no
earlier test reached. With the ledger's ``credited[1]`` stuck at 1 in tile 7, a
response flit sent without a slot credit enters the full local input VC, so it
overwrites the front entry and the promise count wraps, and the chiplet's
responses stall. With the egress control's ``remaining`` reset to 8 in tile 0,
the idle request VC holds four router credits instead of one, and the response
stream into chiplet 0 falls below the floor. The ``edges`` test catches the
bit 7 compare of the bucket with its refill from 16 tokens.

The survivors below change nothing that a port shows within the
specification:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test reaches it
   * - ``noc_vc_buffer``, route of the next packet kept at the south input
       of tile 6, VC 1
     - a flit that enters a north-row tile from the south can only turn to
       the local output, so the kept route is always the right one
   * - ``noc_reset_sync``, second stage of tile 6's fabric reset not reset
     - the tile's fabric logic enters reset one fabric cycle after the rest of
       the fabric. What it sends in that cycle goes to neighbours and a control
       block that are already in reset, and the chiplet side, which takes the
       pin through its own two-flop synchronizer, stops reading the egress
       FIFO before a flit written in that cycle can cross. Every reset is held
       for at least its minimum length, so the same state is cleared.
   * - ``noc_link_control``, chiplet ready flag inverted in the wait step of
       tile 1
     - the fabric side then leaves the wait step once it has seen the chiplet
       side leave the reset, without waiting for the chiplet's ready flag.
       ``lcl_link_up`` still waits for both flags, so the link comes up
       earlier after each reset with the same order and data. The
       specification bounds the link-up time only from above.
   * - ``noc_pointer_reset``, ``far_released`` stuck at 1 on the fabric side
       and ``!far_down`` stuck at 1 on the chiplet side of tile 4;
       ``noc_link_control``, ``fabric_seen_down`` stuck at 1 in tile 0
     - each removes one of two conditions that cover the same event (the far
       side out of reset and its ready flag seen low since), so they differ
       only when a reset is shorter than the synchronizer delay that the
       minimum length covers
   * - ``noc_pointer_reset``, ``clear`` stuck at 1 on the chiplet side of
       tile 1
     - the pointers are then held only during the side's own reset, which
       differs only when the far side enters reset after this side has left
       it, that is with a reset shorter than the minimum

Policy test on the final netlists
=================================

``make policy-gate`` runs ``noc_top_policy_gate_tb`` on the final tile and top
netlists with the kit's cell models. Over AHB-Lite it writes entry 2 of tile 0,
which lets chiplet 0 read pages 0x120 to 0x12f of tile 1. An allowed read must
arrive at chiplet 1. A read of page 0x130 must come back to chiplet 0 as an
ERROR response, raise ``irq_violation``, show in STATUS, and leave its record
in the log, which the test reads and pops. ``make policy-gate-bad`` shows the
test failing twice, once when it expects the denied read to pass and once on a
copy of the tile netlist whose range check takes every page as below the
limit.

Beside it, ``make policy-gate`` runs the lock bench's ``policy_gate_lock`` test
on the same netlists from unknown flops. On the same entry, a rewrite that
widens it to page 0x13f lets the read of page 0x130 through while LOCK is clear,
and must be dropped once LOCK is set, so that the read is denied again.
``make policy-gate-bad`` adds a third failing run, this test on a copy of the
top netlist whose lock register is tied clear.

Its last recorded result is a pass on the final netlists of both products
(tile_23 with top_40, and tile_d6_02 with top_d6_02), with all three bad cases
failing as they must. The runs are recorded in *Lock run 02: the policy lock on
the final netlists*.

Lock bench on the final netlists
================================

``make bench-lock-netlist`` runs the four tests of ``noc_top_lock_tb`` on the
product's final tile and top netlists, with the kit's cell models and without
timing, from each of these start states of the flops:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Start
     - Flops at power-up
   * - ``x``
     - unknown, in four states, as the policy test runs
   * - ``zeros``
     - 0 in every cell, which sets LOCK, since its cell keeps the complement
   * - ``ones``
     - 1 in every cell, which clears LOCK
   * - ``random1`` to ``random3``
     - a drawn value in every cell, with seeds 1 to 3

Sign-off's gate-level check runs the top bench from ones and three draws, and
the lock bench stands outside it. The bench's file list is the one that
``make bench-lock`` compiles. Each run is judged as on RTL: the last line is
``BENCH PASS`` and no line reports a failure.

``make bench-lock-netlist-bad`` copies the top netlist with the output of the
lock register (``u_control/lock``) tied to the unlocked value, and stops if it
finds no such register. Every test must then fail on a write that the lock let
through. A failed read of CTRL alone does not count, because the copy also
reads LOCK back as 0.

The results, with each run's time and peak memory, are recorded in *Lock run
02: the policy lock on the final netlists*.

Scan shift of the assembled top
===============================

``make scan-sim-top`` shifts all 200 chains of the top's final netlist, with
the tile's final netlist in its eight places and the PHY's model, in the
simulator with the kit's cell models and without timing. ``make scan-sim-tile``
does the same for the tile alone. Each top chain runs from ``scan_in[i]`` to
``scan_out[i]``, through tile N for bits 24N to 24N + 23 and through the top's
own flops for bits 192 to 199.

Stimulus
--------

The testbench holds the top in shift mode and lets only the shift clocks run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port
     - Driven
   * - ``test_mode``, ``scan_en``
     - 1 throughout
   * - ``fab_rst_n``, ``cpl{N}_rst_n``
     - 1 (inactive) throughout
   * - ``fab_clk``, ``cpl{N}_clk``, functional inputs
     - 0 throughout
   * - ``shift_clk0`` to ``shift_clk3``
     - 5 ns period, rising at 0, 1.25, 2.5 and 3.75 ns, for twice the longest
       chain plus 8 cycles, then each phase alone for 16 rounds
   * - ``scan_in[i]``
     - a pseudo-random pattern of its own, changed on the falling edge of the
       chain's phase

The solo rounds are there because a chain clocked on a neighbouring phase
still moves one bit a period while all four phases run, and so passes the
staggered part.

Expected chains
---------------

The script ``scan_top_bench.py`` reads the scan stitching report of each level
(``reports/scan_chains.tsv`` in the level's build folder) and traces the top's
netlist from every scan port to the chain behind it. It gives each top chain
the following:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Value
     - Source
   * - Length
     - the tile report's chain, plus any flop on the top's path between the
       ports and the tile pins, or the top report's chain
   * - Group
     - the report's group, which names the phase that must move the chain
   * - Polarity
     - one inversion for every flop, since the scan flop and the tile's output
       stage have only QN, and one for every inverter found on the top's paths
       between the ports, the tile pins and the top's own flops

The run must find each tile pin on the port of its own bit, and each top
chain's first flop on its ``scan_in`` port. Names inside the chains are not
matched, because the shift judges the length.

Judgement
---------

On each falling edge of its phase, the bench compares a chain's output with
the bit shifted in L edges before, inverted where the path inverts. An unknown
value counts as a mismatch. During the solo rounds, a chain output that
changes on another phase's edge counts as moved. A chain passes when every
compared bit matches, nothing moved and at least L bits were compared. The log
lists each failing chain, then one line per group and the verdict ``SCAN PASS``
or ``SCAN FAIL``.

The target fails on a mismatch and also when it cannot run: a missing netlist
or report, a report line that does not parse, a port that does not reach the
expected tile pin or flop, a cell other than a buffer, an inverter or a flop
on those paths, an error from the simulator, or a log without ``SCAN PASS``.
Set ``SCAN_TOP_BUILD`` to move its folder (``build/checks/scan_top`` by
default).

``make scan-sim-top-bad`` shows the check failing twice:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Change
     - Result
   * - ``wrong_phase``
     - ``shift_clk1`` is driven from the phase of group 2
     - group 1 fails, all 50 chains, each mismatched and moved in the solo
       rounds (shift 1104 on)
   * - ``short_chain``
     - the top's report leaves out the middle flop of its chain 5 (323 of 324)
     - group 2 fails, chain 197 alone, 393 of 798 bits mismatched

Results
-------

The last run read the final netlists of layout runs tile_09 and top_10, 95,381
flops in all, the longest chain 548. The trace found 238 inverters and no flop
between the ports and the chains, and 75 chains inverted, each as the parity of
its length and its inverters gives. The simulation took 2 s at one thread.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Group
     - Chains
     - Flops
     - Result
   * - 0 (``shift_clk0``)
     - 50
     - 23,851
     - pass
   * - 1 (``shift_clk1``)
     - 50
     - 23,844
     - pass
   * - 2 (``shift_clk2``)
     - 50
     - 23,836
     - pass
   * - 3 (``shift_clk3``)
     - 50
     - 23,850
     - pass

The shift runs without timing, so hold between the phases rests on the shift
mode's timing at sign-off. Capture with ``scan_en`` low is not simulated, and
the PHYs hold no scan flops.

Reference model
===============

The reference model has unit tests of its own. You run them with ``make
model-unit``, and ``make model-cases-check`` fails when a file in
``tests/cases/`` differs from what the model writes now. Each test follows a
rule of *Porthcawl-NOC specification*.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - What its tests check
   * - ``test_monitor.py``
     - The reason order, CLASS against the flit type, alignment and page
       crossing, range-table staging, the token bucket, ERROR responses and
       records, packet length and overruns, lost records, the monitor's
       boundary reset, the local input stage, the link-down sink and the
       generation filter of the local output, and the slot credits.
   * - ``test_control.py``
     - The control block's policy relay, violation log, interrupt and epoch
       timer.
   * - ``test_lock.py``
     - The policy lock.
   * - ``test_route.py``
     - The flit and record fields, XY routing and the crossbar's legal pairs.
   * - ``test_timing.py``
     - The credit loop's rate against VC_DEPTH, and the header latency.
   * - ``test_cases.py``
     - The committed vectors against the generator, and a case for every
       reason.

Local input stage
-----------------

The stage's tests step the monitor model and the stage together once per
fabric cycle, or the stage alone where a test needs a flit in an exact cycle.
They check these rules of the specification's section Local input stage:

- A WRITE or READ_DATA of length 0, 1, 3 or 7 reaches the local input buffer
  whole and in order, with 0, 1 or 3 idle cycles between its flits. Packets
  sent back to back on both VCs keep their order on each VC.
- An arriving flit writes its VC's staged flit into the buffer and takes its
  place, so one flit is written a cycle. An arrival on either VC holds a staged
  flit back.
- A staged flit that does not wait is written in the next cycle without an
  arrival, VC 0 before VC 1, and ahead of a closing tail and of a link-down
  ERROR response.
- The head of a packet of one data flit, and data flit number length of a
  longer packet, wait until the last data flit arrives. READ and WRITE_ACK
  flits never wait.
- A closing tail waits for a free slot in its VC.
- A boundary reset is made at every point of a packet of each length on both
  VCs, with and without a whole packet just ahead of it on the same VC. The
  packet must be whole when its tail had reached the stage. Otherwise either
  nothing of it reaches the buffer, or its first flits arrive in order, at
  least two data flits short, followed by an error tail that leaves it at most
  length data flits long. A packet of one data flit never reaches the buffer,
  and the next packet on the VC arrives whole.
- In the reset's first cycle one staged flit that does not wait is written,
  VC 0's first, and the other VC's is dropped unless it is a tail. A staged tail
  is kept across the reset and written first, while a staged head of a packet
  of one data flit is dropped and gets no closing tail.

``make model-unit-bad`` runs the tests on broken copies of the model. Each copy
is a sed on one file of a copy of ``model/``, and the target passes only when
the named tests fail there on their assertions. A copy on which they pass or
raise an error, or a sed that changes nothing, fails the target.

.. list-table::
   :header-rows: 1
   :widths: 20 38 18 12 12

   * - Copy
     - Change
     - Tests
     - Tests failed
     - Failures
   * - ``lock_open``
     - The lock guards no write.
     - ``test_lock``
     - 3 of 9
     - 3
   * - ``stage_at_once``
     - The stage forwards every flit at once.
     - ``LocalInputStageTest``
     - 10 of 14
     - 74
   * - ``stage_keeps_body``
     - A boundary reset keeps every staged flit.
     - ``LocalInputStageTest``
     - 2 of 14
     - 65
   * - ``stage_drops_tail``
     - A boundary reset drops a staged tail too.
     - ``LocalInputStageTest``
     - 1 of 14
     - 1
   * - ``stage_drops_ready``
     - A boundary reset drops the staged flit that its first cycle writes.
     - ``LocalInputStageTest``
     - 4 of 14
     - 27

The failures count each failed case of a test that loops over lengths and
reset points on its own.

Model checking
==============

The Murphi models of the link protocol run with ``make model``. Their scope,
results and what they leave out are given in *Porthcawl-NOC specification*,
section Model checking. No run found an error.

What is not covered
===================

- The Murphi message model has no boundary FIFO, so it does not cover a VC
  hoarding FIFO entries (DR-3, R-6). That rests on the ``local_stream`` and
  ``stream`` runs and on the write-side assertion that the ingress FIFO never
  fills while ``fab_clk`` is at least as fast as the chiplet clock.
- No run holds a reset below its minimum length or makes a synchronizer
  resolve late, which leaves four of the mutant survivors above.
- The four branches of the top listed above are not reached.
- The bench results above are on RTL. Sign-off repeats the benches on the
  netlists, and those results stay with each sign-off run. The policy test,
  the lock bench and the scan shift simulations are the netlist runs recorded
  here.
- Neither bench shifts the scan chains. The scan shift simulation covers that
  mode.
- Each bench runs at the specified 0.833 ns fabric period only. The ingress
  FIFO's limit for a slower ``fab_clk`` is checked by its assertion, not by a
  run.
- The drain property of the message model is checked by ``make model-drain``
  alone, outside ``make model``.
- The reference model's local input stage is not compared with the RTL cycle
  by cycle, and it is not tied to the model's slot credits. In the RTL, cut
  packets are judged at the chiplet pins by ``cut_marker``.
- The model's header latency is that of a head that does not wait in the local
  input stage.
