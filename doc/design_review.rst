===========================
Porthcawl-NOC design review
===========================

The plan was reviewed before design work by working concrete cases through it:
area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every finding
below was shown with a failing case and fixed in the plan. The later changes to
the architecture got a second review in the same way, and the changed plan then
got a third. The last column of each table names the testbench run or the
physical check that covers the fix. A run named ``tile`` belongs to
``noc_tile_tb`` and one named ``top`` to ``noc_top_tb``, and every such run
passes in the last results of *Porthcawl-NOC test plan*.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The grant was registered before the crossbar, and the credit wires had a
       register at the top. A credit came back in 6 cycles. One VC ran at 5/6
       at depth 5 and 1/3 at depth 2, against 1 and 2/5.
     - serious
     - Allocation and crossbar traversal in one cycle. Credits registered at both
       tiles and carried across the channel with no register.
     - tile ``+test=vc_stream`` at VC_DEPTH 8 (100%), ``make bench-depth`` at
       VC_DEPTH 5 (100%) and 2 (40%), and top ``+test=stream``
   * - DR-2
     - With a 40% input delay on the credit pins, wire from the outer edge and
       derate, the allocator had about 370 ps against 350 to 420 ps of
       arbitration.
     - serious
     - A credit input register beside each credit pin, and the allocator starts
       from registers only.
     - setup sign-off of the routed tile at SS, recorded in *Tile runs 05 and
       06: timing sign-off and port buffers*
   * - DR-3
     - A released credit reserved both a FIFO entry and a VC slot. A DRAM chiplet
       that sends only responses ended with idle VC 0 credits holding FIFO entries,
       and at VC_DEPTH 8 it could not return read data. The mesh stalled.
     - serious
     - Separate per-VC slot credits and FIFO credits. The FIFO credit was later
       removed (R-6), so slot credits alone pace the chiplet and every flit in
       the FIFO already owns a slot beyond it.
     - tile ``+test=local_stream`` (each class alone, 100% on both VCs), top
       ``+test=stream``, and the write-side assertion that the ingress FIFO
       never fills. The Murphi message model has no boundary FIFO and does not
       cover this case.
   * - DR-4
     - With a one-entry error register waiting for local output VC 1, two peers
       that were each denied twice while answering each other's reads
       deadlocked.
     - serious
     - An error queue of LOCAL_DEPTH entries, and the denied head keeps its VC 0
       slot until its response leaves. The record path never stalls and counts
       what it loses.
     - tile ``+test=peer_deny``, and the message model with denials at either
       chiplet (``make model``)
   * - DR-5
     - The ingress slot loop crosses both clocks and the monitor, about 10 ns,
       against 6 slots, so one VC from a chiplet ran at about 60%. Read data from
       the DRAM chiplets was capped there.
     - serious
     - The local input VCs get their own depth, LOCAL_DEPTH, which is 14 so
       that it covers the loop of a chiplet behind its PHY.
     - tile ``+test=local_stream`` (100% on each VC alone) and top
       ``+test=stream`` (99.8% for requests, 100% for responses)
   * - DR-6
     - An entry spans three writes, and a head checked between them could match a
       mix of old and new fields. Gated entries kept random contents through
       reset.
     - serious
     - Staged words commit in one cycle. Reset clears every valid bit, so the
       table denies all after reset, and every gated register that must reset
       has the reset in its gate's enable.
     - tile ``+test=policy_move``, the four-state simulation from reset, top
       ``+test=policy_ahb``, and ``make policy-gate`` on the final netlists
   * - DR-7
     - Flits for a chiplet held in reset waited at the head of mesh input
       buffers, and packets for other tiles queued behind them for as long as
       the reset lasted.
     - serious
     - While the link is down the local output accepts and discards flits and
       answers request heads with ERROR responses.
     - tile ``+test=link_down`` (1.59 mesh flits per cycle while the chiplet is
       held) and top ``+test=chiplet_reset``
   * - DR-8
     - After a chiplet reset alone the release logic offered credits for slots
       still full, an open write never got its tail, and egress credits from
       before the reset survived it.
     - serious
     - The boundary reset covers whole credit loops, credits follow live
       occupancy, packet-open flags are reset only by their own domain, open
       packets are closed with an error tail, and each reset pin reaches both
       domains.
     - tile ``+test=resets`` (each reset alone in mid-traffic, in each cycle of
       a transfer between the clocks, at the minimum length, both together from
       random states, and an access in the first cycle after each), top
       ``+test=chiplet_reset`` and top ``+test=reset_ahb``
   * - DR-9
     - The chiplet clock mux sat with the fabric muxes, and the chiplet clock
       reached the FIFOs about 250 ps after the PHY, and all 560 ingress bits
       missed hold at FF by about 75 ps.
     - serious
     - The chiplet mux sits at the ``cpl_clk`` pin, and each PHY clock is delayed
       to the tile's chiplet insertion delay.
     - flat timing, PHY-to-tile hold met by 30 ps at FF in *Flat run 01: timing
       across the hierarchy*, and the hold-buffer area at each level
   * - DR-10
     - Four group trees built apart from a corner entry, with gated branches,
       spread port registers by 55 to 85 ps against a window of 30 to 42 ps, and
       the top's link paths have only about 30 ps of hold margin.
     - serious
     - One trunk to the notch corner with the muxes there, the four trees and
       their gated branches balanced to one latency, and the groups interleaved
       over the whole L.
     - skew report at SS and FF (``make clock-report``), and the clocks check
       of sign-off
   * - M-1
     - Records from several tiles in one cycle collided at the log, and the lost
       ones were not counted.
     - minor
     - Per-tile record registers merged round-robin, and every lost record
       counted.
     - top ``+test=log`` (denials at all eight tiles in one fabric cycle)
   * - M-2
     - A record is two AHB words, so popping the log on every read lost the second
       word.
     - minor
     - The log pops on the read of a record's last word (LOG_HI).
     - top ``+test=log``
   * - M-3
     - The crossbar has no local-to-local pair, and a request to its own tile
       blocked local input VC 0.
     - minor
     - The monitor denies it (SELF).
     - tile ``+test=monitor`` and top ``+test=routes``
   * - M-4
     - An AHB transfer in the first cycles after reset could complete OKAY while
       the slave's synchronized reset was still held.
     - minor
     - The specification states that such a transfer is ignored, a read returns
       0, and the response is OKAY.
     - top ``+test=reset_ahb``
   * - M-5
     - The tile's own grid drop (about 0.2%) and the top's sparse bumps called for
       a different split of the IR limit.
     - minor
     - 0.6% in the tile and 1.8% in the top. The drop along tile M6 straps between
       top M7 straps is counted in the top's share, with that M7 pitch at 20 um or
       less.
     - the IR script at each level (``make ir``)
   * - M-6
     - The 38,000-cell estimate is a placed count, and placement adds 8 to 24% to
       the synthesized count.
     - minor
     - VC_DEPTH is set from the first placed count.
     - the placed counts at VC_DEPTH 6 and 8 in *Porthcawl-NOC specification*,
       section Size

