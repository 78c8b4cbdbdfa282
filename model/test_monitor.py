"""Monitor model tests"""

import unittest

from noc_fields import (
    ERROR_TAIL_DATA, OP_ERROR, OP_READ, OP_READ_DATA, OP_WRITE, OP_WRITE_ACK, REASON_BOUNDARY,
    REASON_CLASS, REASON_FRAMING, REASON_NO_ENTRY, REASON_NONE, REASON_RATE, REASON_SELF, REASON_SOURCE,
    TYPE_BODY, TYPE_HEAD, TYPE_HEAD_TAIL, TYPE_TAIL, VC_REQUEST, VC_RESPONSE, Flit, Head,
    decode_head, decode_record, encode_head, stamp_generation,
)
from noc_monitor import (
    LocalInputStage, LocalOutput, Monitor, PolicyTables, SlotCredits, TokenBucket,
    bucket_address, bucket_word0, bucket_word1, crosses_page, head_reason, range_address,
    range_word2,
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

    def test_boundary_reset_clears_packet_and_advances_generation(self):
        head = Head(dest=PEER, src=ME, opcode=OP_WRITE, length=3, address=0x100000)
        send(self.monitor, Flit(0, TYPE_HEAD, encode_head(head)))
        self.monitor.boundary_reset()
        self.assertEqual(self.monitor.packet_open, [False, False])
        self.assertEqual(self.monitor.generation, 1)
        out = send(self.monitor, read_flit(0x100000))
        self.assertEqual(decode_head(out.forwarded.data).generation, 1)

    def test_error_queue_survives_boundary_reset(self):
        self.assertEqual(send(self.monitor, read_flit(0x900120, tag=0x78)).reason, REASON_NO_ENTRY)
        self.monitor.boundary_reset()
        self.assertEqual(self.monitor.held_slots(), 1)
        answer = decode_head(self.monitor.pop_error().data)
        self.assertEqual((answer.tag, answer.generation), (0x78, 0))
        self.assertEqual(self.monitor.generation, 1)


def packet(vc, length, tag):
    opcode = OP_WRITE if vc == VC_REQUEST else OP_READ_DATA
    head = Head(dest=PEER, src=ME, opcode=opcode, length=length, tag=tag, address=0x100040)
    flits = [Flit(vc, TYPE_HEAD, encode_head(head))]
    for index in range(length + 1):
        flit_type = TYPE_TAIL if index == length else TYPE_BODY
        flits.append(Flit(vc, flit_type, (tag << 16) | (vc << 8) | index))
    return flits


class Pipeline:
    """The monitor and the local input stage, stepped together once per fabric cycle."""

    def __init__(self):
        self.monitor = Monitor(ME)
        program(self.monitor, 0, 0x100, 0x1FF)
        self.stage = LocalInputStage()
        self.link_up = True
        self.written = []

    def step(self, flit=None):
        out = self.monitor.step(flit=flit, record_ack=True)
        forwarded = out.forwarded if out is not None else None
        written = self.stage.step(forwarded, link_up=self.link_up)
        if written is not None:
            self.written.append(written)
        return written

    def send(self, flits, gap=0):
        for flit in flits:
            self.step(flit)
            for _ in range(gap):
                self.step()

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def boundary_reset(self, cycles=6):
        self.monitor.boundary_reset()
        written, dropped = self.stage.boundary_reset()
        if written is not None:
            self.written.append(written)
        self.link_up = False
        self.idle(cycles)
        assert not self.stage.closing, "closing tails still due when the link comes up"
        self.link_up = True
        return dropped

    def expected(self, flits):
        """The flits as the monitor forwards them, request heads stamped."""
        head, *rest = flits
        data = head.data
        if head.vc == VC_REQUEST:
            data = stamp_generation(data, self.monitor.generation)
        return [Flit(head.vc, head.flit_type, data)] + rest

    def packets(self, vc):
        """The local input buffer's writes on one VC, split at the tails."""
        packets = [[]]
        for flit in self.written:
            if flit.vc == vc:
                packets[-1].append(flit)
                if flit.tail:
                    packets.append([])
        return packets[:-1] if not packets[-1] else packets


class LocalInputStageTest(unittest.TestCase):
    def test_whole_packets_reach_buffer_in_order(self):
        for vc in (VC_REQUEST, VC_RESPONSE):
            for length in (0, 1, 3, 7):
                for gap in (0, 1, 3):
                    with self.subTest(vc=vc, length=length, gap=gap):
                        pipeline = Pipeline()
                        flits = packet(vc, length, tag=0x20 + length)
                        pipeline.send(flits, gap=gap)
                        pipeline.idle(3)
                        self.assertEqual(pipeline.written, pipeline.expected(flits))
                        self.assertEqual(pipeline.stage.staged, [None, None])
                        self.assertFalse(pipeline.stage.closing)

    def test_back_to_back_packets_on_both_vcs(self):
        pipeline = Pipeline()
        streams = {vc: [] for vc in (VC_REQUEST, VC_RESPONSE)}
        for vc in (VC_REQUEST, VC_RESPONSE):
            for number, length in enumerate((0, 7, 1, 0, 3)):
                streams[vc] += pipeline.expected(packet(vc, length, tag=0x40 + 8 * vc + number))
        request, response = list(streams[VC_REQUEST]), list(streams[VC_RESPONSE])
        while request or response:
            for queue in (request, response):
                if queue:
                    pipeline.step(queue.pop(0))
        pipeline.idle(3)
        for vc in (VC_REQUEST, VC_RESPONSE):
            with self.subTest(vc=vc):
                self.assertEqual([flit for flit in pipeline.written if flit.vc == vc], streams[vc])

    def test_arrival_writes_staged_flit_one_flit_a_cycle(self):
        stage = LocalInputStage()
        write = packet(VC_REQUEST, 1, tag=0x51)
        acknowledge = Flit(VC_RESPONSE, TYPE_HEAD_TAIL,
                           encode_head(Head(dest=PEER, src=ME, opcode=OP_WRITE_ACK, tag=0x52)))
        data = packet(VC_RESPONSE, 2, tag=0x53)
        arrivals = [write[0], write[1], acknowledge, None, write[2], data[0], data[1], data[2],
                    None, data[3], None, None]
        expected = [write[0], None, acknowledge, None, write[1], data[0], data[1], None,
                    write[2], data[2], data[3], None]
        self.assertEqual([stage.step(flit) for flit in arrivals], expected)

    def test_staged_flits_leave_one_a_cycle_request_first(self):
        stage = LocalInputStage()
        request, response = packet(VC_REQUEST, 0, tag=0x61), packet(VC_RESPONSE, 0, tag=0x62)
        arrivals = [response[0], request[0], response[1], request[1], None, None, None]
        expected = [None, None, response[0], request[0], request[1], response[1], None]
        self.assertEqual([stage.step(flit) for flit in arrivals], expected)

    def test_staged_flit_released_without_arrival(self):
        stage = LocalInputStage()
        flits = packet(VC_REQUEST, 3, tag=0x71)
        for flit in flits:
            stage.step(flit)
        self.assertEqual(stage.staged[VC_REQUEST], flits[-1])
        self.assertEqual(stage.step(), flits[-1])
        self.assertEqual(stage.staged, [None, None])

    def test_staged_flit_ahead_of_closing_tail_and_link_down_error(self):
        stage = LocalInputStage()
        request, response = packet(VC_REQUEST, 0, tag=0x72), packet(VC_RESPONSE, 3, tag=0x73)
        for flit in (response[0], response[1], request[0], request[1]):
            stage.step(flit)
        error = Flit(VC_RESPONSE, TYPE_HEAD_TAIL,
                     encode_head(Head(dest=2, src=ME, opcode=OP_ERROR, tag=0x74)))
        self.assertEqual(stage.boundary_reset(), (request[1], []))
        stage.queue_link_down(error)
        closing = Flit(VC_RESPONSE, TYPE_TAIL, ERROR_TAIL_DATA)
        written = [stage.step(link_up=False) for _ in range(3)]
        self.assertEqual(written, [closing, error, None])

    def test_reset_writes_one_staged_flit_that_does_not_wait(self):
        stage = LocalInputStage()
        first, second = packet(VC_REQUEST, 0, tag=0x78), packet(VC_REQUEST, 3, tag=0x79)
        third, fourth = packet(VC_RESPONSE, 0, tag=0x7A), packet(VC_RESPONSE, 3, tag=0x7B)
        arrivals = [first[0], third[0], first[1], third[1], second[0], fourth[0]]
        expected = [None, None, first[0], third[0], first[1], third[1]]
        self.assertEqual([stage.step(flit) for flit in arrivals], expected)
        self.assertEqual(stage.staged, [second[0], fourth[0]])
        self.assertEqual(stage.boundary_reset(), (second[0], [fourth[0]]))
        closing = Flit(VC_REQUEST, TYPE_TAIL, ERROR_TAIL_DATA)
        self.assertEqual([stage.step(link_up=False) for _ in range(2)], [closing, None])
        self.assertFalse(stage.closing)

    def test_staged_tail_ahead_of_link_down_error_while_up(self):
        stage = LocalInputStage()
        flits = packet(VC_RESPONSE, 0, tag=0x75)
        error = Flit(VC_RESPONSE, TYPE_HEAD_TAIL,
                     encode_head(Head(dest=2, src=ME, opcode=OP_ERROR, tag=0x76)))
        stage.step(flits[0])
        stage.queue_link_down(error)
        self.assertEqual(stage.step(), None)
        self.assertEqual(stage.step(flits[1]), flits[0])
        self.assertEqual([stage.step(), stage.step(), stage.step()], [flits[1], error, None])

    def test_closing_tail_waits_for_free_slot(self):
        stage = LocalInputStage()
        flits = packet(VC_REQUEST, 3, tag=0x77)
        for flit in flits[:2]:
            stage.step(flit)
        stage.boundary_reset()
        self.assertIsNone(stage.step(link_up=False, slot_free=(False, True)))
        self.assertTrue(stage.closing)
        self.assertEqual(stage.step(link_up=False), Flit(VC_REQUEST, TYPE_TAIL, ERROR_TAIL_DATA))
        self.assertFalse(stage.closing)

    def test_head_of_one_word_packet_waits_for_its_tail(self):
        for vc in (VC_REQUEST, VC_RESPONSE):
            with self.subTest(vc=vc):
                pipeline = Pipeline()
                flits = pipeline.expected(packet(vc, 0, tag=0x81))
                pipeline.step(flits[0])
                pipeline.idle(6)
                self.assertEqual(pipeline.written, [])
                pipeline.step(flits[1])
                self.assertEqual(pipeline.step(), flits[0])
                self.assertEqual(pipeline.step(), flits[1])

    def test_word_before_last_waits_for_the_last(self):
        pipeline = Pipeline()
        flits = pipeline.expected(packet(VC_REQUEST, 3, tag=0x82))
        pipeline.send(flits[:4])
        pipeline.idle(6)
        self.assertEqual(pipeline.written, flits[:3])
        pipeline.step(flits[4])
        self.assertEqual(pipeline.step(), flits[3])
        self.assertEqual(pipeline.step(), flits[4])

    def test_single_flit_packets_never_wait(self):
        pipeline = Pipeline()
        flits = [read_flit(0x100000, tag=0x83), Flit(VC_RESPONSE, TYPE_HEAD_TAIL, encode_head(
            Head(dest=PEER, src=ME, opcode=OP_WRITE_ACK, length=0, tag=0x84)))]
        expected = [pipeline.expected([flit])[0] for flit in flits]
        pipeline.step(flits[0])
        self.assertEqual(pipeline.step(flits[1]), expected[0])
        self.assertEqual(pipeline.step(), expected[1])

    def test_boundary_reset_at_each_point_of_a_packet(self):
        for vc in (VC_REQUEST, VC_RESPONSE):
            for length in (0, 1, 3, 7):
                for lead in (False, True):
                    for sent in range(1, length + 3):
                        for settle in range(4):
                            with self.subTest(vc=vc, length=length, lead=lead, sent=sent,
                                              settle=settle):
                                self.cut_packet(vc, length, lead, sent, settle)

    def cut_packet(self, vc, length, lead, sent, settle):
        pipeline = Pipeline()
        before = []
        if lead:
            before = pipeline.expected(packet(vc, 0, tag=0x90))
            pipeline.send(packet(vc, 0, tag=0x90))
        flits = packet(vc, length, tag=0x91)
        expected = pipeline.expected(flits)
        pipeline.send(flits[:sent])
        pipeline.idle(settle)
        pipeline.boundary_reset()
        after = pipeline.expected(packet(vc, length, tag=0x92))
        pipeline.send(packet(vc, length, tag=0x92))
        pipeline.idle(3)

        packets = pipeline.packets(vc)
        if lead:
            self.assertEqual(packets.pop(0), before)
        self.assertEqual(packets[-1], after)
        reached = packets[:-1]
        self.assertLessEqual(len(reached), 1)
        if sent == len(flits) and settle > 0:
            self.assertEqual(reached, [expected])
            return
        if not reached:
            self.assertFalse(length > 0 and not lead and (sent > 1 or settle > 0),
                             "a head that went straight through is missing")
            return
        cut = reached[0]
        self.assertGreater(length, 0, "a packet of one data flit reached the buffer")
        self.assertEqual(cut[:-1], expected[:len(cut) - 1])
        self.assertEqual(cut[-1], Flit(vc, TYPE_TAIL, ERROR_TAIL_DATA))
        self.assertLessEqual(len(cut) - 2, length + 1 - 2)
        self.assertLessEqual(len(cut) - 1, length)

    def test_staged_tail_kept_across_reset(self):
        stage = LocalInputStage()
        first, second = packet(VC_REQUEST, 0, tag=0xA1), packet(VC_REQUEST, 3, tag=0xA2)
        response = packet(VC_RESPONSE, 0, tag=0xA3)
        arrivals = [first[0], response[0], first[1], response[1], second[0]]
        expected = [None, None, first[0], response[0], first[1]]
        self.assertEqual([stage.step(flit) for flit in arrivals], expected)
        self.assertEqual(stage.boundary_reset(), (second[0], []))
        self.assertEqual(stage.staged, [None, response[1]])
        closing = Flit(VC_REQUEST, TYPE_TAIL, ERROR_TAIL_DATA)
        self.assertEqual([stage.step(link_up=False) for _ in range(3)], [response[1], closing, None])
        self.assertFalse(stage.closing)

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
