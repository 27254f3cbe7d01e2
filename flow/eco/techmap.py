"""Rebuild the gates of an ECO cone from the cells that the spare clusters hold."""
import itertools
import os
import random
import re

# The search makes no use of BLAS, whose threads would only take cores
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy

BOUND = 4
# Truth tables are held in 64-bit words
WIDEST = 6


class MapError(Exception):
    pass


# Liberty function strings
def python_expression(function, names=None):
    """Python form of a Liberty function. Pin names are looked up in names
    where it is given, and constant 1 becomes the word 'full'."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Precedence from loose to tight: or, and (also by juxtaposition), xor, not
    def parse_or():
        text = parse_and()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {parse_and()})"
        return text

    def parse_and():
        text = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {parse_xor()})"
        return text

    def parse_xor():
        text = parse_not()
        while peek() == "^":
            take()
            text = f"({text} ^ {parse_not()})"
        return text

    def parse_not():
        if peek() == "!":
            take()
            return f"(~{parse_not()})"
        token = take()
        if token == "(":
            text = parse_or()
            if take() != ")":
                raise MapError(f"unbalanced function {function!r}")
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "full"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            text = names[token] if names is not None else token
        else:
            raise MapError(f"function {function!r} not understood")
        while peek() == "'":
            take()
            text = f"(~{text})"
        return text

    text = parse_or()
    if peek() is not None:
        raise MapError(f"function {function!r} not understood")
    return text


def compile_function(function, pins):
    """Function of the pins, in order, as a callable over integers or numpy words."""
    names = {pin: f"p{index}" for index, pin in enumerate(pins)}
    for name in re.findall(r"[A-Za-z_][\w\[\]]*", function):
        if name not in names:
            raise MapError(f"function {function!r} reads {name}, which is no input pin")
    arguments = ", ".join(["full"] + list(names.values()))
    return eval(f"lambda {arguments}: ({python_expression(function, names)}) & full")


def tables(count):
    """Truth tables of the inputs, and the word of all ones."""
    rows = 1 << count
    full = (1 << rows) - 1
    projections = []
    for index in range(count):
        value = 0
        for row in range(rows):
            if row >> index & 1:
                value |= 1 << row
        projections.append(value)
    return projections, full


def truth_table(function, pins):
    projections, full = tables(len(pins))
    return compile_function(function, pins)(full, *projections)


class Cell:
    def __init__(self, name, entry):
        outputs = [(pin, function) for pin, function in entry["outputs"].items() if function]
        if len(outputs) != 1:
            raise MapError(f"cell {name} has {len(outputs)} output functions, and only cells of one output are mapped onto")
        self.name = name
        self.inputs = list(entry["inputs"])
        self.output, self.text = outputs[0]
        self.function = compile_function(self.text, self.inputs)
        self.table = truth_table(self.text, self.inputs)

        # Pins that may swap without changing the function
        projections, full = tables(len(self.inputs))
        group = list(range(len(self.inputs)))
        for first, second in itertools.combinations(range(len(self.inputs)), 2):
            swapped = list(projections)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if self.function(full, *swapped) == self.table:
                old, new = group[second], group[first]
                group = [new if member == old else member for member in group]
        self.group = group


# Circuit search
class Mapper:
    def __init__(self, library, names, bound=BOUND):
        self.library = library
        self.bound = bound
        self.names = []
        self.cells = []
        self.flops = []
        for name in names:
            if name in self.names:
                continue
            if name not in library:
                raise MapError(f"cell {name} is in no Liberty file")
            self.names.append(name)
            if library[name]["state"]:
                self.flops.append(name)
            else:
                self.cells.append(Cell(name, library[name]))
        self.assignment_cache = {}
        self.circuits = {}

    def assignments(self, cell, size, free):
        """Signal indices for the free pins of a cell, one row per choice,
        with symmetric pins in non-decreasing order."""
        key = (cell.name, size, free)
        if key not in self.assignment_cache:
            rows = []
            for choice in itertools.product(range(size), repeat=len(free)):
                ordered = True
                for left, right in itertools.combinations(range(len(free)), 2):
                    if cell.group[free[left]] == cell.group[free[right]] and choice[left] > choice[right]:
                        ordered = False
                        break
                if ordered:
                    rows.append(choice)
            self.assignment_cache[key] = numpy.array(rows, dtype=numpy.int64).reshape(len(rows), len(free))
        return self.assignment_cache[key]

    def held_pin_sets(self, cell):
        """Nonempty sets of pins that the cell before the last may drive,
        one of each symmetric kind."""
        sets = []
        count = len(cell.inputs)
        for size in range(1, count + 1):
            for pins in itertools.combinations(range(count), size):
                canonical = True
                for pin in pins:
                    earlier = [other for other in range(pin) if cell.group[other] == cell.group[pin]]
                    if any(other not in pins for other in earlier):
                        canonical = False
                if canonical:
                    sets.append(pins)
        return sets

    def outputs(self, signals, full):
        """Output of every single cell over the signals, one row a state and
        one column a choice of inputs, and the column where each cell starts."""
        blocks = []
        starts = []
        column = 0
        for cell in self.cells:
            rows = self.assignments(cell, signals.shape[1], tuple(range(len(cell.inputs))))
            values = cell.function(full, *(signals[:, rows[:, pin]] for pin in range(len(cell.inputs))))
            blocks.append(numpy.broadcast_to(values, (signals.shape[0], len(rows))))
            starts.append(column)
            column += len(rows)
        return numpy.concatenate(blocks, axis=1), starts

    def origin(self, starts, column, size):
        for index in reversed(range(len(self.cells))):
            if column >= starts[index]:
                cell = self.cells[index]
                rows = self.assignments(cell, size, tuple(range(len(cell.inputs))))
                return index, tuple(int(value) for value in rows[column - starts[index]])
        raise AssertionError(column)

    def finish(self, target, base, states, full):
        """First circuit that ends in two more cells over one of the states,
        the last one reading the one before it."""
        size = len(base) + len(states[0][0])
        # States go in chunks of about four million words, to bound the memory
        columns = sum(len(self.assignments(cell, size, tuple(range(len(cell.inputs))))) for cell in self.cells)
        step = max(1, (1 << 22) // max(1, columns))
        for first in range(0, len(states), step):
            steps = self.finish_chunk(target, base, states[first:first + step], full)
            if steps is not None:
                return steps
        return None

    def finish_chunk(self, target, base, states, full):
        size = len(base) + len(states[0][0])
        signals = numpy.array([base + list(values) for values, _ in states], dtype=numpy.uint64)
        word = numpy.uint64(full)
        before, starts = self.outputs(signals, word)
        # Sorted copies serve the exact look-ups. The sort is stable, so that
        # equal values keep the order in which the tie-break takes them.
        order = numpy.argsort(before, axis=1, kind="stable")
        ranked = numpy.take_along_axis(before, order, axis=1)
        best = None
        for cell_index, cell in enumerate(self.cells):
            for held_index, held in enumerate(self.held_pin_sets(cell)):
                free = tuple(pin for pin in range(len(cell.inputs)) if pin not in held)
                rows = self.assignments(cell, size, free)
                low = []
                high = []
                for pin in range(len(cell.inputs)):
                    if pin in held:
                        low.append(numpy.uint64(0))
                        high.append(word)
                    else:
                        column = signals[:, rows[:, free.index(pin)]]
                        low.append(column)
                        high.append(column)
                shape = (len(states), len(rows))
                out_low = numpy.broadcast_to(cell.function(word, *low), shape)
                out_high = numpy.broadcast_to(cell.function(word, *high), shape)
                care = out_low ^ out_high
                wanted = (out_low ^ numpy.uint64(target)) & care
                usable = (care != 0) & (((out_low ^ numpy.uint64(target)) & ~care & word) == 0)
                state_hits, row_hits = numpy.nonzero(usable)
                if not len(state_hits):
                    continue
                masks = care[state_hits, row_hits]
                values = wanted[state_hits, row_hits]
                exact = masks == word
                found = None

                # Every row of the table is given: binary search in the sorted outputs
                lower = numpy.zeros(len(state_hits), dtype=numpy.int64)
                upper = numpy.full(len(state_hits), before.shape[1], dtype=numpy.int64)
                while True:
                    open_rows = lower < upper
                    if not open_rows.any():
                        break
                    middle = (lower + upper) // 2
                    probe = ranked[state_hits, numpy.minimum(middle, before.shape[1] - 1)]
                    below = open_rows & (probe < values)
                    lower = numpy.where(below, middle + 1, lower)
                    upper = numpy.where(open_rows & ~below, middle, upper)
                inside = numpy.minimum(lower, before.shape[1] - 1)
                equal = exact & (lower < before.shape[1]) & (ranked[state_hits, inside] == values)
                first_exact = numpy.nonzero(equal)[0]
                limit = int(first_exact[0]) if len(first_exact) else len(state_hits)
                if len(first_exact):
                    found = (limit, int(order[state_hits[limit], inside[limit]]))

                # Rows left open: compare under the mask, up to the first exact hit
                partial = numpy.nonzero(~exact[:limit])[0]
                for chunk in range(0, len(partial), 4096):
                    picked = partial[chunk:chunk + 4096]
                    match = (before[state_hits[picked]] & masks[picked][:, None]) == values[picked][:, None]
                    hits = numpy.nonzero(match.any(axis=1))[0]
                    if len(hits):
                        found = (int(picked[hits[0]]), int(numpy.argmax(match[hits[0]])))
                        break
                if found is None:
                    continue
                candidate, column = found
                key = (int(state_hits[candidate]), cell_index, held_index, int(row_hits[candidate]))
                if best is None or key < best[0]:
                    best = (key, cell_index, held, free, tuple(int(value) for value in rows[row_hits[candidate]]),
                            self.origin(starts, column, size))
        if best is None:
            return None
        key, cell_index, held, free, choice, (before_index, before_sources) = best
        values, steps = states[key[0]]
        steps = list(steps) + [(before_index, before_sources)]
        sources = []
        for pin in range(len(self.cells[cell_index].inputs)):
            sources.append(size if pin in held else choice[free.index(pin)])
        return steps + [(cell_index, tuple(sources))]

    def expand(self, base, states, full):
        """States of one cell more, each a new set of functions."""
        size = len(base) + len(states[0][0])
        seen = set()
        grown = []
        for first in range(0, len(states), 2048):
            batch = states[first:first + 2048]
            signals = numpy.array([base + list(values) for values, _ in batch], dtype=numpy.uint64)
            values_all, starts = self.outputs(signals, numpy.uint64(full))
            for row, (values, steps) in enumerate(batch):
                known = set(base) | set(values)
                unique, firsts = numpy.unique(values_all[row], return_index=True)
                for column in sorted(int(first) for first, value in zip(firsts, unique) if int(value) not in known):
                    value = int(values_all[row, column])
                    key = frozenset(values + (value,))
                    if key in seen:
                        continue
                    seen.add(key)
                    grown.append((values + (value,), steps + (self.origin(starts, column, size),)))
        return grown

    def search(self, target, count):
        """Fewest cells that build the truth table from count inputs and the
        constants. Ties go to the first circuit in a fixed order: cells as
        listed, and on each pin the inputs, then 0 and 1, then earlier cells.
        Returns the steps (cell index, source indices) and the output index."""
        projections, full = tables(count)
        base = projections + [0, full]
        if target in base:
            return [], base.index(target)
        signals = numpy.array([base], dtype=numpy.uint64)
        values, starts = self.outputs(signals, numpy.uint64(full))
        hits = numpy.nonzero(values[0] == numpy.uint64(target))[0]
        if len(hits):
            return [self.origin(starts, int(hits[0]), len(base))], len(base)
        states = [((), ())]
        for cells in range(2, self.bound + 1):
            if not states:
                break
            steps = self.finish(target, base, states, full)
            if steps is not None:
                return steps, len(base) + len(steps) - 1
            if cells < self.bound:
                states = self.expand(base, states, full)
        return None

    def circuit(self, master, output):
        """Circuit of listed cells for one output of a cell, or None."""
        key = (master, output)
        if key not in self.circuits:
            entry = self.library[master]
            inputs = list(entry["inputs"])
            if len(inputs) > WIDEST:
                raise MapError(f"cell {master} has {len(inputs)} inputs, more than the {WIDEST} that the search takes")
            table = truth_table(entry["outputs"][output], inputs)
            self.circuits[key] = self.search(table, len(inputs))
        return self.circuits[key]

    def flop(self, master):
        """Listed state cell that can stand in for the register's own cell,
        with the pins that it adds held low."""
        if master in self.names:
            return master
        for name in self.flops:
            if same_register(self.library[master], self.library[name]):
                return name
        return None

    def map_gate(self, name, master, pins, taken):
        """Gates of listed cells for one gate, and the nets that become wires."""
        if master in self.names:
            return [(name, master, dict(pins))], {}
        entry = self.library[master]
        gates = []
        wires = {}
        for output, function in entry["outputs"].items():
            if output not in pins or function is None:
                continue
            found = self.circuit(master, output)
            if found is None:
                raise MapError(f"no circuit of up to {self.bound} cells of {' '.join(self.names)} builds {master}")
            steps, result = found
            sources = [pins[pin] if pin in pins else None for pin in entry["inputs"]]
            if None in sources:
                raise MapError(f"gate {name} ({master}) has an open input")
            sources += ["1'b0", "1'b1"]
            for index, (cell_index, chosen) in enumerate(steps):
                cell = self.cells[cell_index]
                if index == len(steps) - 1:
                    net = pins[output]
                else:
                    net = fresh(f"{name}_n", taken)
                gate = {pin: sources[source] for pin, source in zip(cell.inputs, chosen)}
                gate[cell.output] = net
                gates.append((fresh(f"{name}_m", taken), cell.name, gate))
                sources.append(net)
            if not steps:
                wires[pins[output]] = sources[result]
        return gates, wires


def fresh(prefix, taken):
    index = 1
    while f"{prefix}{index}" in taken:
        index += 1
    name = f"{prefix}{index}"
    taken.add(name)
    return name


def same_register(original, candidate):
    """The candidate flop behaves as the original one once its extra inputs
    are held low, and gives the same outputs."""
    first = original.get("ff")
    second = candidate.get("ff")
    if not first or not second:
        return False
    if any(pin not in candidate["inputs"] for pin in original["inputs"]):
        return False
    for pin, function in original["outputs"].items():
        if candidate["outputs"].get(pin) != function:
            return False
    if original.get("clocks", []) != candidate.get("clocks", []):
        return False
    pins = list(candidate["inputs"])
    projections, full = tables(len(pins))
    values = dict(zip(pins, projections))
    for pin in pins:
        if pin not in original["inputs"]:
            values[pin] = 0
    for attribute in ("clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2"):
        left = first.get(attribute)
        right = second.get(attribute)
        if (left is None) != (right is None):
            return False
        if left is None:
            continue
        if attribute.startswith("clear_preset"):
            if left != right:
                return False
            continue
        try:
            if evaluate_text(left, values, full) != evaluate_text(right, values, full):
                return False
        except (MapError, NameError, SyntaxError):
            return False
    return True


def evaluate_text(function, values, full):
    names = {name: name for name in values}
    return eval(python_expression(function, names), {"full": full}, values) & full


# Cone proof
def cone_values(library, gates, leaf_values, full):
    """Values of every net that the gates drive, over the leaf values."""
    driver = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                driver[net] = (name, master, pins, pin)
    values = dict(leaf_values)
    values.update({"1'b0": 0, "1'h0": 0, "1'b1": full, "1'h1": full})
    functions = {}
    # Each gate pushes its inputs once, so a longer stack means a loop
    limit = sum(len(pins) for _, _, pins in gates) + 1

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driver:
                raise MapError(f"net {current} has no driver in the cone and is no leaf")
            name, master, pins, output = driver[current]
            inputs = [pin for pin in library[master]["inputs"] if pin in pins]
            missing = [pins[pin] for pin in inputs if pins[pin] not in values]
            if missing:
                if len(stack) > limit:
                    raise MapError(f"the cone has a loop through {current}")
                stack.extend(missing)
                continue
            key = (master, output)
            if key not in functions:
                functions[key] = compile_function(library[master]["outputs"][output], inputs)
            values[current] = functions[key](full, *(values[pins[pin]] for pin in inputs))
            stack.pop()
        return values[net]

    return value


def prove(library, original, mapped, leaves, ends, wires, rounds=16, seed=1):
    """Compare the mapped cone with the original at every end. Returns the
    number of vectors and whether they were all of them, and raises MapError
    at the first end that differs."""
    leaves = sorted(leaves)
    if len(leaves) <= 16:
        projections, full = tables(len(leaves))
        leaf_values = dict(zip(leaves, projections))
        vectors, exhaustive = 1 << len(leaves), True
    else:
        generator = random.Random(seed)
        vectors, exhaustive = rounds * 64, False
        full = (1 << vectors) - 1
        leaf_values = {leaf: generator.getrandbits(vectors) for leaf in leaves}
    before = cone_values(library, original, leaf_values, full)
    after = cone_values(library, mapped, leaf_values, full)
    for label, net in ends:
        target = net
        while target in wires:
            target = wires[target]
        if before(net) != after(target):
            raise MapError(f"the mapped cone differs from the synthesized one at {label}")
    return vectors, exhaustive
