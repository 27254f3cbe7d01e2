#!/usr/bin/env python3
"""Share of routing tracks taken by local and by through nets over the logic of a top with its partitions in two rows.

It measures the routed top of release 1.0 (floorplan D, commit 060545b), whose
figures the specification's floorplan budget quotes. On a top of floorplan E
or later, with the partitions in one column, it stops with a FAIL line,
because it looks for the logic between two rows of partitions.
"""
import argparse
import os
import re
import sys

SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
BINS = (0.2, 0.4, 0.6, 0.8)
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, help="a routed DEF of the top")
parser.add_argument("--lef", action="append", default=[
    os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
    os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
    os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    "build/mda_corr/views/mda_corr.lef"], help="added to the default views")
parser.add_argument("--partition", default="mda_corr")
parser.add_argument("--bank", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
parser.add_argument("--window", type=float, default=100.0, help="um")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


def transform(box, orient):
    a, b, c, d = ORIENTS[orient]
    xs = [a * x + b * y for x in (box[0], box[2]) for y in (box[1], box[3])]
    ys = [c * x + d * y for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (min(xs), min(ys), max(xs), max(ys))


def touches(p, q):
    return p[0] <= q[2] and q[0] <= p[2] and p[1] <= q[3] and q[1] <= p[3]


def cuts(low, high, step):
    edges = [low]
    while high - edges[-1] >= 1.5 * step:
        edges.append(edges[-1] + step)
    return edges + [high]


# LEF views
try:
    lef_text = "\n".join(open(path).read() for path in args.lef)
    def_text = open(args.def_path).read()
except OSError as error:
    fail(error)

units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text, re.M)
if not units:
    fail("DEF has no UNITS DISTANCE MICRONS line")
dbu = int(units.group(1))

pitch, vertical = {}, {}
for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", lef_text, re.M | re.S):
    found = re.search(r"PITCH\s+([\d.]+)", match.group(2)), re.search(r"DIRECTION\s+(\w+)", match.group(2))
    if all(found):
        pitch[match.group(1)] = float(found[0].group(1))
        vertical[match.group(1)] = found[1].group(1) == "VERTICAL"
if any(layer not in pitch for layer in SIGNAL_LAYERS):
    fail("tech LEF lacks a pitch or direction for a signal layer")
tracks_per_um = {True: 0.0, False: 0.0}
for layer in SIGNAL_LAYERS:
    tracks_per_um[vertical[layer]] += 1.0 / pitch[layer]

masters = {}
for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef_text, re.M | re.S):
    body = match.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    kind = re.search(r"CLASS\s+(\w+)(\s+\w+)?\s*;", body)
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    if not size or not kind:
        fail(f"LEF view of {match.group(1)} has no SIZE or CLASS")
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        numbers = [float(v) for shape in re.findall(r"(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", pin.group(2))
                   for v in shape.split()]
        if numbers:
            xs, ys = numbers[0::2], numbers[1::2]
            pins[pin.group(1)] = tuple(round((v + shift[i % 2]) * dbu) for i, v in
                                       enumerate((min(xs), min(ys), max(xs), max(ys))))
    masters[match.group(1)] = {"size": (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)),
                               "class": " ".join(kind.group(0).split()[1:]).rstrip(" ;"), "pins": pins}


# DEF sections
def section(name):
    match = re.search(rf"^{name}\s+\d+\s*;\s*\n(.*?)^END\s+{name}\s*$", def_text, re.M | re.S)
    if not match:
        fail(f"DEF has no {name} section")
    return match.group(1), def_text.count("\n", 0, match.start(1)) + 1


die_area = re.search(r"^DIEAREA(.*?);", def_text, re.M | re.S)
rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", def_text, re.M)
sites = {name: round(float(height) * dbu) for name, height in
         re.findall(r"^SITE\s+(\S+)\s*$.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", lef_text, re.M | re.S)}
if not die_area or not rows:
    fail("DEF has no DIEAREA or no ROW lines")
outline = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_area.group(1))]
die = (min(p[0] for p in outline), min(p[1] for p in outline), max(p[0] for p in outline), max(p[1] for p in outline))
inner = [p for p in outline if p[0] not in (die[0], die[2]) and p[1] not in (die[1], die[3])]
if len(outline) != 6 or len(inner) != 1 or (die[2], die[3]) in outline:
    fail("die outline is not an L with its north-east corner cut")
