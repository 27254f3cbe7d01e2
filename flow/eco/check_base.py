#!/usr/bin/env python3
"""Record the routed levels that a late change must start from, and check a
build folder against that record."""
import argparse
import hashlib
import os
import re
import sys

HEADING = "Base for later changes"
COLUMNS = ["Level", "File", "Content", "Count", "SHA-256"]
FILES = {
    "final.def": ["file", "cells", "wiring", "pins", "floorplan"],
    "final.gds": ["file", "geometry"],
}
SHOWN = 5


class Unparsed(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def group_hash(entries):
    digest = hashlib.sha256()
    for key in sorted(entries):
        digest.update(f"{key}\t{entries[key]}\n".encode())
    return digest.hexdigest()


# DEF
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SECTIONS = {
    "VIAS": "wiring",
    "NONDEFAULTRULES": "wiring",
    "COMPONENTS": "cells",
    "PINS": "pins",
    "BLOCKAGES": "floorplan",
    "SPECIALNETS": "wiring",
    "NETS": "wiring",
}
COMPONENT_KEYWORDS = {"EEQMASK", "GENERATE", "SOURCE", "WEIGHT", "REGION", "PROPERTY", "HALO", "ROUTEHALO",
                      "MASKSHIFT"}
PLACEMENT = {"PLACED", "FIXED", "COVER", "UNPLACED"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_ROUTE_START = ROUTE_START | {"RECT", "POLYGON", "VIA", "SHIELD"}
SPECIAL_ROUTE_INNER = {"SHAPE", "STYLE", "MASK"}
NET_KEYWORDS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY",
                "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE", "WIDTH"}


class DefLayout:
    def __init__(self, path):
        self.path = path
        self.groups = {"cells": {}, "wiring": {}, "pins": {}, "floorplan": {}}
        self.nets = {}
        self.special = 0
        self.rows = 0
        self.read()

    def fail(self, number, message):
        raise Unparsed(f"{self.path} line {number}: {message}")

    def add(self, group, key, value, number):
        entries = self.groups[group]
        if key in entries:
            self.fail(number, f"{key} appears twice")
        entries[key] = value

    def read(self):
        with open(self.path) as stream:
            lines = stream.read().split("\n")
        ended = False
        counters = {}
        index = 0
        while index < len(lines):
            number = index + 1
            line = lines[index].strip()
            index += 1
            if not line:
                continue
            if line.startswith("#"):
                continue
            if ended:
                self.fail(number, "text after END DESIGN")
            if line == "END DESIGN":
                ended = True
                continue
            word = line.split(None, 1)[0]
            if word in SECTIONS:
                index = self.read_section(lines, index, word, line, number)
                continue
            if word not in STATEMENTS or not line.endswith(";"):
                self.fail(number, f"unknown statement: {line[:80]}")
            tokens = line[:-1].split()
            if word == "ROW":
                self.rows += 1
                key = f"ROW {tokens[1]}"
            elif word in ("TRACKS", "GCELLGRID"):
                counters[word] = counters.get(word, 0) + 1
                key = f"{word} {counters[word]}"
            else:
                key = word
            self.add("floorplan", key, " ".join(tokens), number)
        if not ended:
            raise Unparsed(f"{self.path}: no END DESIGN, the file is cut short")

    def read_section(self, lines, index, word, header, number):
        match = re.fullmatch(rf"{word} (\d+) ;", header)
        if not match:
            self.fail(number, f"unknown section header: {header[:80]}")
        items = []
        current = None
        start = number
        while True:
            if index >= len(lines):
                self.fail(start, f"{word} has no END")
            line = lines[index].strip()
            index += 1
            if line == f"END {word}":
                break
            if not line:
                continue
            if current is None:
                if not line.startswith("- "):
                    self.fail(index, f"unparsed line in {word}: {line[:80]}")
                current = []
                start = index
            current.append(line)
            if line.endswith(";"):
                text = " ".join(current)
                if text.count(";") != 1:
                    self.fail(start, f"unparsed item in {word}: {text[:80]}")
                items.append((start, text[:-1].split()))
                current = None
        if current is not None:
            self.fail(start, f"item in {word} has no ending semicolon")
        if len(items) != int(match.group(1)):
            self.fail(number, f"{word} announces {match.group(1)} items and holds {len(items)}")
        group = SECTIONS[word]
        for position, (line_number, tokens) in enumerate(items, 1):
            if word == "COMPONENTS":
                self.add(group, tokens[1], self.component(tokens, line_number), line_number)
            elif word in ("NETS", "SPECIALNETS"):
                special = word == "SPECIALNETS"
                net = self.net(tokens, special, line_number)
                key = ("special " if special else "net ") + tokens[1]
                self.nets[key] = net
                self.special += special
                self.add(group, key, " | ".join(" ; ".join(part) for part in net), line_number)
            elif word == "BLOCKAGES":
                self.add(group, f"BLOCKAGE {position}", " ".join(tokens[1:]), line_number)
            else:
                prefix = {"VIAS": "via ", "NONDEFAULTRULES": "rule ", "PINS": ""}[word]
                self.add(group, prefix + tokens[1], " ".join(tokens[2:]), line_number)
        return index

    def component(self, tokens, number):
        if len(tokens) < 3 or tokens[2] == "+":
            self.fail(number, f"component without a master: {' '.join(tokens)[:80]}")
        text = " ".join(tokens[3:])
        if text and not text.startswith("+ "):
            self.fail(number, f"unparsed text after the master of {tokens[1]}: {text[:80]}")
        parts = text.split("+ ")[1:]
        placed = 0
        for part in parts:
            words = part.split()
            if not words:
                self.fail(number, f"empty attribute of {tokens[1]}")
            if words[0] in PLACEMENT:
                placed += 1
                if words[0] != "UNPLACED" and not (len(words) == 6 and words[1] == "(" and words[4] == ")"
                                                          and words[5] in ORIENTS):
                    self.fail(number, f"unparsed placement of {tokens[1]}: {part}")
            elif words[0] not in COMPONENT_KEYWORDS:
                self.fail(number, f"unparsed attribute of {tokens[1]}: {part}")
        if placed > 1:
            self.fail(number, f"{tokens[1]} has {placed} placements")
        return " ".join(tokens[2:])

    def net(self, tokens, special, number):
        """Connections, attributes and routing statements of one net, each in a canonical order."""
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if ")" not in tokens[index:]:
                self.fail(number, f"unclosed connection in net {tokens[1]}")
            end = tokens.index(")", index)
            connections.append(" ".join(tokens[index + 1:end]))
            index = end + 1
        starts = SPECIAL_ROUTE_START if special else ROUTE_START
        inner = SPECIAL_ROUTE_INNER if special else set()
        attributes = []
        routes = []
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 == len(tokens):
                self.fail(number, f"unparsed text in net {tokens[1]}: {' '.join(tokens[index:index + 8])}")
            keyword = tokens[index + 1]
            end = index + 2
            if keyword in starts:
                while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                                 and tokens[end + 1] not in inner):
                    end += 1
                statements = " ".join(tokens[index + 1:end]).split(" NEW ")
                routes.append(statements[0])
                routes += [f"{keyword} {statement}" for statement in statements[1:]]
            elif keyword in NET_KEYWORDS:
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                attributes.append(" ".join(tokens[index + 1:end]))
            else:
                self.fail(number, f"unparsed attribute of net {tokens[1]}: {keyword}")
            index = end
        return sorted(connections), attributes, sorted(routes)

    def counts(self):
        return {
            "cells": f"{len(self.groups['cells']):,} cells",
            "wiring": f"{len(self.nets) - self.special:,} nets, {self.special} special",
            "pins": f"{len(self.groups['pins']):,} pins",
            "floorplan": f"{self.rows:,} rows",
        }


