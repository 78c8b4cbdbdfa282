=======================
Porthcawl-NOC interface
=======================

This page gives what is seen at the ports and registers of ``noc_tile``,
``noc_top`` and ``d2d_phy``. It gives the outcome wherever two requests can meet
on one address or resource, or says that their order is free. The reasons
behind the rules are in *Porthcawl-NOC specification*.

Link protocol
=============

Every link carries one flit per cycle at most, on the clock of its port. A flit
is valid in a cycle when ``valid`` is 1, and ``vc``, ``type`` and ``data`` belong to
it in that cycle. A credit pulse is a 1 on ``credit[v]`` for one cycle. It returns
one slot of VC v, and both VCs may pulse in the same cycle.

A sender may send on VC v only while it holds a credit for v. It spends the
credit in the cycle in which it sends. A receiver never returns more credits for
a VC than its depth. A flit sent without a credit is a protocol error, and the
testbenches assert that none is sent.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Sender
     - Credits after reset
     - Receiver's depth per VC
   * - mesh output
     - VC_DEPTH (8)
     - mesh input, VC_DEPTH
   * - tile local output
     - 0, then the chiplet's pulses
     - the chiplet's buffer
   * - chiplet
     - 0, then the tile's pulses
     - local input, LOCAL_DEPTH (14)

Flit format
===========

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - a flit is on the link in this cycle
   * - ``vc``
     - 1
     - 0 request, 1 response
   * - ``type``
     - 2
     - 00 body, 01 head, 10 tail, 11 head-and-tail (bit 0 marks a head, bit 1 a
       tail)
   * - ``data``
     - 64
     - head fields below, or payload

Head flit fields:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - destination ID
     - {y, x}, bit 2 is y and bits [1:0] are x
   * - [5:3]
     - source ID
     - {y, x} of the requester or responder
   * - [8:6]
     - opcode
     - 0 READ and 1 WRITE (VC 0), 2 READ_DATA, 3 WRITE_ACK and 4 ERROR (VC 1),
       5 to 7 reserved
   * - [11:9]
     - length
     - data words minus one (1 to 8 words)
   * - [19:12]
     - tag
     - carried unchanged and echoed by the responder
   * - [59:20]
     - address
     - 40-bit byte address, whose page is address[39:12]
   * - [63:60]
     - generation
     - overwritten by the source tile's monitor in every allowed request head and
       echoed by the responder

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Opcode
     - VC
     - Packet
   * - READ
     - 0
     - one head-and-tail flit, whose length gives the words to read
   * - WRITE
     - 0
     - head and length + 1 data flits, the last a tail
   * - READ_DATA
     - 1
     - head and length + 1 data flits, the last a tail
   * - WRITE_ACK
     - 1
     - one head-and-tail flit, whose length is free
   * - ERROR
     - 1
     - one head-and-tail flit, length 0

A request's address must be aligned to a word (address[2:0] = 0). The source
tile's monitor denies a head whose type does not match its opcode as above, and
ends an allowed WRITE or READ_DATA packet after length + 1 data flits (see
*Porthcawl-NOC specification*, section Packet length).

A packet cut short by a reset is closed with an error tail, a tail flit whose 64
data bits are all ones, and the receiver must discard it. The receiver tells a
cut packet by where its tail comes and never by its data. A packet is cut when
its tail arrives while ``lcl_link_up`` (``cpl{N}_link_up`` at the top) is low,
or when the tail comes before the length + 1 data flits that its head announces.
Every other packet is whole and must be kept, whatever its data. A chiplet must
send length + 1 data flits after each WRITE or READ_DATA head, because the
monitor forwards a shorter packet as it is and its receiver then discards it as
cut.

noc_tile ports
==============

Directions are seen from the tile. Outputs are driven from registers, and the
value after reset is given in brackets.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Description
   * - ``fab_clk``
     - in
     - 1
     - fabric clock, 1.2 GHz
   * - ``fab_rst_n``
     - in
     - 1
     - fabric reset, asynchronous, active low
   * - ``cpl_clk``
     - in
     - 1
     - chiplet clock, 1.0 GHz, asynchronous to ``fab_clk``
   * - ``cpl_rst_n``
     - in
     - 1
     - chiplet reset, asynchronous, active low
   * - ``shift_clk0`` to ``shift_clk3``
     - in
     - 1 each
     - shift clock of scan group 0 to 3, 200 MHz, rising at 0, 1.25, 2.5 and
       3.75 ns
   * - ``test_mode``
     - in
     - 1
     - static, 1 selects the shift clocks at the five clock muxes
   * - ``scan_en``
     - in
     - 1
     - scan enable and test enable of every clock gate
   * - ``scan_in[23:0]``
     - in
     - 24
     - chain inputs. Chains 6G to 6G + 5 belong to scan group G, and chains 22
       and 23 hold the chiplet-domain flops.
   * - ``scan_out[23:0]``
     - out
     - 24
     - chain outputs, on the shift clock of their group

