#!/usr/bin/env python3
"""Checks of the cone mapping: a cone of cells that the spare clusters lack
is rebuilt and proven, and every corrupted copy of it must fail the proof."""
import argparse
import sys

import cones
import techmap

CLUSTER = ["sg13g2_sdfrbpq_1", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_nor2_1",
           "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_xnor2_1"]

# Every gate output is a cone end, so that no corruption is masked
CONE = [
    ("g_nand2b", "sg13g2_nand2b_1", {"A_N": "a", "B": "b", "Y": "y_nand2b"}),
    ("g_a22oi", "sg13g2_a22oi_1", {"A1": "a", "A2": "b", "B1": "c", "B2": "d", "Y": "y_a22oi"}),
    ("g_xor2", "sg13g2_xor2_1", {"A": "y_nand2b", "B": "c", "X": "y_xor2"}),
    ("g_a221oi", "sg13g2_a221oi_1", {"A1": "a", "A2": "b", "B1": "c", "B2": "d", "C1": "e", "Y": "y_a221oi"}),
    ("g_mux4", "sg13g2_mux4_1", {"A0": "a", "A1": "b", "A2": "c", "A3": "d", "S0": "e", "S1": "y_buf",
                                 "X": "y_mux4"}),
    ("g_buf", "sg13g2_buf_1", {"A": "f", "X": "y_buf"}),
    ("g_or4", "sg13g2_or4_1", {"A": "a", "B": "y_buf", "C": "c", "D": "y_a22oi", "X": "y_or4"}),
    ("g_nand2", "sg13g2_nand2_1", {"A": "y_or4", "B": "y_xor2", "Y": "y_nand2"}),
]
LEAVES = ["a", "b", "c", "d", "e", "f"]
ENDS = [(pins[pin], pins[pin]) for _, master, pins in CONE for pin in pins if pin in ("X", "Y")]


def map_cone(library, names):
    mapper = techmap.Mapper(library, names)
    taken = set()
    mapped = []
    wires = {}
    for name, master, pins in CONE:
        gates, gate_wires = mapper.map_gate(name, master, pins, taken)
        mapped += gates
        wires.update(gate_wires)

    def through(net):
        while net in wires:
            net = wires[net]
        return net
    return mapper, [(name, master, {pin: through(net) for pin, net in pins.items()}) for name, master, pins in mapped], wires


