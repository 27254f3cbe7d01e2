#!/usr/bin/env python3
"""Utilization of a placed or routed level, as the plan defines it."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro views beyond the kit's cells")
parser.add_argument("--pin-halo", type=float, default=20.0)
parser.add_argument("--halo", type=float, default=5.0)
args = parser.parse_args()

kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
masters = {}
for path in [os.path.join(kit_lef, "sg13g2_tech.lef"), os.path.join(kit_lef, "sg13g2_stdcell.lef")] + args.lef:
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        body = match.group(2)
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
        kind = re.search(r"CLASS\s+(\w+)", body)
        edges = {"S": 0, "N": 0, "W": 0, "E": 0}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin.group(2)):
                x0, y0, x1, y1 = map(float, rect.split())
                gaps = {"S": y0, "N": height - y1, "W": x0, "E": width - x1}
                edges[min(gaps, key=gaps.get)] += 1
        masters[match.group(1)] = {"width": width, "height": height, "block": bool(kind) and kind.group(1) == "BLOCK",
                                   "pin_edge": max(edges, key=edges.get)}

text = open(args.def_path).read()
dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
outline = [(int(x) / dbu, int(y) / dbu) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
die = (min(p[0] for p in outline), min(p[1] for p in outline), max(p[0] for p in outline), max(p[1] for p in outline))

rows = [tuple(int(v) / dbu for v in match) for match in
        re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s", text, re.M)]
margin_x = min(r[0] for r in rows) - die[0]
margin_y = min(r[1] for r in rows) - die[1]
core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)

# The notch: an outline of six corners is a rectangle less one corner
# rectangle, whose inner corner is the one point off the bounding box. The
# core keeps the same margin from its edges.
notch = []
inner = [p for p in outline if p[0] not in (die[0], die[2]) and p[1] not in (die[1], die[3])]
if len(outline) == 6 and len(inner) == 1:
    x, y = inner[0]
    cx, cy = [c for c in [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3])] if c not in outline][0]
    xs = (x - margin_x, core[2]) if cx > x else (core[0], x + margin_x)
    ys = (y - margin_y, core[3]) if cy > y else (core[1], y + margin_y)
    notch = [(xs[0], ys[0], xs[1], ys[1])]
elif len(outline) != 4:
    sys.exit(f"FAIL outline of {len(outline)} corners is neither a rectangle nor an L")

body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S).group(1)
cell_area = 0.0
boxes = []
for item in re.split(r";\s*\n", body):
    words = item.split()
    if len(words) < 3 or words[0] != "-":
        continue
    master = masters.get(words[2])
    if master is None:
        sys.exit(f"FAIL no view for {words[2]}")
    if not master["block"]:
        if not re.search(r"fill|decap|tap", words[2]):
            cell_area += master["width"] * master["height"]
        continue
    place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
    if not place:
        sys.exit(f"FAIL macro {words[1]} is not placed")
    x, y, orient = int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)
    width, height = (master["height"], master["width"]) if orient in ("E", "W", "FE", "FW") else (master["width"], master["height"])

    # SRAMs get the wide halo at their pin edge, partitions the narrow one all round
    turns = {"S": {"S": "N", "N": "S", "W": "E", "E": "W"}, "FS": {"S": "N", "N": "S"}, "FN": {"W": "E", "E": "W"}}
    edge = turns.get(orient, {}).get(master["pin_edge"], master["pin_edge"]) if words[2].startswith("RM_IHPSG13_") else None
    halo = {side: args.pin_halo if side == edge else args.halo for side in "SNWE"}
    boxes.append((max(x - halo["W"], core[0]), max(y - halo["S"], core[1]),
                  min(x + width + halo["E"], core[2]), min(y + height + halo["N"], core[3])))


def union_area(rects):
    xs = sorted({v for r in rects for v in (r[0], r[2])})
    ys = sorted({v for r in rects for v in (r[1], r[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if any(r[0] <= xs[i] and xs[i + 1] <= r[2] and r[1] <= ys[j] and ys[j + 1] <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


core_area = (core[2] - core[0]) * (core[3] - core[1])
notch_area = union_area(notch)
blocked = union_area(boxes + notch) - notch_area
free = core_area - notch_area - blocked
print(f"core {core_area:.0f} um2, notch {notch_area:.0f} um2, {len(boxes)} macros with halos {blocked:.0f} um2, "
      f"free {free:.0f} um2")
print(f"utilization {100.0 * cell_area / free:.1f}% ({cell_area:.0f} um2 of standard cells)")