Second review
=============

These cases came from the review of the architecture changes. A status of
fixed means that the design was changed for the case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R-1
     - The range check looked at a request's first page only. An 8-word WRITE
       starting 16 bytes below the end of the last allowed page put its last six
       words in the next page, which no entry allowed.
     - serious
     - BOUNDARY denies a request whose words cross a 4 KB page
       (address[11:3] + length > 511). F3 added the alignment check.
     - tile ``+test=monitor`` and top ``+test=monitor``
     - fixed
   * - R-2
     - The monitor checked request heads on VC 0 only, so a WRITE sent on VC 1
       reached any address unchecked.
     - serious
     - Every head on both VCs is checked. CLASS ties the opcode to the VC, and
       VC 1 heads are also checked for SOURCE and SELF. F2 tied the flit type
       and the data count to the opcode and length.
     - tile ``+test=monitor`` and top ``+test=monitor``
     - fixed
   * - R-3
     - An entry gave an address range without the tile that holds it. A chiplet
       allowed to reach a DRAM range could send the same addresses to any tile,
       including another compute chiplet.
     - serious
     - Each entry carries a destination ID, and a request hits only an entry
       whose ID equals its destination.
     - tile ``+test=monitor`` (NO_ENTRY for each wrong destination) and top
       ``+test=policy_ahb``
     - fixed
   * - R-4
     - The chiplet reset reached the fabric-side boundary registers
       asynchronously. They cleared in the middle of a cycle while the router,
       still running, read them and could take a half-cleared credit count or
       flit.
     - serious
     - Each reset pin asserts asynchronously only in its own domain, and the
       other domain takes a two-flop synchronized copy. Because that copy let a
       stale pointer be seen (F4), the side that resets first holds its
       pointers until the far side is in reset too.
     - tile ``+test=resets`` (each reset alone, both orders, staggered and
       overlapping, in each cycle of a transfer), the message model's chiplet
       reset of one side, and the clock-domain crossing check of sign-off
     - fixed
   * - R-5
     - A READ_DATA for a request made before a chiplet reset arrived after it and
       was taken as the answer to a new request with the same tag.
     - serious
     - A 4-bit generation is stamped into request heads, echoed by responders
       and checked at the local output, which discards stale responses. F1 adds
       the chiplet rules that cover the filter's limits.
     - top ``+test=chiplet_reset`` (stale responses filtered, 16 resets wrap the
       count), tile ``+test=link_down`` and ``+test=resets``, and the message
       model
     - fixed
   * - R-6
     - The FIFO-entry credit added for DR-3 was a second pool that an idle VC
       could still hold. Its own loop through both clocks, about 9.6 ns, let
       eight entries carry only about 83% of the port rate.
     - serious
     - The FIFO credit is removed, and slot credits alone pace the chiplet. The
       fabric side reads the FIFO in every cycle that it holds a flit, which
       cannot overflow while ``fab_clk`` is at least as fast as the chiplet
       clock. An assertion on the write side checks it.
     - tile ``+test=local_stream`` and top ``+test=stream``
     - fixed

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C-1
     - With 4 chains per group, each group of about 2,500 flops passed 600 flops
       a chain, and group 3 needs 2 chains of its own for its 695 chiplet-domain
       flops.
     - minor
     - 20 chains per tile, 5 per group, and 168 scan ports at the top. This was
       raised to 24 chains by F5.
     - scan shift simulation through every chain, and the chain check in CI

