#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--config", help="the level's config.mk (default flow/LEVEL/config.mk)")
parser.add_argument("--targets", help="default flow/LEVEL/targets.toml")
parser.add_argument("--stage", choices=["placed", "final"], default="placed")
args = parser.parse_args()

config_path = args.config or f"flow/{args.level}/config.mk"
targets = tomllib.load(open(args.targets or f"flow/{args.level}/targets.toml", "rb"))
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


# Flow settings, as make reads them
def setting(name):
    env = dict(os.environ, PROJECT_ROOT=os.getcwd(), LEVEL_BUILD=os.path.abspath(f"build/{args.level}"))
    rule = "print-%:\n\t@echo $($*)\n"
    out = subprocess.run(["make", "-s", "--no-print-directory", "-f", config_path, "-f", "-", f"print-{name}"],
                         input=rule, capture_output=True, text=True, env=env, check=True)
    return out.stdout.strip()


flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
kit_lef = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
lef_files = [os.path.join(kit_lef, "sg13g2_tech.lef"), os.path.join(kit_lef, "sg13g2_stdcell.lef")]
lef_files += setting("ADDITIONAL_LEFS").split()


# Cell views: size, class and pin directions and shapes
masters = {}
for path in lef_files:
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            rects = [tuple(map(float, r.split())) for r in re.findall(r"RECT\s+([-\d.\s]+);", pin.group(2))]
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        masters[name] = {
            "width": float(size.group(1)) if size else 0.0,
            "height": float(size.group(2)) if size else 0.0,
            "class": kind.group(1) if kind else "CORE",
            "pins": pins,
        }


# The design
text = open(args.def_path).read()
dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
# The outline: two corners of a rectangle, or every corner of a polygon
outline = [(int(x) / dbu, int(y) / dbu) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
die = [min(x for x, _ in outline), min(y for _, y in outline), max(x for x, _ in outline), max(y for _, y in outline)]


def section(name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return found.group(1) if found else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


rows = []
for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
    x, y, count, _, step, _ = map(int, match.groups())
    rows.append((x / dbu, y / dbu, (x + count * step) / dbu))

components = {}
for item in statements(section("COMPONENTS")):
    words = item.split()
    place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
    components[words[1]] = {
        "master": words[2],
        "placed": place is not None,
        "x": int(place.group(2)) / dbu if place else 0.0,
        "y": int(place.group(3)) / dbu if place else 0.0,
        "orient": place.group(4) if place else "N",
    }

ports = {}
for item in statements(section("PINS")):
    name = item.split()[1]
    place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
    layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
    use = re.search(r"\+\s*USE\s+(\w+)", item)
    ports[name] = {
        "x": int(place.group(2)) / dbu if place else None,
        "y": int(place.group(3)) / dbu if place else None,
        "layer": layer.group(1) if layer else None,
        "direction": direction.group(1) if direction else "INPUT",
        "use": use.group(1) if use else "SIGNAL",
    }

nets = {}
net_of = {}
wire_layers = set()
for item in statements(section("NETS")):
    name = item.split()[1]
    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    nets[name] = terms
    for inst, pin in terms:
        net_of[(inst, pin)] = name
    wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))


