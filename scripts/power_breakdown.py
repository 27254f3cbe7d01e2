#!/usr/bin/env python3
# Power of one sign-off level by cell class and by unit, from its instance power and final netlist
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="sign-off folder with report.json and power/instances.tsv")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--partition-report", help="sign-off folder of the partition, for a top")
parser.add_argument("--rst")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path).read()


FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLASSES = ["clock tree", "clock gates", "flops", "enable multiplexers", "SRAMs", "partitions",
           "fill", "tap", "antenna", "tie", "other logic"]

# Liberty pins
library = set()
directions = {}
clock_pins = defaultdict(set)
sequential = set()
cell = pin = None
for line in read(args.lib).splitlines():
    found = re.match(r'\s*(cell|pin|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)', line)
    if found:
        if found.group(1) == "cell":
            cell, pin = found.group(2), None
            library.add(cell)
        elif found.group(1) == "pin":
            pin = found.group(2)
        else:
            sequential.add(cell)
        continue
    found = re.match(r'\s*(direction|clock)\s*:\s*"?(\w+)"?', line)
    if found and cell and pin:
        if found.group(1) == "direction":
            directions.setdefault(cell, {})[pin] = found.group(2)
        elif found.group(2) == "true":
            clock_pins[cell].add(pin)
if not library:
    fail(f"no cells in {args.lib}")


def kind(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell not in library:
        return "partitions"
    if re.match(r"sg13g2_(fill|decap)_", cell):
        return "fill"
    if "tap" in cell:
        return "tap"
    if cell.startswith("sg13g2_antenna"):
        return "antenna"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gates"
    if re.match(r"sg13g2_s?df", cell) or cell in sequential:
        return "flops"
    return None


def is_buffer(cell):
    return re.fullmatch(r"sg13g2_(buf|inv)_\d+", cell) is not None


# Netlist tokens
text = read(args.netlist)
text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]", text)
position = 0


def peek(offset=0):
    if position + offset >= len(tokens):
        fail(f"{args.netlist} ends inside a statement")
    return tokens[position + offset]


def take(expected=None):
    global position
    token = peek()
    if expected and token != expected:
        fail(f"{args.netlist}: expected '{expected}', found '{token}' near '{' '.join(tokens[position - 5:position + 5])}'")
    position += 1
    return token


def expression():
    # One bit is a name with an optional bit select; a bus or concatenation becomes a tuple
    token = take()
    if token == "{":
        parts = [expression()]
        while take() == ",":
            parts.append(expression())
        return tuple(parts)
    if peek() == "[":
        select = "".join(take() for _ in range(3)) if peek(2) == "]" else None
        if select is None:
            while take() != "]":
                pass
            return (token, "bus")
        return token + select
    return token


while take() != "module":
    pass
top_name = take()
while take() != ";":
    pass

# Ports, wires and instances
ports = set()
cells = {}
pins = {}
aliases = {}
while True:
    keyword = take()
    if keyword == "endmodule":
        break
    if keyword in ("input", "output", "inout", "wire"):
        names = []
        while (token := take()) != ";":
            names.append(token)
        if keyword == "input":
            ports.update(name for name in names if re.match(r"[\\A-Za-z_]", name))
        continue
    if keyword == "assign":
        left = expression()
        take("=")
        right = expression()
        take(";")
        if not isinstance(left, str) or not isinstance(right, str):
            fail(f"{args.netlist}: assign of a bus ({left} = {right}) is not handled")
        aliases[left] = right
        continue
    if not re.match(r"[A-Za-z_]", keyword):
        fail(f"{args.netlist}: unexpected '{keyword}' near '{' '.join(tokens[position - 5:position + 5])}'")
    instance = take().lstrip("\\")
    take("(")
    connections = {}
    while peek() == ".":
        take(".")
        name = take()
        take("(")
        connections[name] = expression() if peek() != ")" else None
        take(")")
        if peek() == ",":
            take(",")
    take(")")
    take(";")
    cells[instance] = keyword
    pins[instance] = connections
if not cells:
    fail(f"no instances in {args.netlist}")


def net(name):
    while name in aliases:
        name = aliases[name]
    return name


