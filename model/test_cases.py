"""Committed vector tests"""

import unittest

from gen_cases import CASES_DIR, build_all


class CasesTest(unittest.TestCase):
    def test_committed_files_match_generator(self):
        for name, (text, _) in build_all().items():
            with self.subTest(file=name):
                path = CASES_DIR / name
                self.assertTrue(path.exists(), f"{path} missing")
                self.assertEqual(path.read_text(), text, f"{path} is stale")

    def test_monitor_cases_cover_every_reason(self):
        _, counts = build_all()["monitor_cases.hex"]
        for name in ("ALLOWED", "FRAMING", "CLASS", "SOURCE", "SELF", "BOUNDARY", "NO_ENTRY",
                     "RATE", "DROPPED"):
            self.assertGreater(counts.get(name, 0), 0, name)


if __name__ == "__main__":
    unittest.main()
