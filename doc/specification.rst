===========================
Porthcawl-NOC specification
===========================

Porthcawl-NOC is the packet fabric of an active interposer that carries eight
chiplets on a 2 x 4 mesh. Six chiplets are compute dies and two hold DRAM
controllers. Each chiplet reaches the fabric through a die-to-die PHY and one
router tile. The fabric runs on one 1.2 GHz fabric clock (``fab_clk``), and each
chiplet port runs on its own 1.0 GHz chiplet clock, asynchronous to it. The same
layouts also serve a 1,333 MHz speed grade, with ``fab_clk`` at 0.750 ns and the
chiplet clocks unchanged. The
design is built in ASAP7 at two levels. The tile is hardened once and placed
eight times, and the top holds the tiles, the PHYs, the link registers between
tiles, the control block and the test controller.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 22 26

   * - Level
     - Module
     - Instances
     - Cells
     - Signal layers
   * - tile
     - ``noc_tile``
     - 8, ``u_tile_x{X}_y{Y}``
     - about 31,900 placed, at VC_DEPTH 8
     - M1 to M6
   * - top
     - ``noc_top``
     - 1
     - about 6,500 of its own at synthesis, 14,400 placed
     - M1 to M7 (M8 and M9 carry power)
   * - PHY
     - ``d2d_phy``
     - 8, ``u_phy_x{X}_y{Y}``
     - black box (LEF, Liberty, model)
     - pins on M4 to M6

Mesh coordinates run from x = 0 to 3 (west to east) and y = 0 to 1 (south to
north). The tile number is N = 4y + x, and the tile ID on the wire is {y, x}.
The DRAM chiplets attach to tiles (1,0) and (2,1). The fabric treats every tile
alike, and this placement only shapes the testbench traffic.

Every port, field and register named here is given bit by bit in
*Porthcawl-NOC interface*.

Packets and flits
=================

Every link, mesh or local, moves at most one flit per cycle. A flit has a valid
bit, a VC bit (0 request, 1 response), a two-bit type (body, head, tail,
head-and-tail) and 64 data bits. A head flit carries the destination and source
IDs, an opcode, a length, a tag, a 40-bit byte address and a 4-bit generation.
Requests (READ, WRITE) travel on VC 0 and responses (READ_DATA, WRITE_ACK,
ERROR) on VC 1, end to end, so a response never waits behind a request.

A READ, WRITE_ACK or ERROR is one head-and-tail flit. A WRITE or READ_DATA is a
head followed by 1 to 8 data flits, the last marked as a tail. The longest
packet is therefore 9 flits. A packet occupies one VC of each link from head to tail, but
the two VCs of a link may interleave flit by flit.

A packet that a reset cut is closed with an error tail, a tail whose data bits
are all ones, and its receiver discards it. The receiver tells a cut packet by
where its tail comes, never by its data. A packet is cut when its tail arrives
while the receiver's link is down, or when the tail comes before the length + 1
data flits that the head announces. Every other packet is whole, whatever its
data, so a WRITE or READ_DATA may end in a word of all ones. The fabric keeps
both marks. Toward a chiplet it closes a cut packet only while that chiplet's
link is down, and at the local input the monitor holds back the data flit before
a packet's last, so that a packet that a chiplet reset cuts there always ends
short (see Local input stage).

Links and credits
=================

A sender keeps one credit counter per VC of its receiver and sends a flit only
while that counter is above zero. The receiver returns one credit pulse per
freed buffer slot on the credit wire of that VC. Credit outputs are driven from
registers, and every credit input is registered beside its pin (the credit
input register). The allocator therefore starts from registers only. A mesh output's
counters start at VC_DEPTH after reset.

Mesh credit loop and VC_DEPTH
-----------------------------

A mesh input writes arriving flits straight into its VC buffer, because the
top's link register has already retimed them. Credits cross the 10 um channel
between tiles with no register at the top. One credit then makes this loop:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Mesh credit loop, one VC, no contention
   * - c
     - Upstream allocation and crossbar traversal. The credit is taken.
   * - c+1
     - The upstream output register drives the port.
   * - c+2
     - The top's link register holds the flit.
   * - c+3
     - The downstream VC buffer holds the flit, and downstream allocation reads it.
   * - c+4
     - The downstream credit output register drives the credit pin.
   * - c+5
     - The upstream credit input register holds the credit, and the upstream
       allocator uses it in this cycle.

A slot is reused every 5 cycles, so one VC with D entries moves min(1, D/5)
flits per cycle. The accepted range of VC_DEPTH is 2 to 8, and at 2 a VC runs at
2/5 of the port rate. VC_DEPTH is 8 (see Size), which covers the loop with three
entries to spare. Under contention the spare entries absorb up to three cycles of
allocation delay without a gap in the stream.

Size
----

VC_DEPTH is the sizing parameter. It is set within 2 to 8 to bring the placed
tile nearest the planned 38,000 cells. The tile's placement gave 21,460 cells
at VC_DEPTH 6 and 25,329 at VC_DEPTH 8, so VC_DEPTH is 8. Even at 8 the tile is
a third below the estimate, so the planned tile size is corrected and is not
padded. The retimed monitor, the local input stage, scan, the clock tree and
repair have since brought the finished tile to 31,878 cells (layout run
tile_26), so the planned size is about 31,900 placed cells. The floorplan, the power figures and the scan chains
are derived from the netlist at VC_DEPTH 8.

The top's own logic (link registers, control block, relay registers and test
controller) came to 5,898 cells in the top's synthesis and 11,954 in its
placement, where tap cells, end caps, tie buffers and repair are added. With
the clock taps, the hold repair and the relays the finished top has 14,397
cells of its own (layout run top_47), so the planned size is about 14,400
placed cells.

Router
======

Each tile has five ports (N, E, S, W and local, indexed 0 to 4 in that order)
with two VCs each. Every input VC buffer holds its entries in flip-flops behind
one clock gate per entry. The mesh inputs hold VC_DEPTH entries per VC and the
local input LOCAL_DEPTH.

Routing is XY. The output port is computed from the destination ID when a head
is written into a buffer and is stored beside it. A head goes east while the
destination x is greater than the tile's x, west while it is smaller, then north
or south while y differs, and to the local output when both match. An output VC
is held by one input VC from head to tail.

Allocation and crossbar
-----------------------

VC allocation, switch allocation, the credit update and the crossbar traversal
happen in one cycle, from registered inputs only (the buffer heads, the credit
counters and the credit input registers). Both allocators are separable and
round-robin. At the end of that cycle the grants load the output registers, the
buffer read pointers and the credit output registers together. The output
register drives the port.

Under XY routing the crossbar holds only the legal pairs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Inputs
   * - E, W
     - the opposite port and local
   * - N, S
     - the opposite port, E, W and local
   * - local
     - N, E, S, W and the monitor's error queue (on VC 1 only)

There is no local-to-local pair. A request whose destination is its own tile is
denied by the monitor.

Allocation loop budget
----------------------

The allocation cycle is the tile's critical loop. It has the period less the
register overheads, derate and uncertainty at SS (0.63 V, 100 C). The flop
figures are read from the kit's Liberty for an LVT scan flop at 40 ps clock
slew and about 3 fF load.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 1.2 GHz (ps)
     - 1,333 MHz (ps)
   * - Period
     - 833
     - 750
   * - Clock to output
     - -77
     - -77
   * - Setup
     - -30
     - -30
   * - Setup uncertainty
     - -25
     - -25
   * - Derate, 5% of the period
     - -42
     - -38
   * - Left for arbitration, crossbar and wire
     - 659
     - 580

About 13 gate levels of arbitration take 350 to 420 ps, which leaves 240 to
310 ps for the 64-bit crossbar and its wire from the allocator to the farthest
output register. With RVT flops (105 ps and 37 ps) the remainder falls to
624 ps. The port, buffer-head and output registers on this loop should
therefore be LVT. The placed worst path of this loop is recorded with each run at SS,
between the router's registers with ideal clocks, before the tree and any repair. At
0.750 ns it is -49.3 ps on the layout of the release (run tile_21), from a buffer's read
pointer through allocation and the crossbar to the south output register, and the
tree stage's repair closes it.

Local port and boundary FIFOs
=============================

The local port speaks the link protocol of the mesh on the chiplet clock. One
asynchronous FIFO of eight flits runs each way, with Gray-coded pointers and
two-flop synchronizers behind the synchronizer wrapper (``noc_sync``). Both FIFOs
are shared by the two VCs, and every flit in either FIFO already owns a slot
beyond it. On the fabric side the ingress FIFO feeds the local input register,
and the router's local output feeds the egress FIFO through the egress control.

Ingress credits
---------------

