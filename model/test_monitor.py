"""Monitor model tests"""

import unittest

from noc_fields import (
    ERROR_TAIL_DATA, OP_ERROR, OP_READ, OP_READ_DATA, OP_WRITE, OP_WRITE_ACK, REASON_BOUNDARY,
    REASON_CLASS, REASON_FRAMING, REASON_NO_ENTRY, REASON_NONE, REASON_RATE, REASON_SELF, REASON_SOURCE,
    TYPE_BODY, TYPE_HEAD, TYPE_HEAD_TAIL, TYPE_TAIL, VC_REQUEST, VC_RESPONSE, Flit, Head,
    decode_head, decode_record, encode_head,
)
from noc_monitor import (
    LocalOutput, Monitor, PolicyTables, SlotCredits, TokenBucket, bucket_address,
    bucket_word0, bucket_word1, crosses_page, head_reason, range_address, range_word2,
)

ME = 5
PEER = 6


def read_flit(address, src=ME, dest=PEER, tag=0, length=0, generation=0xA):
    head = Head(dest=dest, src=src, opcode=OP_READ, length=length, tag=tag,
                address=address, generation=generation)
    return Flit(VC_REQUEST, TYPE_HEAD_TAIL, encode_head(head))


def program(monitor, entry, base, limit, mask=1 << ME, dest=PEER, read=True, write=True):
    monitor.tables.write(range_address(entry, 0), base)
    monitor.tables.write(range_address(entry, 1), limit)
    monitor.tables.write(range_address(entry, 2), range_word2(mask, dest, read, write))


def send(monitor, flit, **kwargs):
    monitor.step(flit=flit, **kwargs)
    return monitor.step(record_ack=True)


class OrderTest(unittest.TestCase):
    def reason(self, vc=VC_REQUEST, flit_type=None, opened=False, allows=True, blocks=False,
               **fields):
        values = dict(dest=PEER, src=ME, opcode=OP_READ if vc == VC_REQUEST else OP_READ_DATA)
        values.update(fields)
        if flit_type is None:
            flit_type = TYPE_HEAD if values["opcode"] in (OP_WRITE, OP_READ_DATA) else TYPE_HEAD_TAIL
        return head_reason(vc, flit_type, Head(**values), ME, opened, allows, blocks)

    def test_first_reason_wins(self):
        self.assertEqual(self.reason(opened=True, opcode=7, src=1, dest=ME), REASON_FRAMING)
        self.assertEqual(self.reason(opcode=OP_READ_DATA, src=1, dest=ME), REASON_CLASS)
        self.assertEqual(self.reason(src=1, dest=ME), REASON_SOURCE)
        self.assertEqual(self.reason(dest=ME, address=0xFF8, length=1), REASON_SELF)
        self.assertEqual(self.reason(address=0xFF8, length=1, allows=False), REASON_BOUNDARY)
        self.assertEqual(self.reason(allows=False, blocks=True), REASON_NO_ENTRY)
        self.assertEqual(self.reason(blocks=True), REASON_RATE)
        self.assertEqual(self.reason(), REASON_NONE)

    def test_responses_skip_policy(self):
        self.assertEqual(self.reason(vc=VC_RESPONSE, allows=False, blocks=True,
                                     address=0xFF8, length=7), REASON_NONE)
        self.assertEqual(self.reason(vc=VC_RESPONSE, opcode=OP_WRITE), REASON_CLASS)

    def test_class_covers_flit_type(self):
        self.assertEqual(self.reason(flit_type=TYPE_HEAD), REASON_CLASS)
        self.assertEqual(self.reason(opcode=OP_WRITE, flit_type=TYPE_HEAD_TAIL), REASON_CLASS)
        self.assertEqual(self.reason(opcode=OP_WRITE), REASON_NONE)
        self.assertEqual(self.reason(vc=VC_RESPONSE, flit_type=TYPE_HEAD_TAIL), REASON_CLASS)
        self.assertEqual(self.reason(vc=VC_RESPONSE, opcode=OP_WRITE_ACK, flit_type=TYPE_HEAD),
                         REASON_CLASS)
        self.assertEqual(self.reason(vc=VC_RESPONSE, opcode=OP_ERROR, flit_type=TYPE_HEAD),
                         REASON_CLASS)
        self.assertEqual(self.reason(vc=VC_RESPONSE, opcode=OP_ERROR), REASON_NONE)

    def test_alignment(self):
        self.assertEqual(self.reason(address=0x1004), REASON_BOUNDARY)
        self.assertEqual(self.reason(address=0x1001, allows=False), REASON_BOUNDARY)
        self.assertEqual(self.reason(address=0x1008), REASON_NONE)
        self.assertEqual(self.reason(vc=VC_RESPONSE, address=0x1001), REASON_NONE)

    def test_page_crossing(self):
        self.assertFalse(crosses_page(Head(0, 0, OP_READ, length=0, address=0xFF8)))
        self.assertTrue(crosses_page(Head(0, 0, OP_READ, length=1, address=0xFF8)))
        self.assertFalse(crosses_page(Head(0, 0, OP_READ, length=7, address=0xFC0)))
        self.assertTrue(crosses_page(Head(0, 0, OP_READ, length=7, address=0xFC8)))
        self.assertFalse(crosses_page(Head(0, 0, OP_READ, length=1, address=0x1FF7)))


