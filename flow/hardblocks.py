# ============================================================================
# hardblocks.py
# nextpnr-ecp5 pre-place script: fixed sites for every multiplier and block RAM
# ============================================================================
#
# The LFE5U-85F has three rows of 52 MULT18X18D sites (Y10, Y34, Y58) and four
# rows of 52 DP16KD sites (Y22, Y46, Y70, Y82). Left to itself the placer packs
# the beamformer's 72 multipliers into two rows and the correlator's bank RAMs
# into one, and the routing around those rows cannot be completed
# (specification, section 8.2). This script gives every multiplier and block
# RAM a site before placement so that each hard-block row is used to about
# two thirds, spread over its width, and each unit keeps its blocks together:
#
#   MULT18X18D  Y58  beams 0 to 2 (27)
#               Y34  beams 3 to 5 (27)
#               Y10  beams 6 and 7 (18), then the correlator lanes
#   DP16KD      weight RAMs of each beam in the RAM row next to its multipliers
#               (Y70 for beams 0 to 2, Y46 for 3 to 5, Y22 for 6 and 7), under
#               the x range of its multipliers; frame stores of links 0 and 1
#               at the left of Y82 and of links 2 and 3 at its right; the
#               Ethernet buffers at the left of Y22 and the long-term RAMs at
#               its right; the beamformer's readout banks in the middle of Y82;
#               the correlator's RAMs spread in order (delay lines and code
#               table first, then the banks) over the sites left in Y22, Y46,
#               Y70 and Y82 (serpentine, so a bank stays together).
#
# A multiplier or block RAM that matches no rule stops the run, so a new RAM
# cannot go unplaced without notice.
#
# Environment:
#   HARDBLOCKS_REPORT  file to write the assignment to (optional)

import os
import re

DSP_ROWS = [10, 34, 58]
EBR_ROWS = [22, 46, 70, 82]


