"""Credit loop and header latency, cycle by cycle"""

from collections import deque

from noc_route import hop_count

CREDIT_LOOP_CYCLES = 5
MONITOR_STAGES = 3
HOP_CYCLES = 3
HEADER_LIMIT_CYCLES = 7


class Path:
    """One VC on a contention-free path of `hops` mesh links, source monitor included.

    Buffer 0 is the source tile's local input VC, buffer i (i >= 1) the mesh input
    VC of the i-th tile downstream. Link i runs from tile i to tile i + 1.
    """

    def __init__(self, hops, depth):
        self.hops = hops
        self.depth = depth
        self.buffers = [deque() for _ in range(hops + 1)]
        self.credits = [depth] * hops
        self.credit_in = [0] * hops
        self.credit_out = [0] * hops
        self.out_reg = [None] * hops
        self.link_reg = [None] * hops
        self.m1 = None
        self.m2 = None
        self.cycle = 0
        self.delivered = []
        self.peak_occupancy = [0] * (hops + 1)

    def step(self, inject=None):
        """One fabric cycle; `inject` is held in the local input register this cycle."""
        credits_next = list(self.credits)
        out_next = [None] * self.hops
        credit_out_next = [0] * self.hops

        # allocation and traversal at every tile
        for tile, buffer in enumerate(self.buffers):
            if tile == self.hops:
                if buffer:
                    self.delivered.append((buffer.popleft(), self.cycle + 1))
                    if tile > 0:
                        credit_out_next[tile - 1] = 1
                continue
            available = self.credits[tile] + self.credit_in[tile]
            credits_next[tile] = available
            if buffer and available > 0:
                out_next[tile] = buffer.popleft()
                credits_next[tile] = available - 1
                if tile > 0:
                    credit_out_next[tile - 1] = 1

        # link registers write the downstream buffers
        for link in range(self.hops):
            if self.link_reg[link] is not None:
                self.buffers[link + 1].append(self.link_reg[link])
                assert len(self.buffers[link + 1]) <= self.depth, "buffer overflow"

        # the M2 register writes the local input buffer
        if self.m2 is not None:
            self.buffers[0].append(self.m2)

        # clock edge
        self.m2 = self.m1
        self.m1 = inject
        self.link_reg = self.out_reg
        self.out_reg = out_next
        self.credit_in = self.credit_out
        self.credit_out = credit_out_next
        self.credits = credits_next
        for tile, buffer in enumerate(self.buffers):
            self.peak_occupancy[tile] = max(self.peak_occupancy[tile], len(buffer))
        for link in range(self.hops):
            assert 0 <= self.credits[link] <= self.depth
        self.cycle += 1


def header_latency(src, dest):
    """Cycles from the local input register to the destination's local output register."""
    return MONITOR_STAGES + 1 + HOP_CYCLES * hop_count(src, dest)


def first_mesh_output_latency():
    """Cycles from the local input register to the first mesh output register."""
    return MONITOR_STAGES + 1


def simulate_latency(hops, depth=8):
    path = Path(hops, depth)
    path.step(inject="head")
    while not path.delivered:
        path.step()
    return path.delivered[0][1]


def stream_rate(depth, hops=1, flits=400):
    """Flits per cycle that one VC sustains over `hops` links when the source never waits."""
    path = Path(hops, depth)
    sent = 0
    while len(path.delivered) < flits:
        # the local input buffer is kept from growing without bound
        ready = len(path.buffers[0]) < 2 * path.depth
        path.step(inject=sent if ready and sent < flits else None)
        if ready and sent < flits:
            sent += 1
    times = [cycle for _, cycle in path.delivered]
    order = [flit for flit, _ in path.delivered]
    assert order == list(range(flits)), "flits reordered or lost"
    half = flits // 2
    return (flits - half) / (times[-1] - times[half - 1])


def expected_rate(depth):
    return min(1.0, depth / CREDIT_LOOP_CYCLES)
