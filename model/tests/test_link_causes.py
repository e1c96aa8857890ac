# ============================================================================
# test_link_causes.py
# Link causes charged only from receive windows
# ============================================================================

import os
import shutil
import tempfile
import unittest

import numpy as np

from tarpon_model import constants
from tarpon_model import link
from tarpon_model.casefile import read_case
from tarpon_model.expand import Expansion

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")

# The failing case of the design review: C = 1 and N = 1, link 2 lost in the
# window of pulse 0 and included again at the trigger of pulse 1.
REVIEW_CASE = """
code_length      = 1
int_cycles       = 1
pulse_period     = 16000
gate_delay       = 200
arm_offset       = 4000
integrations     = 2
relock_time      = 2ms
seed             = 41
code             = random 3
burst link=2 at=p0+1500 frames=40
"""


def summary(expansion):
    return [(item.integration, item.cycles, item.causes) for item in expansion.captured]


def link_bits(causes, link):
    return (causes >> (constants.CAUSE_LINK0 + link)) & 1


class ReviewCase(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        build = os.path.join(ROOT, "build")
        if os.path.isdir(build):
            os.makedirs(os.path.join(build, "model"), exist_ok=True)
            cls.folder = tempfile.mkdtemp(dir=os.path.join(build, "model"))
        else:
            cls.folder = tempfile.mkdtemp()
        path = os.path.join(cls.folder, "case.txt")
        with open(path, "w") as handle:
            handle.write(REVIEW_CASE)
        cls.expansion = Expansion(read_case(path), "S").run()

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def test_rejoined_integration_is_clean(self):
        self.assertEqual(summary(self.expansion), [(0, 1, 0x0004), (1, 1, 0x0000)])

    def test_link_missing_before_the_boundary(self):
        # the periods between the two windows still carry the cause
        board = self.expansion.board
        first, second = board.cycles[0], board.cycles[1]
        between = board.causes[first.end_record + 1:second.start_record]
        self.assertTrue(link_bits(between, 2).any())
        window = board.causes[second.start_record:second.end_record + 1]
        self.assertFalse(link_bits(window, 2).any())


class LinkRejoin(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        path = os.path.join(CASES, "link_rejoin", "case.txt")
        cls.expansions = {variant: Expansion(read_case(path), variant).run()
                          for variant in ("S", "L")}

    def test_integrations(self):
        for variant, expansion in self.expansions.items():
            self.assertEqual(summary(expansion), [(0, 1, 0x0004), (1, 1, 0x0000)], variant)

    def test_arm_to_first_boundary(self):
        # link 3 is out after the arm, yet cycle 0 carries no link 3 cause
        board = self.expansions["S"].board
        present = board.present[-board.stimulus.first:, 3]
        lost = min(begin for _, link, begin, _ in board.stimulus.link_faults if link == 3)
        rejoin = board.cycles[0].boundary - constants.FRAME_READ_DELAY
        self.assertLess(board.settings.arm, lost)
        self.assertFalse(present[lost:rejoin].any())
        self.assertTrue(present[rejoin:].all())
        self.assertEqual(link_bits(board.cycles[0].causes, 3), 0)

    def test_short_bursts_between_windows(self):
        for variant, expansion in self.expansions.items():
            board = expansion.board
            windows = np.zeros(board.end, dtype=bool)
            for cycle in board.written:
                for event in cycle.pulses:
                    start = event.time + expansion.gate_delay
                    windows[start:start + expansion.window] = True
            for link in (0, 1):
                missing = ~board.present[-board.stimulus.first:, link]
                self.assertEqual(int(missing.sum()), 5, variant)
                self.assertFalse((missing & windows).any(), variant)
                for cycle in board.written:
                    self.assertEqual(link_bits(cycle.causes, link), 0, variant)


class WrongIndex(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        path = os.path.join(CASES, "link_wrong_index", "case.txt")
        cls.expansions = {variant: Expansion(read_case(path), variant).run()
                          for variant in ("S", "L")}
        build = os.path.join(ROOT, "build")
        os.makedirs(os.path.join(build, "model"), exist_ok=True)
        cls.folder = tempfile.mkdtemp(dir=os.path.join(build, "model"))
        cls.expansions["S"].write(cls.folder)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def test_one_period_missing_before_the_window(self):
        for variant, expansion in self.expansions.items():
            board = expansion.board
            missing = np.flatnonzero(~board.present[-board.stimulus.first:, 2])
            window = board.cycles[0].start_record
            self.assertEqual(missing.tolist(), [window - 1], variant)
            self.assertEqual(summary(expansion)[0], (0, 1, 0x0000), variant)

    def test_frame_carries_the_moved_index_with_good_crcs(self):
        expansion = self.expansions["S"]
        sample = expansion.board.cycles[0].start_record - 1
        with open(os.path.join(self.folder, "link2.hex")) as handle:
            lines = handle.readlines()
        first = expansion.link_first[2]
        for row, moved in ((sample - first - 1, 0), (sample - first, 1612),
                           (sample - first + 1, 0)):
            time, lanes = link.parse_hex_line(lines[row])
            index, _, _ = link.unpack(lanes[None])
            sync, crc = link.check_lanes(lanes[None])
            self.assertTrue(sync[0] and crc[0])
            self.assertEqual(int(index[0]), (time + moved) % expansion.second_samples)
        with open(os.path.join(self.folder, "link_events.txt")) as handle:
            self.assertEqual(handle.read().split()[1:], ["2", "index", "1612"])


if __name__ == "__main__":
    unittest.main()
