# ============================================================================
# reservations.py
# Pre-route script: router2's wire reservation replayed on bound routing
# ============================================================================

# The replay is the one that flow/shell_lock.py uses in mode route
# (flow/reservation.py). This script lists the sinks of nets without bound
# wires that it leaves without a way in.

import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import reservation  # noqa: E402

start = time.time()
replay = reservation.Replay(ctx)
holders = set(replay.bound.values()) | set(replay.fixed.values())

# global clock nets are routed after this script by the global router
clocks = set()
for name, net in ctx.nets:
    if net.driver.cell is not None and net.driver.cell.type == "DCCA":
        clocks.add(str(name))

nets = replay.placed_nets()
replay.run(nets)
extra = sum(1 for wire, net in replay.reserved.items()
            if net in holders and wire not in replay.bound and wire not in replay.fixed)
closed = replay.shut_sinks(nets, skip=holders | clocks)

for name, sink, edge in closed[:100]:
    owners = sorted(set(owner for owner, _ in edge))
    print("reservations: %s has no way into %s (held by %d nets: %s)"
          % (name, sink, len(owners), ", ".join(owners[:3])), flush=True)
print("reservations: %d wires bound at STRENGTH_PLACER and %d above, %d more reserved for their nets, "
      "%d conflicts, %d sinks of other nets shut off (%.0f s)"
      % (len(replay.bound), len(replay.fixed), extra, len(replay.conflicts), len(closed),
         time.time() - start), flush=True)
