#!/usr/bin/env python3
"""Count the cells of a flat netlist: all, without buffers, flops, spares, and area."""
import argparse
import re
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lib", action="append", required=True)
args = parser.parse_args()

areas = {}
for lib in args.lib:
    cell = None
    for line in open(lib):
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))

# Cells by master, and whether the instance is a spare
cells = Counter()
for line in open(args.netlist):
    found = re.match(r"\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
    if found and found.group(1) in areas:
        cells[(found.group(1), found.group(2).lstrip("\\").startswith("spare_"))] += 1

def is_buffer(name):
    return re.search(r"_buf_|_dlygate", name) is not None

def is_flop(name):
    return re.search(r"_s?df", name) is not None

def is_macro(name):
    return not name.startswith("sg13g2_")

def total(select, spares=None):
    return sum(count for (name, spare), count in cells.items() if select(name) and spares in (None, spare))

def area(select, spares=None):
    return sum(count * areas[name] for (name, spare), count in cells.items() if select(name) and spares in (None, spare))

def is_function(name):
    return not is_buffer(name) and not is_macro(name)

rows = [
    ("all cells", total(lambda name: True), area(lambda name: True)),
    ("without buffers", total(lambda name: not is_buffer(name)), area(lambda name: not is_buffer(name))),
    ("buffers", total(is_buffer), area(is_buffer)),
    ("flops", total(is_flop), area(is_flop)),
    ("macros", total(is_macro), area(is_macro)),
    ("standard cells without buffers", total(is_function), area(is_function)),
    ("spares", total(lambda name: True, True), area(lambda name: True, True)),
    ("function cells without buffers and spares", total(is_function, False), area(is_function, False)),
]
for label, count, size in rows:
    print(f"{label:42s} {count:8d} {size:12.1f} um2")