# GDS
RECORDS = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS", 0x21: "PATHTYPE",
    0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE", 0x2B: "PROPATTR",
    0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX", 0x30: "BGNEXTN", 0x31: "ENDEXTN",
    0x32: "TAPENUM", 0x33: "TAPECODE", 0x36: "FORMAT", 0x37: "MASK", 0x38: "ENDMASKS",
}
BGNLIB, ENDLIB, BGNSTR, STRNAME, ENDSTR, ENDEL = 0x01, 0x04, 0x05, 0x06, 0x07, 0x11
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}
UNKNOWN, PLAIN, ELEMENT, STAMPED, END, NAME, CLOSE = range(7)
ACTIONS = [UNKNOWN] * 256
for _kind in RECORDS:
    ACTIONS[_kind] = PLAIN
for _kind in ELEMENTS:
    ACTIONS[_kind] = ELEMENT
ACTIONS[BGNLIB] = ACTIONS[BGNSTR] = STAMPED
ACTIONS[ENDLIB], ACTIONS[STRNAME], ACTIONS[ENDSTR] = END, NAME, CLOSE


def gds_time(payload):
    values = [int.from_bytes(payload[index:index + 2], "big") for index in range(0, 12, 2)]
    return "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*values)


class GdsLayout:
    """The record stream with the modification and access times of the library
    and of every structure left out, since every write stamps them anew."""

    def __init__(self, path):
        self.path = path
        with open(path, "rb") as stream:
            self.data = data = stream.read()
        view = memoryview(data)
        digest = hashlib.sha256()
        self.structures = {"(library)": None}
        self.library = None
        self.elements = 0
        self.written = None
        span = [0, 0]
        kept = 0
        position = 0
        size = len(data)
        actions = ACTIONS
        while True:
            if position + 4 > size:
                raise Unparsed(f"{path}: no ENDLIB, the file is cut short")
            length = (data[position] << 8) | data[position + 1]
            action = actions[data[position + 2]]
            if length < 4 or length & 1 or position + length > size:
                raise Unparsed(f"{path} byte {position}: record of length {length} does not fit")
            if action == ELEMENT:
                self.elements += 1
            elif action == STAMPED:
                if length != 28:
                    raise Unparsed(f"{path} byte {position}: date record of length {length}")
                if data[position + 2] == BGNLIB:
                    self.written = gds_time(data[position + 4:position + 16])
                elif self.library is None:
                    self.library = data[:kept - 24] + data[kept:position]
                digest.update(view[kept:position + 4])
                kept = position + 28
            elif action == NAME:
                name = data[position + 4:position + length].rstrip(b"\0").decode(errors="replace")
                if name in self.structures:
                    raise Unparsed(f"{path} byte {position}: structure {name} appears twice")
                span = self.structures[name] = [position, 0]
            elif action == CLOSE:
                span[1] = position + length
            elif action == END:
                if self.library is None:
                    self.library = data[:kept - 24] + data[kept:position]
                position += length
                break
            elif action == UNKNOWN:
                raise Unparsed(f"{path} byte {position}: unknown record type 0x{data[position + 2]:02x}")
            position += length
        if any(data[position:]):
            raise Unparsed(f"{path} byte {position}: data after ENDLIB")
        if self.written is None:
            raise Unparsed(f"{path}: no BGNLIB record")
        digest.update(view[kept:position])
        self.geometry = digest.hexdigest()

    def counts(self):
        return {"geometry": f"{self.elements:,} elements in {len(self.structures) - 1} structures"}

    def hashes(self):
        return {"geometry": self.geometry}

    def body(self, name):
        if name == "(library)":
            return self.library
        start, end = self.structures[name]
        return self.data[start:end]

    def elements_of(self, name):
        found = []
        blob = self.body(name)
        position = 0
        start = None
        while position < len(blob):
            length, kind = (blob[position] << 8) | blob[position + 1], blob[position + 2]
            if kind in ELEMENTS:
                start = position
            elif start is None:
                found.append(blob[position:position + length])
            elif kind == ENDEL:
                found.append(blob[start:position + length])
                start = None
            position += length
        return found


