#!/usr/bin/env python3
# Scan chains traced through a placed or routed netlist, for the shift simulation

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MAX_LENGTH = 600

# First stages of sync_2ff (meta) and reset_sync (stage1), and the reset
# synchronizers' last stages
SYNC_FIRST = re.compile(r"(^|[./])u_\w*(sync|reset)\.(meta|stage1)(\[\d+\])?(\$|$)")
RESET_LAST = re.compile(r"(^|[./])u_\w*reset\.stage2(\$|$)")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# Liberty: pin directions, output functions, flops
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "flop": False, "gate": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if re.match(r"\s*ff\s*\(", line):
                cell["flop"] = True
            elif "clock_gating_integrated_cell" in line:
                cell["gate"] = True
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                else:
                    cell["inputs"].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin in cell["outputs"]:
                cell["outputs"][pin] = match.group(1)
    return cells


# Boolean functions in three values (0, 1, None for unknown)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = sum_of()
            take()
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_of():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def sum_of():
        node = xor_of()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_of())
        return node

    return sum_of()


def evaluate(node, value_of):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return value_of(node[1])
    if kind == "not":
        value = evaluate(node[1], value_of)
        return None if value is None else 1 - value
    left = evaluate(node[1], value_of)
    right = evaluate(node[2], value_of)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# Structural Verilog
def tokenize(text):
    tokens = []
    covered = 0
    for match in TOKEN.finditer(text):
        covered += len(match.group(0))
        kind = match.lastgroup
        if kind != "space":
            tokens.append(match.group(kind))
    if covered != len(text):
        raise NetlistError("the netlist holds characters that are not Verilog")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def read_verilog(path):
    tokens = tokenize(Path(path).read_text())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected {value} at token {position}, found {tokens[position]}")
        position += 1

    def range_of():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        expect_at = position + 2
        if tokens[expect_at] == ":":
            lsb = int(tokens[expect_at + 1])
            position = expect_at + 3
        else:
            lsb = msb
            position = expect_at + 1
        return msb, lsb

    def expression():
        nonlocal position
        token = tokens[position]
        if token == ")":
            return []
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        position += 1
        if "'" in token:
            width, digits = token.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b":
                value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(value, "b")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in digits]
        bounds = range_of()
        return [(token, bounds)]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: text outside a module at token {position}: {tokens[position]}")
        module = Module(tokens[position + 1])
        position += 2
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        expect(")")
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = range_of()
                while True:
                    name = tokens[position]
                    position += 1
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if bounds:
                        module.widths[name] = bounds
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                raise NetlistError(f"{path}: assign statements are not expected in a written netlist")
            else:
                cell, name = tokens[position], tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def bit_names(module, item):
    if isinstance(item, str):
        return [item]
    name, bounds = item
    if bounds is None:
        bounds = module.widths.get(name)
        if bounds is None:
            return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def port_bits(module, port):
    bounds = module.widths.get(port)
    if bounds is None:
        return [port]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# One flat graph of the whole hierarchy
