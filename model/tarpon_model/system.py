# ============================================================================
# system.py
# Board behaviour from stimulus to sent integrations
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import arithmetic
from . import constants
from . import link as frames
from .timebase import index_pulses, pulse_numbers, restart_pulse

# ---------------------------------------------------------------- timing estimates
# Durations the model cannot know exactly, in sample periods. Every outcome of a
# case must stay clear of them by these margins, or the case is refused.
UPDATE_SAMPLES     = {384: 6_600, 416: 7_000}   # cycle-end update in SDRAM, 3.3 or 3.5 ms
READOUT_SAMPLES    = {384: 7_000, 416: 7_580}   # result datagrams of one integration, 3.5 or
                                                # 3.79 ms, both by datagrams an integration
HEADER_LAG         = 10        # end record to its dump header at the long-term side
RECORD_UNCERTAINTY = 16        # spread of the record an event lands in
RESET_RELEASE      = 100       # commanded reset held and released, 50 us
ACC_RESTART        = 200       # acc reset to the first record kept, clear pass included
HOST_UNCERTAINTY   = 400       # host command issued to carried out, 200 us
DEAD_MARGIN        = 400
BEAM_BLOCK         = 1 << 16
CUT_SAMPLES        = 2_400     # a reset this soon after a header lands inside a first update,
                               # and twice as soon inside a later one, which also reads
DROP_SAMPLES       = 2_000     # a first pulse this soon after a header meets a first dump, and
                               # twice as soon a later one
STORE_SETTLE       = 48        # clean frames around moved indices, from a lock to a steady store

RESET_CAUSE = 1 << constants.CAUSE_RESET
DROPPED_CAUSE = 1 << constants.CAUSE_DROPPED
REFERENCE_CAUSE = 1 << constants.CAUSE_REFERENCE
LINK_CAUSES = ((1 << constants.LINKS) - 1) << constants.CAUSE_LINK0


class MarginError(ValueError):
    pass


@dataclass
class Settings:
    variant: str
    gates: int
    lags: int
    second_samples: int
    code_length: int
    int_cycles: int
    period: int
    tolerance: int
    gate_delay: int
    beam_shift: int
    error_limit: int
    first_expected: int         # u of pulse 0
    arm: int                    # u at which the arm is carried out
    relock: int                 # longest retrain, in samples

    @property
    def window(self):
        return constants.SAMPLES_PER_GATE * (self.gates + self.lags)

    @property
    def datagrams(self):
        return constants.BEAMS * self.gates * self.lags // constants.BINS_PER_DATAGRAM

    @property
    def update(self):
        return UPDATE_SAMPLES[self.datagrams]

    @property
    def readout(self):
        return READOUT_SAMPLES[self.datagrams]

    def expected(self, pulse):
        return self.first_expected + pulse * self.period


@dataclass
class Stimulus:
    first: int                  # u of the first element sample
    element_i: np.ndarray       # (samples, 128)
    element_q: np.ndarray
    triggers: list              # u of every trigger edge
    weight_sets: dict           # name to (I, Q), each (8, 128)
    code_rows: list
    link_faults: list = field(default_factory=list)     # (kind, link, first u, end u)
    indices: list = field(default_factory=list)         # moved index (link, first u, end u, offset)
    resets: list = field(default_factory=list)          # (domain, u)
    outages: list = field(default_factory=list)         # reference (stop u, start u)
    stops: list = field(default_factory=list)           # u of CONTROL bit 1
    swaps: list = field(default_factory=list)           # u
    weight_writes: list = field(default_factory=list)   # (u, name, expect OK, blocks)
    end: int = 0


@dataclass
class Cycle:
    cycle: int
    integration: int
    index: int
    segment: int
    pulses: list
    boundary: int               # sample at which the beam acts on the first pulse
    start_record: int
    end_record: int | None
    complete: bool
    start_time: int
    accepted: int
    lost: bool = False
    dropped: bool = False       # first pulse during the previous cycle's dump
    cut_by: int | None = None   # reset that cut off its cycle-end update
    weight: int = 0
    causes: int = 0
    header: int = 0
    real: np.ndarray | None = None
    imag: np.ndarray | None = None


@dataclass
class Integration:
    integration: int
    causes: int
    start_time: int
    weight: int
    real: np.ndarray
    imag: np.ndarray
    opened: int
    cycles: int = 0
    terms: int = 0
    closed: int = 0
    readout_begin: int = 0
    readout_end: int = 0
    cycle_numbers: list = field(default_factory=list)
    cut_real: np.ndarray | None = None
    cut_imag: np.ndarray | None = None


