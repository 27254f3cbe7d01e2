#!/usr/bin/env python3
# Tie every clock gate's enable open and shut and check that the testbench or
# the gate's edge count on the workload notices

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIM_MAKE = ROOT / "tools" / "sim.mk"
TESTS = "workload looks frames fullscale drops regport backpressure ends flat interleave void throttle".split()
PERIOD = "7.5"
SIM_JOBS = "4"
HELD = {"open": "1'b1", "shut": "1'b0"}

# A gate held open changes no output, because every register behind it keeps
# its own load condition. It shows in power alone, so each copy of the tree
# counts its gates' edges on the workload, in simulation only.
EDGE_COUNT = """
  // edge count of the workload, simulation only
  longint clock_edges = 0;
  longint gated_edges = 0;
  always @(posedge clk) clock_edges++;
  always @(posedge gclk) gated_edges++;
  final $display("GATE_EDGES %m %0d %0d", gated_edges, clock_edges);
"""

# The clock gating patch places 11 gates, so fewer means it did not apply.
MIN_SITES = 11


class Failure(Exception):
    pass


# parsing

def mask_comments(text):
    # Comments are blanked rather than removed, so offsets stay valid in the original text.
    blank = lambda match: re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def closing(text, start, where):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    raise Failure(f"{where}: unbalanced parentheses")


def find_sites(tree):
    sites = []
    for path in sorted((tree / "rtl").rglob("*.sv")):
        text = path.read_text()
        masked = mask_comments(text)
        name = str(path.relative_to(tree))
        for match in re.finditer(r"\bclock_gate\b", masked):
            line = masked.count("\n", 0, match.start()) + 1
            where = f"{name}:{line}"
            if re.search(r"\bmodule\s+$", masked[:match.start()]):
                continue

            position = match.end()
            parameters = re.match(r"\s*#\s*\(", masked[position:])
            if parameters:
                position = closing(masked, position + parameters.end() - 1, where) + 1
            head = re.match(r"\s*(\w+)\s*\(", masked[position:])
            if not head:
                raise Failure(f"{where}: clock_gate not followed by an instance")
            ports_open = position + head.end() - 1
            ports = masked[ports_open:closing(masked, ports_open, where)]

            enables = list(re.finditer(r"\.enable\s*\(", ports))
            if len(enables) != 1:
                raise Failure(f"{where}: {head.group(1)} has {len(enables)} .enable connections, expected 1")
            start = ports_open + enables[0].end()
            end = closing(masked, start - 1, where)
            sites.append({"file": name, "instance": head.group(1), "line": line, "start": start, "end": end,
                          "enable": " ".join(text[start:end].split())})
    return sites


# runs

