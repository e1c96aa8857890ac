# ============================================================================
# expand.py
# Case definition to testbench stimulus and expected results
# ============================================================================

import json
import math
import os

import numpy as np

from . import constants
from . import link
from . import protocol
from . import system
from .casefile import CaseError, parse_mark, parse_options, parse_time_ps
from .timebase import TimeBase

FIRST_FRAME_PS  = 9_000_000_000   # links start 1 ms before the host, to keep simulations short
END_MARGIN_PS   = 3_000_000_000
LATENESS_PS     = (500_000, 2_600_000)
SETUP_PS        = 500_000_000
MID_DISTANCE_PS = 100_000
NOISE_BLOCK     = 4096
ELEMENT_BLOCK   = 16 * NOISE_BLOCK
FRAME_BLOCK     = 1 << 16
DEFAULT_SKEW_PS = ((0, 700, 1500, 300, 2600), (400, 0, 2200, 900, 1300),
                   (1800, 600, 0, 2900, 200), (250, 1950, 800, 0, 1100))


# ---------------------------------------------------------------- generators
def steering(amplitude, offset=0.0):
    direction = -0.875 + 0.25 * np.arange(constants.BEAMS)[:, None] + offset
    phase = -np.pi * direction * np.arange(constants.ELEMENTS)[None, :]
    return (np.rint(amplitude * np.cos(phase)).astype(np.int64),
            np.rint(amplitude * np.sin(phase)).astype(np.int64))


def weight_set(text, where):
    words = text.split()
    shape = (constants.BEAMS, constants.ELEMENTS)
    if words[0] == "steer" and len(words) in (2, 3):
        return steering(float(words[1]), float(words[2]) if len(words) == 3 else 0.0)
    if words[0] == "random" and len(words) == 3:
        generator = np.random.default_rng(int(words[2]))
        amplitude = int(words[1])
        return (generator.integers(-amplitude, amplitude + 1, shape),
                generator.integers(-amplitude, amplitude + 1, shape))
    if words[0] == "fullscale" and len(words) == 1:
        return np.full(shape, -32768, dtype=np.int64), np.full(shape, -32768, dtype=np.int64)
    raise CaseError(f"{where}: weights {text!r} not understood (steer, random, fullscale)")


def code_table(text, where):
    words = text.split()
    rows = constants.MAX_CODE_LENGTH
    if words[0] == "random" and len(words) == 2:
        generator = np.random.default_rng(int(words[1]))
        return [int(row) for row in generator.integers(0, 1 << 32, rows, dtype=np.uint64)]
    if words[0] == "rows" and len(words) <= rows + 1:
        values = [int(word, 16) & 0xFFFFFFFF for word in words[1:]]
        return values + [0] * (rows - len(values))
    raise CaseError(f"{where}: code {text!r} not understood (random SEED, rows HEX...)")


# A first-cycle reset is a reset to the model. The testbench also times an access
# to the domain into the first cycle after the release, which leaves the results as
# they are.
RESET_COMMANDS = ("reset", "first_cycle")

# Host actions that the model follows, as opposed to commands copied as they stand
MODEL_COMMANDS = RESET_COMMANDS + ("stop", "swap", "write_weights", "refuse_weights",
                                   "clear_counters", "check_power", "check_saturation",
                                   "check_triggers")

# A block write of 256 words holds the weights of two beams.
WEIGHT_BLOCKS = range(constants.BEAMS * constants.ELEMENTS // constants.MAX_COUNT)


def weight_blocks(words, where):
    if len(words) == 1:
        return WEIGHT_BLOCKS
    if len(words) != 3 or not all(word.isdigit() for word in words[1:]):
        raise CaseError(f"{where}: write_weights takes a set and optionally FIRST LAST blocks")
    first, last = int(words[1]), int(words[2])
    if not 0 <= first <= last < len(WEIGHT_BLOCKS):
        raise CaseError(f"{where}: weight blocks must lie in 0 to {len(WEIGHT_BLOCKS) - 1}")
    return range(first, last + 1)


def weight_words(weights):
    weight_i, weight_q = weights
    return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)
            for i, q in zip(weight_i.reshape(-1), weight_q.reshape(-1))]


# Noise comes in blocks seeded by their position, so a sample keeps its value
# whatever the length of the run.
def noise(seed, sigma, first, end):
    shape = (end - first, constants.ELEMENTS)
    if sigma <= 0:
        return np.zeros(shape), np.zeros(shape)
    low, high = first // NOISE_BLOCK, -(-end // NOISE_BLOCK)
    blocks = [np.random.default_rng([seed, block + (1 << 24)]).normal(
        0.0, sigma, (2, NOISE_BLOCK, constants.ELEMENTS)) for block in range(low, high)]
    values = np.concatenate(blocks, axis=1)[:, first - low * NOISE_BLOCK:end - low * NOISE_BLOCK]
    return values[0], values[1]