The chiplet sends a flit only while it holds a slot credit for that VC
(``lcl_rx_credit[1:0]``). Each credit stands for one slot of the tile's local
input VC buffer beyond the FIFO, and a blocked request never stops a response
behind it. The fabric side promises a slot when the flits in the local input
buffer, the flits on their way into it, the error-queue entries holding a
request slot and the promises not yet taken add up to less than LOCAL_DEPTH. It
makes the promise in the cycle in which the router's ``lin_credit`` pulse
arrives. The count of promises crosses to the chiplet clock as a Gray counter
per VC, and the chiplet side sends one ``lcl_rx_credit`` pulse per cycle and VC
until it has released every promise. A flit that arrives on a VC with no
promised slot, which only a chiplet that ignores its credits can send, is
dropped without a record.

There is no FIFO-entry credit. The fabric side reads the ingress FIFO in every
cycle in which it holds a flit, and the monitor never stalls. The FIFO therefore
can't fill while ``fab_clk`` runs at least as fast as the chiplet clock, which is
a requirement on the system. At 1.2 GHz against 1.0 GHz a flit is read within
2.5 ns of being written, and a freed entry is seen by the write side within
2 ns, so the write side counts at most 5 of the 8 entries as used. An assertion
on the write side checks that it never sees all 8, and it fires in simulation
when ``fab_clk`` is slowed to 500 MHz.

Ingress slot loop and LOCAL_DEPTH
---------------------------------

The ingress slot loop crosses both clocks and the monitor. It runs from the
cycle in which the chiplet spends a slot credit to the cycle in which it can
spend the same credit again. At each crossing the last register of the sending
clock is seen by the first synchronizer stage after 0 to 1 period of the
receiving clock, and the two synchronizer stages then take one period each. The
chiplet is taken to send in the cycle in which it sees a credit, as the tile's
allocator does with its credit input register.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Stage
     - Clock
     - Time (ns)
   * - chiplet output register drives ``lcl_rx_*``
     - chiplet
     - 1.00
   * - ingress FIFO entry and write pointer, until the next fabric edge
     - phase
     - 0 to 0.83
   * - write-pointer synchronizer, two stages
     - fabric
     - 1.67
   * - local input register, M1 register, M2 register
     - fabric
     - 2.50
   * - local input VC buffer, allocation frees the slot
     - fabric
     - 0.83
   * - router local credit register (``lin_credit``)
     - fabric
     - 0.83
   * - promise Gray counter, until the next chiplet edge
     - phase
     - 0 to 1.00
   * - count synchronizer, two stages
     - chiplet
     - 2.00
   * - ``lcl_rx_credit`` register
     - chiplet
     - 1.00
   * - Loop at the tile's pins, mean (at most)
     -
     - 10.75 (11.67)
   * - PHY register each way
     - chiplet
     - 2.00
   * - Loop seen by a chiplet behind its PHY, mean (at most)
     -
     - 12.75 (13.67)

The chiplet sends at most one flit per nanosecond, so one VC fills the port when
its depth covers the loop in nanoseconds. A chiplet reaches the tile through its
PHY, so the loop that counts is the longer one. The clocks slip past each other
every 5 ns, and a stream meets every phase. LOCAL_DEPTH is 14, which covers the
longest loop (13.67 ns) with a third of a slot to spare and the mean loop with
1.25 slots. At 12 the loop at the tile's pins would be covered, but a chiplet
behind its PHY was measured in simulation at a loop of about 13 ns and ran at
92.5% of the chiplet rate. At 13 and 14 it ran at 100%, for either VC alone and
at seven phase offsets between the clocks. A chiplet that takes one more cycle to
turn a credit into a flit needs one more slot.

Egress
------

The router's local output sends a flit only with a credit from the egress
control, and its local-output counters start at 0. The chiplet's
``lcl_tx_credit`` pulses are counted on the chiplet side while the link is up and
cross to the fabric clock as a six-bit Gray counter per VC, so the chiplet may
hold back at most 32 free slots per VC. While the link is up the egress control
gives the router at most one ``lout_credit`` pulse per cycle, alternating between
the VCs when both are ready. A pulse needs a chiplet credit for its VC and a
free egress FIFO entry after the credits already given. A credit that an idle VC
holds keeps its FIFO entry from the other VC, so a VC also holds no more credits
than the flits known to be coming, which are the rest of its open packet and one
next head. The egress control follows each open packet's length for this. A
flit that the local output discards while the link is up returns its chiplet
credit one cycle later.

Eight entries carry one flit per chiplet cycle only while an entry is freed
within 8 ns of the router taking its credit, through the output register, the
FIFO write, two chiplet synchronizer stages, the ``lcl_tx`` register and two
fabric synchronizer stages, at every phase. The credit pulses therefore leave
the egress control without a register, because a register stage made the loop
longer than eight entries cover. The top bench's ``stream`` run measured 100%
of the chiplet rate for requests and 100% for responses.

Response filter
---------------

The fabric side keeps a 4-bit generation count. It returns to 0 at a fabric
reset, and it advances in the first cycle of a boundary reset of the fabric side
that follows at least one cycle out of reset. The monitor stamps the current
generation into every allowed request head, and every responder echoes it. The local output discards a response packet (a VC 1 head
and the rest of its packet) whose generation is not the current one, and the
rest of a packet that a boundary reset cut. ERROR responses from the error queue
carry the generation that was current when they were queued. An ERROR response
that is still in the error queue when its chiplet resets stays there, and its
denied head keeps its slot until it leaves. It then carries an old generation,
so the local output discards it. Link-down ERROR responses echo the generation
of the request they answer, as any responder does.

The filter has two limits. A 4-bit count wraps, so it only covers a response
that stays outstanding over fewer than 16 chiplet resets of its tile. A fabric
reset returns the count to 0, so a response from before a fabric reset can carry
the current generation again. The chiplet rules (see Chiplet rules) close the
second case. A fabric reset takes every link down, a chiplet whose link falls
drops the requests that it holds as a responder, and the fabric reset empties
every buffer in between, so no response to a request from before the reset is
left to arrive.

Security monitor
================

The monitor sits on the local input between the local input register (the
fabric-side output register of the ingress FIFO) and the router's local input
VC buffers. It checks every head on both VCs and never stalls. A head takes
4 fabric cycles from the local input register to a mesh output register without
contention. A head that waits in the local input stage takes as many more cycles
as it waits there (the head of a packet of one data flit waits for its tail).
The cycles of a head that does not wait:

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Cycle
     - Register holding the flit
     - Work done in the cycle
   * - 0
     - local input register
     - The page is compared with both bounds of the 16 range-table entries in
       parallel, and the rest of each entry is matched. The CLASS (opcode and
       flit type), SOURCE, SELF and BOUNDARY (page and alignment) checks are
       made.
   * - 1
     - M1 register (three 16-bit compare vectors)
     - The range hit, FRAMING, packet length, the order of the reasons, the
       token bucket, the error queue and the record.
   * - 2
     - M2 register (``lin_*``)
     - The router writes its local VC buffer and computes the route of a head.
   * - 3
     - local VC buffer
     - Allocation and crossbar traversal.
   * - 4
     - mesh output register
     -

The limit is 7 cycles, so 3 cycles remain for stages that timing may need. M2
ends in a register that drives ``lin_*``, like the link register in front of a mesh input, because the route
computation from ``lin_data`` is among the router's longest input paths and can't
also take the monitor's decision in the same cycle. Each further hop adds
3 cycles (link register, VC buffer, output register).

M1 holds three bits per entry (base at most page, page at most limit, and the
match of source mask, destination and access), and these are joined into the
range hit in the next cycle. Each page bound is compared in a balanced tree of bit pairs, because
synthesis builds a plain compare as a carry chain, and the local input register
keeps four extra copies of the page bits, each driving the bounds of four
entries. The token bucket loads depth - refill, refill - 1 and a few flags with
its configuration, and keeps a flag that tells whether the count is zero, so
that the take decision in M2 needs no compare of the count.

An entry hits when it is valid, its base page is at most the address page and
the address page is at most its limit page, the source mask bit of the source ID
is set, its destination ID equals the head's, and it has read enable for a READ
or write enable for a WRITE.

Checks and reason codes
-----------------------

The first check that fails gives the reason code. The codes are listed in the
order in which they are applied.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Denied when
   * - 1
     - FRAMING
     - a body or tail arrives with no open packet on its VC, or a head arrives
       while a packet is open on its VC (the head is dropped and the open packet
       continues)
   * - 2
     - CLASS
     - the opcode is reserved, belongs to the other VC (a request on VC 1 or a
       response on VC 0), or does not match the flit type (READ, WRITE_ACK and
       ERROR heads must be head-and-tail, WRITE and READ_DATA heads must be head)
   * - 3
     - SOURCE
     - the source ID is not the tile ID
   * - 4
     - SELF
     - the destination ID is the tile ID
   * - 5
     - BOUNDARY
     - a request's address[2:0] is not 0, or its words cross a 4 KB page, that is
       address[11:3] + length > 511
   * - 6
     - NO_ENTRY
     - a request hits no range-table entry
   * - 7
     - RATE
     - a request finds the token bucket enabled and empty