class Design:
    def __init__(self, modules, top, cells):
        self.cells = cells
        self.top = modules[top]
        self.insts = []
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                self.ports[bit] = self.top.directions[port]
                if self.top.directions[port] == "input":
                    self.driver[bit] = ("port", bit)
        self.flatten(modules, self.top, "", {})

    def flatten(self, modules, module, prefix, alias):
        def net(name):
            if name.startswith("1'b"):
                return name
            return alias.get(name, prefix + name)

        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_alias = {}
                for port, items in pins.items():
                    bits = [bit for item in items for bit in bit_names(module, item)]
                    inner = port_bits(child, port)
                    if len(bits) != len(inner):
                        raise NetlistError(f"{prefix}{name}.{port}: {len(bits)} bits for a port of {len(inner)}")
                    for inner_bit, bit in zip(inner, bits):
                        child_alias[inner_bit] = net(bit)
                self.flatten(modules, child, f"{prefix}{name}/", child_alias)
                continue
            if cell not in self.cells:
                raise NetlistError(f"{prefix}{name}: cell {cell} is neither in the libraries nor in the netlists")
            library = self.cells[cell]
            index = len(self.insts)
            connections = {}
            for pin, items in pins.items():
                bits = [bit for item in items for bit in bit_names(module, item)]
                if len(bits) == 1:
                    connections[pin] = net(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = net(bit)
            self.insts.append((prefix + name.lstrip("\\"), cell, connections))
            for pin, bit in connections.items():
                base = pin.split("[")[0]
                if base in library["outputs"] or pin in library["outputs"]:
                    if bit in self.driver and not bit.startswith("1'b"):
                        raise NetlistError(f"net {bit} has two drivers")
                    self.driver[bit] = (index, pin)
                else:
                    self.loads[bit].append((index, pin))

    def kind(self, index):
        name, cell, _ = self.insts[index]
        library = self.cells[cell]
        if library["flop"]:
            return "flop"
        if library["gate"]:
            return "gate"
        outputs = library["outputs"]
        if len(outputs) == 1 and len(library["inputs"]) == 1:
            function = next(iter(outputs.values()))
            source = next(iter(library["inputs"]))
            compact = function.replace(" ", "") if function else ""
            if compact in (source, f"({source})"):
                return "buffer"
            if compact in (f"!{source}", f"!({source})", f"{source}'"):
                return "inverter"
        return "logic"

    def output_net(self, index, pin=None):
        name, cell, connections = self.insts[index]
        outputs = self.cells[cell]["outputs"]
        pin = pin or next(iter(outputs))
        return connections.get(pin)

    # Follows a net through buffers and inverters to its scan loads
    def scan_loads(self, net):
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if self.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for index, pin in self.loads.get(current, []):
                kind = self.kind(index)
                if kind == "flop" and pin == "SCD":
                    found.append(("flop", index, inverted))
                elif kind in ("buffer", "inverter"):
                    stack.append((self.output_net(index), inverted ^ (kind == "inverter")))
        return found

    # Walks a net back through buffers, inverters and clock gates to its root
    def root(self, net, through_gates=False):
        inverted = False
        for _ in range(256):
            if net is None:
                return "unconnected", inverted
            if net.startswith("1'b"):
                return net, inverted
            source = self.driver.get(net)
            if source is None:
                return "undriven", inverted
            if source[0] == "port":
                return source[1], inverted
            index, _ = source
            kind = self.kind(index)
            connections = self.insts[index][2]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = connections.get(next(iter(self.cells[self.insts[index][1]]["inputs"])))
            elif kind == "gate" and through_gates:
                net = connections.get("CLK")
            else:
                return f"{self.insts[index][1]} {self.insts[index][0]}", inverted
        return "too deep", inverted

    # Value of a net with the given ports, every flop and macro output unknown
    def value(self, net, inputs, memo):
        if net in memo:
            return memo[net]
        if net is None:
            return None
        if net.startswith("1'b"):
            return int(net[3]) if net[3] in "01" else None
        memo[net] = None
        source = self.driver.get(net)
        result = None
        if source is None:
            result = None
        elif source[0] == "port":
            result = inputs.get(source[1])
        else:
            index, pin = source
            name, cell, connections = self.insts[index]
            function = self.cells[cell]["outputs"].get(pin)
            if function and not re.search(r"\bIQN?\b|int_", function):
                tree = parse_function(function)
                result = evaluate(tree, lambda input_pin: self.value(connections.get(input_pin), inputs, memo))
        memo[net] = result
        return result


def trace_chains(design, inputs_cleared, spare_pattern):
    chains = []
    problems = []
    scan_in = sorted((bit for bit, direction in design.ports.items() if bit.startswith("scan_in[") and direction == "input"),
                     key=lambda bit: int(bit[8:-1]))
    on_chain = {}
    unheld = []
    unknown = []
    shift_memo = {}
    clear_memo = {}
    shift_inputs = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "rp_rst_n": 1}
    for bit in scan_in:
        number = int(bit[8:-1])
        flops = []
        net = bit
        end = None
        while True:
            loads = design.scan_loads(net)
            if len(loads) != 1:
                where = design.insts[flops[-1]][0] if flops else bit
                if not loads:
                    problems.append(f"chain {number}: broken after {len(flops)} flops, nothing takes the shift data of {where}")
                else:
                    names = ", ".join(design.insts[item[1]][0] if item[0] != "port" else item[1] for item in loads)
                    problems.append(f"chain {number}: forks after {where} into {names}")
                break
            kind, item, inverted = loads[0]
            if inverted:
                problems.append(f"chain {number}: inverts its data after {len(flops)} flops")
                break
            if kind == "port":
                end = item
                break
            if item in on_chain:
                problems.append(f"chain {number}: reaches {design.insts[item][0]} a second time (chain {on_chain[item]})")
                break
            on_chain[item] = number
            flops.append(item)
            net = design.output_net(item, "Q")
        if end is None:
            chains.append({"bit": number, "flops": flops, "complete": False})
            continue
        if end != f"scan_out[{number}]":
            problems.append(f"chain {number}: ends at {end}")

        # Clock, shift enable and reset of every flop on the chain
        clocks = set()
        cleared = []
        for index in flops:
            name, cell, connections = design.insts[index]
            clock, inverted = design.root(connections.get("CLK"), through_gates=True)
            if inverted:
                problems.append(f"chain {number}: {name} takes an inverted clock")
            clocks.add(clock)
            enable, inverted = design.root(connections.get("SCE"))
            if enable != "scan_en" or inverted:
                problems.append(f"chain {number}: the shift enable of {name} comes from {enable}")
            reset = connections.get("RESET_B")
            if design.value(reset, shift_inputs, shift_memo) != 1:
                unheld.append(f"chain {number}: the reset of {name} is not held off in shift with the resets high")
            state = design.value(reset, inputs_cleared, clear_memo)
            if state is None:
                unknown.append(f"chain {number}: the reset of {name} is unknown in shift with rst_n low")
            cleared.append(1 if state == 0 else 0)
            # A spare flop joins a chain only once a change takes it into use
            if spare_pattern and fnmatch.fnmatchcase(name.split("/")[-1], spare_pattern) \
                    and tie_value(design, connections.get("D")) is not None:
                problems.append(f"chain {number}: holds the spare {name}, whose data input is still tied")
        if len(clocks) != 1:
            problems.append(f"chain {number}: flops on several clocks ({', '.join(sorted(clocks))})")
        if len(flops) > MAX_LENGTH:
            problems.append(f"chain {number}: {len(flops)} flops, more than {MAX_LENGTH}")
        if flops and SYNC_FIRST.search(design.insts[flops[-1]][0]):
            problems.append(f"chain {number}: ends on the synchronizer first stage {design.insts[flops[-1]][0]}")
        if not flops:
            problems.append(f"chain {number}: holds no flop")
        chains.append({
            "bit": number,
            "flops": flops,
            "complete": True,
            "clock": ",".join(sorted(clocks)),
            "cleared": cleared,
        })

    for group in (unheld, unknown):
        problems.extend(group[:10])
        if len(group) > 10:
            problems.append(f"and {len(group) - 10} more flops alike")

    # Full scan: every flop is on exactly one chain, but for held spares
    missing = []
    spares = []
    for index, (name, cell, _) in enumerate(design.insts):
        if not design.cells[cell]["flop"] or index in on_chain:
            continue
        if spare_pattern and fnmatch.fnmatchcase(name.split("/")[-1], spare_pattern):
            reason = unheld_spare(design, index)
            if reason is None:
                spares.append(index)
                continue
            name = f"{name}, a spare whose {reason},"
        missing.append(name)
    for name in missing[:20]:
        problems.append(f"{name} is on no chain")
    if len(missing) > 20:
        problems.append(f"and {len(missing) - 20} more flops on no chain")
    return chains, spares, problems


