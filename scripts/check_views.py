#!/usr/bin/env python3
"""Hold a level's LEF abstract and timing views to its final DEF."""

import argparse
import fnmatch
import re
import statistics
import sys
import tomllib

from layout_files import (LayoutError, inside_rects, polygon_rects, read_def_header, read_def_pins,
                          read_lef_macro)


def rounded(shapes):
    return sorted((layer, *(round(value, 3) for value in rect)) for layer, *rect in shapes)


def check_lef(def_text, lef_text, problems):
    _, points = read_def_header(def_text)
    design = re.search(r"^DESIGN (\S+) ;", def_text, re.M).group(1)
    outline = polygon_rects(points)
    def_pins = {pin["name"]: pin for pin in read_def_pins(def_text)}
    macro = read_lef_macro(lef_text)

    if macro["name"] != design:
        problems.append("LEF macro %s, DEF design %s" % (macro["name"], design))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if min(xs) != 0 or min(ys) != 0:
        problems.append("DEF outline does not start at the origin")
    if macro["size"] != (max(xs), max(ys)):
        problems.append("LEF SIZE %g x %g, DEF outline %g x %g" % (*macro["size"], max(xs), max(ys)))

    # Pins: names, directions and shapes
    missing = sorted(set(def_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(def_pins))
    for name in missing:
        problems.append("pin %s is in the DEF only" % name)
    for name in extra:
        problems.append("pin %s is in the LEF only" % name)
    for name in sorted(set(def_pins) & set(macro["pins"])):
        def_pin = def_pins[name]
        lef_pin = macro["pins"][name]
        if def_pin["direction"] != lef_pin["direction"]:
            problems.append("pin %s is %s in the DEF and %s in the LEF" % (name, def_pin["direction"], lef_pin["direction"]))
        if rounded(def_pin["shapes"]) != rounded(lef_pin["shapes"]):
            problems.append("pin %s has other shapes in the LEF than in the DEF" % name)
        for layer, *rect in lef_pin["shapes"]:
            if not inside_rects(rect, outline):
                problems.append("pin %s has a %s shape outside the outline" % (name, layer))

    # Outline: no blockage outside it, and the OVERLAP layer on a rectilinear block
    overlap = [rect for layer, *rect in macro["obstructions"] if layer == "OVERLAP"]
    outside = sorted({layer for layer, *rect in macro["obstructions"] if not inside_rects(rect, outline)})
    for layer in outside:
        problems.append("LEF blocks %s outside the DEF outline" % layer)
    if len(outline) > 1:
        area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in outline)
        overlap_area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in overlap)
        if not overlap or abs(area - overlap_area) > 1e-3 * area:
            problems.append("LEF has no OVERLAP shape equal to the %d-rectangle outline" % len(outline))
    signal_pins = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    return "%d pins (%d signal), outline of %d rectangles" % (len(def_pins), signal_pins, len(outline))


def read_liberty_pins(text):
    """Direction, clock flag and timing arcs of every pin of the one cell."""
    pins = {}
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, re.M):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                raise LayoutError("unbalanced braces after pin %s" % match.group(1))
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[match.end():position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);", timing)
                      for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            arcs.append({
                "related": related.group(1).strip() if related else "",
                "type": kind.group(1) if kind else "combinational",
                "delays": delays,
            })
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "clock": bool(re.search(r"clock\s*:\s*true", body)),
            "arcs": arcs,
        }
    return pins


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus names."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def first_match(name, rules):
    for pattern, value in rules:
        if matches(name, pattern):
            return value
    return None