notch = (inner[0][0], inner[0][1], die[2], die[3])
if any(row[0] not in sites for row in rows):
    fail("a row's site has no LEF size")
core = (min(int(r[1]) for r in rows), min(int(r[2]) for r in rows),
        max(int(r[1]) + int(r[3]) * int(r[4]) for r in rows), max(int(r[2]) + sites[r[0]] for r in rows))

body, _ = section("COMPONENTS")
places = {}
for item in body.split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
    if not match:
        continue
    name, master = match.groups()
    if master not in masters:
        fail(f"no LEF view of {master}")
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
    if place:
        width, height = masters[master]["size"]
        outline_box = transform((0, 0, width, height), place.group(3))
        origin = (int(place.group(1)) - outline_box[0], int(place.group(2)) - outline_box[1])
        places[name] = (master, place.group(3), origin,
                        (int(place.group(1)), int(place.group(2)),
                         int(place.group(1)) + outline_box[2] - outline_box[0],
                         int(place.group(2)) + outline_box[3] - outline_box[1]))

body, _ = section("PINS")
ports = {}
for item in body.split(";"):
    match = re.match(r"\s*-\s+(\S+)", item)
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
    if not match or not place:
        continue
    shape = re.search(r"LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
    box = transform(tuple(map(int, shape.groups())) if shape else (0, 0, 0, 0), place.group(3))
    x, y = int(place.group(1)), int(place.group(2))
    # Ports sit on the die edge outside the rows, so they are moved onto the
    # core edge to count for the window they feed.
    ports[match.group(1)] = (min(max(x + box[0], core[0]), core[2]), min(max(y + box[1], core[1]), core[3]),
                             min(max(x + box[2], core[0]), core[2]), min(max(y + box[3], core[1]), core[3]))

# Regions from the macros
partitions = [box for master, _, _, box in places.values() if master == args.partition]
banks = {name: value for name, value in places.items() if value[0] == args.bank}
if len(partitions) < 2 or not banks:
    fail("no placed partitions or banks")
block = (min(v[3][0] for v in banks.values()), min(v[3][1] for v in banks.values()),
         max(v[3][2] for v in banks.values()), max(v[3][3] for v in banks.values()))
strip_x = (max(box[2] for box in partitions), block[0])
lower_tops = sorted({box[3] for box in partitions})
upper_bottoms = sorted({box[1] for box in partitions})
if len(lower_tops) != 2 or len(upper_bottoms) != 2:
    fail("partitions do not stand in two rows")
band_y = (lower_tops[0], upper_bottoms[1])

rects = [("strip", (strip_x[0], core[1], strip_x[1], min(core[3], notch[1])))]
if core[3] > notch[1]:
    rects.append(("strip", (strip_x[0], notch[1], min(strip_x[1], notch[0]), core[3])))
rects.append(("band", (core[0], band_y[0], strip_x[0], band_y[1])))

# Bank pin channels
pin_side = {}
for name, (master, orient, origin, box) in banks.items():
    centres = [(p[1] + p[3]) / 2 for p in masters[master]["pins"].values()]
    bottom = sum(1 for c in centres if c < masters[master]["size"][1] / 2) > len(centres) / 2
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"bank {name} is turned ({orient})")
    pin_side[name] = "bottom" if bottom != (orient in ("S", "FS")) else "top"
for low_name, low in banks.items():
    facing = [(high[3][1], high_name) for high_name, high in banks.items()
              if pin_side[low_name] == "top" and pin_side[high_name] == "bottom" and high[3][1] >= low[3][3]
              and high[3][0] < low[3][2] and low[3][0] < high[3][2]]
    if facing:
        top, high_name = min(facing)
        high = banks[high_name][3]
        rects.append(("channel", (max(low[3][0], high[0]), low[3][3], min(low[3][2], high[2]), top)))

