# ============================================================================
# casefile.py
# Reader for case definitions
# ============================================================================

import re
from dataclasses import dataclass, field


class CaseError(ValueError):
    pass


UNITS_PS = {"ps": 1, "ns": 1_000, "us": 1_000_000, "ms": 1_000_000_000}

# ---------------------------------------------------------------- keys and defaults
DEFAULTS = {
    "variants":         "S L",
    "second_samples":   "24000",
    "first_pps":        "11500us",
    "host_start":       "10ms",
    "arm_time":         "12ms",
    "arm_second":       "",
    "arm_offset":       "",
    "second_count":     "",
    "code_length":      "16",
    "int_cycles":       "1",
    "pulse_period":     "12000",
    "trig_tolerance":   "4",
    "gate_delay":       "0",
    "prescaler_phase":  "30",
    "beam_shift":       "8",
    "link_error_limit": "8",
    "integrations":     "1",
    "seed":             "1",
    "noise":            "3",
    "weights":          "steer 200",
    "code":             "random 1",
    "relock_time":      "2ms",
    "link_ppm":         "20 -15 8 -25",
    "link_lateness":    "2000000 1100000 1700000 900000",
    "rgmii_ppm":        "30",
    "result_faults":    "",
}

REQUIRED = ("arm_offset",)

LIST_KEYWORDS = ("echo", "trigger", "burst", "index", "flip", "clock_stop", "clock_start", "host",
                 "weightset", "lane_skew", "reference")


@dataclass
class Case:
    name: str
    path: str
    values: dict
    lists: dict = field(default_factory=dict)

    def text(self, key):
        return self.values[key]

    def int(self, key):
        try:
            return int(self.values[key].replace("_", ""), 0)
        except ValueError as error:
            raise CaseError(f"{key} = {self.values[key]!r} is not an integer") from error

    def optional_int(self, key):
        return None if self.values[key] == "" else self.int(key)

    def float(self, key):
        return float(self.values[key])

    def time_ps(self, key):
        return parse_time_ps(self.values[key], key)

    def entries(self, keyword):
        return self.lists.get(keyword, [])


def parse_time_ps(text, what="time"):
    match = re.fullmatch(r"([-+]?[0-9_.]+)(ps|ns|us|ms)", text.strip())
    if not match:
        raise CaseError(f"{what} = {text!r} needs a unit (ps, ns, us or ms)")
    return round(float(match.group(1).replace("_", "")) * UNITS_PS[match.group(2)])


def parse_options(words):
    options, plain = {}, []
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            options[key] = value
        else:
            plain.append(word)
    return options, plain


# ---------------------------------------------------------------- reader
def read_case(path):
    values = dict(DEFAULTS)
    lists = {}
    parts = path.rstrip("/").split("/")
    name = parts[-2] if len(parts) > 1 and parts[-1] == "case.txt" else parts[-1]

    with open(path, encoding="ascii") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path} line {number}"
            head = line.split()[0]

            if head == "weightset":
                match = re.fullmatch(r"weightset\s+(\w+)\s*=\s*(.+)", line)
                if not match:
                    raise CaseError(f"{where}: weightset needs 'weightset NAME = GENERATOR'")
                lists.setdefault(head, []).append((where, [match.group(1), match.group(2)]))
            elif head in LIST_KEYWORDS:
                lists.setdefault(head, []).append((where, line.split()[1:]))
            elif "=" in line:
                key, value = (part.strip() for part in line.split("=", 1))
                if key not in DEFAULTS:
                    raise CaseError(f"{where}: unknown key {key}")
                values[key] = value
            else:
                raise CaseError(f"{where}: not understood: {line}")

    for key in REQUIRED:
        if values[key] == "":
            raise CaseError(f"{path}: {key} must be given")
    return Case(name=name, path=path, values=values, lists=lists)


# ---------------------------------------------------------------- time marks
# A mark is absolute (t2.5ms), counted from the expected sample of a pulse in
# samples (p3+1200) or in time (p3+400us), or for host actions counted from the
# end of the previous action (+5us). Sample marks stay on the sample grid.
MARK = re.compile(r"(?:p(\d+)|t|(?=\+))([-+]?[0-9_.]+)?(ps|ns|us|ms)?")


@dataclass
class Mark:
    pulse: int | None
    samples: int
    ps: int
    relative: bool = False


def parse_mark(text, where):
    match = MARK.fullmatch(text)
    if not match:
        raise CaseError(f"{where}: time mark {text!r} not understood")
    if text.startswith("+"):
        if match.group(3) is None:
            raise CaseError(f"{where}: relative mark {text!r} needs a unit")
        return Mark(None, 0, round(float(match.group(2)[1:].replace("_", ""))
                                   * UNITS_PS[match.group(3)]), relative=True)
    pulse = int(match.group(1)) if match.group(1) is not None else None
    amount = (match.group(2) or "0").replace("_", "")
    unit = match.group(3)
    if pulse is None and unit is None:
        raise CaseError(f"{where}: absolute mark {text!r} needs a unit")
    if unit is None:
        if "." in amount:
            raise CaseError(f"{where}: sample offset {text!r} must be whole")
        return Mark(pulse, int(amount), 0)
    return Mark(pulse, 0, round(float(amount) * UNITS_PS[unit]))