# Drivers and loads of every single-bit net
driver = {}
inputs = defaultdict(list)
loads = defaultdict(list)
for instance, connections in pins.items():
    cell = cells[instance]
    for name, signal in connections.items():
        if cell in library and name not in directions.get(cell, {}):
            fail(f"{args.netlist}: pin {name} of {instance} is not a pin of {cell} in the Liberty")
        if not isinstance(signal, str):
            continue
        if directions.get(cell, {}).get(name) == "output":
            driver[net(signal)] = instance
        elif directions.get(cell, {}).get(name) == "input":
            inputs[instance].append(net(signal))
            loads[net(signal)].append(instance)


def output(instance):
    return [net(signal) for name, signal in pins[instance].items()
            if isinstance(signal, str) and directions.get(cells[instance], {}).get(name) == "output"]


classes = {instance: kind(cell) for instance, cell in cells.items()}

# Clock tree, walked back from every clock pin to a port
starts = []
for instance, cell in cells.items():
    for name, signal in pins[instance].items():
        clocked = name in clock_pins[cell] or (cell not in library and re.search(r"clk", name, re.I))
        if clocked and isinstance(signal, str):
            starts.append(net(signal))
ends = Counter()
seen = set()
for signal in starts:
    while signal not in seen:
        seen.add(signal)
        source = driver.get(signal)
        if signal in ports:
            ends["port " + signal] += 1
            break
        if source is None:
            ends["no driver"] += 1
            break
        cell = cells[source]
        if is_buffer(cell) and classes[source] is None:
            classes[source] = "clock tree"
            signal = inputs[source][0]
        elif classes[source] == "clock gates":
            signal = net(pins[source]["CLK"])
        else:
            ends[cell] += 1
            break

# Hold loops: a flop's D driver, through at most one buffer or inverter, reads back its own Q
flop_of = {}
for flop, cell in cells.items():
    if classes[flop] != "flops" or not isinstance(pins[flop].get("D"), str):
        continue
    fed_back = set(output(flop))
    fed_back |= {output(loader)[0] for signal in list(fed_back) for loader in loads[signal]
                 if re.fullmatch(r"sg13g2_inv_\d+", cells[loader])}
    loop = []
    source = driver.get(net(pins[flop]["D"]))
    if source and is_buffer(cells[source]):
        loop.append(source)
        source = driver.get(inputs[source][0])
    if not source or classes[source] is not None or is_buffer(cells[source]):
        continue
    if fed_back & set(inputs[source]):
        loop.append(source)
        loop += [driver[signal] for signal in fed_back & set(inputs[source])
                 if signal in driver and driver[signal] != flop]
        for member in loop:
            if classes[member] is None:
                classes[member] = "enable multiplexers"
                flop_of[member] = flop
for instance in classes:
    classes[instance] = classes[instance] or "other logic"

# Instance power
rows = read(os.path.join(args.report, "power", "instances.tsv")).splitlines()
header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
if not rows or rows[0].split("\t") != header:
    fail("instances.tsv does not start with the header " + " ".join(header))
power = {}
for number, row in enumerate(rows[1:], 2):
    fields = row.split("\t")
    if len(fields) != 6:
        fail(f"instances.tsv line {number} has {len(fields)} fields, not 6")
    instance, cell = fields[0], fields[1]
    try:
        power[instance] = float(fields[5]) * 1e3
    except ValueError:
        fail(f"instances.tsv line {number}: total_w '{fields[5]}' is not a number")
    if instance in cells and cells[instance] != cell:
        fail(f"instances.tsv line {number}: {instance} is {cell}, the netlist has {cells[instance]}")
    if instance not in cells:
        # Fill and antenna cells are only in the layout, not in the netlist
        if kind(cell) not in ("fill", "tap", "antenna"):
            fail(f"instances.tsv line {number}: {instance} ({cell}) is not in the netlist")
        cells[instance] = cell
        classes[instance] = kind(cell)
missing = [instance for instance in cells if instance not in power]
if missing:
    fail(f"{len(missing)} netlist instances have no power in instances.tsv, e.g. {missing[0]}")
tsv_total = sum(float(row.split("\t")[5]) for row in rows[1:]) * 1e3


# Units
def unit(instance):
    name = instance
    if classes[instance] == "clock tree":
        return "(clock tree)"
    if instance.startswith("spare"):
        return "(spare cells)"
    if instance in flop_of:
        name = flop_of[instance]
    if classes[instance] == "partitions":
        return re.sub(r"\[.*", "", name)
    if "." in name:
        return re.sub(r"\[.*", "", name.split(".")[0])
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed logic)"
    if "$" in name:
        return f"({top_name} own)"
    return "(flow inserted)"


