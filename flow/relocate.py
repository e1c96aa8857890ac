# ============================================================================
# relocate.py
# Pass-on flip-flops moved between their drivers and loads
# ============================================================================
#
# Runs in nextpnr-ecp5 after placement (--pre-route). The placers weigh a
# net by its bounding box, so a flip-flop that only passes a value on may sit
# anywhere inside the box of its nets, and it is often left at one end, with
# one net crossing most of the die and the others short. Such a flip-flop is
# moved to a free site near the point that halves its reach, the largest
# Manhattan distance in tiles from a driver of its inputs or to a load of its
# output, when that shortens the reach by MIN_GAIN tiles and a fifth.
#
# A pass-on flip-flop takes its data on M from a flip-flop, a block RAM or a
# multiplier, or has no data and takes its set or reset from a flip-flop (a
# reset copy's hop), and its output reaches only flip-flop LSR, CE and M pins
# and block RAM or multiplier inputs, all in its own clock domain. No logic
# then lies on either side, so the move trades wire for wire. Synchronizer
# stages and the registers of the clock crossings (rtl/cdc, but for the
# reset copies) keep their sites. The hops of a reset copy may also reach
# LUTs, where a reset joins an enable, since they are released for several
# cycles before any of that logic acts on them. An input net with more than SHARED_INPUT
# loads (a reset or enable shared by many flip-flops) does not count when its
# driver is a pass-on flip-flop too, because that driver, not each load, is
# the one to move. A driver that stays (a synchronizer, a flip-flop held in a
# region, a LUT) counts, so its loads come towards it. Cells of a locked shell
# (which carry their recorded site), with a BEL attribute or held in a region
# are left alone; the binding strength does not tell them apart, since an
# out-of-context placement binds every cell at STRENGTH_LOCKED.
#
# Environment:
#   RELOCATE_REPORT  file to write every move to (optional)
#   RELOCATE_REACH   least reach, in tiles, of a flip-flop to be looked at (24)
#   RELOCATE_LOGIC   weight of the distance to a LUT load (0: flip-flops with
#                    LUT loads stay, but for reset hops)
import os

REACH = int(os.environ.get("RELOCATE_REACH", "24"))
LOGIC_WEIGHT = float(os.environ.get("RELOCATE_LOGIC", "0"))
MIN_GAIN = 6
SEARCH = 10
PASSES = 4
SHARED_INPUT = 4
SOURCES = ("TRELLIS_FF", "DP16KD", "MULT18X18D")
FLOP_LOADS = ("LSR", "CE", "M")
BLOCK_LOADS = ("DP16KD", "MULT18X18D")
KEPT_ATTRS = ("BEL", "SHELL_LOCK_SITE", "REGION_HELD")