Mesh ports
----------

Each of the four sides (``n``, ``e``, ``s``, ``w``) has the same ports, on
``fab_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Description
   * - ``mesh_{side}_rx_valid``, ``_rx_vc``, ``_rx_type``, ``_rx_data``
     - in
     - 1, 1, 2, 64
     - flit from the neighbour, retimed by the top's link register and written
       straight into the VC buffer
   * - ``mesh_{side}_rx_credit``
     - out
     - 2
     - one pulse per freed slot of this input, per VC [0]
   * - ``mesh_{side}_tx_valid``, ``_tx_vc``, ``_tx_type``, ``_tx_data``
     - out
     - 1, 1, 2, 64
     - flit from the output register [valid 0]
   * - ``mesh_{side}_tx_credit``
     - in
     - 2
     - credit pulses from the neighbour, registered on entry

Local port
----------

All local ports are on ``cpl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Description
   * - ``lcl_rx_valid``, ``lcl_rx_vc``, ``lcl_rx_type``, ``lcl_rx_data``
     - in
     - 1, 1, 2, 64
     - flit from the chiplet, written into the ingress FIFO. It is discarded while
       ``lcl_link_up`` is low, and dropped without a record when its VC has no
       promised slot.
   * - ``lcl_rx_credit``
     - out
     - 2
     - one pulse per released slot credit, per VC, at most one per VC per cycle [0]
   * - ``lcl_tx_valid``, ``lcl_tx_vc``, ``lcl_tx_type``, ``lcl_tx_data``
     - out
     - 1, 1, 2, 64
     - flit to the chiplet [valid 0]
   * - ``lcl_tx_credit``
     - in
     - 2
     - the chiplet's buffer credits as pulses, counted only in cycles in which
       ``lcl_link_up`` is high. At most 32 per VC may be announced and unused.
   * - ``lcl_link_up``
     - out
     - 1
     - high while the boundary is out of reset and drained [0]. When it falls the
       chiplet drops the requests that it holds as responder and abandons its
       own outstanding requests (*Porthcawl-NOC specification*, section Chiplet
       rules).

Configuration port
------------------

All configuration ports are on ``fab_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_tile_id``
     - in
     - 3
     - static, tied at the top to {y, x}
   * - ``cfg_wr_en``
     - in
     - 1
     - one-cycle write strobe
   * - ``cfg_wr_addr``
     - in
     - 7
     - configuration word, see Configuration words
   * - ``cfg_wr_data``
     - in
     - 32
     - write data
   * - ``cfg_epoch``
     - in
     - 1
     - one-cycle pulse that refills the token bucket
   * - ``cfg_rec_valid``
     - out
     - 1
     - the record register holds a record [0]
   * - ``cfg_rec_data``
     - out
     - 64
     - the record, see Violation record
   * - ``cfg_rec_ack``
     - in
     - 1
     - the top takes the record in this cycle, or, while ``cfg_rec_valid`` is 0, the
       lost count in ``cfg_rec_data[60:53]``

Configuration words
===================

``cfg_wr_addr[6]`` selects the range table (0) or the token bucket (1). A write
either stages a word or commits a whole entry in the cycle of the write.

Range table, entry ``cfg_wr_addr[5:2]``, word ``cfg_wr_addr[1:0]``:

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Word
     - Contents
     - Effect
   * - 0
     - [27:0] base page
     - staged
   * - 1
     - [27:0] limit page
     - staged
   * - 2
     - [7:0] source mask, [10:8] destination ID, [16] read enable, [17] write
       enable, [31] valid
     - commits the staged base and limit with this word into the entry
   * - 3
     - none
     - ignored

Token bucket, word ``cfg_wr_addr[0]`` (``cfg_wr_addr[5:1]`` is not decoded):

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Word
     - Contents
     - Effect
   * - 0
     - [15:0] refill, [31:16] depth
     - staged
   * - 1
     - [15:0] count, [31] enable
     - commits refill, depth, count and enable together