Third review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A fabric reset returns the generation to 0, so a response that a chiplet
       held as responder across a fabric reset carried the current generation and
       matched a new request with the same tag. After 16 quick chiplet resets of
       one tile the 4-bit generation wraps, and a stale response passes the
       filter in the same way.
     - serious
     - Chiplet rules in the specification. Every fabric reset takes every link
       down, and a chiplet whose link falls drops the requests that it holds as
       responder and abandons its own outstanding requests. The filter is stated
       to cover fewer than 16 chiplet resets of one tile.
     - top ``+test=chiplet_reset`` (16 resets wrap the generation) and tile
       ``+test=link_down``
   * - F2
     - The monitor tied neither the flit type nor the count of data flits to the
       opcode and length. A WRITE of length 0 followed by 8 data flits wrote past
       its page, a READ sent as a head was followed by body flits, and a long
       packet took only one token.
     - serious
     - CLASS covers the flit type (READ, WRITE_ACK and ERROR heads are
       head-and-tail, WRITE and READ_DATA heads are heads). The monitor counts
       data flits, forwards flit length + 1 as the tail and drops the rest with
       one FRAMING record. A chiplet that stops in mid-packet still holds its
       VCs. This is not fixed, because a slow chiplet looks the same.
     - tile ``+test=monitor`` and top ``+test=monitor`` (CLASS by flit type, an
       over-length packet cut with one FRAMING record, a head during the
       overrun)
   * - F3
     - An unaligned request (address offset 0xFFF, length 0) passed BOUNDARY and
       crossed into the next page.
     - serious
     - BOUNDARY also denies a request whose address[2:0] is not 0.
     - tile ``+test=monitor``, top ``+test=monitor`` and top
       ``+test=policy_ahb`` (misaligned requests)
   * - F4
     - The other domain's copy of a reset asserts synchronously, so the side that
       reset first cleared its Gray pointer while the far side still ran. The far
       side saw the pointer jump and sent a stale egress flit on ``lcl_tx`` with
       valid high.
     - serious
     - The side that resets first holds its Gray counts until it sees the far
       side in reset too. Flits that the chiplet side accepts before it learns
       of a fabric reset are discarded.
     - tile ``+test=resets`` (each cycle of a transfer between the clocks, and
       the two resets staggered and overlapping in both orders)
   * - F5
     - At VC_DEPTH 8 and LOCAL_DEPTH 14 the tile has about 11,100 flops, and with
       20 chains the fabric chains of group 3 reach about 695 flops, past 600.
     - serious
     - 24 chains per tile, 6 per group, and 200 scan ports at the top.
     - chain check after scan stitching (24 chains, longest 548 flops) and the
       scan shift simulation
   * - M1
     - With an empty log, a LOG_LO read followed by an arrival and a LOG_HI read
       paired a low word of 0 with the new record's high word and popped it.
     - minor
     - Software reads STATUS first, and reads LOG_LO and LOG_HI only while it is
       not 0.
     - top ``+test=log``
   * - M2
     - Same-cycle outcomes were not stated for a LOST clear against a new loss,
       or for a read of CTRL or EPOCH_PERIOD just after a write to it.
     - minor
     - The interface states them. The loss of that cycle is kept after the clear,
       and the read returns the new value.
     - top ``+test=log`` and top ``+test=reset_ahb``
   * - M3
     - A responder could answer with any tag, so a chiplet that matched responses
       on the tag alone took a forged response.
     - minor
     - The monitor checks SOURCE on VC 1 heads, and the chiplet rules make a
       chiplet match responses on source ID and tag.
     - tile ``+test=monitor`` (SOURCE on VC 1)