def port_net(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


def location(cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


def driven_by(net, types):
    return net is not None and net.driver.cell is not None and net.driver.cell.type in types


# ---------------------------------------------------------------- sites
ff_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        ff_sites.setdefault((loc.x, loc.y), []).append(str(bel))


def partner(bel):
    head, site = bel.rsplit(".", 1)
    return head + ".K" + site[2:]


def wide_lut(cell):
    return cell is not None and cell.type == "TRELLIS_COMB" and any(
        port_net(cell, port) is not None for port in ("F1", "FXA", "FXB"))


# ---------------------------------------------------------------- pass-on flip-flops
# A constant data input comes from a LUT without inputs, on M or, paired in
# the slice, on DI. A paired constant LUT moves with its flip-flop.
def constant(comb):
    return all(port_net(comb, port) is None for port in ("A", "B", "C", "D", "M", "FCI", "WD", "WRE"))


def companion(cell):
    net = port_net(cell, "DI")
    if net is None or not driven_by(net, ("TRELLIS_COMB",)) or len(net.users) != 1:
        return None
    comb = net.driver.cell
    if not constant(comb) or comb.bel is None:
        return None
    return comb


def source_file(cell):
    for attr, value in cell.attrs:
        if attr == "src":
            return str(value)
    return ""


def is_hop(cell):
    return "reset_fanout.sv" in source_file(cell)


def same_clock(cell, other):
    if other.type != "TRELLIS_FF":
        return True
    return port_net(other, "CLK") is not None and port_net(other, "CLK").name == port_net(cell, "CLK").name


def pass_on(cell):
    if cell.type != "TRELLIS_FF" or cell.bel is None or port_net(cell, "CLK") is None:
        return False
    for attr, _ in cell.attrs:
        if attr in KEPT_ATTRS:
            return False
    # Synchronizer stages keep their placement, and so do the crossings.
    source = source_file(cell)
    if "/cdc/" in source and not is_hop(cell):
        return False
    for port in ("M", "LSR", "CE"):
        net = port_net(cell, port)
        if driven_by(net, ("TRELLIS_FF",)) and not same_clock(cell, net.driver.cell):
            return False
    if port_net(cell, "DI") is not None and companion(cell) is None:
        return False
    data = port_net(cell, "M")
    if driven_by(data, ("GND", "VCC")) or (driven_by(data, ("TRELLIS_COMB",)) and constant(data.driver.cell)):
        data = None
    if data is not None and not driven_by(data, SOURCES):
        return False
    if data is None and not driven_by(port_net(cell, "LSR"), ("TRELLIS_FF",)):
        return False
    output = port_net(cell, "Q")
    if output is None or not output.users:
        return False
    hop = is_hop(cell)
    for user in output.users:
        if user.cell is None or user.cell.bel is None:
            return False
        if user.cell.type == "TRELLIS_FF" and user.port in FLOP_LOADS and same_clock(cell, user.cell):
            continue
        if (hop or LOGIC_WEIGHT > 0) and user.cell.type == "TRELLIS_COMB":
            continue
        if user.cell.type in BLOCK_LOADS:
            continue
        return False
    return True


def ends(cell):
    """Driver locations of the inputs and load locations of the output, each
    with the weight of its distance."""
    points = []
    hop = is_hop(cell)
    for port in ("M", "LSR", "CE"):
        net = port_net(cell, port)
        if net is None or net.driver.cell is None or net.driver.cell.bel is None:
            continue
        if net.driver.cell.type in ("GND", "VCC"):
            continue
        if len(net.users) > SHARED_INPUT and pass_on(net.driver.cell):
            continue
        points.append(location(net.driver.cell) + (1.0,))
    for user in port_net(cell, "Q").users:
        weight = LOGIC_WEIGHT if user.cell.type == "TRELLIS_COMB" and not hop else 1.0
        points.append(location(user.cell) + (weight,))
    return points


def reach(points, x, y):
    return int(max(weight * (abs(px - x) + abs(py - y)) for px, py, weight in points))


def centre(points):
    # The point that halves the largest Manhattan distance, found in the
    # rotated coordinates u = x + y, v = x - y.
    us = [px + py for px, py, _ in points]
    vs = [px - py for px, py, _ in points]
    u = (min(us) + max(us)) / 2
    v = (min(vs) + max(vs)) / 2
    return int(round((u + v) / 2)), int(round((u - v) / 2))


def try_site(cell, lut, bel):
    bels = [bel] if lut is None else [bel, partner(bel)]
    if not all(ctx.checkBelAvail(site) for site in bels):
        return False
    ctx.bindBel(bel, cell, STRENGTH_STRONG)
    if lut is not None:
        ctx.bindBel(bels[1], lut, STRENGTH_STRONG)
    # A flip-flop on M cannot share its slice half with a wide-function LUT,
    # which needs the same input.
    if all(ctx.isBelLocationValid(site, False) for site in bels) and not (
            port_net(cell, "M") is not None and wide_lut(ctx.getBoundBelCell(partner(bel)))):
        return True
    for site in bels:
        ctx.unbindBel(site)
    return False


def move(cell, points, old_reach):
    cx, cy = centre(points)
    lut = companion(cell)
    old = [(cell, str(cell.bel), cell.belStrength)]
    if lut is not None:
        old.append((lut, str(lut.bel), lut.belStrength))
    for member, _, _ in old:
        ctx.unbindBel(member.bel)
    candidates = []
    for dx in range(-SEARCH, SEARCH + 1):
        for dy in range(-SEARCH, SEARCH + 1):
            if (cx + dx, cy + dy) in ff_sites:
                candidates.append((reach(points, cx + dx, cy + dy), abs(dx) + abs(dy), cx + dx, cy + dy))
    candidates.sort()
    for new_reach, _, x, y in candidates:
        if new_reach > old_reach - MIN_GAIN or new_reach * 5 > old_reach * 4:
            break
        for bel in ff_sites[(x, y)]:
            if try_site(cell, lut, bel):
                return new_reach, bel
    for member, bel, strength in old:
        ctx.bindBel(bel, member, strength)
    return None


# ---------------------------------------------------------------- passes
# The farthest flip-flops go first, and a pass sees the moves of the one
# before, so a chain of hops settles over the passes.
moves = []
passes = []
for number in range(PASSES):
    looked = []
    for name, cell in ctx.cells:
        points = ends(cell) if pass_on(cell) else []
        if points:
            x, y = location(cell)
            current = reach(points, x, y)
            if current >= REACH:
                looked.append((current, name))
    looked.sort(reverse=True)
    moved = 0
    for _, name in looked:
        cell = ctx.cells[name]
        points = ends(cell)
        x, y = location(cell)
        current = reach(points, x, y)
        old_bel = str(cell.bel)
        result = move(cell, points, current)
        if result is not None:
            moved += 1
            moves.append((number + 1, name, old_bel, current, result[1], result[0]))
    passes.append(f"pass {number + 1}: {len(looked)} pass-on flip-flops reach {REACH} tiles or more, "
                  f"{moved} moved")
    print("relocate: " + passes[-1], flush=True)
    if moved == 0:
        break

lines = [f"relocate: {len(moves)} moves of pass-on flip-flops"] + passes
lines += [f"pass {p}  {old_reach:3d} -> {new_reach:3d}  {old_bel:>22} -> {new_bel:<22}  {name}"
          for p, name, old_bel, old_reach, new_bel, new_reach in moves]
path = os.environ.get("RELOCATE_REPORT")
if path:
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
print(lines[0], flush=True)