Unused bits are ignored. There is one range staging set (base and limit) per
tile, shared by all 16 entries, and the entry field of a word 0 or word 1 write is
not used. The bucket has its own staging word. After reset every entry is
invalid, the bucket is disabled with a count of 0, and all staging registers are
0. Staged words keep their values after a commit.

Violation record
================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [39:0]
     - address of the denied head
   * - [42:40]
     - destination ID
   * - [45:43]
     - source ID
   * - [48:46]
     - opcode
   * - [49]
     - VC
   * - [52:50]
     - reason code: 1 FRAMING, 2 CLASS, 3 SOURCE, 4 SELF, 5 BOUNDARY, 6 NO_ENTRY,
       7 RATE
   * - [60:53]
     - records lost at this tile and not yet reported, saturating at 255. A record
       carries those lost before it entered the register. While the register is
       empty the field shows the running count, which an acknowledge of the empty
       register takes and clears.
   * - [63:61]
     - 0 at the tile, where the top's log writes the tile number

For a FRAMING denial of a stray body or tail flit, the fields other than VC,
reason and lost count are taken from the flit's data bits as if it were a head.
For a packet that runs past its length, the record carries the address and IDs
of the packet's head and the opcode WRITE (VC 0) or READ_DATA (VC 1).

noc_top ports
=============

N runs from 0 to 7 and names tile N = 4Y + X.

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 46

   * - Port
     - Dir
     - Width
     - Description
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1 each
     - fabric clock and reset of every tile and of the control block
   * - ``shift_clk0`` to ``shift_clk3``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the tile, buffered to every tile
   * - ``scan_in``, ``scan_out``
     - in, out
     - 200 each
     - bits [24N+23:24N] are tile N's chains, and bits [192+2G+1:192+2G] are
       the top's own chains of group G
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - AHB-Lite slave select, direction and ready in
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ or SEQ start a transfer
   * - ``ahb_hsize``
     - in
     - 3
     - not decoded, so every transfer is taken as a word
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - in, out
     - 32 each
     - write and read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - always 1 and always OKAY (0)
   * - ``irq_violation``
     - out
     - 1
     - violation interrupt, from a register [0]
   * - ``cpl{N}_clk``, ``cpl{N}_rst_n``
     - in
     - 1 each
     - chiplet clock and reset of tile N (the clock also drives PHY N)
   * - ``cpl{N}_rx_valid``, ``_rx_vc``, ``_rx_type``, ``_rx_data``
     - in
     - 1, 1, 2, 64
     - flit from chiplet N, to the PHY's bump side
   * - ``cpl{N}_rx_credit``
     - out
     - 2
     - slot credits to chiplet N
   * - ``cpl{N}_tx_valid``, ``_tx_vc``, ``_tx_type``, ``_tx_data``
     - out
     - 1, 1, 2, 64
     - flit to chiplet N
   * - ``cpl{N}_tx_credit``
     - in
     - 2
     - chiplet N's buffer credits
   * - ``cpl{N}_link_up``
     - out
     - 1
     - tile N's ``lcl_link_up``, one PHY register later

Every ``cpl{N}_*`` data and credit port passes one PHY register on ``cpl{N}_clk``,
so each is one chiplet cycle later at the chiplet than at the tile.

d2d_phy ports
=============

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 46

   * - Port
     - Dir
     - Width
     - Registered to
   * - ``clk``
     - in
     - 1
     - chiplet clock of its tile
   * - ``bump_rx_valid``, ``bump_rx_vc``, ``bump_rx_type``, ``bump_rx_data``
     - in
     - 1, 1, 2, 64
     - ``lcl_rx_*``
   * - ``bump_rx_credit``
     - out
     - 2
     - from ``lcl_rx_credit``
   * - ``bump_tx_valid``, ``bump_tx_vc``, ``bump_tx_type``, ``bump_tx_data``
     - out
     - 1, 1, 2, 64
     - from ``lcl_tx_*``
   * - ``bump_tx_credit``
     - in
     - 2
     - ``lcl_tx_credit``
   * - ``bump_link_up``
     - out
     - 1
     - from ``lcl_link_up``
   * - ``lcl_rx_valid``, ``lcl_rx_vc``, ``lcl_rx_type``, ``lcl_rx_data``
     - out
     - 1, 1, 2, 64
     - from ``bump_rx_*``
   * - ``lcl_rx_credit``
     - in
     - 2
     - ``bump_rx_credit``
   * - ``lcl_tx_valid``, ``lcl_tx_vc``, ``lcl_tx_type``, ``lcl_tx_data``
     - in
     - 1, 1, 2, 64
     - ``bump_tx_*``
   * - ``lcl_tx_credit``
     - out
     - 2
     - from ``bump_tx_credit``
   * - ``lcl_link_up``
     - in
     - 1
     - ``bump_link_up``
   * - ``VDD``, ``VSS``
     - inout
     - 1 each
     - supply pins on M6

