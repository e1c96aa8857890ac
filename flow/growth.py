#!/usr/bin/env python3
# ============================================================================
# growth.py
# Bank and sequencer size at 192 and 208 gates
# ============================================================================
"""Synthesizes the bank, sequencer and dump of variant S at 192 and 208 gates
with flow/synth_ooc.tcl and prints their cells and growth. A growth of a tenth
or more in LUTs or flip-flops fails, and so does a missing or unparsed count."""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
OUT = os.path.join(ROOT, "build", "growth")
LIMIT = 0.10

UNITS = [             # name, top, parameters at 192 gates, at 208 gates
    ("bank",      "corr_bank",      ["BINS=4096"],                       ["BINS=4480"]),
    ("sequencer", "corr_sequencer", ["GATES=192", "LAGS=16"],            ["GATES=208", "LAGS=16"]),
    ("dump",      "corr_dump",      ["GATES=192", "LAGS=16", "RAMS=8"],  ["GATES=208", "LAGS=16", "RAMS=9"]),
]
KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]


def synthesize(name, top, params, gates):
    folder = os.path.join(OUT, f"{name}_{gates}")
    os.makedirs(folder, exist_ok=True)
    json_path = os.path.join(folder, "unit.json")
    environment = dict(os.environ, ROOT=ROOT, OUT=json_path, TOP=top, PARAMS=" ".join(params), EXTRA="")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-c",
                          os.path.join(ROOT, "flow", "synth_ooc.tcl")], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"{name} at {gates} gates: yosys failed\n{run.stderr[-2000:]}")
    text = open(os.path.join(folder, "unit.stat")).read()
    counts = {}
    for kind in KINDS:
        found = re.findall(rf"^\s+(\d+)\s+{kind}\s*$", text, re.M)
        counts[kind] = int(found[-1]) if found else 0
    if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        sys.exit(f"{name} at {gates} gates: no LUT4 or TRELLIS_FF count in unit.stat")
    return counts


def main():
    failed = False
    print(f"{'unit':<10} {'cells':<16} {'192':>7} {'208':>7} {'growth':>8}")
    for name, top, small, large in UNITS:
        before = synthesize(name, top, small, 192)
        after = synthesize(name, top, large, 208)
        for kind in KINDS:
            if before[kind] == 0 and after[kind] == 0:
                continue
            growth = after[kind] / before[kind] - 1 if before[kind] else float("inf")
            judged = kind in ("LUT4", "TRELLIS_FF")
            verdict = ("MISSED" if growth >= LIMIT else "met") if judged else "-"
            failed |= judged and growth >= LIMIT
            print(f"{name:<10} {kind:<16} {before[kind]:7d} {after[kind]:7d} {100 * growth:7.1f} %  {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
