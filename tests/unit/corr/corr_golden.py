#!/usr/bin/env python3
# ============================================================================
# corr_golden.py
# Correlator unit stimulus and expected dumps
# ============================================================================
"""Writes stim.txt and expect.txt for the correlator unit testbench.

stim.txt, one command a line (numbers hex unless noted):
  C <row> <bits>     code table write
  W <gap> <word>     idle <gap> acc cycles (decimal), then drive one record word
  R <cycles>         hold acc_rst for <cycles> (decimal), the next word follows at once
  Q <mode>           sink mode: 0 dump_ready held low, 1 random drain, 2 always ready
  E                  end of stimulus

expect.txt:
  CFG <gates> <lags> <bins> <datagrams> <variant> <gate_rev>   (decimal)
  D <word>           expected dump word, 74 bits
  SEG cut|full       a reset ends the segment, which may be cut or must be complete
  DROPPED <n>        cycle_dropped pulses (decimal)
"""

import argparse
import os
import sys

import numpy as np

SAMPLES_PER_GATE = 20
BEAMS = 8
CAUSE_DROPPED = 8
LINK_CAUSES = 0xF

DUMP_BIN, DUMP_LAST, DUMP_HEADER_A, DUMP_HEADER_B = 0, 1, 2, 3
MASK36 = (1 << 36) - 1


# ---------------------------------------------------------------- variant
# Gates, lags and gate revision of each variant, as the product gives them. The
# package is not read, so a wrong S_GATES there fails the constants check.
VARIANTS = {"S": (208, 16, 1), "L": (96, 32, 0)}


def variant_sizes(variant):
    return VARIANTS[variant]


# ---------------------------------------------------------------- record words
def pulse_word(window_start=0, missing=0, row=0, first_pulse=0, last_pulse=0,
               first_cycle=0, last_cycle=0, abort=0, weight_buffer=0, causes=0):
    word = 0x8
    for value, width in ((window_start, 1), (missing, 1), (row, 6), (first_pulse, 1),
                         (last_pulse, 1), (first_cycle, 1), (last_cycle, 1),
                         (abort, 1), (weight_buffer, 1), (0, 2), (causes, 16)):
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def record_words(record):
    pulse = record["pulse"]
    has_event = pulse.get("window_start", 0) or pulse.get("missing", 0)
    integration, cycle = record["numbers"] if has_event else (0, 0)
    time = record["time"] if has_event else 0
    words = [pulse_word(**pulse),
             (0x9 << 32) | (integration << 16) | cycle,
             (0xA << 32) | ((time >> 32) & 0xFFFF),
             (0xB << 32) | (time & 0xFFFFFFFF)]
    for beam in range(BEAMS):
        i = int(record["re"][beam]) & 0xFFFF
        q = int(record["im"][beam]) & 0xFFFF
        words.append((beam << 32) | (i << 16) | q)
    return words


# ---------------------------------------------------------------- dump words
def header_a(integration, cycle, causes, first_cycle, last_cycle, dropped, bins):
    word = DUMP_HEADER_A
    for value, width in ((integration, 16), (cycle, 16), (causes, 16), (first_cycle, 1),
                         (last_cycle, 1), (dropped, 1), (0, 5), (bins, 16)):
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def header_b(start_time, weight_buffer):
    return (DUMP_HEADER_B << 72) | (weight_buffer << 48) | (start_time & ((1 << 48) - 1))


def bin_word(kind, re, im):
    return (kind << 72) | ((int(re) & MASK36) << 36) | (int(im) & MASK36)


