#!/usr/bin/env python3
"""List the nets whose routing differs between the frozen DEF and the ECO's,
and add them to the ECO report."""
import argparse
import re
import sys

SECTION = "nets whose wiring differs from the frozen DEF"


def routed_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL {path} has no NETS section")
    nets = {}
    for found in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        body = found.group(2)
        index = body.find("+ ROUTED")
        nets[found.group(1)] = re.sub(r"\s+", " ", body[index:]) if index >= 0 else ""
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

start = routed_nets(args.start)
final = routed_nets(args.final)
changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
removed = [name for name in changed if name not in final]
added = [name for name in changed if name not in start]
lines = [f"{SECTION}: {len(changed)} ({len(added)} new, {len(removed)} removed)"]
lines += [f"  {name}" for name in changed]

# The section is written anew on every run
with open(args.report) as report:
    kept = report.read().split(f"\n{SECTION}")[0].rstrip("\n")
with open(args.report, "w") as report:
    report.write(kept + "\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if changed else 1)
