#!/usr/bin/env python3
# ============================================================================
# pnr_targets.py
# Place-and-route clock constraints at the Fmax needed
# ============================================================================
"""Writes an LPF that constrains each clock net at the Fmax that the release
rule needs (specification, section 2.5): the reciprocal of the period less
the setup uncertainty. nextpnr keeps a user constraint on a PLL or divider
output in place of the derived one, so router2's timing costs and rip-up
work to the figure that the run is judged by."""

import sys

import report
import uncertainty

# net or port: LPF kind, name, clock fragment of flow/report.py
CLOCK_NETS = [
    ("NET",  "shell.beam_clk",     "beam_clk"),
    ("NET",  "acc_clk",            "acc_clk"),
    ("NET",  "sys_clk",            "sys_clk"),
    ("PORT", "rgmii_rxc",          "rgmii_rxc"),
    ("NET",  "shell.link_sclk[0]", "link"),
    ("NET",  "shell.link_sclk[1]", "link"),
    ("NET",  "shell.link_sclk[2]", "link"),
    ("NET",  "shell.link_sclk[3]", "link"),
    ("NET",  "shell.osc_clk",      "osc"),
]


def needed(fragment):
    target = report.target_of(fragment)
    margin = uncertainty.setup(fragment)
    if target is None or margin is None:
        sys.exit(f"pnr_targets.py: no target or uncertainty for {fragment}")
    return 1000.0 / (1000.0 / target - margin)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pnr_targets.py OUT.lpf")
    lines = ["# Written by flow/pnr_targets.py: clocks at the Fmax needed"]
    for kind, name, fragment in CLOCK_NETS:
        lines.append(f'FREQUENCY {kind} "{name}" {needed(fragment):.3f} MHZ;')
    with open(sys.argv[1], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