class TableTest(unittest.TestCase):
    def test_reset_denies_all(self):
        tables = PolicyTables()
        self.assertFalse(tables.table_allows(decode_head(read_flit(0).data)))

    def test_staging_commits_on_word_two(self):
        tables = PolicyTables()
        tables.write(range_address(3, 0), 0x10)
        tables.write(range_address(3, 1), 0x20)
        head = decode_head(read_flit(0x15000).data)
        self.assertFalse(tables.table_allows(head))
        tables.write(range_address(3, 3), 0xFFFFFFFF)
        self.assertFalse(tables.table_allows(head))
        tables.write(range_address(9, 2), range_word2(1 << ME, PEER, True, False))
        self.assertTrue(tables.table_allows(head))
        self.assertEqual(tables.entries[9].base, 0x10)
        self.assertFalse(tables.entries[3].valid)

    def test_bucket_commit(self):
        tables = PolicyTables()
        tables.write(bucket_address(0), bucket_word0(3, 9))
        self.assertEqual(tables.bucket, TokenBucket())
        self.assertTrue(tables.write(bucket_address(1), bucket_word1(4, True)))
        self.assertEqual(tables.bucket, TokenBucket(refill=3, depth=9, count=4, enable=True))

    def test_bucket_rule(self):
        bucket = TokenBucket(refill=3, depth=5, count=4, enable=True)
        self.assertEqual(bucket.next_count(take=True, epoch=True), 5)
        self.assertEqual(bucket.next_count(take=True, epoch=False), 3)
        bucket.count = 9
        self.assertEqual(bucket.next_count(take=False, epoch=False), 5)