step = round(args.window * dbu)
windows, grids = [], []
for region, rect in rects:
    xs, ys = cuts(rect[0], rect[2], step), cuts(rect[1], rect[3], step)
    grids.append((rect, xs, ys, len(windows)))
    for j in range(len(ys) - 1):
        for i in range(len(xs) - 1):
            windows.append({"region": region, "box": (xs[i], ys[j], xs[i + 1], ys[j + 1]), "cells": 0,
                            "length": {}})


def windows_touching(box):
    for rect, xs, ys, base in grids:
        if touches(rect, box):
            for j in range(len(ys) - 1):
                for i in range(len(xs) - 1):
                    if touches((xs[i], ys[j], xs[i + 1], ys[j + 1]), box):
                        yield base + j * (len(xs) - 1) + i


# Standard-cell area
for master, _, _, box in places.values():
    if masters[master]["class"].startswith("CORE") and masters[master]["class"] not in ("CORE SPACER", "CORE WELLTAP"):
        for index in windows_touching(box):
            window = windows[index]["box"]
            overlap = (min(box[2], window[2]) - max(box[0], window[0])) * (min(box[3], window[3]) - max(box[1], window[1]))
            windows[index]["cells"] += max(overlap, 0)


def pin_box(component, pin):
    if component == "PIN":
        if pin not in ports:
            fail(f"no placed port {pin}")
        return ports[pin]
    if component not in places or pin not in masters[places[component][0]]["pins"]:
        fail(f"no placed pin {component}/{pin}")
    master, orient, origin, _ = places[component]
    shape = transform(masters[master]["pins"][pin], orient)
    return (shape[0] + origin[0], shape[1] + origin[1], shape[2] + origin[0], shape[3] + origin[1])


def add_segment(net, layer, start, end):
    if start[0] != end[0] and start[1] != end[1]:
        fail(f"net {net} has a diagonal segment on {layer}")
    across = 0 if start[0] == end[0] else 1
    fixed, low, high = start[across], min(start[1 - across], end[1 - across]), max(start[1 - across], end[1 - across])
    if low == high:
        return
    for rect, xs, ys, base in grids:
        cross, along = (xs, ys) if across == 0 else (ys, xs)
        if not (cross[0] <= fixed < cross[-1]) or high <= along[0] or low >= along[-1]:
            continue
        k = max(n for n in range(len(cross) - 1) if cross[n] <= fixed)
        for n in range(len(along) - 1):
            overlap = min(high, along[n + 1]) - max(low, along[n])
            if overlap > 0:
                index = base + (n * (len(xs) - 1) + k if across == 0 else k * (len(xs) - 1) + n)
                kind = "local" if index in net_windows else "through"
                lengths = windows[index]["length"]
                lengths[layer, kind] = lengths.get((layer, kind), 0) + overlap