by_class = defaultdict(lambda: [0, 0.0])
by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
for instance, milliwatts in power.items():
    for entry in (by_class[classes[instance]], by_unit[unit(instance)][classes[instance]]):
        entry[0] += 1
        entry[1] += milliwatts
class_total = sum(milliwatts for count, milliwatts in by_class.values())


def table(headings, lines):
    lines = [[str(cell) for cell in line] for line in [headings] + lines]
    widths = [max(len(line[column]) for line in lines) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join([rule, text[0], rule] + text[1:] + [rule, ""])


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


figures = json.loads(read(os.path.join(args.report, "report.json"))).get("figures", {})
for name in FIGURES:
    if name not in figures:
        fail(f"report.json has no figure {name}")

# Tables
out = [f"Power of {os.path.basename(os.path.normpath(args.report))} ({top_name}) by class, mW.", "",
       table(["class", "cells", "mW", "%"],
             [[name, by_class[name][0], f"{by_class[name][1]:.4f}", share(by_class[name][1], class_total)]
              for name in CLASSES] + [["total", len(power), f"{class_total:.4f}", "100.0"]])]
out.append(f"The classes sum to {class_total:.9f} mW and instances.tsv to {tsv_total:.9f} mW.")
out.append(f"The clock walk ended at: {', '.join(f'{end} ({count})' for end, count in sorted(ends.items()))}.")
partitions = by_class["partitions"]
if partitions[0]:
    out.append(f"instances.tsv holds {partitions[0]} partitions at {partitions[1]:.6f} mW, because sign-off counts "
               f"them from their own run. report.json power_mw is {figures['power_mw']:.6f} mW, "
               f"{figures['power_mw'] - tsv_total:.6f} mW above the tsv total.")
out.append("")

units = sorted(by_unit, key=lambda name: -sum(entry[1] for entry in by_unit[name].values()))
lines = []
for name in units:
    count = sum(entry[0] for entry in by_unit[name].values())
    milliwatts = sum(entry[1] for entry in by_unit[name].values())
    flops = by_unit[name]["flops"]
    lines.append([name, count, f"{milliwatts:.4f}", flops[0], f"{flops[1]:.4f}", share(flops[1], milliwatts)])
out += ["Power by unit, mW. Enable multiplexers count in the unit of their flop. Cells that synthesis "
        "renamed to a bare number (_123_) carry no unit and stand as unnamed logic.", "",
        table(["unit", "cells", "mW", "flops", "flops mW", "flops %"], lines)]

largest = [name for name in units if not name.startswith("(")][:10]
lines = []
for name in largest:
    cells_of = by_unit[name]
    rest = sum(entry[1] for key, entry in cells_of.items()
               if key not in ("flops", "enable multiplexers", "other logic"))
    lines.append([name] + [f"{cells_of[key][1]:.4f} ({cells_of[key][0]})"
                           for key in ("flops", "enable multiplexers", "other logic")] + [f"{rest:.4f}"])
out += ["Largest units by class, mW (cells).", "",
        table(["unit", "flops", "enable multiplexers", "other logic", "rest"], lines)]

out += ["report.json figures, mW.", "", table(["figure", "value"], [[name, figures[name]] for name in FIGURES])]

if args.partition_report:
    partition = json.loads(read(os.path.join(args.partition_report, "report.json"))).get("figures", {})
    if "power_mw" not in partition:
        fail(f"{args.partition_report}/report.json has no figure power_mw")
    own = figures["power_mw"] - partitions[0] * partition["power_mw"]
    out.append(f"The top's own share is {figures['power_mw']:.6f} - {partitions[0]} x {partition['power_mw']:.6f} "
               f"= {own:.6f} mW (instances.tsv total {tsv_total:.6f} mW).")
    out.append("")

print("\n".join(out))
if abs(class_total - tsv_total) > 1e-6:
    fail(f"class sum {class_total:.9f} mW differs from the tsv total {tsv_total:.9f} mW")
if args.rst:
    with open(args.rst, "w") as handle:
        handle.write("\n".join(out) + "\n")