# Level of a net driven by a tie cell, None for any other net
def tie_value(design, net):
    source = design.driver.get(net) if net else None
    if source is None or source[0] == "port":
        return None
    index, pin = source
    library = design.cells[design.insts[index][1]]
    function = library["outputs"].get(pin)
    if library["inputs"] or function not in ("0", "1"):
        return None
    return int(function)


# A spare flop off the chains must hold still: shift and data inputs tied
# low, reset tied high and the output open
def unheld_spare(design, index):
    connections = design.insts[index][2]
    for pin, level in (("SCE", 0), ("SCD", 0), ("D", 0), ("RESET_B", 1)):
        if tie_value(design, connections.get(pin)) != level:
            return f"{pin} is on {connections.get(pin) or 'no net'}"
    output = connections.get("Q")
    if output and (design.loads.get(output) or output in design.ports):
        return f"Q drives {output}"
    return None


def stitch_lengths(specs):
    lengths = {}
    for spec in specs:
        path, offsets = spec.rsplit(":", 1)
        for offset in offsets.split(","):
            for line in open(path, errors="replace"):
                match = re.match(r"scan chain (\d+) on \S+: (\d+) flops", line)
                if match:
                    lengths[int(offset) + int(match.group(1))] = int(match.group(2))
    return lengths


