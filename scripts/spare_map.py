#!/usr/bin/env python3
"""Picture of a level's spare clusters: outline, macros, registers and each
cluster with its reach, drawn from a DEF with ImageMagick's convert."""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True, help="views of the macros and blocks")
parser.add_argument("--reach-um", type=float, default=150.0)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


sizes = {}
for path in args.lef:
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(args.def_path).read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
if not units or not die or not components:
    fail(f"{args.def_path} lacks its units, die area or components")
dbu = int(units.group(1))
outline = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
width_um = max(x for x, _ in outline)
height_um = max(y for _, y in outline)
scale = args.width / width_um
height = int(height_um * scale) + 1


def pixel(x, y):
    return x * scale, height - y * scale


macros = []
registers = []
clusters = defaultdict(list)
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
for statement in components.group(1).split(";"):
    found = pattern.search(statement)
    if not found:
        continue
    name, master, x, y, orient = found.group(1), found.group(2), int(found.group(3)) / dbu, int(found.group(4)) / dbu, found.group(5)
    spare = re.match(r"(spare_\d+)_", name)
    if spare:
        clusters[spare.group(1)].append((x, y))
    elif master in sizes:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((x, y, w, h))
    elif re.match(r"sg13g2_s?df", master):
        registers.append((x, y))
    elif not master.startswith("sg13g2_"):
        fail(f"no LEF size for the block {master}; give its LEF with --lef")
if not clusters:
    fail("no spare cluster in the DEF")

draw = ["fill white", "stroke black", "stroke-width 1",
        "polygon " + " ".join("%.1f,%.1f" % pixel(x, y) for x, y in outline)]
draw.append("fill #c8c8c8")
for x, y, w, h in macros:
    (left, top), (right, bottom) = pixel(x, y + h), pixel(x + w, y)
    draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
draw += ["stroke none", "fill #4060c0"]
for x, y in registers:
    px, py = pixel(x, y)
    draw.append(f"point {px:.1f},{py:.1f}")
radius = args.reach_um * scale
for name, places in sorted(clusters.items()):
    cx = sum(x for x, _ in places) / len(places)
    cy = sum(y for _, y in places) / len(places)
    px, py = pixel(cx, cy)
    draw += ["fill none", "stroke #d02020", "stroke-width 1",
             f"circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}",
             "fill #d02020", "stroke none", f"circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}"]

mvg = args.out + ".mvg"
with open(mvg, "w") as handle:
    handle.write(f"viewbox 0 0 {args.width} {height}\n" + "\n".join(draw) + "\n")
try:
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-colors", "32", args.out], check=True)
finally:
    os.remove(mvg)
print(f"{args.out}: {len(clusters)} clusters, {len(registers)} registers, {len(macros)} macros, "
      f"circles of {args.reach_um:g} um")
