#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires.

eqcheck compares the outputs of both designs, and scan outputs exist only
in the netlist after stitching, so they are taken off its copy.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"remove_outputs: output {port} declared {count} times")
    header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"remove_outputs: {port} is not in the port list")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
sys.stdout.write(text)