def describe_element(blob):
    words = []
    position = 0
    while position < len(blob):
        length, kind = (blob[position] << 8) | blob[position + 1], blob[position + 2]
        payload = blob[position + 4:position + length]
        name = RECORDS[kind]
        if kind in (0x0D, 0x0E, 0x16, 0x2E):
            words.append(f"{name} {int.from_bytes(payload[:2], 'big', signed=True)}")
        elif kind == 0x0F:
            words.append(f"{name} {int.from_bytes(payload[:4], 'big', signed=True)}")
        elif kind == 0x10:
            points = [int.from_bytes(payload[index:index + 4], "big", signed=True)
                      for index in range(0, len(payload), 4)]
            shown = [f"({points[index]} {points[index + 1]})" for index in range(0, min(len(points), 10), 2)]
            words.append("XY " + " ".join(shown) + (" ..." if len(points) > 10 else ""))
        elif kind == 0x2B:
            words.append(f"{name} {int.from_bytes(payload[:2], 'big')}")
        elif kind in (0x02, 0x06, 0x12, 0x19, 0x2C):
            words.append(name + " " + payload.rstrip(b"\0").decode(errors="replace"))
        elif kind != ENDEL:
            words.append(name)
        position += length
    return " ".join(words)


# Reading a level
def def_hashes(layout):
    return {group: group_hash(entries) for group, entries in layout.groups.items()}


