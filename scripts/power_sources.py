#!/usr/bin/env python3
"""Supply sources of the top for its sign-off configuration: one point 1 um
inside each end of a TopMetal2 strap that meets the die's outline."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
parser.add_argument("--layer", default="TopMetal2")
parser.add_argument("--reach", type=float, default=3.0, help="largest gap between a strap's end and the outline, um")
args = parser.parse_args()

text = open(args.def_path).read()
dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
outline = [(int(x) / dbu, int(y) / dbu) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
edges = [(a, b) for a, b in zip(outline, outline[1:] + outline[:1]) if a[0] == b[0]]

special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not special:
    sys.exit("no SPECIALNETS in the DEF")
sources = {}
for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", special.group(0), re.S | re.M):
    for x_a, y_a, x_b, y_b in re.findall(
            rf"{args.layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\*|\d+)\s+(\*|\d+)\s*\)", body):
        if y_b not in ("*", y_a):
            continue
        y = int(y_a) / dbu
        for end, inward in ((int(x_a) / dbu, 1.0), (int(x_b) / dbu if x_b != "*" else int(x_a) / dbu, -1.0)):
            for (ex, ey0), (_, ey1) in edges:
                if abs(end - ex) <= args.reach and min(ey0, ey1) <= y <= max(ey0, ey1):
                    sources.setdefault(net, set()).add((round(end + inward, 2), round(y, 2)))
if not sources:
    sys.exit(f"no {args.layer} strap meets the outline")

print("# Supply points of the top for sign-off's static drop, where its TopMetal2")
print("# straps meet the die's edges: the west edge, the east edge of the south")
print("# half and the notch's east-facing edge. Written by scripts/power_sources.py")
print("# from the top's routed DEF (make power-sources), and never edited by hand.")
print("[power]")
for net in sorted(sources):
    points = sorted(sources[net])
    print(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        print("  " + " ".join(f'["{args.layer}", {x}, {y}],' for x, y in points[start:start + 4]))
    print("]")
