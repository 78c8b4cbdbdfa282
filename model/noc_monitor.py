"""Security monitor, policy tables and local output"""

from collections import deque
from dataclasses import dataclass, field

from noc_fields import (
    ERROR_TAIL_DATA, GENERATION_MASK, LOST_MAX, OP_ERROR, OP_READ, OP_READ_DATA, OP_WRITE,
    REASON_BOUNDARY, REASON_CLASS, REASON_FRAMING, REASON_NO_ENTRY, REASON_NONE,
    REASON_RATE, REASON_SELF, REASON_SOURCE, REQUEST_OPCODES, RESPONSE_OPCODES,
    SINGLE_FLIT_OPCODES, TYPE_HEAD, TYPE_HEAD_TAIL, TYPE_TAIL, VC_REQUEST, VC_RESPONSE, Flit,
    Head, Record, decode_head, encode_head, encode_record, error_response, is_tail, record_for,
    stamp_generation,
)

ENTRY_COUNT = 16
LOCAL_DEPTH = 14
PAGE_WORDS = 512
SINK_DEPTH = 4


@dataclass
class RangeEntry:
    base: int = 0
    limit: int = 0
    source_mask: int = 0
    dest: int = 0
    read: bool = False
    write: bool = False
    valid: bool = False

    def allows(self, head):
        if not self.valid:
            return False
        if not self.base <= head.page <= self.limit:
            return False
        if not (self.source_mask >> head.src) & 1:
            return False
        if self.dest != head.dest:
            return False
        if head.opcode == OP_READ:
            return self.read
        if head.opcode == OP_WRITE:
            return self.write
        return False


@dataclass
class TokenBucket:
    refill: int = 0
    depth: int = 0
    count: int = 0
    enable: bool = False

    def blocks(self):
        return self.enable and self.count == 0

    def next_count(self, take, epoch):
        total = self.count - (1 if take else 0) + (self.refill if epoch else 0)
        return min(total, self.depth)


def range_word2(source_mask, dest, read, write, valid=True):
    return (source_mask & 0xFF) | ((dest & 7) << 8) | (int(read) << 16) | (int(write) << 17) | (int(valid) << 31)


def bucket_word0(refill, depth):
    return (refill & 0xFFFF) | ((depth & 0xFFFF) << 16)


def bucket_word1(count, enable):
    return (count & 0xFFFF) | (int(enable) << 31)


def range_address(entry, word):
    return ((entry & 0xF) << 2) | (word & 3)


def bucket_address(word):
    return 0x40 | (word & 1)


@dataclass
class PolicyTables:
    entries: list = field(default_factory=lambda: [RangeEntry() for _ in range(ENTRY_COUNT)])
    bucket: TokenBucket = field(default_factory=TokenBucket)
    stage_base: int = 0
    stage_limit: int = 0
    stage_bucket: int = 0

    def table_allows(self, head):
        return any(entry.allows(head) for entry in self.entries)

    def write(self, address, data):
        """Apply one cfg write at the end of its cycle; returns True when the bucket commits."""
        address &= 0x7F
        data &= 0xFFFFFFFF
        if address & 0x40:
            if address & 1:
                self.bucket = TokenBucket(
                    refill=self.stage_bucket & 0xFFFF,
                    depth=(self.stage_bucket >> 16) & 0xFFFF,
                    count=data & 0xFFFF,
                    enable=bool(data >> 31),
                )
                return True
            self.stage_bucket = data
            return False
        entry = (address >> 2) & 0xF
        word = address & 3
        if word == 0:
            self.stage_base = data & 0xFFFFFFF
        elif word == 1:
            self.stage_limit = data & 0xFFFFFFF
        elif word == 2:
            self.entries[entry] = RangeEntry(
                base=self.stage_base,
                limit=self.stage_limit,
                source_mask=data & 0xFF,
                dest=(data >> 8) & 7,
                read=bool((data >> 16) & 1),
                write=bool((data >> 17) & 1),
                valid=bool(data >> 31),
            )
        return False


