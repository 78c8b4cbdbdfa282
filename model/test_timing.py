"""Credit loop and latency tests"""

import unittest

from noc_timing import (
    HEADER_LIMIT_CYCLES, expected_rate, first_mesh_output_latency, header_latency,
    simulate_latency, stream_rate,
)
from noc_route import hop_count


class TimingTest(unittest.TestCase):
    def test_stream_rate_follows_depth(self):
        for depth in range(1, 9):
            with self.subTest(depth=depth):
                self.assertAlmostEqual(stream_rate(depth), expected_rate(depth), places=2)

    def test_rate_over_several_hops(self):
        self.assertAlmostEqual(stream_rate(2, hops=4), 0.4, places=2)
        self.assertAlmostEqual(stream_rate(8, hops=4), 1.0, places=2)

    def test_header_latency(self):
        self.assertEqual(first_mesh_output_latency(), 4)
        self.assertLessEqual(first_mesh_output_latency(), HEADER_LIMIT_CYCLES)
        for hops in range(1, 5):
            self.assertEqual(simulate_latency(hops), 4 + 3 * hops)
        for src in range(8):
            for dest in range(8):
                if src != dest:
                    self.assertEqual(header_latency(src, dest), 4 + 3 * hop_count(src, dest))


if __name__ == "__main__":
    unittest.main()
