# ============================================================================
# test_timebase.py
# Pulse indexing from time and the sample grid
# ============================================================================

import os
import unittest

from tarpon_model import constants
from tarpon_model import protocol
from tarpon_model.casefile import CaseError, read_case
from tarpon_model.expand import Expansion
from tarpon_model.timebase import TimeBase, index_pulses, pulse_numbers, restart_pulse

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def summary(events):
    return [(event.kind, event.pulse, event.local) for event in events]


class Indexing(unittest.TestCase):
    def test_interference(self):
        # A rule that adds the rounded periods since the previous trigger would call
        # 8,000 pulse 0 again and 16,000 pulse 1, then 20,000 pulse 1 or 2.
        events = index_pulses([0, 8000, 16000, 20000], 0, 20000, 4, end=25000)
        self.assertEqual(summary(events), [("accepted", 0, 0), ("extra", -1, 8000),
                                           ("extra", -1, 16000), ("accepted", 1, 20000)])

    def test_missing_pulse_zero(self):
        events = index_pulses([20000, 40003], 0, 20000, 4, end=50000)
        self.assertEqual(summary(events), [("missing", 0, 5), ("accepted", 1, 20000),
                                           ("accepted", 2, 40003)])
        self.assertEqual(events[0].time, 0)

    def test_tolerance_edges(self):
        events = index_pulses([996, 2004, 3005], 1000, 1000, 4, end=3500)
        self.assertEqual(summary(events), [("accepted", 0, 996), ("accepted", 1, 2004),
                                           ("missing", 2, 3005), ("extra", -1, 3005)])

    def test_triggers_before_pulse_zero_are_ignored(self):
        events = index_pulses([100, 900, 1000], 1000, 1000, 4, end=1500)
        self.assertEqual(summary(events), [("accepted", 0, 1000)])

    def test_restart_at_next_boundary(self):
        # p_next is the first pulse with E(p) + tol >= restart, then up to a multiple of C
        self.assertEqual(restart_pulse(5000, 12000, 4, 1, 48016), 4)
        self.assertEqual(restart_pulse(5000, 12000, 4, 2, 48016), 4)
        self.assertEqual(restart_pulse(5000, 12000, 4, 3, 48016), 6)
        self.assertEqual(restart_pulse(5000, 12000, 4, 2, 41004), 4)
        self.assertEqual(restart_pulse(5000, 12000, 4, 1, 41004), 3)

    def test_numbers(self):
        numbers = pulse_numbers(37, 16, 2)
        self.assertEqual((numbers["row"], numbers["cycle"], numbers["integration"],
                          numbers["cycle_in_integration"]), (5, 2, 1, 0))
        self.assertTrue(numbers["first_cycle"] and not numbers["last_cycle"])
        self.assertTrue(pulse_numbers(31, 16, 2)["last_pulse"])


class SampleGrid(unittest.TestCase):
    def test_boundaries_follow_the_phase(self):
        grid = TimeBase(1_500_000_000, 24000, 30, 1)
        self.assertAlmostEqual(grid.boundary_ps(0), 1_500_000_000 - 27 * constants.BEAM_CLOCK_PS)
        self.assertEqual(grid.sample_at(grid.mid_ps(5000)), 5000)
        self.assertEqual(grid.sample_at(grid.pps_ps(1)), 24000)
        self.assertEqual(grid.sample_time(5000), 29000)
        self.assertAlmostEqual(grid.boundary_distance_ps(grid.mid_ps(7)), 250_000, delta=1)

    def test_pps_edge_is_mid_period_at_phase_27(self):
        grid = TimeBase(300_000_000, 24000, 27, 1)
        edge = grid.pps_ps(2)
        self.assertAlmostEqual(grid.boundary_distance_ps(edge), 250_000, delta=1)
        self.assertEqual(grid.sample_at(edge), 2 * 24000)


class SecondLimit(unittest.TestCase):
    def test_second_count_limit(self):
        # Every sample of the last second below the limit fits the 48-bit sample time.
        second = constants.SAMPLES_PER_SECOND
        self.assertEqual(constants.SECOND_LIMIT, 140_737_488)
        self.assertLess(constants.SECOND_LIMIT * second - 1, 1 << 48)
        self.assertGreaterEqual((constants.SECOND_LIMIT + 1) * second - 1, 1 << 48)

    def test_writes_at_the_limit_refused(self):
        limit = constants.SECOND_LIMIT
        for register in (constants.SECOND_COUNT, constants.ARM_SECOND):
            self.assertFalse(protocol.seconds_refused(register, [limit - 1]))
            self.assertTrue(protocol.seconds_refused(register, [limit]))
            self.assertTrue(protocol.seconds_refused(register, [0xFFFF_FFFF]))
        block = [limit - 1] + [limit] * 9 + [limit - 1]
        self.assertFalse(protocol.seconds_refused(constants.ARM_SECOND, block))
        self.assertTrue(protocol.seconds_refused(constants.ARM_SECOND, block[:10] + [limit]))
        self.assertFalse(protocol.seconds_refused(constants.ARM_OFFSET, [limit] * 8))

    def test_cases_keep_below_the_limit(self):
        case = read_case(os.path.join(ROOT, "tests", "cases", "smoke", "case.txt"))
        limit = constants.SECOND_LIMIT
        for second_count, arm_second in ((limit, limit - 1), (limit - 3, limit)):
            case.values.update(second_count=str(second_count), arm_second=str(arm_second))
            with self.assertRaisesRegex(CaseError, "must be below"):
                Expansion(case, "S")

        # The smoke case runs for about three 12 ms seconds after its first PPS.
        case.values.update(second_count=str(limit - 3), arm_second=str(limit - 2))
        with self.assertRaisesRegex(CaseError, "reaches"):
            Expansion(case, "S").run()


if __name__ == "__main__":
    unittest.main()