def size_of(component):
    master = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def box_of(component):
    width, height = size_of(component)
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    ys = sorted({v for box in boxes for v in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cell = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            if any(overlap(cell, box) for box in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
report("views", not unknown, "every cell has a view" if not unknown else f"no view for {', '.join(unknown)}")
if unknown:
    sys.exit(1)

macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
cells = {name: c for name, c in components.items() if masters[c["master"]]["class"] != "BLOCK"}
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
        max(r[1] for r in rows) + masters[next(iter(cells.values()))["master"]]["height"]) if rows and cells else tuple(die)


# Halos: the pin edge of each macro gets the wider one
def pin_edge(component):
    master = masters[component["master"]]
    counts = {"S": 0, "N": 0, "W": 0, "E": 0}
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            sides = {"S": y0, "N": master["height"] - y1, "W": x0, "E": master["width"] - x1}
            counts[min(sides, key=sides.get)] += 1
    edge = max(counts, key=counts.get)
    turns = {"N": {}, "FS": {"S": "N", "N": "S"}, "S": {"S": "N", "N": "S", "W": "E", "E": "W"},
             "FN": {"W": "E", "E": "W"}}
    return turns.get(component["orient"], {}).get(edge, edge)


halos = []
for name, component in macros.items():
    x0, y0, x1, y1 = box_of(component)
    wide, narrow = targets["halo"]["pin_edge_um"], targets["halo"]["other_um"]
    if not any(fnmatch.fnmatchcase(component["master"], pattern)
               for pattern in targets["halo"].get("pin_edge_masters", ["*"])):
        wide = narrow
    edge = pin_edge(component)
    halo = (x0 - (wide if edge == "W" else narrow), y0 - (wide if edge == "S" else narrow),
            x1 + (wide if edge == "E" else narrow), y1 + (wide if edge == "N" else narrow))
    clipped = (max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3]))
    halos.append((name, clipped))


# Utilization as the plan defines it
cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values()
                if not re.search(r"fill|decap|tap", c["master"]))
notch = [tuple(box) for box in targets.get("notch", [])]
blocked = union_area([box for _, box in halos] + notch)
free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
utilization = 100.0 * cell_area / free
target = targets["utilization_pct"]
if args.stage == "placed":
    # The tree and the repairs after placement add about 3% to the cell area
    low, high = target / 1.04, target + 0.5
else:
    low, high = target, target + 2.0
report("utilization", low <= utilization <= high,
       f"{utilization:.1f}% of {free:.0f} um2 ({cell_area:.0f} um2 of cells), {low:.1f} to {high:.1f}% wanted")


# Keep-outs
intruders = [(name, halo_name) for name, c in cells.items() if c["placed"]
             for halo_name, box in halos if overlap(box_of(c), box)]
report("keep-outs", not intruders,
       f"{len(halos)} halos free of cells" if not intruders
       else f"{len(intruders)} cells in halos, such as {intruders[0][0]} by {intruders[0][1]}")
unplaced = [name for name, c in components.items() if not c["placed"]]
report("placed", not unplaced, "every instance placed" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")


# Macro orientation
for name, component in macros.items():
    allowed = targets["macros"].get(component["master"], [])
    report(f"macro {name}", component["orient"] in allowed,
           f"{component['master']} in {component['orient']}, {' or '.join(allowed) or 'none'} wanted")


# Pin sides and the pin group
# Each port belongs to the nearest edge of the outline. Edges on the
# outline's bounding box are named by compass, and the others, those of a
# notch, are "notch".
def side_of(x, y):
    best, name = None, None
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        px = min(max(x, min(x0, x1)), max(x0, x1))
        py = min(max(y, min(y0, y1)), max(y0, y1))
        distance = abs(x - px) + abs(y - py)
        if best is None or distance < best:
            if x0 == x1:
                edge = "west" if x0 == die[0] else "east" if x0 == die[2] else "notch"
            else:
                edge = "south" if y0 == die[1] else "north" if y0 == die[3] else "notch"
            best, name = distance, edge
    return name


width, height = die[2] - die[0], die[3] - die[1]
group = targets.get("pin_group")
wrong = []
for name, port in sorted(ports.items()):
    if port["use"] != "SIGNAL":
        continue
    if port["x"] is None:
        wrong.append(f"{name} unplaced")
        continue
    distances = {"west": port["x"] - die[0], "east": die[2] - port["x"],
                 "south": port["y"] - die[1], "north": die[3] - port["y"]}
    side = side_of(port["x"], port["y"])
    wanted = next(rule["side"] for rule in targets["pins"]
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule["ports"]))
    if side != wanted:
        wrong.append(f"{name} on the {side} edge, not the {wanted}")
    elif group is None:
        continue
    elif side in ("east", "west") and distances[group["corner"].split("-")[0]] > group["reach"] * height:
        wrong.append(f"{name} too far from the {group['corner'].split('-')[0]} end of the {side} edge")
    elif side in ("north", "south") and distances[group["corner"].split("-")[1]] > group["reach"] * width:
        wrong.append(f"{name} too far from the {group['corner'].split('-')[1]} end of the {side} edge")