def crosses_page(head):
    return ((head.address >> 3) & (PAGE_WORDS - 1)) + head.length > PAGE_WORDS - 1


def misaligned(head):
    return head.address & 7 != 0


def class_fault(vc, flit_type, head):
    """Opcode of the other VC or reserved, or a head type that does not fit the opcode."""
    if vc == VC_REQUEST and head.opcode not in REQUEST_OPCODES:
        return True
    if vc == VC_RESPONSE and head.opcode not in RESPONSE_OPCODES:
        return True
    return is_tail(flit_type) != (head.opcode in SINGLE_FLIT_OPCODES)


def head_reason(vc, flit_type, head, tile, packet_open, table_allows, bucket_blocks):
    """Reason for a head flit, first match wins; REASON_NONE when allowed."""
    if packet_open:
        return REASON_FRAMING
    if class_fault(vc, flit_type, head):
        return REASON_CLASS
    if head.src != tile:
        return REASON_SOURCE
    if head.dest == tile:
        return REASON_SELF
    if vc == VC_RESPONSE:
        return REASON_NONE
    if misaligned(head) or crosses_page(head):
        return REASON_BOUNDARY
    if not table_allows:
        return REASON_NO_ENTRY
    if bucket_blocks:
        return REASON_RATE
    return REASON_NONE


@dataclass
class MonitorOutput:
    """What one flit did in M2."""
    flit: Flit
    reason: int = REASON_NONE
    forwarded: Flit = None
    response: Flit = None
    record: int = None
    record_entered: int = None
    silent_drop: bool = False


class RecordRegister:
    def __init__(self):
        self.valid = False
        self.data = 0
        self.lost = 0

    def step(self, new_record, ack):
        """Advance one cycle; returns True when new_record was lost."""
        taken = self.valid and ack
        if taken:
            self.valid = False
        if new_record is None:
            return False
        if self.valid:
            self.lost = min(self.lost + 1, LOST_MAX)
            return True
        self.data = new_record | (self.lost << 53)
        self.valid = True
        self.lost = 0
        return False


