#!/usr/bin/env python3
"""Sites of the spare clusters, chosen over the registers' placed positions.

Greedy set cover: each site is a register's position, and the next site is
the one that brings the most registers still out of reach within reach. The
anchor registers, if given, take the first site. Where more sites are needed
than the level's budget allows, the reach grows in steps until they fit.
Each site then moves to the register that minimises the longest distance to
the registers it serves.
"""
import argparse
import fnmatch
import heapq
import math
import sys
from collections import defaultdict


def read_registers(path):
    registers = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"FAIL {path}: line not understood: {line.strip()}")
        registers.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
    if not registers:
        raise SystemExit(f"FAIL {path}: no register")
    return registers


def neighbours(registers, reach):
    grid = defaultdict(list)
    for index, (_, x, y, _) in enumerate(registers):
        grid[(int(x // reach), int(y // reach))].append(index)
    within = []
    for index, (_, x, y, _) in enumerate(registers):
        column, row = int(x // reach), int(y // reach)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in grid.get((column + dx, row + dy), ()):
                    _, ox, oy, _ = registers[other]
                    if math.hypot(ox - x, oy - y) <= reach:
                        found.append(other)
        within.append(set(found))
    return within


def cover(registers, reach, anchor):
    within = neighbours(registers, reach)
    open_registers = set(range(len(registers)))
    sites = []
    if anchor is not None:
        sites.append(anchor)
        open_registers -= within[anchor]
    # Lazy greedy: a site's gain only falls as registers are covered
    heap = [(-len(within[index] & open_registers), index) for index in range(len(registers))]
    heapq.heapify(heap)
    while open_registers:
        _, index = heapq.heappop(heap)
        gain = len(within[index] & open_registers)
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, index))
            continue
        sites.append(index)
        open_registers -= within[index]
    return sites


def swap_sites(registers, sites, anchor, rounds=200):
    """Vertex substitution for the longest distance: the register farthest
    from any site takes a site from the one whose loss costs least, while
    that shortens the longest distance."""
    import numpy
    points = numpy.array([(x, y) for _, x, y, _ in registers])

    def distances(chosen):
        return numpy.hypot(points[:, None, 0] - points[None, chosen, 0], points[:, None, 1] - points[None, chosen, 1])

    sites = list(sites)
    table = distances(sites)
    for _ in range(rounds):
        nearest = table.min(axis=1)
        farthest = float(nearest.max())
        worst = int(nearest.argmax())
        near = numpy.flatnonzero(numpy.hypot(*(points - points[worst]).T) < farthest)
        kept = [numpy.delete(table, slot, axis=1).min(axis=1) for slot in range(len(sites))]
        best = None
        for candidate in near:
            added = numpy.hypot(*(points - points[candidate]).T)
            for slot, site in enumerate(sites):
                if site == anchor:
                    continue
                length = float(numpy.minimum(kept[slot], added).max())
                if length < farthest - 1e-6 and (best is None or length < best[0]):
                    best = (length, slot, int(candidate))
        if best is None:
            break
        _, slot, candidate = best
        sites[slot] = candidate
        table[:, slot] = numpy.hypot(*(points - points[candidate]).T)
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="name, x and y in um, clock net: one register a line")
    parser.add_argument("--reach", type=float, required=True, help="wanted distance from any register to a site, um")
    parser.add_argument("--max-sites", type=int, required=True)
    parser.add_argument("--step", type=float, default=0.5)
    parser.add_argument("--limit", type=float, help="farthest register allowed after the sites are chosen, um")
    parser.add_argument("--anchor", action="append", default=[], help="pattern of the registers of the first site")
    parser.add_argument("--swap", action="store_true", help="improve the cover by exchanging sites")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = read_registers(args.registers)

    # Anchor site: the register nearest the anchors' mean position
    anchor = None
    if args.anchor:
        chosen = [r for r in registers if any(fnmatch.fnmatchcase(r[0], p) for p in args.anchor)]
        if not chosen:
            raise SystemExit(f"FAIL no register matches {args.anchor}")
        mean_x = sum(r[1] for r in chosen) / len(chosen)
        mean_y = sum(r[2] for r in chosen) / len(chosen)
        anchor = min(range(len(registers)),
                     key=lambda index: math.hypot(registers[index][1] - mean_x, registers[index][2] - mean_y))

    reach = args.reach
    sites = cover(registers, reach, anchor)
    while len(sites) > args.max_sites:
        reach += args.step
        sites = cover(registers, reach, anchor)

    if args.swap:
        sites = swap_sites(registers, sites, anchor)

    # Each site then moves to the register that its own registers lie closest
    # around, while that shortens the longest distance of all
    def assign(sites):
        served = defaultdict(list)
        farthest = 0.0
        for index, (name, x, y, _) in enumerate(registers):
            site = min(sites, key=lambda site: math.hypot(registers[site][1] - x, registers[site][2] - y))
            distance = math.hypot(registers[site][1] - x, registers[site][2] - y)
            farthest = max(farthest, distance)
            served[site].append((index, distance))
        return served, farthest

    served, farthest = assign(sites)
    for _ in range(3):
        moved = []
        for site in sites:
            members = [index for index, _ in served[site]]
            if site == anchor or not members:
                moved.append(site)
                continue
            moved.append(min(members, key=lambda candidate: max(
                math.hypot(registers[candidate][1] - registers[other][1], registers[candidate][2] - registers[other][2])
                for other in members)))
        trial, trial_farthest = assign(moved)
        if trial_farthest >= farthest:
            break
        sites, served, farthest = moved, trial, trial_farthest
    served = {site: [(registers[index][0], distance) for index, distance in members]
              for site, members in served.items()}

    with open(args.out, "w") as out:
        for site in sites:
            _, x, y, clock = registers[site]
            modules = defaultdict(int)
            for name, _ in served[site]:
                modules[name.split(".")[0]] += 1
            module = max(sorted(modules), key=lambda key: modules[key]) if modules else "-"
            far = max((distance for _, distance in served[site]), default=0.0)
            out.write(f"{x:.3f} {y:.3f} {clock} {len(served[site])} {far:.1f} {module}\n")
    print(f"spare sites: {len(sites)} for {len(registers)} registers, cover reach {reach:g} um "
          f"(wanted {args.reach:g}, at most {args.max_sites} sites), farthest register {farthest:.1f} um")
    if args.limit is not None and farthest > args.limit:
        print(f"FAIL the farthest register is {farthest:.1f} um from its site, over the limit of {args.limit:g} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
