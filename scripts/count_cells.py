#!/usr/bin/env python3
"""Count the cells of a flat netlist: all, without buffers, flops, and area."""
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

cells = Counter()
for line in open(args.netlist):
    found = re.match(r"\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
    if found and found.group(1) in areas:
        cells[found.group(1)] += 1

def is_buffer(name):
    return re.search(r"_buf_|_dlygate", name) is not None

def is_flop(name):
    return re.search(r"_s?df", name) is not None

def is_macro(name):
    return not name.startswith("sg13g2_")

def total(select):
    return sum(count for name, count in cells.items() if select(name))

def area(select):
    return sum(count * areas[name] for name, count in cells.items() if select(name))

rows = [
    ("all cells", total(lambda name: True), area(lambda name: True)),
    ("without buffers", total(lambda name: not is_buffer(name)), area(lambda name: not is_buffer(name))),
    ("buffers", total(is_buffer), area(is_buffer)),
    ("flops", total(is_flop), area(is_flop)),
    ("macros", total(is_macro), area(is_macro)),
    ("standard cells without buffers", total(lambda name: not is_buffer(name) and not is_macro(name)),
     area(lambda name: not is_buffer(name) and not is_macro(name))),
]
for label, count, size in rows:
    print(f"{label:32s} {count:8d} {size:12.1f} um2")
