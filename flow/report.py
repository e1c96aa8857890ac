#!/usr/bin/env python3
# ============================================================================
# report.py
# Figures from nextpnr logs and reports
# ============================================================================
"""Prints utilization and per-clock frequency of a nextpnr run.

`report.py pack LOG` checks a pack-only run. `report.py full RUNDIR` reads the
JSON report and log of a full run, writes summary.txt and paths.txt beside them
and exits non-zero when nextpnr failed, a report section is missing, a clock
misses its target once its setup uncertainty (flow/uncertainty.py) is taken
off its period, the hold check or the crossing check failed. `report.py clocks LOG` prints only the clock verdicts of a log.
`report.py table RUNDIR...` prints one line per run from
their summaries and fails if any run misses, or with --committed-seed N, if a
variant misses on seed N or on all of its other seeds. A missing file or an unparsed figure is a failure, never a
pass.
"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import uncertainty  # noqa: E402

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


def clock_lines(text):
    """Each clock's Fmax against its target once the setup uncertainty is
    taken off the period, and whether any clock misses."""
    lines = []
    failed = False
    final = {}  # later matches (after routing) replace earlier ones
    for clock, achieved, verdict, constraint in FMAX.findall(text):
        final[clock] = (float(achieved), float(constraint))
    if not final:
        lines.append("frequency: section missing")
        failed = True
    for clock, (achieved, constraint) in sorted(final.items()):
        target = target_of(clock) or constraint
        margin = uncertainty.setup(clock)
        if margin is None:
            lines.append(f"{clock:<40} {achieved:8.2f} MHz  target {target:7.2f}  no uncertainty known  MISSED")
            failed = True
            continue
        derated = 1000.0 / (1000.0 / achieved + margin) if achieved > 0 else 0.0
        verdict = "met" if derated >= target else "MISSED"
        failed |= derated < target
        lines.append(f"{clock:<40} {achieved:8.2f} MHz  target {target:7.2f}  uncertainty {margin:.3f} ns  "
                     f"{derated:8.2f} MHz with it  {verdict}")
    return lines, failed


def clocks(arguments):
    text = open(arguments.path).read()
    lines, failed = clock_lines(text)
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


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

    more, missed = clock_lines(text)
    lines += more
    failed |= missed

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

    # flow/check_crossings.py writes its verdict to its own report, because a
    # post-route script that raises stops nextpnr before its outputs.
    crossings_path = os.path.join(run, "crossings.txt")
    verdicts = []
    if os.path.exists(crossings_path):
        verdicts = [line.rstrip() for line in open(crossings_path) if line.startswith("crossings: ")]
    if verdicts:
        lines.append(verdicts[-1])
        failed |= not verdicts[-1].startswith("crossings: PASS")
    else:
        lines.append("crossings: report missing")
        failed = True

    # Hold: nextpnr lists violations only when there are some, so
    # flow/check_hold.py also requires the post-route analysis in the log.
    hold = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_hold.py"), log_path,
                           "--hold-list", os.path.join(run, "slack.txt")],
                          capture_output=True, text=True)
    hold_lines = hold.stdout.strip().splitlines()
    verdict = hold_lines[-1] if hold_lines else "no output"
    lines.append(f"hold: {verdict}")
    lines.extend(line for line in hold_lines if line.startswith("    ") and ("met" in line or "FAIL" in line
                                                                         or "MISSED" in line))
    failed |= hold.returncode != 0 or verdict != "PASS"

    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    for line in errors:
        lines.append(line)
    failed |= bool(errors)
    if not os.path.exists(os.path.join(run, "tarpon.bit")):
        lines.append("bitstream: not written")
        failed = True

    for name in ("place_stalled", "route_stalled", "route_failing"):
        stop_path = os.path.join(run, name)
        if os.path.exists(stop_path):
            lines.append(open(stop_path).read().strip())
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

    if os.path.exists(report_path):
        open(os.path.join(run, "paths.txt"), "w").write(critical_paths(report))

    header = f"variant {arguments.variant} seed {arguments.seed}: {'FAILED' if failed else 'met'}"
    summary = "\n".join([header] + lines) + "\n"
    open(os.path.join(run, "summary.txt"), "w").write(summary)
    print(summary, end="")
    sys.exit(1 if failed else 0)


def critical_paths(report):
    """Each clock's worst path: ends, logic and routing delay, longest nets."""
    text = []
    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        if not steps or path.get("from") != path.get("to"):
            continue
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        text.append(f"{path['from']}: {total:.2f} ns, routing {routing:.2f} ns, "
                    f"{sum(step['type'] == 'logic' for step in steps)} logic steps")
        text.append(f"  from {steps[0]['from']['cell']}")
        text.append(f"  to   {steps[-1]['to']['cell']}")
        nets = sorted((step for step in steps if step["type"] == "routing"),
                      key=lambda step: -step["delay"])
        for step in nets[:3]:
            text.append(f"  net {step['delay']:5.2f} ns {step['from'].get('loc')} -> "
                        f"{step['to'].get('loc')} {step['from']['cell'][:70]}")
    return "\n".join(text) + "\n"