# ---------------------------------------------------------------- arithmetic
def round_half_even(value):
    quotient = value >> 7
    remainder = value & 127
    up = (remainder > 64) | ((remainder == 64) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def window_bins(re, im, code, gates, lags):
    """Sums of one window: re, im are (beams, samples) int64 arrays."""
    total = re.shape[1]
    bins_re = np.zeros((BEAMS, gates, lags), dtype=np.int64)
    bins_im = np.zeros((BEAMS, gates, lags), dtype=np.int64)
    for lag in range(lags):
        shift = SAMPLES_PER_GATE * lag
        count = min(total - shift, SAMPLES_PER_GATE * gates)
        if count <= 0:
            continue
        a, b = re[:, :count], im[:, :count]
        c, d = re[:, shift:shift + count], im[:, shift:shift + count]
        product_re = round_half_even(a * c + b * d)
        product_im = round_half_even(b * c - a * d)
        if (code >> lag) & 1:
            product_re, product_im = -product_re, -product_im
        used = count // SAMPLES_PER_GATE
        bins_re[:, :used, lag] += product_re[:, :used * SAMPLES_PER_GATE].reshape(
            BEAMS, used, SAMPLES_PER_GATE).sum(axis=2)
        bins_im[:, :used, lag] += product_im[:, :used * SAMPLES_PER_GATE].reshape(
            BEAMS, used, SAMPLES_PER_GATE).sum(axis=2)
    return bins_re, bins_im


# ---------------------------------------------------------------- scenario builder
class Scenario:
    def __init__(self, variant, seed, full_scale=False):
        self.gates, self.lags, self.revision = variant_sizes(variant)
        self.window = SAMPLES_PER_GATE * (self.gates + self.lags)
        self.rng = np.random.default_rng(seed)
        self.items = []
        self.time = 0x12_3456_7000 + int(self.rng.integers(0, 1 << 20))
        self.full_scale = full_scale
        self.codes = [int(x) for x in self.rng.integers(0, 1 << 32, size=64, dtype=np.uint64)]
        self.cycle_index = 0

    def beams(self):
        if self.full_scale:
            # Half the parts sit exactly at full scale. The rest lie within 64 codes
            # of it, because products of exact full-scale parts never round a tie.
            magnitude = 32767 - self.rng.integers(0, 64, size=(2, BEAMS)) * \
                self.rng.integers(0, 2, size=(2, BEAMS))
            sign = self.rng.choice([-1, 1], size=(2, BEAMS))
            re, im = magnitude[0] * sign[0], magnitude[1] * sign[1]

            # Beams 0 and 1 hold one full-scale value, so their bins reach the bound.
            re[0], im[0] = 32767, 32767
            re[1], im[1] = -32767, 32767
            return re, im
        return (self.rng.integers(-32767, 32768, size=BEAMS),
                self.rng.integers(-32767, 32768, size=BEAMS))

    def causes(self):
        if self.rng.random() < 0.0003:
            return 1 << int(self.rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 13]))
        return 0

    def record(self, **pulse):
        re, im = self.beams()
        pulse.setdefault("causes", self.causes())
        numbers = pulse.pop("numbers", (0, 0))
        drop = pulse.pop("drop", False)
        self.items.append({"kind": "record", "pulse": pulse, "numbers": numbers,
                           "time": self.time, "re": re, "im": im, "drop": drop})
        self.time += 1

    def plain(self, count):
        for _ in range(count):
            self.record()

    def pulse(self, row, length, cycle_fields, missing=False, drop=False, samples=None,
              causes=None):
        # odd cycles of an integration take buffer 1
        fields = dict(row=row, first_pulse=int(row == 0), last_pulse=int(row == length - 1),
                      first_cycle=cycle_fields[2], last_cycle=cycle_fields[3],
                      weight_buffer=int(row == 0) & cycle_fields[1], numbers=cycle_fields[:2],
                      drop=drop)
        if causes is not None:
            fields["causes"] = causes
        if missing:
            self.record(missing=1, **fields)
            return
        self.record(window_start=1, **fields)
        self.plain((self.window if samples is None else samples) - 1)

    def cycle(self, length, per_integration, missing=(), drop=False, spacing=60, after=None,
              window_causes=None, gap_causes=None):
        integration = self.cycle_index // per_integration
        within = self.cycle_index % per_integration
        fields = (integration, within, int(within == 0), int(within == per_integration - 1))
        for row in range(length):
            self.pulse(row, length, fields, missing=row in missing, drop=drop and row == 0,
                       causes=window_causes)
            if row != length - 1:
                if gap_causes is None:
                    self.plain(spacing)
                else:
                    self.record(causes=gap_causes)
                    self.plain(spacing - 1)
        self.cycle_index += 1
        if after:
            self.plain(after)

    def abort(self):
        self.record(abort=1)

    def reset(self, cycles, cut, partial=0):
        """A reset after the first partial words of a record, which is lost."""
        lost = {"pulse": {}, "numbers": (0, 0), "time": 0}
        lost["re"], lost["im"] = self.beams()
        self.items.append({"kind": "reset", "cycles": cycles, "cut": cut,
                           "partial_words": record_words(lost)[:partial]})

    def sink(self, mode):
        self.items.append({"kind": "sink", "mode": mode})