# Routed nets
vias = set(re.findall(r"^VIA\s+(\S+)", lef_text, re.M | re.I))
via_section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", def_text, re.M | re.S)
vias |= set(re.findall(r"^\s*-\s+(\S+)", via_section.group(1), re.M)) if via_section else set()
body, first_line = section("NETS")
net, net_windows, wiring, layer, point, via_seen = None, set(), False, None, None, False
for number, line in enumerate(body.split("\n"), first_line):
    text = line.strip()
    if text.startswith("- "):
        head = text.split(" + ")[0]
        net, wiring = head.split()[1], False
        net_windows = {index for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)", head)
                       for index in windows_touching(pin_box(component, pin))}
        text = text[len(head):].strip()
        if not text:
            continue
    if not wiring and text.startswith("("):
        net_windows |= {index for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)", text)
                        for index in windows_touching(pin_box(component, pin))}
        continue
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if text.startswith("+"):
        wiring = len(tokens) > 2 and tokens[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
        if not wiring:
            continue
        tokens = tokens[2:]
    elif text.startswith("NEW"):
        if not wiring:
            fail(f"line {number}: NEW outside a routed net")
        tokens = tokens[1:]
    elif not wiring:
        continue

    # Path elements
    position = 0
    if not text.startswith("("):
        layer, point, via_seen, position = tokens[0], None, False, 1
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            wiring = False
            position += 1
        elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            position += 1 if token == "TAPER" else 2
        elif token == "(":
            closing = tokens.index(")", position) if ")" in tokens[position:] else -1
            values = tokens[position + 1:closing]
            if closing < 0 or len(values) not in (2, 3) or via_seen or \
                    not all(re.fullmatch(r"-?\d+|\*", v) for v in values[:2]) or (point is None and "*" in values[:2]):
                fail(f"line {number}: cannot parse routed segment: {text}")
            new = tuple(point[n] if values[n] == "*" else int(values[n]) for n in range(2))
            if point is not None:
                add_segment(net, layer, point, new)
            point, position = new, closing + 1
        elif token == "RECT":
            values = tokens[position + 1:position + 7]
            if len(values) != 6 or values[0] != "(" or values[5] != ")" or \
                    not all(re.fullmatch(r"-?\d+", v) for v in values[1:5]):
                fail(f"line {number}: cannot parse routed segment: {text}")
            position += 7
        elif token in vias and point is not None:
            # A via in the middle of a path would change its layer, which is
            # not followed here, so a point after a via is refused.
            via_seen, position = True, position + 1
        else:
            fail(f"line {number}: cannot parse routed segment: {text}")
if net is None:
    fail("NETS section holds no nets")


# Report
def shares(window, area):
    result = []
    for direction in (True, False):
        for kind in ("local", "through"):
            length = sum(v for (layer, k), v in window["length"].items()
                         if k == kind and layer in SIGNAL_LAYERS and vertical[layer] == direction)
            result.append(length / dbu / (area * tracks_per_um[direction]))
    return result


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


print(f"tracks per um: vertical {tracks_per_um[True]:.3f}, horizontal {tracks_per_um[False]:.3f}")
for region, rect in rects:
    print(f"{region:8s} {rect[0] / dbu:9.2f} {rect[1] / dbu:9.2f} {rect[2] / dbu:9.2f} {rect[3] / dbu:9.2f}")
print()
print(f"{'region':8s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'cells':>6s} "
      f"{'V local':>8s} {'V thru':>8s} {'H local':>8s} {'H thru':>8s}")
for window in windows:
    area = area_of(window["box"])
    window["density"] = window["cells"] / dbu / dbu / area
    window["shares"] = shares(window, area)
    print(f"{window['region']:8s} " + " ".join(f"{v / dbu:8.2f}" for v in window["box"]) +
          f" {window['density']:6.3f} " + " ".join(f"{v:8.3f}" for v in window["shares"]))

print()
print("strip and band windows by cell density, mean share of tracks")
print(f"{'density':9s} {'windows':>7s} {'V local':>8s} {'V thru':>8s} {'H local':>8s} {'H thru':>8s}")
labels = ["0-0.2", "0.2-0.4", "0.4-0.6", "0.6-0.8", ">0.8"]
for number, label in enumerate(labels):
    members = [w for w in windows if w["region"] != "channel" and sum(w["density"] >= b for b in BINS) == number]
    means = [sum(w["shares"][n] for w in members) / len(members) if members else 0.0 for n in range(4)]
    print(f"{label:9s} {len(members):7d} " + " ".join(f"{v:8.3f}" for v in means))

print()
print("totals per region")
print(f"{'region':8s} {'windows':>7s} {'area um2':>10s} {'cells':>6s} {'V local':>8s} {'V thru':>8s} "
      f"{'H local':>8s} {'H thru':>8s} {'Metal1 um':>10s} {'M1 part':>7s} {'other um':>9s}")
for region in dict(rects):
    members = [w for w in windows if w["region"] == region]
    total = {"cells": sum(w["cells"] for w in members), "length": {}}
    for w in members:
        for key, value in w["length"].items():
            total["length"][key] = total["length"].get(key, 0) + value
    area = sum(area_of(w["box"]) for w in members)
    metal1 = sum(v for (layer, _), v in total["length"].items() if layer == "Metal1") / dbu
    other = sum(v for (layer, _), v in total["length"].items() if layer not in SIGNAL_LAYERS + ("Metal1",)) / dbu
    routed = sum(total["length"].values()) / dbu
    print(f"{region:8s} {len(members):7d} {area:10.0f} {total['cells'] / dbu / dbu / area:6.3f} " +
          " ".join(f"{v:8.3f}" for v in shares(total, area)) +
          f" {metal1:10.0f} {metal1 / routed if routed else 0.0:7.3f} {other:9.0f}")