class MonitorTest(unittest.TestCase):
    def setUp(self):
        self.monitor = Monitor(ME)
        program(self.monitor, 0, 0x100, 0x1FF)

    def test_allowed_head_is_stamped(self):
        out = send(self.monitor, read_flit(0x100000))
        self.assertEqual(out.reason, REASON_NONE)
        self.assertEqual(decode_head(out.forwarded.data).generation, 0)
        self.assertEqual(out.forwarded.data >> 60, 0)

    def test_denied_request_is_answered_and_recorded(self):
        out = send(self.monitor, read_flit(0x900120, tag=0x77))
        self.assertEqual(out.reason, REASON_NO_ENTRY)
        answer = decode_head(out.response.data)
        self.assertEqual((answer.dest, answer.src, answer.opcode, answer.tag, answer.address),
                         (ME, PEER, OP_ERROR, 0x77, 0x900120))
        self.assertEqual(out.response.flit_type, TYPE_HEAD_TAIL)
        self.assertEqual(out.response.vc, VC_RESPONSE)
        record = decode_record(out.record_entered)
        self.assertEqual((record.reason, record.address, record.vc), (REASON_NO_ENTRY, 0x900120, 0))
        self.assertEqual(self.monitor.held_slots(), 1)
        self.monitor.pop_error()
        self.assertEqual(self.monitor.held_slots(), 0)

    def test_denied_response_is_not_answered(self):
        head = Head(dest=PEER, src=2, opcode=OP_WRITE_ACK)
        out = send(self.monitor, Flit(VC_RESPONSE, TYPE_HEAD_TAIL, encode_head(head)))
        self.assertEqual(out.reason, REASON_SOURCE)
        self.assertIsNone(out.response)
        self.assertEqual(self.monitor.held_slots(), 0)

    def test_denied_packet_dropped_to_tail(self):
        head = Head(dest=PEER, src=ME, opcode=OP_WRITE, length=1, address=0x900000)
        self.assertEqual(send(self.monitor, Flit(0, TYPE_HEAD, encode_head(head))).reason,
                         REASON_NO_ENTRY)
        self.assertTrue(send(self.monitor, Flit(0, TYPE_BODY, 1)).silent_drop)
        self.assertTrue(send(self.monitor, Flit(0, TYPE_TAIL, 2)).silent_drop)
        self.assertEqual(send(self.monitor, Flit(0, TYPE_BODY, 3)).reason, REASON_FRAMING)

    def move_entry(self, cycles_before):
        self.monitor.tables.write(range_address(0, 0), 0x300)
        self.monitor.tables.write(range_address(0, 1), 0x3FF)
        commit = (range_address(0, 2), range_word2(1 << ME, PEER, True, True))
        if cycles_before == 0:
            self.monitor.step(flit=read_flit(0x100000), cfg_write=commit)
        else:
            self.monitor.step(cfg_write=commit)
            for _ in range(cycles_before - 1):
                self.monitor.step()
            self.monitor.step(flit=read_flit(0x100000))
        return self.monitor.step().reason

    def test_write_in_compare_cycle_leaves_old_entry(self):
        self.assertEqual(self.move_entry(0), REASON_NONE)
        self.assertEqual(send(self.monitor, read_flit(0x100000)).reason, REASON_NO_ENTRY)

    def test_write_one_cycle_before_compare_leaves_old_entry(self):
        self.assertEqual(self.move_entry(1), REASON_NONE)

    def test_write_two_cycles_before_compare_takes_new_entry(self):
        self.assertEqual(self.move_entry(2), REASON_NO_ENTRY)
        self.assertEqual(send(self.monitor, read_flit(0x300000)).reason, REASON_NONE)

    def test_rate_and_refill(self):
        self.monitor.tables.write(bucket_address(0), bucket_word0(1, 2))
        self.monitor.tables.write(bucket_address(1), bucket_word1(1, True))
        self.assertEqual(send(self.monitor, read_flit(0x100000)).reason, REASON_NONE)
        self.assertEqual(send(self.monitor, read_flit(0x100000)).reason, REASON_RATE)
        self.monitor.step(epoch=True)
        self.assertEqual(send(self.monitor, read_flit(0x100000)).reason, REASON_NONE)

    def write_packet(self, length, words, tag=0x31):
        head = Head(dest=PEER, src=ME, opcode=OP_WRITE, length=length, tag=tag, address=0x100040)
        outs = [send(self.monitor, Flit(0, TYPE_HEAD, encode_head(head)))]
        for index in range(words):
            flit_type = TYPE_TAIL if index == words - 1 else TYPE_BODY
            outs.append(send(self.monitor, Flit(0, flit_type, 0x100 + index)))
        return outs

    def test_packet_cut_at_its_length(self):
        outs = self.write_packet(length=1, words=5)
        self.assertEqual([out.forwarded.flit_type for out in outs[:3]], [TYPE_HEAD, TYPE_BODY, TYPE_TAIL])
        self.assertEqual(outs[2].forwarded.data, 0x101)
        self.assertEqual(outs[3].reason, REASON_FRAMING)
        self.assertIsNone(outs[3].forwarded)
        self.assertIsNone(outs[3].response)
        record = decode_record(outs[3].record_entered)
        self.assertEqual((record.reason, record.opcode, record.address, record.src, record.dest),
                         (REASON_FRAMING, OP_WRITE, 0x100040, ME, PEER))
        self.assertTrue(outs[4].silent_drop)
        self.assertTrue(outs[5].silent_drop)
        self.assertFalse(self.monitor.packet_open[0])
        self.assertEqual(send(self.monitor, read_flit(0x100000)).reason, REASON_NONE)

    def test_overrun_by_its_tail_alone(self):
        outs = self.write_packet(length=0, words=2)
        self.assertEqual(outs[1].forwarded.flit_type, TYPE_TAIL)
        self.assertEqual(outs[2].reason, REASON_FRAMING)
        self.assertFalse(self.monitor.packet_open[0])

    def test_short_packet_forwarded(self):
        outs = self.write_packet(length=5, words=2)
        self.assertEqual([out.forwarded.flit_type for out in outs], [TYPE_HEAD, TYPE_BODY, TYPE_TAIL])
        self.assertFalse(self.monitor.packet_open[0])

    def test_head_during_overrun(self):
        self.write_packet(length=0, words=1)
        head = Head(dest=PEER, src=ME, opcode=OP_WRITE, length=0, tag=0x40, address=0x100080)
        send(self.monitor, Flit(0, TYPE_HEAD, encode_head(head)))
        send(self.monitor, Flit(0, TYPE_BODY, 1))
        out = send(self.monitor, read_flit(0x100000, tag=0x41))
        self.assertEqual(out.reason, REASON_FRAMING)
        self.assertEqual(decode_record(out.record_entered).opcode, OP_READ)
        self.assertIsNotNone(out.response)
        out = send(self.monitor, Flit(0, TYPE_BODY, 2))
        record = decode_record(out.record_entered)
        self.assertEqual((record.reason, record.opcode, record.address), (REASON_FRAMING, OP_WRITE, 0x100080))
        self.assertTrue(send(self.monitor, Flit(0, TYPE_TAIL, 3)).silent_drop)

    def test_lost_records_counted(self):
        register = self.monitor.record_register
        send(self.monitor, Flit(0, TYPE_BODY, 0))
        self.monitor.step(flit=Flit(0, TYPE_BODY, 1))
        self.monitor.step(record_ack=False)
        self.monitor.step(flit=Flit(0, TYPE_BODY, 2))
        self.monitor.step(record_ack=False)
        self.assertEqual(register.lost, 2)
        self.monitor.step(record_ack=True)
        self.assertFalse(register.valid)
        out = send(self.monitor, Flit(0, TYPE_BODY, 3))
        self.assertEqual(decode_record(out.record_entered).lost, 2)
        self.assertEqual(register.lost, 0)

    def test_boundary_reset_closes_open_packet(self):
        head = Head(dest=PEER, src=ME, opcode=OP_WRITE, length=3, address=0x100000)
        send(self.monitor, Flit(0, TYPE_HEAD, encode_head(head)))
        tails = self.monitor.boundary_reset()
        self.assertEqual(tails, [Flit(VC_REQUEST, TYPE_TAIL, ERROR_TAIL_DATA)])
        self.assertEqual(self.monitor.generation, 1)
        out = send(self.monitor, read_flit(0x100000))
        self.assertEqual(decode_head(out.forwarded.data).generation, 1)


