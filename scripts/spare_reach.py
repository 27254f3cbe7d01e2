#!/usr/bin/env python3
"""Spare cell clusters of a placed or routed level: content, share, reach and use."""
import argparse
import math
import os
import re
import sys
import tomllib
from collections import Counter

CLUSTER = re.compile(r"^(spare_\d\d)_")
# The number of tie cells follows the tie fanout of the insertion, so one of
# each is the least a cluster can hold
CONTENT = Counter({
    "sg13g2_inv_1": 2, "sg13g2_nand2_1": 1, "sg13g2_nand3_1": 1, "sg13g2_nor2_1": 1, "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1, "sg13g2_xnor2_1": 1, "sg13g2_sdfrbpq_1": 1,
    "sg13g2_tielo": 1, "sg13g2_tiehi": 1,
})
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
LEFT_OUT = {"SPACER": "fill and decap", "WELLTAP": "tap", "ANTENNACELL": "antenna", "ENDCAP": "end cap"}

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")])
parser.add_argument("--targets", help="a level's targets.toml, whose [spares] table gives the limits")
parser.add_argument("--reach-um", type=float)
parser.add_argument("--share-pct", type=float, nargs=2, metavar=("MIN", "MAX"))
parser.add_argument("--drop", action="append", default=[], metavar="CLUSTER",
                    help="judge the level as if this cluster were absent")
args = parser.parse_args()

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Limits, from the command line or the level's targets
limits = {}
if args.targets:
    try:
        limits = tomllib.load(open(args.targets, "rb")).get("spares", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.targets}: {error}")
reach = args.reach_um if args.reach_um is not None else limits.get("reach_um")
share_range = args.share_pct or limits.get("share_pct")
if reach is None or not share_range or len(share_range) != 2:
    fail("no reach or share limits (--reach-um and --share-pct, or [spares] in --targets)")


# Cell views: size, class and signal pins
masters = {}
for path in args.lef:
    try:
        lef = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
        if not size or not kind:
            fail(f"no size or class for {match.group(1)} in {path}")
        masters[match.group(1)] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1),
            "subclass": kind.group(2) or "",
            "pins": pins,
        }


# The design
try:
    text = open(args.def_path).read()
except OSError as error:
    fail(f"cannot read {args.def_path}: {error}")
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
if not units or not design:
    fail(f"{args.def_path} gives no design name or units")
dbu = int(units.group(1))


