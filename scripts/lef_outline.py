#!/usr/bin/env python3
"""Clip a block abstract's obstructions to the die outline of its DEF."""

import argparse
import re
import sys

from layout_files import LayoutError, polygon_rects, read_def_header, read_layer_rects


def clip(rect, slab):
    left = max(rect[0], slab[0])
    bottom = max(rect[1], slab[1])
    right = min(rect[2], slab[2])
    top = min(rect[3], slab[3])
    if left < right and bottom < top:
        return (left, bottom, right, top)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="rewritten in place")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            _, points = read_def_header(handle.read(200000))
        slabs = polygon_rects(points)
        with open(args.lef) as handle:
            text = handle.read()
    except (OSError, LayoutError) as error:
        sys.exit("FAIL %s" % error)

    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        sys.exit("FAIL %s has no OBS block" % args.lef)

    # A rectangular block keeps its abstract as written
    if len(slabs) == 1:
        print("%s: rectangular outline, obstructions kept" % args.lef)
        return

    # Each layer's blockage covers the L and leaves the notch free, and the
    # OVERLAP layer carries the outline itself for the placer of the level above.
    indent = obs.group(1)
    lines = ["%sOBS" % indent]
    clipped = 0
    for layer, *rect in read_layer_rects(obs.group(2)):
        lines.append("%s  LAYER %s ;" % (indent, layer))
        for slab in slabs:
            part = clip(rect, slab)
            if part:
                lines.append("%s   RECT %s ;" % (indent, " ".join("%g" % value for value in part)))
                clipped += 1
    lines.append("%s  LAYER OVERLAP ;" % indent)
    for slab in slabs:
        lines.append("%s   RECT %s ;" % (indent, " ".join("%g" % value for value in slab)))
    lines.append("%sEND" % indent)
    text = text[:obs.start()] + "\n".join(lines) + text[obs.end():]

    with open(args.lef, "w") as handle:
        handle.write(text)
    print("%s: obstructions clipped to %d outline rectangles (%d rectangles written)" % (args.lef, len(slabs), clipped))


if __name__ == "__main__":
    main()