Policy lock review
==================

The policy lock (CTRL[1], *Porthcawl-NOC specification*, Control block) was
reviewed in the same way before it was first made, as a metal-only ECO of
release 1.4, from the requirements, the specification, the change and the RTL
of the control block, the relays and the reset synchronizer, with a static
timing run of the release layout at 750 ps. The spare cells that it needed were
part of the review. The lock now stands in the RTL, and the covers below name
the tests of that design. The lock's own testbench is ``noc_top_lock_tb``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The release layout had no spare cell: every free site held fill or decap,
       and every scan flop was in a chain, so no metal-only change could add a
       register or a gate.
     - serious
     - The base of this release places spare cells at both levels, with spare
       flops on the tree and in the chains (*Porthcawl-NOC specification*,
       Spare cells).
     - ``make check-spares``. Release 1.4's ECO was also held by its own
       sign-off's frozen check and by the comparison of its masks.
   * - L2
     - A lock applied where the EPOCH_PERIOD write is used, not where it is
       decoded, left the pulse suppression or the count's reload open: back to
       back locked writes then stopped every ``cfg_epoch`` pulse, or a locked
       write of 0xFFFFFFFF held the next pulse off for seconds.
     - serious
     - The lock gates the data phase's write itself, so period, count and pulse
       all see no write. The interface's row for a write meeting an expiring
       count is limited to an unlocked write, and a locked one is added.
     - lock bench ``+test=policy_lock`` and ``+test=policy_lock_reset`` (100
       locked EPOCH_PERIOD writes, one in the expiring cycle, with exact token
       counts), and the mutants ``epoch_unguarded`` and
       ``pulse_sees_locked_write`` of ``make lock-mutants``
   * - L3
     - Gating the decoded epoch or write strobe in the data phase put up to seven
       gate levels on paths with 24 to 88 ps of setup slack at 750 ps, which
       would miss the 1,333 MHz grade.
     - serious
     - The ECO marked the guarded word in the address phase, in a register of
       its own from two address bits, and gated the data phase's write with that
       mark and LOCK, two registers, through two gates. The RTL gates the
       registered write strobe with LOCK ahead of the word decode, so the guard
       starts from registers alone, like the rest of the data phase's decode.
     - timing of the top's sign-off at both clocks (``noc_top`` and
       ``noc_top_1333``); not yet run on a layout of the RTL with the lock
   * - L4
     - Gating in the address phase let a POLICY write in the data phase right
       after the LOCK write through, and gating at the relays split a POLICY_ALL
       write between the rows.
     - medium
     - The lock is judged in a write's data phase. A write in an earlier data
       phase, already in the stage register or the relays, lands in every tile
       that it addresses. The interface states both cases.
     - lock bench ``+test=policy_lock`` (a POLICY_ALL commit in the relays when
       LOCK rises, and an EPOCH_PERIOD write in the next data phase) and
       ``+test=lock_reset`` (POLICY and POLICY_ALL writes in the next data
       phase)
   * - L5
     - A one-cycle ``scan_en`` pulse with ``test_mode`` low shifts every chain
       once at the fabric clock and rewrites LOCK and the range tables.
     - medium
     - None in the design: the lock guards against software on the AHB-Lite
       port. The specification says that the policy holds only after a fabric
       reset that follows the last scan operation, and that the package must
       hold ``scan_en`` and ``test_mode`` low.
     - not tested: the benches hold ``test_mode`` low
   * - L6
     - Software that writes all ones to CTRL, as the reference model's own unit
       test does, would lock the policy, and a byte store to CTRL sets LOCK
       whenever bit 1 of its lane is high.
     - medium
     - CTRL[1] is set only on purpose: the specification tells firmware to lock
       with 0x3. The reference model has the lock, and its unit test of a CTRL
       write of all ones now expects both bits.
     - ``make model-unit`` (``test_lock.py``), shown failing on a model whose
       lock guards nothing by ``make model-unit-bad``
   * - L7
     - The locked benches never set CTRL[1], so no run showed the change and its
       mutants would survive.
     - medium
     - The lock's tests stand in a bench of their own beside the locked
       benches (``noc_top_lock_tb``), written from the specification by
       someone other than the author of the lock's RTL.
     - the lock bench as an extra bench of the top's sign-off (bench, coverage
       and mutants) with ``+test=policy_gate_lock`` (LOCK ahead of a rewrite
       that would let the denied read through), ``make bench-lock``,
       ``make bench-lock-bad`` (every test fails with the guard removed) and
       ``make lock-mutants``
   * - L8
     - Every CTRL write loads the interrupt enable, so firmware that locks with
       0x2 turns the interrupt off.
     - minor
     - The specification tells firmware to lock with 0x3.
     - lock bench ``+test=policy_lock`` (CTRL[0] both ways while locked)
   * - L9
     - If only the strobe were gated, a locked write would still load the stage
       register's word onto the north row's ``cfg_wr_addr`` and ``cfg_wr_data``.
     - minor
     - The stage register's clock enable takes the same gated write, so no
       strobe or word reaches a tile.
     - equivalence of the top's netlist with the RTL (``make equiv-top``); no
       bench sees the tiles' ports from outside the top
   * - L10
     - A spare flop on a log entry's gated clock, or in another group's chain,
       would cross groups in shift and skew the fabric clock.
     - minor
     - The ECO took spare flops of group 0 on an ungated branch, already in a
       group 0 chain, so the chains and the tree stayed as in the base. In the
       RTL, LOCK is an ungated flop of the control block that the flow clocks
       and stitches like the others of its group.
     - ``make scan-sim-top``
   * - L11
     - A reset cut into a LOCK write must leave LOCK clear, and a LOCK write in
       the first two transfers after a reset is ignored without an error.
     - minor
     - Reset wins in LOCK's next state. Firmware confirms the lock by reading
       CTRL.
     - lock bench ``+test=lock_reset`` and ``+test=policy_lock_reset`` (writes
       at the first and second edge after release, reset alone and in
       mid-traffic)
   * - L12
     - The spare flops keep their names, which the RTL's ``lock`` does not have.
     - minor
     - Sign-off's equivalence matches registers by function as well as by name.
       In the RTL the register is named ``lock``.
     - the top sign-off's equivalence and RTL checks, and
       ``make equiv-top``