def make(tree, sim, target, tests=()):
    command = ["make", "-f", str(SIM_MAKE), target, f"SIM_DIR={sim}", f"SIM_PERIOD={PERIOD}",
               f"SIM_JOBS={SIM_JOBS}", f"SIM_TESTS={' '.join(tests)}"]
    return subprocess.run(command, cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def simulate(tree, sim):
    build = make(tree, sim, f"{sim}/verilator/mda_tb")
    (sim / "build.out").write_text(build.stdout)
    if build.returncode != 0:
        raise Failure(f"build failed in {tree}, see {sim}/build.out")

    bench = make(tree, sim, "bench-verilator", TESTS)
    (sim / "bench.out").write_text(bench.stdout)
    results = dict((test, verdict) for verdict, test in
                   re.findall(r"^(pass|FAIL) \S*verilator_(\w+)\.log$", bench.stdout, re.M))
    if sorted(results) != sorted(TESTS):
        raise Failure(f"bench in {tree} reported {len(results)} of {len(TESTS)} tests, see {sim}/bench.out")
    failing = [test for test in TESTS if results[test] == "FAIL"]
    if bool(failing) != (bench.returncode != 0):
        raise Failure(f"bench exit status {bench.returncode} disagrees with its results, see {sim}/bench.out")

    # The model is about 150 MB, so only the logs are kept.
    shutil.rmtree(sim / "verilator", ignore_errors=True)
    return failing[0] if failing else None


def copies(tree, site, instances):
    # The site's gate in every instance of its module, e.g. u_read_a.u_entry_gate
    module = Path(site["file"]).stem
    names = set()
    for path in (tree / "rtl").rglob("*.sv"):
        masked = mask_comments(path.read_text())
        names.update(re.findall(rf"^\s*{module}\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", masked, re.M))
    suffixes = tuple(f".{name}.{site['instance']}" for name in names)
    found = [instance for instance in instances if instance.endswith(suffixes)]
    if not found:
        raise Failure(f"no copy of {module}.{site['instance']} in the gate edge counts")
    return found


def count_edges(tree):
    path = tree / "rtl" / "common" / "clock_gate.sv"
    text = path.read_text()
    if text.count("endmodule") != 1:
        raise Failure(f"{path}: expected one module")
    path.write_text(text.replace("endmodule", EDGE_COUNT + "\nendmodule"))


def read_edges(sim):
    log = sim / "verilator_workload.log"
    edges = {}
    for instance, gated, clock in re.findall(r"^GATE_EDGES (\S+) (\d+) (\d+)$", log.read_text(), re.M):
        edges[instance] = (int(gated), int(clock))
    if not edges:
        raise Failure(f"{log} holds no gate edge count")
    return edges


def run_mutant(tree, build, name, site=None, held=None):
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(tree, folder / "tree")
    count_edges(folder / "tree")
    if site:
        path = folder / "tree" / site["file"]
        text = path.read_text()
        path.write_text(text[:site["start"]] + HELD[held] + text[site["end"]:])

        # the edit must change this enable and nothing else
        before = [(s["file"], s["instance"], s["enable"]) for s in find_sites(tree)]
        after = [(s["file"], s["instance"], s["enable"]) for s in find_sites(folder / "tree")]
        changed = [pair for pair in zip(before, after) if pair[0] != pair[1]]
        if len(before) != len(after) or len(changed) != 1 or changed[0][1][2] != HELD[held]:
            raise Failure(f"{name}: enable of {site['instance']} was not replaced exactly once")
    (folder / "sim").mkdir()
    failing = simulate(folder / "tree", folder / "sim")
    return failing, (None if failing else read_edges(folder / "sim"))


# report

def write_rst(path, tree, tree_name, sites, verdicts, base_edges):
    def cell(key):
        test = verdicts[key]
        return f"caught ({test})" if test else "survived"

    def share(site):
        shares = [base_edges[instance][0] / base_edges[instance][1]
                  for instance in copies(tree, site, base_edges)]
        return f"{100 * min(shares):.2f} to {100 * max(shares):.2f}% ({len(shares)})"

    lines = [f"Written by scripts/gate_mutants.py from {tree_name}.", "",
             ".. list-table:: Clock gate enable mutants",
             "   :header-rows: 1", "",
             "   * - Site", "     - File", "     - Enable", "     - Open on the workload (copies)",
             "     - Held open", "     - Held shut"]
    for site in sites:
        lines += [f"   * - {site['instance']}", f"     - {site['file']}:{site['line']}",
                  f"     - ``{site['enable']}``", f"     - {share(site)}",
                  f"     - {cell((site['file'], site['instance'], 'open'))}",
                  f"     - {cell((site['file'], site['instance'], 'shut'))}"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", nargs="?", type=Path, default=ROOT / "build" / "gating" / "tree")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "gate_mutants")
    parser.add_argument("--jobs", type=int, choices=(1, 2, 3), default=3, help="mutants run side by side")
    parser.add_argument("--rst", type=Path)
    args = parser.parse_args()
    tree = args.tree.absolute()
    build = args.build.absolute()
    started = time.time()

    for needed in (tree / "rtl", tree / "tb" / "mda_tb.sv", tree / "tests" / "cases"):
        if not needed.exists():
            raise Failure(f"tree has no {needed}")
    sites = find_sites(tree)
    if len(sites) < MIN_SITES:
        raise Failure(f"found {len(sites)} clock_gate sites in {tree}, expected at least {MIN_SITES}")
    for site in sites:
        print(f"site {site['file']}:{site['line']} {site['instance']} enable ({site['enable']})")

    failing, base_edges = run_mutant(tree, build, "unmutated")
    if failing:
        raise Failure(f"unmutated tree fails {failing}, see {build}/unmutated/sim")
    print("unmutated: all tests pass")
    for instance, (gated, clock) in sorted(base_edges.items()):
        print(f"workload edges {instance}: {gated} of {clock} ({100 * gated / clock:.2f}%)")

    verdicts = {}
    pool = ThreadPoolExecutor(args.jobs)
    try:
        futures = {}
        for site in sites:
            for held in HELD:
                name = f"{Path(site['file']).stem}.{site['instance']}.{held}"
                futures[pool.submit(run_mutant, tree, build, name, site, held)] = (site, held)
        for future in as_completed(futures):
            site, held = futures[future]
            test, edges = future.result()
            if not test:
                # the mutated site's own copies must clock more often than before
                mine = copies(tree, site, base_edges)
                if set(edges) != set(base_edges):
                    raise Failure(f"{site['instance']}: gate edge counts do not match the unmutated run")
                if any(edges[instance][0] > base_edges[instance][0] for instance in mine):
                    test = "workload edges"
            verdicts[(site["file"], site["instance"], held)] = test
            verdict = f"caught by {test}" if test else "survived"
            print(f"{site['file']} {site['instance']} held {held}: {verdict}", flush=True)
    finally:
        pool.shutdown(cancel_futures=True)

    if args.rst:
        write_rst(args.rst, tree, args.tree, sites, verdicts, base_edges)

    # expectations
    print()
    problems = []
    for site in sites:
        key = (site["file"], site["instance"])
        for held in HELD:
            if not verdicts[key + (held,)]:
                problems.append(f"{site['instance']} ({site['file']}) held {held} survives every test")
    print(f"{len(sites)} sites, {2 * len(sites)} mutants, {time.time() - started:.0f} s")
    if problems:
        raise Failure("\n".join(problems))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"gate_mutants: {error}", file=sys.stderr)
        sys.exit(1)
