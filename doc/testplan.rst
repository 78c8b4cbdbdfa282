=======================
Porthcawl-NOC test plan
=======================

Each level has a self-checking testbench written from *Porthcawl-NOC
specification* and *Porthcawl-NOC interface* by someone other than the RTL's
author, one for the tile (``noc_tile_tb``) and one for the top
(``noc_top_tb``). The ``workload``
run of each bench is the peak workload. It measures the stated throughput and
gives the activity for power. The Python reference model in ``model/`` writes the
vectors in ``tests/cases/`` that both benches replay.

Tile bench
==========

``noc_tile_tb`` drives every port of one ``noc_tile`` and checks what leaves
it against its own models. It never looks inside the tile. Every run is selected with ``+test=NAME`` (and ``+seed=N``),
prints its progress, any ``FIGURE`` lines and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run that hangs.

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
       register; it fails a run when its buffer overflows, that is when the
       tile sends without a credit
   * - chiplet
     - counts ``lcl_rx_credit`` pulses and clears them while ``lcl_link_up``
       is low, sends with a credit in the cycle after it sees it, returns
       ``lcl_tx_credit`` pulses for a buffer of 8 flits per VC, accepts an
       error tail while the link is down, and can answer READ requests
   * - scoreboard
     - one queue of expected packets per source, VC and output; XY routing,
       packet order per input VC, every flit's data, generation stamps,
       error tails and link-down answers
   * - monitor reference
     - the range table, staging, token bucket, packet-open flags and reason
       order of the specification, applied when the chiplet sends each flit

Clocks and resets
~~~~~~~~~~~~~~~~~

``fab_clk`` takes its period from ``+period_ns`` (0.833 ns by default, rounded
to whole picoseconds), and ``cpl_clk`` runs at 1.000 ns with an odd-picosecond
phase, so no chiplet edge meets a fabric edge. Each reset pin is held low for
4 chiplet cycles and 5 fabric cycles (4.17 ns), and its edges are kept 60 ps or
more from every clock edge. This is below the specified minimum (4.33 ns for
``fab_rst_n`` and 4.83 ns for ``cpl_rst_n``), and the bench is to be brought up
to it. Outputs are judged only after the
reset has acted, so the bench holds on netlists from a random start.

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
       credits back. It gives the activity for power.
     - DR-3 (shared FIFO, both classes at once)
   * - ``vc_stream``
     - One VC streams 9-flit packets from W to E. Prints ``vc_stream_pct`` (99 or
       more at VC_DEPTH 5 or above, 100 x VC_DEPTH / 5 below) and
       ``mesh_hop_cycles`` (2: buffer write, then allocation). A held neighbour
       buffer must stop the output after VC_DEPTH flits.
     - DR-1, DR-2
   * - ``latency``
     - Single request heads from the chiplet to E, W and N without contention.
       Prints ``latency_cycles``, limit 7.
     - header latency requirement
   * - ``monitor``
     - The reference model's vectors (``monitor_cases.hex`` and
       ``record_cases.hex``): every reason code, page crossing, an opcode on
       the wrong VC, the destination ID, a request to its own tile, a write on
       VC 1, staging and commit, commits racing a head in M1, the token
       bucket with ``cfg_epoch``, and lost records. Then denials while the
       chiplet holds its response buffer, and bucket refills against the
       bench's own reference.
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
       the records are not acknowledged; its responses must keep flowing and the
       lost count must match the denials.
     - DR-4
   * - ``local_stream``
     - The chiplet sends one class alone, responses and then requests, while
       peers read it. Prints ``local_stream_pct`` and
       ``local_stream_request_pct``, 99 or more.
     - DR-3, DR-5, R-6
   * - ``resets``
     - Each reset alone in mid-traffic, a configuration write and a flit on every
       mesh input in the first cycle after the fabric reset ends, a flit offered
       while ``lcl_link_up`` is low, each reset at 10 offsets across a transfer
       in each direction between the clocks, and both resets together from three
       random traffic states. After each, every expected packet arrives, cut
       packets end with an error tail, the generation is 0 after a fabric reset
       and one higher after a chiplet reset, and all credits come back.
     - DR-8, R-4, R-5, F4
   * - ``link_down``
     - The chiplet is held in reset under uniform traffic. Every request for it
       must be answered with exactly one ERROR, while other traffic keeps moving
       (``link_down_mesh_flits_per_cycle``). After the link comes back a response
       carrying the old generation is discarded and a current one delivered.
     - DR-7, R-5, F1

The bench also checks throughout that no port accepts a transfer while the
logic behind it is in reset: mesh outputs, credits and ``cfg_rec_valid`` are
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

