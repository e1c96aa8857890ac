# ============================================================================
# check_globals.py
# nextpnr-ecp5 pre-place script: every global buffer must get a global
# ============================================================================
#
# nextpnr-ecp5 0.11 routes the nets of DCCA buffers onto the sixteen global
# networks in the order of its cell list. A net whose users include any port
# other than a flip-flop clock, a distributed RAM write clock or an I/O
# register clock (block RAM and multiplier clocks, PLL inputs and the like)
# may only take globals 0 to 7, and other nets take the lowest free global.
# A net left without one is dropped from global routing without a message and
# routed through the general fabric, which no design of this size survives.
# This script repeats that assignment after packing and stops the run if any
# buffer would be left out (specification, section 2.3).
#
# Environment:
#   GLOBALS_REPORT  file to write the assignment to (required)
#   GLOBALS_STOP    1: end the run after the check (exit status 0 or 1)

import os
import sys

CLOCK_PORTS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"),
               ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
FABRIC_GLOBALS = 8
ALL_GLOBALS = 16


def check():
    free_all = list(range(ALL_GLOBALS))
    free_fabric = list(range(FABRIC_GLOBALS))
    lines = []
    missing = []
    buffers = 0
    for name, cell in ctx.cells:
        if cell.type != "DCCA":
            continue
        buffers += 1
        net = cell.ports["CLKO"].net
        if net is None:
            missing.append(name)
            lines.append("FAIL %s drives no net" % name)
            continue
        kinds = set()
        users = 0
        for u in net.users:
            users += 1
            if (u.cell.type, u.port) not in CLOCK_PORTS:
                kinds.add("%s.%s" % (u.cell.type, u.port))
        others = sorted(kinds)
        fabric = bool(others)
        if fabric:
            if not free_fabric:
                missing.append(net.name)
                lines.append("FAIL %s: no global left for a net with %s users"
                             % (net.name, ", ".join(others)))
                continue
            glb = free_fabric[0]
        else:
            glb = free_all[0]
        free_all.remove(glb)
        if glb in free_fabric:
            free_fabric.remove(glb)
        lines.append("global %2d %-44s %6d users%s"
                     % (glb, net.name, users,
                        ", also " + ", ".join(others) if fabric else ", clock inputs only"))
    lines.append("%d buffers, %d without a global" % (buffers, len(missing)))
    return lines, missing, buffers


lines, missing, buffers = check()
report = os.environ.get("GLOBALS_REPORT")
if not report:
    print("check_globals: GLOBALS_REPORT is not set", flush=True)
    os._exit(1)
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
for line in lines:
    print("check_globals: " + line, flush=True)
failed = bool(missing) or buffers == 0
if os.environ.get("GLOBALS_STOP") == "1":
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1 if failed else 0)
if failed:
    raise RuntimeError("check_globals: %d global buffers without a global" % len(missing))
