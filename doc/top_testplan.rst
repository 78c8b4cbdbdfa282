=============================
Porthcawl-NOC top test plan
=============================

The top testbench ``noc_top_tb`` (``tb/noc_top_tb.sv`` and its package
``tb/noc_top_tb_pkg.sv``) drives ``noc_top`` from its ports only. It was written
from *Porthcawl-NOC specification* and *Porthcawl-NOC interface*. The tiles run
as their RTL and the PHYs as their model.

Bench
=====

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
===============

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
=====

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Test
     - What it checks
     - Plan review finding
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
     - DR-3, DR-5 (one class only)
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
     - M-1, M-2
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
     - M-4, DR-8 (fabric reset)
   * - ``chiplet_reset``
     - Compute chiplets read and write the DRAM chiplets, which answer after
       300 ns. Chiplet 5 is held in reset for 200 ns. Every other chiplet must
       keep receiving meanwhile, requests sent to chiplet 5 while its link is
       down must come back as ERROR responses, and no response to a request
       made before the reset may reach it afterwards. The run checks that such
       stale responses were sent after the link came up, so that the
       generation filter is used. A second reset of 4.2 ns, the minimum length,
       follows in mid-traffic.
     - DR-7, DR-8 (chiplet reset)
   * - ``monitor``
     - The reference model's monitor cases (``tests/cases/monitor_cases.hex``)
       are sent through chiplet T and POLICY[T]. Forwarded flits must arrive at
       their destination chiplet, ERROR responses at chiplet T, and records in
       the log in order. A configuration write that races a head is placed
       before or after it, as the case's outcome needs. Responses whose
       generation is not 0 are discarded at their destination and not expected.
     - DR-6

What the bench does not see
===========================

The ports do not show when a head reaches M2, so records from several tiles
arrive within a few cycles of each other and not in one cycle, and a denial in
the same cycle as a commit is tested only in the tile bench. The ingress FIFO's
overflow assertion and the credit counters inside the tiles are checked there
too. The tiles and the PHYs are built as the design builds them, at VC_DEPTH 6
and LOCAL_DEPTH 14.