VC 1 heads are checked for FRAMING, CLASS, SOURCE and SELF only. An allowed
request takes one token and gets its
generation field overwritten with the current generation. A denied head and the
rest of its packet are dropped and logged. A head denied for a reason other than
FRAMING that is not a tail opens its packet in drop state, and every later body or
tail flit up to and including the chiplet's tail is dropped with no further record,
whatever the packet's length. A head on that VC meanwhile is a FRAMING fault. A denied request head, FRAMING
included, is answered with an ERROR response. A stray body or tail flit is
logged with the fields of its data read as if it were a head, and gets no
response.

Packet length
-------------

Because of the CLASS check, every packet of more than one flit that the monitor
forwards is a WRITE on VC 0 or a READ_DATA on VC 1. For such a packet the monitor loads the head's
length and counts the data flits that follow on the same VC. Data flit number
length + 1 is written into the local input buffer as a tail, whatever type it
arrived with, and a packet whose tail comes earlier is forwarded as it is. When
flit length + 1 arrives as a body flit, the packet stays open on the chiplet
stream in drop state, and every further flit up to and including the chiplet's
own tail is dropped. The first dropped body or tail flit makes one FRAMING
record with the address, IDs and VC of the packet's head and the opcode WRITE
(VC 0) or READ_DATA (VC 1). A head never makes that record. A head that arrives
during the overrun is a framing fault of its own. It gets its own FRAMING
record with its own fields and, on VC 0, an ERROR response, and the overrun is
then recorded by the next body or tail flit. Every dropped flit frees its
promised slot in the cycle in which it is dropped, so the chiplet gets its slot
credit back at once.

Local input stage
-----------------

The monitor writes the local input buffer through a stage of one flit for each
VC. An allowed flit goes straight to the buffer while its VC's stage is empty,
except the flit before a packet's last data flit (data flit number length, or
the head of a packet of one data flit). That flit waits in the stage until the
last data flit arrives. A flit that arrives while its VC's stage holds one writes
the staged flit into the buffer and takes its place, so the buffer still takes
at most one flit a cycle. A staged flit that does not wait is written in the
next cycle without an arrival, ahead of closing tails and link-down ERROR
responses. A staged flit keeps its slot, and the slot ledger counts it with the
buffered flits.

A boundary reset keeps a staged tail, which ends a whole packet, and drops a
staged flit that waits. In the reset's first cycle the stage still writes one
staged flit that does not wait, VC 0's first, and drops the other VC's unless it
is a tail. A packet that a chiplet reset cuts therefore reaches the
buffer at least two data flits short, or not at all, and its error tail leaves
it at most length data flits long. A packet of one data flit never reaches it,
because its head waits in the stage.

Configuration writes
--------------------

Configuration writes and ``cfg_epoch`` pass through an input register in the
tile, because the port's half period is too short for the decode into the
staging and bucket registers. A write seen on ``cfg_*`` in cycle t commits at the
end of cycle t + 1. A head compared in cycle t + 1 sees the old entry, and heads
from t + 2 on see the new one. Writes and epochs keep their order.

Range table
-----------

Each of the 16 entries holds a base page and a limit page (28 bits each, 4 KB
pages), an 8-bit source mask, a destination ID, a read enable, a write enable and
a valid bit. An entry with base above limit matches nothing. The table stays in
flops, because every head is compared against all entries at once.

An entry changes atomically. Its base and limit words are written into staging
registers that all entries share, and the whole entry commits in one cycle when
the word holding the mask, destination, enables and valid bit is written. The
fabric reset clears every valid bit and the staging registers, and the table
then denies every request until software writes it. A clock-gated register that
must reset has the reset in its gate's enable.

Token bucket
------------

The bucket holds a count, a refill amount and a depth (16 bits each) and an
enable. The refill and depth are staged in a register of their own, and one
write commits them with the count and the enable. Every cycle the count becomes
min(count - take + (``cfg_epoch`` ? refill : 0), depth), where take is 1 for an
allowed request while the bucket is enabled. The RATE check reads the count as
it stands at the start of the cycle. A disabled bucket passes every request and
takes no token, but still refills. A commit discards the take and refill of its
own cycle, and a committed count above the depth holds for one cycle and is then
cut to the depth. The fabric reset disables the bucket and clears the count.

Error responses and records
---------------------------

A denied request (VC 0) is answered with a single ERROR flit on VC 1, addressed
to the request's source, from the request's destination, with the same tag and
address, length 0 and the current generation. The response enters an error queue
of LOCAL_DEPTH entries, which asks for the local output like a sixth input. The
denied head keeps its VC 0 slot until its response leaves the queue, so the
queue can't overflow, and the slot is promised again only then. A denied VC 1
head gets no response, and its slot is freed at once.

Every denial makes a 64-bit violation record. It goes to a one-entry record
register (``cfg_rec_valid``, ``cfg_rec_data``) that the top empties. A denial that
finds the register full is counted at the tile, saturating at 255. While the
register is empty its record's lost field shows that count, and the top's control
takes it with an acknowledge of the empty register, adds it to LOST and clears it.
A count that a new record finds still uncollected travels in that record. A record
that arrives in the cycle in which ``cfg_rec_ack`` empties the register takes it
and is not counted as lost. At most one head reaches M1 per cycle, and a tile makes at most one
record per cycle.

Link-down sink
--------------

While the link is down, including the boundary reset and the credit-clear cycles,
the egress control accepts every flit at the local output and discards it, so
that traffic for other chiplets never waits for a chiplet in reset. Each request
head that it discards goes to a link-down queue of four entries in the monitor.
The monitor turns it into an ERROR response with length 0, the request's tag,
address and generation, and its source and destination swapped. It writes the
response into local input VC 1 when that VC has a free slot and nothing else
writes the local input in that cycle. A packet that the chiplet reset cut in
local input VC 1 gets its closing tail before any link-down ERROR response is
written into that VC, because an ERROR head inside the open packet would break
its framing. While the link is down the egress control gives the router up to
four response credits, and request credits only while the
request credits held by the router and the queued heads number fewer than two.
Slot promises for VC 1 wait while the queue holds a head.

The queue drains only into a free slot of local input VC 1, so its heads can
outlast the link-down period when the requesters' response buffers are full. While
the link is up and the queue holds a head, request credits keep the same budget as
while the link is down. With the queue empty, credits given while up follow the
egress rules alone. The queue therefore never overflows, however the chiplet resets
are spaced:

- The router's credits are cleared in the boundary reset's first cycle, so the
  only heads that arrive after the link falls on a credit given while up are those
  granted in that cycle and the one before, at most two.
- When the link falls with heads in the queue, the queued heads and the request
  credits number at most two, so the queue holds at most two once those heads
  arrive. With the queue empty, at most the two granted heads arrive.
- While the link is down, request credits are given only while queued heads and
  held credits number fewer than two, and the up to two heads still in flight are
  not in that count, so the queue holds at most four.

A packet whose head reached the local output while the link was down is
discarded to its tail, even when the link comes up before the tail arrives.

A request that had already entered the egress FIFO or reached the chiplet when a
boundary reset starts gets no response. Its requester must recover it by its own
means.

Resets and the boundary
=======================

Each tile has a fabric reset (``fab_rst_n``) and a chiplet reset (``cpl_rst_n``),
both asynchronous and active low. Each pin is synchronized into its own domain
with asynchronous assertion and synchronous release, and into the other domain
with a plain two-flop synchronizer, so that the other domain's logic never
resets in the middle of a cycle. Only the reset synchronizers have asynchronous
resets, because no ASAP7 scan flop has one. Every other flop resets
synchronously. The boundary reset of the fabric side is the fabric reset or the
synchronized chiplet reset, and that of the chiplet side is the chiplet reset or
the synchronized fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Fabric side
     - Chiplet side
   * - ``fab_rst_n`` alone
     - The whole fabric domain is reset: router, monitor pipeline, range table
       (all entries invalid), bucket (disabled, count 0), staging, record
       register, error queues and generation.
     - Boundary reset of the pointers, slot promises, chiplet credit count, ready
       flag and ``lcl_link_up``. The open-packet flags on ``lcl_tx`` survive, and a
       packet cut toward the chiplet is closed with an error tail while
       ``lcl_link_up`` is low.
   * - ``cpl_rst_n`` alone
     - Boundary reset of the FIFO pointers, local input register, M1 and M2, the
       framing state of the chiplet stream, slot promises, egress credits and the
       router's local-output credit counters. The generation advances. The router,
       table, bucket, record register, error queues and the count of buffered
       flits survive. A staged tail is written, a staged flit that waits is
       dropped, and of the other staged flits the first cycle writes one (see
       Local input stage). A packet cut in the local input buffer is closed with an error
       tail when its VC has a free slot, and the rest of a packet cut at the
       local output is discarded.
     - The whole chiplet domain is reset, including the open-packet flags on
       ``lcl_tx``, so no tail is sent to the chiplet.
   * - both
     - Both domains are reset, and no tail is sent either way.
     -

