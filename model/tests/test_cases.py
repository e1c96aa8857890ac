# ============================================================================
# test_cases.py
# Case expansion read back, and the result comparison
# ============================================================================

import contextlib
import io
import json
import os
import shutil
import tempfile
import unittest

import numpy as np

from tarpon_model import arithmetic
from tarpon_model import compare
from tarpon_model import constants
from tarpon_model import link
from tarpon_model import protocol
from tarpon_model.casefile import read_case
from tarpon_model.expand import Expansion

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NIBBLE = np.full(256, 255, dtype=np.uint8)
NIBBLE[np.frombuffer(b"0123456789abcdef", np.uint8)] = np.arange(16)


def work_folder():
    build = os.path.join(ROOT, "build")
    if os.path.isdir(build):
        os.makedirs(os.path.join(build, "model"), exist_ok=True)
        return tempfile.mkdtemp(dir=os.path.join(build, "model"))
    return tempfile.mkdtemp()


def read_frames(path):
    raw = np.fromfile(path, dtype=np.uint8)
    width = int(np.flatnonzero(raw == ord("\n"))[0]) + 1
    rows = raw.reshape(-1, width)
    digits = rows[:, [column for column in range(width - 1) if rows[0, column] != ord(" ")]]
    nibbles = NIBBLE[digits].astype(np.int64)
    if np.any(nibbles == 255):
        raise ValueError(f"{path} holds a character that is not a hex digit")
    times = np.zeros(len(rows), dtype=np.int64)
    for column in range(12):
        times = (times << 4) | nibbles[:, column]
    words = nibbles[:, 12:].reshape(len(rows), constants.FRAME_WORDS, 4)
    words = (words[..., 0] << 12) | (words[..., 1] << 8) | (words[..., 2] << 4) | words[..., 3]
    return times, words.astype(np.uint16).reshape(len(rows), constants.LANES, constants.LANE_WORDS)


def read_text(path):
    with open(path) as handle:
        return handle.read()


def host_writes(path):
    writes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "write":
                writes.setdefault(int(words[1], 16), []).append([int(w, 16) for w in words[2:]])
    return writes


