#!/usr/bin/env python3
"""Hold the top's merged GDS to its DEF and to the partition's own GDS."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--gds", required=True, help="the top's merged GDS")
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                    help="a hardened block and the GDS of its own flow")
args = parser.parse_args()

faults = []
top = db.Layout()
top.read(args.gds)
text = open(args.def_path).read()
design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
top_cell = top.cell(design)
if top_cell is None:
    sys.exit(f"FAIL  no cell {design} in {args.gds}")

# Placements of each block in the DEF and in the GDS
for item in args.block:
    name, path = item.split("=")
    own = db.Layout()
    own.read(path)
    own_cell = own.cell(name)
    merged = top.cell(name)
    if merged is None:
        faults.append(f"{name} is missing from the merged GDS")
        continue

    # The merged cell holds the block's own layout: its cells and its shapes
    # on every layer
    if merged.child_instances() != own_cell.child_instances():
        faults.append(f"{name} holds {merged.child_instances()} instances, its own GDS {own_cell.child_instances()}")
    for index in own.layer_indexes():
        info = own.get_info(index)
        count = own_cell.shapes(index).size()
        found = merged.shapes(top.layer(info)).size() if top.find_layer(info) is not None else 0
        if count != found:
            faults.append(f"{name} has {found} shapes on {info}, its own GDS {count}")
    if merged.bbox() != own_cell.bbox():
        faults.append(f"{name} spans {merged.bbox()}, its own GDS {own_cell.bbox()}")

    placed = sorted((int(x), int(y)) for x, y in re.findall(
        rf"^\s*-\s+\S+\s+{re.escape(name)}\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M))
    streamed = sorted((round(box.left * top.dbu * dbu), round(box.bottom * top.dbu * dbu))
                      for box in (inst.bbox() for inst in top_cell.each_inst() if inst.cell.name == name))
    if placed != streamed:
        faults.append(f"{name} placed at {placed} in the DEF, at {streamed} in the GDS")
    print(f"{name}: {len(streamed)} copies, {own_cell.child_instances()} instances each")

# Pin shapes of the top and of each block lie on drawn metal, so that wires
# reach them. The kit's cells are taken as they are.
for cell in [top_cell] + [top.cell(item.split("=")[0]) for item in args.block]:
    if cell is None:
        continue
    for number in sorted({top.get_info(index).layer for index in top.layer_indexes()}):
        pins = top.find_layer(number, 2)
        drawn = top.find_layer(number, 0)
        if pins is None or cell.shapes(pins).is_empty():
            continue
        bare = db.Region(cell.shapes(pins))
        if drawn is not None:
            bare -= db.Region(cell.shapes(drawn))
        if not bare.is_empty():
            faults.append(f"{bare.count()} pin shapes of {cell.name} on layer {number} without drawn metal")

for fault in faults:
    print(f"FAIL  {fault}")
if faults:
    sys.exit(1)
print(f"PASS  merged GDS of {design}: every block's own layout in place, every pin on drawn metal")
