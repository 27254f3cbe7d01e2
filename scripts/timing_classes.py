#!/usr/bin/env python3
"""Path ends of scripts/retime.tcl sorted into the classes of the timing plan."""

import argparse
import re
import sys

# First match wins; a start or end pattern of None matches anything
CLASSES = [
    ("scan shift", lambda mode, start, end, clocks: mode == "shift"),
    ("crossings and resets", lambda mode, start, end, clocks:
        clocks[0] != clocks[1] or re.match(r"(rp_)?rst_n$", start) or end.endswith("/RESET_B")
        or re.search(r"u_(core|port)_reset\.|_sync\.|xreq_|xack_", start + " " + end)),
    ("SRAM reads", lambda mode, start, end, clocks: re.search(r"/[AB]_DOUT\[", start)),
    ("SRAM inputs", lambda mode, start, end, clocks: re.search(r"u_(sram|macro)/[AB]_", end)),
    ("bank-to-partition read buses", lambda mode, start, end, clocks:
        re.search(r"u_corr\d/rd_[ab]_", end) or re.match(r"rd_[ab]_(data|valid)", start)
        or re.match(r"u_read_router\.out_", end)),
    ("look input and results ports", lambda mode, start, end, clocks:
        re.match(r"(lk_|res_)", start) or re.match(r"(lk_|res_)", end)),
    ("lanes' one-cycle accumulate", lambda mode, start, end, clocks:
        start.startswith("g_lane[") or end.startswith("g_lane[")),
    ("fit multiplier and divider", lambda mode, start, end, clocks:
        re.search(r"u_shift_fit\.u_(multiplier|divider)", start + " " + end)),
    ("surface update and peak finder", lambda mode, start, end, clocks:
        re.match(r"u_(surface|peak)", start) or re.match(r"u_(surface|peak)", end)
        or re.search(r"u_corr\d/pk_", start)),
    ("other", lambda mode, start, end, clocks: True),
]


def read_ends(path):
    ends = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# slack start end"):
        raise ValueError("%s: not a path end list" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5:
            raise ValueError("%s:%d: unread line: %s" % (path, number, line))
        ends.append((float(fields[0]), fields[1], fields[2], (fields[3], fields[4])))
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="LEVEL.MODE.CORNER.txt files of scripts/retime.tcl")
    parser.add_argument("--under", type=float, default=0.3, help="count path ends under this slack, ns")
    args = parser.parse_args()

    rows = []
    for path in args.lists:
        name = re.match(r"(?:.*/)?([\w]+)\.(func|shift)\.(slow|fast)\.txt$", path)
        if not name:
            sys.exit("FAIL %s is not named LEVEL.MODE.CORNER.txt" % path)
        level, mode, corner = name.groups()
        check = "setup" if corner == "slow" else "hold"
        try:
            ends = read_ends(path)
        except (OSError, ValueError) as error:
            sys.exit("FAIL %s" % error)
        worst = {}
        counts = {}
        for slack, start, end, clocks in ends:
            label = next(label for label, rule in CLASSES if rule(mode, start, end, clocks))
            if label not in worst or slack < worst[label][0]:
                worst[label] = (slack, start, end)
            if slack < args.under:
                counts[label] = counts.get(label, 0) + 1
        for label, _ in CLASSES:
            if label in worst:
                slack, start, end = worst[label]
                rows.append((level, mode, check, label, counts.get(label, 0), slack, start, end))

    print("%-9s %-5s %-5s %-31s %6s %8s  %s" % ("level", "mode", "check", "class", "<%.2f" % args.under,
                                                  "worst", "worst path"))
    for level, mode, check, label, count, slack, start, end in rows:
        print("%-9s %-5s %-5s %-31s %6d %+8.3f  %s -> %s" % (level, mode, check, label, count, slack, start, end))


if __name__ == "__main__":
    main()
