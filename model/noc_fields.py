"""Flit and record fields"""

from dataclasses import dataclass, replace

# flit types
TYPE_BODY = 0
TYPE_HEAD = 1
TYPE_TAIL = 2
TYPE_HEAD_TAIL = 3

# virtual channels
VC_REQUEST = 0
VC_RESPONSE = 1

# opcodes
OP_READ = 0
OP_WRITE = 1
OP_READ_DATA = 2
OP_WRITE_ACK = 3
OP_ERROR = 4
REQUEST_OPCODES = (OP_READ, OP_WRITE)
RESPONSE_OPCODES = (OP_READ_DATA, OP_WRITE_ACK, OP_ERROR)
SINGLE_FLIT_OPCODES = (OP_READ, OP_WRITE_ACK, OP_ERROR)

# violation reasons, in the order the monitor tries them
REASON_NONE = 0
REASON_FRAMING = 1
REASON_CLASS = 2
REASON_SOURCE = 3
REASON_SELF = 4
REASON_BOUNDARY = 5
REASON_NO_ENTRY = 6
REASON_RATE = 7
REASON_NAMES = {
    REASON_NONE: "ALLOWED",
    REASON_FRAMING: "FRAMING",
    REASON_CLASS: "CLASS",
    REASON_SOURCE: "SOURCE",
    REASON_SELF: "SELF",
    REASON_BOUNDARY: "BOUNDARY",
    REASON_NO_ENTRY: "NO_ENTRY",
    REASON_RATE: "RATE",
}

# sizes
TILE_COUNT = 8
ADDRESS_MASK = (1 << 40) - 1
PAGE_MASK = (1 << 28) - 1
GENERATION_MASK = 0xF
ERROR_TAIL_DATA = (1 << 64) - 1
LOST_MAX = 255


def is_head(flit_type):
    return bool(flit_type & 1)


def is_tail(flit_type):
    return bool(flit_type & 2)


def tile_x(tile):
    return tile & 3


def tile_y(tile):
    return (tile >> 2) & 1


def tile_number(x, y):
    return 4 * y + x


@dataclass(frozen=True)
class Head:
    dest: int
    src: int
    opcode: int
    length: int = 0
    tag: int = 0
    address: int = 0
    generation: int = 0

    @property
    def page(self):
        return (self.address >> 12) & PAGE_MASK

    @property
    def words(self):
        return self.length + 1

    def with_generation(self, generation):
        return replace(self, generation=generation & GENERATION_MASK)


def encode_head(head):
    data = head.dest & 7
    data |= (head.src & 7) << 3
    data |= (head.opcode & 7) << 6
    data |= (head.length & 7) << 9
    data |= (head.tag & 0xFF) << 12
    data |= (head.address & ADDRESS_MASK) << 20
    data |= (head.generation & GENERATION_MASK) << 60
    return data


def decode_head(data):
    return Head(
        dest=data & 7,
        src=(data >> 3) & 7,
        opcode=(data >> 6) & 7,
        length=(data >> 9) & 7,
        tag=(data >> 12) & 0xFF,
        address=(data >> 20) & ADDRESS_MASK,
        generation=(data >> 60) & GENERATION_MASK,
    )


def stamp_generation(data, generation):
    return (data & ~(GENERATION_MASK << 60)) | ((generation & GENERATION_MASK) << 60)


@dataclass(frozen=True)
class Flit:
    vc: int
    flit_type: int
    data: int

    @property
    def head(self):
        return is_head(self.flit_type)

    @property
    def tail(self):
        return is_tail(self.flit_type)


@dataclass(frozen=True)
class Record:
    address: int
    dest: int
    src: int
    opcode: int
    vc: int
    reason: int
    lost: int = 0
    tile: int = 0


def encode_record(record):
    data = record.address & ADDRESS_MASK
    data |= (record.dest & 7) << 40
    data |= (record.src & 7) << 43
    data |= (record.opcode & 7) << 46
    data |= (record.vc & 1) << 49
    data |= (record.reason & 7) << 50
    data |= (min(record.lost, LOST_MAX) & 0xFF) << 53
    data |= (record.tile & 7) << 61
    return data


def decode_record(data):
    return Record(
        address=data & ADDRESS_MASK,
        dest=(data >> 40) & 7,
        src=(data >> 43) & 7,
        opcode=(data >> 46) & 7,
        vc=(data >> 49) & 1,
        reason=(data >> 50) & 7,
        lost=(data >> 53) & 0xFF,
        tile=(data >> 61) & 7,
    )


def record_lost(data):
    return (data >> 53) & 0xFF


def set_record_tile(data, tile):
    return (data & ~(7 << 61)) | ((tile & 7) << 61)


def record_for(flit, reason):
    """Record of a denied flit; a stray body flit is decoded as if it were a head."""
    fields = decode_head(flit.data)
    return Record(
        address=fields.address,
        dest=fields.dest,
        src=fields.src,
        opcode=fields.opcode,
        vc=flit.vc,
        reason=reason,
    )


def error_response(request, generation):
    """Single-flit ERROR answer to a denied request head, as a Head."""
    return Head(
        dest=request.src,
        src=request.dest,
        opcode=OP_ERROR,
        length=0,
        tag=request.tag,
        address=request.address,
        generation=generation,
    )