signal_ports = [name for name, port in ports.items() if port["use"] == "SIGNAL"]
placed_where = f"in the {group['corner']} group" if group else "on their sides"
report("pins", not wrong, f"{len(signal_ports)} pins {placed_where}" if not wrong
       else f"{len(wrong)} misplaced, such as {wrong[0]}")


# Scan chains
def is_scan_flop(component):
    return "SCD" in masters[component["master"]]["pins"]


def repeater(component):
    """'X' for a buffer, 'Y' for an inverter, None for any other cell."""
    pins = {p for p, v in masters[component["master"]]["pins"].items() if v["use"] == "SIGNAL"}
    return "X" if pins == {"A", "X"} else "Y" if pins == {"A", "Y"} else None


def driver(net):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            if ports.get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
        elif inst in components and masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def clock_root(inst):
    net = net_of.get((inst, "CLK"))
    for _ in range(64):
        found = driver(net) if net else None
        if found is None:
            return None
        if found[0] == "PIN":
            return found[1]
        pins = masters[components[found[0]]["master"]]["pins"]
        net = net_of.get((found[0], "CLK" if "CLK" in pins else "A"))
    return None


def next_stops(net):
    """Scan inputs and scan outputs that a net reaches through buffers and
    inverters, each with the number of inversions on the way."""
    stops, seen, todo = [], set(), [(net, 0)]
    while todo:
        current, inversions = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets.get(current, []):
            if inst == "PIN":
                if fnmatch.fnmatchcase(pin, "scan_out*") and ports.get(pin, {}).get("direction") == "OUTPUT":
                    stops.append(("PIN", pin, inversions))
            elif pin == "SCD" and is_scan_flop(components[inst]):
                stops.append((inst, pin, inversions))
            elif masters[components[inst]["master"]]["class"] == "BLOCK" and pin.startswith("scan_in"):
                stops.append(("BLOCK", inst, inversions))
            elif pin == "A" and repeater(components[inst]) and (inst, repeater(components[inst])) in net_of:
                output = repeater(components[inst])
                todo.append((net_of[(inst, output)], inversions + (output == "Y")))
    return stops


scan_flops = {name for name, c in components.items() if is_scan_flop(c)}
chains = []
faults = []
block_chains = 0
for port in sorted(p for p in ports if p.startswith("scan_in")):
    order, net = [], net_of.get(("PIN", port))
    while net:
        stops = next_stops(net)
        if len(stops) != 1:
            faults.append(f"{port} branches or stops after {len(order)} flops")
            break
        inst, pin, inversions = stops[0]
        if inst == "BLOCK":
            block_chains += 1
            break
        if inversions % 2:
            faults.append(f"{port} inverts before {pin if inst == 'PIN' else inst}")
        if inst == "PIN":
            chains.append((port, pin, order))
            break
        if inst in order:
            faults.append(f"{port} loops at {inst}")
            break
        order.append(inst)
        net = net_of.get((inst, "Q"))
    else:
        faults.append(f"{port} ends after {len(order)} flops without a scan output")

