Local port and monitor
======================

The local port joins the tile's fabric clock to its chiplet clock. An
asynchronous FIFO of eight flits runs each way, with Gray-coded pointers
crossed by two-flop synchronizers. On the fabric side, the ingress FIFO feeds the
local input register, and the monitor sits between that register and the
router's local input buffers. The router's local output feeds the egress FIFO
through the egress control, which also discards traffic while the link is down.

Every flit in either FIFO already owns a slot beyond it. Ingress slots are
promised per VC from the live occupancy of the local input buffer. Egress
credits to the router need both a chiplet credit for the VC and a free egress
FIFO entry.

Clock groups
------------

The five clock muxes drive the units below. Placement reassigns every flop to a
group by location, so this is only the starting assignment.

=====================  ==================================================  ======
clock                  units                                               flops
=====================  ==================================================  ======
group 0 (``fab_clk``)  router, fabric reset synchronizer                    5,737
group 1 (``fab_clk``)  monitor without its range table                      1,380
group 2 (``fab_clk``)  fabric side of the local port, chiplet reset copy      734
group 3 (``fab_clk``)  range table                                          1,120
chiplet (``cpl_clk``)  chiplet side of the local port, both reset copies      695
=====================  ==================================================  ======

The counts are from a trial synthesis at ``VC_DEPTH`` 6 and ``LOCAL_DEPTH`` 12
(19,716 cells, 9,666 flops). Four of the flops are the non-scan reset
synchronizers.

Monitor pipeline
----------------

A header takes four fabric cycles from the local input register to a mesh output
register without contention. The limit is 7.

=====  ==========================  ==================================================
cycle  register holding the flit   work done in the cycle
=====  ==========================  ==================================================
0      local input register        16-entry parallel compare of the two page
                                   bounds and the rest of each entry, class
                                   (opcode and flit type), source, self,
                                   page-boundary and alignment checks
1      M1 register (three 16-bit   range hit, framing, packet length, reason
       compare vectors)            priority, token bucket, error queue and record
2      M2 register (``lin_*``)     router writes its local VC buffer and routes the head
3      local VC buffer             allocation and crossbar
4      mesh output register
=====  ==========================  ==================================================

M2 ends in a register that drives ``lin_*``, like the link register in front of
a mesh input. This adds one cycle to the three of the plan. The
router's route computation from ``lin_data`` is already among its longest input
paths, so it cannot also take the monitor's decision in the same cycle.

The range compare and the token bucket are written for speed. M1 holds, for
every entry, base <= page, page <= limit and the match of source mask,
destination and access in three separate bits, and M2 joins them into the range
hit. Each page bound is compared in a balanced tree of bit pairs, because
synthesis builds a plain compare as a carry chain. The local input register
keeps four extra copies of the page bits, each of which drives the bounds of four
entries, because a single copy drove some 70 loads. The bucket loads depth - refill,
refill - 1 and a few flags together with its configuration. Its update then
compares the count against a register and adds in prefix trees, and a flag
register tells whether the count is zero, so that the take decision in M2 needs
no zero test of the count. These changes leave the header latency at four cycles.

Configuration writes pass through an input register, because the port's half
cycle is too short for the decode into the staging and bucket registers. A write
seen on ``cfg_*`` in cycle t commits at the end of cycle t+1. A header checked in
M1 during t+1 sees the old entry, and headers from t+2 on see the new one.
``cfg_epoch`` passes through the same register, so writes and epochs keep their
order.

Packet length
-------------

The class check covers the flit type as well as the opcode. READ, WRITE_ACK and
ERROR heads must be HEAD_TAIL, and WRITE and READ_DATA heads must be HEAD, so
every packet that the monitor lets open is a WRITE on VC 0 or a READ_DATA on
VC 1. A mismatch is denied with reason CLASS. The BOUNDARY check also denies a
request whose ``address[2:0]`` is not 0. Both checks are made in cycle 0 beside
the opcode check, and M1 holds their results in the same class and boundary bits.