When both pins are asserted and released together, the fabric reset wins and
the generation is 0 after them. When the two resets overlap without being
simultaneous, the generation after them is 0 or 1, because the fabric side may
spend a cycle out of reset between the end of its fabric reset and the start
of the synchronized chiplet reset. A testbench must accept either value and
take it from the next stamped request head.

Minimum reset length
--------------------

Both clocks must run during every reset. The bound is set by the pointer clear
(see Pointer hold), which the ready flags also wait for. The far side enters
reset at most three of its cycles after the pin falls, the near side's
synchronizer shows this at most three of its own cycles later, and the near
side clears on its next edge. The far side's synchronizers must still be in
reset then, and they sample again no earlier than two far cycles after the pin
rises. The pin must therefore stay low for four cycles of the near clock plus
one of the far clock.

The ready flags need no bound of their own. A side's flag stays low until that
side has seen the far side in reset and out again, so the far side always finds
it low after its own release, however short the reset was.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Reset
     - Minimum low time
     - At 1.2 and 1.0 GHz
   * - ``fab_rst_n``
     - 4 fabric cycles and 1 chiplet cycle
     - 4.33 ns
   * - ``cpl_rst_n``
     - 4 chiplet cycles and 1 fabric cycle
     - 4.83 ns

Hold either pin low for at least 6 fabric cycles and 5 chiplet cycles, which
covers both. Both resets may be asserted together, in any order, from any state.

Pointer hold
------------

Every count that crosses the boundary in Gray code is cleared only while both
sides are in reset:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Count
     - Counted on
     - Read on
   * - ingress write pointer
     - chiplet
     - fabric
   * - ingress read pointer
     - fabric
     - chiplet
   * - egress write pointer
     - fabric
     - chiplet
   * - egress read pointer
     - chiplet
     - fabric
   * - slot promises, per VC
     - fabric
     - chiplet
   * - chiplet credits, per VC
     - chiplet
     - fabric

The side that enters its boundary reset first holds its counts at their last value, so the side that still runs
never sees them change by more than one Gray bit. Each side learns that the far
side is in reset from the two resets that make up the far side's boundary
reset, each brought across by a two-flop synchronizer of its own. A side clears
its counts on the first edge at which it is in reset and sees the far side in
reset. A flag keeps the hold past the side's own reset if the far side is seen
late, and a second flag keeps a side that has already cleared from holding again
when the far side leaves reset first. Nothing counts in that time, because the
link is still down.

The side that still runs keeps working on the held pointers until its own
boundary reset begins. After ``fab_rst_n`` falls, the chiplet side goes on
sending the flits already in the egress FIFO, and goes on writing the ingress
FIFO for the few cycles that ``lcl_link_up`` stays high. The fabric side never
reads the flits written in those cycles, and they are discarded when the pointers
clear, with the promises that they used. After ``cpl_rst_n`` falls, the fabric
side likewise goes on reading the flits already in the ingress FIFO into the
monitor, and writing the egress FIFO, until its own boundary reset. Because no
pointer moves under a running reader, neither side reads an entry that was not
written since its last reset.

Drain and link-up
-----------------

Each side keeps a ready flag, reset by its own boundary reset and crossed to the
other side by a two-flop synchronizer. After a reset the link comes up in this
order:

1. Each side leaves its boundary reset and closes the packets that the reset cut.
2. The chiplet side raises its ready flag once its closing tails are sent and it
   has seen the fabric side leave the same reset.
3. The fabric side waits until it has seen the chiplet side's flag low after its
   own reset and then high, until it has seen the chiplet side leave the same
   reset, and until its closing tails are written.
4. The fabric side clears the router's local-output credit counters for two
   cycles, so that no credit given while the link was down survives, and then
   raises its ready flag.
5. The chiplet side raises ``lcl_link_up`` once it has seen the fabric side's flag
   low after its own reset and then high.

Each side ignores the other's flag until it has seen it low, because the other
side may not yet have taken the same reset. A side learns that the far side has
left the reset from the same synchronized reset states that the pointer hold
uses (see Pointer hold). It must first have seen the far side in reset since its
own reset began, and then out of it. No flag rises before the far side has left
its reset, so the far side always finds the flag low after its own release.
Without this rule, a fabric copy of ``cpl_rst_n`` that resolved one cycle late
could let the chiplet side's low flag pass while the fabric side was still in
reset, and the link stayed down until the next reset. The fabric side reads the
ingress FIFO only from step 4 on, and the chiplet side writes it only while
``lcl_link_up`` is high, so a flit presented at ``lcl_rx`` while ``lcl_link_up`` is
low is discarded.

Without contention ``lcl_link_up`` rises at most 8 chiplet cycles and 9 fabric
cycles (15.5 ns) after the pin rises. The longest case is a chiplet reset. The
fabric copy of the pin, the chiplet side's view of the fabric side's release and
the two ready-flag crossings take at most 3 cycles each, and the chiplet ready
flag, the wait, the two clear cycles and the ``lcl_link_up`` register take the
rest. A closing tail into the local input needs a free slot in its VC, so under
mesh contention the fabric side can wait longer, and the chiplet must wait for
``lcl_link_up`` and not for a fixed time. In the local port's simulation
``lcl_link_up`` rose at most 11.3 ns after the last pin release, and 13.0 ns with
both far reset copies resolving one cycle late, over fabric, chiplet and joint
resets of 4.85 and 5 ns at four phase offsets between the clocks.

A mesh port accepts a flit from the first fabric cycle after its synchronized
reset ends, that is a flit sampled at the third ``fab_clk`` rising edge after
``fab_rst_n`` rises (the fourth if the rise falls inside the synchronizer's
setup window).

Chiplet rules
-------------

The tile can only keep the fabric safe if every chiplet follows these rules at
its local port. The testbenches' chiplet models follow them, and a PHY or
chiplet design must be checked against them.

- A chiplet sends a flit on a VC only while it holds a slot credit for that VC,
  and announces each free slot of its receive buffer with one ``lcl_tx_credit``
  pulse. At most 32 free slots per VC may be announced and not yet used.
- Once it has sent a head, it sends the rest of that packet without waiting for
  anything but slot credits, because an open packet holds an output VC on every
  link of its path.
- When ``lcl_link_up`` falls, which every fabric reset causes, the chiplet clears its count of slot credits, drops
  every request that it holds as a responder without answering it, and abandons
  its own outstanding requests. It gets no answer to them.
- While ``lcl_link_up`` is low, it sends no flit and returns no credit, and it
  takes a closing error tail on ``lcl_tx`` without a credit.
- It discards a packet whose tail arrives while ``lcl_link_up`` is low or before
  the length + 1 data flits that the head announces, and keeps every other packet
  whatever its data.
- After ``lcl_link_up`` rises, it announces every free slot of its receive
  buffer again and sends only with the slot credits that it then receives.
- It matches each response to its request on the response's source ID and tag.
  The monitor checks SOURCE on VC 1 heads too, so the source ID of a response
  is true, while its tag is whatever the responder chose.
- Its clock runs no faster than ``fab_clk`` (see Ingress credits).

Top level
=========

The top places the eight tiles and their PHYs and joins them with link
registers. One register stage (``noc_link_reg``) sits on every flit wire of every
mesh link in each direction, in the channel between the two tiles. Credit wires
cross the channel unregistered. At the edges of the mesh the tile inputs are tied
off (``rx_valid``, ``rx_vc``, ``rx_type``, ``rx_data`` and ``tx_credit`` at 0) and
the edge outputs are left open. XY routing never sends a flit off the mesh,
because every destination ID names a tile.

Control block
-------------

The control block runs on ``fab_clk`` with ``fab_rst_n`` synchronized in the top.
It holds a 32-bit AHB-Lite slave that always answers OKAY, and its register map
is in *Porthcawl-NOC interface* with the timing of a transfer. The slave
registers the address phase and serves every transfer in its data phase with no
wait state. It does so because the top's clock tree stage missed setup by 104 ps
on the AHB inputs through the decode, and then by 216 ps on ``ahb_hrdata``. For
the same reason the oldest log record is kept in a register loaded one cycle
ahead, so that a read starts from registers alone.

Policy writes go to one tile or to all eight over the tiles' ``cfg_*`` ports.
The north row (y = 1) is reached through one register, the control block's
stage register, and the south row through two. Each south-row tile has a relay
of its own (``noc_config_relay``) in the middle channel at its configuration
pins, which holds the second register, so that no register drives a tile
further than one channel crossing away. A south-row write lands one cycle
later. The ``cfg_epoch`` pulse takes the same path, so a policy takes effect in
every tile at the same epoch. Each relay takes the fabric reset through a
register of its own beside it and leaves reset one cycle after the control
block. A write that the slave takes in the first cycle out of reset reaches the
relay two cycles later, one cycle after the relay has left reset.