# ---------------------------------------------------------------- case
class Expansion:
    def __init__(self, case, variant, s_gates=constants.S_GATES):
        if variant not in case.text("variants").split():
            raise CaseError(f"{case.path}: variant {variant} not listed in variants")
        self.case = case
        self.variant = variant
        self.gates = constants.variant_gates(variant, s_gates)
        self.lags = constants.variant_lags(variant)
        self.gate_revision = constants.gate_revision(variant, s_gates)
        self.window = constants.SAMPLES_PER_GATE * (self.gates + self.lags)
        self.datagrams = constants.BEAMS * self.gates * self.lags // constants.BINS_PER_DATAGRAM

        # time base
        self.second_count = case.optional_int("second_count")
        first_second = 1 if self.second_count is None else self.second_count + 1
        self.second_samples = case.int("second_samples")
        self.phase = case.int("prescaler_phase")
        self.first_pps_ps = case.time_ps("first_pps")
        self.timebase = TimeBase(self.first_pps_ps, self.second_samples, self.phase, first_second)
        self.default_grid = TimeBase(self.first_pps_ps, self.second_samples, 30, first_second)
        self.host_start_ps = case.time_ps("host_start")
        self.arm_ps = case.time_ps("arm_time")

        # run configuration
        arm_second = case.optional_int("arm_second")
        self.arm_second = first_second if arm_second is None else arm_second
        self.arm_offset = case.int("arm_offset")
        self.first_expected = self.timebase.u_of(self.arm_second * self.second_samples
                                                 + self.arm_offset)
        self.code_length = case.int("code_length")
        self.int_cycles = case.int("int_cycles")
        self.period = case.int("pulse_period")
        self.tolerance = case.int("trig_tolerance")
        self.gate_delay = case.int("gate_delay")
        self.beam_shift = case.int("beam_shift")
        self.error_limit = case.int("link_error_limit")
        self.integrations = case.int("integrations")
        if not 1 <= self.code_length <= constants.MAX_CODE_LENGTH:
            raise CaseError("code_length must be 1 to 64")
        if not 0 <= self.phase < constants.BEAM_CYCLES:
            raise CaseError("prescaler_phase must be 0 to 59")
        if self.second_count is not None and self.host_start_ps + SETUP_PS > self.first_pps_ps:
            raise CaseError("second_count is written at setup, which must end before the first PPS")
        if self.host_start_ps + SETUP_PS > self.arm_ps:
            raise CaseError("arm_time must leave the setup 500 us after host_start")
        if (self.second_count is not None
                and protocol.seconds_refused(constants.SECOND_COUNT, [self.second_count])):
            raise CaseError(f"second_count must be below {constants.SECOND_LIMIT}")
        if protocol.seconds_refused(constants.ARM_SECOND, [self.arm_second]):
            raise CaseError(f"arm_second must be below {constants.SECOND_LIMIT}")

        # tables
        self.weight_sets = {"setup": weight_set(case.text("weights"), "weights")}
        for where, (name, text) in case.entries("weightset"):
            self.weight_sets[name] = weight_set(text, where)
        self.code_rows = code_table(case.text("code"), "code")

        # links
        self.ppm = [float(value) for value in case.text("link_ppm").split()]
        self.lateness_ps = [round(float(value)) for value in case.text("link_lateness").split()]
        if len(self.ppm) != constants.LINKS or len(self.lateness_ps) != constants.LINKS:
            raise CaseError("link_ppm and link_lateness need four values")
        if not all(LATENESS_PS[0] <= value <= LATENESS_PS[1] for value in self.lateness_ps):
            raise CaseError("link_lateness must lie between 500000 and 2600000 ps")
        self.skew_ps = [list(row) for row in DEFAULT_SKEW_PS]
        for where, words in case.entries("lane_skew"):
            if len(words) != 1 + constants.LANES:
                raise CaseError(f"{where}: lane_skew needs a link and five values in ps")
            self.skew_ps[int(words[0])] = [int(word) for word in words[1:]]

    # ---------------------------------------------------------------- time marks
    def expected(self, pulse):
        return self.first_expected + pulse * self.period

    def mark_ps(self, text, where):
        mark = parse_mark(text, where)
        if mark.pulse is None:
            return mark.ps
        return self.timebase.mid_ps(self.expected(mark.pulse) + mark.samples) + mark.ps

    def mark_sample(self, text, where):
        mark = parse_mark(text, where)
        if mark.pulse is not None and mark.ps == 0:
            return self.expected(mark.pulse) + mark.samples
        return self.timebase.sample_at(self.mark_ps(text, where))

    # ---------------------------------------------------------------- triggers
    def triggers(self, horizon_ps):
        dropped, offsets, on_pps, extras, reference = set(), {}, set(), [], {}
        for where, words in self.case.entries("trigger"):
            if words[0] == "drop":
                dropped.update(int(word) for word in words[1:])
            elif words[0] == "offset" and len(words) == 3:
                offsets[int(words[1])] = int(words[2])
            elif words[0] == "pps" and len(words) == 2:
                on_pps.add(int(words[1]))
            elif words[0] == "extra" and len(words) == 2:
                extras.append(self.mark_sample(words[1], where))
            elif words[0] == "reference" and len(words) == 3:
                reference[int(words[1])] = parse_time_ps(words[2], where)
            else:
                raise CaseError(f"{where}: trigger {' '.join(words)} not understood")

        # A trigger sits in mid-period, or on the PPS edge that ends its second.
        edges, sent = [], []
        pulse = 0
        while self.timebase.mid_ps(self.expected(pulse)) < horizon_ps:
            if pulse not in dropped:
                if pulse in on_pps:
                    second = round(self.expected(pulse) / self.second_samples)
                    time_ps = round(self.timebase.pps_ps(second))
                elif pulse in reference:
                    time_ps = (self.first_pps_ps + self.expected(pulse) * constants.SAMPLE_PS
                               + reference[pulse])
                else:
                    time_ps = self.timebase.mid_ps(self.expected(pulse) + offsets.get(pulse, 0))
                edges.append(time_ps)
                sent.append(self.timebase.sample_at(time_ps))
            pulse += 1
        edges = sorted(edges + [self.timebase.mid_ps(u) for u in extras])

        for time_ps in edges:
            for grid in (self.timebase, self.default_grid):
                if grid.boundary_distance_ps(time_ps) < MID_DISTANCE_PS:
                    raise CaseError(f"trigger at {time_ps} ps is within 100 ns of a sample "
                                    f"boundary")
        return edges, sent

    # ---------------------------------------------------------------- host actions
    # A relative action follows the previous one by a wait, so it can never be late.
    # Actions before the arm are sent as they stand, because the model starts at the arm.
    def actions(self):
        actions = []
        setup_end_ps = self.host_start_ps + SETUP_PS
        previous_ps = None
        for where, words in self.case.entries("host"):
            if len(words) < 2:
                raise CaseError(f"{where}: host needs a time mark and a command")
            mark = parse_mark(words[0], where)
            if mark.relative:
                time_ps = (self.arm_ps if previous_ps is None else previous_ps) + mark.ps
                if previous_ps is not None and time_ps >= self.arm_ps > previous_ps:
                    raise CaseError(f"{where}: the first action after the arm needs a time mark")
            else:
                time_ps = self.mark_ps(words[0], where)
            if time_ps < (setup_end_ps if previous_ps is None else previous_ps):
                raise CaseError(f"{where}: host actions must be in time order, after the setup")
            if time_ps < self.arm_ps and words[1] in MODEL_COMMANDS:
                raise CaseError(f"{where}: {words[1]} must come after the arm")
            wait_ps = mark.ps if mark.relative else None
            actions.append((time_ps, words[1], words[2:], where, wait_ps))
            previous_ps = time_ps
        return actions

    # ---------------------------------------------------------------- element samples
    # Samples are formed a block at a time and kept as 16-bit integers, so a
    # run of seconds fits in memory. Each sample still receives its noise and
    # then its echoes in case order, which gives the values of a single pass.
    def elements_first(self):
        return min(math.ceil((FIRST_FRAME_PS - lateness - self.timebase.boundary_ps(0))
                             / constants.SAMPLE_PS) for lateness in self.lateness_ps)

    def elements(self, horizon_ps, sent):
        case = self.case
        first = self.elements_first()
        end = self.timebase.sample_at(horizon_ps) + 1
        element_i = np.empty((end - first, constants.ELEMENTS), dtype=np.int16)
        element_q = np.empty((end - first, constants.ELEMENTS), dtype=np.int16)

        echoes = []
        for number, (where, words) in enumerate(case.entries("echo")):
            options, _ = parse_options(words)
            gate = int(options.get("gate", 0))
            gates = int(options.get("gates", 1))
            chosen = options.get("pulses", "all")
            steer = np.exp(1j * np.pi * float(options.get("direction", 0))
                           * np.arange(constants.ELEMENTS))
            for pulse, trigger in enumerate(sent):
                if chosen != "all" and str(pulse) not in chosen.split(","):
                    continue
                begin = trigger + self.gate_delay + constants.SAMPLES_PER_GATE * gate
                stop = begin + constants.SAMPLES_PER_GATE * gates
                if stop <= end:
                    echoes.append((number, pulse, begin, stop, steer,
                                   float(options.get("amplitude", 100)),
                                   float(options.get("doppler", 0))))

        for low in range(first, end, ELEMENT_BLOCK):
            high = min(low + ELEMENT_BLOCK, end)
            value_i, value_q = noise(case.int("seed"), case.float("noise"), low, high)
            for number, pulse, begin, stop, steer, amplitude, doppler in echoes:
                part_begin, part_stop = max(begin, low), min(stop, high)
                if part_begin >= part_stop:
                    continue
                phase = np.random.default_rng([case.int("seed"), number, pulse])
                start = phase.uniform(0, 2 * np.pi)
                offset = (np.arange(part_begin - begin, part_stop - begin)
                          * constants.SAMPLE_PS * 1e-12)
                carrier = amplitude * np.exp(1j * (start + 2 * np.pi * doppler * offset))
                echo = carrier[:, None] * steer[None, :]
                value_i[part_begin - low:part_stop - low] += echo.real
                value_q[part_begin - low:part_stop - low] += echo.imag
            element_i[low - first:high - first] = np.clip(np.rint(value_i), -32768, 32767)
            element_q[low - first:high - first] = np.clip(np.rint(value_q), -32768, 32767)
        return first, end, element_i, element_q

    # ---------------------------------------------------------------- link faults
    def link_faults(self, actions):
        faults, events, moved = [], [], []
        for keyword in ("burst", "index", "flip", "clock_stop", "clock_start"):
            for where, words in self.case.entries(keyword):
                options, _ = parse_options(words)
                number = int(options["link"])
                if keyword == "burst":
                    sample = self.mark_sample(options["at"], where)
                    frames = int(options["frames"])
                    faults.append(("burst", number, sample, sample + frames))
                    events.append((sample, number, "burst", frames))
                elif keyword == "index":
                    sample = self.mark_sample(options["at"], where)
                    offset = int(options["offset"])
                    frames = int(options.get("frames", 1))
                    if not 0 < offset < self.second_samples:
                        raise CaseError(f"{where}: index offset must lie in 1 to "
                                        f"{self.second_samples - 1}")
                    if frames < 1:
                        raise CaseError(f"{where}: index needs at least one frame")
                    moved.append((number, sample, sample + frames, offset))
                    events.append((sample, number, "index", (offset, frames)))
                elif keyword == "flip":
                    sample = self.mark_sample(options["at"], where)
                    lane = int(options["lane"])
                    if not 0 <= lane < constants.LANES:
                        raise CaseError(f"{where}: flip lane must lie in 0 to "
                                        f"{constants.LANES - 1}")
                    faults.append(("flip", number, sample, sample + 1))
                    events.append((sample, number, "flip", lane))
                else:
                    sample = self.timebase.sample_at(self.mark_ps(options["at"], where))
                    events.append((sample, number, keyword, 0))

        stops = {}
        for sample, number, kind, _ in sorted(events):
            if kind == "clock_stop":
                stops[number] = sample
            elif kind == "clock_start":
                faults.append(("clock", number, stops.pop(number) - 1, sample + 2))
        for time_ps, command, words, *_ in actions:
            if command in RESET_COMMANDS and words[0].startswith("link"):
                faults.append(("reset", int(words[0][4:]), self.timebase.sample_at(time_ps), 0))
        return faults, events, moved

    # ---------------------------------------------------------------- reference
    # The reference is held low from stop to start. Its edges keep their grid.
    def outages(self):
        spans = []
        for where, words in self.case.entries("reference"):
            options, plain = parse_options(words)
            if plain or set(options) != {"stop", "start"}:
                raise CaseError(f"{where}: reference needs stop=MARK start=MARK")
            stop, start = (self.mark_ps(options[key], where) for key in ("stop", "start"))
            if start <= stop:
                raise CaseError(f"{where}: the reference must start after it stops")
            spans.append((stop, start))
        return sorted(spans)

    # ---------------------------------------------------------------- model run
    def settings(self):
        return system.Settings(
            variant=self.variant, gates=self.gates, lags=self.lags,
            second_samples=self.second_samples, code_length=self.code_length,
            int_cycles=self.int_cycles, period=self.period, tolerance=self.tolerance,
            gate_delay=self.gate_delay, beam_shift=self.beam_shift, error_limit=self.error_limit,
            first_expected=self.first_expected, arm=self.timebase.sample_at(self.arm_ps),
            relock=round(self.case.time_ps("relock_time") / constants.SAMPLE_PS))

    # Without sums the board runs on timing alone and forms no samples, which
    # is enough to find when the results have been sent.
    def model(self, horizon_ps, actions, strict, sums=True):
        edges, sent = self.triggers(horizon_ps)
        if sums:
            first, end, element_i, element_q = self.elements(horizon_ps, sent)
        else:
            first, element_i, element_q = self.elements_first(), None, None
            end = self.timebase.sample_at(horizon_ps) + 1
        faults, events, moved = self.link_faults(actions)
        stimulus = system.Stimulus(
            first=first, element_i=element_i, element_q=element_q,
            triggers=[self.timebase.sample_at(edge) for edge in edges],
            weight_sets=self.weight_sets, code_rows=self.code_rows, link_faults=faults,
            indices=moved, end=end,
            outages=[(self.timebase.sample_at(stop), self.timebase.sample_at(start))
                     for stop, start in self.outages()])

        # A stopped link clock holds the link domain in reset, which is charged as a reset.
        for sample, number, kind, _ in events:
            if kind == "clock_stop":
                stimulus.resets.append((f"link{number}", sample))

        # setup writes buffer 1 and requests the swap that pulse 0 takes
        stimulus.weight_writes.append((self.timebase.sample_at(self.host_start_ps), "setup", True,
                                       WEIGHT_BLOCKS))
        stimulus.swaps.append(self.timebase.sample_at(self.host_start_ps + SETUP_PS // 2))
        for time_ps, command, words, where, _ in actions:
            sample = self.timebase.sample_at(time_ps)
            if command in RESET_COMMANDS:
                if words[0] not in constants.CONTROL_RESET:
                    raise CaseError(f"{where}: no domain {words[0]}")
                stimulus.resets.append((words[0], sample))
            elif command == "stop":
                stimulus.stops.append(sample)
            elif command == "swap":
                stimulus.swaps.append(sample)
            elif command in ("write_weights", "refuse_weights"):
                if words[0] not in self.weight_sets:
                    raise CaseError(f"{where}: no weight set {words[0]}")
                blocks = WEIGHT_BLOCKS
                if command == "write_weights":
                    blocks = weight_blocks(words, where)
                stimulus.weight_writes.append((sample, words[0], command == "write_weights",
                                               blocks))

        board = system.Board(self.settings(), stimulus, self.timebase).run(strict, sums)
        return board, edges, events, first, element_i, element_q

    def run(self):
        cycle_ps = self.code_length * self.period * constants.SAMPLE_PS
        last_pulse = self.integrations * self.int_cycles * self.code_length
        horizon_ps = self.timebase.mid_ps(self.expected(last_pulse)) + 2 * cycle_ps + END_MARGIN_PS
        actions = self.actions()

        # A long first pass finds when the last wanted result has been sent.
        for _ in range(4):
            board = self.model(horizon_ps, actions, strict=False, sums=False)[0]
            if len(board.sent) >= self.integrations:
                break
            horizon_ps += 4 * cycle_ps
        else:
            raise CaseError("the case never sends the requested number of integrations")
        wanted = board.sent[:self.integrations]
        last = max(integration.readout_end for integration in wanted)

        # The run also lasts past the last host action, which may check that nothing follows.
        last_action_ps = max([time_ps for time_ps, *_ in actions] + [0])
        self.sim_end_ps = (max(round(self.timebase.boundary_ps(last)), last_action_ps)
                           + END_MARGIN_PS)

        # The board stops when its count reaches the limit, which the model does not follow.
        last_second = (self.timebase.first_second
                       + self.timebase.sample_at(self.sim_end_ps) // self.second_samples)
        if last_second >= constants.SECOND_LIMIT:
            raise CaseError(f"the second count reaches {constants.SECOND_LIMIT} in the case")

        board, edges, events, first, element_i, element_q = self.model(
            self.sim_end_ps + 20 * constants.SAMPLE_PS, actions, strict=True)
        self.captured = board.sent[:self.integrations]
        if [item.integration for item in self.captured] != [item.integration for item in wanted]:
            raise CaseError("the integrations sent change with the length of the run")
        self.board, self.edges, self.events, self.actions_list = board, edges, events, actions
        self.first, self.element_i, self.element_q = first, element_i, element_q
        return self

    # ---------------------------------------------------------------- outputs
    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.write_links(folder)
        self.write_timing(folder)
        self.write_host(folder)
        self.write_expected(folder)
        with open(os.path.join(folder, "model.log"), "w") as handle:
            handle.write("\n".join(self.board.log) + "\n")

    def write_links(self, folder):
        frame_ps = [constants.SAMPLE_PS / (1 + ppm * 1e-6) for ppm in self.ppm]
        self.link_first, self.link_start_ps = [], []
        for number in range(constants.LINKS):
            first = math.ceil((FIRST_FRAME_PS - self.lateness_ps[number]
                               - self.timebase.boundary_ps(0)) / constants.SAMPLE_PS)
            self.link_first.append(first)
            self.link_start_ps.append(round(self.timebase.boundary_ps(first)
                                            + self.lateness_ps[number]))
        self.frames = max(math.ceil((self.sim_end_ps - start) / length) + 2
                          for start, length in zip(self.link_start_ps, frame_ps))
        bursts = [fault for fault in self.board.stimulus.link_faults if fault[0] == "burst"]
        moved = self.board.stimulus.indices
        flips = [event for event in self.events if event[2] == "flip"]

        for number in range(constants.LINKS):
            first = self.link_first[number]
            samples = np.arange(first, first + self.frames)

            # Every frame must be stored well before its slot is read 8 periods on.
            last_ps = self.link_start_ps[number] + (self.frames - 1) * frame_ps[number]
            lateness = last_ps - self.timebase.boundary_ps(samples[-1])
            if not LATENESS_PS[0] <= lateness <= LATENESS_PS[1]:
                raise CaseError(f"link {number} frames drift to {lateness / 1000:.0f} ns late")

            rows = samples - self.first
            if rows[-1] >= len(self.element_i):
                raise CaseError("frames run past the stimulus")
            columns = slice(constants.LINK_ELEMENTS * number,
                            constants.LINK_ELEMENTS * (number + 1))

            # written a block of frames at a time
            with open(os.path.join(folder, f"link{number}.hex"), "wb") as handle:
                for low in range(0, self.frames, FRAME_BLOCK):
                    block = slice(low, min(low + FRAME_BLOCK, self.frames))
                    index = samples[block].copy()
                    for which, begin, stop, offset in moved:
                        if which == number:
                            begin = max(begin - first, block.start) - block.start
                            stop = min(stop - first, block.stop) - block.start
                            if begin < stop:
                                index[begin:stop] += offset
                    lanes = link.frame_words(index % self.second_samples,
                                             self.element_i[rows[block], columns],
                                             self.element_q[rows[block], columns])
                    for sample, which, _, lane in flips:
                        if which == number and block.start <= sample - first < block.stop:
                            link.flip_bit(lanes, sample - first - block.start, lane)
                    for _, which, begin, stop in bursts:
                        if which == number:
                            begin = max(begin - first, block.start) - block.start
                            stop = min(stop - first, block.stop) - block.start
                            if begin < stop:
                                link.corrupt_crc(lanes, slice(begin, stop))
                    handle.write(link.hex_lines(self.timebase.base + samples[block], lanes))

        # an event is dated 50 ns before the first frame it touches
        lines = []
        for sample, number, kind, frames in sorted(self.events):
            index = sample - self.link_first[number]
            time_ps = round(self.link_start_ps[number] + index * frame_ps[number]) - 50_000
            if kind == "index":
                offset, moved_frames = frames
                count = f" {offset}" + (f" {moved_frames}" if moved_frames > 1 else "")
            else:
                count = f" {frames}" if kind in ("burst", "flip") else ""
            lines.append((time_ps, f"{number} {kind}{count}"))
        for stop, start in self.outages():
            lines += [(stop, "ref stop"), (start, "ref start")]
        with open(os.path.join(folder, "link_events.txt"), "w") as handle:
            handle.write("".join(f"{time_ps} {text}\n" for time_ps, text in sorted(lines)))

    def write_timing(self, folder):
        period_ps = self.second_samples * constants.SAMPLE_PS
        pps = list(range(self.first_pps_ps, self.sim_end_ps + 1, period_ps))
        with open(os.path.join(folder, "pps.txt"), "w") as handle:
            handle.write("".join(f"{edge}\n" for edge in pps))
        with open(os.path.join(folder, "triggers.txt"), "w") as handle:
            handle.write("".join(f"{edge}\n" for edge in self.edges if edge < self.sim_end_ps))

        lines = [("variant", self.variant), ("second_samples", self.second_samples),
                 ("t_first_pps_ps", self.first_pps_ps), ("pps_period_ps", period_ps),
                 ("pps_count", len(pps))]
        for number in range(constants.LINKS):
            lines.append((f"link{number}_start_ps", self.link_start_ps[number]))
            lines.append((f"link{number}_ppm", round(self.ppm[number])))
            for lane in range(constants.LANES):
                lines.append((f"link{number}_lane{lane}_skew_ps", self.skew_ps[number][lane]))
        lines += [("frames", self.frames), ("rgmii_ppm", self.case.int("rgmii_ppm")),
                  ("sim_end_ps", self.sim_end_ps)]
        with open(os.path.join(folder, "params.txt"), "w") as handle:
            handle.write("".join(f"{key} {value}\n" for key, value in lines))

    # ---------------------------------------------------------------- result faults
    # The host model leaves one result datagram out and swaps another with the one
    # after it, each named as CAPTURED.DATAGRAM, to show that bins are placed by number.
    def result_faults(self):
        text = self.case.text("result_faults")
        if not text:
            return None
        words = text.split()
        if len(words) != 4 or words[0] != "lose" or words[2] != "swap":
            raise CaseError("result_faults needs 'lose N.D swap N.D'")
        keys = []
        for word in (words[1], words[3]):
            number, _, index = word.partition(".")
            if not (number.isdigit() and index.isdigit()):
                raise CaseError(f"result_faults: {word} is not CAPTURED.DATAGRAM")
            number, index = int(number), int(index)
            if number >= len(self.captured) or index >= self.datagrams - (word == words[3]):
                raise CaseError(f"result_faults: no datagram {word}")
            keys.append((number, index))
        (lose, swap) = keys
        if lose in (swap, (swap[0], swap[1] + 1)):
            raise CaseError("result_faults: the lost datagram must not be swapped")
        return [number * self.datagrams + index for number, index in keys], keys

    # ---------------------------------------------------------------- host script
    def write_host(self, folder):
        lines = []
        faults = self.result_faults()
        if faults:
            lines.append("result_faults " + " ".join(str(position) for position in faults[0]))

        def write(address, *words):
            lines.append(f"write {address:04x} " + " ".join(f"{word:08x}" for word in words))

        def read_expect(address, value, mask=0xFFFFFFFF):
            lines.append(f"read_expect {address:04x} {value:08x} {mask:08x}")

        def weights(name, refused=False, blocks=WEIGHT_BLOCKS):
            words = weight_words(self.weight_sets[name])
            for block in range(0, len(words), constants.MAX_COUNT):
                if block // constants.MAX_COUNT not in blocks:
                    continue
                data = " ".join(f"{word:08x}" for word in words[block:block + constants.MAX_COUNT])
                address = constants.WEIGHT_BASE + block
                if not refused:
                    lines.append(f"write {address:04x} {data}")
                else:
                    lines.append(f"write_expect {constants.STATUS_CODES['REFUSED']} "
                                 f"{address:04x} {data}")
                    break

        # identity and destination
        lines.append(f"until {self.host_start_ps}")
        lines.append("arp")
        read_expect(constants.ID_MAGIC, 0x54495352)
        read_expect(constants.ID_VARIANT, (self.gate_revision << 8) | ord(self.variant), 0xFFFF)
        read_expect(constants.ID_GATES, self.gates)
        read_expect(constants.ID_LAGS, self.lags)
        read_expect(constants.ID_BINS, self.gates * self.lags)
        read_expect(constants.ID_DATAGRAMS, self.datagrams)
        write(constants.DEST_MAC_HI, constants.HOST_MAC >> 32, constants.HOST_MAC & 0xFFFFFFFF,
              constants.HOST_IP, constants.HOST_PORT)

        # run configuration and tables
        if self.second_count is not None:
            write(constants.SECOND_COUNT, self.second_count)
        write(constants.CODE_LENGTH, self.code_length, self.int_cycles, self.period,
              self.tolerance, self.gate_delay, self.phase, self.beam_shift, self.error_limit)
        read_expect(constants.PULSE_PERIOD, self.period)
        read_expect(constants.PRESCALER_PHASE, self.phase)
        weights("setup")
        write(constants.CODE_BASE, *self.code_rows)
        write(constants.CONTROL, constants.CONTROL_SWAP)
        read_expect(constants.STATUS, constants.STATUS_SWAP_PENDING,
                    constants.STATUS_SWAP_PENDING | constants.STATUS_WEIGHT_BUFFER)

        # copied actions before the arm
        for time_ps, command, words, _, wait_ps in self.actions_list:
            if time_ps >= self.arm_ps:
                break
            if wait_ps is None:
                lines.append(f"until {time_ps}")
            elif wait_ps > 0:
                lines.append(f"wait {wait_ps}")
            lines.append(" ".join([command] + words))

        # arm
        lines.append(f"until {self.arm_ps}")
        write(constants.ARM_SECOND, self.arm_second, self.arm_offset)
        write(constants.CONTROL, constants.CONTROL_ARM)
        read_expect(constants.STATUS, constants.STATUS_RUNNING, constants.STATUS_RUNNING)

        def read_words(address, values):
            words = " ".join(f"{value:08x}" for value in values)
            lines.append(f"read_words {address:04x} {words}")

        # The board answers nothing while sys_clk or rgmii_rxc is in reset.
        cleared = None
        for time_ps, command, words, where, wait_ps in self.actions_list:
            if time_ps < self.arm_ps:
                continue
            sample = self.timebase.sample_at(time_ps)
            if command.startswith("check_") and cleared is None:
                raise CaseError(f"{where}: {command} needs clear_counters before it")
            if wait_ps is None:
                lines.append(f"until {time_ps}")
            elif wait_ps > 0:
                lines.append(f"wait {wait_ps}")
            if command == "reset":
                write(constants.CONTROL, constants.CONTROL_RESET[words[0]])
                if words[0] in ("sys", "rgmii"):
                    lines.append("wait 50000000")
            elif command == "first_cycle":
                lines.append(f"first_cycle {words[0]}")
            elif command == "clear_counters":
                write(constants.CONTROL, constants.CONTROL_CLEAR)
                cleared = sample
            elif command == "check_power":
                read_words(constants.POWER_BASE, self.board.element_power(sample))
            elif command == "check_saturation":
                read_words(constants.SATURATION_BASE, self.board.saturation_counts(cleared, sample))
            elif command == "check_triggers":
                read_words(constants.TRIG_COUNT, self.board.trigger_counts(cleared, sample))
            elif command == "stop":
                write(constants.CONTROL, constants.CONTROL_STOP)
            elif command == "swap":
                write(constants.CONTROL, constants.CONTROL_SWAP)
            elif command == "write_weights":
                weights(words[0], blocks=weight_blocks(words, ""))
            elif command == "refuse_weights":
                weights(words[0], refused=True)
            else:
                lines.append(" ".join([command] + words))

        lines.append(f"results {self.datagrams * len(self.captured)}")
        lines.append("end")
        with open(os.path.join(folder, "host.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # ---------------------------------------------------------------- expected results
    def header(self, integration):
        return {"magic": constants.RESULT_MAGIC, "version": constants.RESULT_VERSION,
                "variant": self.variant, "gates": self.gates, "lags": self.lags,
                "datagrams": self.datagrams, "bin_count": constants.BINS_PER_DATAGRAM,
                "integration": integration.integration, "start_time": integration.start_time,
                "cycles": integration.cycles, "cycles_planned": self.int_cycles,
                "causes": integration.causes, "weight_buffer": integration.weight,
                "code_length": self.code_length, "gate_delay": self.gate_delay, "reserved": 0}

    def write_expected(self, folder):
        arrays = {}
        for number, integration in enumerate(self.captured):
            arrays[f"sums{number}"] = np.stack([integration.real.reshape(-1),
                                                integration.imag.reshape(-1)], axis=1)
            arrays[f"terms{number}"] = np.array(integration.terms)
            if integration.cut_real is not None:
                arrays[f"cut{number}"] = np.stack([integration.cut_real.reshape(-1),
                                                   integration.cut_imag.reshape(-1)], axis=1)
        lost, swapped = [], []
        faults = self.result_faults()
        if faults:
            (lose, swap) = faults[1]
            lost.append([self.captured[lose[0]].integration, lose[1]])
            swapped.append([[self.captured[swap[0]].integration, swap[1]],
                            [self.captured[swap[0]].integration, swap[1] + 1]])
        with open(os.path.join(folder, "expected.json"), "w") as handle:
            json.dump({"case": self.case.name, "variant": self.variant, "gates": self.gates,
                       "lags": self.lags, "bins": constants.BEAMS * self.gates * self.lags,
                       "integrations": [self.header(item) for item in self.captured],
                       "cut": [number for number, item in enumerate(self.captured)
                               if item.cut_real is not None],
                       "lost": lost, "swapped": swapped},
                      handle, indent=1)
        np.savez_compressed(os.path.join(folder, "expected.npz"), **arrays)
