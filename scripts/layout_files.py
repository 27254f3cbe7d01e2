"""Readers for the outline and pins of a DEF and of a block's LEF abstract."""

import re


class LayoutError(Exception):
    pass


# DEF orientations as maps of a pin shape's offset
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def_header(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not die:
        raise LayoutError("DEF has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4:
        raise LayoutError("DIEAREA has %d points" % len(points))
    return scale, points


def read_def_pins(text):
    """Every pin of the PINS section, with its shapes in absolute microns."""
    scale, _ = read_def_header(text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise LayoutError("DEF has no PINS section")
    pins = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            raise LayoutError("unread pin entry: %s" % entry[:80])
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise LayoutError("pin %s is not placed" % name)
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        orient = ORIENTATIONS.get(place.group(3))
        if orient is None:
            raise LayoutError("pin %s has orientation %s" % (name, place.group(3)))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            corners = [orient(int(x1), int(y1)), orient(int(x2), int(y2))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        if not shapes:
            raise LayoutError("pin %s has no shape" % name)
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    if len(pins) != int(section.group(1)):
        raise LayoutError("PINS says %s pins, %d read" % (section.group(1), len(pins)))
    return pins


def read_lef_macro(text):
    """SIZE, pins and obstructions of the one MACRO in a block abstract."""
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise LayoutError("LEF has no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise LayoutError("LEF macro has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            shapes += read_layer_rects(port)
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        pins[name] = {"direction": direction.group(1) if direction else "", "shapes": shapes}
    obstructions = []
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        obstructions = read_layer_rects(obs.group(1))
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "obstructions": obstructions,
    }


def read_layer_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise LayoutError("RECT before any LAYER: %s" % line.strip())
            x1, y1, x2, y2 = (float(value) for value in words[-4:])
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


def polygon_rects(points):
    """A rectilinear outline cut into horizontal slabs, merged upwards."""
    ys = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    for (x1, y1), (x2, y2) in edges:
        if x1 != x2 and y1 != y2:
            raise LayoutError("outline edge (%g, %g) to (%g, %g) is not rectilinear" % (x1, y1, x2, y2))
    verticals = [(x1, min(y1, y2), max(y1, y2)) for (x1, y1), (x2, y2) in edges if x1 == x2]
    rects = []
    open_rects = {}
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in verticals if low < middle < high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        still_open = {}
        for span in spans:
            if span in open_rects:
                still_open[span] = open_rects.pop(span)
            else:
                still_open[span] = bottom
        for (left, right), start in open_rects.items():
            rects.append((left, start, right, bottom))
        open_rects = still_open
    for (left, right), start in open_rects.items():
        rects.append((left, start, right, ys[-1]))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def polygon_edges(points):
    """Outline edges with the side that each faces, walking either way round."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    clockwise = area < 0
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            going_up = y2 > y1
            facing = "east" if going_up != clockwise else "west"
            edges.append({"facing": facing, "axis": "y", "at": x1, "low": min(y1, y2), "high": max(y1, y2)})
        else:
            going_right = x2 > x1
            facing = "south" if going_right != clockwise else "north"
            edges.append({"facing": facing, "axis": "x", "at": y1, "low": min(x1, x2), "high": max(x1, x2)})
    return edges


def inside_rects(rect, rects, slack=1e-6):
    """True when rect is covered by the union of rects (outline slabs)."""
    left, bottom, right, top = rect
    ys = sorted({bottom, top} | {y for r in rects for y in (r[1], r[3]) if bottom < y < top})
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        spans = sorted((r[0], r[2]) for r in rects if r[1] - slack <= middle <= r[3] + slack)
        reach = left
        for span_left, span_right in spans:
            if span_left <= reach + slack:
                reach = max(reach, span_right)
        if reach < right - slack:
            return False
    return True
