# ============================================================================
# test_faults.py
# Clock stop, reference loss, cut-off update, health figures, result placement
# ============================================================================

import contextlib
import io
import json
import os
import shutil
import tempfile
import unittest

import numpy as np

from tarpon_model import compare
from tarpon_model import constants
from tarpon_model import protocol
from tarpon_model import system
from tarpon_model.casefile import read_case
from tarpon_model.expand import Expansion

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
RESET = 1 << constants.CAUSE_RESET
REFERENCE = 1 << constants.CAUSE_REFERENCE
CUT_OFF = 1 << constants.CAUSE_CUT_OFF
DROPPED = 1 << constants.CAUSE_DROPPED


def work_folder():
    build = os.path.join(ROOT, "build")
    if os.path.isdir(build):
        os.makedirs(os.path.join(build, "model"), exist_ok=True)
        return tempfile.mkdtemp(dir=os.path.join(build, "model"))
    return tempfile.mkdtemp()


def expand(name, variant="S"):
    return Expansion(read_case(os.path.join(CASES, name, "case.txt")), variant).run()


def summary(expansion):
    return [(item.integration, item.cycles, item.causes) for item in expansion.captured]


# ---------------------------------------------------------------- model rules
class LinkClockStop(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("link_clock_stop")

    def test_stop_is_a_reset_and_a_loss(self):
        # the stop charges cause 9 to the open integration, the window of pulse 1 cause 1
        self.assertEqual(summary(self.expansion), [(0, 2, RESET | 0x0002), (1, 2, 0x0001)])

    def test_link_out_until_the_boundary_after_relock(self):
        board = self.expansion.board
        present = board.present[-board.stimulus.first:, 1]
        self.assertTrue(present[16998])
        self.assertFalse(present[16999:35992].any())
        self.assertTrue(present[35992:].all())


class ReferenceLoss(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("reference_loss")

    def test_causes_and_lost_pulses(self):
        self.assertEqual(summary(self.expansion), [(0, 1, 0), (3, 1, RESET | REFERENCE)])

    def test_beam_held_until_the_pps_after_the_return(self):
        # reference back at u = 29,000, PPS at 48,000, second loaded 8 us later
        self.assertEqual(self.expansion.board.segments[1][0], 48_016)


class ArmsDuringReferenceLoss(unittest.TestCase):
    def test_arms_after_the_stop_not_followed(self):
        # stop at u = 15,900 before the loss, and the case's own run has no other cycle
        for variant in ("S", "L"):
            expansion = expand("arms_in_reset", variant)
            board = expansion.board
            self.assertEqual(board.run_end, 15_900, variant)
            self.assertEqual([cycle.cycle for cycle in board.cycles], [0], variant)
            self.assertEqual(summary(expansion), [(0, 1, 0)], variant)

    def test_stop_ends_the_run(self):
        # stop at u = 16,700 inside the loss, so nothing restarts at the PPS of u = 24,000
        for variant in ("S", "L"):
            board = expand("restart_new_arm", variant).board
            self.assertEqual(board.run_end, 16_700, variant)
            self.assertEqual([segment[:2] for segment in board.segments], [(1000, 15_900)],
                             variant)
            self.assertEqual([cycle.cycle for cycle in board.cycles], [0], variant)

    def test_stop_written_to_control(self):
        expansion = expand("restart_new_arm")
        folder = work_folder()
        try:
            expansion.write_host(folder)
            with open(os.path.join(folder, "host.txt")) as handle:
                lines = handle.read().splitlines()
        finally:
            shutil.rmtree(folder)
        self.assertEqual(lines.count("write 0010 00000002"), 16)

    def test_run_lasts_past_the_last_host_action(self):
        expansion = expand("restart_new_arm", "L")
        last = max(time_ps for time_ps, *_ in expansion.actions_list)
        self.assertGreater(last, expansion.timebase.boundary_ps(expansion.captured[0].readout_end))
        self.assertEqual(expansion.sim_end_ps, last + 3_000_000_000)

    def test_stop_in_a_dump_is_refused(self):
        case = read_case(os.path.join(CASES, "restart_new_arm", "case.txt"))
        where, _ = case.lists["host"][0]
        case.lists["host"] = [(where, ["p0+6000", "stop"])]
        with self.assertRaisesRegex(ValueError, "stop at u=10000 meets cycle 0"):
            Expansion(case, "S").run()


class DumpCutOff(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("dump_cut_off")

    def test_cut_update_marks_its_integration(self):
        self.assertEqual(summary(self.expansion), [(0, 3, RESET | CUT_OFF), (1, 3, 0)])
        cut = [cycle.cycle for cycle in self.expansion.board.cycles if cycle.cut_by is not None]
        self.assertEqual(cut, [1])

    def test_cut_in_both_variants(self):
        self.assertEqual(summary(expand("dump_cut_off", "L")), [(0, 3, RESET | CUT_OFF), (1, 3, 0)])

    def test_cut_in_a_last_cycle_forces_the_close(self):
        # the header of integration 1 ends the cut update and closes integration 0
        case = read_case(os.path.join(CASES, "dump_cut_off", "case.txt"))
        case.values["int_cycles"] = "2"
        expansion = Expansion(case, "S").run()
        self.assertEqual(summary(expansion), [(0, 2, RESET | CUT_OFF | DROPPED), (1, 2, 0)])


class NewerClose(unittest.TestCase):
    def test_cut_first_update_closed_by_the_next_integration(self):
        for variant in ("S", "L"):
            expansion = expand(f"newer_close_{variant.lower()}", variant)
            self.assertEqual(summary(expansion), [(0, 1, DROPPED | RESET | CUT_OFF), (1, 1, 0)],
                             variant)
            self.assertIsNotNone(expansion.captured[0].cut_real)


class GateZeroAlignment(unittest.TestCase):
    def test_same_gate_zero_after_a_variant_load(self):
        # S at 208 gates, then L, from the same triggers
        small, large = expand("gate_zero_alignment", "S"), expand("gate_zero_alignment", "L")
        self.assertEqual((small.gates, large.gates), (208, 96))
        self.assertEqual(small.edges, large.edges)
        starts = [[(item.integration, item.start_time, item.causes) for item in expansion.captured]
                  for expansion in (small, large)]
        self.assertEqual(starts[0], starts[1])
        self.assertEqual([item[0] for item in starts[0]], [0, 1, 2, 4])
        gate_zero = [[event.time + expansion.board.settings.gate_delay
                      for cycle in expansion.board.written for event in cycle.pulses
                      if event.kind == "accepted"] for expansion in (small, large)]
        self.assertEqual(gate_zero[0], gate_zero[1])


class Health(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.expansion = expand("health")

    def test_power_of_the_latched_cycle(self):
        board = self.expansion.board
        expected = self.expansion.expected(1)
        power = board.element_power(expected + 8000)
        start = self.expansion.expected(0) + self.expansion.gate_delay - board.stimulus.first
        rows = slice(start, start + board.settings.window)
        present = np.repeat(board.present[rows], constants.LINK_ELEMENTS, axis=1)
        element_i = np.where(present, board.stimulus.element_i[rows], 0).astype(np.int64)
        element_q = np.where(present, board.stimulus.element_q[rows], 0).astype(np.int64)
        direct = ((element_i >> 8) ** 2 + (element_q >> 8) ** 2).sum(axis=0)
        self.assertEqual(power, direct.tolist())
        # link 2 misses 3 samples of the echo
        self.assertLess(power[64], power[0])

    def test_read_near_a_boundary_is_refused(self):
        with self.assertRaises(system.MarginError):
            self.expansion.board.element_power(self.expansion.expected(1) + 100)

    def test_trigger_counts(self):
        board = self.expansion.board
        first = self.expansion.expected(0) - 2000
        self.assertEqual(board.trigger_counts(first, self.expansion.expected(1) + 8000), [3, 0, 1])


class PowerWidth(unittest.TestCase):
    def test_full_scale_negative_samples(self):
        # samples are held as int16, where (-128)^2 + (-128)^2 wraps
        samples = np.full((4, constants.ELEMENTS), -32768, dtype=np.int16)
        board = system.Board.__new__(system.Board)
        board.stimulus = system.Stimulus(first=0, element_i=samples, element_q=samples,
                                         triggers=[], weight_sets={}, code_rows=[])
        board.present = np.ones((4, constants.LINKS), dtype=bool)
        power = board.power_samples(0, 4).sum(axis=0)
        self.assertEqual(power.tolist(), [4 * 2 * 128 ** 2] * constants.ELEMENTS)


class WeightBlocks(unittest.TestCase):
    def test_blocks_replace_their_beams(self):
        shape = (constants.BEAMS, constants.ELEMENTS)
        old = (np.zeros(shape, np.int64), np.zeros(shape, np.int64))
        new = (np.ones(shape, np.int64), -np.ones(shape, np.int64))
        written = system.written_blocks(old, new, range(1, 3))
        self.assertEqual(written[0][:, 0].tolist(), [0, 0, 1, 1, 1, 1, 0, 0])
        self.assertEqual(written[1][:, 5].tolist(), [0, 0, -1, -1, -1, -1, 0, 0])
        self.assertFalse(old[0].any())


# ---------------------------------------------------------------- comparison
# Two integrations of three datagrams, with planted losses, swaps and a cut update.
class Placement(unittest.TestCase):
    BINS = 3 * constants.BINS_PER_DATAGRAM

    def setUp(self):
        self.folder = work_folder()
        generator = np.random.default_rng(5)
        self.sums = [generator.integers(-1000, 1000, (self.BINS, 2)) for _ in range(2)]
        self.cut = generator.integers(1, 1000, (self.BINS, 2))
        self.headers = [{"variant": "S", "gates": 6, "lags": 4, "integration": number,
                         "start_time": 1000 * number, "cycles": 3, "cycles_planned": 3,
                         "causes": 0, "weight_buffer": 1, "code_length": 1, "gate_delay": 0}
                        for number in range(2)]

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def verdict(self, payloads, lost=(), swapped=(), cut=False):
        case = tempfile.mkdtemp(dir=self.folder)
        run = tempfile.mkdtemp(dir=self.folder)
        expected = [dict(header, magic=constants.RESULT_MAGIC, version=1, datagrams=3,
                         bin_count=constants.BINS_PER_DATAGRAM, reserved=0)
                    for header in self.headers]
        with open(os.path.join(case, "expected.json"), "w") as handle:
            json.dump({"gates": 6, "lags": 4, "bins": self.BINS, "integrations": expected,
                       "cut": [0] if cut else [], "lost": list(lost),
                       "swapped": list(swapped)}, handle)
        arrays = {f"sums{number}": sums for number, sums in enumerate(self.sums)}
        if cut:
            arrays["cut0"] = self.cut
        np.savez(os.path.join(case, "expected.npz"), **arrays)
        with open(os.path.join(run, "results.txt"), "w") as handle:
            handle.write("".join(payload.hex() + "\n" for payload in payloads))
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = compare.main(case, run)
        return status, output.getvalue()

    def datagrams(self, number, sums):
        return protocol.integration_datagrams(self.headers[number], sums)

    def test_planted_loss_and_swap_pass(self):
        first, second = self.datagrams(0, self.sums[0]), self.datagrams(1, self.sums[1])
        payloads = [first[1], first[0], first[2], second[0], second[2]]
        status, output = self.verdict(payloads, lost=[[1, 1]], swapped=[[[0, 0], [0, 1]]])
        self.assertEqual(status, 0, output)

    def test_unplanted_loss_and_swap_fail(self):
        first, second = self.datagrams(0, self.sums[0]), self.datagrams(1, self.sums[1])
        status, output = self.verdict([first[1], first[0], first[2]] + second)
        self.assertEqual(status, 1)
        self.assertIn("arrived where datagram 0 of integration 0 was expected", output)
        status, output = self.verdict(first + second[:1] + second[2:])
        self.assertEqual(status, 1)
        self.assertIn("datagram 1 of integration 1 is missing", output)

    def test_planted_loss_that_arrives_fails(self):
        payloads = self.datagrams(0, self.sums[0]) + self.datagrams(1, self.sums[1])
        status, output = self.verdict(payloads, lost=[[1, 1]])
        self.assertEqual(status, 1)
        self.assertIn("its loss is planted", output)

    def test_cut_update_in_bin_order_passes(self):
        mixed = self.sums[0].copy()
        mixed[100:] -= self.cut[100:]
        payloads = self.datagrams(0, mixed) + self.datagrams(1, self.sums[1])
        self.assertEqual(self.verdict(payloads, cut=True)[0], 0)

    def test_cut_update_out_of_order_or_whole_fails(self):
        mixed = self.sums[0].copy()
        mixed[:100] -= self.cut[:100]
        payloads = self.datagrams(0, mixed) + self.datagrams(1, self.sums[1])
        status, output = self.verdict(payloads, cut=True)
        self.assertEqual(status, 1)
        self.assertIn("holds the cut-off cycle after bin", output)
        payloads = self.datagrams(0, self.sums[0]) + self.datagrams(1, self.sums[1])
        status, output = self.verdict(payloads, cut=True)
        self.assertEqual(status, 1)
        self.assertIn("both expected", output)


if __name__ == "__main__":
    unittest.main()


class TimingEstimates(unittest.TestCase):
    # 384-row figures of the full-length run of commit 3ec21b7, scaled by rows
    MEASURED_UPDATE_MS = 3.207
    MEASURED_READOUT_MS = 3.492

    def test_estimates_bound_the_measured_times(self):
        for datagrams in (384, 416):
            scale = datagrams / 384 * 2000
            self.assertGreaterEqual(system.UPDATE_SAMPLES[datagrams], self.MEASURED_UPDATE_MS * scale)
            self.assertGreaterEqual(system.READOUT_SAMPLES[datagrams], self.MEASURED_READOUT_MS * scale)

    def test_estimates_follow_the_variant(self):
        small, large = expand("smoke", "S").board.settings, expand("smoke", "L").board.settings
        self.assertEqual((small.datagrams, large.datagrams), (416, 384))
        self.assertEqual((small.update, small.readout), (7_000, 7_580))
        self.assertEqual((large.update, large.readout), (6_600, 7_000))