Every path through the PHY is exactly one register on ``clk``. The registers have
no reset. Each output is unknown until the first ``clk`` edge and follows its
input one cycle later after that.

AHB registers
=============

The slave runs on ``fab_clk``. A transfer starts when ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are 1 at the end of its address phase. A write takes
``ahb_hwdata`` in the following cycle (the data phase), and a read returns
``ahb_hrdata`` in that cycle. ``ahb_haddr[1:0]`` is not decoded. The slave
registers the address phase, with a read's register already decoded, and drives
``ahb_hrdata`` in the data phase from the selected register, with no wait state.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 52

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000 + 0x200 T + 4 A
     - POLICY[T][A]
     - W
     - configuration word A (``cfg_wr_addr`` = A) of tile T (0 to 7), reads 0
   * - 0x1000 + 4 A
     - POLICY_ALL[A]
     - W
     - configuration word A of all eight tiles at once, reads 0
   * - 0x2000
     - CTRL
     - RW
     - [0] interrupt enable, reset 0. [1] LOCK: set by a write with bit 1 set,
       cleared only by the fabric reset, reset 0. While LOCK is 1, POLICY,
       POLICY_ALL and EPOCH_PERIOD writes have no effect.
   * - 0x2004
     - STATUS
     - R
     - [4:0] records in the log, 0 to 16
   * - 0x2008
     - LOST
     - R, W clears
     - records lost at the tiles or at a full log, 32 bits, saturating. A write of
       any value clears it.
   * - 0x200C
     - EPOCH_PERIOD
     - RW
     - [31:0] PERIOD. ``cfg_epoch`` pulses every PERIOD + 1 cycles, and 0 stops the
       timer. Reset 0.
   * - 0x2010
     - LOG_LO
     - R
     - oldest record [31:0], or 0 when the log is empty
   * - 0x2014
     - LOG_HI
     - R
     - oldest record [63:32] with the tile number in [31:29], or 0 when the log
       is empty. Reading it pops the record.

Unused bits read 0 and are ignored when written. Writes to other addresses are
ignored and reads return 0. Since a record may hold
0 in either word, read STATUS first and read LOG_LO and then LOG_HI only while
it is not 0. Arrivals go to the tail of the log, and the two words read belong to
one record.

A POLICY write whose data phase is cycle d is on ``cfg_wr_*`` of the north-row
tiles in cycle d + 1 and of the south-row tiles in cycle d + 2. The tile commits
it at the end of the cycle after that. ``cfg_epoch`` reaches the south row one cycle after
the north row. ``irq_violation`` is CTRL[0] and a non-empty log, one cycle late.