def check_liberty(path, def_pins, args, untimed, problems):
    with open(path) as handle:
        pins = read_liberty_pins(handle.read())
    related_rules = [tuple(rule.split("=", 1)) for rule in args.related]
    signal = [pin for pin in def_pins if pin["use"] not in ("POWER", "GROUND")]
    counted = 0
    for pin in signal:
        name = pin["name"]
        view = pins.get(name)
        if view is None:
            problems.append("%s: no pin %s" % (path, name))
            continue
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"], pin["direction"])
        if view["direction"] != direction:
            problems.append("%s: %s is %s, the DEF says %s" % (path, name, view["direction"], direction))
        if name in args.clock:
            if not view["clock"]:
                problems.append("%s: clock %s is not marked as a clock" % (path, name))
            continue
        port_arcs = [arc for arc in view["arcs"] if arc["type"] in ("setup_rising", "hold_rising", "rising_edge")]
        if any(matches(name, pattern) for pattern in untimed):
            if port_arcs:
                problems.append("%s: %s should have no arc and has %d" % (path, name, len(port_arcs)))
            continue
        clocks = (first_match(name, related_rules) or args.clock[0]).split(",")
        clock = clocks[0]
        foreign = sorted({arc["related"] for arc in port_arcs if arc["related"] not in clocks})
        if foreign:
            problems.append("%s: %s has arcs to %s, expected %s only" % (path, name, " ".join(foreign), " ".join(clocks)))
        kinds = {arc["type"] for arc in port_arcs if arc["related"] == clock}
        if direction == "input":
            needed = {"setup_rising"} if any(matches(name, pattern) for pattern in args.no_hold) else {"setup_rising", "hold_rising"}
        else:
            needed = {"rising_edge"}
        if not needed <= kinds:
            problems.append("%s: %s lacks %s against %s" % (path, name, " ".join(sorted(needed - kinds)), clock))
        counted += 1
    delays = [value for pin in pins.values() for arc in pin["arcs"] if arc["type"] == "rising_edge" for value in arc["delays"]]
    return counted, statistics.mean(delays) if delays else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="slowest corner first, one per corner")
    parser.add_argument("--clock", action="append", required=True, help="clock port; the first is the default")
    parser.add_argument("--related", action="append", default=[], metavar="PATTERN=CLOCK[,CLOCK]",
                        help="clocks that the matching ports may have arcs to, the first required; first match wins")
    parser.add_argument("--untimed", action="append", default=[], metavar="PATTERN",
                        help="ports that must have no port arc, such as a pin held by case analysis")
    parser.add_argument("--no-hold", action="append", default=[], metavar="PATTERN",
                        help="inputs with no hold check, such as an asynchronous reset")
    parser.add_argument("--config", help="sign-off configuration whose unread inputs have no arc")
    args = parser.parse_args()

    problems = []
    try:
        with open(args.def_file) as handle:
            def_text = handle.read()
        with open(args.lef) as handle:
            lef_text = handle.read()
        print("LEF %s: %s" % (args.lef, check_lef(def_text, lef_text, problems)))

        untimed = list(args.untimed)
        if args.config:
            with open(args.config, "rb") as handle:
                config = tomllib.load(handle)
            for entry in config.get("allow", []):
                if entry.get("what") == "unread_input":
                    untimed += entry["names"]
        def_pins = read_def_pins(def_text)
        means = []
        for item in args.lib:
            corner, path = item.split("=", 1)
            counted, mean = check_liberty(path, def_pins, args, untimed, problems)
            print("Liberty %s (%s): %d ports with their arcs, mean clock to output %s ns"
                  % (path, corner, counted, "%.3f" % mean if mean is not None else "none"))
            means.append((corner, mean))
    except (OSError, LayoutError, tomllib.TOMLDecodeError, AttributeError) as error:
        print("FAIL cannot check the views: %s" % error)
        sys.exit(1)

    # A view written with several corners loaded takes the slow corner's
    # clock to output, so each faster corner must come out faster.
    for (slower, slower_mean), (faster, faster_mean) in zip(means, means[1:]):
        if slower_mean is None or faster_mean is None or not faster_mean < slower_mean:
            problems.append("clock to output at %s (%s) is not below %s (%s)" % (faster, faster_mean, slower, slower_mean))

    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        sys.exit(1)
    print("PASS views of %s" % args.lef)


if __name__ == "__main__":
    main()
