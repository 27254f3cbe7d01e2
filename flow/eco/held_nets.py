#!/usr/bin/env python3
"""Nets of a routed DEF with wiring on the held layers. A metal-only change
must not route such a net again, since that would change a held layer."""
import argparse
import sys

from rerouted import layers_of, routed_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    nets = routed_nets(args.def_path)
    held = sorted(name for name, body in nets.items() if set(layers_of(body)) & set(args.held))
    if not nets:
        print(f"FAIL {args.def_path} holds no nets")
        return 1
    with open(args.out, "w") as out:
        out.write("".join(f"{name}\n" for name in held))
    print(f"{len(held)} of {len(nets)} nets have wiring on {' '.join(args.held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