def read_level(directory):
    found = {}
    for name in FILES:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            raise Unparsed(f"{path} is missing")
        layout = DefLayout(path) if name == "final.def" else GdsLayout(path)
        hashes = def_hashes(layout) if name == "final.def" else layout.hashes()
        counts = layout.counts()
        hashes["file"] = file_hash(path)
        counts["file"] = f"{os.path.getsize(path):,} bytes"
        if name == "final.gds":
            counts["file"] += f", written {layout.written}"
        found[name] = {content: (counts[content], hashes[content]) for content in FILES[name]}
    return found


def write_table(levels):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    rows = [COLUMNS]
    for level, directory in levels:
        for name, contents in read_level(directory).items():
            for content, (count, digest) in contents.items():
                rows.append([f"``{level}``", f"``{name}``", content, count, f"``{digest}``"])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


# Reading the record back
def read_record(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    underline = re.compile(r"([-=~^])\1+")
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and underline.fullmatch(lines[index + 1].strip())]
    heading = next((index for index in headings if lines[index].strip() == HEADING), None)
    if heading is None:
        raise Unparsed(f"{path} has no heading '{HEADING}'")
    following = next((index for index in headings if index > heading), len(lines))
    index = next((index for index in range(heading + 2, following)
                  if lines[index].strip() == ".. list-table::"), None)
    if index is None:
        raise Unparsed(f"{path}: no list-table under '{HEADING}'")
    rows = []
    index += 1
    while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
        line = lines[index].strip()
        index += 1
        if not line or line == ":header-rows: 1":
            continue
        if line.startswith("* - "):
            rows.append([line[4:]])
        elif line.startswith("- ") and rows:
            rows[-1].append(line[2:])
        else:
            raise Unparsed(f"{path} line {index}: unparsed line in the table: {line}")
    if not rows or rows[0] != COLUMNS:
        raise Unparsed(f"{path}: the table under '{HEADING}' does not have the columns {', '.join(COLUMNS)}")
    record = {}
    for row in rows[1:]:
        cells = [cell.strip("`") for cell in row]
        if len(cells) != len(COLUMNS) or cells[1] not in FILES or cells[2] not in FILES[cells[1]] \
                or not re.fullmatch(r"[0-9a-f]{64}", cells[4]):
            raise Unparsed(f"{path}: unparsed row in the table: {' | '.join(row)}")
        record.setdefault(cells[0], {}).setdefault(cells[1], {})[cells[2]] = (cells[3], cells[4])
    for level, files in record.items():
        for name, contents in FILES.items():
            missing = [content for content in contents if content not in files.get(name, {})]
            if missing:
                raise Unparsed(f"{path}: {level} {name} has no row for {', '.join(missing)}")
    return record


# Listing what differs
def differ(recorded, present, label):
    keys = sorted(key for key in set(recorded) | set(present) if recorded.get(key) != present.get(key))
    lines = [f"    differing {label}: {len(keys):,}"]
    for key in keys[:SHOWN]:
        lines.append(f"    {key}")
        lines.append(f"      recorded: {recorded.get(key, '(absent)')[:160]}")
        lines.append(f"      here:     {present.get(key, '(absent)')[:160]}")
    return lines


def differ_nets(recorded, present):
    keys = sorted(key for key in set(recorded) | set(present) if recorded.get(key) != present.get(key))
    lines = [f"    differing nets: {len(keys):,}"]
    for key in keys[:SHOWN]:
        lines.append(f"    {key}")
        if key not in recorded or key not in present:
            lines.append("      " + ("only here" if key not in recorded else "only in the record"))
            continue
        for part, label in ((0, "connection"), (1, "attribute"), (2, "segment")):
            before, after = set(recorded[key][part]), set(present[key][part])
            lines += [f"      recorded {label}: {item[:150]}" for item in sorted(before - after)[:3]]
            lines += [f"      here {label}:     {item[:150]}" for item in sorted(after - before)[:3]]
    return lines