For an allowed packet the monitor loads the head's length field and counts the
data flits that follow on the same VC. Data flit number length+1 is written into
the local input buffer as a TAIL, whatever type it arrived with. A packet whose
TAIL comes earlier is forwarded as it is. When flit length+1 arrives as a BODY,
the packet stays open on the chiplet stream in drop state, and every further
flit up to and including the chiplet's own TAIL is dropped. The first of them
makes one FRAMING record. Its address, IDs and VC are those of the packet's
head, which the monitor keeps for the open packet of each VC, and its opcode is
WRITE on VC 0 and READ_DATA on VC 1. A head that arrives during the overrun is a
framing fault of its own, as in any open packet, and gets its own record.

Every dropped flit returns its promised slot in the cycle that it is dropped,
like any other dropped flit, so the chiplet gets its slot credit back at once.

Ingress slot credits
--------------------

A slot is promised when the sum of flits in the local input buffer, flits on the
way into it, error-queue entries holding a request slot and promised slots not
yet taken is below ``LOCAL_DEPTH``. The promise is made in the cycle that the
router's ``lin_credit`` pulse arrives. The promise count crosses to the chiplet
clock as a Gray counter, and the chiplet side sends one ``lcl_rx_credit`` pulse
per cycle and VC until it has released every promise. A boundary reset clears
the promises and the flits in the pipeline, but not the buffer count, which only a
fabric reset clears.

The loop of one slot, with the PHY's register stage each way and a chiplet that
sends in the cycle after it sees a credit, is as follows.

================================================  =======  ======
step                                              clock    cycles
================================================  =======  ======
router pops the flit, ``lin_credit`` register     fabric   1
synchronizer into the chiplet clock               chiplet  1 to 2
``lcl_rx_credit`` register                        chiplet  1
PHY register toward the chiplet                   chiplet  1
chiplet output register                           chiplet  1
PHY register toward the tile                      chiplet  1
ingress FIFO write and pointer register           chiplet  1
synchronizer into the fabric clock                fabric   1 to 2
local input register, M1, M2                      fabric   3
local VC buffer write and pop                     fabric   2
================================================  =======  ======

The sum is 7 to 8 fabric cycles and 6 to 7 chiplet cycles, 11.8 to 13.7 ns at
nominal clocks, and one cycle more per synchronizer whose first flop resolves
late. One VC alone fills the port at the chiplet clock only when ``LOCAL_DEPTH``
covers the loop at one flit per nanosecond, so you need ``LOCAL_DEPTH`` 14. The
simulation measured a loop of about 13 ns, that is 92.5% of the chiplet rate at 12 and 100% at 13 and 14, for
either VC alone and at seven phase offsets between the clocks. A chiplet that
takes one more cycle to turn a credit into a flit needs one more slot.

The ingress FIFO has no credit of its own. The fabric side reads it in every
cycle that it holds a flit, and the monitor never stalls, so the FIFO cannot
overflow while ``fab_clk`` is at least as fast as ``cpl_clk``. At 1.2 and 1.0 GHz
the write side sees at most five entries in use. An assertion on the write side
checks that it never sees eight. With ``fab_clk`` slowed to 500 MHz, the
simulation fires it.

Egress credits
--------------

The chiplet's ``lcl_tx_credit`` pulses are counted on the chiplet side while the
link is up and cross to the fabric clock as a Gray counter per VC. The counter is
six bits wide, so the chiplet may hold back at most 32 free slots per VC. While
the link is up the egress control gives the router one ``lout_credit`` pulse per
cycle, alternating between the VCs when both are ready. A pulse needs a chiplet
credit for its VC, a free egress FIFO entry after the credits already given, and
fewer than four credits held by the router for that VC. A flit that the local
output discards while the link is up returns its chiplet credit one cycle later.

The local output discards a response packet whose head carries a generation other
than the current one, and the rest of a packet that a boundary reset cut. The
generation is a four-bit count in the fabric domain. It advances in the first
cycle of every boundary reset of the fabric side and returns to 0 at a fabric
reset. The monitor stamps it into every allowed request head.

Link-up and drain
-----------------

Each side keeps a ready flag, reset by its own boundary reset and crossed to the
other side by a two-flop synchronizer. The sequence after a reset is as follows:

1. Each side leaves its boundary reset and closes the packets that the reset cut
   (see `Resets`_).
2. The chiplet side raises its ready flag once its closing tails are sent and it
   has seen the fabric side leave the same reset.
3. The fabric side waits until it has seen the chiplet side's flag low after
   its own reset, then high, until it has seen the chiplet side leave the same
   reset, and until its closing tails are written.