class Monitor:
    """One tile's monitor, cycle by cycle.

    The table is compared while a head is in the local input register and the flit is
    decided a cycle later in M1. A cfg write or epoch seen in cycle t applies at the end
    of cycle t + 1, behind the tile's configuration input register.
    """

    def __init__(self, tile, local_depth=LOCAL_DEPTH):
        self.tile = tile
        self.local_depth = local_depth
        self.tables = PolicyTables()
        self.generation = 0
        self.cfg_input = (None, False)
        self.error_queue = deque()
        self.reset_pipeline()
        self.record_register = RecordRegister()

    def reset_pipeline(self):
        self.m1 = None
        self.packet_open = [False, False]
        self.dropping = [False, False]
        self.words_left = [0, 0]
        self.overrun = [False, False]
        self.open_head = [None, None]

    def boundary_reset(self):
        """Chiplet-side reset seen by the fabric: clear the pipeline and move to the next generation.

        The error queue survives, and the closing tails come from the local input stage.
        """
        self.reset_pipeline()
        self.generation = (self.generation + 1) & GENERATION_MASK

    def held_slots(self):
        return len(self.error_queue)

    def pop_error(self):
        return self.error_queue.popleft() if self.error_queue else None

    def _close(self, vc):
        self.packet_open[vc] = False
        self.dropping[vc] = False
        self.overrun[vc] = False

    def _data_flit(self, flit, out):
        vc = flit.vc
        if not self.packet_open[vc]:
            out.reason = REASON_FRAMING
            out.record = encode_record(record_for(flit, REASON_FRAMING))
            return out

        # drop the rest of a denied packet, or of one that ran past its length
        if self.dropping[vc]:
            if self.overrun[vc]:
                head = self.open_head[vc]
                out.reason = REASON_FRAMING
                out.record = encode_record(Record(
                    address=head.address, dest=head.dest, src=head.src,
                    opcode=OP_WRITE if vc == VC_REQUEST else OP_READ_DATA,
                    vc=vc, reason=REASON_FRAMING))
                self.overrun[vc] = False
            else:
                out.silent_drop = True
            if flit.tail:
                self._close(vc)
            return out

        # forward, and end the packet at data flit number length + 1
        if self.words_left[vc] == 0:
            out.forwarded = Flit(vc, TYPE_TAIL, flit.data)
            if flit.tail:
                self._close(vc)
            else:
                self.dropping[vc] = True
                self.overrun[vc] = True
            return out
        self.words_left[vc] -= 1
        out.forwarded = flit
        if flit.tail:
            self._close(vc)
        return out

    def _decide(self, flit, table_allows):
        vc = flit.vc
        out = MonitorOutput(flit)
        if not flit.head:
            return self._data_flit(flit, out)

        # a head inside an open packet is dropped and leaves the packet as it is
        head = decode_head(flit.data)
        out.reason = head_reason(vc, flit.flit_type, head, self.tile, self.packet_open[vc],
                                 table_allows, self.tables.bucket.blocks())
        if out.reason == REASON_NONE:
            data = flit.data
            if vc == VC_REQUEST:
                data = stamp_generation(data, self.generation)
            out.forwarded = Flit(vc, flit.flit_type, data)
        else:
            out.record = encode_record(record_for(flit, out.reason))
            if vc == VC_REQUEST:
                answer = error_response(head, self.generation)
                out.response = Flit(VC_RESPONSE, TYPE_HEAD_TAIL, encode_head(answer))
        if out.reason != REASON_FRAMING and not flit.tail:
            self.packet_open[vc] = True
            self.dropping[vc] = out.reason != REASON_NONE
            self.overrun[vc] = False
            self.words_left[vc] = head.length
            self.open_head[vc] = head
        return out

    def step(self, flit=None, cfg_write=None, epoch=False, record_ack=False):
        """One fabric cycle; `flit` is the local input register's contents."""

        # decide the flit in the M1 register
        out = None
        take = False
        new_record = None
        if self.m1 is not None:
            held_flit, table_allows = self.m1
            out = self._decide(held_flit, table_allows)
            take = (out.forwarded is not None and held_flit.head and held_flit.vc == VC_REQUEST
                    and self.tables.bucket.enable)
            new_record = out.record
            if out.response is not None:
                assert len(self.error_queue) < self.local_depth
                self.error_queue.append(out.response)

        # compare the table while the flit is in the local input register
        if flit is not None:
            allows = flit.head and self.tables.table_allows(decode_head(flit.data))
            self.m1 = (flit, allows)
        else:
            self.m1 = None

        # update the bucket, then apply the write registered in the cycle before
        registered_write, registered_epoch = self.cfg_input
        self.cfg_input = (cfg_write, epoch)
        self.tables.bucket.count = self.tables.bucket.next_count(take, registered_epoch)
        if registered_write is not None:
            self.tables.write(*registered_write)

        lost = self.record_register.step(new_record, record_ack)
        if new_record is not None and not lost:
            out.record_entered = self.record_register.data
        return out


