#!/usr/bin/env python3
"""Compare the next-state logic of two flat netlists, and write the cones of
the registers that changed for the layout ECO."""
import argparse
import fnmatch
import random
import re
import sys

import techmap

MASK = (1 << 64) - 1


# Liberty: pin directions and functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = found.group(1)
            if name in cells:
                continue
            body = text[found.end():block_end(text, found.end())]
            # The scan model repeats the pins, and is left out
            test = re.search(r"\n\s*test_cell\s*\(\s*\)\s*\{", body)
            if test:
                end = block_end(body, test.end())
                body = body[:test.start()] + body[end:]
            cell = {"inputs": [], "outputs": {}, "state": False, "clocks": [], "ff": None}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) in ("input", "inout") and pin.group(1) not in cell["inputs"]:
                    cell["inputs"].append(pin.group(1))
                    if re.search(r"\n\s*clock\s*:\s*\"?true", pin_body):
                        cell["clocks"].append(pin.group(1))
            flop = re.search(r"\n\s*ff\s*\([^)]*\)\s*\{", body)
            if flop:
                group = body[flop.end():block_end(body, flop.end())]
                cell["ff"] = {attribute.group(1): attribute.group(2) for attribute in
                              re.finditer(r"\n\s*(\w+)\s*:\s*\"([^\"]*)\"", group)}
            # Macros have bus pins, and count as state
            if re.search(r"\n\s*bus\s*\(", body):
                cell["state"] = True
            if any(function and re.search(r"\bIQN?\b", function) for function in cell["outputs"].values()):
                cell["state"] = True
            cells[name] = cell
    return cells


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return index


def python_function(function):
    return compile(techmap.python_expression(function), function, "eval")