The bench, which still declares VC_DEPTH 6 and LOCAL_DEPTH 12, was run in
Verilator against the tile RTL at VC_DEPTH 8 and LOCAL_DEPTH 14. Every run fails
on this pairing.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Verdict
     - Figures and failing checks
   * - workload
     - fail
     - 1.905 mesh flits per cycle; 13 slot credits per VC after link-up
   * - vc_stream
     - fail
     - ``vc_stream_pct`` 100.0, ``mesh_hop_cycles`` 2; 8 flits in a held
       neighbour buffer of 6
   * - latency
     - fail
     - ``latency_cycles`` 4; 13 slot credits
   * - monitor
     - fail
     - BOUNDARY on address 0x1fffff with length 0; CLASS instead of SOURCE for a
       head-and-tail READ_DATA; commits timed against M1 decided one cycle
       later than the vectors expect
   * - policy_move
     - fail
     - 107 requests saw the old entry and 253 the new one in each move, with one
       switch point; 13 slot credits
   * - peer_deny
     - fail
     - responses kept flowing (141 flits while held); one lost count short
   * - local_stream
     - fail
     - ``local_stream_pct`` 100.0, ``local_stream_request_pct`` 100.0; 13 slot
       credits
   * - resets
     - fail
     - all reset cases drained; mesh output over its credits under stalls
   * - link_down
     - fail
     - ``link_down_mesh_flits_per_cycle`` 1.601; mesh output over its credits
       under stalls
   * - vc_stream, VC_DEPTH 5 and 2
     - fail
     - 100.0 and 40.0 as expected; 13 slot credits

The runs in the simulator were not yet made.

Top bench
=========

``noc_top_tb`` (``tb/noc_top_tb.sv`` and its package ``tb/noc_top_tb_pkg.sv``)
drives ``noc_top`` from its ports only. The tiles run as their RTL and the PHYs
as their model.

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
     - a record is missing, unexpected or wrong in any field, or its lost count or
       LOST does not add up
   * - watchdog
     - a run is still going at its time limit

Clocks and runs
---------------

``fab_clk`` runs at the period given by ``+period_ns`` (0.833 ns). Each
``cpl{N}_clk`` runs at 1.0 ns and rises 0.037 N ns after chiplet 0, so every
chiplet has its own phase against the fabric. The chiplet clocks fall together,
which halves the simulator's events. Their duty cycles then lie between 37% and
63%, which the fabric does not see, because it registers only on rising edges
and its clock gates close at the rising edge. All tests together must run in
under 40 s.

Build and run every test with ``make bench-top``. It builds the bench with
Verilator as sign-off does, under ``build/bench_top/``, and prints each run's
result and time. ``make bench-top-sim`` runs the same tests in the simulator.
Run one test with ``build/bench_top/obj/Vnoc_top_tb +test=NAME +period_ns=0.833``.
Add ``+trace=N`` to print chiplet N's pins, ``+trace_ahb`` for the AHB pins and
``+debug`` for the scoreboard's decisions.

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
     - DR-1, DR-3, DR-5 (one class only)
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
       SOURCE, SELF, BOUNDARY and NO_ENTRY. Two entries written with
       back-to-back transfers pass and deny as written. An entry moved six
       times between two regions under traffic never passes a request to the
       pages between them.
     - DR-6
   * - ``log``
     - One denial at each of the eight tiles together gives eight records, one
       per tile and none lost. Forty denials fill the log: STATUS reads 16, the
       records read plus LOST equal the denials, and each record counts no more
       losses than it passed over. LOG_LO reads do not pop, LOG_HI reads pop in
       order, STATUS falls by one per pop, an empty log reads 0, and a write
       clears LOST.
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
       write stays. A fabric reset of 6 cycles in mid-traffic drops every link,
       clears the registers and the policy, and the same three edges are checked
       after it. Traffic then runs again after the policy is written.
     - M-4, DR-8 (fabric reset), M2
   * - ``chiplet_reset``
     - Compute chiplets read and write the DRAM chiplets, which answer after
       300 ns. Chiplet 5 is held in reset for 200 ns. Every other chiplet must
       keep receiving meanwhile, requests sent to chiplet 5 while its link is
       down must come back as ERROR responses, and no response to a request
       made before the reset may reach it afterwards. The run checks that such
       stale responses were sent after the link came up, so that the
       generation filter is used. A second reset of 4.2 ns follows in
       mid-traffic. It is shorter than the specified minimum (4.83 ns for
       ``cpl_rst_n``), and the bench is to be brought up to that length.
     - DR-7, DR-8 (chiplet reset), F1
   * - ``monitor``
     - The reference model's monitor cases (``tests/cases/monitor_cases.hex``)
       are sent through chiplet T and POLICY[T]. Forwarded flits must arrive at
       their destination chiplet, ERROR responses at chiplet T, and records in
       the log in order. A configuration write that races a head is placed
       before or after it, as the case's outcome needs. Responses whose
       generation is not 0 are discarded at their destination and not expected.
     - DR-6

What the bench does not see
---------------------------

The ports do not show when a head reaches M2, so records from several tiles
arrive within a few cycles of each other and not in one cycle, and a denial in
the same cycle as a commit is tested only in the tile bench. The ingress FIFO's
overflow assertion and the credit counters inside the tiles are checked there
too. The tiles and the PHYs are built as the design builds them, at VC_DEPTH 8
and LOCAL_DEPTH 14.

Results
-------

The bench was run in the simulator with ``make bench-top-sim`` on the RTL
with the fixes of the third review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Test
     - Result
     - Figures and failures
   * - ``workload``
     - pass
     - ``fabric_flits_per_cycle`` 4.31, ``ingress_pct`` 65.7, ``egress_pct``
       64.8
   * - ``stream``
     - pass
     - ``request_stream_pct`` 99.9, ``response_stream_pct`` 100.0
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
     - fail
     - Five checks fail. An unaligned request (address 0x1fffff) is denied with
       BOUNDARY and a head whose type does not match its opcode with CLASS,
       where the model's vectors expect them to pass, because the vectors
       predate these two rules. One record then counts 0 lost against 2
       expected. The vectors must be regenerated.