def shell_state(run):
    """The shell lock of a run: 'locked' when make lock-check passed
    ('freed' when mode route stalled and a build with the shell nets near the
    stalled tiles left to the router finished, 'fallback' when the run was
    built again in the fallback mode), 'MOVED' when the shell left its record, 'FAILED' when the
    lock step failed otherwise, 'recorded' for the run that wrote the record
    and '-' for a run built without SHELL_LOCK."""
    check = os.path.join(run, "shell_lock.txt")
    if os.path.exists(check) and "shell placement: unchanged" not in open(check).read():
        return "MOVED"
    if os.path.exists(os.path.join(run, "shell_lock.failed")):
        return "FAILED"
    if os.path.exists(check):
        if os.path.exists(os.path.join(run, "route_stalled.txt")):
            return "fallback"
        return "freed" if os.path.exists(os.path.join(run, "route_freed.txt")) else "locked"
    if os.path.exists(os.path.join(run, "shell_record", "sites.txt")):
        return "recorded"
    return "-"


def cell(pair):
    routed, derated = pair
    return f"{routed:.2f}" if derated is None else f"{routed:.2f}/{derated:.2f}"


def table(arguments):
    """One line per run: its verdict and each clock's frequency."""
    rows = []
    clocks = []
    for run in arguments.runs:
        summary = os.path.join(run, "summary.txt")
        if not os.path.exists(summary):
            rows.append((run, "no summary", {}))
            continue
        lines = open(summary).read().splitlines()
        figures = {}
        for line in lines[1:]:
            match = re.match(r"(\S+)\s+([\d.]+) MHz\s+target\s+[\d.]+(?:\s+uncertainty\s+[\d.]+ ns\s+"
                             r"([\d.]+) MHz with it)?", line)
            if match:
                name = match.group(1).replace("$glbnet$", "").replace("shell.", "")
                name = name.replace("$TRELLIS_IO_IN", "")
                figures[name] = (float(match.group(2)),
                                 float(match.group(3)) if match.group(3) else None)
                if name not in clocks:
                    clocks.append(name)
        rows.append((run, lines[0].split(": ")[-1], figures))
    # Each clock: Fmax as routed / with the setup uncertainty taken off
    print(f"{'run':<14} {'verdict':<11} {'shell':<9} " + " ".join(f"{clock:>13}" for clock in clocks))
    failed = False
    variants = {}
    for run, verdict, figures in rows:
        name = "/".join(run.rstrip("/").split("/")[-2:])
        cells = " ".join(f"{cell(figures[clock]):>13}" if clock in figures else f"{'-':>13}"
                         for clock in clocks)
        shell = shell_state(run)
        print(f"{name:<14} {verdict:<11} {shell:<9} {cells}")
        good = verdict == "met" and shell not in ("MOVED", "FAILED")
        parts = run.rstrip("/").split("/")
        match = re.fullmatch(r"seed(\d+)", parts[-1])
        variants.setdefault(parts[-2], []).append((int(match.group(1)) if match else None, good))
        failed |= not good

    # Release rule: the committed seed and one other meet, in every variant
    if arguments.committed_seed is None:
        sys.exit(1 if failed else 0)
    print()
    rule_failed = False
    for variant, runs in variants.items():
        committed = [good for seed, good in runs if seed == arguments.committed_seed]
        others = [seed for seed, good in runs if seed not in (None, arguments.committed_seed) and good]
        met = committed == [True] and bool(others)
        rule_failed |= not met
        state = "met" if committed == [True] else ("MISSED" if committed else "NOT RUN")
        print(f"rule {variant}: committed seed {arguments.committed_seed} {state}, other seeds met: "
              f"{', '.join(str(seed) for seed in others) or 'none'}  {'met' if met else 'MISSED'}")
    sys.exit(1 if rule_failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["pack", "full", "table", "clocks"])
    parser.add_argument("path")
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--variant", default="?")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--committed-seed", type=int,
                        help="table: judge each variant by the release rule instead of every run")
    arguments = parser.parse_args()
    if arguments.mode == "table":
        arguments.runs = [arguments.path] + arguments.runs
        table(arguments)
    elif arguments.mode == "pack":
        pack(arguments)
    elif arguments.mode == "clocks":
        clocks(arguments)
    else:
        full(arguments)


if __name__ == "__main__":
    main()
