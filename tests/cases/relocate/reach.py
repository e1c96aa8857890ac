# ============================================================================
# reach.py
# Reach of the reset copy after routing, against a bound
# ============================================================================

# The largest Manhattan distance, in tiles, from the copy to its driver or to
# any of its loads must be within REACH_BOUND.
import os

bound = int(os.environ.get("REACH_BOUND", "12"))
copies = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith("rst_copy"):
        copies.append(cell)
if len(copies) != 1:
    raise RuntimeError(f"reach: {len(copies)} reset copies found, expected 1")
copy = copies[0]
here = ctx.getBelLocation(copy.bel)
points = []
for port, info in copy.ports:
    net = info.net
    if net is None or port == "CLK":
        continue
    if net.driver.cell is not None and net.driver.cell.name != copy.name:
        points.append(ctx.getBelLocation(net.driver.cell.bel))
    if net.driver.cell is not None and net.driver.cell.name == copy.name:
        for user in net.users:
            points.append(ctx.getBelLocation(user.cell.bel))
reach = max(abs(loc.x - here.x) + abs(loc.y - here.y) for loc in points)
print(f"reach: {copy.name} at X{here.x}/Y{here.y}, reach {reach} tiles, bound {bound}", flush=True)
if reach > bound:
    raise RuntimeError(f"reach: {reach} tiles exceeds {bound}")
