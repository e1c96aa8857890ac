# ============================================================================
# test_link_store.py
# Frame store take-up and its two ways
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
SECOND = 24_000
PERIODS = 200
START = 23_950          # the second wraps inside the run


def store(moved=(), failed=(), periods=PERIODS):
    """Taken frames, missing periods after the lock settles and open samples."""
    own = (START + np.arange(periods)) % SECOND
    carried = own.copy()
    for first, count, offset in moved:
        carried[first:first + count] = (own[first:first + count] + offset) % SECOND
    good = np.ones(periods, dtype=bool)
    good[list(failed)] = False
    taken, open_order = link.store_frames(own, carried, good)
    missing = [sample for sample in range(40, periods - 1) if taken[sample] == link.MISSING]
    return taken, missing, open_order


class TakeUp(unittest.TestCase):
    def test_clean_frames_take_their_own_period(self):
        taken, missing, open_order = store()
        self.assertEqual(taken[2:PERIODS - 1].tolist(), list(range(2, PERIODS - 1)))
        self.assertEqual((missing, open_order), ([], []))

    def test_lock_stores_from_the_second_good_frame(self):
        taken, _, _ = store()
        self.assertEqual(taken[:2].tolist(), [link.MISSING, 1])

    def test_single_moved_frame_misses_one_period(self):
        _, missing, _ = store(moved=[(100, 1, 1612)])
        self.assertEqual(missing, [100])

    def test_failed_frames_miss_their_periods(self):
        _, missing, _ = store(failed=[100, 101, 102])
        self.assertEqual(missing, [100, 101, 102])

    def test_failed_second_moved_frame_keeps_the_slot_before(self):
        # frame n + 1 lies in slot n - 1, which is read after it arrives
        n, offset = 100, 16 * 100 + 14
        taken, missing, open_order = store(moved=[(n, 2, offset)], failed=[n + 1])
        self.assertEqual(missing, [n, n + 1])
        self.assertEqual(taken[n - 1], n - 1)
        self.assertEqual(taken[n + 2], n + 2)
        self.assertEqual(open_order, [])

    def test_good_second_moved_frame_takes_up_the_moved_sequence(self):
        n, offset = 100, 16 * 100 + 14
        taken, missing, _ = store(moved=[(n, 2, offset)])
        self.assertEqual(missing, [n, n + 1, n + 2])
        self.assertEqual(taken[n - 1], n - 1)
        self.assertEqual(taken[n + 3], n + 3)

    def test_failed_frame_moves_the_take_up_slot_on(self):
        for first, count, offset in ((60, 24, 165), (60, 40, 327), (70, 20, 16 * 3 + 1),
                                     (70, 60, 16 * 5 + 7)):
            n = first + count
            taken, missing, _ = store(moved=[(first, count, offset)], failed=[n + 1])
            self.assertEqual(missing, list(range(first, n + 2)), (count, offset))
            self.assertEqual(taken[n + 2], n + 2, (count, offset))

    def test_take_up_needs_the_next_slot(self):
        # a good frame off the take-up slot starts a take-up of its own
        n = 100
        _, missing, _ = store(moved=[(n, 1, 16 * 20 + 3), (n + 1, 2, 16 * 20 + 9)])
        self.assertEqual(missing, [n, n + 1, n + 2, n + 3])

    def test_good_frame_in_the_expected_slot_ends_the_take_up(self):
        n = 100
        _, missing, _ = store(moved=[(n, 1, 16 * 20 + 3), (n + 2, 1, 16 * 20 + 3)])
        self.assertEqual(missing, [n, n + 2])


class TwoWays(unittest.TestCase):
    def test_failed_write_leaves_the_last_stored_frame(self):
        # a failed frame in the expected slot costs its own period only
        _, missing, _ = store(failed=[100])
        self.assertEqual(missing, [100])

class OneIndexASlot(unittest.TestCase):
    def test_own_frame_clears_the_moved_one(self):
        # frames 61 to 83 hold the indices of 66 to 88, whose own frames from
        # 86 on are stored into the other way of each slot
        taken, missing, open_order = store(moved=[(60, 24, 5)], failed=[85])
        self.assertEqual(missing, list(range(60, 66)))
        self.assertEqual(taken[66:86].tolist(), list(range(61, 81)))
        self.assertEqual(taken[86:PERIODS - 1].tolist(), list(range(86, PERIODS - 1)))
        self.assertEqual(open_order, [])

    def test_moved_one_stays_without_its_own_frame(self):
        taken, _, _ = store(moved=[(60, 24, 5)], failed=[85, 87])
        self.assertEqual(taken[87], 82)
        self.assertEqual(taken[88], 88)

    def test_failed_frame_over_a_moved_index(self):
        # frame 85 fails in the way that holds index 85 from frame 64, which
        # is left unusable, so sample 85 is missing
        taken, _, _ = store(moved=[(60, 24, 21)], failed=[85])
        self.assertEqual(taken[85], link.MISSING)
        self.assertEqual(taken[86], 86)


