=======================
Porthcawl-NOC test plan
=======================

Each level has a self-checking testbench written from *Porthcawl-NOC
specification* and *Porthcawl-NOC interface* by someone other than the RTL's
author. The tile bench ``noc_tile_tb`` drives one ``noc_tile`` from its pins, and
the top bench ``noc_top_tb`` drives ``noc_top`` from its ports. The ``workload``
run of each bench is the peak workload. It measures the stated throughput and
gives the activity for power. The Python reference model in ``model/`` writes the
vectors in ``tests/cases/`` that both benches replay.

Results
=======

The top bench was run in the simulator with ``make bench-top-sim``:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Test
     - Result
     - Figures and failures
   * - ``workload``
     - pass
     -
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
     - Five checks fail. An unaligned request is denied with BOUNDARY, and a
       head whose type does not match its opcode with CLASS, where the
       model's vectors still expect the head to pass. The vectors predate these
       two rules and must be regenerated.

The tile bench was not run against the current RTL. It still declares 20 scan
ports, VC_DEPTH 6 and LOCAL_DEPTH 12, and it has no make target yet.

Tile bench
==========

``noc_tile_tb`` (``tb/noc_tile_tb.sv``, with ``tb/noc_tile_bench.svh``,
``tb/noc_tile_tests.svh`` and the package ``tb/noc_tile_tb_pkg.sv``) builds the tile
at its own VC_DEPTH. ``noc_tile_depth_tb`` builds it at another VC_DEPTH
(parameter ``VC_DEPTH``, 5 by default) for the runs that measure one VC's rate
at 5 and at 2. Four mesh neighbours, one chiplet model on its own clock and a
configuration driver sit at the pins. The mesh neighbours send only with
credits and return one credit per flit after a random stall (``+stall=PCT``,
10 by default). The chiplet model follows the chiplet rules of the
specification. The chiplet clock runs at 1.0 ns with a phase of 311 ps against
``fab_clk``.

These checks run in every test. The bench fails when a mesh output or
``lcl_tx`` sends without a credit, a mesh input returns more credits than its
depth, the chiplet holds more than LOCAL_DEPTH slot credits on a VC, a port is
active or ``cfg_rec_valid`` is high while its domain is in reset, a slot credit
is released or a flit other than a closing tail reaches the chiplet while
``lcl_link_up`` is low, ``lcl_link_up`` is high while a reset pin is low or is
unknown, or a port output is unknown. When a run drains, every credit must have
come back and every sink must be empty.

Run one test with ``+test=NAME``, and add ``+seed=N`` and ``+period_ns=P``
(0.833 by default). Each run prints its ``FIGURE`` lines and ``FIGURE cycles``.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Test
     - What it checks
     - Review finding
   * - ``workload``
     - Every mesh port and the chiplet inject every cycle to uniform-random
       destinations, with every request allowed. It prints
       ``workload_mesh_flits_per_cycle`` and the use of every port.
     -
   * - ``vc_stream``
     - A head crosses from W to E in 2 cycles (``mesh_hop_cycles``). One VC
       then streams long packets from W to E and must move min(1, VC_DEPTH/5)
       of the port rate within 1% (``vc_stream_pct``).
     - DR-1
   * - ``latency``
     - Heads from the chiplet to four destinations must reach a mesh output
       register within 7 cycles of the local input register
       (``latency_cycles``, 4 by the specification).
     -
   * - ``monitor``
     - The model's monitor and record vectors, then denials while the chiplet
       takes no responses (no loss, and the chiplet runs out of request
       credits), then the token bucket against the bench's own reference with
       epochs between bursts.
     - M-3, R-1, R-2, R-3, F2, F3, M3
   * - ``policy_move``
     - An entry is moved down and up under a stream of requests to both regions.
       Every request must be decided wholly by the old or wholly by the new
       entry.
     - DR-6, R-3
   * - ``peer_deny``
     - Peers read the chiplet while its own reads are denied and its response
       buffer and the record acknowledge are held. At least 100 response flits
       must get through.
     - DR-4
   * - ``local_stream``
     - One class alone at the local port, each VC in turn, under mesh traffic to
       the local output, must fill at least 99% of the chiplet cycles.
     - DR-3, DR-5, R-6
   * - ``resets``
     - Each reset alone in mid-traffic with accesses in the first cycle after it,
       a flit offered while the link is down or during a fabric reset, each reset
       at every cycle of a transfer across the boundary, and both resets together
       from random traffic states, all at the minimum length.
     - DR-8, R-4, R-5, F4
   * - ``link_down``
     - The chiplet is held in reset under mesh traffic. Traffic to other ports
       must go on (``link_down_mesh_flits_per_cycle``), requests to the chiplet
       must be answered with ERROR responses, and after the release a stale
       response is discarded while a current one is delivered.
     - DR-7, R-5, F1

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
