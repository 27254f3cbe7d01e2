#!/usr/bin/env python3
"""Partition port arrivals of flat timing held to the partition's budgets."""

import argparse
import csv
import os
import re
import sys


def read_budgets(path):
    budgets = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            budgets[(row["mode"], row["port"])] = (float(row["delay_min_ns"]), float(row["delay_max_ns"]))
    if not budgets:
        raise ValueError("%s holds no budget" % path)
    return budgets


def read_boundary(path):
    ports = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or header[:3] != ["instance", "port", "direction"]:
            raise ValueError("%s: not a boundary table" % path)
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise ValueError("%s:%d: unread line" % (path, number))
            ports.append((row[0], row[1], row[2], float(row[4]), float(row[5])))
    if not ports:
        raise ValueError("%s holds no port" % path)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", required=True, help="CSV of scripts/port_budgets.py")
    parser.add_argument("--flat", required=True, help="flat timing folder with MODE/CORNER/boundary.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    try:
        budgets = read_budgets(args.budgets)
    except (OSError, ValueError, KeyError) as error:
        sys.exit("FAIL %s" % error)

    # Late arrivals at the slow corner, early ones at the fast corner
    failures = 0
    for mode in args.modes:
        for corner, side in (("slow", "late"), ("fast", "early")):
            path = os.path.join(args.flat, mode, corner, "boundary.tsv")
            try:
                ports = read_boundary(path)
            except (OSError, ValueError) as error:
                print("FAIL %s" % error)
                failures += 1
                continue
            worst = {}
            for instance, port, direction, late, early in ports:
                group = re.sub(r"\[\d+\]$", "", port)
                if (mode, group) not in budgets:
                    print("FAIL %s %s: no budget for %s" % (mode, corner, port))
                    failures += 1
                    continue
                low, high = budgets[(mode, group)]
                margin = high - late if side == "late" else early - low
                if group not in worst or margin < worst[group][0]:
                    worst[group] = (margin, "%s/%s" % (instance, port), late if side == "late" else early,
                                    high if side == "late" else low)
            for group, (margin, port, figure, budget) in sorted(worst.items()):
                verdict = "pass" if margin >= 0 else "FAIL"
                failures += margin < 0
                print("%s %s %s %s %s: %.3f ns against %.2f ns (%+.3f), at %s" % (
                    verdict, mode, corner, side, group, figure, budget, margin, port))
    if failures:
        print("BUDGETS FAIL: %d arrivals outside their budgets or unread" % failures)
        return 1
    print("BUDGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
