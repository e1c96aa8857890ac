# ============================================================================
# test_system.py
# Fault cases: lost cycles, charged causes and weight buffers
# ============================================================================

import os
import unittest

import numpy as np

from tarpon_model import arithmetic
from tarpon_model import constants
from tarpon_model.casefile import read_case
from tarpon_model.expand import Expansion

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                     "tests", "cases")
RESET = 1 << constants.CAUSE_RESET
DROPPED = 1 << constants.CAUSE_DROPPED


def expand(name, variant="S"):
    return Expansion(read_case(os.path.join(CASES, name, "case.txt")), variant).run()


def summary(expansion):
    return [(item.integration, item.cycles, item.causes, item.weight)
            for item in expansion.captured]


class LinkBurst(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("link_burst")

    def test_integrations(self):
        # causes of link 1 (short burst) and link 2 (loss) land in integration 0 only
        self.assertEqual(summary(self.expansion), [(0, 2, 0x0006, 1), (1, 2, 0, 1)])

    def test_link_two_out_until_the_boundary(self):
        board = self.expansion.board
        present = board.present[-board.stimulus.first:, 2]
        self.assertTrue(present[5499])
        self.assertFalse(present[5500:15992].any())
        self.assertTrue(present[15992:].all())
        short = board.present[-board.stimulus.first:, 1]
        self.assertEqual(np.flatnonzero(~short).tolist(), list(range(18000, 18005)))


class DomainReset(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("domain_reset")

    def test_integrations(self):
        # acc reset loses cycle 1, beam reset loses cycle 3, and each charges its own
        # integration in progress, which the next integration then closes
        self.assertEqual(summary(self.expansion),
                         [(0, 1, RESET | DROPPED, 1), (1, 1, RESET | DROPPED, 1)])
        cycles = self.expansion.board.cycles
        states = {cycle.cycle: (cycle.complete, cycle.lost) for cycle in cycles}
        self.assertEqual(states[1], (True, True))
        self.assertEqual(states[3], (False, False))
        self.assertEqual(min(c.cycle for c in self.expansion.board.cycles if c.segment == 1), 4)

    def test_first_cycle_lost(self):
        # an acc reset in pulse 0's window leaves cycle 1 to open integration 0
        case = read_case(os.path.join(CASES, "domain_reset", "case.txt"))
        case.lists["host"] = case.lists["host"][:2]
        where, words = case.lists["host"][0]
        case.lists["host"][0] = (where, ["p0+1000us"] + words[1:])
        expansion = Expansion(case, "S").run()
        self.assertEqual(summary(expansion)[0], (0, 1, RESET | DROPPED, 1))
        self.assertEqual([cycle.cycle for cycle in expansion.board.written][:1], [1])

    def test_no_charge_while_unarmed(self):
        # The same resets with the run taken as stopped before each: the
        # long-term control charges neither.
        board = expand("domain_reset").board
        resets = [u for domain, u, _, _ in board.holds if domain in ("acc", "beam")]
        self.assertEqual(len(resets), 2)
        board.run_end, board.problems = resets[0] - 1000, []
        board.long_term()
        self.assertEqual([item.causes & RESET for item in board.opened], [0] * len(board.opened))
        self.assertEqual(sum("while no run is armed" in line for line in board.log), 2)

    def test_beam_waits_for_pps(self):
        # reset at u = 41,000, PPS at 48,000, second loaded 8 us later
        self.assertEqual(self.expansion.board.segments[1][:2], (48_016, self.expansion.board.end))


class FirstHeaderGap(unittest.TestCase):
    def test_first_header_of_cycle_one(self):
        for variant in ("S", "L"):
            expansion = expand("first_header_gap", variant)
            self.assertEqual(summary(expansion), [(0, 1, RESET | DROPPED, 1)], variant)
            self.assertEqual(expansion.captured[0].cycle_numbers, [1], variant)


class TriggerFaults(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("trigger_faults")

    def test_index_from_time(self):
        base = self.expansion.timebase.base
        cycle = self.expansion.board.cycles[0]
        self.assertEqual([(event.kind, event.pulse, event.time) for event in cycle.pulses],
                         [("missing", 0, 12000), ("accepted", 1, 24000)])
        second = self.expansion.board.cycles[1]
        self.assertEqual([(event.pulse, event.time) for event in second.pulses],
                         [(2, 35997), (3, 48000)])
        self.assertEqual(len(self.expansion.board.extras), 2)
        missing, extra = 1 << constants.CAUSE_TRIG_MISS, 1 << constants.CAUSE_TRIG_EXTRA
        self.assertEqual(summary(self.expansion), [(0, 1, missing | extra, 1), (1, 1, 0, 1)])
        self.assertEqual(self.expansion.captured[0].start_time, base + 12000)
        self.assertEqual(self.expansion.captured[0].terms, 20)


class WeightsSwap(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("weights_swap")

    def test_swap_survives_sys_reset(self):
        self.assertEqual(summary(self.expansion), [(0, 1, RESET, 1), (1, 1, 0, 0)])

    def test_second_integration_uses_set_b(self):
        expansion = self.expansion
        board = expansion.board
        weight_i, weight_q = expansion.weight_sets["B"]
        first = -board.stimulus.first
        real = np.zeros((constants.BEAMS, expansion.gates, expansion.lags), dtype=np.int64)
        imag = np.zeros_like(real)
        for event in board.cycles[1].pulses:
            start = first + event.time + expansion.gate_delay
            beam_i, beam_q, _ = arithmetic.form_beams(
                board.stimulus.element_i[start:start + expansion.window],
                board.stimulus.element_q[start:start + expansion.window], weight_i, weight_q,
                expansion.beam_shift)
            part_re, part_im = arithmetic.window_bins(beam_i, beam_q,
                                                      expansion.code_rows[event.pulse % 2],
                                                      expansion.gates, expansion.lags)
            real += part_re
            imag += part_im
        self.assertTrue(np.array_equal(real, expansion.captured[1].real))
        self.assertTrue(np.array_equal(imag, expansion.captured[1].imag))


class PpsCross(unittest.TestCase):
    def test_windows_cross_seconds(self):
        for variant in ("S", "L"):
            expansion = expand("pps_cross", variant)
            start = expansion.captured[0].start_time
            self.assertEqual(start, 200_001 * 24_000 + 10_600)
            self.assertGreater(start, 1 << 32)
            crossing = 0
            for cycle in expansion.board.cycles[:2]:
                for event in cycle.pulses:
                    first = event.time + expansion.gate_delay
                    last = first + expansion.window - 1
                    crossing += first // 24_000 != last // 24_000
            self.assertEqual(crossing, 2, variant)
            self.assertEqual(summary(expansion), [(0, 2, 0, 1)])


class HeaderDropped(unittest.TestCase):
    def test_dropped_cycle_keeps_first_buffer(self):
        # cycle 1 takes buffer 0 and is dropped in the dump of cycle 0, cycle 2 is summed
        # on buffer 0, and the header names the buffer of cycle 0
        dropped = 1 << constants.CAUSE_DROPPED
        weights = 1 << constants.CAUSE_WEIGHTS
        for variant in ("S", "L"):
            expansion = expand("header_dropped", variant)
            states = [(cycle.cycle, cycle.dropped, cycle.weight)
                      for cycle in expansion.board.cycles[:3]]
            self.assertEqual(states, [(0, False, 1), (1, True, 0), (2, False, 0)], variant)
            self.assertEqual(summary(expansion), [(0, 2, dropped | weights, 1)], variant)
            self.assertEqual(expansion.captured[0].cycle_numbers, [0, 2])
            self.assertEqual(expansion.captured[0].terms, 4 * constants.SAMPLES_PER_GATE)

    def test_drop_needs_a_clear_margin(self):
        # a first pulse between the drop limit and the end of the dump is refused
        case = read_case(os.path.join(CASES, "header_dropped", "case.txt"))
        case.values["pulse_period"] = "7000"
        with self.assertRaisesRegex(ValueError, "before the dump of cycle 0 can finish"):
            Expansion(case, "S").run()


class HeaderFields(unittest.TestCase):
    def test_header_of_the_integration(self):
        for name, planned, length, delay in (("header_weights", 2, 1, 0),
                                             ("header_rearm", 1, 1, 20)):
            header = expand(name).header(expand(name).captured[0])
            self.assertEqual((header["integration"], header["weight_buffer"],
                              header["cycles_planned"], header["code_length"],
                              header["gate_delay"], header["causes"]),
                             (0, 1, planned, length, delay, 0), name)


if __name__ == "__main__":
    unittest.main()
