#!/usr/bin/env python3
"""A partition's port budgets for the level above, from its sign-off configuration."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib

from layout_files import LayoutError, read_def_pins


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def clock_periods(sdc_files):
    periods = {}
    for path in sdc_files:
        with open(path) as handle:
            for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", handle.read(), re.M):
                periods[name] = float(period)
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's final DEF, for its ports")
    parser.add_argument("--out", required=True, help="CSV with one row for each port group and mode")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        with open(args.def_file) as handle:
            pins = read_def_pins(handle.read())
        modes = {mode["name"]: clock_periods(mode["sdc"]) for mode in config["mode"]}
    except (OSError, KeyError, LayoutError, tomllib.TOMLDecodeError) as error:
        sys.exit("FAIL %s" % error)
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        sys.exit("FAIL %s has no [[timing.port]] entry" % args.config)

    # Each named entry must match some port in some mode, as sign-off demands
    failures = []
    names = [pin["name"] for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    for entry in entries:
        if not any(matches(name, entry["name"]) for name in names):
            failures.append("entry %s matches no port" % entry["name"])
        for mode in entry.get("modes", []):
            if mode not in modes:
                failures.append("entry %s names mode %s, which the configuration lacks" % (entry["name"], mode))

    # For each port, mode and key, the first entry that matches binds
    directions = {pin["name"]: pin["direction"].lower() for pin in pins}
    rows = {}
    for mode, periods in modes.items():
        clocks = set(periods)
        for name in names:
            if name in clocks:
                continue
            direction = directions[name]
            key = "input" if direction == "input" else "output"
            budget = None
            for entry in entries:
                if not matches(name, entry["name"]) or mode not in entry.get("modes", [mode]):
                    continue
                if key + "_ns" in entry:
                    budget = (entry[key + "_ns"], entry["name"])
                elif key + "_pct" in entry:
                    if len(periods) != 1:
                        failures.append("%s: a share of the period needs one clock in mode %s" % (name, mode))
                        break
                    period = next(iter(periods.values()))
                    low, high = entry[key + "_pct"]
                    budget = ([round(low * period / 100, 4), round(high * period / 100, 4)], entry["name"])
                if budget:
                    break
            if budget is None:
                failures.append("%s has no %s budget in mode %s" % (name, key, mode))
                continue
            (early, late), rule = budget
            driver = next((entry for entry in entries if matches(name, entry["name"]) and "driver" in entry
                           and mode in entry.get("modes", [mode])), {})
            group = (mode, base_name(name), direction, " ".join(sorted(clocks)), early, late, rule,
                     driver.get("driver", ""), driver.get("load_ff", ""))
            rows.setdefault(group, []).append(name)

    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        sys.exit(1)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "port", "bits", "direction", "clock", "delay_min_ns", "delay_max_ns", "from_entry",
                         "driver", "load_ff"])
        for (mode, port, direction, clock, early, late, rule, driver, load), members in sorted(rows.items()):
            writer.writerow([mode, port, len(members), direction, clock, early, late, rule, driver, load])
    print("%s: %d port groups in %d modes from %d entries" % (args.out, len(rows), len(modes), len(entries)))


if __name__ == "__main__":
    main()
