#!/usr/bin/env python3
# Netlist copy with one flop's reset left floating, for the four-state run to reject

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="instance name as the netlist writes it, without the backslash")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    pattern = re.compile(r"(\s\\?" + re.escape(args.flop) + r"\s+\([^;]*?)\.RESET_B\(([^()]*)\)", re.DOTALL)
    match = pattern.search(text)
    if not match:
        print(f"no flop {args.flop} with a reset pin in {args.netlist}")
        return 1
    text = text[:match.start()] + match.group(1) + ".RESET_B()" + text[match.end():]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.flop}: reset {match.group(2).strip()} left floating")
    return 0


if __name__ == "__main__":
    sys.exit(main())