The physical covers (DR-2, DR-9, DR-10, M-5, F5) are judged by sign-off and the
project's own scripts on each rebuild. Their current figures and open misses
are kept with the run records and the sign-off list of pending items, not here.

Roll-in and derivative review
=============================

The plan to roll the policy lock into the RTL, lay out the full-size top anew
from it, and add a derivative whose mesh VC buffers hold 6 entries was reviewed
by working cases through it before the work began. Each row gives the check or
run that covers it. Their figures are kept with the run records and the
sign-off list of pending items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The tile testbench fixed its own VC_DEPTH at 8, so at depth 6 the
       held-neighbour case would expect 8 flits, the workload's upstream model
       would start with 8 credits and overfill a 6-entry buffer, and the
       workload dump that the tile's placement reads could not be made.
     - serious
     - The testbench takes VC_DEPTH from the same define as the RTL, with the
       default 8, which the design description of each product sets.
     - the derivative's bench, netlist-simulation and mutant runs in sign-off
       (``noc_tile_d6``), and its workload dump in the flow
   * - D2
     - The release bars turn each top's open macros row into a failure, so
       release runs inside ``make signoff`` would fail every clean run.
     - serious
     - ``make release-runs`` runs them apart, on the clean run's build, and
       judges each verdict: a tile must pass, a top may fail on macros alone.
     - the release record in the run records
   * - D3
     - The RTL was under the lock check for the ECO release, so the first
       roll-in change would fail the lock check and CI.
     - serious
     - The RTL left the lock before the work began, and the derivative's limits
       joined it.
     - ``signoff lock`` on every commit, in CI's first step
   * - D4
     - Giving a spare flop to the group with the fewest flops puts the control
       region's flops on gated group 1 and 2 branches, which adds two tree taps
       and leaves no group 0 flop for a fix at the AHB-Lite decode. With the
       lock in the RTL the groups would be 2.34% apart.
     - serious
     - Only groups with ungated registers in a cluster's region take its flop,
       with no new tap, and the channel clusters balance the rest. A miss stays
       on the pending list with its figure.
     - ``make check-floorplan`` on the new top (scan groups)
   * - D5
     - A CI that lays out the derivative only when time allows never takes its
       define through synthesis, layout or equivalence, so a derivative built
       at depth 8 (a 118.80 um box) would pass.
     - serious
     - CI lays out every level of both products through detailed routing, with
       the flow gate, early sign-off and equivalence, and its time alone is
       recorded against its 30-minute aim.
     - CI (``make ci``), and ``make design-defines-bad``