def differ_gds(recorded, present):
    names = sorted(name for name in set(recorded.structures) | set(present.structures)
                   if name not in recorded.structures or name not in present.structures
                   or recorded.body(name) != present.body(name))
    lines = [f"    differing structures: {len(names):,}"]
    for name in names[:SHOWN]:
        if name not in recorded.structures or name not in present.structures:
            lines.append(f"    {name}: " + ("only here" if name not in recorded.structures else "only in the record"))
            continue
        before, after = recorded.elements_of(name), present.elements_of(name)
        position = next((index for index, (old, new) in enumerate(zip(before, after)) if old != new),
                        min(len(before), len(after)))
        lines.append(f"    {name}: {len(before):,} elements recorded, {len(after):,} here, "
                     f"first change at element {position}")
        if position < len(before):
            lines.append(f"      recorded: {describe_element(before[position])[:160]}")
        if position < len(after):
            lines.append(f"      here:     {describe_element(after[position])[:160]}")
    return lines


def list_changes(name, content, base_path, path):
    if name == "final.gds":
        return differ_gds(GdsLayout(base_path), GdsLayout(path))
    base, here = DefLayout(base_path), DefLayout(path)
    if content == "wiring":
        lines = differ_nets(base.nets, here.nets)
        other = {key: value for key, value in base.groups["wiring"].items() if key not in base.nets}
        present = {key: value for key, value in here.groups["wiring"].items() if key not in here.nets}
        if other != present:
            lines += differ(other, present, "vias or rules")
        return lines
    label = "floorplan statements" if content == "floorplan" else content
    return differ(base.groups[content], here.groups[content], label)


# Comparing a level with its record
def check_level(level, directory, recorded, base):
    lines = []
    failed = False
    for name, contents in recorded.items():
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            lines.append(f"FAIL {level} {name}: {path} is missing")
            failed = True
            continue
        recorded_count, digest = contents["file"]
        if file_hash(path) == digest:
            lines.append(f"PASS {level} {name}: SHA-256 equal to the record")
            continue
        layout = DefLayout(path) if name == "final.def" else GdsLayout(path)
        hashes = def_hashes(layout) if name == "final.def" else layout.hashes()
        counts = layout.counts()
        changed = [content for content in FILES[name][1:] if hashes[content] != contents[content][1]]
        if not changed:
            if name == "final.gds":
                stamp = re.search(r"written (.*)", recorded_count)
                reason = ("only its library and structure timestamps differ "
                          f"(written {layout.written}, recorded {stamp.group(1) if stamp else 'unknown'})")
            else:
                reason = "it differs only in comments, spacing or the order of items"
            lines.append(f"PASS {level} {name}: not byte for byte the recorded file, {reason}; "
                         f"{', '.join(FILES[name][1:])} equal")
            continue
        failed = True
        for content in changed:
            lines.append(f"FAIL {level} {name}: the {content} digest differs from the record "
                         f"({counts[content]} here, {contents[content][0]} recorded)")
            base_path = os.path.join(base[level], name) if level in base else None
            if base_path is None:
                lines.append(f"    the differing items are listed only with --base {level}=DIR")
            elif not os.path.isfile(base_path) or file_hash(base_path) != digest:
                lines.append(f"    {base_path} is not the recorded file, so the differing items are not listed")
            else:
                lines += list_changes(name, content, base_path, path)
    return lines, failed


def pairs(values):
    found = []
    for value in values:
        level, separator, directory = value.partition("=")
        if not separator or not level or not directory:
            raise SystemExit(f"FAIL expected LEVEL=DIR, got {value}")
        found.append((level, directory))
    return found


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", nargs="+", metavar="LEVEL=DIR")
    action.add_argument("--check", nargs="+", metavar="LEVEL=DIR")
    parser.add_argument("--record", help="document that holds the table")
    parser.add_argument("--base", nargs="+", default=[], metavar="LEVEL=DIR",
                        help="recorded build folders, to list the items that differ")
    args = parser.parse_args()

    if args.write:
        try:
            table = write_table(pairs(args.write))
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {error}")
            return 1
        print(table)
        return 0

    if not args.record:
        print("FAIL --check needs --record")
        return 1
    try:
        record = read_record(args.record)
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        print("BASE FAIL")
        return 1
    base = dict(pairs(args.base))
    failed = False
    for level, directory in pairs(args.check):
        if level not in record:
            print(f"FAIL {level}: not in the table of {args.record}")
            failed = True
            continue
        try:
            lines, level_failed = check_level(level, directory, record[level], base)
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            lines, level_failed = [f"FAIL {level}: {error}"], True
        print("\n".join(lines))
        failed |= level_failed
    print("BASE FAIL" if failed else "BASE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
