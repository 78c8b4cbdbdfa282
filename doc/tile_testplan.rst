======================
Porthcawl-NOC test plan
======================

The tile testbench ``noc_tile_tb`` drives every port of one ``noc_tile`` and
checks what leaves it against its own models. It is written from
*Porthcawl-NOC specification* and *Porthcawl-NOC interface* and never looks
inside the tile. Every run is selected with ``+test=NAME`` (and ``+seed=N``),
prints its progress, any ``FIGURE`` lines and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run that hangs.

Bench models
============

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
-----------------

``fab_clk`` takes its period from ``+period_ns`` (0.833 ns by default, rounded
to whole picoseconds), and ``cpl_clk`` runs at 1.000 ns with an odd-picosecond
phase, so no chiplet edge meets a fabric edge. Each reset pin is held low for
the specified minimum, 4 chiplet cycles and 5 fabric cycles, and its edges are
kept 60 ps or more from every clock edge. Outputs are judged only after the
reset has acted, so the bench holds on netlists from a random start.

Runs
====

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
     - DR-4, DR-6, page crossing, opcode on the wrong VC, destination ID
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
     - DR-3, DR-5, ingress FIFO credit
   * - ``resets``
     - Each reset alone in mid-traffic, a configuration write and a flit on every
       mesh input in the first cycle after the fabric reset ends, a flit offered
       while ``lcl_link_up`` is low, each reset at 10 offsets across a transfer
       in each direction between the clocks, and both resets together from three
       random traffic states. After each, every expected packet arrives, cut
       packets end with an error tail, the generation is 0 after a fabric reset
       and one higher after a chiplet reset, and all credits come back.
     - DR-8, reset assertion into the other domain
   * - ``link_down``
     - The chiplet is held in reset under uniform traffic. Every request for it
       must be answered with exactly one ERROR, while other traffic keeps moving
       (``link_down_mesh_flits_per_cycle``). After the link comes back a response
       carrying the old generation is discarded and a current one delivered.
     - DR-7, stale response after a chiplet reset

The bench also checks throughout that no port accepts a transfer while the
logic behind it is in reset: mesh outputs, credits and ``cfg_rec_valid`` are
quiet in every fabric cycle of a fabric reset, the local port is quiet in every
chiplet cycle of a chiplet reset, ``lcl_link_up`` falls within 4 chiplet cycles
of a fabric reset, and no slot credit is released while the link is down.

Header latency
--------------

The local input register cannot be seen at the ports, so the latency is
counted from the ingress FIFO write. The crossing is taken as specified: the
head is in the local input register two fabric edges after the first fabric
edge that follows its chiplet write edge. A longer crossing in the design adds
to the printed figure, so the figure is an upper bound.

Other buffer depths
===================

``make bench-depth`` builds the tile at VC_DEPTH 5 and 2 through
``noc_tile_depth_tb`` and runs ``vc_stream``. The expected figures are 100% and
40%.

Running
=======

``make bench-tile`` builds the bench in Verilator, runs every run of the
sign-off list and then runs them in the simulator. Results and logs are in
``build/bench/``.

Results
=======

The bench was run against the first tile RTL at VC_DEPTH 6.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Verdict
     - Figures and failing checks
   * - workload
     - fail
     - 1.89 mesh flits per cycle; 13 slot credits per VC after link-up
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
     - ``link_down_mesh_flits_per_cycle`` 1.62; mesh output over its credits
       under stalls
   * - vc_stream, VC_DEPTH 5 and 2
     - fail
     - 100.0 and 40.0 as expected; 13 slot credits

The runs in the simulator were not yet made.