4. The fabric side asserts ``lout_credit_clear`` for two cycles, so that no
   credit given while the link was down survives, and then raises its ready flag.
5. The chiplet side raises ``lcl_link_up`` once it has seen the fabric side's
   flag low after its own reset, then high.

Each side ignores the other's flag until it has seen it low, because the other
side may not yet have taken the same reset. A side learns that the far side has
left the reset from the same synchronized reset states that the pointer hold
uses (see `Pointer hold`_). It must first have seen the far side in reset since
its own reset began, and then out of it. Because no flag rises before the far
side has left its reset, the low of each flag lasts until after the far side is
out of reset and can watch it. Without this rule, a fabric copy of ``cpl_rst_n``
that resolved one cycle late could let the chiplet side's low pass while the
fabric side was still in reset, and the link stayed down until the next reset.
The fabric side reads the ingress FIFO only from step 4 on, and the chiplet side
writes it only while ``lcl_link_up`` is high.

While ``lcl_link_up`` is low, the chiplet must clear its count of slot
credits, send no flit, and return no credit. After ``lcl_link_up`` rises it
announces every free slot of its receive buffer with one ``lcl_tx_credit`` pulse
each. It must take a closing error tail on ``lcl_tx`` while the link is down,
without a credit.

Link-down sink
--------------

While the link is down, including the boundary reset and the clear cycles, the
egress control accepts and discards every flit at the local output. Each request
head that it discards goes to a link-down queue of four entries in the monitor.
The monitor turns it into an ERROR response with length 0, the request's tag,
address and generation, and its source and destination swapped. The monitor
writes the response into local input VC 1 when that VC has a free slot and
nothing else writes the local input in that cycle. Response credits to the
router run up to four. Request credits are given only while the request credits
held by the router plus the queued heads are fewer than two, which leaves room
for the two flits that can arrive after a clear. Slot promises for VC 1 wait
while the queue holds a head.

Requests that had already entered the egress FIFO, or reached the chiplet, when a
boundary reset starts get no response.

Resets
------

Each reset pin is synchronized into its own domain with asynchronous assertion
and synchronous release, and into the other domain by a plain two-flop
synchronizer. The boundary reset of the fabric side is the fabric reset or the
synchronized ``cpl_rst_n``. The boundary reset of the chiplet side is the chiplet
reset or the synchronized ``fab_rst_n``.

================  ============================================  ============================================
reset             fabric side                                   chiplet side
================  ============================================  ============================================
``fab_rst_n``     The whole fabric domain is reset: router,     Boundary reset: pointers, slot releases,
alone             monitor pipeline, range table (all entries    chiplet credit count, ready flag and
                  invalid), bucket (disabled, count 0),         ``lcl_link_up``. The open-packet flags on
                  staging, record, error queues, generation.    ``lcl_tx`` survive, and a packet cut toward
                                                                the chiplet gets a TAIL of all ones.
``cpl_rst_n``     Boundary reset: FIFO pointers, local input    The whole chiplet domain is reset,
alone             register, M1 and M2, the framing state of     including the open-packet flags on
                  the chiplet stream, slot promises, egress     ``lcl_tx``, so no tail is sent to the
                  credits and router credit counters. The       chiplet.
                  generation advances. The router, table,
                  bucket, record, error queues and the count
                  of buffered flits survive. A packet cut in
                  the local input buffer gets a TAIL of all
                  ones when its VC has a free slot, and the
                  rest of a packet cut at the local output is
                  discarded.
both              Both domains reset. No tail is sent either way.
================  ==========================================================================================

Pointer hold
~~~~~~~~~~~~

Every count that crosses the boundary in Gray code is cleared only while both
sides are in reset.

============================  ===========  ==========
count                         counted on   read on
============================  ===========  ==========
ingress write pointer         chiplet      fabric
ingress read pointer          fabric       chiplet
egress write pointer          fabric       chiplet
egress read pointer           chiplet      fabric
slot promises, per VC         fabric       chiplet
chiplet credits, per VC       chiplet      fabric
============================  ===========  ==========