class SmokeReadBack(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = work_folder()
        cls.case_folder = os.path.join(cls.folder, "case")
        case = read_case(os.path.join(ROOT, "tests", "cases", "smoke", "case.txt"))
        Expansion(case, "S").run().write(cls.case_folder)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def path(self, name):
        return os.path.join(self.case_folder, name)

    def test_files_rebuild_the_sums(self):
        # Everything below comes from the written files, not from the model's state.
        params = dict(line.split() for line in read_text(self.path("params.txt")).splitlines())
        writes = host_writes(self.path("host.txt"))
        code_length, int_cycles, period, _, delay, phase, shift, _ = writes[constants.CODE_LENGTH][0]
        (arm_second, arm_offset), = writes[constants.ARM_SECOND]
        words = sum((writes[constants.WEIGHT_BASE + 256 * block][0] for block in range(4)), [])
        weights = np.array(words, dtype=np.uint32).reshape(constants.BEAMS, constants.ELEMENTS)
        weight_i = (weights >> 16).astype(np.uint16).astype(np.int16).astype(np.int64)
        weight_q = (weights & 0xFFFF).astype(np.uint16).astype(np.int16).astype(np.int64)
        rows = writes[constants.CODE_BASE][0]
        gates, lags = 208, 16
        window = 20 * (gates + lags)

        second_samples = int(params["second_samples"])
        first_pps = int(params["t_first_pps_ps"])
        triggers = [int(line) for line in read_text(self.path("triggers.txt")).split()]
        offset_ps = first_pps + ((phase or 60) + 3 - 60) * 1e6 / 120
        samples = [second_samples + int((t - offset_ps) // constants.SAMPLE_PS) for t in triggers]
        expected_zero = arm_second * second_samples + arm_offset
        pulses = code_length * int_cycles
        self.assertEqual(samples[:pulses], [expected_zero + p * period for p in range(pulses)])
        for time_ps in triggers:
            self.assertAlmostEqual((time_ps - offset_ps) % constants.SAMPLE_PS,
                                   constants.SAMPLE_PS / 2, delta=1)

        elements = {}
        for number in range(constants.LINKS):
            times, lanes = read_frames(self.path(f"link{number}.hex"))
            self.assertEqual(len(times), int(params["frames"]))
            self.assertTrue(np.all(np.diff(times) == 1))
            sync, crc = link.check_lanes(lanes)
            self.assertTrue(sync.all() and crc.all())
            index, element_i, element_q = link.unpack(lanes)
            self.assertTrue(np.array_equal(index, times % second_samples))
            elements[number] = (times[0], element_i, element_q)

        real = np.zeros((constants.BEAMS, gates, lags), dtype=np.int64)
        imag = np.zeros_like(real)
        saturated = False
        for pulse in range(pulses):
            start = samples[pulse] + delay
            parts_i, parts_q = [], []
            for number in range(constants.LINKS):
                first, element_i, element_q = elements[number]
                parts_i.append(element_i[start - first:start - first + window])
                parts_q.append(element_q[start - first:start - first + window])
            beam_i, beam_q, flags = arithmetic.form_beams(np.hstack(parts_i), np.hstack(parts_q),
                                                          weight_i, weight_q, shift)
            saturated |= bool(flags.any())
            part_re, part_im = arithmetic.window_bins(beam_i, beam_q, rows[pulse % code_length],
                                                      gates, lags)
            real += part_re
            imag += part_im

        with np.load(self.path("expected.npz")) as arrays:
            sums = arrays["sums0"]
        self.assertTrue(np.array_equal(sums, arithmetic.canonical(real, imag)))
        header = json.loads(read_text(self.path("expected.json")))["integrations"][0]
        self.assertEqual((header["gates"], header["lags"]), (gates, lags))
        self.assertEqual(header["start_time"], samples[0])
        self.assertEqual(header["cycles"], int_cycles)
        self.assertEqual(header["weight_buffer"], 1)
        self.assertTrue(saturated)
        self.assertEqual(header["causes"], 1 << constants.CAUSE_SATURATED)

    # ---------------------------------------------------------------- compare
    def run_folder(self, lines):
        folder = tempfile.mkdtemp(dir=self.folder)
        if lines is not None:
            with open(os.path.join(folder, "results.txt"), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        return folder

    def captured(self):
        header = dict(json.loads(read_text(self.path("expected.json")))["integrations"][0])
        with np.load(self.path("expected.npz")) as arrays:
            sums = arrays["sums0"].copy()
        return header, sums

    def lines(self, header, sums):
        fields = {name: header[name] for name in ("variant", "gates", "lags", "integration",
                                                  "start_time", "cycles", "cycles_planned",
                                                  "causes", "weight_buffer", "code_length",
                                                  "gate_delay")}
        return [payload.hex() for payload in protocol.integration_datagrams(fields, sums)]

    def verdict(self, lines):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = compare.main(self.case_folder, self.run_folder(lines))
        return status, output.getvalue()

    def test_compare_passes_on_model_results(self):
        status, output = self.verdict(self.lines(*self.captured()))
        self.assertEqual(status, 0, output)
        self.assertIn("PASS: 416 datagrams", output)

    def test_compare_finds_one_bin(self):
        header, sums = self.captured()
        sums[12_345, 1] += 1
        status, output = self.verdict(self.lines(header, sums))
        self.assertEqual(status, 1)
        self.assertIn("bin 12345 (beam 3, gate 147, lag 9)", output)

    def test_compare_finds_header_fields(self):
        header, sums = self.captured()
        changes = (("causes", header["causes"] | 1), ("start_time", header["start_time"] + 1),
                   ("weight_buffer", 0), ("cycles", 1))
        for name, value in changes:
            status, output = self.verdict(self.lines(dict(header, **{name: value}), sums))
            self.assertEqual(status, 1, name)
            self.assertIn(name, output)

    def test_compare_finds_header_fields_of_a_late_datagram(self):
        header, sums = self.captured()
        lines = self.lines(header, sums)
        changes = (("weight_buffer", 0), ("cycles_planned", 3),
                   ("code_length", header["code_length"] + 1),
                   ("gate_delay", header["gate_delay"] + 7))
        for name, value in changes:
            late = self.lines(dict(header, **{name: value}), sums)
            status, output = self.verdict(lines[:300] + late[300:])
            self.assertEqual(status, 1, name)
            self.assertIn(f"line 301: {name} is {value}", output)
            self.assertIn("116 faults", output)

    def test_compare_finds_lost_and_reordered_datagrams(self):
        lines = self.lines(*self.captured())
        status, _ = self.verdict(lines[:100] + lines[101:])
        self.assertEqual(status, 1)
        lines[3], lines[4] = lines[4], lines[3]
        status, _ = self.verdict(lines)
        self.assertEqual(status, 1)

    def test_compare_fails_without_readable_results(self):
        self.assertEqual(self.verdict(None)[0], 2)
        self.assertEqual(self.verdict(["54524553zz"])[0], 2)
        self.assertEqual(self.verdict([self.lines(*self.captured())[0][:-32]])[0], 2)
        self.assertEqual(self.verdict([])[0], 1)


class ActionsBeforeArm(unittest.TestCase):
    def test_copied_before_the_arm(self):
        folder = work_folder()
        try:
            case = read_case(os.path.join(ROOT, "tests", "cases", "late_arm", "case.txt"))
            Expansion(case, "S").run().write_host(folder)
            lines = read_text(os.path.join(folder, "host.txt")).splitlines()
        finally:
            shutil.rmtree(folder, ignore_errors=True)
        late = lines.index("write 0012 00000000 00005244")
        reset = lines.index("write 0010 00000100")
        arm = lines.index("write 0012 00000003 00001770")
        self.assertLess(late, reset)
        self.assertLess(reset, arm)
        self.assertEqual(lines[late - 1], "until 11530000000")
        self.assertEqual(lines[arm - 1], "until 36500000000")
        self.assertEqual(lines[arm + 1:arm + 3],
                         ["write 0010 00000001", "read_expect 0011 00000001 00000001"])

    def test_model_commands_wait_for_the_arm(self):
        case = read_case(os.path.join(ROOT, "tests", "cases", "late_arm", "case.txt"))
        case.lists["host"].insert(0, ("test", ["t11ms", "swap"]))
        with self.assertRaisesRegex(ValueError, "swap must come after the arm"):
            Expansion(case, "S").actions()


if __name__ == "__main__":
    unittest.main()