class WayLife(unittest.TestCase):
    def test_moved_frames_ahead_miss_until_the_return(self):
        # each moved frame is read 17 + r or more frame ends after its store
        for count in (30, 44, 60):
            for r in range(1, 8):
                taken, missing, open_order = store(moved=[(60, count, 16 + r)], periods=260)
                self.assertEqual(missing, list(range(60, 61 + count)), (count, r))
                self.assertEqual(open_order, [], (count, r))
                self.assertEqual(taken[61 + count], 61 + count, (count, r))

    def test_failed_return_after_moved_frames_ahead(self):
        taken, missing, open_order = store(moved=[(60, 24, 21)], failed=[85])
        self.assertEqual(missing, list(range(60, 86)))
        self.assertEqual(open_order, [])

    def test_frame_read_within_fifteen_frame_ends(self):
        # frame 61 holds index 69, read for it after frame ends 70 to 76
        taken, missing, open_order = store(moved=[(60, 24, 8)])
        self.assertEqual(missing, list(range(60, 69)))
        self.assertEqual(taken[69:85].tolist(), list(range(61, 77)))
        self.assertEqual(open_order, [])

    def test_read_across_the_sixteenth_frame_end_is_open(self):
        # frame 61 holds index 70, read for it after frame ends 71 to 77
        _, missing, open_order = store(moved=[(60, 24, 9)])
        self.assertEqual(missing, list(range(60, 70)))
        self.assertEqual(open_order, list(range(70, 85)))


class WayAge(unittest.TestCase):
    # Take-ups at 102 and at q both write index 116 into slot 4. The second
    # goes into the way of frame 100, stored at its end.
    def second_take_up(self, q):
        m = 100
        return store(moved=[(m + 1, 2, 14), (q - 1, 2, 116 - q)])

    def test_young_way_is_not_written(self):
        taken, missing, open_order = self.second_take_up(104)
        self.assertEqual(taken[100], 100)
        self.assertEqual(missing, [101, 102, 103, 104, 105])
        self.assertEqual(open_order, [])

    def test_frame_refused_for_age_moves_the_take_up_on(self):
        # frame 109 is refused, so frame 110 in the expected slot is stored
        taken, missing, _ = self.second_take_up(109)
        self.assertEqual(missing, [101, 102, 103, 108, 109])
        self.assertEqual(taken[116], 116)

    def test_way_written_after_nine_frame_ends(self):
        # frame 110 takes up the moved sequence and frame 111 is refused
        taken, missing, _ = self.second_take_up(110)
        self.assertEqual(missing, [101, 102, 103, 109, 110, 111])
        self.assertEqual(taken[116], 116)

    def test_way_never_written_counts_as_old(self):
        # frame 5 takes up index 8 in way 1 right after the lock, and frame 8
        # is stored three frame ends later into way 0, which was never written
        own = np.arange(40)
        carried = own.copy()
        carried[4:6] += 3
        taken, _ = link.store_frames(own, carried, np.ones(40, dtype=bool))
        self.assertEqual(taken[8], 8)


# The moved frames hold index n + 1, into whose way the failed frame n + 1 is
# written.
FAILED_OVER_MOVED_CASE = """
code_length      = 1
int_cycles       = 1
pulse_period     = 12000
gate_delay       = 200
arm_offset       = 4000
code             = random 5
index link=2 at=p0+1000 offset=21 frames=24
flip  link=2 at=p0+1025 lane=3
"""


class FailedOverMoved(unittest.TestCase):
    def test_case_is_predicted(self):
        build = os.path.join(ROOT, "build")
        os.makedirs(os.path.join(build, "model"), exist_ok=True)
        folder = tempfile.mkdtemp(dir=os.path.join(build, "model"))
        try:
            path = os.path.join(folder, "case.txt")
            with open(path, "w") as handle:
                handle.write(FAILED_OVER_MOVED_CASE)
            board = Expansion(read_case(path), "L").run().board
            self.assertIsNotNone(board)
        finally:
            shutil.rmtree(folder, ignore_errors=True)