class LocalOutputTest(unittest.TestCase):
    def test_link_down_sink_answers_requests(self):
        port = LocalOutput(ME)
        port.link_up = False
        request = Head(dest=ME, src=2, opcode=OP_READ, tag=9, address=0x40, generation=3)
        delivered, answer = port.accept(Flit(VC_REQUEST, TYPE_HEAD_TAIL, encode_head(request)))
        self.assertIsNone(delivered)
        head = decode_head(answer.data)
        self.assertEqual((head.dest, head.src, head.opcode, head.tag, head.generation),
                         (2, ME, OP_ERROR, 9, 3))
        self.assertEqual(port.accept(Flit(VC_RESPONSE, TYPE_HEAD_TAIL, 0)), (None, None))

    def test_stale_response_dropped_to_tail(self):
        port = LocalOutput(ME)
        port.generation = 2
        stale = Head(dest=ME, src=1, opcode=OP_READ_DATA, length=1, generation=1)
        self.assertEqual(port.accept(Flit(1, TYPE_HEAD, encode_head(stale))), (None, None))
        self.assertEqual(port.accept(Flit(1, TYPE_BODY, 5)), (None, None))
        self.assertEqual(port.accept(Flit(1, TYPE_TAIL, 6)), (None, None))
        fresh = Flit(1, TYPE_HEAD_TAIL, encode_head(stale.with_generation(2)))
        self.assertEqual(port.accept(fresh), (fresh, None))
        request = Flit(0, TYPE_HEAD_TAIL, encode_head(Head(dest=ME, src=1, opcode=OP_READ)))
        self.assertEqual(port.accept(request), (request, None))


class SlotCreditTest(unittest.TestCase):
    def test_release_follows_occupancy(self):
        slots = SlotCredits(depth=3)
        self.assertEqual([slots.release() for _ in range(4)], [True, True, True, False])
        slots.arrive()
        slots.held = 1
        slots.occupancy = 0
        self.assertFalse(slots.release())
        slots.held = 0
        self.assertTrue(slots.release())
        slots.check()


if __name__ == "__main__":
    unittest.main()