def section(name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        fail(f"no {name} section in {args.def_path}")
    return found.group(1)


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


components = {}
for item in statements(section("COMPONENTS")):
    words = item.split()
    place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
    components[words[1]] = {
        "master": words[2],
        "place": (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None,
    }

pin_net = {}
net_terms = {}
for item in statements(section("NETS")):
    name = item.split()[1]
    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    net_terms[name] = terms
    for inst, pin in terms:
        pin_net[(inst, pin)] = name


# Standard cells, and those the count leaves out
unknown = sorted({c["master"] for c in components.values()
                  if c["master"] not in masters and c["master"].startswith("sg13g2_")})
if unknown:
    fail(f"no view for {', '.join(unknown)}")
left_out = Counter()
macros = 0
cells = {}
for name, component in components.items():
    master = masters.get(component["master"])
    if master is None or master["class"] == "BLOCK":
        macros += 1
    elif master["class"] == "ENDCAP" or master["subclass"] in LEFT_OUT:
        left_out[LEFT_OUT.get(master["subclass"], LEFT_OUT["ENDCAP"])] += 1
    else:
        cells[name] = component

# Dropped clusters leave the level entirely
clusters = {}
for name, component in cells.items():
    found = CLUSTER.match(name)
    if found:
        clusters.setdefault(found.group(1), []).append(name)
for cluster in args.drop:
    if cluster not in clusters:
        fail(f"no cluster {cluster} to drop")
    for name in clusters.pop(cluster):
        del cells[name]
if not clusters:
    fail(f"no spare cluster (spare_NN_*) in {args.def_path}")
spares = {name for members in clusters.values() for name in members}


def centre(name):
    component = cells[name]
    if component["place"] is None:
        fail(f"{name} is not placed")
    x, y, orient = component["place"]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def area(names):
    return sum(masters[cells[name]["master"]]["width"] * masters[cells[name]["master"]]["height"] for name in names)


# Content of each cluster, by master
centres = {}
short = []
for cluster, members in sorted(clusters.items()):
    points = [centre(name) for name in members]
    centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    missing = CONTENT - Counter(cells[name]["master"] for name in members)
    if missing:
        short.append(f"{cluster} lacks {', '.join(f'{count} {master}' for master, count in sorted(missing.items()))}")
dropped = f", {', '.join(args.drop)} dropped" if args.drop else ""
report("content", not short, f"{len(clusters)} clusters{dropped}, each with its full content" if not short
       else f"{len(short)} of {len(clusters)} clusters short, such as {short[0]}")


# Share of the standard cells and of their area
share = 100.0 * len(spares) / len(cells)
spare_area, cell_area = area(spares), area(cells)
left = [f"{count} {kind} cells" for kind, count in sorted(left_out.items())]
left += [f"{macros} macro{'s' if macros != 1 else ''}"] if macros else []
print(f"spare cells: {len(spares)} in {len(clusters)} clusters, of {len(cells)} standard cells "
      f"(left out: {', '.join(left) or 'none'})")
print(f"spare area: {spare_area:.1f} um2, {100.0 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of standard cells")
low, high = share_range
report("share", low <= share <= high, f"{share:.2f}% of the standard cells are spares, {low} to {high}% wanted")


# Reach: every register to its nearest cluster centre
served = {cluster: [] for cluster in clusters}
registers = 0
farthest = (0.0, None, None)
beyond = []
for name, component in cells.items():
    if name in spares or "CLK" not in masters[component["master"]]["pins"]:
        continue
    registers += 1
    x, y = centre(name)
    distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
    served[cluster].append(distance)
    if distance > farthest[0]:
        farthest = (distance, name, cluster)
    if distance > reach:
        beyond.append(name)
if not registers:
    fail("no register (a cell with a CLK pin) outside the clusters")


# Spares in use: an output on a net, or an input on a net other than the
# cluster's own tie nets. The flop's clock is on the tree from the start.
in_use = {cluster: [] for cluster in clusters}
open_inputs = []
for cluster, members in clusters.items():
    ties = {name for name in members if cells[name]["master"] in TIES}
    own_nets = {net for (inst, _), net in pin_net.items() if inst in ties}
    for name in sorted(members):
        pins = masters[cells[name]["master"]]["pins"]
        if name in ties:
            outside = {inst for net in own_nets & {pin_net.get((name, pin)) for pin in pins}
                       for inst, _ in net_terms[net] if inst not in members}
            if outside:
                in_use[cluster].append(f"{name} (ties {len(outside)} cells outside its cluster)")
            continue
        for pin, direction in sorted(pins.items(), key=lambda item: (item[1] != "OUTPUT", item[0])):
            if pin == "CLK":
                continue
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and net:
                in_use[cluster].append(f"{name} ({pin} drives {net})")
                break
            if direction != "OUTPUT" and net and net not in own_nets:
                in_use[cluster].append(f"{name} ({pin} on {net})")
                break
            if direction != "OUTPUT" and not net:
                open_inputs.append(f"{name} {pin}")


# Per cluster
print(f"{'cluster':<9} {'cells':>5} {'x_um':>9} {'y_um':>9} {'registers':>9} {'far_um':>7} {'in_use':>6}")
for cluster in sorted(clusters):
    distances = served[cluster]
    print(f"{cluster:<9} {len(clusters[cluster]):>5} {centres[cluster][0]:>9.2f} {centres[cluster][1]:>9.2f} "
          f"{len(distances):>9} {max(distances, default=0.0):>7.1f} {len(in_use[cluster]):>6}")
used = [item for cluster in sorted(in_use) for item in in_use[cluster]]
print(f"spares in use: {len(used)}{': ' if used else ''}{'; '.join(used)}")
# A floating input of a spare makes it draw current and cannot be told from a
# half-made change
report("inputs", not open_inputs, f"{len(open_inputs)} spare inputs on no net, such as {open_inputs[0]}"
       if open_inputs else "every spare input is on a net")

distance, name, cluster = farthest
report("reach", not beyond, f"{registers} registers, the farthest {name} at {distance:.1f} um from {cluster}, "
       f"{len(beyond)} beyond {reach:g} um")

failed = results.count(False)
print(f"spare check of {design.group(1)}: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
