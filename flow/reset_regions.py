# ============================================================================
# reset_regions.py
# Reset synchronizers and the register read front held mid-die
# ============================================================================
#
# Runs in nextpnr-ecp5 before placement (--pre-place). The synchronizer of a
# domain reset and its copies are pulled towards the reset controller by
# their inputs, while the chain heads that they drive spread over the die, so
# the placer left them at the left edge and the first hop of a chain crossed
# some 90 columns. This script finds each synchronizer from the heads of its
# domain's reset chains (the driver of a head's LSR is a synchronizer copy,
# and the copy's data input comes from the synchronizer's stages) and keeps
# those flip-flops in a box in the middle of the die. It fails when a group
# finds no copy or a chain cannot be traced, because a hierarchy name has
# changed. The first stage of the register file's read is held mid-die in
# the same way, so that its copies reach the status words at both edges.
#
# Environment:
#   RESET_REGIONS_REPORT  file to write the cells found (optional)

import os

# The region's name is also written to each cell held, because the Python
# binding cannot read a cell's region, and flow/relocate.py leaves such cells
# where the placer put them.
HELD = "REGION_HELD"

GROUPS = [
    # name       x0  y0  x1  y1   prefixes of the domain's reset chains
    ("beam",     52, 28, 76, 42, ["shell.beam_resets.", "shell.beam.resets.", "shell.beam.former.resets."]),
    ("sys",      52, 12, 76, 26, ["shell.sys_resets.", "shell.sys_side_resets."]),
    ("sys_far",  52, 30, 76, 44, ["shell.sys_far_resets."]),
]

# The first stage of the register file's read, whose copies go out to the
# status words at both edges of the die.
HOLDS = [
    # name          x0  y0  x1  y1   prefixes of flip-flop names
    ("read_front",  48, 16, 68, 30, ["shell.eth.registers.read_index", "shell.eth.registers.source_0"]),
]


def data_driver(cell):
    for port in ("DI", "M"):
        if port in cell.ports and cell.ports[port].net is not None:
            driver = cell.ports[port].net.driver
            if driver is not None and driver.cell is not None:
                return driver.cell
    return None


lines = []
held = set()
for name, x0, y0, x1, y1, prefixes in GROUPS:
    copies = {}
    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or ".hop[0]." not in cell_name:
            continue
        if not any(cell_name.startswith(prefix) for prefix in prefixes):
            continue
        net = cell.ports["LSR"].net if "LSR" in cell.ports else None
        if net is None or net.driver is None or net.driver.cell is None:
            raise RuntimeError(f"reset_regions: chain head {cell_name} has no LSR driver")
        driver = net.driver.cell
        if driver.type != "TRELLIS_FF":
            raise RuntimeError(f"reset_regions: LSR of {cell_name} comes from {driver.type} {driver.name}")
        copies[driver.name] = driver
    if not copies:
        raise RuntimeError(f"reset_regions: no synchronizer copy found for {name}")

    # The copies take the stage before them, which takes the first stage. A
    # synchronizer shared by two groups stays in the box of the first.
    stages = {}
    for copy in copies.values():
        cell = copy
        for _ in range(2):
            cell = data_driver(cell)
            if cell is None or cell.type != "TRELLIS_FF":
                raise RuntimeError(f"reset_regions: cannot trace the synchronizer of {copy.name}")
            if cell.name not in held:
                stages[cell.name] = cell

    ctx.createRectangularRegion("reset_" + name, x0, y0, x1, y1)
    for cell_name in list(copies) + list(stages):
        ctx.constrainCellToRegion(cell_name, "reset_" + name)
        ctx.cells[cell_name].setAttr(HELD, "reset_" + name)
        held.add(cell_name)
    lines.append(f"reset region {name} X{x0}..{x1} Y{y0}..{y1}: "
                 f"{len(copies)} copies, {len(stages)} stages")
    lines += [f"  {cell_name}" for cell_name in sorted(copies) + sorted(stages)]

for name, x0, y0, x1, y1, prefixes in HOLDS:
    cells = []
    for cell_name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and any(cell_name.startswith(p) for p in prefixes):
            cells.append(cell_name)
    cells.sort()
    if not cells:
        raise RuntimeError(f"reset_regions: no flip-flop found for {name}")
    ctx.createRectangularRegion("hold_" + name, x0, y0, x1, y1)
    for cell_name in cells:
        ctx.constrainCellToRegion(cell_name, "hold_" + name)
        ctx.cells[cell_name].setAttr(HELD, "hold_" + name)
    lines.append(f"hold {name} X{x0}..{x1} Y{y0}..{y1}: {len(cells)} flip-flops")
    lines += [f"  {cell_name}" for cell_name in cells]

report = os.environ.get("RESET_REGIONS_REPORT")
if report:
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
for line in lines:
    print(line, flush=True)
