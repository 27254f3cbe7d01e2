#!/usr/bin/env python3
"""List the nets whose routing differs between the frozen DEF and the ECO's,
and the layers on which it differs, and add them to the ECO report. Fails
where a held layer changed."""
import argparse
import re
import sys

SECTION = "nets whose wiring differs from the frozen DEF"
VIA = re.compile(r"^(Via\d|TopVia\d)")


def layers_of(body):
    """Wire statements of a net's routing, by the metal or cut layer they lie on."""
    found = {}
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        via = next((token for token in tokens[1:] if re.match(r"^[A-Za-z]", token)
                    and token not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE")), None)
        if via is not None:
            match = VIA.match(via)
            if not match:
                raise SystemExit(f"FAIL via {via} has no cut layer that the script knows")
            layer = match.group(1)
        found.setdefault(layer, set()).add(" ".join(tokens))
    return found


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()

    start = routed_nets(args.start)
    final = routed_nets(args.final)
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    removed = [name for name in changed if name not in final]
    added = [name for name in changed if name not in start]
    lines = [f"{SECTION}: {len(changed)} ({len(added)} new, {len(removed)} removed)"]
    lines += [f"  {name}" for name in changed]

    # Layers on which some net's wiring changed
    by_layer = {}
    for name in changed:
        before = layers_of(start.get(name, ""))
        after = layers_of(final.get(name, ""))
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                by_layer.setdefault(layer, []).append(name)
    lines.append("layers whose wiring changed: " + (", ".join(
        f"{layer} ({len(by_layer[layer])} nets)" for layer in sorted(by_layer)) or "none"))
    held_changed = sorted(layer for layer in by_layer if layer in args.held)
    if args.held:
        lines.append("held layers: " + " ".join(args.held) + ", " + (
            "changed: " + ", ".join(f"{layer} on {' '.join(by_layer[layer])}" for layer in held_changed)
            if held_changed else "unchanged"))

    # The section is written anew on every run
    with open(args.report) as report:
        kept = report.read().split(f"\n{SECTION}")[0].rstrip("\n")
    with open(args.report, "w") as report:
        report.write(kept + "\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    if held_changed:
        print("FAIL the ECO changed held layers")
    return 0 if changed and not held_changed else 1


if __name__ == "__main__":
    sys.exit(main())