# Flat gate-level netlist
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = {}
    for found in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", module):
        direction = found.group(1)
        for name in found.group(5).split(","):
            name = clean(name)
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    aliases = {}
    for found in re.finditer(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", module):
        aliases[clean(found.group(1))] = clean(found.group(2))
    instances = {}
    statement = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*(?=;)", re.S)
    for found in statement.finditer(module):
        master = found.group(1)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", found.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(found.group(2))] = (master, pins)
    return ports, aliases, instances


class Design:
    def __init__(self, path, library):
        self.ports, aliases, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.aliases = aliases
        self.new_registers = set()
        for name, (master, pins) in self.instances.items():
            if master not in library:
                raise SystemExit(f"FAIL {path}: cell {master} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if pin in library[master]["outputs"]:
                    self.driver[net] = (name, pin)

    def rename(self, old, new):
        self.instances[new] = self.instances.pop(old)
        for net, (name, pin) in self.driver.items():
            if name == old:
                self.driver[net] = (new, pin)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def is_state(self, name):
        return self.library[self.instances[name][0]]["state"]

    def leaf_key(self, net):
        """Name of a cone input that both designs share, or None for a gate."""
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net in self.driver:
            name, pin = self.driver[net]
            if name in self.new_registers:
                return ("register", name, pin)
            if self.is_state(name):
                return ("state", name, pin)
            return None
        if self.ports.get(net) == "input":
            return ("port", net)
        return ("undriven", net)

    def endpoints(self):
        """Inputs of every state cell and macro, and every output port."""
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if not cell["state"]:
                continue
            for pin in cell["inputs"]:
                if pin in pins:
                    points[("pin", name, pin)] = pins[pin]
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def evaluate(design, net, leaves, memo, functions):
    net = design.resolve(net)
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = design.leaf_key(current)
        if key is not None:
            if key[0] == "const":
                memo[current] = MASK if key[1] == "1" else 0
            else:
                memo[current] = leaves(key)
            stack.pop()
            continue
        name, pin = design.driver[current]
        master, pins = design.instances[name]
        missing = [design.resolve(pins[input_pin]) for input_pin in design.library[master]["inputs"]
                   if input_pin in pins and design.resolve(pins[input_pin]) not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {input_pin: memo[design.resolve(pins[input_pin])]
                  for input_pin in design.library[master]["inputs"] if input_pin in pins}
        function = design.library[master]["outputs"][pin]
        if function not in functions:
            functions[function] = python_function(function)
        memo[current] = eval(functions[function], {"full": MASK}, values) & MASK
        stack.pop()
    return memo[net]


def compare(first, second, rounds, seed):
    """Endpoints whose function differs, and endpoints found in one design only."""
    generator = random.Random(seed)
    table = {}

    def leaves(key):
        if key not in table:
            table[key] = generator.getrandbits(64)
        return table[key]

    points_first = first.endpoints()
    points_second = second.endpoints()
    # A scan flop of a routed netlist has more inputs than the plain one, so
    # only the inputs that both have are compared.
    common = sorted(set(points_first) & set(points_second), key=str)
    owners_first = {point[1] for point in points_first}
    owners_second = {point[1] for point in points_second}
    only = sorted(owners_first ^ owners_second)
    differ = set()
    functions = {}
    for _ in range(rounds):
        table.clear()
        memo_first = {}
        memo_second = {}
        for point in common:
            if point in differ:
                continue
            value_first = evaluate(first, points_first[point], leaves, memo_first, functions)
            value_second = evaluate(second, points_second[point], leaves, memo_second, functions)
            if value_first != value_second:
                differ.add(point)
    return sorted(differ, key=str), only, len(common)


def signatures(design, nets, table, rounds, seed):
    """Values of the nets over random leaf vectors that every design shares."""
    generator = random.Random(seed)
    values = {net: [] for net in nets}
    functions = {}
    for round_index in range(rounds):
        def leaves(key):
            if (round_index, key) not in table:
                table[(round_index, key)] = generator.getrandbits(64)
            return table[(round_index, key)]
        memo = {}
        for net in nets:
            values[net].append(evaluate(design, net, leaves, memo, functions))
    return {net: tuple(value) for net, value in values.items()}


def loads(design):
    count = {}
    for master, pins in design.instances.values():
        for pin, net in pins.items():
            if pin in design.library[master]["inputs"]:
                net = design.resolve(net)
                count[net] = count.get(net, 0) + 1
    for port, direction in design.ports.items():
        if direction == "output":
            count[port] = count.get(port, 0) + 1
    return count


def cone(design, nets, reuse, open_nets=()):
    """Gates behind the nets, up to state cells, ports, constants and nets
    that the layout already has. Of the nets themselves, only those in
    open_nets may be taken from the layout."""
    gates = []
    leaves = set()
    seen = set()
    ends = {design.resolve(net) for net in nets} - {design.resolve(net) for net in open_nets}
    stack = sorted({design.resolve(net) for net in nets} | {design.resolve(net) for net in open_nets})
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = design.leaf_key(net)
        if key is not None:
            leaves.add((net, key))
            continue
        if net not in ends and net in reuse:
            leaves.add((net, ("net",) + tuple(reuse[net])))
            continue
        name, _ = design.driver[net]
        if name in gates:
            continue
        gates.append(name)
        master, pins = design.instances[name]
        for pin in design.library[master]["inputs"]:
            if pin in pins:
                stack.append(design.resolve(pins[pin]))
    return gates, sorted(leaves)


def reusable(new, layout, max_fanout, rounds, seed):
    """Nets of the new netlist whose function layout nets already have, with
    those nets."""
    new_nets = [net for net in new.driver if not new.is_state(new.driver[net][0])]
    layout_nets = [net for net in layout.driver if not layout.is_state(layout.driver[net][0])]
    table = {}
    new_values = signatures(new, new_nets, table, rounds, seed)
    layout_values = signatures(layout, layout_nets, table, rounds, seed)
    fanout = loads(layout)
    candidates = {}
    for net in layout_nets:
        value = layout_values[net]
        # Constants are left to the new gates
        if all(word in (0, MASK) for word in value) and len(set(value)) == 1:
            continue
        if fanout.get(net, 0) >= max_fanout:
            continue
        candidates.setdefault(value, []).append(net)
    # Fewest loads first, and the netlist's order among equals
    for nets in candidates.values():
        nets.sort(key=lambda net: fanout.get(net, 0))
    return {net: candidates[new_values[net]] for net in new_nets if new_values[net] in candidates}


def map_cone(library, names, records, registers, ends, leaves, taken, rounds, seed):
    """Gates and registers of the cone rebuilt from the listed cells, and
    the net that each net of the cone became. None after a failure, which
    has been printed."""
    mapper = techmap.Mapper(library, names)

    # First cone end behind which each gate lies, for the messages
    driver = {}
    for record in records:
        _, master, pins = record
        for pin in library[master]["outputs"]:
            if pin in pins:
                driver[pins[pin]] = record
    owner = {}
    for label, net in ends:
        stack = [net]
        while stack:
            record = driver.get(stack.pop())
            if record is None or record[0] in owner:
                continue
            name, master, pins = record
            owner[name] = label
            stack.extend(pins[pin] for pin in library[master]["inputs"] if pin in pins)

    mapped = []
    wires = {}
    for name, master, pins in records:
        try:
            gates, gate_wires = mapper.map_gate(name, master, pins, taken)
        except techmap.MapError as error:
            print(f"FAIL {error}: gate {name} in the cone of {owner.get(name, 'no cone end')}")
            return None
        mapped += gates
        wires.update(gate_wires)

    def through(net):
        while net in wires:
            net = wires[net]
        return net
    mapped = [(name, master, {pin: through(net) for pin, net in pins.items()}) for name, master, pins in mapped]
    flops = []
    for name, master, pins in registers:
        cell = mapper.flop(master)
        if cell is None:
            print(f"FAIL no cell of {' '.join(mapper.names)} stands in for {master}: new register {name}")
            return None
        flops.append((name, cell, {pin: through(net) for pin, net in pins.items()}))

    try:
        vectors, exhaustive = techmap.prove(library, records, mapped, leaves, ends, wires, rounds, seed)
    except techmap.MapError as error:
        print(f"FAIL {error}")
        return None
    print(f"mapped: {len(records)} gates became {len(mapped)} of {', '.join(mapper.names)}")
    kind = "all" if exhaustive else "random"
    print(f"mapped cone equal at {len(ends)} cone ends over {kind} {vectors} vectors of its {len(leaves)} leaves")
    demand = {}
    for _, master, _ in mapped + flops:
        demand[master] = demand.get(master, 0) + 1
    order = [name for name in mapper.names if name in demand] + sorted(name for name in demand if name not in mapper.names)
    print("demand: " + ", ".join(f"{name} {demand[name]}" for name in order))
    return mapped, flops, through


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--frozen", required=True, help="netlist that the frozen layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="registers that must be the only ones to change, new registers included")
    parser.add_argument("--out", help="cone file for the layout script")
    parser.add_argument("--layout", help="netlist of the frozen layout, whose nets the cones may reuse")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output port that the layout rewires (scan), left out of the comparison")
    parser.add_argument("--spare", action="append", default=[],
                        help="register of the layout's spare cells, held apart while its outputs stay open")
    parser.add_argument("--new-register", action="append", default=[], metavar="PATTERN",
                        help="register that only the new netlist holds, whose inputs other than the clock "
                        "become cone ends")
    parser.add_argument("--map-onto", nargs="+", metavar="CELL",
                        help="cells that the cone's gates are rebuilt from, with constants (a new register "
                        "takes the listed flop)")
    parser.add_argument("--renamed", action="append", default=[], metavar="LAYOUTNAME=NEWNAME",
                        help="register of --new that stands for the register of --frozen named NEWNAME")
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    frozen = Design(args.frozen, library)
    new = Design(args.new, library)
    for pair in args.renamed:
        layout_name, _, new_name = pair.partition("=")
        if layout_name not in new.instances or not new_name or new_name in new.instances:
            print(f"FAIL --renamed {pair}: {args.new} must hold {layout_name} and no {new_name or 'second name'}")
            return 1
        new.rename(layout_name, new_name)
        print(f"paired: {layout_name} as {new_name}")
    differ, only, common = compare(frozen, new, args.rounds, args.seed)
    differ = [point for point in differ if not (point[0] == "port" and any(
        fnmatch.fnmatchcase(point[1], pattern) for pattern in args.inserted_port))]
    print(f"endpoints compared: {common}, over {args.rounds * 64} random vectors")

    # Spare flops exist in the layout alone, and count only once they drive something
    def held_spare(name):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare):
            return False
        for design in (frozen, new):
            if name in design.instances:
                master, pins = design.instances[name]
                return not any(pin in library[master]["outputs"] for pin in pins)
        return False
    spares = [name for name in only if held_spare(name)]
    only = [name for name in only if name not in spares]
    if spares:
        print(f"spare flops held apart, their outputs open: {len(spares)}")

    def new_register(name):
        return (name in new.instances and name not in frozen.instances and new.is_state(name)
                and library[new.instances[name][0]]["clocks"]
                and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new_register))
    new_registers = [name for name in only if new_register(name)]
    only = [name for name in only if name not in new_registers]
    for name in only:
        print("in one netlist only:", name)
    for point in differ:
        print("changed:", " ".join(point[1:]))
    for name in new_registers:
        print("new register:", name, new.instances[name][0])
    status = 0
    changed_registers = sorted({point[1] for point in differ if point[0] == "pin"})
    if [point for point in differ if point[0] != "pin"]:
        print("FAIL an output port changed function")
        status = 1
    if only:
        print("FAIL the netlists differ in their registers, macros or ports")
        status = 1
    if args.expect is not None:
        expected = sorted(args.expect)
        found = sorted(changed_registers + new_registers)
        if found != expected:
            print(f"FAIL changed and new registers {found}, expected {expected}")
            status = 1
    if not differ and not new_registers and args.out:
        print("FAIL nothing changed, so there is no ECO to make")
        status = 1
    if status or not args.out:
        if not status:
            print("PASS")
        return status

    # Cone ends: the changed pins, and the new registers' inputs
    new.new_registers = set(new_registers)
    ends = [(point[1], point[2], new.instances[point[1]][1][point[2]]) for point in differ]
    register_ends = []
    for name in new_registers:
        master, pins = new.instances[name]
        for pin in library[master]["inputs"]:
            if pin in pins and pin not in library[master]["clocks"]:
                register_ends.append((name, pin, pins[pin]))
    reuse = {}
    if args.layout:
        reuse = reusable(new, Design(args.layout, library), args.max_fanout, args.rounds, args.seed)
    gates, leaves = cone(new, [net for _, _, net in ends], reuse, [net for _, _, net in register_ends])
    records = [(name, new.instances[name][0], {pin: new.resolve(net) for pin, net in new.instances[name][1].items()})
               for name in gates]
    registers = [(name, new.instances[name][0], {pin: new.resolve(net) for pin, net in new.instances[name][1].items()})
                 for name in new_registers]

    # Gates rebuilt from the cells that the spare clusters hold
    through = new.resolve
    if args.map_onto:
        taken = set(new.instances) | set(new.ports) | set(new.aliases)
        for _, pins in new.instances.values():
            taken.update(new.resolve(net) for net in pins.values())
        cone_ends = [(f"{name} {pin}", new.resolve(net)) for name, pin, net in ends + register_ends]
        leaf_nets = [net for net, key in leaves if key[0] != "const"]
        result = map_cone(library, args.map_onto, records, registers, cone_ends, leaf_nets, taken,
                          args.rounds, args.seed)
        if result is None:
            return 1
        records, registers, mapped_net = result
        through = lambda net: mapped_net(new.resolve(net))
        used = {net for _, _, pins in records + registers for net in pins.values()}
        used.update(through(net) for _, _, net in ends)
        for net, value in (("1'b0", "0"), ("1'b1", "1")):
            if net in used and not any(leaf == net for leaf, _ in leaves):
                leaves.append((net, ("const", value)))
        leaves.sort()

    # Cone file: one line a changed pin, a new register, a leaf or a gate
    with open(args.out, "w") as out:
        for name, pin, net in ends:
            out.write(f"endpoint {name} {pin} {through(net)}\n")
        for name, master, pins in registers:
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            out.write(f"register {name} {master} {connections}\n")
        for net, key in leaves:
            out.write(f"leaf {net} {' '.join(key)}\n")
        for name, master, pins in records:
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            out.write(f"gate {name} {master} {connections}\n")
    registers_text = f"{len(registers)} new registers, " if registers else ""
    print(f"cone: {len(ends)} endpoints, {registers_text}{len(records)} gates, {len(leaves)} leaves, "
          f"written to {args.out}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