class LocalInputStage:
    """Writes of the local input buffer behind the monitor, one cycle at a time."""

    def __init__(self):
        self.staged = [None, None]
        self.waiting = [False, False]
        self.length = [0, 0]
        self.words = [0, 0]
        self.buffer_open = [False, False]
        self.link_down_errors = deque()

    @property
    def closing(self):
        return any(self.buffer_open)

    def queue_link_down(self, flit):
        assert len(self.link_down_errors) < SINK_DEPTH, "link-down queue overflow"
        self.link_down_errors.append(flit)

    def waits(self, flit):
        """Count the data flits of a forwarded packet; True for the one before its last."""
        vc = flit.vc
        if flit.head:
            self.length[vc] = decode_head(flit.data).length
            self.words[vc] = 0
            return flit.flit_type == TYPE_HEAD and self.length[vc] == 0
        self.words[vc] += 1
        return not flit.tail and self.words[vc] == self.length[vc]

    def step(self, forwarded=None, link_up=True, slot_free=(True, True)):
        """One fabric cycle; `forwarded` comes from the monitor. Returns the flit written, or None."""
        return self._write(self._select(forwarded, link_up, slot_free))

    def _write(self, written):
        if written is not None and written.tail:
            self.buffer_open[written.vc] = False
        elif written is not None and written.head:
            self.buffer_open[written.vc] = True
        return written

    def _release(self):
        """Take a staged flit that does not wait, VC 0 first."""
        for vc in (VC_REQUEST, VC_RESPONSE):
            if self.staged[vc] is not None and not self.waiting[vc]:
                staged = self.staged[vc]
                self.staged[vc] = None
                return staged
        return None

    def _select(self, forwarded, link_up, slot_free):
        # an arrival goes straight through, or writes the staged flit and takes its place
        if forwarded is not None:
            vc = forwarded.vc
            waits = self.waits(forwarded)
            staged = self.staged[vc]
            if staged is None and not waits:
                return forwarded
            assert not self.waiting[vc] or forwarded.tail, "flit after a waiting one is not a tail"
            self.staged[vc] = forwarded
            self.waiting[vc] = waits
            return staged

        # release a staged flit that does not wait, VC 0 first
        staged = self._release()
        if staged is not None:
            return staged

        # close the packets that the buffer holds open
        if not link_up:
            for vc in (VC_REQUEST, VC_RESPONSE):
                if self.buffer_open[vc] and self.staged[vc] is None and slot_free[vc]:
                    return Flit(vc, TYPE_TAIL, ERROR_TAIL_DATA)

        # answer a head that met the link down, never inside an open VC 1 packet
        idle = not self.buffer_open[VC_RESPONSE] and self.staged[VC_RESPONSE] is None
        if self.link_down_errors and idle and slot_free[VC_RESPONSE]:
            return self.link_down_errors.popleft()
        return None

    def boundary_reset(self):
        """The reset's first cycle: write one staged flit that does not wait, keep a staged tail
        and drop any other staged flit. Returns the flit written, or None, and the dropped flits."""
        written = self._write(self._release())
        dropped = []
        for vc in (VC_REQUEST, VC_RESPONSE):
            staged = self.staged[vc]
            if staged is not None and not staged.tail:
                dropped.append(staged)
                self.staged[vc] = None
            self.waiting[vc] = False
            self.length[vc] = 0
            self.words[vc] = 0
        return written, dropped


class LocalOutput:
    """Local output toward the chiplet: link-down sink and stale-response filter."""

    def __init__(self, tile):
        self.tile = tile
        self.link_up = True
        self.generation = 0
        self.discarding = [False, False]

    def accept(self, flit):
        """Returns (delivered flit or None, link-down ERROR flit for local input VC 1 or None)."""
        vc = flit.vc
        if not self.link_up:
            self.discarding[vc] = False
            if flit.head and vc == VC_REQUEST:
                request = decode_head(flit.data)
                answer = Head(dest=request.src, src=request.dest, opcode=OP_ERROR, length=0,
                              tag=request.tag, address=request.address,
                              generation=request.generation)
                return None, Flit(VC_RESPONSE, TYPE_HEAD_TAIL, encode_head(answer))
            return None, None
        if flit.head and vc == VC_RESPONSE:
            stale = decode_head(flit.data).generation != self.generation
            self.discarding[vc] = stale and not flit.tail
            return (None if stale else flit), None
        if self.discarding[vc]:
            if flit.tail:
                self.discarding[vc] = False
            return None, None
        return flit, None


class SlotCredits:
    """Local input slot credits released from live occupancy, one VC."""

    def __init__(self, depth=LOCAL_DEPTH):
        self.depth = depth
        self.outstanding = 0
        self.occupancy = 0
        self.held = 0

    def release(self):
        free = self.depth - self.occupancy - self.held - self.outstanding
        if free > 0:
            self.outstanding += 1
            return True
        return False

    def arrive(self):
        assert self.outstanding > 0, "flit without a credit"
        self.outstanding -= 1
        self.occupancy += 1

    def check(self):
        assert 0 <= self.outstanding + self.occupancy + self.held <= self.depth
