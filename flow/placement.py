# ============================================================================
# placement.py
# Placement picture and congestion estimate written from nextpnr
# ============================================================================

# Run by nextpnr after placement. Every tile is coloured by the unit that holds
# most of its cells, and the picture is written as a PNG without any library.
import os
import struct
import zlib

SCALE = 6
UNITS = [
    ("correlator.",       (220, 60, 60)),
    ("shell.beam.",       (60, 110, 220)),
    ("shell.eth.",        (60, 170, 80)),
    ("shell.long_term.",  (230, 150, 30)),
    ("shell.link[",       (150, 80, 190)),
    ("shell.",            (120, 120, 120)),
]

# tile grid of the LFE5U-85F
width = 127
height = 96
counts = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix):
            tile = counts.setdefault((loc.x, loc.y), [0] * len(UNITS))
            tile[index] += 1
            break

rows = []
for y in range(height):
    line = bytearray()
    for x in range(width):
        tile = counts.get((x, y))
        colour = (255, 255, 255) if tile is None else UNITS[max(range(len(UNITS)), key=tile.__getitem__)][1]
        line += bytes(colour) * SCALE
    for _ in range(SCALE):
        rows.append(b"\x00" + bytes(line))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = (b"\x89PNG\r\n\x1a\n"
       + chunk(b"IHDR", struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(b"".join(rows), 9))
       + chunk(b"IEND", b""))
path = os.environ.get("PLACEMENT_PNG", "placement.png")
with open(path, "wb") as handle:
    handle.write(png)
print(f"placement picture {path}: {len(counts)} tiles used")

# ---------------------------------------------------------------- congestion estimate
# Rectangular uniform wire density (RUDY): every net of two or more pins
# spreads (w + h) / (w * h) over the tiles of its bounding box, where w and h
# are its width and height in tiles, so a tile's sum estimates how many wires
# cross it. Global clock nets are left out. The figure is an estimate from the
# placement only; the router's result is the real measure.
span = [[0.0] * (width + 2) for _ in range(height + 2)]
for name, net in ctx.nets:
    if net.driver is None or net.driver.cell is None or net.driver.cell.bel is None:
        continue
    if net.driver.cell.type == "DCCA":
        continue
    x0 = x1 = ctx.getBelLocation(net.driver.cell.bel).x
    y0 = y1 = ctx.getBelLocation(net.driver.cell.bel).y
    pins = 1
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            continue
        loc = ctx.getBelLocation(user.cell.bel)
        x0, x1, y0, y1 = min(x0, loc.x), max(x1, loc.x), min(y0, loc.y), max(y1, loc.y)
        pins += 1
    if pins < 2:
        continue
    x1, y1 = min(x1, width - 1), min(y1, height - 1)
    w, h = x1 - x0 + 1, y1 - y0 + 1
    density = (w + h) / (w * h)
    span[y0][x0] += density
    span[y0][x1 + 1] -= density
    span[y1 + 1][x0] -= density
    span[y1 + 1][x1 + 1] += density
rudy = [[0.0] * width for _ in range(height)]
for y in range(height):
    running = 0.0
    for x in range(width):
        running += span[y][x]
        rudy[y][x] = running + (rudy[y - 1][x] if y > 0 else 0.0)

values = sorted(v for row in rudy for v in row)
peak = values[-1]
p99 = values[int(0.99 * (len(values) - 1))]
scale_top = values[int(0.995 * (len(values) - 1))] or 1.0
hot = sorted(((rudy[y][x], x, y) for y in range(height) for x in range(width)), reverse=True)[:10]
lines = ["congestion estimate (RUDY, wires per tile): peak %.0f, 99th percentile %.0f" % (peak, p99)]
for label, row in (("multiplier", 10), ("block RAM", 22), ("multiplier", 34), ("block RAM", 46),
                   ("multiplier", 58), ("block RAM", 70), ("block RAM", 82)):
    lines.append("row Y%-2d (%s): mean %.0f, max %.0f"
                 % (row, label, sum(rudy[row]) / width, max(rudy[row])))
lines.append("hottest tiles: " + ", ".join("X%d/Y%d %.0f" % (x, y, v) for v, x, y in hot))
report = os.environ.get("CONGESTION_REPORT")
if report:
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
for line in lines:
    print(line)

rows = []
for y in range(height):
    line = bytearray()
    for x in range(width):
        level = min(255, int(255 * rudy[y][x] / scale_top))
        line += bytes((level, 0, 255 - level)) * SCALE
    for _ in range(SCALE):
        rows.append(b"\x00" + bytes(line))
png = (b"\x89PNG\r\n\x1a\n"
       + chunk(b"IHDR", struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(b"".join(rows), 9))
       + chunk(b"IEND", b""))
path = os.environ.get("CONGESTION_PNG")
if path:
    with open(path, "wb") as handle:
        handle.write(png)
