#!/usr/bin/env python3
# ============================================================================
# report.py
# Figures from nextpnr logs and reports
# ============================================================================
"""Prints utilization and per-clock frequency of a nextpnr run.

`report.py pack LOG` checks a pack-only run. `report.py full RUNDIR` reads the
JSON report and log of a full run, writes summary.txt beside them and exits
non-zero when nextpnr failed, a report section is missing or a clock misses
its target. A missing file or an unparsed figure is a failure, never a pass.
"""

import argparse
import json
import os
import re
import sys

TARGETS = {            # net name fragment -> MHz
    "beam_clk": 120.0,
    "acc_clk": 90.0,
    "sys_clk": 125.0,
    "rgmii_rxc": 125.0,
    "link": 128.0,
    "osc": 25.0,
}

USAGE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
GLOBAL_ROUTE = re.compile(r"routing clock net (\S+) using global (\d+)")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def target_of(clock):
    for fragment, mhz in TARGETS.items():
        if fragment in clock:
            return mhz
    return None


def usage(log_text):
    table = {}
    for kind, used, total, _ in USAGE.findall(log_text):
        table[kind] = (int(used), int(total))
    return table


def pack(arguments):
    text = open(arguments.path).read()
    table = usage(text)
    if not table or "TRELLIS_COMB" not in table:
        sys.exit(f"{arguments.path}: no utilization section")
    if "ERROR" in text:
        sys.exit(f"{arguments.path}: nextpnr reported an error")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        used, total = table.get(kind, (0, 0))
        print(f"{kind:<14} {used:>7} / {total:<7}")
        if used > total:
            sys.exit(f"{kind} over capacity")


def full(arguments):
    run = arguments.path
    log_path = os.path.join(run, "nextpnr.log")
    if not os.path.exists(log_path):
        sys.exit(f"{log_path} missing")
    text = open(log_path).read()
    lines = []
    failed = False

    table = usage(text)
    if "TRELLIS_COMB" not in table:
        lines.append("utilization: section missing")
        failed = True
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
        if kind in table:
            used, total = table[kind]
            lines.append(f"{kind:<14} {used:>7} / {total:<7} {100.0 * used / total:5.1f} %")

    final = {}  # later matches (after routing) replace earlier ones
    for clock, achieved, verdict, constraint in FMAX.findall(text):
        final[clock] = (float(achieved), float(constraint))
    if not final:
        lines.append("frequency: section missing")
        failed = True
    for clock, (achieved, constraint) in sorted(final.items()):
        target = target_of(clock) or constraint
        verdict = "met" if achieved >= target else "MISSED"
        failed |= achieved < target
        lines.append(f"{clock:<40} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")

    # Every global buffer must have been routed on a global network: nextpnr
    # drops a buffer it has no global for without a message (check_globals.py).
    buffers = table.get("DCCA", (None, 0))[0]
    routed = GLOBAL_ROUTE.findall(text)
    if buffers is None:
        lines.append("global buffers: utilization line missing")
        failed = True
    elif "Routing globals" not in text:
        lines.append("global routing: section missing")
        failed = True
    else:
        verdict = "met" if len(routed) == buffers else "MISSED"
        failed |= len(routed) != buffers
        lines.append(f"global buffers {buffers}, routed on globals {len(routed)}  {verdict}")

    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    for line in errors:
        lines.append(line)
    failed |= bool(errors)
    if not os.path.exists(os.path.join(run, "tarpon.bit")):
        lines.append("bitstream: not written")
        failed = True

    report_path = os.path.join(run, "report.json")
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        for clock, figures in sorted(report.get("fmax", {}).items()):
            lines.append(f"report.json {clock}: {figures.get('achieved', 0):.2f} MHz "
                         f"(constraint {figures.get('constraint', 0):.2f})")
    else:
        lines.append("report.json: missing")
        failed = True

    header = f"variant {arguments.variant} seed {arguments.seed}: {'FAILED' if failed else 'met'}"
    summary = "\n".join([header] + lines) + "\n"
    open(os.path.join(run, "summary.txt"), "w").write(summary)
    print(summary, end="")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["pack", "full"])
    parser.add_argument("path")
    parser.add_argument("--variant", default="?")
    parser.add_argument("--seed", default="?")
    arguments = parser.parse_args()
    pack(arguments) if arguments.mode == "pack" else full(arguments)


if __name__ == "__main__":
    main()