Release 1.6 review
==================

The plan to close the derivative's top, route both tops from a global route
without overflow, trace the top's hand-off view miss and run the lock's bench on
the netlists was reviewed by working cases through it before the work began.
Each row gives the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A tile keeps a loss in its record register's own count until its next
       record is captured, so after the last denial at a tile LOST can lag. A
       test that expects the records logged plus LOST to equal the denials
       would report a fault on a correct design, and the same equality in the
       top bench's lossy log check would fail seeds that pass today.
     - serious
     - The full-log test ends, after a pause, with one flushing denial at each
       tile, and its equality counts them. The lossy log check stays exact
       while the log is not full and bounds LOST when it was full.
     - ``make bench-log`` at depths 6 and 8 over 16 seeds,
       ``make bench-log-netlist`` on both products' final netlists, and
       ``reset_ahb`` over the same seeds (``make bench-top-seeds``)
   * - E2
     - An assertion bound inside the control block could not be built into the
       gate-level runs that sign-off makes from the same bench, and it could
       never fire, since the log's read index is four bits wide over 16 entries.
     - serious
     - The equivalence proofs' record states the width argument with its line
       in the control block. No probe into the design goes into the benches.
     - the record of the roll-in proofs
   * - E3
     - The policy test bench is locked, so adding the lock's case to it would
       fail the lock check.
     - serious
     - The ``policy-gate`` target runs the lock bench's case on the netlists
       beside the locked bench, and its bad run adds a netlist whose lock
       guards no write.
     - ``make policy-gate`` and ``make policy-gate-bad``, both products
   * - E4
     - The chiplet ports stand on M7 tracks clear of the straps, from the same
       strap offset as the grid, so a grid fix that moved the M7 straps would
       move every chiplet pin of both products and the entry wires whose views
       were being traced.
     - serious
     - The grid fix drops vias that lie inside other vias and moves no strap.
       The pins that did move (the product's north edge with its taller strip,
       the derivative's array with its origin) are listed in the integration
       notes, and the views were traced again on the new layouts.
     - the flow gate's router markers and overflow at every level of both
       products, and ``make check-handoff-views`` on both tops
   * - E5
     - With the derivative top's bench passing, its coverage and mutants join
       CI. The product's top step of that kind peaked at 18.3 GB beside two
       layouts on a 47 GB machine, so a second one cannot run beside it, and
       CI's time is unplanned.
     - serious
     - CI runs the derivative's top step after the layouts, beside the light
       checks (under 4 GB), never beside the product's, and its time alone is
       recorded against the 30-minute aim.
     - CI's run record
   * - E6
     - The harness merge was to be checked on the top bench's output alone,
       though the harness differs from it in its watchdog, its lossy log check
       and its port names.
     - minor
     - The lock bench's runs and its mutant score are compared before and
       after the merge too.
     - the bench record's output diffs and ``make lock-mutants``
