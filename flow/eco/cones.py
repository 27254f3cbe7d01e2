#!/usr/bin/env python3
"""Compare the next-state logic of two flat netlists, and write the cones of
the registers that changed for the layout ECO."""
import argparse
import fnmatch
import random
import re
import sys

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
            start = found.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "state": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                depth = 1
                index = pin.end()
                while depth:
                    char = body[index]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    index += 1
                pin_body = body[pin.end():index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) in ("input", "inout"):
                    cell["inputs"].append(pin.group(1))
            # Macros have bus pins, and count as state
            if re.search(r"\n\s*bus\s*\(", body):
                cell["state"] = True
            if any(function and re.search(r"\bIQN?\b", function) for function in cell["outputs"].values()):
                cell["state"] = True
            cells[name] = cell
    return cells


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), function, "eval")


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
        for name, (master, pins) in self.instances.items():
            if master not in library:
                raise SystemExit(f"FAIL {path}: cell {master} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if pin in library[master]["outputs"]:
                    self.driver[net] = (name, pin)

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
        memo[current] = eval(functions[function], {}, values) & MASK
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


def cone(design, nets, reuse):
    """Gates behind the nets, up to state cells, ports, constants and nets
    that the layout already has."""
    gates = []
    leaves = set()
    seen = set()
    ends = {design.resolve(net) for net in nets}
    stack = list(ends)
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
            leaves.add((net, ("net", reuse[net])))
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
    """Nets of the new netlist whose function a layout net already has."""
    new_nets = [net for net in new.driver if not new.is_state(new.driver[net][0])]
    layout_nets = [net for net in layout.driver if not layout.is_state(layout.driver[net][0])]
    table = {}
    new_values = signatures(new, new_nets, table, rounds, seed)
    layout_values = signatures(layout, layout_nets, table, rounds, seed)
    fanout = loads(layout)
    best = {}
    for net in layout_nets:
        value = layout_values[net]
        # Constants are left to the new gates
        if all(word in (0, MASK) for word in value) and len(set(value)) == 1:
            continue
        if fanout.get(net, 0) >= max_fanout:
            continue
        if value not in best or fanout.get(net, 0) < fanout.get(best[value], 0):
            best[value] = net
    return {net: best[new_values[net]] for net in new_nets if new_values[net] in best}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--frozen", required=True, help="netlist that the frozen layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="registers that must be the only ones to change")
    parser.add_argument("--out", help="cone file for the layout script")
    parser.add_argument("--layout", help="netlist of the frozen layout, whose nets the cones may reuse")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output port that the layout rewires (scan), left out of the comparison")
    parser.add_argument("--spare", action="append", default=[],
                        help="register of the layout's spare cells, held apart while its outputs stay open")
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    frozen = Design(args.frozen, library)
    new = Design(args.new, library)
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
    for name in only:
        print("in one netlist only:", name)
    for point in differ:
        print("changed:", " ".join(point[1:]))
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
        if changed_registers != expected:
            print(f"FAIL changed registers {changed_registers}, expected {expected}")
            status = 1
    if not differ and args.out:
        print("FAIL nothing changed, so there is no ECO to make")
        status = 1
    if status or not args.out:
        if not status:
            print("PASS")
        return status

    # Cone file: one line a gate, a leaf or a changed pin
    ends = [(point[1], point[2], new.instances[point[1]][1][point[2]]) for point in differ]
    reuse = {}
    if args.layout:
        reuse = reusable(new, Design(args.layout, library), args.max_fanout, args.rounds, args.seed)
    gates, leaves = cone(new, [net for _, _, net in ends], reuse)
    with open(args.out, "w") as out:
        for name, pin, net in ends:
            out.write(f"endpoint {name} {pin} {new.resolve(net)}\n")
        for net, key in leaves:
            out.write(f"leaf {net} {' '.join(key)}\n")
        for name in gates:
            master, pins = new.instances[name]
            connections = " ".join(f"{pin}={new.resolve(net)}" for pin, net in sorted(pins.items()))
            out.write(f"gate {name} {master} {connections}\n")
    print(f"cone: {len(ends)} endpoints, {len(gates)} gates, {len(leaves)} leaves, written to {args.out}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
