#!/usr/bin/env python3
"""Hold a top's outline, pins and supply points to those of a released top."""

import argparse
import collections
import difflib
import itertools
import os
import re
import subprocess
import sys

from layout_files import LayoutError, polygon_edges, read_def_header, read_def_pins, read_lef_macro
from pin_order import edge_label, find_edge

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# The notch edge's pins end 0.21 um short of it, so a pin is matched to an
# edge within 2 um, as in pin_order.py.
EDGE_TOLERANCE = 2.0


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def shape_text(shape):
    if shape is None:
        return "none"
    return "%s (%s)" % (shape[0], " ".join(number(value) for value in shape[1:]))


def points_text(points):
    return " ".join("(%s %s)" % (number(x), number(y)) for x, y in points)


def names_text(names, most=8):
    if not names:
        return "none"
    if len(names) > most:
        return "%s and %d more" % (" ".join(names[:most]), len(names) - most)
    return " ".join(names)


# Readers

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    _, outline = read_def_header(text)
    pins = read_def_pins(text)
    if not pins:
        raise LayoutError("no pins")

    # read_def_pins takes one placement a pin and rectangles only, so refuse
    # anything else rather than compare a partial pin.
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        placements = re.findall(r"\+ (?:FIXED|PLACED|COVER) ", entry)
        if len(placements) > 1 or re.search(r"\+ (?:POLYGON|VIA) ", entry):
            raise LayoutError("pin %s has a second placement, a polygon or a via, which are not read"
                              % entry.split()[1])
    return outline, pin_table(pins)


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = read_lef_macro(text)
    body = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S).group(2)

    header = re.split(r"^\s*PIN ", body, maxsplit=1, flags=re.M)[0]
    macro_class = re.search(r"^\s*CLASS (.*?) ;", header, re.M)
    if not macro_class:
        raise LayoutError("macro %s has no CLASS" % macro["name"])
    macro["class"] = " ".join(macro_class.group(1).split())

    # Pins: every PIN line must have come through the reader
    names = re.findall(r"^\s*PIN (\S+)\s*$", body, re.M)
    if not names:
        raise LayoutError("macro %s has no pins" % macro["name"])
    if len(names) != len(macro["pins"]) or len(set(names)) != len(names):
        raise LayoutError("macro %s has %d PIN lines, %d pins read" % (macro["name"], len(names), len(macro["pins"])))
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"^\s*(?:POLYGON|VIA)\b", pin_body, re.M):
            raise LayoutError("pin %s has a polygon or a via, which are not read" % name)
        if not macro["pins"][name]["shapes"]:
            raise LayoutError("pin %s has no RECT" % name)
        use = re.search(r"^\s*USE (\S+) ;", pin_body, re.M)
        macro["pins"][name]["use"] = use.group(1) if use else "SIGNAL"
    return macro


def pin_table(pins):
    table = {}
    for pin in pins:
        if pin["name"] in table:
            raise LayoutError("pin %s is written twice" % pin["name"])
        table[pin["name"]] = pin
    return table


def supply_points(def_path):
    """Points that power_sources.py writes for a DEF, by net."""
    run = subprocess.run([sys.executable, os.path.join(SCRIPTS, "power_sources.py"), "--def", def_path],
                         capture_output=True, text=True)
    if run.returncode != 0:
        message = run.stderr.strip().splitlines()
        raise LayoutError("power_sources.py stopped: %s" % (message[-1] if message else "exit %d" % run.returncode))

    point = r'\["(\S+)", (-?[\d.]+), (-?[\d.]+)\],'
    points = {}
    net = None
    for line in run.stdout.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line in ("[power]", "]"):
            continue
        start = re.fullmatch(r"sources\.(\S+) = \[", line)
        if start:
            net = start.group(1)
            points[net] = set()
            continue
        if net is None or not re.findall(point, line) or re.sub(point, "", line).strip():
            raise LayoutError("unread line from power_sources.py: %s" % line)
        points[net].update((layer, float(x), float(y)) for layer, x, y in re.findall(point, line))
    if not points:
        raise LayoutError("power_sources.py wrote no points")
    return points


# Comparisons

def compare_pins(reference, candidate):
    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append("pin %s is missing from the candidate" % name)
            continue
        if name not in reference:
            differences.append("pin %s is not in the reference" % name)
            continue
        for field in ("direction", "use"):
            if reference[name][field] != candidate[name][field]:
                differences.append("pin %s %s: reference %s, candidate %s"
                                   % (name, field, reference[name][field] or "none", candidate[name][field] or "none"))
        reference_shapes = collections.Counter(reference[name]["shapes"])
        candidate_shapes = collections.Counter(candidate[name]["shapes"])
        only_reference = sorted((reference_shapes - candidate_shapes).elements())
        only_candidate = sorted((candidate_shapes - reference_shapes).elements())
        for old, new in itertools.zip_longest(only_reference, only_candidate):
            differences.append("pin %s: reference %s, candidate %s" % (name, shape_text(old), shape_text(new)))
    return differences


