#!/usr/bin/env python3
"""Run check_footprint.py on a real top against itself and against broken copies."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

from layout_files import LayoutError, polygon_edges, read_def_header, read_def_pins
from pin_order import find_edge

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
GRID_STEP = 0.48


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def first_signal_pin(def_text):
    """Name of the first signal pin in PINS, and whether its edge runs along y."""
    _, outline = read_def_header(def_text)
    edges = polygon_edges(outline)
    for pin in read_def_pins(def_text):
        if pin["use"] == "SIGNAL":
            found = find_edge(pin["shapes"][0], edges, 2.0)
            if found is None:
                raise LayoutError("pin %s lies on no edge" % pin["name"])
            return pin["name"], found[1]["axis"] == "y"
    raise LayoutError("no signal pin")


def pin_entry(def_text, name):
    section = re.search(r"^PINS \d+ ;.*?^END PINS", def_text, re.M | re.S)
    entry = re.compile(r"^\s*- %s \+ NET .*?;\s*\n" % re.escape(name), re.M | re.S).search(def_text, section.start(), section.end())
    if not entry:
        raise LayoutError("no PINS entry for %s" % name)
    return entry


def move_def_pin(def_text, name, along_y):
    scale, _ = read_def_header(def_text)
    step = round(GRID_STEP * scale)
    entry = pin_entry(def_text, name)

    def shift(match):
        x, y = int(match.group(2)), int(match.group(3))
        if along_y:
            y += step
        else:
            x += step
        return "%s%d %d" % (match.group(1), x, y)

    moved = re.sub(r"(\+ (?:FIXED|PLACED|COVER) \( )(-?\d+) (-?\d+)", shift, entry.group(0), count=1)
    return def_text[:entry.start()] + moved + def_text[entry.end():]


def drop_def_pin(def_text, name):
    entry = pin_entry(def_text, name)
    return def_text[:entry.start()] + def_text[entry.end():]


def move_lef_pin(lef_text, name, along_y):
    block = re.search(r"^\s*PIN %s\n.*?^\s*END %s\s*$" % (re.escape(name), re.escape(name)), lef_text, re.M | re.S)
    if not block:
        raise LayoutError("no PIN %s in the LEF" % name)

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        if along_y:
            y1, y2 = y1 + GRID_STEP, y2 + GRID_STEP
        else:
            x1, x2 = x1 + GRID_STEP, x2 + GRID_STEP
        return "%s%s ;" % (match.group(1), " ".join(number(value) for value in (x1, y1, x2, y2)))

    moved, count = re.subn(r"(RECT\s+)([-\d. ]+?)\s*;", shift, block.group(0))
    if not count:
        raise LayoutError("PIN %s has no RECT" % name)
    return lef_text[:block.start()] + moved + lef_text[block.end():]


def run_check(ref_def, ref_lef, def_file, lef_file):
    run = subprocess.run([sys.executable, os.path.join(SCRIPTS, "check_footprint.py"), "--ref-def", ref_def,
                          "--ref-lef", ref_lef, "--def", def_file, "--lef", lef_file],
                         capture_output=True, text=True)
    return run.returncode, run.stdout.splitlines(), run.stderr.strip()


def expect(case, result, passing, needed=()):
    code, lines, errors = result
    verdict = lines[-1] if lines else "no output"
    wrong = []
    if passing and (code != 0 or verdict != "FOOTPRINT PASS"):
        wrong.append("expected a pass, got exit %d and %s" % (code, verdict))
    if not passing and (code == 0 or verdict != "FOOTPRINT FAIL"):
        wrong.append("expected a failure, got exit %d and %s" % (code, verdict))
    for text in needed:
        if not any(text in line for line in lines):
            wrong.append("no line with '%s'" % text)
    if errors:
        wrong.append("stderr: %s" % errors.splitlines()[-1])

    print("%s %s" % ("fail" if wrong else "pass", case))
    for line in wrong:
        print("  %s" % line)
    if not passing:
        for line in lines:
            if line.startswith(("fail", "  ")):
                print("  | %s" % line)
    return not wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of a real top")
    parser.add_argument("--lef", required=True, help="its LEF abstract")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            def_text = handle.read()
        with open(args.lef) as handle:
            lef_text = handle.read()
        name, along_y = first_signal_pin(def_text)
        moved_def = move_def_pin(def_text, name, along_y)
        moved_lef = move_lef_pin(lef_text, name, along_y)
        short_def = drop_def_pin(def_text, name)
    except (OSError, LayoutError) as error:
        print("fail cannot make the test copies: %s" % error)
        print("SELF-TEST FAIL")
        sys.exit(1)

    results = []
    with tempfile.TemporaryDirectory() as folder:
        copies = {"moved.def": moved_def, "moved.lef": moved_lef, "short.def": short_def}
        for file_name, text in copies.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        moved_def_path = os.path.join(folder, "moved.def")
        moved_lef_path = os.path.join(folder, "moved.lef")
        short_def_path = os.path.join(folder, "short.def")

        results.append(expect("files against themselves",
                              run_check(args.def_file, args.lef, args.def_file, args.lef), True))
        results.append(expect("DEF pin %s moved %g um" % (name, GRID_STEP),
                              run_check(args.def_file, args.lef, moved_def_path, args.lef), False,
                              ["fail pins", "pin %s:" % name, "pass LEF pins"]))
        results.append(expect("LEF pin %s moved %g um" % (name, GRID_STEP),
                              run_check(args.def_file, args.lef, args.def_file, moved_lef_path), False,
                              ["fail LEF pins", "pin %s:" % name, "pass pins"]))
        results.append(expect("DEF with pin %s left out of PINS" % name,
                              run_check(args.def_file, args.lef, short_def_path, args.lef), False,
                              ["fail candidate DEF"]))

    print("SELF-TEST PASS" if all(results) else "SELF-TEST FAIL")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
