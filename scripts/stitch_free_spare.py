#!/usr/bin/env python3
"""Bad case for the scan checks: a free spare flop stitched into a chain.

The spare's scan input takes the shift data of a chain flop, and that flop
takes the spare's output instead, while the spare's data input stays tied.
Works on a flat gate-level netlist (--verilog) or a DEF (--def)."""
import argparse
import re
import sys


def verilog_case(text, spare_pattern):
    instances = list(re.finditer(r"\n(\s*)(sg13g2_sdfrbpq?_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S))

    def pin(body, name):
        found = re.search(r"\." + name + r"\(([^()]*)\)", body)
        return found.group(1).strip() if found else None

    spare = next((item for item in instances if re.fullmatch(spare_pattern, item.group(3).lstrip("\\"))
                  and (pin(item.group(4), "Q") in (None, ""))), None)
    if spare is None:
        raise SystemExit("FAIL no free spare flop with an open output")
    outputs = {pin(item.group(4), "Q"): item for item in instances}
    target = next((item for item in instances if item is not spare and pin(item.group(4), "SCD") in outputs
                   and not re.fullmatch(spare_pattern, item.group(3).lstrip("\\"))), None)
    if target is None:
        raise SystemExit("FAIL no chain flop whose scan input comes from another flop")
    shift_net = pin(target.group(4), "SCD")
    if shift_net.startswith("\\"):
        shift_net += " "
    body = spare.group(4)
    body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({shift_net})", body)
    body = re.sub(r"\.Q\([^()]*\)", lambda _: ".Q(spare_bad_q)", body) if ".Q(" in body else body + ",\n    .Q(spare_bad_q)"
    target_body = re.sub(r"\.SCD\([^()]*\)", lambda _: ".SCD(spare_bad_q)", target.group(4))
    edits = sorted([(spare.start(4), spare.end(4), body), (target.start(4), target.end(4), target_body)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    text = re.sub(r"(\bwire\b[^;]*;)", r"\1\n  wire spare_bad_q;", text, count=1)
    return text, spare.group(3), target.group(3)


def def_case(text, spare_pattern):
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS")
    nets = text[nets_start:nets_end]
    statements = list(re.finditer(r"\n\s*- (\S+)(.*?);", nets, re.S))
    terms = {}
    for item in statements:
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.group(2).split("+ ROUTED")[0]):
            terms[(inst, pin)] = item
    spares = sorted(inst for inst, pin in terms if pin == "SCD" and re.fullmatch(spare_pattern, inst)
                    and (inst, "Q") not in terms)
    if not spares:
        raise SystemExit("FAIL no free spare flop with an open output")
    spare = spares[0]
    target = None
    for (inst, pin), item in terms.items():
        if pin == "SCD" and not re.fullmatch(spare_pattern, inst):
            shift = item.group(2).split("+ ROUTED")[0]
            if any(p == "Q" for _, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", shift)):
                target = inst
                break
    if target is None:
        raise SystemExit("FAIL no chain flop whose scan input comes from another flop")
    edits = []
    tie = terms[(spare, "SCD")]
    shift = terms[(target, "SCD")]
    edits.append((tie, tie.group(0).replace(f"( {spare} SCD )", "")))
    edits.append((shift, shift.group(0).replace(f"( {target} SCD )", f"( {spare} SCD )")))
    for item, replacement in sorted(edits, key=lambda pair: pair[0].start(), reverse=True):
        nets = nets[:item.start()] + replacement + nets[item.end():]
    nets += f"\n    - spare_bad_q ( {spare} Q ) ( {target} SCD ) + USE SIGNAL ;"
    count = re.search(r"NETS (\d+) ;", nets)
    nets = nets.replace(count.group(0), f"NETS {int(count.group(1)) + 1} ;", 1)
    return text[:nets_start] + nets + text[nets_end:], spare, target


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--verilog")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare", default=r"spare_\d+_flop", help="regular expression of a spare flop's name")
    args = parser.parse_args()
    if args.verilog:
        text, spare, target = verilog_case(open(args.verilog).read(), args.spare)
    else:
        text, spare, target = def_case(open(args.def_path).read(), args.spare)
    open(args.out, "w").write(text)
    print(f"free spare {spare} stitched ahead of {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