# ---------------------------------------------------------------- reference behaviour
class Reference:
    """Record-level behaviour of the correlator, with drops taken from the scenario."""

    def __init__(self, gates, lags, codes):
        self.gates, self.lags, self.codes = gates, lags, codes
        self.window_length = SAMPLES_PER_GATE * (gates + lags)
        self.segments = [[]]
        self.boundaries = []
        self.dropped = 0
        self.reset()

    def reset(self):
        self.state = "idle"
        self.causes = 0
        self.window = None
        self.owned = False
        self.cycle = None

    def close(self, state, causes):
        cycle = self.cycle
        dropped = state == "dropping"
        if dropped:
            causes |= 1 << CAUSE_DROPPED
        bins = 0 if dropped else BEAMS * self.gates * self.lags
        words = [header_a(cycle["integration"], cycle["cycle"], causes, cycle["first_cycle"],
                          cycle["last_cycle"], int(dropped), bins),
                 header_b(cycle["start"], cycle["weight_buffer"])]
        if not dropped:
            sums_re = np.zeros((BEAMS, self.gates, self.lags), dtype=np.int64)
            sums_im = np.zeros((BEAMS, self.gates, self.lags), dtype=np.int64)
            for window in cycle["windows"]:
                re = np.array(window["re"], dtype=np.int64).T
                im = np.array(window["im"], dtype=np.int64).T
                part_re, part_im = window_bins(re, im, self.codes[window["row"]],
                                               self.gates, self.lags)
                sums_re += part_re
                sums_im += part_im
            flat_re = sums_re.reshape(-1)
            flat_im = sums_im.reshape(-1)
            last = flat_re.size - 1
            for index in range(flat_re.size):
                words.append(bin_word(DUMP_LAST if index == last else DUMP_BIN,
                                      flat_re[index], flat_im[index]))
        self.segments[-1].extend(words)
        self.cycle = None

    def record(self, item):
        pulse = item["pulse"]
        abort = pulse.get("abort", 0)
        window_start = pulse.get("window_start", 0)
        missing = pulse.get("missing", 0)

        # window position
        if abort:
            self.window = None
        elif window_start:
            self.window = {"position": 0, "last": pulse.get("last_pulse", 0),
                           "row": pulse.get("row", 0), "re": [], "im": []}
        elif self.window is not None:
            if self.window["position"] == self.window_length - 1:
                self.window = None
            else:
                self.window["position"] += 1
        in_window = self.window is not None
        last_sample = in_window and self.window["position"] == self.window_length - 1
        if in_window:
            self.window["re"].append(item["re"])
            self.window["im"].append(item["im"])

        # cycle state
        if abort:
            self.state, self.causes, self.owned, self.cycle = "idle", 0, False, None
            return
        event = window_start or missing
        if event and pulse.get("first_pulse", 0):
            if self.state != "idle":
                raise ValueError("first pulse inside an open cycle is not used by these cases")
            dropped = item["drop"]
            self.dropped += int(dropped)
            self.state = "dropping" if dropped else "active"
            integration, cycle = item["numbers"]
            self.cycle = {"integration": integration, "cycle": cycle,
                          "first_cycle": pulse.get("first_cycle", 0),
                          "last_cycle": pulse.get("last_cycle", 0),
                          "weight_buffer": pulse.get("weight_buffer", 0),
                          "start": item["time"], "windows": []}
        if window_start:
            self.owned = self.state != "idle"
            if self.owned and self.state == "active":
                self.cycle["windows"].append(self.window)

        # link causes count only inside the windows of the open cycle
        charged = pulse.get("causes", 0)
        if not (in_window and self.owned):
            charged &= ~LINK_CAUSES
        causes = self.causes | charged
        if self.state != "idle" and (
                (event and missing and pulse.get("last_pulse", 0)) or
                (last_sample and self.window["last"] and self.owned)):
            self.close(self.state, causes)
            self.state, self.owned = "idle", False
            causes = 0
        self.causes = causes

    def boundary(self, cut):
        self.boundaries.append(cut)
        self.segments.append([])
        self.reset()


