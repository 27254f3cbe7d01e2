#!/usr/bin/env python3
"""Picture of the global route's demand against capacity, from its guides,
and a table of overflow and demand in each of the top's channels."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="placed DEF: outline and macros")
parser.add_argument("--guide", required=True, help="the router's guide file")
parser.add_argument("--lef", action="append", default=[], help="macro views, for their sizes")
parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=SHARE",
                    help="capacity kept back on a layer, as the router was told")
parser.add_argument("--gcell", type=float, default=7.2)
parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
parser.add_argument("--out", required=True)
parser.add_argument("--report", help="the router's congestion report, for overflow by region")
parser.add_argument("--table", help="file for the table of regions")
args = parser.parse_args()

# Tracks per um on each routing layer, from the project's track pitches
pitch = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
horizontal = {"Metal3", "Metal5"}
adjust = {name: float(value) for name, value in (item.split("=") for item in args.adjust)}

text = open(args.def_path).read()
dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                  re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
width = max(x for x, _ in points) / dbu
height = max(y for _, y in points) / dbu
columns = int(width / args.gcell) + 1
rows = int(height / args.gcell) + 1

# Macro outlines; banks leave Metal5 free, partitions leave nothing
sizes = {}
for path in args.lef:
    for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
macros = []
boxes = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
    if master in sizes:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + w, int(y) / dbu + h, master.startswith("RM_")))
        boxes[name] = macros[-1][:4]


def inside_die(x, y):
    """Ray casting on the die polygon."""
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 / dbu > y) != (y1 / dbu > y) and x < x0 / dbu + (y - y0 / dbu) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


covered = {}
for column in range(columns):
    for row in range(rows):
        cx, cy = (column + 0.5) * args.gcell, (row + 0.5) * args.gcell
        for x0, y0, x1, y1, bank in macros:
            if x0 <= cx < x1 and y0 <= cy < y1:
                covered[(column, row)] = "bank" if bank else "block"

# Demand: each net counts once in each gcell and layer that its guides cross
demand = {}
net_cells = set()
for line in open(args.guide):
    words = line.split()
    if len(words) == 1 and words[0] not in "()":
        net_cells = set()
    elif len(words) == 5 and words[4] in pitch:
        x0, y0, x1, y1 = (int(v) / dbu for v in words[:4])
        layer = words[4]
        # Boxes of one gcell are pin and via stubs, not wires through the gcell
        if (x1 - x0 if layer in horizontal else y1 - y0) <= args.gcell * 1.01:
            continue
        for column in range(int(x0 / args.gcell), max(int(x0 / args.gcell) + 1, round(x1 / args.gcell))):
            for row in range(int(y0 / args.gcell), max(int(y0 / args.gcell) + 1, round(y1 / args.gcell))):
                key = (column, row, layer)
                if key not in net_cells:
                    net_cells.add(key)
                    demand[key] = demand.get(key, 0) + 1

# Share of capacity, the larger of the two directions, in the colours of
# up to 20, 40, 60, 80, 90 and 100% and over 100%
palette = [(0, 0, 0), (90, 90, 90), (150, 150, 150)]
bounds = [0.2, 0.4, 0.6, 0.8, 0.9, 1.0]
palette += [(40, 60, 200), (40, 140, 220), (40, 190, 120), (150, 210, 40), (240, 220, 40), (250, 150, 30),
            (230, 40, 30)]
image = []
share_of = {}
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        cx, cy = (column + 0.5) * args.gcell, (row + 0.5) * args.gcell
        kind = covered.get((column, row))
        if not inside_die(cx, cy):
            index = 0
        elif kind == "block":
            index = 1
        else:
            shares = []
            for layers in (("Metal3", "Metal5"), ("Metal2", "Metal4")):
                if kind == "bank":
                    layers = tuple(layer for layer in layers if layer == "Metal5")
                capacity = sum(args.gcell / pitch[layer] * (1.0 - adjust.get(layer, 0.0)) for layer in layers)
                used = sum(demand.get((column, row, layer), 0) for layer in layers)
                if capacity:
                    shares.append(used / capacity)
            share = max(shares) if shares else 0.0
            share_of[(column, row)] = share
            index = 3 + sum(share > bound for bound in bounds)
            if kind == "bank" and share <= bounds[0]:
                index = 2
        line.extend([index] * args.scale)
    for _ in range(args.scale):
        image.append(bytes([0]) + bytes(line))


# Regions of the floorplan, found from the macros: partitions by instance
# name, banks by master
def regions():
    parts = [boxes[name] for name in ("u_corr0", "u_corr1", "u_corr2", "u_corr3")]
    banks = sorted((box[:4] for box in macros if box[4]), key=lambda box: (box[1], box[0]))
    part_east = max(box[2] for box in parts)
    block_xl = min(box[0] for box in banks)
    block_xh = max(box[2] for box in banks)
    block_yh = max(box[3] for box in banks)
    half_gap = (max(box[2] for box in banks if box[0] == block_xl), min(box[0] for box in banks if box[0] > block_xl))
    # The pin edges face the strip, and their first 20 um are counted apart
    found = [("partition pin edges", (part_east, 0.0, part_east + 20.0, height))]
    found.append(("strip, north", (part_east, height / 2, width / 2, height)))
    found.append(("strip, south", (part_east, 0.0, block_xl, height / 2)))
    levels = sorted({box[1] for box in banks} | {box[3] for box in banks})
    channel = 0
    for low, high in zip(levels, levels[1:]):
        if high - low > 50.0 and not any(box[1] <= low and box[3] >= high for box in banks):
            channel += 1
            found.append((f"pin channel {channel}", (block_xl, low, block_xh, high)))
    found.append(("between the half columns", (half_gap[0], 0.0, half_gap[1], block_yh)))
    found.append(("above the banks", (block_xl, block_yh, width, height / 2)))
    return found


if args.table:
    overflow = []
    if args.report:
        report = open(args.report).read()
        for used, x0, y0, x1, y1 in re.findall(
                r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
            overflow.append((int(used), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    lines = ["region                 overflow  mean demand"]
    for name, (x0, y0, x1, y1) in regions():
        cells = [(column, row) for column in range(int(x0 / args.gcell), int(x1 / args.gcell) + 1)
                 for row in range(int(y0 / args.gcell), int(y1 / args.gcell) + 1)
                 if x0 <= (column + 0.5) * args.gcell < x1 and y0 <= (row + 0.5) * args.gcell < y1]
        shares = [share_of[cell] for cell in cells if cell in share_of]
        tracks = sum(used for used, x, y in overflow if x0 <= x < x1 and y0 <= y < y1)
        mean = sum(shares) / len(shares) if shares else 0.0
        lines.append(f"{name:<22} {tracks:>8}  {mean:>11.0%}")
    open(args.table, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * args.scale, rows * args.scale, 8, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", b"".join(bytes(color) for color in palette)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(image), 9)))
    out.write(chunk(b"IEND", b""))
