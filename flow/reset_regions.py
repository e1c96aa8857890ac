# ============================================================================
# reset_regions.py
# Reset synchronizers of beam_clk and sys_clk held mid-die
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
# changed.
#
# Environment:
#   RESET_REGIONS_REPORT  file to write the cells found (optional)

import os

GROUPS = [
    # name   x0  y0  x1  y1   prefixes of the domain's reset chains
    ("beam", 52, 28, 76, 42, ["shell.beam_resets.", "shell.beam.resets.", "shell.beam.former.resets."]),
    ("sys",  52, 12, 76, 26, ["shell.sys_resets.", "shell.sys_side_resets.", "shell.sys_far_resets."]),
]


def data_driver(cell):
    for port in ("DI", "M"):
        if port in cell.ports and cell.ports[port].net is not None:
            driver = cell.ports[port].net.driver
            if driver is not None and driver.cell is not None:
                return driver.cell
    return None


lines = []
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

    stages = {}
    for copy in copies.values():
        cell = copy
        # The copies take the stage before them, which takes the first stage.
        for _ in range(2):
            cell = data_driver(cell)
            if cell is None or cell.type != "TRELLIS_FF":
                raise RuntimeError(f"reset_regions: cannot trace the synchronizer of {copy.name}")
            stages[cell.name] = cell

    ctx.createRectangularRegion("reset_" + name, x0, y0, x1, y1)
    for cell_name in list(copies) + list(stages):
        ctx.constrainCellToRegion(cell_name, "reset_" + name)
    lines.append(f"reset region {name} X{x0}..{x1} Y{y0}..{y1}: "
                 f"{len(copies)} copies, {len(stages)} stages")
    lines += [f"  {cell_name}" for cell_name in sorted(copies) + sorted(stages)]

report = os.environ.get("RESET_REGIONS_REPORT")
if report:
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
for line in lines:
    print(line, flush=True)
