"""Control block tests"""

import unittest

from noc_control import (
    CTRL, EPOCH_PERIOD, LOG_DEPTH, LOG_HI, LOG_LO, LOST, POLICY_ALL, STATUS, AhbMaster,
    ControlBlock, relay_delay,
)
from noc_fields import Record, decode_record, encode_record


def record(tile_tag, lost=0):
    return encode_record(Record(address=tile_tag, dest=1, src=2, opcode=0, vc=0, reason=6,
                                lost=lost))


class ControlTest(unittest.TestCase):
    def setUp(self):
        self.block = ControlBlock()
        self.ahb = AhbMaster(self.block)
        self.ahb.idle(2)

    def test_transfer_in_reset_window_is_ignored(self):
        block = ControlBlock()
        ahb = AhbMaster(block)
        ahb.write(CTRL, 1)
        self.assertEqual(block.ctrl, 0)
        self.assertEqual(ahb.read(CTRL), 0)
        ahb.write(CTRL, 1)
        self.assertEqual(ahb.read(CTRL), 1)

    def test_policy_relay(self):
        self.ahb.write(0x0200 * 5 + 4 * 0x42, 0x1234)
        self.ahb.write(POLICY_ALL + 4 * 2, 0x80000000)
        writes = self.block.tile_writes
        self.assertEqual(writes[0][1:], (5, 0x42, 0x1234))
        self.assertEqual(len(writes), 9)
        delays = {tile: cycle for cycle, tile, _, _ in writes[1:]}
        self.assertEqual(delays[0] - delays[4], 1)
        self.assertEqual(relay_delay(4), 1)
        self.assertEqual(self.ahb.read(0x0200 * 5 + 4 * 0x42), 0)

    def test_log_round_robin_and_pop(self):
        valid = [True] * 8
        records = [record(tile) for tile in range(8)]
        acked = [self.block.step(record_valid=valid, records=records)[1] for _ in range(10)]
        self.assertEqual(acked, [0, 1, 2, 3, 4, 5, 6, 7, 0, 1])
        self.assertEqual(self.ahb.read(STATUS), 10)
        low = self.ahb.read(LOG_LO)
        self.assertEqual(self.ahb.read(STATUS), 10)
        high = self.ahb.read(LOG_HI)
        self.assertEqual(self.ahb.read(STATUS), 9)
        entry = decode_record(low | high << 32)
        self.assertEqual((entry.tile, entry.address), (0, 0))
        self.assertEqual(decode_record(self.ahb.read(LOG_HI) << 32).tile, 1)

    def test_full_log_counts_lost(self):
        valid = [False] * 8
        valid[3] = True
        records = [record(0, lost=4)] * 8
        for _ in range(LOG_DEPTH + 2):
            self.block.step(record_valid=valid, records=records)
        self.assertEqual(self.ahb.read(STATUS), LOG_DEPTH)
        self.assertEqual(self.ahb.read(LOST), 4 * (LOG_DEPTH + 2) + 2)
        self.ahb.write(LOST, 0)
        self.assertEqual(self.ahb.read(LOST), 0)

    def test_pop_and_arrival_when_full(self):
        valid = [True] + [False] * 7
        records = [record(0)] * 8
        for _ in range(LOG_DEPTH):
            self.block.step(record_valid=valid, records=records)
        self.block.step(hsel=True, htrans=2, haddr=LOG_HI)
        self.block.step(record_valid=valid, records=records)
        self.assertEqual(self.ahb.read(STATUS), LOG_DEPTH)
        self.assertEqual(self.ahb.read(LOST), 0)

    def test_empty_log_reads_zero(self):
        self.assertEqual(self.ahb.read(LOG_LO), 0)
        self.assertEqual(self.ahb.read(LOG_HI), 0)
        self.assertEqual(self.ahb.read(STATUS), 0)

    def test_interrupt(self):
        valid = [False] * 7 + [True]
        self.block.step(record_valid=valid, records=[record(0)] * 8)
        self.ahb.idle(2)
        self.assertFalse(self.block.irq)
        self.ahb.write(CTRL, 1)
        self.ahb.idle(1)
        self.assertTrue(self.block.irq)
        self.ahb.read(LOG_HI)
        self.ahb.idle(1)
        self.assertFalse(self.block.irq)

    def test_epoch_period(self):
        self.ahb.write(EPOCH_PERIOD, 3)
        start = self.block.cycle
        self.ahb.idle(12)
        pulses = sorted({cycle for cycle, tile in self.block.tile_epochs if tile == 7})
        self.assertEqual([later - earlier for earlier, later in zip(pulses, pulses[1:])], [4, 4])
        self.assertGreaterEqual(pulses[0], start)
        self.ahb.write(EPOCH_PERIOD, 0)
        count = len(self.block.tile_epochs)
        self.ahb.idle(10)
        self.assertEqual(len(self.block.tile_epochs), count)

    def test_unmapped_reads_zero(self):
        self.assertEqual(self.ahb.read(0x2018), 0)
        self.ahb.write(CTRL, 0xFFFFFFFF)
        self.assertEqual(self.ahb.read(CTRL), 3)


if __name__ == "__main__":
    unittest.main()