The side that enters its boundary reset first holds its counts at their last
value, so the side that still runs never sees them change by more than one Gray
bit. Each side learns that the far side is in reset from the two resets that make
up the far side's boundary reset, each brought across by a two-flop synchronizer
of its own. For the fabric side these are the chiplet reset and the chiplet's
copy of ``fab_rst_n``. For the chiplet side they are the fabric reset and the
fabric's copy of ``cpl_rst_n``. A side clears its counts on the first edge at
which it is in reset and sees the far side in reset. The hold is kept in a flag,
so that it lasts past the side's own reset if the far side is seen late. Nothing
counts in that time, because the link is still down. A second flag keeps a side
that has already cleared from holding again when the far side leaves reset first.

The side that still runs keeps working on the held pointers until its own
boundary reset begins. After ``fab_rst_n`` falls, the chiplet side goes on
sending the flits already in the egress FIFO, and it goes on writing the ingress
FIFO for the few cycles that ``lcl_link_up`` stays high. The fabric side never
reads the flits written in those cycles, and they are discarded when the
pointers clear. The slot credits that they used are cleared with every other
promise. After ``cpl_rst_n`` falls, the fabric side likewise goes on reading the
flits already in the ingress FIFO into the monitor, and goes on writing the egress
FIFO until its own boundary reset. Because no pointer moves under a running
reader, neither side reads an entry that was not written since its last reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both clocks must run during every reset. The bound is set by the pointer clear,
which the ready flags also wait for. The far side enters reset at most three of
its cycles after the pin falls, the near side's synchronizer shows this at most
three of its own cycles later, and the near side clears on its next edge. The far
side's synchronizers must still be in reset then, and they sample again no
earlier than two far cycles after the pin rises. The pin must therefore stay low
for four cycles of the near clock plus one of the far clock.

The ready flags need no bound of their own. A side's flag stays low until that
side has seen the far side in reset and out again, so the far side always finds
it low after its own release whenever the pointer clear bound is met.

===============  ===========================================  ==========================
reset            minimum low time                             at 1.2 and 1.0 GHz
===============  ===========================================  ==========================
``fab_rst_n``    4 ``fab_clk`` + 1 ``cpl_clk`` cycles          4.33 ns
``cpl_rst_n``    4 ``cpl_clk`` + 1 ``fab_clk`` cycles          4.83 ns
===============  ===========================================  ==========================

Hold each pin low for at least 6 fabric cycles and 5 chiplet cycles, which covers
both.

Without contention ``lcl_link_up`` rises at most 8 chiplet cycles and 9 fabric
cycles after the pin rises (15.5 ns). The longest case is a chiplet reset: the
fabric copy of the pin, the chiplet side's view of the fabric side's release and
the two ready-flag crossings take at most 3 cycles each, and the chiplet ready
flag, the wait-to-clear step, the two clear cycles and the ``lcl_link_up``
register take the rest. A closing tail into the local input needs a free slot in
its VC, so under mesh contention the fabric side can wait longer. The simulation
measured at most 11.3 ns from the last pin release to ``lcl_link_up``, and 13.0 ns
with both far reset copies resolving one cycle late, over fabric, chiplet and
joint resets of 4.85 and 5 ns at four phase offsets between the clocks.

Clock ratio
-----------

``fab_clk`` must be at least as fast as ``cpl_clk``, as the ingress FIFO has no
credit of its own.

Further rules
-------------

These choices complete the monitor and port rules where the interface
description leaves them open.

- A request head denied for framing gets an ERROR response, like every denied
  request head. A stray body or tail flit gets a record whose fields are read
  from its data as if it were a head, and no response.
- A flit that arrives with no promised slot on its VC, which only a chiplet that
  ignores its credits can send, is dropped without a record.
- ERROR responses from the error queue carry the current generation. Link-down
  ERROR responses carry the request's own generation, as any responder does.
- Range-table staging has separate base and limit registers, and the bucket
  has its own staging register, so a bucket write never disturbs a half-staged
  entry. Bucket writes decode only ``cfg_wr_addr[6]`` and ``cfg_wr_addr[0]``.
- The bucket refills on ``cfg_epoch`` while disabled. A bucket commit discards
  the take and refill of its own cycle. A committed count above the depth holds
  for one cycle and is then clamped to the depth.
- A record that arrives in the cycle that ``cfg_rec_ack`` empties the record
  register takes the register and is not counted as lost.