# ---------------------------------------------------------------- cases
def build(case, variant, seed):
    scenario = Scenario(variant, seed, full_scale=case == "fullscale")
    between = 1000
    if case == "basic":
        # Link causes between cycles, between windows and in windows: only the
        # last are charged.
        scenario.sink(1)
        scenario.cycle(3, 2, after=between)
        scenario.record(causes=0x5)
        scenario.cycle(3, 2, missing=(1,), gap_causes=0x2, after=between)
        scenario.cycle(3, 2, missing=(2,), window_causes=0x8, after=between)
        scenario.cycle(3, 2, missing=(0,), after=between)
    elif case == "fullscale":
        scenario.sink(2)
        scenario.cycle(4, 1, after=between)
    elif case == "drop":
        scenario.sink(1)
        scenario.cycle(2, 3, after=100)
        scenario.sink(0)
        scenario.plain(between - 150)
        scenario.cycle(2, 3, drop=True, after=between)
        scenario.items.insert(_first_pulse_index(scenario, 1) + 50, {"kind": "sink", "mode": 1})
        scenario.cycle(2, 3, after=between)
    elif case == "abort":
        scenario.sink(1)
        scenario.pulse(0, 3, (0, 0, 1, 0))
        scenario.plain(60)
        scenario.pulse(1, 3, (0, 0, 1, 0), samples=scenario.window // 2)
        scenario.abort()
        scenario.plain(300)
        scenario.cycle_index = 0
        scenario.cycle(3, 1, after=between)
    elif case == "reset":
        scenario.sink(1)
        scenario.cycle(2, 4, after=200)
        scenario.reset(20, cut=True)
        scenario.cycle(2, 4, drop=True, after=300)
        scenario.pulse(0, 2, (0, 2, 0, 0), samples=400)
        scenario.reset(20, cut=False, partial=5)
        scenario.plain(scenario.window)
        scenario.cycle_index = 3
        scenario.cycle(2, 4, after=between)
    elif case == "window":
        # Link causes on the last sample of each window and on the sample after
        # it. Only the first are charged, so a window one gate short or long
        # changes the header.
        scenario.sink(2)
        for row in range(2):
            scenario.pulse(row, 2, (0, 0, 1, 1), samples=scenario.window - 1)
            scenario.record(causes=1 << (2 * row))
            scenario.record(causes=2 << (2 * row))
            scenario.plain(60)
        scenario.plain(between)
    elif case == "overrun":
        scenario.sink(2)
        scenario.cycle(1, 1, after=between)
    else:
        raise ValueError("unknown case " + case)
    return scenario


def _first_pulse_index(scenario, cycle):
    seen = -1
    for index, item in enumerate(scenario.items):
        if item["kind"] == "record" and item["pulse"].get("first_pulse", 0) and \
                item["pulse"].get("window_start", 0) + item["pulse"].get("missing", 0):
            seen += 1
            if seen == cycle:
                return index
    raise ValueError("no such cycle")


# ---------------------------------------------------------------- output
def write_stim(path, scenario, rng, spacing):
    jitter = 0
    gap = 6000                      # the first record waits for the clear pass after reset
    with open(path, "w") as stim:
        for row, bits in enumerate(scenario.codes):
            stim.write("C %x %x\n" % (row, bits))
        stim.write("R 20\n")
        for item in scenario.items:
            if item["kind"] == "sink":
                stim.write("Q %d\n" % item["mode"])
                continue
            if item["kind"] == "reset":
                for number, word in enumerate(item["partial_words"]):
                    stim.write("W %d %09x\n" % (gap if number == 0 else 0, word))
                stim.write("R %d\n" % item["cycles"])
                gap = 0
                continue
            words = record_words(item)
            stim.write("W %d %09x\n" % (gap, words[0]))
            for word in words[1:]:
                stim.write("W 0 %09x\n" % word)

            # Record starts wander by one cycle around the nominal spacing.
            step = int(rng.integers(-1, 2))
            moved = min(max(jitter + step, -1), 1)
            gap = spacing - len(words) + moved - jitter
            jitter = moved
        stim.write("E\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--variant", choices=("S", "L"), required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", default="none",
                        choices=("none", "bin", "dropped", "missing", "extra", "window"),
                        help="write a wrong expectation on purpose")
    args = parser.parse_args()

    scenario = build(args.case, args.variant, args.seed)
    reference = Reference(scenario.gates, scenario.lags, scenario.codes)
    if args.plant == "window":
        reference.window_length -= SAMPLES_PER_GATE
    for item in scenario.items:
        if item["kind"] == "record":
            reference.record(item)
        elif item["kind"] == "reset":
            reference.boundary(item["cut"])

    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed + 1000)
    write_stim(os.path.join(args.out, "stim.txt"), scenario, rng,
               30 if args.case == "overrun" else 45)

    segments = reference.segments
    dropped = reference.dropped
    if args.plant == "bin":
        target = segments[-1]
        target[len(target) // 2] ^= 1 << 36
    elif args.plant == "dropped":
        dropped += 1
    elif args.plant == "missing":
        segments[-1].append(bin_word(DUMP_BIN, 0, 0))
    elif args.plant == "extra":
        segments[-1].pop()

    bins = BEAMS * scenario.gates * scenario.lags
    with open(os.path.join(args.out, "expect.txt"), "w") as expect:
        expect.write("CFG %d %d %d %d %d %d\n" % (scenario.gates, scenario.lags, bins, bins // 64,
                                                 ord(args.variant), scenario.revision))
        for index, segment in enumerate(segments):
            for word in segment:
                expect.write("D %019x\n" % word)
            if index < len(reference.boundaries):
                expect.write("SEG %s\n" % ("cut" if reference.boundaries[index] else "full"))
        expect.write("DROPPED %d\n" % dropped)
    print("%s %s: %d records, %d segments, %d words, %d dropped" % (
        args.variant, args.case, sum(1 for i in scenario.items if i["kind"] == "record"),
        len(segments), sum(len(s) for s in segments), dropped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
