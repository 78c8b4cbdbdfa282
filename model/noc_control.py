"""Control block: AHB registers, violation log and epoch timer"""

from collections import deque

from noc_fields import TILE_COUNT, record_lost, set_record_tile, tile_y

LOG_DEPTH = 16
LOST_LIMIT = (1 << 32) - 1
RESET_HOLD_CYCLES = 2

POLICY_BASE = 0x0000
POLICY_STRIDE = 0x200
POLICY_ALL = 0x1000
CTRL = 0x2000
STATUS = 0x2004
LOST = 0x2008
EPOCH_PERIOD = 0x200C
LOG_LO = 0x2010
LOG_HI = 0x2014

HTRANS_NONSEQ = 2
HTRANS_SEQ = 3

CTRL_IRQ_ENABLE = 0x1
CTRL_LOCK = 0x2


def relay_delay(tile):
    """Cycles from the control block's write or epoch to the tile's cfg port."""
    return 1 if tile_y(tile) == 1 else 2


class ViolationLog:
    def __init__(self):
        self.entries = deque()
        self.pointer = 0
        self.lost = 0

    def pick(self, valid):
        """Round-robin choice among the tiles whose record register is full."""
        for offset in range(TILE_COUNT):
            tile = (self.pointer + offset) % TILE_COUNT
            if valid[tile]:
                return tile
        return None

    def step(self, valid, records, pop):
        """One cycle; returns the tile acknowledged, or None."""
        tile = self.pick(valid)
        if pop and self.entries:
            self.entries.popleft()
        if tile is None:
            return None
        self.pointer = (tile + 1) % TILE_COUNT
        data = set_record_tile(records[tile], tile)
        added = record_lost(data)
        if len(self.entries) < LOG_DEPTH:
            self.entries.append(data)
        else:
            added += 1
        self.lost = min(self.lost + added, LOST_LIMIT)
        return tile


class ControlBlock:
    """AHB-Lite slave with zero-wait data phases, cycle by cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.log = ViolationLog()
        self.ctrl = 0
        self.lock = False
        self.epoch_period = 0
        self.epoch_counter = 0
        self.irq = False
        self.data_phase = None
        self.cycles_since_reset = 0
        self.cycle = 0
        self.tile_writes = []
        self.tile_epochs = []

    def in_reset(self):
        return self.cycles_since_reset < RESET_HOLD_CYCLES

    def read_value(self, address):
        if address == CTRL:
            return self.ctrl | (CTRL_LOCK if self.lock else 0)
        if address == STATUS:
            return len(self.log.entries)
        if address == LOST:
            return self.log.lost
        if address == EPOCH_PERIOD:
            return self.epoch_period
        if address == LOG_LO:
            return self.log.entries[0] & 0xFFFFFFFF if self.log.entries else 0
        if address == LOG_HI:
            return self.log.entries[0] >> 32 if self.log.entries else 0
        return 0

    def step(self, hsel=False, htrans=0, hwrite=False, haddr=0, hwdata=0,
             record_valid=None, records=None):
        """One fabric cycle. Returns (hrdata, tile acknowledged or None)."""
        record_valid = record_valid or [False] * TILE_COUNT
        records = records or [0] * TILE_COUNT
        hrdata = 0
        pop = False
        clear_lost = False
        irq_next = bool(self.ctrl & CTRL_IRQ_ENABLE) and bool(self.log.entries)

        # data phase of the transfer started last cycle
        if self.data_phase is not None:
            address, write = self.data_phase
            if write:
                self._write(address, hwdata & 0xFFFFFFFF)
                clear_lost = address == LOST
            else:
                hrdata = self.read_value(address)
                pop = address == LOG_HI

        # address phase, ignored while the synchronized reset is held
        started = hsel and htrans in (HTRANS_NONSEQ, HTRANS_SEQ) and not self.in_reset()
        self.data_phase = (haddr & 0xFFFC, bool(hwrite)) if started else None

        # log, lost count and epoch timer
        if clear_lost:
            self.log.lost = 0
        acked = self.log.step(record_valid, records, pop)
        self._epoch_timer()
        self.irq = irq_next
        self.cycles_since_reset += 1
        self.cycle += 1
        return hrdata, acked

    def guarded(self, address):
        """A write to POLICY, POLICY_ALL or EPOCH_PERIOD, which the lock drops."""
        return address < POLICY_ALL + POLICY_STRIDE or address == EPOCH_PERIOD

    def _write(self, address, data):
        if self.lock and self.guarded(address):
            return
        if address < POLICY_ALL:
            tile = address // POLICY_STRIDE
            word = (address % POLICY_STRIDE) >> 2
            self._send_policy([tile], word, data)
        elif address < POLICY_ALL + POLICY_STRIDE:
            word = (address - POLICY_ALL) >> 2
            self._send_policy(range(TILE_COUNT), word, data)
        elif address == CTRL:
            self.ctrl = data & CTRL_IRQ_ENABLE
            self.lock = self.lock or bool(data & CTRL_LOCK)
        elif address == EPOCH_PERIOD:
            self.epoch_period = data
            self.epoch_counter = 0

    def _send_policy(self, tiles, word, data):
        for tile in tiles:
            self.tile_writes.append((self.cycle + relay_delay(tile), tile, word & 0x7F, data))

    def _epoch_timer(self):
        if self.epoch_period == 0:
            self.epoch_counter = 0
            return
        if self.epoch_counter == self.epoch_period:
            self.epoch_counter = 0
            for tile in range(TILE_COUNT):
                self.tile_epochs.append((self.cycle + relay_delay(tile), tile))
        else:
            self.epoch_counter += 1


class AhbMaster:
    """Issues single transfers with an idle cycle between them, for tests."""

    def __init__(self, block):
        self.block = block

    def idle(self, cycles=1, **records):
        results = []
        for _ in range(cycles):
            results.append(self.block.step(**records))
        return results

    def write(self, address, data, **records):
        self.block.step(hsel=True, htrans=HTRANS_NONSEQ, hwrite=True, haddr=address, **records)
        self.block.step(hwdata=data, **records)

    def read(self, address, **records):
        self.block.step(hsel=True, htrans=HTRANS_NONSEQ, hwrite=False, haddr=address, **records)
        hrdata, _ = self.block.step(**records)
        return hrdata