The violation log is a 16-entry FIFO. It takes at most one record a cycle,
round-robin over the eight tiles' record registers, and at most one every
2 cycles from one tile, because ``cfg_rec_ack`` is driven from a register. The
same round robin collects the lost count of every empty register whose count is
not 0, one cycle after it is seen. It writes the tile number
into bits [63:61]. A read of the high word of the oldest record (LOG_HI) pops
it at the end of its data phase.
Software reads STATUS first, and then LOG_LO and LOG_HI only while STATUS is not
0. Without the STATUS read, a LOG_LO read of an empty log followed by an arrival
would pair a low word of 0 with the high word of the new record. A record
that arrives at a full log is dropped and counted, and the log's lost counter
also adds the count that each record or collection carries from its tile. ``irq_violation`` is
driven from a register and is high while the interrupt is enabled and the log
holds a record.

The epoch timer pulses ``cfg_epoch`` to every tile once every PERIOD + 1 cycles,
where PERIOD is its programmed value, and 0 stops it. A write of the period
restarts the count.

Policy lock
~~~~~~~~~~~

The control block holds a policy lock, so that secure-boot firmware can
fix the policy once it has programmed it. LOCK is CTRL[1], reset 0. A CTRL
write with bit 1 set sets it, a write with bit 1 clear leaves it, and only the
fabric reset clears it. While LOCK is 1, a POLICY[T][A], POLICY_ALL[A] or
EPOCH_PERIOD write has no effect. No strobe or word reaches any tile's
``cfg_*`` port, and the epoch timer goes on as if the write had not been made:
its period, its count and its pulses keep their course. The transfer completes
like any other write, with OKAY and no wait state. CTRL[0], LOST and the log
are not locked, and the tiles do not change.

The lock is judged in a write's data phase. A write whose data phase follows the
one that sets LOCK is dropped, and a write in an earlier data phase, already in
the stage register or the relays, lands in every tile that it addresses. A read
of CTRL returns both bits, and the new LOCK in the data phase right after the
write that set it. Every CTRL write loads the interrupt enable from bit 0, so
firmware locks with 0x3 to keep the interrupt enabled, and confirms the lock by
reading CTRL, since a write in the first two transfers after a fabric reset is
ignored.

The slave gates the registered write strobe of the data phase with LOCK before
it meets the decode of the three guarded words. The gated strobe drives the
tiles' write strobes, the stage register's clock enable, the epoch timer's load
and the timer's pulse suppression, so none of them sees a locked write. CTRL and
LOST take the ungated strobe. The guard starts from registers alone (the
strobe, the registered address and LOCK), as the rest of the data phase's
decode does.

Scan shift and capture load LOCK like any other flop, as they load the range
tables. The lock guards against software on the AHB-Lite port, and the policy
holds only after a fabric reset that follows the last scan operation. That
includes a ``scan_en`` pulse with ``test_mode`` low, which shifts every chain
once at the fabric clock. The package or system must hold ``scan_en`` and
``test_mode`` low in the field.

Test controller
---------------

The test controller buffers ``test_mode``, ``scan_en`` and the four shift clocks
to every tile, selects ``fab_clk`` or ``shift_clkG`` for each scan group of the
top's own flops, and connects the scan chains to the top's scan ports.

PHY
---