# Block k of a weight write holds beams 2k and 2k + 1.
def written_blocks(buffer, weights, blocks):
    beams = constants.MAX_COUNT // constants.ELEMENTS
    parts = [part.copy() for part in buffer]
    for block in blocks:
        for part, source in zip(parts, weights):
            part[beams * block:beams * (block + 1)] = source[beams * block:beams * (block + 1)]
    return tuple(parts)


class Board:
    substitutes = ()            # (link, sample row, row of the frame it takes)

    def __init__(self, settings, stimulus, timebase):
        self.settings = settings
        self.stimulus = stimulus
        self.timebase = timebase
        self.end = stimulus.end
        self.log = []
        self.problems = []
        self.rejoins = []

    # ---------------------------------------------------------------- checks
    def margin(self, message):
        self.problems.append(message)

    def near(self, value, points, width):
        return [point for point in points if abs(value - point) <= width]

    # Link causes are left out, because they count only inside windows.
    def quiet(self, first, last, what):
        first, last = max(first, 0), min(last, self.end)
        if first < last and np.any(self.causes[first:last] & ~LINK_CAUSES):
            self.margin(f"causes are raised near {what} (records {first} to {last})")

    # ---------------------------------------------------------------- resets
    # Every domain reset as (domain, u, release u, causes). A reference loss holds
    # beam_clk and acc_clk in reset until the reference returns.
    def gather_holds(self):
        self.holds = [(domain, u, u + RESET_RELEASE, RESET_CAUSE)
                      for domain, u in self.stimulus.resets]
        for stop, start in self.stimulus.outages:
            self.holds.append(("beam", stop, start + RESET_RELEASE,
                               RESET_CAUSE | REFERENCE_CAUSE))
            self.log.append(f"reference lost from u={stop} to u={start}")
        self.holds.sort(key=lambda hold: hold[1])

    # ---------------------------------------------------------------- pulses
    def index(self):
        settings = self.settings
        beam_resets = [(u, release) for domain, u, release, _ in self.holds if domain == "beam"]
        lead = settings.first_expected - settings.tolerance - settings.arm
        if lead < constants.ARM_LEAD_SAMPLES + HOST_UNCERTAINTY:
            self.margin("arm is less than 1 ms plus margin ahead of pulse 0")

        # A beam reset ends a segment. The next one starts when the second has been
        # loaded after the following PPS, at the next cycle boundary. A stop ends
        # the run, and no later reset takes it up again.
        self.segments = []
        self.run_end = min([u for u in self.stimulus.stops if u >= settings.arm] + [self.end])
        begin, start = settings.arm, 0
        for reset, release in beam_resets + [(self.run_end, self.run_end)]:
            if reset >= self.run_end:
                if begin < self.run_end or self.run_end == self.end:
                    self.segments.append((begin, self.run_end, start))
                break
            self.segments.append((begin, reset, start))
            for trigger in self.stimulus.triggers:
                if -RECORD_UNCERTAINTY <= trigger - reset <= HOST_UNCERTAINTY + RECORD_UNCERTAINTY:
                    self.margin(f"trigger at u={trigger} meets the beam reset at u={reset}")
            pps = -(-release // settings.second_samples) * settings.second_samples
            begin = pps + constants.SECOND_LOAD_SAMPLES
            if begin >= self.run_end:
                self.log.append(f"beam reset at u={reset}: stopped at u={self.run_end}")
                break
            if pps - release < 2 * HOST_UNCERTAINTY:
                self.margin(f"beam reset at u={reset} ends too close to the PPS at u={pps}")
            start = restart_pulse(settings.first_expected, settings.period, settings.tolerance,
                                  settings.code_length, begin)
            for pulse in (start - 1, start):
                edge = settings.expected(pulse) + settings.tolerance
                if abs(edge - begin) < 2 * HOST_UNCERTAINTY:
                    self.margin(f"pulse {pulse} is too close to the restart at u={begin}")
            self.log.append(f"beam reset at u={reset}: restart at u={begin}, first pulse {start} "
                            f"expected at u={settings.expected(start)}")

        self.events = []
        for number, (begin, end, start) in enumerate(self.segments):
            for event in index_pulses(self.stimulus.triggers, settings.first_expected,
                                      settings.period, settings.tolerance, start, begin, end):
                self.events.append((number, event))
        self.extras = [event for _, event in self.events if event.kind == "extra"]
        self.pulses = [(number, event) for number, event in self.events if event.kind != "extra"]

    # ---------------------------------------------------------------- cycles
    def record_of(self, event):
        if event.kind == "accepted":
            return event.time + self.settings.gate_delay
        return event.local - constants.FRAME_READ_DELAY

    def end_record_of(self, event):
        if event.kind == "accepted":
            return event.time + self.settings.gate_delay + self.settings.window - 1
        return event.local - constants.FRAME_READ_DELAY

    def build_cycles(self):
        settings = self.settings
        groups = {}
        for number, event in self.pulses:
            groups.setdefault((number, event.pulse // settings.code_length), []).append(event)

        self.cycles = []
        for (number, cycle), events in sorted(groups.items()):
            events.sort(key=lambda event: event.pulse)
            first, last = events[0], events[-1]
            if first.pulse % settings.code_length:
                raise AssertionError("a cycle must open at its first pulse")
            segment_end = self.segments[number][1]
            complete = last.pulse % settings.code_length == settings.code_length - 1
            end_record = self.end_record_of(last) if complete else None
            if complete:
                complete = end_record + constants.FRAME_READ_DELAY < min(segment_end, self.end)
                near_reset = (segment_end - DEAD_MARGIN <= end_record
                              <= segment_end + HOST_UNCERTAINTY)
                if segment_end < self.end and near_reset:
                    self.margin(f"cycle {cycle} ends too close to the beam reset at "
                                f"u={segment_end}")
            numbers = pulse_numbers(first.pulse, settings.code_length, settings.int_cycles)
            self.cycles.append(Cycle(
                cycle=cycle, integration=numbers["integration"],
                index=numbers["cycle_in_integration"], segment=number, pulses=events,
                boundary=first.local, start_record=self.record_of(first), end_record=end_record,
                complete=complete, start_time=self.timebase.sample_time(first.time),
                accepted=sum(event.kind == "accepted" for event in events)))

        # The model does not follow a stop that cuts off a cycle or its dump.
        if self.run_end < self.end:
            for cycle in self.cycles:
                last = (cycle.end_record + settings.update + DEAD_MARGIN if cycle.complete
                        else self.end)
                if cycle.start_record - DEAD_MARGIN <= self.run_end <= last:
                    self.margin(f"stop at u={self.run_end} meets cycle {cycle.cycle}")

        # records carry causes from the start boundary of each segment on
        self.boundaries = [cycle.boundary for cycle in self.cycles]
        self.active = []
        for number, (_, end, _) in enumerate(self.segments):
            opened = [cycle.boundary for cycle in self.cycles if cycle.segment == number]
            if opened:
                self.active.append((opened[0] - constants.FRAME_READ_DELAY, min(end, self.end)))

    # ---------------------------------------------------------------- weights
    def weights(self):
        stimulus = self.stimulus
        steps = [(u, 0, "swap", None) for u in stimulus.swaps]
        steps += [(u, 0, "write", (name, ok, blocks))
                  for u, name, ok, blocks in stimulus.weight_writes]
        steps += [(cycle.boundary, 1, "boundary", cycle) for cycle in self.cycles]
        steps += [(release, 1, "release", None)
                  for domain, _, release, _ in self.holds if domain == "beam"]
        steps.sort(key=lambda step: (step[0], step[1]))

        zero = np.zeros((constants.BEAMS, constants.ELEMENTS), np.int64)
        contents = [(zero, zero), (zero, zero)]
        select, pending, in_use = 0, False, 0
        self.weight_spans = [(-(1 << 40), contents[0])]
        self.weight_changes = []
        width = HOST_UNCERTAINTY + 2 * RECORD_UNCERTAINTY

        for u, _, kind, item in steps:
            if kind in ("swap", "write"):
                for boundary in self.near(u, self.boundaries, width):
                    self.margin(f"{kind} at u={u} too close to the boundary at u={boundary}")

            if kind == "swap":
                if not pending:
                    select, pending = 1 - select, True
                self.log.append(f"swap request at u={u}: select {select}, pending {pending}")
            elif kind == "write":
                name, expect_ok, blocks = item
                if pending == expect_ok:
                    self.margin(f"weight write at u={u} expects "
                                f"{'OK' if expect_ok else 'REFUSED'} but pending is {pending}")
                if not pending:
                    contents[1 - select] = written_blocks(contents[1 - select],
                                                          stimulus.weight_sets[name], blocks)
                    self.log.append(f"weights {name} blocks {blocks.start} to {blocks.stop - 1} "
                                    f"written to buffer {1 - select} at u={u}")
            else:
                taken = select
                changed = taken != in_use
                if kind == "boundary" and changed and item.index != 0:
                    self.weight_changes.append(item.boundary - constants.FRAME_READ_DELAY)
                if changed or kind == "release":
                    self.weight_spans.append((u - constants.FRAME_READ_DELAY, contents[taken]))
                if changed:
                    self.log.append(f"weight buffer {taken} taken at u={u}")
                in_use, pending = taken, False
                if kind == "boundary":
                    item.weight = in_use

    # ---------------------------------------------------------------- links
    def links(self):
        settings = self.settings
        origin = self.stimulus.first
        frames = self.end - origin
        bad = np.zeros((frames, constants.LINKS), dtype=bool)
        absent = np.zeros((frames, constants.LINKS), dtype=bool)
        losses = []
        for kind, link, begin, end in self.stimulus.link_faults:
            if kind in ("burst", "flip"):
                bad[begin - origin:end - origin, link] = True
            elif kind == "clock":
                absent[begin - origin:end - origin, link] = True
                losses.append((link, begin, end))
            elif kind == "reset":
                losses.append((link, begin, begin))

        # lost once more than the limit of the last 256 frames had errors
        errors = np.cumsum(bad, axis=0)
        recent = errors - np.vstack([np.zeros((256, constants.LINKS), np.int64), errors[:-256]])
        for link in range(constants.LINKS):
            over = np.flatnonzero(recent[:, link] > settings.error_limit)
            while over.size:
                lost = int(over[0])
                stop = lost
                while stop + 1 < frames and bad[stop + 1, link]:
                    stop += 1
                if stop + 1 - lost < RECORD_UNCERTAINTY:
                    self.margin(f"link {link} error burst ends too soon after the link is lost "
                                f"at u={lost + origin}")
                losses.append((link, lost + origin, stop + 1 + origin))
                over = over[over > stop + 256]

        # out from the loss until the first boundary after the longest retrain
        excluded = np.zeros((frames, constants.LINKS), dtype=bool)
        for link, lost, clear in losses:
            relocked = clear + settings.relock
            for boundary in self.boundaries:
                if clear - RECORD_UNCERTAINTY <= boundary <= relocked + RECORD_UNCERTAINTY:
                    self.margin(f"link {link} may relock on either side of the boundary at "
                                f"u={boundary}")
            rejoin = [boundary for boundary in self.boundaries if boundary >= relocked]
            until = rejoin[0] - constants.FRAME_READ_DELAY if rejoin else self.end
            excluded[lost - origin:until - origin, link] = True
            self.rejoins.append(until)
            self.log.append(f"link {link} lost at u={lost}, clear at u={clear}, "
                            f"included again from u={until}")

        self.present = ~(bad | absent | excluded)
        self.store(bad, losses, ~(absent | excluded))

    # Frames with moved indices go through the frame store, from a lock some way
    # before them until it is steady again. A sample may then take the frame of
    # another period, whose elements the beams and power sums use, even when
    # its own frame failed.
    def store(self, bad, losses, received):
        origin = self.stimulus.first
        second = self.settings.second_samples
        self.substitutes = []
        for link in range(constants.LINKS):
            moved = sorted((begin, end, offset) for number, begin, end, offset
                           in self.stimulus.indices if number == link)
            spans = []
            for begin, end, offset in moved:
                if spans and begin - spans[-1][1] < 2 * STORE_SETTLE:
                    spans[-1][1] = max(spans[-1][1], end)
                    spans[-1][2].append((begin, end, offset))
                else:
                    spans.append([begin, end, [(begin, end, offset)]])

            for begin, end, runs in spans:
                first, last = begin - 2 * STORE_SETTLE, end + 2 * STORE_SETTLE
                if first < origin or last > self.end:
                    self.margin(f"moved indices of link {link} at u={begin} lie too close to "
                                f"the ends of the run")
                    continue
                for number, lost, clear in losses:
                    if number == link and lost < last and clear + 2 * STORE_SETTLE > first:
                        self.margin(f"link {link} is lost near its moved indices at u={begin}")
                samples = np.arange(first, last)
                own = samples % second
                carried = own.copy()
                for run_begin, run_end, offset in runs:
                    carried[run_begin - first:run_end - first] += offset
                taken, open_order = frames.store_frames(own, carried % second,
                                                        ~bad[first - origin:last - origin, link])
                inner = slice(STORE_SETTLE, len(samples) - STORE_SETTLE)
                for sample in open_order:
                    if inner.start <= sample < inner.stop:
                        self.margin(f"link {link} sample u={first + sample} depends on the order "
                                    f"of a frame write and its read")
                steady = np.arange(inner.stop - constants.FRAME_SLOTS, inner.stop)
                if np.any((taken[steady] != steady) & ~bad[steady + first - origin, link]):
                    self.margin(f"the frame store of link {link} is not steady after u={end}")
                rows = samples[inner] - origin
                self.present[rows, link] = received[rows, link] & (taken[inner] != frames.MISSING)
                for sample in range(inner.start, inner.stop):
                    if taken[sample] >= 0 and taken[sample] != sample:
                        self.substitutes.append((link, first - origin + sample,
                                                 first - origin + int(taken[sample])))
                        self.log.append(f"link {link} sample u={first + sample} takes the "
                                        f"frame of u={first + int(taken[sample])}")

    # Elements as the beamformer receives them, rows of the stimulus
    def received(self, rows):
        element_i, element_q = self.stimulus.element_i[rows], self.stimulus.element_q[rows]
        moved = [(link, sample - rows.start, frame) for link, sample, frame in self.substitutes
                 if rows.start <= sample < rows.stop]
        if moved:
            element_i, element_q = element_i.copy(), element_q.copy()
        for link, row, frame in moved:
            columns = slice(constants.LINK_ELEMENTS * link, constants.LINK_ELEMENTS * (link + 1))
            element_i[row, columns] = self.stimulus.element_i[frame, columns]
            element_q[row, columns] = self.stimulus.element_q[frame, columns]
        return element_i, element_q

    # ---------------------------------------------------------------- beams
    # Formed a block of samples at a time to bound the memory of long runs.
    # Every beam sum is exact in float64, so the blocking changes no value.
    def beams(self):
        origin = -self.stimulus.first
        length = self.end
        self.saturated = np.zeros((length, constants.BEAMS), dtype=bool)
        if not self.sums:
            self.beam_i = self.beam_q = None
            return
        self.beam_i = np.zeros((length, constants.BEAMS), dtype=np.int64)
        self.beam_q = np.zeros((length, constants.BEAMS), dtype=np.int64)

        spans = sorted(self.weight_spans, key=lambda span: span[0])
        for number, (start, (weight_i, weight_q)) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else length
            for low in range(max(start, 0), min(stop, length), BEAM_BLOCK):
                high = min(low + BEAM_BLOCK, stop, length)
                element_i, element_q = arithmetic.zero_links(
                    *self.received(slice(origin + low, origin + high)),
                    self.present[origin + low:origin + high])
                beam_i, beam_q, flags = arithmetic.form_beams(
                    element_i, element_q, weight_i, weight_q, self.settings.beam_shift)
                self.beam_i[low:high] = beam_i
                self.beam_q[low:high] = beam_q
                self.saturated[low:high] = flags

    # ---------------------------------------------------------------- records
    def records(self):
        origin = -self.stimulus.first
        causes = np.zeros(self.end, dtype=np.int64)
        missing = ~self.present[origin:origin + self.end]
        for link in range(constants.LINKS):
            causes |= missing[:, link].astype(np.int64) << (constants.CAUSE_LINK0 + link)
        causes |= self.saturated.any(axis=1).astype(np.int64) << constants.CAUSE_SATURATED

        self.causes = causes
        for first, _ in self.active:
            self.quiet(first - RECORD_UNCERTAINTY, first + RECORD_UNCERTAINTY, "a start boundary")
        for start, _ in self.weight_spans[1:]:
            nearby = self.saturated[max(start - RECORD_UNCERTAINTY, 0):start + RECORD_UNCERTAINTY]
            if start >= 0 and nearby.any():
                self.margin(f"a beam saturates near the weight change at record {start}")

        active = np.zeros(self.end, dtype=bool)
        for first, last in self.active:
            active[max(first, 0):last] = True
        causes &= np.where(active, 0xFFFF, 0)

        self.uncertain = []
        for _, event in self.pulses:
            if event.kind == "missing":
                record = event.local - constants.FRAME_READ_DELAY
                causes[record] |= 1 << constants.CAUSE_TRIG_MISS
                self.uncertain.append((record, "missing pulse"))
        for event in self.extras:
            record = event.local - constants.FRAME_READ_DELAY
            causes[record] |= 1 << constants.CAUSE_TRIG_EXTRA
            self.uncertain.append((record, "extra trigger"))
        for record in self.weight_changes:
            causes[record] |= 1 << constants.CAUSE_WEIGHTS
            self.uncertain.append((record, "weight change"))
        self.uncertain += [(first, "start boundary") for first, _ in self.active]
        self.causes = causes

    # ---------------------------------------------------------------- correlator
    def lose_cycles(self):
        holds = [(u - constants.FRAME_READ_DELAY, release - RESET_RELEASE - u)
                 for domain, u, release, _ in self.holds if domain in ("acc", "beam")]
        acc_resets = [record for record, _ in holds]
        self.acc_restarts = [record + held + ACC_RESTART for record, held in holds]
        for record, held in holds:
            self.quiet(record, record + held + HOST_UNCERTAINTY + ACC_RESTART,
                       "the restart after a reset")

        # A reset well inside a dump cuts off that cycle's update, which the next header
        # ends. After a last cycle that header is of a newer integration.
        for cycle in self.cycles:
            if not cycle.complete:
                continue
            for record, held in holds:
                latest = record + held + HOST_UNCERTAINTY
                header = cycle.end_record + HEADER_LAG
                dump_end = cycle.end_record + self.settings.update + DEAD_MARGIN
                if record < cycle.start_record <= latest + DEAD_MARGIN:
                    self.margin(f"acc reset at record {record} too close to the start of "
                                f"cycle {cycle.cycle}")
                elif cycle.start_record <= record and latest <= cycle.end_record:
                    cycle.lost = True
                elif (header + DEAD_MARGIN <= record
                      and latest <= header + CUT_SAMPLES * (2 if cycle.index else 1)):
                    cycle.cut_by = record + constants.FRAME_READ_DELAY
                    self.log.append(f"acc reset at record {record} cuts off the update of "
                                    f"cycle {cycle.cycle}")
                elif record <= dump_end and latest >= cycle.end_record:
                    self.margin(f"acc reset at record {record} falls in the dump of "
                                f"cycle {cycle.cycle}")

    # A cycle whose first pulse comes while the previous dump runs is dropped whole
    # (cause 8). Its header reaches the long-term side once that dump has ended.
    def drop_cycles(self, kept):
        written, previous = [], None
        for cycle in kept:
            if previous is not None:
                header = previous.end_record + HEADER_LAG
                dump_end = header + self.settings.update + DEAD_MARGIN
                busy = header + DROP_SAMPLES * (2 if previous.index else 1)
                if (previous.segment == cycle.segment
                        and previous.end_record < cycle.start_record <= busy):
                    cycle.dropped = True
                    cycle.header = header + self.settings.update
                    self.log.append(f"cycle {cycle.cycle} dropped, its first pulse meets the dump "
                                    f"of cycle {previous.cycle}")
                    continue
                if cycle.start_record < dump_end:
                    self.margin(f"cycle {cycle.cycle} starts before the dump of cycle "
                                f"{previous.cycle} can finish")
            written.append(cycle)
            previous = cycle
        return written

    def correlate(self):
        settings = self.settings
        self.lose_cycles()
        kept = [cycle for cycle in self.cycles if cycle.complete and not cycle.lost]
        written = self.drop_cycles(kept)
        self.dropped = [cycle for cycle in kept if cycle.dropped]
        ends = [cycle.end_record for cycle in kept]
        shape = (constants.BEAMS, settings.gates, settings.lags)

        for cycle in kept:
            # other causes between cycles belong to the next one
            lower = [end + 1 for end in ends if end < cycle.start_record]
            lower += [start for start in self.acc_restarts if start <= cycle.start_record]
            first = max(lower + [0])
            span = int(np.bitwise_or.reduce(self.causes[first:cycle.end_record + 1]))
            cycle.causes = span & ~LINK_CAUSES
            if cycle.dropped:
                cycle.causes |= 1 << constants.CAUSE_DROPPED
            else:
                cycle.header = cycle.end_record + HEADER_LAG
            for record, what in self.uncertain:
                for edge in (first, cycle.end_record + 1):
                    if edge not in self.acc_restarts and abs(record - edge) <= RECORD_UNCERTAINTY:
                        self.margin(f"{what} record {record} is too close to the cause range "
                                    f"edge {edge} of cycle {cycle.cycle}")

            cycle.real = np.zeros(shape, dtype=np.int64)
            cycle.imag = np.zeros(shape, dtype=np.int64)
            for event in cycle.pulses:
                if event.kind != "accepted":
                    continue
                start = event.time + settings.gate_delay
                stop = start + settings.window
                # a dropped cycle keeps only its link causes
                changes = self.rejoins if cycle.dropped else self.weight_changes + self.rejoins
                for record in changes:
                    if start - RECORD_UNCERTAINTY <= record < stop + RECORD_UNCERTAINTY:
                        self.margin(f"window of pulse {event.pulse} is too close to a change "
                                    f"at record {record}")
                # link causes only from the cycle's own windows
                window = int(np.bitwise_or.reduce(self.causes[start:stop]))
                cycle.causes |= window & LINK_CAUSES
                if not self.sums or cycle.dropped:
                    continue

                row = self.stimulus.code_rows[event.pulse % settings.code_length]
                real, imag = arithmetic.window_bins(self.beam_i[start:stop],
                                                    self.beam_q[start:stop], row,
                                                    settings.gates, settings.lags)
                cycle.real += real
                cycle.imag += imag
            arithmetic.check_width(cycle.real, cycle.imag, constants.SHORT_TERM_BITS,
                                   "short-term bin")

        self.written = written

    # ---------------------------------------------------------------- long-term
    def long_term(self):
        steps = [(cycle.header, 1, "header", cycle) for cycle in self.written + self.dropped]
        steps += [(u, 0, "reset", (domain, release, causes))
                  for domain, u, release, causes in self.holds]
        steps.sort(key=lambda step: (step[0], step[1]))

        self.sent = []
        self.opened = []
        current = None
        pending = 0
        next_index = 0
        cut_last = False

        for u, _, kind, item in steps:
            if kind == "reset":
                domain, release, causes = item
                latest = self.settings.update + HOST_UNCERTAINTY
                for cycle in self.written:
                    if cycle.cut_by == u:
                        continue
                    if -HOST_UNCERTAINTY <= u - cycle.header <= latest:
                        self.margin(f"{domain} reset at u={u} meets the dump of cycle "
                                    f"{cycle.cycle}")
                # A reset is charged only while a run is armed: from its
                # assertion, or for sys_clk from its end. A reference loss is
                # charged as before.
                charged = release if domain == "sys" else u
                armed = causes != RESET_CAUSE or self.settings.arm <= charged < self.run_end
                for edge, what in ((self.settings.arm, "arm"), (self.run_end, "stop")):
                    if causes == RESET_CAUSE and abs(charged - edge) <= HOST_UNCERTAINTY:
                        self.margin(f"{domain} reset at u={u} meets the {what} at u={edge}")
                if not armed:
                    self.log.append(f"{domain} reset at u={u} while no run is armed: "
                                    f"charged to no integration")
                if domain == "sys":
                    if current is not None:
                        self.log.append(f"sys reset at u={u} loses integration "
                                        f"{current.integration}")
                    current = None
                    if armed:
                        pending |= causes
                elif not armed:
                    pass
                elif current is not None:
                    current.causes |= causes
                else:
                    pending |= causes
                continue

            # A header of a newer integration forces the close (cause 8), after the
            # rest of a cut last update.
            cycle = item
            if current is not None and current.integration != cycle.integration:
                current.causes |= DROPPED_CAUSE
                self.close(current, u + (self.settings.update if cut_last else 0))
                current = None

            # A dropped header opens no integration and closes a last cycle.
            if cycle.dropped:
                if current is None:
                    pending |= cycle.causes
                else:
                    current.causes |= cycle.causes
                    if cycle.index == self.settings.int_cycles - 1:
                        self.close(current, u)
                        current = None
                continue
            if current is None:
                current = Integration(cycle.integration, causes=pending,
                                      start_time=cycle.start_time, weight=cycle.weight,
                                      real=np.zeros_like(cycle.real),
                                      imag=np.zeros_like(cycle.imag), opened=u)
                self.opened.append(current)
                pending = 0
                next_index = 0
            # a gap in the cycle numbers, a first cycle other than 0 included
            if cycle.index != next_index:
                current.causes |= DROPPED_CAUSE
            next_index = cycle.index + 1
            cut_last = False
            current.cycles += 1
            current.causes |= cycle.causes
            current.real += cycle.real
            current.imag += cycle.imag
            current.terms += constants.SAMPLES_PER_GATE * cycle.accepted
            current.cycle_numbers.append(cycle.cycle)
            if cycle.cut_by is not None:
                current.causes |= 1 << constants.CAUSE_CUT_OFF
                current.cut_real = cycle.real.copy()
                current.cut_imag = cycle.imag.copy()
            if cycle.index == self.settings.int_cycles - 1:
                if cycle.cut_by is not None:
                    cut_last = True
                else:
                    self.close(current, u + self.settings.update)
                    current = None

        for integration in self.sent:
            arithmetic.check_width(integration.real, integration.imag, constants.LONG_TERM_BITS,
                                   "long-term bin")
        self.readouts()

    def close(self, integration, time):
        integration.closed = time
        self.sent.append(integration)

    # Readout yields the SDRAM to every cycle-end update that meets it.
    def readouts(self):
        update, readout = self.settings.update, self.settings.readout
        updates = [(cycle.header, cycle.header + update) for cycle in self.written]
        free = 0
        for integration in self.sent:
            begin = max(integration.closed, free)
            end = begin + readout
            while True:
                overlap = sum(max(0, min(stop, end) - max(start, begin)) for start, stop in updates)
                if begin + readout + overlap == end:
                    break
                end = begin + readout + overlap
            integration.readout_begin, integration.readout_end = begin, end
            free = end

        for older, integration in zip(self.opened, self.opened[2:]):
            if older in self.sent and integration.opened < older.readout_end + DEAD_MARGIN:
                self.margin(f"integration {integration.integration} would write the buffer of "
                            f"integration {older.integration} during its readout")
        for domain, u in self.stimulus.resets:
            for integration in self.sent if domain == "sys" else []:
                if integration.readout_begin - HOST_UNCERTAINTY <= u and \
                        u <= integration.readout_end + HOST_UNCERTAINTY:
                    self.margin(f"sys reset at u={u} meets the readout of integration "
                                f"{integration.integration}")

    # ---------------------------------------------------------------- health
    # Figures the host reads from the health registers. Each must not depend on
    # where exactly a boundary, a clear or a read falls.
    def element_power(self, u):
        boundaries = sorted(set(self.boundaries))
        if any(abs(boundary - u) < HOST_UNCERTAINTY for boundary in boundaries):
            raise MarginError(f"power read at u={u} is too close to a cycle boundary")
        latched = [boundary for boundary in boundaries if boundary < u]
        if len(latched) < 2:
            raise MarginError(f"power read at u={u} follows fewer than two cycle boundaries")
        edges = [boundary - constants.FRAME_READ_DELAY for boundary in latched[-2:]]
        power = self.power_samples(edges[0], edges[1])
        for edge in edges:
            near = self.power_samples(edge - RECORD_UNCERTAINTY, edge + RECORD_UNCERTAINTY)
            if near.any():
                raise MarginError(f"element power is not zero near the boundary at u={edge}")
        return [min(int(value), 0xFFFFFFFF) for value in power.sum(axis=0)]

    def power_samples(self, first, last):
        rows = slice(first - self.stimulus.first, last - self.stimulus.first)
        element_i, element_q = arithmetic.zero_links(*self.received(rows),
                                                     self.present[rows])
        # samples are held as 16-bit integers, so square them in 64 bits
        element_i, element_q = element_i.astype(np.int64), element_q.astype(np.int64)
        return (element_i >> 8) ** 2 + (element_q >> 8) ** 2

    def saturation_counts(self, first, last):
        for edge in (first, last):
            if self.saturated[max(edge - HOST_UNCERTAINTY, 0):edge + HOST_UNCERTAINTY].any():
                raise MarginError(f"a beam saturates near the counter clear or read at u={edge}")
        return [int(count) for count in self.saturated[first:last].sum(axis=0)]

    def trigger_counts(self, first, last):
        for edge in (first, last):
            if self.near(edge, self.stimulus.triggers, HOST_UNCERTAINTY):
                raise MarginError(f"a trigger is too close to the counter clear or read at "
                                  f"u={edge}")
        seen = sum(first <= trigger < last for trigger in self.stimulus.triggers)
        missing = sum(first <= event.local < last for _, event in self.pulses
                      if event.kind == "missing")
        extra = sum(first <= event.local < last for event in self.extras)
        return [seen, missing, extra]

    # ---------------------------------------------------------------- run
    # Without sums the beams and bins stay zero. The cycles, integrations and
    # their timing are the same, but the causes may lack saturation.
    def run(self, strict=True, sums=True):
        self.sums = sums
        self.gather_holds()
        self.index()
        self.build_cycles()
        self.weights()
        self.links()
        self.beams()
        self.records()
        self.correlate()
        self.long_term()

        for cycle in self.cycles:
            state = ("lost" if cycle.lost else "dropped" if cycle.dropped
                     else "written" if cycle.complete else "incomplete")
            pulses = " ".join(f"{event.pulse}:{event.kind}@{event.time}" for event in cycle.pulses)
            self.log.append(f"cycle {cycle.cycle} (integration {cycle.integration}.{cycle.index}) "
                            f"{state}, weights {cycle.weight}, causes {cycle.causes:04x}, "
                            f"pulses {pulses}")
        for integration in self.sent:
            self.log.append(f"integration {integration.integration}: cycles "
                            f"{integration.cycle_numbers}, causes {integration.causes:04x}, "
                            f"readout u={integration.readout_begin} to {integration.readout_end}")
        if self.problems and strict:
            raise MarginError("case outcome is not determined:\n  " + "\n  ".join(self.problems))
        return self