def trace(args):
    cells = read_liberty(args.liberty)
    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} does not exist")
        for name, module in read_verilog(path).items():
            # A black box declaration gives way to the netlist of the module
            if name not in modules or len(module.instances) > len(modules[name].instances):
                modules[name] = module
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
    for name in args.require:
        if name not in modules:
            raise NetlistError(f"no netlist holds the module {name}")
    design = Design(modules, args.top, cells)
    cleared_inputs = {"scan_mode": 1, "scan_en": 1, "rst_n": 0, "rp_rst_n": 1}
    chains, spares, problems = trace_chains(design, cleared_inputs, args.spare_pattern)

    # Lengths from the stitch, where its report is given
    stitched = stitch_lengths(args.stitch_report)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"netlists: {' '.join(args.netlist)}", f"chains: {len(chains)}", ""]
    lines.append(f"{'chain':>5} {'clock':<8} {'flops':>5} {'stitch':>6} {'cleared':>7}  first flop / last flop")
    for chain in chains:
        flops = chain["flops"]
        count = len(flops)
        stitch = stitched.get(chain["bit"])
        if stitch is not None and stitch != count and chain["complete"]:
            problems.append(f"chain {chain['bit']}: {count} flops in the netlist, {stitch} in the stitch report")
        first = design.insts[flops[0]][0] if flops else "-"
        last = design.insts[flops[-1]][0] if flops else "-"
        cleared = sum(chain.get("cleared", []))
        lines.append(f"{chain['bit']:>5} {chain.get('clock', '?'):<8} {count:>5} {stitch if stitch is not None else '-':>6} "
                     f"{cleared:>7}  {first} / {last}")
    lines.append("")
    lines.append(f"flops on chains: {sum(len(chain['flops']) for chain in chains)}")
    lines.append(f"longest chain: {max((len(chain['flops']) for chain in chains), default=0)} (limit {MAX_LENGTH})")
    lines.append(f"stitch report: {', '.join(args.stitch_report) if args.stitch_report else 'none'}")
    lines.append(f"held spare flops off the chains: {len(spares)}")
    lines.extend(f"  {design.insts[index][0]}" for index in spares)
    lines.append("")
    lines.extend(f"FAIL {problem}" for problem in problems)
    lines.append("TRACE FAIL" if problems else "TRACE PASS")
    (out / "chains.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Inputs of the testbench
    with open(out / "chain_length.mem", "w") as handle:
        for chain in chains:
            handle.write(f"{len(chain['flops']):03x}\n")
    with open(out / "chain_clear.mem", "w") as handle:
        for chain in chains:
            mask = chain.get("cleared", []) + [0] * (MAX_LENGTH - len(chain.get("cleared", [])))
            handle.write("".join(str(bit) for bit in reversed(mask[:MAX_LENGTH])) + "\n")
    # Last stages of the reset synchronizers, whose shifted values the bench counts
    watches = [(chain["bit"], position) for chain in chains for position, index in enumerate(chain["flops"])
               if RESET_LAST.search(design.insts[index][0])]
    with open(out / "chain_watch.mem", "w") as handle:
        for bit, position in watches[:8]:
            handle.write(f"{bit << 12 | position:05x}\n")
        if not watches:
            handle.write("fffff\n")
    for bit, position in watches:
        name = design.insts[chains[bit]["flops"][position]][0]
        print(f"reset synchronizer {name}: chain {bit}, position {position}")
    summary = [{"bit": chain["bit"], "length": len(chain["flops"]), "clock": chain.get("clock"),
                "names": [design.insts[index][0] for index in chain["flops"]]} for chain in chains]
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if problems else 0


# Faulty copies of a netlist for the checks to reject
def edit_pin(text, instance, pin, replacement):
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\((?:[^;]*?))\.(" + pin + r")\(([^()]*)\)", re.DOTALL)
    match = pattern.search(text)
    if not match:
        raise NetlistError(f"no pin {pin} on {instance}")
    return text[:match.start()] + match.group(1) + f".{pin}({replacement})" + text[match.end():], match.group(3).strip()


def cut(args):
    text = Path(args.netlist).read_text()
    chains = json.loads(Path(args.chains).read_text())
    chain = next(item for item in chains if item["bit"] == args.chain)
    victim = chain["names"][len(chain["names"]) // 2]
    local = victim.split("/")[-1]
    escaped = "\\" + local if not re.fullmatch(r"[A-Za-z_][\w$]*", local) else local
    text, old = edit_pin(text, escaped + " ", "SCD", "1'b0")
    Path(args.out).write_text(text)
    print(f"cut chain {args.chain} at {victim}: SCD was {old}, now tied low")
    return 0


def register_reset(args):
    # Every load of rst_n takes a register on a chain instead, as if the
    # partition reset were registered at its port
    text = Path(args.netlist).read_text()
    text, count = re.subn(r"\(rst_n\)", f"({args.register})", text)
    if not count:
        raise NetlistError("no cell takes rst_n")
    Path(args.out).write_text(text)
    print(f"{count} loads of rst_n now take {args.register}")
    return 0


def unbypass(args):
    # The scan_mode bypass of a reset synchronizer made to pick its last flop
    # in both modes, as if the bypass sat ahead of that flop
    text = Path(args.netlist).read_text()
    net = "\\" + args.register + " "
    pattern = re.compile(r"(sg13g2_mux2_\d+\s+(\S+)\s*\(\.A0\(" + re.escape(net) + r"\),\s*\.A1\()([^()]*)(\))")
    match = pattern.search(text)
    if not match:
        raise NetlistError(f"no multiplexer takes {args.register} on A0")
    text = text[:match.start()] + match.group(1) + net + match.group(4) + text[match.end():]
    Path(args.out).write_text(text)
    print(f"bypass {match.group(2)} takes {args.register} in place of {match.group(3).strip()}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--require", action="append", default=[])
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--stitch-report", action="append", default=[], help="LOG:OFFSET[,OFFSET...]")
    command.add_argument("--spare-pattern", default="spare_*",
                         help="instance name of a spare flop, which may stay off the chains while held")
    command.add_argument("--out", required=True)

    command = commands.add_parser("cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("register-reset")
    command.add_argument("--netlist", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("unbypass")
    command.add_argument("--netlist", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        commands_by_name = {"trace": trace, "cut": cut, "register-reset": register_reset, "unbypass": unbypass}
        return commands_by_name[args.command](args)
    except (NetlistError, OSError, StopIteration) as error:
        print(f"TRACE FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