def edge_orders(outline, pins):
    """Signal pins by outline edge, from the west or south end."""
    edges = polygon_edges(outline)
    orders = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = None
        for shape in pin["shapes"]:
            found = find_edge(shape, edges, EDGE_TOLERANCE)
            if found:
                break
        if found:
            orders.setdefault(edge_label(found[1]), []).append((found[2], pin["name"]))
        else:
            orders.setdefault("off the outline", []).append((0, pin["name"]))
    return {label: [name for _, name in sorted(entries)] for label, entries in orders.items()}


def compare_orders(reference, candidate):
    differences = []
    for label in sorted(set(reference) | set(candidate)):
        old = reference.get(label, [])
        new = candidate.get(label, [])
        matcher = difflib.SequenceMatcher(a=old, b=new, autojunk=False)
        for kind, old_start, old_end, new_start, new_end in matcher.get_opcodes():
            if kind == "equal":
                continue
            after = "after %s" % old[old_start - 1] if old_start else "at the start"
            differences.append("%s, %s: reference %s, candidate %s"
                               % (label, after, names_text(old[old_start:old_end]), names_text(new[new_start:new_end])))
    return differences


def compare_points(reference, candidate):
    differences = []
    for net in sorted(set(reference) | set(candidate)):
        old = reference.get(net, set())
        new = candidate.get(net, set())
        for point, other in itertools.zip_longest(sorted(old - new), sorted(new - old)):
            differences.append("%s: reference %s, candidate %s"
                               % (net, "none" if point is None else "%s (%s %s)" % point,
                                  "none" if other is None else "%s (%s %s)" % other))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref-def", required=True, help="routed DEF of the released top")
    parser.add_argument("--ref-lef", required=True, help="LEF abstract of the released top")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the candidate")
    parser.add_argument("--lef", required=True, help="LEF abstract of the candidate")
    args = parser.parse_args()

    failed = False

    def report(item, summary, differences=()):
        nonlocal failed
        if differences:
            failed = True
            print("fail %s: %d difference%s" % (item, len(differences), "" if len(differences) == 1 else "s"))
            for line in differences:
                print("  %s" % line)
        else:
            print("pass %s: %s" % (item, summary))

    def read(label, reader, path):
        nonlocal failed
        try:
            return reader(path)
        except (OSError, LayoutError, ValueError) as error:
            failed = True
            print("fail %s %s: %s" % (label, path, error))
            return None

    reference_def = read("reference DEF", read_def, args.ref_def)
    candidate_def = read("candidate DEF", read_def, args.def_file)
    reference_lef = read("reference LEF", read_lef, args.ref_lef)
    candidate_lef = read("candidate LEF", read_lef, args.lef)
    reference_points = read("reference supply points", supply_points, args.ref_def)
    candidate_points = read("candidate supply points", supply_points, args.def_file)

    # DEF outline, pins and their order along the edges
    if reference_def and candidate_def:
        reference_outline, reference_pins = reference_def
        candidate_outline, candidate_pins = candidate_def
        reference_text = points_text(reference_outline)
        differences = []
        if reference_outline != candidate_outline:
            differences.append("reference %s, candidate %s" % (reference_text, points_text(candidate_outline)))
        report("outline", "%d points %s" % (len(reference_outline), reference_text), differences)

        report("pins", "%d equal" % len(reference_pins), compare_pins(reference_pins, candidate_pins))
        reference_orders = edge_orders(reference_outline, reference_pins)
        candidate_orders = edge_orders(candidate_outline, candidate_pins)
        report("pin order", ", ".join("%d on %s" % (len(names), label) for label, names in sorted(reference_orders.items())),
               compare_orders(reference_orders, candidate_orders))
    else:
        print("fail outline, pins and pin order: not compared")

    # Supply points where the TopMetal2 straps meet the outline
    if reference_points and candidate_points:
        report("supply points", ", ".join("%s %d" % (net, len(points)) for net, points in sorted(reference_points.items())),
               compare_points(reference_points, candidate_points))
    else:
        print("fail supply points: not compared")

    # LEF abstract
    if reference_lef and candidate_lef:
        differences = []
        for field in ("name", "class", "size"):
            if reference_lef[field] != candidate_lef[field]:
                differences.append("%s: reference %s, candidate %s" % (field, reference_lef[field], candidate_lef[field]))
        report("LEF macro", "%s, CLASS %s, SIZE %s BY %s" % (reference_lef["name"], reference_lef["class"],
                                                            *(number(value) for value in reference_lef["size"])),
               differences)
        report("LEF pins", "%d equal" % len(reference_lef["pins"]),
               compare_pins(reference_lef["pins"], candidate_lef["pins"]))
        print("not compared: LEF OBS, which follows the routing inside the top")
    else:
        print("fail LEF macro and pins: not compared")

    print("FOOTPRINT FAIL" if failed else "FOOTPRINT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