# A spare flop stays off the chains while it is held: shift and data inputs
# on tie-low nets, reset on a tie-high net and the output open
def tie_level(net):
    drivers = [inst for inst, pin in nets.get(net, [])
               if inst == "PIN" or masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
    if len(drivers) != 1 or drivers[0] == "PIN":
        return None
    pins = {p for p, v in masters[components[drivers[0]]["master"]]["pins"].items() if v["use"] == "SIGNAL"}
    return {frozenset({"L_LO"}): 0, frozenset({"L_HI"}): 1}.get(frozenset(pins))


def unheld(flop):
    for pin, level in (("SCE", 0), ("SCD", 0), ("D", 0), ("RESET_B", 1)):
        if tie_level(net_of.get((flop, pin))) != level:
            return f"{pin} is on {net_of.get((flop, pin), 'no net')}"
    loads = [term for term in nets.get(net_of.get((flop, "Q")), []) if term != (flop, "Q")]
    return f"Q drives {net_of[(flop, 'Q')]}" if loads else None


spare_pattern = targets.get("spares", {}).get("pattern")
on_chains = [flop for _, _, order in chains for flop in order]
# A spare flop joins a chain only once a change takes it into use
for flop in on_chains:
    if spare_pattern and fnmatch.fnmatchcase(flop, spare_pattern) and tie_level(net_of.get((flop, "D"))) is not None:
        faults.append(f"the spare {flop} is on a chain while its data input is still tied")
held = set()
unchained = []
for flop in sorted(scan_flops - set(on_chains)):
    if spare_pattern and fnmatch.fnmatchcase(flop, spare_pattern):
        reason = unheld(flop)
        if reason is None:
            held.add(flop)
            continue
        unchained.append(f"{flop}, a spare whose {reason}")
    else:
        unchained.append(flop)
if unchained:
    faults.append(f"{len(unchained)} scan flops on no chain ({unchained[0]})")
limit = targets["scan"]["max_length"]
domains = {}
for scan_in, scan_out, order in chains:
    roots = {clock_root(flop) for flop in order}
    if len(roots) != 1:
        faults.append(f"{scan_in} mixes clocks {sorted(map(str, roots))}")
    domains.setdefault(next(iter(roots)) if roots else None, []).append(len(order))
    if len(order) > limit:
        faults.append(f"{scan_in} holds {len(order)} flops, over {limit}")
    if order and any(fnmatch.fnmatchcase(order[-1], p) for p in targets["scan"].get("sync_first", [])):
        faults.append(f"{scan_in} ends on the synchronizer stage {order[-1]}")
for domain, wanted in targets["scan"]["chains"].items():
    found = len(domains.get(domain, []))
    if found != wanted:
        faults.append(f"{found} chains on {domain}, {wanted} wanted")
extra = set(domains) - set(targets["scan"]["chains"])
if extra:
    faults.append(f"chains on unplanned clocks {sorted(map(str, extra))}")
lengths = ", ".join(f"{domain}: {' '.join(map(str, sorted(counts)))}" for domain, counts in domains.items())
blocks = f", {block_chains} chains into hardened blocks" if block_chains else ""
blocks += f", {len(held)} held spare flops off the chains" if held else ""
report("scan", not faults, f"{len(chains)} chains, {len(on_chains)} flops ({lengths}){blocks}" if not faults
       else f"{len(faults)} faults, such as {faults[0]}")


# Routing layers
low_layer, high_layer = targets["routing"]["min_layer"], targets["routing"]["max_layer"]
flow_low, flow_high = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
report("routing layers", (flow_low, flow_high) == (low_layer, high_layer),
       f"flow routes {flow_low} to {flow_high}, {low_layer} to {high_layer} wanted")
above = sorted({layer for layer in wire_layers if layer in layer_order
                and layer_order.index(layer) > layer_order.index(high_layer)}
               | {p["layer"] for p in ports.values() if p["use"] == "SIGNAL" and p["layer"] in layer_order
                  and layer_order.index(p["layer"]) > layer_order.index(high_layer)})
report("signal layers", not above, f"no signal wire or pin above {high_layer}" if not above
       else f"signals on {', '.join(above)}")

failed = results.count(False)
print(f"floorplan check of {args.level}: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
