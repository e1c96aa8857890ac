#!/usr/bin/env python3
# ============================================================================
# pick_record.py
# Choice of the shell lock record among candidate builds
# ============================================================================
"""Usage: pick_record.py CANDIDATE_FOLDER RUN...

Each RUN (variant-seed, in order of preference) has a folder of that name in
CANDIDATE_FOLDER with its lock record (shell.digest, sites.txt, wires.txt) and
the summary.txt of its build. The record is that of the first run that meets
everything, else of the first run whose only misses are acc_clk, which the
lock does not carry. Prints one line per run and last 'record: RUN'. Exits 0
for such a run, 1 when no run qualifies and the first run with a record is
named, and 2 when no run has a record."""

import os
import sys

RECORD_FILES = ("shell.digest", "sites.txt", "wires.txt")
UNCARRIED = ("acc_clk",)


def problems(lines):
    found = []
    for line in lines:
        line = line.rstrip()
        if (line.endswith("MISSED") or line.startswith("ERROR") or "missing" in line
                or "not written" in line or "no output" in line
                or (line.startswith("hold: ") and line != "hold: PASS")
                or (line.startswith("crossings: ") and not line.startswith("crossings: PASS"))):
            found.append(line)
    return found


def state(folder):
    if not all(os.path.isfile(os.path.join(folder, name)) and os.path.getsize(os.path.join(folder, name))
               for name in RECORD_FILES):
        return "no record", []
    summary = os.path.join(folder, "summary.txt")
    if not os.path.isfile(summary):
        return "no summary", []
    lines = open(summary).read().splitlines()
    if not lines or not lines[0].startswith("variant "):
        return "summary unreadable", []
    found = problems(lines[1:])
    header_met = lines[0].endswith(": met")
    if header_met and not found:
        return "met", []
    if not found:
        return "failed without a named miss", []
    if any(not line.split()[0].endswith(UNCARRIED) or not line.endswith("MISSED") for line in found):
        return "shell missed", found
    return "shell met", found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, runs = sys.argv[1], sys.argv[2:]
    states = {}
    for run in runs:
        states[run], found = state(os.path.join(folder, run))
        print(f"{run:<6} {states[run]}")
        for line in found:
            print(f"       {line}")
    for wanted in ("met", "shell met"):
        for run in runs:
            if states[run] == wanted:
                print(f"record: {run}")
                return 0
    for run in runs:
        if states[run] not in ("no record",):
            print(f"record: {run} (no candidate meets every shell clock)")
            return 1
    print("record: none")
    return 2


if __name__ == "__main__":
    sys.exit(main())