def natural_key(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


# ---------------------------------------------------------------- sites
sites = {"MULT18X18D": {}, "DP16KD": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].setdefault(loc.y, []).append((loc.x, loc.z, str(bel)))
for kind in sites:
    for row in sites[kind]:
        sites[kind][row].sort()

used = set()
assignment = []


def spread(cells, kind, row, x0=0, x1=10_000, reverse=False):
    """Puts cells, in order, on free sites of one row within [x0, x1],
    evenly spaced over the free sites."""
    free = [s for s in sites[kind][row] if x0 <= s[0] <= x1 and s[2] not in used]
    if reverse:
        free = free[::-1]
    if len(cells) > len(free):
        raise RuntimeError("hardblocks: %d %s cells for %d free sites in row Y%d x %d-%d"
                           % (len(cells), kind, len(free), row, x0, x1))
    if not cells:
        return []
    placed = []
    for i, cell in enumerate(cells):
        site = free[(i * len(free)) // len(cells) + (len(free) // len(cells)) // 2]
        used.add(site[2])
        assignment.append((cell, site[2]))
        placed.append(site[0])
    return placed


def spread_over(cells, kind, rows):
    """Spreads cells in order over the free sites of several rows taken in
    serpentine order, at one even density."""
    free = []
    for n, row in enumerate(rows):
        row_sites = [s for s in sites[kind][row] if s[2] not in used]
        free += row_sites if n % 2 == 0 else row_sites[::-1]
    if len(cells) > len(free):
        raise RuntimeError("hardblocks: %d %s cells for %d free sites" % (len(cells), kind, len(free)))
    for i, cell in enumerate(cells):
        site = free[(i * len(free)) // len(cells)]
        used.add(site[2])
        assignment.append((cell, site[2]))


# ---------------------------------------------------------------- cells by unit
RULES = [
    ("beam_mult", "MULT18X18D",
     re.compile(r"shell\.beam\.former\.beams\[(\d+)\]\.lanes\[(\d+)\]\.lane\.multiply_(sum|difference|cross)")),
    ("corr_mult", "MULT18X18D", re.compile(r"correlator\.lane\[(\d+)\]\.")),
    ("beam_weight", "DP16KD", re.compile(r"shell\.beam\.weights\.beam_rams\[(\d+)\]\.stream_rams\[(\d+)\]\.")),
    ("beam_bank", "DP16KD", re.compile(r"shell\.beam\.former\.banks\[(\d+)\]\.")),
    ("link_store", "DP16KD", re.compile(r"shell\.link\[(\d+)\]\.")),
    ("eth", "DP16KD", re.compile(r"shell\.eth\.")),
    ("long_term", "DP16KD", re.compile(r"shell\.long_term\.")),
    ("corr_ram", "DP16KD", re.compile(r"correlator\.")),
]

groups = {name: [] for name, _, _ in RULES}
unmatched = []
for name, cell in ctx.cells:
    if cell.type not in sites:
        continue
    for group, kind, pattern in RULES:
        match = pattern.match(name) if cell.type == kind else None
        if match:
            groups[group].append((name, match.groups()))
            break
    else:
        unmatched.append(name)
if unmatched:
    raise RuntimeError("hardblocks: no rule for " + ", ".join(sorted(unmatched)[:8]))

ORDER = {"sum": 0, "difference": 1, "cross": 2}


def beam_cells(beams):
    cells = [(int(g[0]), int(g[1]), ORDER[g[2]], n) for n, g in groups["beam_mult"] if int(g[0]) in beams]
    return [n for _, _, _, n in sorted(cells)]


# ---------------------------------------------------------------- multipliers
beam_span = {}
for row, beams in ((58, (0, 1, 2)), (34, (3, 4, 5))):
    cells = beam_cells(beams)
    xs = spread(cells, "MULT18X18D", row)
    for b in beams:
        span = [x for n, x in zip(cells, xs) if ("beams[%d]" % b) in n]
        beam_span[b] = (row, min(span), max(span))
corr_mult = [n for n, _ in sorted(groups["corr_mult"], key=lambda c: natural_key(c[0]))]
top = beam_cells((6, 7)) + corr_mult
xs = spread(top, "MULT18X18D", 10, reverse=True)
for b in (6, 7):
    span = [x for n, x in zip(top, xs) if ("beams[%d]" % b) in n]
    beam_span[b] = (10, min(span), max(span))

# ---------------------------------------------------------------- block RAMs
NEXT_RAM_ROW = {58: 70, 34: 46, 10: 22}
weights = {}
for n, g in groups["beam_weight"]:
    weights.setdefault(int(g[0]), []).append((int(g[1]), n))
for b in sorted(weights):
    row, x0, x1 = beam_span[b]
    spread([n for _, n in sorted(weights[b])], "DP16KD", NEXT_RAM_ROW[row], x0 - 2, x1 + 2)

links = {}
for n, g in groups["link_store"]:
    links.setdefault(int(g[0]), []).append(n)
spread(sorted(links.get(0, []) + links.get(1, []), key=natural_key), "DP16KD", 82, 0, 30)
spread(sorted(links.get(2, []) + links.get(3, []), key=natural_key), "DP16KD", 82, 97, 127)
spread(sorted((n for n, _ in groups["beam_bank"]), key=natural_key), "DP16KD", 82, 50, 78)
spread(sorted((n for n, _ in groups["eth"]), key=natural_key), "DP16KD", 22, 0, 24)
spread(sorted((n for n, _ in groups["long_term"]), key=natural_key), "DP16KD", 22, 103, 127)
# The delay lines and the code table feed the lanes (top left), so they come
# first, at the left of Y22; the banks follow in order.
corr_ram = sorted((n for n, _ in groups["corr_ram"]),
                  key=lambda n: (0 if ("delay_line" in n or "code_table" in n) else 1, natural_key(n)))
spread_over(corr_ram, "DP16KD", EBR_ROWS)

# ---------------------------------------------------------------- apply
# (the binding's iterators work in for statements, not in comprehensions)
cells_by_name = {}
for name, cell in ctx.cells:
    cells_by_name[name] = cell
for name, bel in assignment:
    cells_by_name[name].setAttr("BEL", bel)

counts = {}
for _, bel in assignment:
    row = bel.split("/")[1]
    kind = "MULT" if "MULT" in bel else "EBR"
    counts[(kind, row)] = counts.get((kind, row), 0) + 1
lines = ["%s %s: %d of 52 sites" % (k, r, c) for (k, r), c in sorted(counts.items())]
lines += ["%s %s" % (bel, name) for name, bel in sorted(assignment, key=lambda a: natural_key(a[1]))]
report = os.environ.get("HARDBLOCKS_REPORT")
if report:
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
for line in lines[:len(counts)]:
    print("hardblocks: " + line, flush=True)
print("hardblocks: %d cells given sites" % len(assignment), flush=True)