def corruptions(library, mapper, gate):
    """Copies of one gate with another function: a listed cell of the same
    pins, else two inputs swapped, else one input tied to a constant."""
    name, master, pins = gate
    cell = next(cell for cell in mapper.cells if cell.name == master)
    for other in mapper.cells:
        if other.name != master and other.inputs == cell.inputs and other.output == cell.output \
                and other.table != cell.table:
            yield f"{master} swapped for {other.name}", (name, other.name, dict(pins))
            return
    for first in range(len(cell.inputs)):
        for second in range(first + 1, len(cell.inputs)):
            left, right = cell.inputs[first], cell.inputs[second]
            if cell.group[first] != cell.group[second] and pins[left] != pins[right]:
                swapped = dict(pins)
                swapped[left], swapped[right] = pins[right], pins[left]
                yield f"{left} and {right} of {master} swapped", (name, master, swapped)
                return
    tied = dict(pins)
    pin = cell.inputs[0]
    tied[pin] = "1'b0" if pins[pin] != "1'b0" else "1'b1"
    yield f"{pin} of {master} tied to {tied[pin]}", (name, master, tied)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()
    library = cones.read_liberty(args.lib)
    failures = 0

    def check(condition, text):
        nonlocal failures
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            failures += 1

    # Functions in the Liberty forms that the kit uses
    values = {"A": 0b1100, "B": 0b1010}
    check(techmap.evaluate_text("A'", values, 0b1111) == 0b0011, "postfix inversion")
    check(techmap.evaluate_text("(A^B)", values, 0b1111) == 0b0110, "exclusive or")
    check(techmap.evaluate_text("A B + 1", values, 0b1111) == 0b1111, "juxtaposition and constants")

    # Mapping and proof of the cone
    mapper, mapped, wires = map_cone(library, CLUSTER)
    check(all(master in CLUSTER for _, master, _ in mapped), f"{len(mapped)} gates, all of cluster cells")
    check(wires == {"y_buf": "f"}, "the buffer became a wire")
    vectors, exhaustive = techmap.prove(library, CONE, mapped, LEAVES, ENDS, wires)
    check(exhaustive and vectors == 64, f"mapped cone proven over all {vectors} vectors")
    for name, master, pins in mapped:
        print(f"  {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))

    # Every mapped gate, corrupted in turn, must fail the proof
    caught = 0
    for index, gate in enumerate(mapped):
        for text, corrupted in corruptions(library, mapper, gate):
            copy = list(mapped)
            copy[index] = corrupted
            try:
                techmap.prove(library, CONE, copy, LEAVES, ENDS, wires)
                check(False, f"{gate[0]}: {text}, and the proof passed")
            except techmap.MapError as error:
                caught += 1
                print(f"  {gate[0]}: {text}: {error}")
    check(caught == len(mapped), f"{caught} of {len(mapped)} corrupted cones failed the proof")

    # A cone of more than 16 leaves is compared over random vectors
    wide = [(f"w{index}", "sg13g2_a22oi_1", {"A1": f"l{4 * index}", "A2": f"l{4 * index + 1}",
                                              "B1": f"l{4 * index + 2}", "B2": f"l{4 * index + 3}",
                                              "Y": f"v{index}"}) for index in range(4)]
    wide.append(("w4", "sg13g2_nand4_1", {"A": "v0", "B": "v1", "C": "v2", "D": "l16", "Y": "v4"}))
    wide.append(("w5", "sg13g2_nor2b_1", {"A": "v4", "B_N": "v3", "Y": "v5"}))
    wide_leaves = [f"l{index}" for index in range(17)]
    wide_ends = [("v5", "v5")]
    wide_mapped = []
    for name, master, pins in wide:
        wide_mapped += mapper.map_gate(name, master, pins, set())[0]
    vectors, exhaustive = techmap.prove(library, wide, wide_mapped, wide_leaves, wide_ends, {})
    check(not exhaustive and vectors == 1024, f"cone of 17 leaves proven over {vectors} random vectors")
    corrupted = [(name, master, dict(pins, A0=pins["A1"], A1=pins["A0"])) if master == "sg13g2_mux2_1"
                 and name.startswith("w5") else (name, master, pins) for name, master, pins in wide_mapped]
    try:
        techmap.prove(library, wide, corrupted, wide_leaves, wide_ends, {})
        check(False, "a corrupted cone of 17 leaves passed the proof")
    except techmap.MapError as error:
        check(corrupted != wide_mapped, f"a corrupted cone of 17 leaves failed the proof: {error}")

    # Sets that cannot build a gate, and flops
    for names, master in ((["sg13g2_inv_1", "sg13g2_xnor2_1"], "sg13g2_nand2b_1"),
                          (["sg13g2_nor2_1"], "sg13g2_nand3_1")):
        try:
            pins = {pin: pin for pin in list(library[master]["inputs"]) + ["Y"]}
            techmap.Mapper(library, names).map_gate("g", master, pins, set())
            check(False, f"{' '.join(names)} built {master}")
        except techmap.MapError as error:
            check(master in str(error), f"{' '.join(names)} cannot build {master}: {error}")
    check(mapper.flop("sg13g2_dfrbpq_1") == "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1 stands on the cluster flop")
    check(mapper.flop("sg13g2_dfrbp_1") is None, "sg13g2_dfrbp_1 has no cluster flop, for its Q_N")
    check(mapper.flop("sg13g2_dllrq_1") is None, "a latch has no cluster flop")

    print("PASS" if not failures else f"FAIL {failures} checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
