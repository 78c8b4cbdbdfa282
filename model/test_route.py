"""Routing and field tests"""

import unittest

from noc_fields import (
    OP_READ, Head, Record, decode_head, decode_record, encode_head, encode_record,
    stamp_generation, tile_number,
)
from noc_route import (
    MESH_PORTS, PORT_E, PORT_L, PORT_N, PORT_S, PORT_W, hop_count, input_port, legal_pair,
    neighbour, path, route,
)


class FieldTest(unittest.TestCase):
    def test_head_round_trip(self):
        head = Head(dest=6, src=5, opcode=OP_READ, length=7, tag=0xA5,
                    address=0xFE_DCBA_9876, generation=0xC)
        self.assertEqual(decode_head(encode_head(head)), head)

    def test_head_bit_positions(self):
        data = encode_head(Head(dest=1, src=2, opcode=3, length=4, tag=5, address=6, generation=7))
        self.assertEqual(data, 1 | 2 << 3 | 3 << 6 | 4 << 9 | 5 << 12 | 6 << 20 | 7 << 60)

    def test_record_round_trip(self):
        record = Record(address=0x12_3456_789A, dest=3, src=4, opcode=1, vc=1, reason=6,
                        lost=200, tile=7)
        self.assertEqual(decode_record(encode_record(record)), record)

    def test_stamp_keeps_other_bits(self):
        data = (1 << 64) - 1
        self.assertEqual(stamp_generation(data, 0), data >> 4)


class RouteTest(unittest.TestCase):
    def test_x_before_y(self):
        self.assertEqual(route(tile_number(0, 0), tile_number(3, 1)), PORT_E)
        self.assertEqual(route(tile_number(3, 0), tile_number(3, 1)), PORT_N)
        self.assertEqual(route(tile_number(2, 1), tile_number(0, 0)), PORT_W)
        self.assertEqual(route(tile_number(0, 1), tile_number(0, 0)), PORT_S)
        self.assertEqual(route(5, 5), PORT_L)

    def test_every_path_arrives_on_legal_pairs(self):
        for src in range(8):
            for dest in range(8):
                hops = path(src, dest)
                self.assertEqual(len(hops), hop_count(src, dest) + 1)
                self.assertEqual(hops[-1], (dest, PORT_L))
                for tile, port in hops:
                    incoming = input_port(tile, src, dest)
                    if src != dest:
                        self.assertTrue(legal_pair(incoming, port), (src, dest, tile))

    def test_no_route_leaves_the_mesh(self):
        for tile in range(8):
            for dest in range(8):
                port = route(tile, dest)
                if port != PORT_L:
                    self.assertIsNotNone(neighbour(tile, port))

    def test_pairs(self):
        self.assertFalse(legal_pair(PORT_L, PORT_L))
        self.assertFalse(legal_pair(PORT_N, PORT_E))
        self.assertTrue(legal_pair(PORT_E, PORT_N))
        for port in MESH_PORTS:
            self.assertTrue(legal_pair(port, PORT_L))
            self.assertTrue(legal_pair(PORT_L, port))
        self.assertEqual(sum(legal_pair(a, b) for a in range(5) for b in range(5)), 16)


if __name__ == "__main__":
    unittest.main()
