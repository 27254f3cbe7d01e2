#!/usr/bin/env python3
"""Pin order of a routed level, read from its final DEF."""

import argparse
import csv
import re
import sys

from layout_files import LayoutError, polygon_edges, polygon_rects, read_def_header, read_def_pins


def edge_label(edge):
    return "%s %s=%g" % (edge["facing"], "x" if edge["axis"] == "y" else "y", edge["at"])


def find_edge(shape, edges, tolerance):
    """The outline edge that a pin shape sits on, within the tolerance."""
    _, left, bottom, right, top = shape
    best = None
    for edge in edges:
        if edge["axis"] == "y":
            distance = min(abs(left - edge["at"]), abs(right - edge["at"]))
            along = (bottom + top) / 2
        else:
            distance = min(abs(bottom - edge["at"]), abs(top - edge["at"]))
            along = (left + right) / 2
        if edge["low"] <= along <= edge["high"] and distance <= tolerance:
            if best is None or distance < best[0]:
                best = (distance, edge, along)
    return best


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="CSV with one row a pin")
    parser.add_argument("--summary", help="pin groups by edge, as text")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="largest gap in um between a pin shape and its edge")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        _, points = read_def_header(text)
        pins = read_def_pins(text)
    except (OSError, LayoutError) as error:
        sys.exit("FAIL %s" % error)
    edges = polygon_edges(points)

    rows = []
    failures = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            rows.append({"pin": pin["name"], "direction": pin["direction"], "edge": "straps",
                         "layer": " ".join(layers), "order": "", "position_um": "", "x_um": "", "y_um": "",
                         "shapes": len(pin["shapes"])})
            continue
        if len(pin["shapes"]) != 1:
            failures.append("%s has %d shapes" % (pin["name"], len(pin["shapes"])))
            continue
        shape = pin["shapes"][0]
        found = find_edge(shape, edges, args.tolerance)
        if found is None:
            failures.append("%s at (%g, %g) lies on no edge of the outline" % (pin["name"], shape[1], shape[2]))
            continue
        _, edge, along = found
        rows.append({"pin": pin["name"], "direction": pin["direction"], "edge": edge_label(edge),
                     "layer": shape[0], "order": 0, "position_um": round(along, 3),
                     "x_um": round((shape[1] + shape[3]) / 2, 3), "y_um": round((shape[2] + shape[4]) / 2, 3),
                     "shapes": 1})

    # Order along each edge, from its west or south end
    by_edge = {}
    for row in rows:
        if row["edge"] != "straps":
            by_edge.setdefault(row["edge"], []).append(row)
    for edge_rows in by_edge.values():
        edge_rows.sort(key=lambda row: row["position_um"])
        for index, row in enumerate(edge_rows, 1):
            row["order"] = index
        for first, second in zip(edge_rows, edge_rows[1:]):
            if first["layer"] == second["layer"] and second["position_um"] - first["position_um"] < 0.001:
                failures.append("%s and %s overlap" % (first["pin"], second["pin"]))

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        sys.exit(1)

    edge_order = [edge_label(edge) for edge in edges]
    rows.sort(key=lambda row: (edge_order.index(row["edge"]) if row["edge"] in edge_order else len(edge_order),
                               row["order"] if row["order"] != "" else 0, row["pin"]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # Groups of one bus or name in a row along an edge
    lines = ["%s: outline %s" % (design.group(1) if design else "design",
                                 " ".join("(%g, %g)" % point for point in points))]
    lines.append("rectangles %s" % " ".join("(%g, %g, %g, %g)" % rect for rect in polygon_rects(points)))
    for label in edge_order:
        edge_rows = by_edge.get(label, [])
        lines.append("%s: %d pins" % (label, len(edge_rows)))
        groups = []
        for row in edge_rows:
            name = base_name(row["pin"])
            if groups and groups[-1]["name"] == name and groups[-1]["layer"] == row["layer"]:
                groups[-1]["rows"].append(row)
            else:
                groups.append({"name": name, "layer": row["layer"], "rows": [row]})
        for group in groups:
            first, last = group["rows"][0], group["rows"][-1]
            lines.append("  %-12s %3d  %-8s %9.3f to %9.3f" % (group["name"], len(group["rows"]), group["layer"],
                                                             first["position_um"], last["position_um"]))
    supplies = [row for row in rows if row["edge"] == "straps"]
    for row in supplies:
        lines.append("%s: %d %s shapes" % (row["pin"], row["shapes"], row["layer"]))
    print("\n".join(lines))
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