When requests meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two writes from one chiplet to one address
     - Packets that one chiplet sends to one destination on one VC arrive in the
       order sent.
   * - A policy commit and a head compared against the table in the same cycle
     - The head sees the old entry. A write seen on ``cfg_*`` in cycle t commits at
       the end of cycle t + 1, and heads compared from cycle t + 2 on see the new
       entry.
   * - A bucket commit and a RATE check, an allowed request or ``cfg_epoch`` in the
       same cycle
     - The check sees the old bucket. The committed count, refill, depth and enable
       replace the old ones, and that cycle's take and refill are not applied.
   * - Two writes to the same staging register
     - The later write wins. A commit uses the words staged before its cycle,
       whichever entry address they were written with.
   * - POLICY[T] and POLICY_ALL writes in turn
     - Each tile receives them in the order of the transfers, because every write
       to a tile takes the same path.
   * - ``cfg_epoch`` in the same cycle as an allowed request
     - Both apply: the count becomes min(count - 1 + refill, depth). The check
       reads the count before the update, so a request that finds the count at 0
       is denied even in the cycle of the refill.
   * - A denial while the record register is full
     - The denial is counted in the tile's lost count, unless ``cfg_rec_ack`` takes
       the old record in the same cycle, in which case the new record is loaded and
       nothing is lost. Once the record is taken, the top collects the count from
       the empty register within a few cycles and adds it to LOST, so that the
       records logged plus LOST equal the denials.
   * - Records at several tiles in the same cycle
     - The log takes one per cycle, round-robin over the tile numbers. The order
       among records that wait together is free, and each record is taken within 9
       cycles of entering its tile's record register. The others stay in their tiles' record registers, and
       denials there meanwhile are counted as lost at the tile.
   * - An AHB read of the log while a record arrives
     - The read returns the log as it stands in its data phase, and a LOG_HI
       read pops at the end of that phase. The arriving record is stored at the
       same edge and is visible to later reads. It is stored if the log is not
       full or is popped in that cycle, and otherwise dropped and counted in LOST.
   * - A denial in the cycle in which the top collects an empty register's count
     - The denial loads a new record that carries no lost count, and the collected
       count goes to LOST.
   * - A LOST write and new losses in the same cycle
     - The losses of that cycle are kept and make up LOST after the clear.
   * - An EPOCH_PERIOD write and an expiring count in the same cycle
     - While LOCK is 0, the write wins. No pulse is sent, and the count restarts
       from the new period. While LOCK is 1, the write is dropped, and the pulse
       is sent and the count reloaded as if no write had been made.
   * - A read of CTRL or EPOCH_PERIOD in the cycle after a write to it
     - The read returns the new value, for CTRL both bits. A read of CTRL in the
       data phase right after the write that set LOCK returns LOCK as 1.
   * - A CTRL write that sets LOCK, and a POLICY, POLICY_ALL or EPOCH_PERIOD
       write in the next data phase
     - The second write is dropped. It completes with OKAY and no wait state,
       no ``cfg_wr_en`` strobe or word reaches any tile, and the epoch timer
       keeps its period and course.
   * - A POLICY or POLICY_ALL write whose data phase comes before the CTRL write
       that sets LOCK
     - The write lands in every tile that it addresses, in the cycles given
       above, whatever LOCK does after its data phase.
   * - A fabric reset while LOCK is 1, and the first access after it
     - LOCK reads 0 from the first served read after the reset. The first
       served POLICY, POLICY_ALL or EPOCH_PERIOD write lands, and transfers whose
       address phase ends at the first or second rising edge after
       ``fab_rst_n`` rises are ignored, as in the row below.
   * - An error response and a mesh flit asking for the local output
     - Switch allocation at the local output is round-robin over N, E, S, W and
       the error queue. An error response also waits while output VC 1 is held by
       a response packet that has not yet passed its tail.
   * - A transfer in the first cycles after the fabric reset
     - A mesh flit or credit pulse, a configuration write, ``cfg_epoch`` and
       ``cfg_rec_ack`` are taken from the third ``fab_clk`` rising edge after
       ``fab_rst_n`` rises (the fourth if the rise falls inside the synchronizer's
       setup window), and ignored before it.
   * - An AHB transfer in the first cycles after the fabric reset
     - A transfer whose address phase ends at the first or second ``fab_clk``
       rising edge after ``fab_rst_n`` rises is ignored. A write has no effect and
       a read returns 0, with an OKAY response. Later transfers are served.
   * - A transfer at the local port in the first cycles after the chiplet reset
     - ``lcl_link_up`` stays low until the boundary has drained, and a flit
       presented while it is low is discarded. The first flit that the tile takes
       is one sent with a credit released after ``lcl_link_up`` rose.
   * - A response whose generation is not the current one
     - The local output discards the whole response packet. It is not logged.
       The generation tells responses apart over fewer than 16 chiplet resets of
       one tile, and it returns to 0 at a fabric reset.
   * - A response that reaches a chiplet for a request made before its
       ``lcl_link_up`` last fell, or whose source ID and tag match none of its
       outstanding requests
     - The chiplet discards it. It matches responses on source ID and tag, and
       it abandoned every outstanding request when its link fell.
   * - A fabric reset while flits wait in the egress FIFO or arrive at
       ``lcl_rx``
     - Until its own boundary reset, a few chiplet cycles later, the chiplet
       side goes on sending the flits already in the egress FIFO on ``lcl_tx``
       and goes on taking flits at ``lcl_rx`` while ``lcl_link_up`` is high.
       The flits taken in those cycles are discarded without a response. A packet
       cut toward the chiplet is then closed with an error tail while
       ``lcl_link_up`` is low.
   * - A request for a chiplet whose link is down
     - The local output discards the packet and answers the head with an ERROR
       response carrying the request's tag, address and generation.
   * - A request that had entered the egress FIFO or reached the chiplet when a
       boundary reset starts
     - It gets no response.