``d2d_phy`` is a black box in each tile's notch. It holds one register stage on
the chiplet clock each way between its bump-side pins, which are the top's
``cpl{N}_*`` ports, and the tile's ``lcl_*`` pins. Its registers have no reset.
Its Liberty view gives setup, hold and clock-to-output arcs to its clock pin,
and its LEF has signal pins on the two edges that face the tile and supply pins
on M6.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 42

   * - Clock
     - Ports
     - Period
     - Reaches
   * - ``fab_clk``
     - ``fab_clk``
     - 0.833 ns (0.750 ns at the 1,333 MHz grade)
     - router, monitor, fabric side of the FIFOs, top logic
   * - chiplet
     - tile ``cpl_clk``, top ``cpl{N}_clk``
     - 1.000 ns
     - chiplet side of one tile's FIFOs, one PHY
   * - shift phases
     - ``shift_clk0`` to ``shift_clk3``
     - 5.000 ns
     - scan group G in shift mode, rising at 0, 1.25, 2.5 and 3.75 ns

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` 1). The tester drives the four phases, and their
offsets are exact at every corner. Each chiplet clock is unrelated to the fabric
clock, and the four phases are related to each other.

Inside the tile, ``fab_clk`` runs as one trunk of buffers on M5, in a straight
line from its pin on the north edge to the notch corner, where four clock muxes (``noc_clock_mux``) select ``fab_clk`` or ``shift_clkG`` for
scan group G. A fifth mux, at the ``cpl_clk`` pin beside the FIFOs, selects
``cpl_clk`` or ``shift_clk3`` for the chiplet domain. Every clock gate is an ICG
(``noc_clock_gate``) whose test enable is ``scan_en``.

The four group trees and their gated and ungated branches are balanced to one
latency, because every register on a port path must lie within the sign-off
window of the mean arrival of its clock. On ASAP7 that window is 5% of the
period or 30 ps, and the skew script must hold the port registers to 30 ps. Keeping
the chiplet mux at its pin keeps the chiplet insertion delay short, and the top
delays each PHY clock to match it.

Top clock structure
-------------------

``fab_clk`` enters at the middle of the north edge and reaches the eight tiles'
``fab_clk`` pins through a balanced H-tree. Its root stands under the port, one
branch feeds each half of the array and one each column, from the lane above the
north row. Each tile pin has a last buffer of its own, the north row's in the
lane and the south row's in the middle channel, reached on M7 across the north
tile. Delay cells ahead of the north row's last buffers bring its pins level
with the south row's.

The top's own registers are cut into local taps. A tap holds the registers of
one scan group in one fence (a link channel, the relay or the control block), or
the clock gates of one group, and is driven from a buffer at its centre. Each
tap has a repeated trunk of its own from its group mux, along the lane and down
the channels, so that no tree spans the die. Every tap is balanced against the
tiles' fabric registers with delay cells on its trunk, because the link and
configuration registers face the tiles' registers. The delay cells stand ahead
of each tap's buffer, beside the registers that they serve, so that they are
spread over the die rather than stacked with the trunks' first repeaters at the
group muxes, where some 160 of them had set the control strip's worst static
drop.

A register's arrival is taken midway between its early and late arrival, at SS
and at FF. The tiles' registers arrive at each tile pin's arrival plus the
middle of the tile view's clock tree paths, read at the pin's slew, which
matches the mean of the tile's registers within a picosecond at both corners. A
tap is trimmed so that the sum of its registers' arrivals at SS and at FF meets
the same sum for the tiles' registers. A delay cell moves the two corners by
different amounts, so a trim that met SS alone would miss FF. The delay cells
are SLVT ``BUFx4`` cells, which are 1.49 times as slow at SS as at FF, so that
the top's own tree scales between the corners as the tiles' trees do. With LVT
``BUFx2`` cells (1.81 times) the top's registers came 7 ps late at SS and 11 ps
early at FF. After detailed routing a balance stage measures each tap again on
the extraction that sign-off runs, adds or removes delay cells, and repeats
once on the rerouted wires. It reports each tap and each PHY clock before and
after.

Each ``cpl{N}_clk`` reaches tile N's ``cpl_clk`` pin directly and PHY N's clock
pin through a delay chain of LVT ``BUFx2`` cells, trimmed at the tree stage in
the same way to the tile's chiplet registers (the ``cpl_clk`` pin's arrival plus
the view's chiplet insertion). These cells scale between the corners as the
tiles' chiplet trees do. The chains are not trimmed again after routing, where
the routed wires bring each PHY's clock some 10 ps ahead of its tile's chiplet
registers. Trimmed again, 126 of the tile-to-PHY data bits took hold buffers.
The PHY-to-tile paths hold at FF without a buffer on every bit.

Flat timing of the routed layouts with the tiles' netlists (``make clock-report``,
layout runs tile_10 and top_22) gives these arrivals, each midway between early
and late:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock pin or register
     - SS (ps)
     - FF (ps)
   * - tile ``fab_clk`` pins
     - 199.0 to 215.6
     - 124.0 to 132.8
   * - tile ``fab_clk`` insertion, pin to registers
     - 327.4 to 327.8
     - 187.9
   * - tiles' port registers, mean
     - 533.8
     - 315.4
   * - top's own registers, mean
     - 535.2
     - 314.9
   * - top's own registers, range
     - 512.6 to 563.2
     - 294.8 to 333.5
   * - whole die, mean
     - 534.0
     - 315.5
   * - tile ``cpl_clk`` pins
     - 14.7 to 18.4
     - 7.6 to 9.6
   * - tile chiplet registers, mean
     - 236.6 to 241.7
     - 133.2 to 135.8
   * - PHY ``clk`` pins
     - 224.6 to 234.7
     - 122.7 to 127.1

The top's own registers meet the die's mean within 1.2 ps at SS and 0.6 ps at
FF. Each PHY takes its clock 5 to 12 ps ahead of its tile's chiplet registers at
SS and 8 to 11 ps at FF, which the tile-to-PHY paths' hold needs. The spread of
the top's registers lies in the control block's gated branches.

Scan
====

Every flop is a scan flop except the four of the reset synchronizers. Each
tile's flops are split into four groups of equal size, interleaved over the
whole L so that the four trees see the same geometry. A chain stays inside its
group, so no lockup latch is needed, and no chain ends on the first stage of a
synchronizer. The chiplet-domain flops form their own chains in group 3, because
their tree starts at the ``cpl_clk`` pin and not at the notch corner. Flops are
swapped and chains stitched by location after the first global placement.

A tile has 24 chains, 6 per group, of at most 600 flops. The count follows from
the flops at VC_DEPTH 8 and LOCAL_DEPTH 14. A trial synthesis at VC_DEPTH 6 and
LOCAL_DEPTH 12 gave 9,666 flops (695 of them in the chiplet domain), and the
larger buffers add to it:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Flops
     - Count
   * - Tile at VC_DEPTH 6 and LOCAL_DEPTH 12 (trial synthesis)
     - 9,666
   * - Two more entries in each of the 8 mesh input VCs, about 70 flops each
     - about 1,120
   * - Two more entries in each local input VC and in the error queue
     - about 390
   * - Tile at VC_DEPTH 8 and LOCAL_DEPTH 14, estimate
     - about 11,200
   * - Tile's scan stitching at VC_DEPTH 8 and LOCAL_DEPTH 14
     - 11,539, 700 in the chiplet domain

The groups then hold about 2,885 flops each. Groups 0 to 2 need 5 chains each.
Group 3 needs 2 chains for its 700 chiplet-domain flops and 4 for the other
2,184, since 3 chains would have to carry about 730 flops each. Chains are added
in fours to keep the groups alike, so every group has 6. Recompute the count
from the placed scan flops of each group (G) and of the chiplet domain (C) as
max(ceil(G/600), ceil(C/600) + ceil((G - C)/600)) chains per group, with C
counted in group 3 only. The tile's scan stitching gives chains of 481 to 548
flops in the fabric domain and 351 in the chiplet domain, each counting its
output stage (layout run tile_09).

The top's own flops form 8 chains, 2 per group, by the same rules. The RTL gives each of the top's registers its group, and with the spare flops and the policy lock the groups hold 732, 728, 721 and 727 flops (layout run top_47), within 2% of their mean (1.51%). The whole die then shifts 24,180, 24,176, 24,169 and 24,175 flops on phases 0 to 3. Each chain has
its own ``scan_in`` and ``scan_out`` port at the top, 8 x 24 + 8 = 200 in all.

Floorplan
=========

The tile is an L. Its bounding box is square, and its south-west quarter is a
notch for the PHY. The L holds the finished layout's cells at 62% utilization,
since the crossbar is bound by wiring. The tile's floorplan stage sizes the box
from the synthesized netlist in four steps:

1. It sums the cell area, counting each plain flop as the scan flop that
   replaces it. This gives 5,773.0 um2.
2. It grows the sum by 1.11, which is what placement, the clock tree and repair
   added in the last routed run (5,668 um2 of netlist became 6,308 um2 at
   finish).
3. It divides by 0.62, which gives an L of 10,336 um2 on its rows.
4. It finds the smallest side, in steps of 2.16 um, whose rows hold that L
   inside a margin of 0.54 um and outside the notch, and takes the side one
   step smaller instead when that one falls short of the L by a smaller share
   than the larger one exceeds it. The step keeps the placed tiles on the
   sites, rows and M4 and M5 tracks of the top.

The box is therefore 118.80 um square with a notch of 59.40 um, and the L has
10,330 um2 of rows, 0.06% short of the grown area (120.96 um would leave 3.5%
free). The notch has no rows, no tile metal and no LEF
obstruction, so the top can place the PHY and route there.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge of the L
     - Pins
   * - north, east half
     - ``mesh_n_*``, at the same x as ``mesh_s_*``
   * - north, west half
     - ``cfg_*``, ``scan_*``, ``test_mode``, ``fab_rst_n``, ``shift_clk*``, and
       ``fab_clk`` at the middle of the box's width
   * - east, north half
     - ``mesh_e_*``, at the same y as ``mesh_w_*``
   * - south, east half
     - ``mesh_s_*``
   * - west, north half
     - ``mesh_w_*``
   * - notch, inner north edge
     - ``lcl_rx_*`` (flit in, slot credits out), ``cpl_rst_n``
   * - notch, inner east edge
     - ``lcl_tx_*`` (flit out, credits in), ``lcl_link_up``, ``cpl_clk``

A mesh port has 140 pins on a half edge of 59.4 um, which is one pin per
0.42 um, and the north-west half edge carries about 160.

Each input port's VC buffers sit by its pins and each output register by its
own. The allocator and crossbar sit just north-east of the notch corner, where
the four mesh paths and the local path meet. The monitor and range table sit
along the notch's north edge, between the local port and the configuration pins,
and the FIFOs sit at the notch's inner edges. The RTL and the flow keep this
hierarchy so that the regions can be found by query.

The top places the eight tiles unmirrored in a 4 x 2 array with plain channels
of 9.984 um, under the 10 um limit, and keeps about the same width at the die's
south and west edges. The array's origin e is the one nearest to 9.984 um, in
steps of 0.048 um, at which the global router finds a way out for every tile
pin. For a tile side s the die is 4s + 3 x 9.984 um + 2e wide, which is
525.12 um at s = 118.80 um and e = 9.984 um, and the top's floorplan makes it
296.59 um high.
Above the north row a lane of 24.96 um takes the test and configuration
wires of both rows as they turn down into the tiles' north edges, and above it a
control strip holds the control block, the test controller and the AHB, test
and clock ports. The strip is sized for the top's own cells at 55%
utilization. The E and W link registers sit in the vertical channels, the N and
S link registers in the middle horizontal channel, and the south row's relay
registers where the middle channels cross. Wires to the south row cross the
north row on M7.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late fix can be
made in metal and vias alone. A late fix of this design is most likely one of
five kinds, and each needs the cells in brackets:

* a register bit with reset and enable (a scan flop, an AO22 select and an
  AND2 or NOR2 for the reset),
* a select between two values (an AO22 with an inverter),
* a gated strobe (an AND2, NOR2 or NAND2),
* a compare of a few address or state bits (XNOR2 cells and an AND4),
* a buffer that repairs a long route (a BUFx4).

A full kit takes one fix of each kind and keeps a gate of each common kind to
spare. A small kit takes one fix of any kind. The AHB-Lite slave's kits are
wide, with the gates of one more decode of an address word. Every kit carries a
tie of each polarity, so that a gate with more inputs than a fix needs can take
the unused ones high or low.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Kit
     - Cells
     - Count
   * - full
     - 2 INVx2, BUFx4, NAND2x1, 2 NOR2x1, 2 AND2x2, 2 OR2x2, 2 AND4x1, AO21x1,
       AOI21x1, AO22x1, XNOR2x1, TIELOx1, TIEHIx1
     - 18
   * - wide
     - a full kit, 2 NOR2x1, OR2x2, 2 AND2x2 and NAND2x1
     - 24
   * - small
     - INVx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AND4x1, AO22x1, XNOR2x1,
       TIELOx1, TIEHIx1
     - 11

Spare cells are LVT, between the RVT of most of the logic and the SLVT of its
critical paths, since a spare cannot change its flavor once the masks are made.
A cluster adds SDFHx1 scan flops to its kit. A spare flop takes part in scan
and in the clock tree like any other flop, so that an ECO can use it without
changing either: its clock pin joins an ungated branch, it is stitched into a
chain of its group, and its D input is tied low. The register clock is part
of a fix's function, so a spare flop serves a register of its own clock group
and branch alone:

* In the tile, every fabric spare flop joins a group mux's output, and the scan
  stitching gives it its group by place as it does every ungated flop. Fabric
  groups differ only in shift, so any of them serves a fabric register. The
  chiplet cluster adds two flops on the chiplet mux's output.
* At the top, a cluster takes one flop (two at the AHB-Lite decode) for each
  group that holds a tenth or more of the ungated registers near it, and none
  where no register is ungated. A group whose registers in a region are all
  gated has no tap of its own there, and a spare flop on it would add one and
  move the other taps' balance. Each flop goes to the one of those groups that
  has the fewest scan flops so far, spares included, so a channel cluster may
  put both its flops on one group. The AHB-Lite decode, read select, epoch
  timer and log clusters therefore hold group 0 flops, the relays' clusters
  the group of their registers, and the channel grid's clusters, whose regions
  hold two groups, even out the four groups' sizes.

The clusters stand on a regular grid, so that no point of the core is far from
one, with more where change is likely:

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - Level
     - Clusters
     - Spare cells
   * - tile
     - full kits at the monitor's configuration staging, range table, token
       buckets and record, and at the chiplet registers; small kits with one
       fabric flop on a 24 um grid over the L
     - 314 in 23 clusters, 26 of them flops, 1.0% of the tile's 31,675 cells
   * - top
     - wide kits at the AHB-Lite slave's write decode and read select; full kits
       at the epoch timer with the lost count and at the log; a small kit of
       gates at the ``ahb_hrdata`` pins; a small kit beside each relay and on a
       120 um grid over the channels and the strip
     - 237 in 16 clusters, 21 of them flops, 1.6% of the top's 15,000 cells (top_40)

A stage of its own places the spare cells after the first global placement and
before the scan stitching, and finds its places by query: the mean place of
the registers of each named unit, the ``ahb_hrdata`` pins, each relay's region
and the grid points, each moved to the nearest row. The cells are fixed there,
the gates and ties are held against repair, and the threshold-voltage recovery
leaves every spare's flavor alone, so that no later stage moves or resizes
them. The tile's utilization is judged with its spares, and the die, outline,
pins and channels of both levels stay as they were.

VC_DEPTH 6 derivative
=====================

A cost-down derivative holds 6 entries in each mesh input VC buffer in place
of 8. Everything else is the product's: ports, clocks, modes, the two levels,
the PHY black box and its views, pin sides, channels, the bump array, the IR
shares, uncertainty, OCV and corners. It is signed off at 1.2 GHz only.
LOCAL_DEPTH stays 14, because the ingress slot loop does not change.

Six entries cover the five-cycle mesh credit loop (see Links and credits) with
one entry to spare, so one VC still moves one flit per cycle, and the spare
entry absorbs one cycle of allocation delay under contention. The depth is set
by the define ``NOC_VC_DEPTH`` in each product's design description (8 for the
product, 6 for the derivative), which synthesis, the workload dump, the
equivalence check, the testbenches and flat timing all take. The tile is never
instantiated with a parameter override, and the RTL's default is 8. Run make
with ``PRODUCT=d6`` to build the derivative in ``build/d6``.

The derivative's floorplan follows from its own netlist by the product's steps
(see Floorplan), with one flow for both:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - Product
     - Derivative
   * - Netlist cell area, flops as scan flops
     - 5,773.0 um2
     - 5,278.3 um2
   * - Grown by 1.11, at 62% of the L
     - 10,335.5 um2
     - 9,449.9 um2
   * - Square box, in 2.16 um steps
     - 118.80 um
     - 114.48 um
   * - Notch (holds the PHY's 44.01 um square)
     - 59.40 um
     - 57.24 um
   * - Rows of the L
     - 10,330 um2
     - 9,583.1 um2
   * - Array origin
     - 9.984 um
     - 10.080 um
   * - Top's die, 4s + 3 x 9.984 um + 2e wide
     - 525.12 x 296.59 um
     - 508.03 x 288.05 um

The finished derivative tile has 29,644 cells and 5,845.5 um2 of cell area, 61.0%
of its L (layout run tile_d6_04), so its planned size is about 29,600 placed
cells. The strip, the lane, the bump array and the grid are laid out as the
product's, from the die that the tile's side gives. The checkerboard of 50 um
bumps holds 60 bumps on either die.

Scan follows the same formula. The derivative's groups hold about 2,610 flops
each, 700 of them chiplet-domain flops in group 3, which again gives 6 chains
per group and 24 per tile: 434 to 477 flops on a fabric chain and 352 on a
chiplet chain. The top's own chains and groups are the product's, with 732, 728, 721 and 727
flops in its four groups (layout run top_d6_07).
The spare cells are placed by the same rules: 314 cells in 23 clusters in the
tile and 237 in 16 clusters at the top.

Power
=====

VDD and VSS bumps alternate in both directions on a 50 um array over the whole
die, in a checkerboard, so that every point of the die has a bump of each rail
within one pitch. The top's grid is an M9 and M8 mesh of 2 um straps at a 10 um
pitch, offset so that every 16 um bump pad covers two straps of its own net,
with M7 straps down to the tiles' and PHYs' M6 supply pins and to the channel
rows. The M7 straps run at a pitch of 20 um for each net. Over the top's own
rows (the control strip, the lane and the channels) the top adds M5 and M6
straps at the tile's pitch of 5.4 um, with via stacks from M7 down to the M1 and
M2 rails. Without them the strip's clock repeaters and control logic drew their
current along up to 10 um of M2 rail to the nearest M7 strap. The tile's grid
has M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6.

The top's M6 straps keep at least 0.22 um from every tile's north and south
edges. The tiles' M5 pins on those edges lie under the tile's M6 obstruction,
and a pin that faces one of the top's M5 straps must turn onto M6 or M4 before
that strap begins, which can be at an M6 strap. The clearance leaves an M6
track free between the edge and the strap. The top's power grid stage takes
the tile's M6 offset when it clears every edge, and otherwise moves it in steps
of the M6 pitch until it does.

The limit is a static drop of 3% per rail at 1.25 times the peak-workload power.
The drop scales with current, so at the workload's measured power the limit is
3% / 1.25 = 2.4%. Because the drops of the two levels add, it is shared as 0.6% in
the tile, fed at its M6 pins, and 1.8% in the top, fed at the bumps. The drop
along a tile's M6 straps between two of the top's M7 straps is counted at
neither level by its own analysis. The 20 um pitch of the M7 straps keeps it
small, and it is counted in the top's share. The peak workload is
saturated uniform-random traffic with every port injecting every cycle and
every head checked (the ``workload`` run of each level's bench). The shift
workload is held to the same shares.

The drop is analysed at SS (0.63 V, 100 C), the corner of every other target, and
taken as a share of 0.63 V. At that corner the cells draw about a fifth less
power than at TT, so the current and the supply both fall by about a tenth and
the share stays within 0.01 points of its TT value. Both the peak and the shift
analyses read the kit's SS Liberty and the SS views of the tile and the PHY, and
at the top each tile draws the power of its own SS run. The grid's layer
resistances are the kit's single set, which states no temperature, and sign-off's
check uses them as given. ``make ir`` also states each drop with the metal at
100 C. Copper's resistance rises by 0.39% a kelvin (CRC Handbook of Chemistry and
Physics, resistivity of metals), so taken from 25 C it is 1.29 times the kit's
value. Every wire and cut scales alike and the cells' currents stay, so each drop
scales by the same factor.

Power at the workload and at shift
----------------------------------

The table gives each level's power at SS on the release 1.3 layouts (runs
tile_21 and top_36), at the workload with ``fab_clk`` at 1.2 GHz and at the
1,333 MHz grade. The workload figures are sign-off's power check; the shift
figures are ``make power-report`` at the shift activity of ``make ir``, every scan
flop toggling once a 200 MHz shift period with every clock gate open, which the
grade does not change. The top's figures include its eight tiles, each at its own
run's power at the same clock, and the PHYs' outputs. At 1.2 GHz the top with its
tiles may draw at most 5% more than release 1.2's 83.04 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload, 1.2 GHz
     - Workload, 1,333 MHz
     - Shift
   * - ``noc_tile``
     - 9.48 mW
     - 10.13 mW
     - 8.58 mW
   * - ``noc_top`` with the tiles
     - 85.06 mW
     - 90.61 mW
     - 73.19 mW
   * - ``noc_top``'s own cells
     - 8.88 mW
     - 9.27 mW
     - 4.52 mW

At 1.2 GHz the tile's clock network takes 43% of its power at the workload,
4.10 mW: the tree 2.19 mW and the registers' clock pins 1.85 mW. 85% of its registers stand
behind clock gates, and of the 1,698 others most load on most cycles of the
workload, such as the local port's and the monitor's pipeline registers, which
load on 79% of them. ``make power-report`` gives the full breakdown by group,
unit and threshold voltage, and the mean enable of each group of clock gates.

Timing budgets
==============

All paths are timed at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for
hold, with 5% OCV and an uncertainty of 25 ps for setup and 8 ps for hold in both
modes. Budgets are shares of the clock's period, so at the 1,333 MHz grade the
``fab_clk`` budgets follow its 750 ps period (in parentheses). The constraints
take the period from one variable, ``FAB_PERIOD_PS``, and both levels are laid
out at the grade's period.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 30 16

   * - Ports
     - Level
     - Mode
     - Input and output delay
     - Left inside
   * - ``mesh_*``
     - tile
     - func
     - 40% of ``fab_clk``, 333 ps (300 ps)
     - 500 ps (450 ps)
   * - ``lcl_*``
     - tile
     - func
     - 35% of the chiplet clock, 350 ps
     - 650 ps
   * - ``cfg_*``
     - tile
     - func
     - 50% of ``fab_clk``, 417 ps (375 ps)
     - 417 ps (375 ps)
   * - ``scan_*``
     - top
     - func, shift
     - 50% of the clock of the flop they meet (2.5 ns in shift)
     -
   * - ``scan_out*``, ``scan_en``
     - tile
     - func, shift
     - 50% of the clock of the flop they meet (2.5 ns in shift)
     -
   * - ``scan_in*``
     - tile
     - func
     - 75% of the clock of the flop they meet; at least 6%
     -
   * - ``scan_in*``
     - tile
     - shift
     - 50% of the shift period; at least 1%
     -
   * - ``ahb_*``, ``irq_*``
     - top
     - func
     - 50% of ``fab_clk``, 417 ps (375 ps)
     - 417 ps (375 ps)

A tile's scan input is reached over the top's port buffer and its wires across
the lane and the north row, which take up to a quarter of the fabric period at
SS after the top's own half, and at least 6% of it at FF (1% of the shift
period). The tile takes those as its scan inputs' budgets, and pads them for
hold only beyond the top's least delay. Flat timing of the top with the tiles'
netlists checks both ends. A tile's chain ends on an output stage beside its
``scan_out`` pin; the stage and its port buffer are SLVT cells, because the path
from a south-row tile to the top's north edge crosses the north row under the
top's half-period budget. In RVT they took 157 ps of it at SS.

Other minimum delays are 0. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 10 fF. Budgets count from the mean clock arrival at the registers. Clock
crossings and reset inputs are bounded by ``set_max_delay -ignore_clock_latency``
of one fabric period (0.833 ns, or 0.750 ns at the grade), with their hold checks removed. The top's ``cpl{N}_*`` data
ports are the PHYs' bump-side pins and are timed as analog ports.

A credit wire runs from a register in one tile to a register in the next with no
register between them. The two tiles' budgets together leave 120% of the period
inside the tiles, so the credit paths close only because both ends sit at their
pins. The top checks them with the tiles' timing views, and the flat timing
script checks them across the hierarchy.

Timing views
------------

The tile's timing views are written from one merged SDC in which all six clocks
are live and ``test_mode`` and ``scan_en`` are free, one session per corner, and
without ``set_driving_cell``. The parasitics are read ahead of the constraints.
The model writer includes the constraints' derates in the setup and hold arcs
and leaves the uncertainty out. It writes the clock-to-output arcs and the clock
tree paths without derates, and the reading tool applies its own derates to the
clock-to-output arcs. It ignores the port delays and ``set_max_delay``, so the
reset and tile ID pins, whose bound excludes the clock, would take credit for
the capturing registers' clock insertion (about 300 ps at SS). Their pin groups
are therefore taken from a second view written with ideal clocks whose
transition is the mean slew at the registers' clock pins, so that the same arcs
are the data delay plus the register's check. Without that transition the checks
were read at a sharp clock edge, and the arcs came out 4 to 12 ps long.

The middle of a view's shortest and longest clock tree path, read at the slew of
the clock pin, is the mean insertion of the block's registers. The top's clock
balance reads it there (see Top clock structure).

``make check-tile-views`` times every port group of the tile against each clock
twice at each corner: once on the view, placed alone in a wrapper, and once on
the routed netlist with its SPEF and the constraints that the view was written
from. It compares setup and hold at the inputs, the late and early
clock-to-output at the outputs, and each clock's earliest and latest insertion.
Both sides use a data slew of 40 ps, a clock slew of 20 ps, 10 fF on every
output and no uncertainty. The 40 ps is the median slew at the top's ports
under their ``BUFx4`` drive, and 20 ps lies between the slews at the tiles'
clock pins (9 to 43 ps). A port that a ``set_max_delay`` bounds is compared
against its bound, as data delay plus check.

A figure passes when the view and the netlist agree within 3 ps, or 1% of the
larger of the two, whichever is larger. Ordinary arcs agree within 1.3 ps, the
residue of table interpolation and of slew on the entry wires. The 3 ps floor is
0.4% of the fabric period and an eighth of the setup uncertainty, so a view
inside it cannot hide a miss that the uncertainty would not cover. The 1% term
covers the clock-to-output arcs and insertions of 500 to 700 ps, where the
interpolation error grows with the delay. A missing figure, pin or file, or an
arc of a kind that is not compared, fails the check.

Verification
============

A Python reference model (``model/``) gives the expected behaviour of the
routing, the monitor with its tables, the control block and the credit timing,
and writes the vectors in ``tests/cases/``. The link protocol is the fabric's
main job, so it is also model-checked (see Model checking).

The tile and the top each have a self-checking testbench written from this
specification. Their runs are listed in *Porthcawl-NOC test plan*. The
``workload`` run of each bench is the peak workload, which measures the stated
throughput and gives the activity for power.

Model checking
--------------

Two Murphi models check the link protocol at the smallest size at which
requests collide. ``make model`` translates them with rumur, compiles each
checker with ``-O2 -mcx16`` and runs it with four threads under a limit of five
minutes. A run fails when it reports an error, passes the limit or leaves a log
without a result. ``make model-bad`` builds six broken copies of the models and
passes only when each checker reports the error that its change must cause, so
a model that can't fail is seen. ``make model-drain`` checks the drain property,
which takes longer than the limit.

The message model puts chiplet A on tile 0, a shared target on tile 1 and
chiplet B on tile 2 of one row. A and B read from each other and read and write
the target. A keeps up to two requests open and B one. Every move is one flit
or one credit, and the moves may come in any order. The model holds both VCs,
the wormhole owner of every output, the mesh credits (1 per VC), the local slot
promises (2 per VC), the chiplet's credits at the local output (1 per VC), the
error queue, the link-down sink, the generation filter and one chiplet reset of
B with its closing tails. The requests of one chiplet
to the target may be denied at any time. It runs twice, with the denials at A
and at B, so that a denial and a reset also meet at one tile. The checker
asserts these properties:

- No buffer is written without a credit or a slot promise, and every credit
  and promise is conserved.
- Every VC stream stays framed (no tail without an open packet and no head
  inside one), and an owned output always has its packet under way.
- Every response reaches the chiplet and the request that it answers, with the
  right kind and the current generation, and no response comes to a request
  that the reset destroyed.
- Some move is always possible.

The allocation model is one router, stepped once per fabric cycle, with three
inputs of two VCs each, two outputs, 2 entries per VC and a credit loop of 5
cycles. It holds the owner, credit and round-robin pointer tables, the credit
input and output registers and the stages of each credit loop, with the credit
input register bypassed into the counter as the only bypass. Input 0 sends to
output 0 on VC 0 and input 2 on VC 1, and input 1 sends on both VCs to either
output, so output 0 chooses among three inputs and input 1 between its VCs. The
checker asserts that each output VC carries whole packets one after another,
that every credit is conserved on both sides, that no input VC owns two outputs,
and that the front flit of input 0, VC 0, is granted within 24 cycles.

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
   * - message, denials at B
     - 7,319,032
     - 38,651,694
     - 220
     - no error
   * - allocation
     - 1,591,833
     - 4,546,694
     - 138
     - no error
   * - message with the drain property (``make model-drain``)
     - 7,242,803
     - 38,660,559
     - 697
     - no error

The figures are those of the run recorded in *Model run 01: first results of
the Murphi models* (in ``runs/``). No run found a counterexample. Each broken
copy was rejected within 1 s, except the starved arbiter at 97 s. Without the
generation filter, for example, the READ_DATA head that answers B's read of the
target reaches B's new chiplet after B's reset, in a trace of 11 moves.

Writing the message model settled three rules, which are stated where they
apply: the order of a closing tail and a link-down ERROR response in local
input VC 1 and the discard of a packet whose head met the link down (see
Link-down sink), and the fate of an ERROR response queued across a chiplet
reset (see Response filter).

The models leave out these parts of the design:

- The north and south ports, so no packet turns, and packets longer than a
  head and a tail, so there are no body flits and no length check.
- The monitor's checks, range table, token bucket and records. A denial is a
  free choice.
- The boundary FIFOs, the monitor pipeline and every delay on the message
  path. A slot promise is made in the move that frees the slot, and a credit
  lands in the move that frees it, except at the local output of B.
- The link-down queue's four entries and its pacing of request credits. The
  sink writes its ERROR straight into local input VC 1 when that VC has room.
- The fabric reset, a second reset, the pointer hold, the ready flags and the
  minimum reset lengths. The chiplet reset of B is one move, and the generation
  count has two values.
- In the allocation model, the local port, the error queue and the egress
  credits. Its inputs and outputs stand for no particular ports, so the
  crossbar's legal pairs are not modelled. The upstream gets its credit back
  one cycle after the grant, and the wait bound is checked for one input VC
  only.

``make model`` finds a deadlock only as a state in which no move is possible.
That every state can still reach one with no work left (the drain property) is
checked by ``make model-drain`` alone.
