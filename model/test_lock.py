"""Policy lock tests"""

import unittest

from noc_control import (
    CTRL, EPOCH_PERIOD, HTRANS_NONSEQ, LOG_HI, LOST, POLICY_ALL, POLICY_STRIDE, STATUS, AhbMaster,
    ControlBlock, relay_delay,
)
from noc_fields import Record, encode_record

LOCK = 0x2


def tile_word(tile, word):
    return POLICY_STRIDE * tile + 4 * word


class LockTest(unittest.TestCase):
    def setUp(self):
        self.block = ControlBlock()
        self.ahb = AhbMaster(self.block)
        self.ahb.idle(2)

    def back_to_back(self, writes):
        """Writes with no idle cycle between them: each data phase overlaps the next address."""
        data = 0
        for address, value in writes:
            self.block.step(hsel=True, htrans=HTRANS_NONSEQ, hwrite=True, haddr=address, hwdata=data)
            data = value
        self.block.step(hwdata=data)

    def pulses(self, tile=0):
        return sorted(cycle for cycle, pulsed in self.block.tile_epochs if pulsed == tile)

    def test_only_a_ctrl_write_with_bit_1_sets_it(self):
        self.assertEqual(self.ahb.read(CTRL), 0)
        for address in (LOST, STATUS, LOG_HI, 0x2018):
            self.ahb.write(address, 0xFFFFFFFF)
        self.ahb.write(CTRL, 0xFFFFFFFD)
        self.assertEqual(self.ahb.read(CTRL), 1)
        self.ahb.write(CTRL, 0)
        self.assertEqual(self.ahb.read(CTRL), 0)
        self.ahb.write(CTRL, LOCK)
        self.assertEqual(self.ahb.read(CTRL), LOCK)

    def test_writes_with_bit_1_clear_leave_it_set(self):
        self.ahb.write(CTRL, LOCK | 1)
        for value, expected in ((0, 2), (0xFFFFFFFD, 3), (1, 3), (2, 2)):
            self.ahb.write(CTRL, value)
            self.assertEqual(self.ahb.read(CTRL), expected)

    def test_policy_writes_are_dropped(self):
        self.ahb.write(CTRL, LOCK)
        self.ahb.write(tile_word(3, 2), 0x80FF0101)
        self.ahb.write(POLICY_ALL + 4 * 64, 0x00050005)
        self.ahb.write(POLICY_ALL + 4 * 65, 0x80000000)
        self.ahb.idle(4)
        self.assertEqual(self.block.tile_writes, [])

    def test_epoch_timer_keeps_its_course(self):
        self.ahb.write(EPOCH_PERIOD, 9)
        self.ahb.write(CTRL, LOCK)
        self.ahb.idle(20)
        before = self.pulses()
        self.ahb.write(EPOCH_PERIOD, 0)
        self.ahb.write(EPOCH_PERIOD, 3)
        self.ahb.idle(30)
        self.assertEqual(self.ahb.read(EPOCH_PERIOD), 9)
        after = self.pulses()
        self.assertGreater(len(after), len(before) + 2)
        self.assertEqual({later - earlier for earlier, later in zip(after, after[1:])}, {10})

    def test_write_in_the_next_data_phase_is_dropped(self):
        self.back_to_back([(CTRL, LOCK), (tile_word(0, 6), 0x80FF0101), (EPOCH_PERIOD, 5)])
        self.ahb.idle(4)
        self.assertEqual(self.block.tile_writes, [])
        self.assertEqual(self.ahb.read(EPOCH_PERIOD), 0)

    def test_earlier_write_lands_in_every_tile(self):
        self.back_to_back([(POLICY_ALL + 4 * 6, 0x80FF0101), (CTRL, LOCK)])
        start = self.block.cycle
        self.ahb.idle(4)
        landed = {tile: cycle for cycle, tile, word, data in self.block.tile_writes if word == 6}
        self.assertEqual(sorted(landed), list(range(8)))
        for tile, cycle in landed.items():
            self.assertEqual(cycle, start - 2 + relay_delay(tile))

    def test_ctrl_read_right_after_the_lock_write(self):
        self.block.step(hsel=True, htrans=HTRANS_NONSEQ, hwrite=True, haddr=CTRL)
        self.block.step(hsel=True, htrans=HTRANS_NONSEQ, hwrite=False, haddr=CTRL, hwdata=LOCK | 1)
        hrdata, _ = self.block.step()
        self.assertEqual(hrdata, 3)

    def test_log_lost_and_interrupt_still_work(self):
        self.ahb.write(CTRL, LOCK)
        valid = [True] + [False] * 7
        records = [encode_record(Record(address=0x40, dest=1, src=0, opcode=0, vc=0, reason=6, lost=3))] * 8
        self.block.step(record_valid=valid, records=records)
        self.ahb.write(CTRL, LOCK | 1)
        self.ahb.idle(1)
        self.assertTrue(self.block.irq)
        self.assertEqual(self.ahb.read(STATUS), 1)
        self.assertEqual(self.ahb.read(LOST), 3)
        self.ahb.write(LOST, 0)
        self.assertEqual(self.ahb.read(LOST), 0)
        self.ahb.read(LOG_HI)
        self.ahb.idle(1)
        self.assertFalse(self.block.irq)
        self.assertEqual(self.ahb.read(CTRL), 3)

    def test_only_the_fabric_reset_clears_it(self):
        self.ahb.write(CTRL, LOCK)
        self.block.reset()
        self.ahb.write(CTRL, LOCK)
        self.assertEqual(self.ahb.read(CTRL), 0)
        self.ahb.write(EPOCH_PERIOD, 0x66)
        self.assertEqual(self.ahb.read(EPOCH_PERIOD), 0x66)
        self.ahb.write(tile_word(5, 2), 0x80FF0101)
        self.ahb.idle(4)
        self.assertEqual([write[1:] for write in self.block.tile_writes], [(5, 2, 0x80FF0101)])


if __name__ == "__main__":
    unittest.main()
