#!/usr/bin/env python3
"""Picture of a metal-only ECO: a window of the level with its macros, the
spare clusters, the spares that the change took and the wiring of every net
that it routed again, coloured by layer, drawn from the final DEF and the
ECO report with ImageMagick's convert."""
import argparse
import os
import re
import subprocess
import sys

LAYERS = {"Metal2": "#2060e0", "Metal3": "#20a040", "Metal4": "#e08020"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--report", required=True, help="the ECO report, with its list of nets whose wiring differs")
parser.add_argument("--lef", action="append", required=True, help="views of the macros and blocks")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                    help="the part of the level to draw, in um")
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


report = open(args.report).read()
section = re.search(r"^nets whose wiring differs from the frozen DEF: (\d+).*?\n((?:  \S+\n)+)", report, re.M)
taken = re.findall(r"^  (spare_\d+_\w+) sg13g2_\w+ for ", report, re.M)
if not section or not taken:
    fail(f"{args.report} lists no changed nets or no spares taken")
changed = section.group(2).split()
if len(changed) != int(section.group(1)):
    fail(f"{args.report} counts {section.group(1)} changed nets and lists {len(changed)}")

sizes = {}
for path in args.lef:
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(args.def_path).read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
if not units or not components or not nets:
    fail(f"{args.def_path} lacks its units, components or nets")
dbu = int(units.group(1))
x0, y0, x1, y1 = args.window
scale = args.width / (x1 - x0)
height = int((y1 - y0) * scale) + 1


def pixel(x, y):
    return (x - x0) * scale, height - (y - y0) * scale


macros = []
spares = []
used = []
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
for statement in components.group(1).split(";"):
    found = pattern.search(statement)
    if not found:
        continue
    name, master, x, y, orient = found.group(1), found.group(2), int(found.group(3)) / dbu, int(found.group(4)) / dbu, found.group(5)
    if name in taken:
        used.append((x, y))
    elif name.startswith("spare_"):
        spares.append((x, y))
    elif master in sizes:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((x, y, w, h))
if len(used) != len(taken):
    fail(f"{len(taken)} spares taken in the report, {len(used)} found in the DEF")

segments = []
found_nets = set()
for statement in nets.group(1).split(";"):
    head = re.match(r"\s*-\s+(\S+)", statement)
    if not head or head.group(1) not in changed:
        continue
    found_nets.add(head.group(1))
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
        layer = piece.split()[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        if layer not in LAYERS or len(points) < 2 or "RECT" in piece:
            continue
        previous = None
        for px, py in points:
            x = previous[0] if px == "*" else int(px) / dbu
            y = previous[1] if py == "*" else int(py) / dbu
            if previous:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
missing = sorted(set(changed) - found_nets)
removed = [name for name in missing if name in re.findall(r"^nets removed: \d+\n((?:  \S+\n)*)", report, re.M)[0].split()]
if set(missing) - set(removed):
    fail(f"changed nets missing from the DEF: {sorted(set(missing) - set(removed))[:5]}")

draw = ["fill white", "stroke none", f"rectangle 0,0 {args.width},{height}", "fill #d8d8d8"]
for x, y, w, h in macros:
    (left, top), (right, bottom) = pixel(x, y + h), pixel(x + w, y)
    draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
draw.append("fill #909090")
for x, y in spares:
    px, py = pixel(x, y)
    draw.append(f"circle {px:.1f},{py:.1f} {px + 1.5:.1f},{py:.1f}")
draw.append("stroke-width 2")
for layer, (ax, ay), (bx, by) in segments:
    (pa, qa), (pb, qb) = pixel(ax, ay), pixel(bx, by)
    draw += [f"stroke {LAYERS[layer]}", f"line {pa:.1f},{qa:.1f} {pb:.1f},{qb:.1f}"]
draw += ["stroke none", "fill #d02020"]
for x, y in used:
    px, py = pixel(x, y)
    draw.append(f"circle {px:.1f},{py:.1f} {px + 4:.1f},{py:.1f}")

mvg = args.out + ".mvg"
with open(mvg, "w") as handle:
    handle.write(f"viewbox 0 0 {args.width} {height}\n" + "\n".join(draw) + "\n")
try:
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-colors", "32", args.out], check=True)
finally:
    os.remove(mvg)
print(f"{args.out}: {len(used)} spares taken, {len(found_nets)} changed nets with {len(segments)} segments "
      f"(Metal2 blue, Metal3 green, Metal4 orange), {len(spares)} other spare cells")