class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.boards = {}
        for name in ("link_take_up", "link_take_up_crc", "link_take_up_near", "link_moved_failed",
                     "link_moved_ahead"):
            path = os.path.join(CASES, name, "case.txt")
            for variant in ("S", "L"):
                expansion = Expansion(read_case(path), variant).run()
                cls.boards[name, variant] = expansion.board
                if (name, variant) == ("link_take_up", "S"):
                    cls.expansion = expansion
        build = os.path.join(ROOT, "build")
        os.makedirs(os.path.join(build, "model"), exist_ok=True)
        cls.folder = tempfile.mkdtemp(dir=os.path.join(build, "model"))
        cls.expansion.write(cls.folder)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def test_frames_of_the_moved_pair(self):
        expansion = self.expansion
        n = expansion.board.settings.expected(0) + 4740
        with open(os.path.join(self.folder, "link1.hex")) as handle:
            lines = handle.readlines()
        first = expansion.link_first[1]
        for sample, moved, failed in ((n - 1, 0, []), (n, 1614, []), (n + 1, 1614, [3]),
                                      (n + 2, 0, [])):
            time, lanes = link.parse_hex_line(lines[sample - first])
            index, _, _ = link.unpack(lanes[None])
            self.assertEqual(int(index[0]), (time + moved) % expansion.second_samples)
            crc = link.crc16_words(lanes[:, :15]) == lanes[:, 15]
            self.assertEqual(np.flatnonzero(~crc).tolist(), failed)

    def missing(self, board, link_number):
        present = board.present[-board.stimulus.first:board.end - board.stimulus.first]
        return np.flatnonzero(~present[:, link_number])

    def test_moved_sequence_with_a_crc_error(self):
        for variant in ("S", "L"):
            board = self.boards["link_take_up", variant]
            pulse = board.settings.expected(0)
            for number, extra in ((0, 1), (1, 0), (2, 0), (3, 1)):
                expected = [pulse + n + step for n in (1500, 4740) for step in range(2 + extra)]
                self.assertEqual(self.missing(board, number).tolist(), expected, variant)

    def test_power_leaves_out_the_missing_periods(self):
        board = self.boards["link_take_up", "S"]
        boundary = board.settings.expected(1) + 1000
        power = board.element_power(boundary)
        n = board.settings.expected(0) + 4740
        columns = slice(constants.LINK_ELEMENTS, 3 * constants.LINK_ELEMENTS)
        origin = board.stimulus.first
        element_i = board.stimulus.element_i[:, columns].astype(np.int64) >> 8
        element_q = board.stimulus.element_q[:, columns].astype(np.int64) >> 8
        sums = (element_i ** 2 + element_q ** 2)
        kept = np.ones(len(sums), dtype=bool)
        pulse = board.settings.expected(0)
        for start in (pulse + 1500, n):
            kept[start - origin:start + 2 - origin] = False
        first, last = pulse - constants.FRAME_READ_DELAY, board.settings.expected(1) - 8
        expected = sums[first - origin:last - origin][kept[first - origin:last - origin]].sum(0)
        self.assertEqual(power[constants.LINK_ELEMENTS:3 * constants.LINK_ELEMENTS],
                         expected.tolist())

    def test_return_with_a_crc_error_misses_l_plus_2(self):
        for variant in ("S", "L"):
            board = self.boards["link_take_up_crc", variant]
            pulse = board.settings.expected(0)
            for number, count in ((0, 40), (1, 24), (2, 24), (3, 40)):
                expected = [pulse + a + step for a in (1000, 4700) for step in range(count + 2)]
                self.assertEqual(self.missing(board, number).tolist(), expected, variant)

    def test_return_near_the_moved_indices(self):
        # the own frames clear moved ones that could no longer be read
        for variant in ("S", "L"):
            board = self.boards["link_take_up_near", variant]
            pulse = board.settings.expected(0)
            for number, first, second in ((0, 20, 40), (1, 24, 22), (2, 24, 22), (3, 20, 40)):
                expected = ([pulse + 1000 + step for step in range(first + 2)]
                            + [pulse + 4700 + step for step in range(second + 2)])
                self.assertEqual(self.missing(board, number).tolist(), expected, variant)
            self.assertEqual(board.substitutes, [])

    def test_failed_frame_over_a_moved_frame_ahead(self):
        for variant in ("S", "L"):
            board = self.boards["link_moved_failed", variant]
            pulse = board.settings.expected(0)
            for number, first, second in ((0, 24, 20), (1, 24, 30), (2, 24, 30), (3, 24, 20)):
                expected = ([pulse + 1000 + step for step in range(first + 2)]
                            + [pulse + 4700 + step for step in range(second + 2)])
                self.assertEqual(self.missing(board, number).tolist(), expected, variant)
            self.assertEqual(board.substitutes, [])

    def test_moved_frames_ahead_in_and_after_the_window(self):
        for variant in ("S", "L"):
            board = self.boards["link_moved_ahead", variant]
            pulse = board.settings.expected(0)
            spans = {0: [(4720, 44)], 1: [(4760, 30)], 2: [(155, 686), (4700, 60)],
                     3: [(4740, 40)]}
            for number, runs in spans.items():
                expected = [pulse + begin + step for begin, count in runs
                            for step in range(count + 1)]
                self.assertEqual(self.missing(board, number).tolist(), expected, variant)
            self.assertEqual(board.substitutes, [])
            self.assertEqual(board.sent[0].causes, 0x0004)

if __name__ == "__main__":
    unittest.main()
