#!/usr/bin/env python3
# Load share of every register group over one testbench run

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIM_MAKE = ROOT / "tools" / "sim.mk"
TOP = "mda_top"
TOP_CLOCKS = ("clk", "rp_clk")
KIT_CELLS = {
    "sg13g2_slgcp_1": "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
}
GATE_CELL = "sg13g2_slgcp_1"
FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce"}
STAT_FLOP = re.compile(r"^\s*(\d+)\s+\$(?:a?dffe?|sdffc?e?|aldffe?|dffsre?)_(\d+)\s*$")


class Failure(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Failure(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


# inputs

def check_tree(tree, test):
    needed = [tree / "rtl", tree / "tb" / "mda_tb.sv", tree / "tests" / "cases" / f"{test}.txt"]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        raise Failure("tree is missing " + ", ".join(missing))


def rtl_list(tree):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    missing = [name for name in files if not (tree / name).is_file()]
    if missing:
        raise Failure("tree has no " + ", ".join(missing))
    return files


def strip_assertions(text):
    # The Yosys front end rejects implications in concurrent assertions. They
    # are dropped from the elaboration copy only, and the plain run keeps them.
    pattern = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")
    while match := pattern.search(text):
        index = match.end()
        depth = 1
        while depth:
            if index >= len(text):
                raise Failure("unbalanced assertion")
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        end = text.index(";", index)
        text = text[:match.start()] + "\n" * text[match.start():end].count("\n") + text[end + 1:]
    return text


def kit_stubs(pdk_root):
    stubs = []
    for name, relative in KIT_CELLS.items():
        text = (pdk_root / relative).read_text()
        match = re.search(r"^module\s+" + name + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if not match:
            raise Failure(f"no module {name} in {pdk_root / relative}")
        ports = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([\w\s,]+);", match.group(2), re.M)
        lines = [f"  {direction} {width} {names.strip()};" for direction, width, names in ports]
        stubs.append(f"(* blackbox *)\nmodule {name} ({match.group(1).strip()});\n" + "\n".join(lines) + "\nendmodule\n")
    return "\n".join(stubs)


# elaboration

def elaborate(tree, files, build, pdk_root):
    source = build / "rtl"
    source.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in files:
        copy = source / name.replace("/", "_")
        copy.write_text(strip_assertions((tree / name).read_text()))
        copies.append(str(copy))
    (build / "kit_stubs.v").write_text(kit_stubs(pdk_root))

    script = build / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {build / 'kit_stubs.v'}",
        "read_slang --keep-hierarchy " + " ".join(copies),
        f"hierarchy -top {TOP}",
        "proc",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_dff",
        "opt_clean",
        f"tee -o {build / 'stat.txt'} stat -width -top {TOP}",
        f"write_json {build / 'elaborated.json'}",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(build / "elaborate.log"), str(script)], build / "elaborate.out")
    return json.loads((build / "elaborated.json").read_text())


def stat_flop_bits(build):
    text = (build / "stat.txt").read_text()
    if "=== design hierarchy ===" not in text:
        raise Failure("no hierarchy totals in stat.txt")
    totals = text.split("=== design hierarchy ===", 1)[1]
    bits = 0
    for line in totals.splitlines():
        match = STAT_FLOP.match(line)
        if match:
            bits += int(match.group(1)) * int(match.group(2))
    if re.search(r"\$mem", totals):
        raise Failure("a memory was left unmapped, so its words are not flops")
    return bits


# netlist model

class Module:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.ports = body.get("ports", {})
        self.cells = body.get("cells", {})
        self.names = {}
        self.public = {}
        for net, info in body.get("netnames", {}).items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                entry = (net, index, len(info["bits"]), info.get("upto", 0), info.get("offset", 0))
                if not info.get("hide_name"):
                    self.public.setdefault(bit, entry)
                self.names.setdefault(bit, entry)
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (cell_name, port, index)
        self.port_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                self.port_bit[bit] = (port, index, info["direction"])

    def base(self):
        return self.name.split("$", 1)[0]


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def bit_text(module, bit, verilog=False):
    if bit in ("0", "1"):
        return f"1'b{bit}"
    if bit in ("x", "z"):
        return "1'bx"
    net, index, width, upto, offset = module.public.get(bit) or module.names[bit]
    if verilog:
        net = escape(net)
    return net if width == 1 else f"{net}[{(width - 1 - index if upto else index) + offset}]"


def signal_text(module, bits, verilog=False):
    if len(bits) == 1:
        return bit_text(module, bits[0], verilog)
    entries = [module.public.get(bit) for bit in bits]
    if all(entries) and len({entry[0] for entry in entries}) == 1:
        net, _, width, upto, offset = entries[0]
        indices = [entry[1] for entry in entries]
        if not upto and indices == list(range(indices[0], indices[0] + len(bits))):
            net = escape(net) if verilog else net
            if len(bits) == width:
                return net
            return f"{net}[{indices[-1] + offset}:{indices[0] + offset}]"
    if all(bit in ("0", "1") for bit in bits):
        return f"{len(bits)}'b" + "".join(reversed(bits))
    return "{" + ", ".join(bit_text(module, bit, verilog) for bit in reversed(bits)) + "}"


UNARY = {"$not": "~", "$logic_not": "!", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&", "$reduce_xor": "^"}
BINARY = {"$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||", "$xor": "^",
          "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}


def readable(module, bits, depth=5):
    if len(bits) == 1 and bits[0] in module.public and not module.public[bits[0]][0].startswith("duty_"):
        return bit_text(module, bits[0])
    if all(bit in module.public for bit in bits) or all(bit in ("0", "1") for bit in bits):
        return signal_text(module, bits)
    drivers = {module.driver.get(bit, (None,))[0] for bit in bits}
    if depth == 0 or None in drivers:
        return "(…)"
    if len(drivers) > 1:
        return "{" + ", ".join(readable(module, [bit], depth - 1) for bit in reversed(bits)) + "}"
    cell = module.cells[drivers.pop()]
    kind = cell["type"]
    inputs = cell["connections"]
    if kind in ("$reduce_and", "$reduce_or", "$reduce_bool") and len(inputs["A"]) > 1:
        operator = " & " if kind == "$reduce_and" else " | "
        terms = [readable(module, [bit], depth - 1) for bit in reversed(inputs["A"])]
        if not all(bit in module.public for bit in inputs["A"]):
            return "(" + operator.join(terms) + ")"
    if kind in UNARY:
        return UNARY[kind] + readable(module, inputs["A"], depth - 1)
    if kind in BINARY:
        return f"({readable(module, inputs['A'], depth - 1)} {BINARY[kind]} {readable(module, inputs['B'], depth - 1)})"
    if kind == "$mux":
        return (f"({readable(module, inputs['S'], depth - 1)} ? {readable(module, inputs['B'], depth - 1)}"
                f" : {readable(module, inputs['A'], depth - 1)})")
    return f"{kind[1:]}(…)"


class Design:
    def __init__(self, netlist):
        self.modules = {name: Module(name, body) for name, body in netlist["modules"].items()}
        self.parent = {}
        for module in self.modules.values():
            for cell_name, cell in module.cells.items():
                if cell["type"] in self.modules and not self.blackbox(cell["type"]):
                    if cell["type"] in self.parent:
                        raise Failure(f"module {cell['type']} has more than one instance")
                    self.parent[cell["type"]] = (module.name, cell_name)
        self.paths = {TOP: ""}
        pending = [TOP]
        while pending:
            name = pending.pop()
            for cell_name, cell in self.modules[name].cells.items():
                child = cell["type"]
                if child in self.parent:
                    self.paths[child] = (self.paths[name] + "." if self.paths[name] else "") + cell_name
                    pending.append(child)

    def blackbox(self, name):
        return bool(int(str(self.modules[name].body.get("attributes", {}).get("blackbox", "0")), 2)) \
            if name in self.modules else False

    def clock_root(self, module_name, bit, gates):
        module = self.modules[module_name]
        if bit in module.port_bit and module.port_bit[bit][2] == "input":
            port, index, _ = module.port_bit[bit]
            if module_name == TOP:
                return port
            parent, cell_name = self.parent[module_name]
            return self.clock_root(parent, self.modules[parent].cells[cell_name]["connections"][port][index], gates)
        if bit not in module.driver:
            raise Failure(f"clock bit {bit} in {module_name} has no driver")
        cell_name, port, index = module.driver[bit]
        cell = module.cells[cell_name]
        if cell["type"] == GATE_CELL:
            gates.append((module_name, cell["connections"]["GATE"][0]))
            return self.clock_root(module_name, cell["connections"]["CLK"][0], gates)
        if cell["type"] in self.modules and not self.blackbox(cell["type"]):
            child = self.modules[cell["type"]]
            return self.clock_root(child.name, child.ports[port]["bits"][index], gates)
        raise Failure(f"clock of {module_name} comes from {cell['type']} {cell_name}")

    def gate_enable_text(self, module_name, bit):
        module = self.modules[module_name]
        while bit in module.port_bit and module.name != TOP and not (bit in module.public and module.port_bit[bit][2] != "input"):
            port, index, _ = module.port_bit[bit]
            parent, cell_name = self.parent[module.name]
            bit = self.modules[parent].cells[cell_name]["connections"][port][index]
            module = self.modules[parent]
        return readable(module, [bit])


# register groups

def bit_ranges(module, name, bits):
    indices = sorted(module.names[bit][1] + module.names[bit][4] for bit in bits if module.names[bit][0] == name)
    ranges = []
    for index in indices:
        if ranges and ranges[-1][1] == index - 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))

def active(bits, polarity):
    return f"({bits} == 1'b{int(polarity)})"


def register_groups(design):
    groups = []
    for module in design.modules.values():
        if module.name not in design.paths:
            continue
        merged = {}
        for cell_name, cell in sorted(module.cells.items()):
            kind = cell["type"]
            if not re.match(r"\$_?(a?l?dff|sdff|dffsr|dlatch|sr)", kind):
                continue
            if kind not in FLOP_TYPES:
                raise Failure(f"{module.name}: cell type {kind} ({cell_name}) is not handled")
            parameters = cell["parameters"]
            connections = cell["connections"]
            q_bits = connections["Q"]
            owner = module.public.get(q_bits[0]) or module.names.get(q_bits[0])
            register = owner[0] if owner else cell_name
            clock_bit = connections["CLK"][0]
            clock_polarity = int(parameters["CLK_POLARITY"], 2)

            terms, readable_terms = [], []
            if "ARST" in connections:
                arst = signal_text(module, connections["ARST"], verilog=True)
                terms.append("!" + active(arst, int(parameters["ARST_POLARITY"], 2)))
            enable_text = None
            if "EN" in connections:
                enable = signal_text(module, connections["EN"], verilog=True)
                polarity = int(parameters["EN_POLARITY"], 2)
                enable_text = readable(module, connections["EN"])
                if not polarity:
                    enable_text = "!" + enable_text
                enable_term = active(enable, polarity)
                if kind == "$sdffe":
                    srst = signal_text(module, connections["SRST"], verilog=True)
                    enable_term = f"({enable_term} || {active(srst, int(parameters['SRST_POLARITY'], 2))})"
                    enable_text = f"{enable_text} | {readable(module, connections['SRST'])}"
                terms.append(enable_term)
                readable_terms.append(enable_text)

            key = (register, clock_bit, clock_polarity, tuple(terms))
            if key in merged:
                merged[key]["width"] += len(q_bits)
                merged[key]["bits"] += q_bits
                continue
            gates = []
            clock = design.clock_root(module.name, clock_bit, gates)
            gate_text = [f"{design.gate_enable_text(name, bit)} (clock gate)" for name, bit in gates]
            merged[key] = {
                "module": module,
                "register": register,
                "width": len(q_bits),
                "bits": list(q_bits),
                "clock_bit": clock_bit,
                "edge": "posedge" if clock_polarity else "negedge",
                "condition": " && ".join(terms) if terms else "1'b1",
                "clock": clock + (" gated" if gates else ""),
                "enable": " & ".join(gate_text + readable_terms) or "always",
            }
        by_name = defaultdict(list)
        for group in merged.values():
            by_name[group["register"]].append(group)
        for name, entries in by_name.items():
            for group in entries:
                if len(entries) > 1:
                    group["register"] = f"{name}[{bit_ranges(module, name, group['bits'])}]"
                groups.append(group)
    for number, group in enumerate(groups):
        group["id"] = number
    return groups


# instrumented netlist

def expose_names(netlist):
    # Private nets get public names, so that write_verilog keeps the names
    # that the counters refer to. hide_name stays set for the enable text.
    for body in netlist["modules"].values():
        netnames = body.get("netnames", {})
        for number, name in enumerate(list(netnames)):
            if name.startswith("$"):
                netnames[f"duty_net_{number}"] = netnames.pop(name)
    return netlist


def counter_block(design, groups):
    blocks = defaultdict(list)
    for group in groups:
        module = group["module"]
        counter = f"duty_loads_{group['id']}"
        clock = bit_text(module, group["clock_bit"], verilog=True)
        condition = group["condition"]
        blocks[module.name] += [
            f"  longint unsigned {counter} = 0;",
            f"  always @({group['edge']} {clock}) if ({condition}) {counter} = {counter} + 1;",
            f"  final $display(\"DUTY %m {group['id']} %0d\", {counter});",
        ]
    for clock in TOP_CLOCKS:
        blocks[TOP] += [
            f"  longint unsigned duty_edges_{clock} = 0;",
            f"  always @(posedge {clock}) duty_edges_{clock} = duty_edges_{clock} + 1;",
            f"  final $display(\"DUTY_EDGES {clock} %0d\", duty_edges_{clock});",
        ]
    return blocks


def instrument(netlist, design, groups, build):
    exposed = build / "exposed.json"
    exposed.write_text(json.dumps(netlist))
    plain = build / "exposed.v"
    run(["yosys", "-q", "-p", f"read_json {exposed}; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr {plain}"], build / "write.log")

    blocks = counter_block(design, groups)
    lines = plain.read_text().splitlines()
    out, current = [], None
    for line in lines:
        header = re.match(r"\s*module\s+(\\\S+|\w+)", line)
        if header:
            current = header.group(1).lstrip("\\")
        if line.strip() == "endmodule" and current in blocks:
            out += blocks.pop(current)
        out.append(line)
    if blocks:
        raise Failure("no module text for " + ", ".join(blocks))
    target = build / "instrumented.sv"
    target.write_text("\n".join(out) + "\n")
    return target


# simulation

def simulate(tree, build, label, rtl, args):
    sim_dir = build / f"sim_{label}"
    command = ["make", "--no-print-directory", "-C", str(tree), "-f", str(SIM_MAKE), args.target,
               f"SIM_DIR={sim_dir}", f"SIM_RTL={' '.join(rtl)}", f"SIM_TESTS={args.test}",
               f"SIM_PERIOD={args.period}", f"SIM_JOBS={args.jobs}"]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    logs = sorted(sim_dir.glob(f"*_{args.test}.log"), key=os.path.getmtime)
    if result.returncode != 0 or not logs:
        raise Failure(f"{label} run failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    text = logs[-1].read_text()
    figure = re.search(r"^FIGURE patch_cycles (\d+)", text, re.M)
    if "BENCH PASS" not in text or not figure:
        raise Failure(f"{label} run did not pass, see {logs[-1]}")
    print(f"{label}: {logs[-1].name} passed, patch_cycles {figure.group(1)}, {time.time() - start:.0f} s")
    return text, int(figure.group(1))


def collect(text, design, groups):
    edges = {clock: int(count) for clock, count in re.findall(r"^DUTY_EDGES (\w+) (\d+)", text, re.M)}
    if set(edges) != set(TOP_CLOCKS):
        raise Failure("clock edge counts missing from the log")
    loads = {}
    for scope, number, count in re.findall(r"^DUTY (.+) (\d+) (\d+)$", text, re.M):
        loads[int(number)] = (scope.strip(), int(count))
    missing = [group["id"] for group in groups if group["id"] not in loads]
    if missing:
        raise Failure(f"{len(missing)} register groups printed no count")
    rows = []
    for group in groups:
        scope, count = loads[group["id"]]
        path = design.paths[group["module"].name]
        printed = scope.replace("\\", "").replace(" ", "")
        if path and not printed.endswith("." + path):
            raise Failure(f"group {group['id']} printed from {scope}, expected {path}")
        cycles = edges[group["clock"].split()[0]]
        rows.append({
            "instance": path or TOP,
            "module": group["module"].base(),
            "register": group["register"],
            "width": group["width"],
            "clock": group["clock"],
            "enable": group["enable"],
            "loads": count,
            "cycles": cycles,
            "share": count / cycles if cycles else 0.0,
        })
    return rows, edges


# reports

def write_table(rows, args, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    columns = ["instance", "module", "register", "width", "clock", "enable", "loads", "cycles", "share"]
    lines = [f"# written by scripts/register_duty.py from {args.tree_name}, test {args.test} at {args.period} ns",
             "\t".join(columns)]
    for row in sorted(rows, key=lambda row: (row["instance"], row["register"])):
        values = [str(row[column]) for column in columns[:-1]] + [f"{row['share']:.4f}"]
        lines.append("\t".join(value.replace("\t", " ") for value in values))
    path.write_text("\n".join(lines) + "\n")


def write_summary(rows, edges, args, path):
    units = defaultdict(lambda: [0, 0.0])
    for row in rows:
        unit = re.match(r"((?:g_\w+\[\d+\]\.)*[^.]+)", row["instance"]).group(1)
        units[unit][0] += row["width"]
        units[unit][1] += row["width"] * row["share"]
    total_bits = sum(bits for bits, _ in units.values())
    total_weighted = sum(weighted for _, weighted in units.values())

    lines = [
        "# Register load share on the workload",
        "",
        f"The tree at {args.tree} was elaborated with every register kept in its own module "
        f"and run through the `{args.test}` test at {args.period} ns. Each register group counts "
        "the clock edges at which it loads, and the share is that count over the edges of its root clock "
        f"({edges['clk']} edges of clk and {edges['rp_clk']} of rp_clk in this run). "
        "An asynchronous reset that is asserted counts as no load, and a register behind a clock gate "
        "loads only on the gated edges.",
        "",
        f"The table has {len(rows)} groups and {total_bits} flop bits, of which "
        f"{total_weighted:.0f} bit loads happen in an average cycle ({100 * total_weighted / total_bits:.1f} %).",
        "",
        "## By unit",
        "",
        "| Unit | Flop bits | Bits loaded per cycle | Share |",
        "|---|---:|---:|---:|",
    ]
    for unit, (bits, weighted) in sorted(units.items(), key=lambda item: -item[1][0]):
        lines.append(f"| {unit} | {bits} | {weighted:.1f} | {100 * weighted / bits:.1f} % |")
    lines.append(f"| total | {total_bits} | {total_weighted:.1f} | {100 * total_weighted / total_bits:.1f} % |")

    quiet = [row for row in rows if row["share"] < 0.2 and row["width"] >= 8]
    quiet.sort(key=lambda row: (-row["width"], row["share"], row["instance"], row["register"]))
    lines += [
        "",
        "## Wide groups that seldom load",
        "",
        f"These {len(quiet)} groups are 8 bits or wider and load in fewer than 20 % of their clock's cycles.",
        "",
        "| Instance | Register | Width | Clock | Enable | Share |",
        "|---|---|---:|---|---|---:|",
    ]
    for row in quiet:
        enable = row["enable"].replace("|", "\\|")
        lines.append(f"| {row['instance']} | {row['register']} | {row['width']} | {row['clock']} | "
                     f"`{enable}` | {100 * row['share']:.2f} % |")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "duty")
    parser.add_argument("--out", type=Path, default=None)
    parser.add_argument("--summary", type=Path, default=None)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period", default="7.5")
    parser.add_argument("--target", default="bench-sim", help="testbench target of the simulator make include")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--skip-plain", action="store_true", help="do not run the uninstrumented RTL for comparison")
    args = parser.parse_args()

    args.tree_name = args.tree
    args.tree = args.tree.resolve()
    args.build = args.build.resolve()
    args.out = (args.out or args.build / "duty.tsv").resolve()
    args.summary = (args.summary or args.out.with_name("summary.md")).resolve()
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    start = time.time()
    try:
        check_tree(args.tree, args.test)
        files = rtl_list(args.tree)
        args.build.mkdir(parents=True, exist_ok=True)

        netlist = expose_names(elaborate(args.tree, files, args.build, pdk_root))
        design = Design(netlist)
        groups = register_groups(design)
        group_bits = sum(group["width"] for group in groups)
        stat_bits = stat_flop_bits(args.build)
        print(f"elaborated: {len(design.paths)} instances, {len(groups)} register groups, "
              f"{group_bits} flop bits (stat: {stat_bits})")
        if group_bits != stat_bits:
            raise Failure(f"register groups hold {group_bits} bits, stat counts {stat_bits}")

        instrumented = instrument(netlist, design, groups, args.build)
        text, figure = simulate(args.tree, args.build, "counted", [str(instrumented)], args)
        if not args.skip_plain:
            _, plain_figure = simulate(args.tree, args.build, "plain", files, args)
            if plain_figure != figure:
                raise Failure(f"patch_cycles {figure} counted against {plain_figure} plain")

        rows, edges = collect(text, design, groups)
        write_table(rows, args, args.out)
        write_summary(rows, edges, args, args.summary)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"register_duty: FAIL {error}", file=sys.stderr)
        return 1
    print(f"wrote {args.out} and {args.summary} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
