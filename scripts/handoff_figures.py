#!/usr/bin/env python3
"""Table of the hand-off's sign-off figures, frozen against ECO, for runs/handoff.rst."""

import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
MODES = ["func", "shift"]
MISSING = "not yet in"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def ir_drops(folder):
    """Worst static drop of each rail in percent of the supply, which the VDD report gives."""
    drops = {}
    supply = None
    for net in ("VDD", "VSS"):
        with open(os.path.join(folder, "ir", net + ".log")) as handle:
            text = handle.read()
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
        if not worst:
            raise ValueError("no worst drop in %s's IR report" % net)
        if net == "VDD":
            found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
            supply = float(found.group(1)) if found else 0.0
            if supply <= 0:
                raise ValueError("no supply voltage in VDD's IR report")
        drops[net] = 100 * float(worst.group(1)) / supply
    return drops


def read_level(folder, level):
    """Figures of one delivered level, once its sign-off report is shown to be for it."""
    with open(os.path.join(folder, "signoff.json")) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    for suffix in ("def", "gds"):
        delivered = sha256(os.path.join(folder, "%s.%s" % (level, suffix)))
        if delivered not in [value for key, value in inputs.items() if key.endswith("/final." + suffix)]:
            raise ValueError("the sign-off report was made on another %s" % suffix.upper())
    figures = report["figures"]
    values = {"verdict": report["verdict"]}
    for mode in MODES:
        for corner, long_name in CORNERS:
            for check in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (check, mode, long_name)
                if key not in figures:
                    raise ValueError("no figure %s" % key)
                values["%s %s %s" % (check, mode, corner)] = "%+.3f" % figures[key]
    for net, drop in ir_drops(folder).items():
        values["IR drop %s" % net] = "%.3f%%" % drop
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--variants", nargs="+", required=True, help="the first is the reference")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    table = {}
    for level in args.levels:
        for variant in args.variants:
            folder = os.path.join(args.dir, variant, level)
            try:
                table[(level, variant)] = read_level(folder, level)
            except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
                failures.append("%s %s: %s" % (variant, level, error))
                table[(level, variant)] = {}

    rows = ["verdict"] + ["%s %s %s" % (check, mode, corner) for mode in MODES for check in ("setup", "hold")
                          for corner, _ in CORNERS] + ["IR drop VDD", "IR drop VSS"]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure"]
    for level in args.levels:
        for variant in args.variants:
            lines.append("     - ``%s`` %s" % (level, variant))
    for row in rows:
        unit = " (ns)" if "setup" in row or "hold" in row else ""
        lines.append("   * - %s%s" % (row, unit))
        for level in args.levels:
            for variant in args.variants:
                lines.append("     - %s" % table[(level, variant)].get(row, MISSING))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
