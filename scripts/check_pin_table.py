#!/usr/bin/env python3
"""Holds the pin table of the integration notes to the pins of a DEF.

Usage: check_pin_table.py NOTES_RST DEF [SECTION]

SECTION is the title of the notes' section that holds the table, "Outline
and pins" when left out.
"""

import re
import sys
from decimal import Decimal
from fractions import Fraction

DEFAULT_SECTION = "Outline and pins"
COLUMNS = ["Pins", "Edge", "Layer", "Position"]
AXIS = {"west": "y", "east": "y", "north": "x", "south": "x"}
ASCENDING = {"south": ("y", True), "north": ("y", False), "west": ("x", True), "east": ("x", False)}
NUMBER = r"\d+(?:\.\d+)?"
NAME = re.compile(r"^``([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?``$")

# Statements that the DEF alone cannot show. They are listed as not checked
# above the summary, and any other wording of them makes the row unreadable.
UNCHECKED = ["each chain's pair near its flops"]


class Unreadable(Exception):
    pass


# Notes

def headings(lines):
    found = []
    for index in range(len(lines) - 1):
        title, rule = lines[index].rstrip(), lines[index + 1].rstrip()
        if (title and not title[0].isspace() and rule and len(set(rule)) == 1
                and rule[0] in "=-~^\"'`#*+" and len(rule) >= len(title)):
            found.append((index, title, rule[0]))
    return found


def section_lines(lines, section):
    marks = headings(lines)
    levels = []
    for _, _, mark in marks:
        if mark not in levels:
            levels.append(mark)
    for position, (index, title, mark) in enumerate(marks):
        if title != section:
            continue
        end = len(lines)
        for later, _, later_mark in marks[position + 1:]:
            if levels.index(later_mark) <= levels.index(mark):
                end = later
                break
        return index + 2, end
    raise Unreadable("no section %s in the notes" % section)


def indent(line):
    return len(line) - len(line.lstrip())


def read_table(path, section):
    lines = open(path).read().splitlines()
    start, end = section_lines(lines, section)
    tables = []
    index = start
    while index < end:
        found = re.match(r"^(\s*)\.\. list-table::", lines[index])
        if not found:
            index += 1
            continue
        base = len(found.group(1))
        body = []
        index += 1
        while index < end and (not lines[index].strip() or indent(lines[index]) > base):
            body.append((index + 1, lines[index]))
            index += 1
        tables.append(body)
    for body in tables:
        table = parse_list_table(body)
        if table["rows"][:1] and table["rows"][0]["cells"] == COLUMNS:
            return table
    raise Unreadable("no list-table with the columns %s in section %s" % (", ".join(COLUMNS), section))


def parse_list_table(body):
    header_rows = 0
    rows = []
    stray = []
    row = None
    cell_indent = None
    for number, line in body:
        text = line.strip()
        if not text:
            continue
        if not rows and text.startswith(":"):
            found = re.match(r"^:header-rows:\s*(\d+)$", text)
            if found:
                header_rows = int(found.group(1))
            continue

        found = re.match(r"^(\s*)\*(\s+-\s+|\s*$)(.*)$", line)
        if found:
            row = {"line": number, "cells": [], "stray": []}
            rows.append(row)
            cell_indent = None
            if found.group(2).strip() == "-":
                cell_indent = len(found.group(1)) + 2
                row["cells"].append(found.group(3))
            continue
        found = re.match(r"^(\s*)-\s+(.*)$", line)
        if row and found and cell_indent in (None, len(found.group(1))):
            cell_indent = len(found.group(1))
            row["cells"].append(found.group(2))
            continue
        if row and row["cells"] and indent(line) > cell_indent:
            row["cells"][-1] += " " + text
            continue
        (row["stray"] if row else stray).append("cannot read line %d: %s" % (number, text))

    for row in rows:
        row["cells"] = [" ".join(cell.split()) for cell in row["cells"]]
    if header_rows != 1:
        stray.append("%d header rows, expected 1" % header_rows)
    return {"rows": rows, "stray": stray}


# DEF

def def_statements(lines, first):
    text = []
    for line in lines:
        if line.startswith("END " + first):
            break
        text.append(line)
    return [" ".join(part.split()) for part in " ".join(text).split(";") if part.strip()]


def place(rectangle, origin, orient):
    x1, y1, x2, y2 = rectangle
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [turn(x1, y1), turn(x2, y2)]
    xs = sorted(c[0] + origin[0] for c in corners)
    ys = sorted(c[1] + origin[1] for c in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def parse_pin(statement):
    words = statement.split()
    name = words[1].replace("\\", "")
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "PORT":
                ports.append([])
                index += 2
            elif key == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 2
                numbers = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
                ports[-1].append(("shape", layer, numbers))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", (int(words[index + 3]), int(words[index + 4])), words[index + 6]))
                index += 7
            elif key in ("POLYGON", "VIA"):
                raise Unreadable("pin %s has a %s, which this script does not read" % (name, key))
            else:
                index += 2
        else:
            index += 1
    for port in ports:
        placement = [item for item in port if item[0] == "place"]
        if not placement:
            if any(item[0] == "shape" for item in port):
                raise Unreadable("pin %s has shapes without a place" % name)
            continue
        _, origin, orient = placement[-1]
        for item in port:
            if item[0] == "shape":
                pin["shapes"].append((item[1], place(item[2], origin, orient)))
    return pin


def parse_special_net(statement):
    words = statement.split()
    name = words[1].replace("\\", "")
    wires = []
    index = 2
    layer, width = None, 0
    points = []

    def close():
        half = Fraction(width, 2)
        for (ax, ay, aext), (bx, by, bext) in zip(points, points[1:]):
            if ay == by:
                low, high = sorted([(ax, aext), (bx, bext)])
                wires.append((layer, (low[0] - low[1], ay - half, high[0] + high[1], ay + half)))
            elif ax == bx:
                low, high = sorted([(ay, aext), (by, bext)], key=lambda p: p[0])
                wires.append((layer, (ax - half, low[0] - low[1], ax + half, high[0] + high[1])))

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
            close()
            layer, points = words[index + 1], []
            width = int(words[index + 2]) if words[index + 2].isdigit() else 0
            index += 3
        elif word == "SHIELD":
            close()
            layer, points = None, []
            index += 2
        elif word == "(" and layer:
            end = words.index(")", index)
            values = words[index + 1:end]
            previous = points[-1] if points else (0, 0, 0)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else 0
            points.append((x, y, extension))
            index = end + 1
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE"):
            index += 3
        else:
            index += 1
    close()
    return name, wires


def read_def(path):
    design = {"pins": {}, "special": {}, "tracks": {}, "rows": []}
    lines = iter(open(path))
    declared = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] == "TRACKS":
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            for layer in words[words.index("LAYER") + 1:-1] if "LAYER" in words else []:
                design["tracks"].setdefault((layer, axis), []).append((start, count, step))
        elif words[0] == "PINS":
            declared = int(words[1])
            for statement in def_statements(lines, "PINS"):
                pin = parse_pin(statement)
                design["pins"][pin["name"]] = pin
        elif words[0] == "SPECIALNETS":
            for statement in def_statements(lines, "SPECIALNETS"):
                name, wires = parse_special_net(statement)
                design["special"].setdefault(name, []).extend(wires)
            if declared is not None:
                break
    for key in ("units", "die"):
        if key not in design:
            raise Unreadable("%s has no %s" % (path, "UNITS" if key == "units" else "DIEAREA"))
    if declared is None:
        raise Unreadable("%s has no PINS section" % path)
    if declared != len(design["pins"]):
        raise Unreadable("%s declares %d pins and lists %d" % (path, declared, len(design["pins"])))
    design["core"] = core_box(design)
    return design


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    heights = sorted({y for _, y, _, _ in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + height)


# Table cells

def to_units(text, units):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise Unreadable("%s um is finer than the DEF's resolution" % text)
    return int(value)


def parse_pins(cell):
    names = []
    buses = {}
    for item in re.split(r",\s+and\s+|,\s+|\s+and\s+", cell):
        found = NAME.match(item)
        if not found:
            raise Unreadable('cannot read the pin name "%s"' % item)
        base, high, low = found.groups()
        if high is None:
            names.append(base)
            continue
        high, low = int(high), int(low if low is not None else high)
        bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
        buses[base] = set(bits)
        names.extend("%s[%d]" % (base, bit) for bit in bits)
    return names, buses


def parse_numbers(text):
    found = re.match(r"^(%s(?:, %s)*)(?:,? and (%s))?$" % (NUMBER, NUMBER, NUMBER), text)
    if not found:
        return None
    values = found.group(1).split(", ")
    return values + ([found.group(2)] if found.group(2) else [])


def parse_position(cell):
    found = re.match(r"^([xy]) = (.*)$", cell)
    if found:
        values = parse_numbers(found.group(2))
        if values is None:
            raise Unreadable('cannot read the position "%s"' % cell)
        return {"axis": found.group(1), "exact": values}
    found = re.match(r"^([xy]) from (%s) to (%s)(.*)$" % (NUMBER, NUMBER), cell)
    if not found:
        raise Unreadable('cannot read the position "%s"' % cell)
    position = {"axis": found.group(1), "span": (found.group(2), found.group(3)), "unchecked": []}
    rest = found.group(4)
    while rest:
        pitch = re.match(r"^, (%s) apart" % NUMBER, rest)
        order = re.match(r"^, in the order (\d+(?:, \d+)*) from the (south|north|west|east)", rest)
        remark = [phrase for phrase in UNCHECKED if rest.startswith(", " + phrase)]
        if pitch:
            position["pitch"] = pitch.group(1)
            rest = rest[pitch.end():]
        elif order:
            position["order"] = ([int(v) for v in order.group(1).split(", ")], order.group(2))
            rest = rest[order.end():]
        elif remark:
            position["unchecked"].append(remark[0])
            rest = rest[len(remark[0]) + 2:]
        else:
            raise Unreadable('cannot read "%s" in the position' % rest.lstrip(", "))
    return position


def parse_straps(cell):
    clause = (r"(\d+) (vertical|horizontal) (\w+) straps each(?:, (%s) um wide)?(?: at an? (%s) um pitch)?"
              r"(?: over the (full height|full width|core))?" % (NUMBER, NUMBER))
    straps = []
    rest = cell
    while True:
        found = re.match(clause, rest)
        if not found:
            raise Unreadable('cannot read the supply straps "%s"' % rest)
        count, direction, layer, width, pitch, over = found.groups()
        straps.append({"count": int(count), "direction": direction, "layer": layer,
                       "width": width, "pitch": pitch, "over": over})
        rest = rest[found.end():]
        if not rest:
            return straps
        joint = re.match(r"^,? and |^, ", rest)
        if not joint:
            raise Unreadable('cannot read "%s" in the supply straps' % rest)
        rest = rest[joint.end():]


# Checks

class Row:
    def __init__(self, design):
        self.design = design
        self.units = design["units"]
        self.differences = []

    def um(self, value):
        digits = max(3, len(str(self.units)) - 1)
        if isinstance(value, Fraction) and value.denominator != 1:
            digits += 1
        return "%.*f" % (digits, float(value) / self.units)

    def differ(self, text):
        self.differences.append(text)


def centre(pin):
    xs = [shape[1][0] for shape in pin["shapes"]] + [shape[1][2] for shape in pin["shapes"]]
    ys = [shape[1][1] for shape in pin["shapes"]] + [shape[1][3] for shape in pin["shapes"]]
    return {"x": Fraction(min(xs) + max(xs), 2), "y": Fraction(min(ys) + max(ys), 2)}


def edges_of(pin, die):
    found = []
    for shape in pin["shapes"]:
        x1, y1, x2, y2 = shape[1]
        for edge, touches in (("west", x1 <= die[0]), ("south", y1 <= die[1]),
                              ("east", x2 >= die[2]), ("north", y2 >= die[3])):
            if touches and edge not in found:
                found.append(edge)
    return found


def on_track(design, layer, axis, value):
    grids = design["tracks"].get((layer, "Y" if axis == "y" else "X"), [])
    for start, count, step in grids:
        offset = value - start
        if offset.denominator == 1 and 0 <= offset < count * step and offset % step == 0:
            return True
    return False


def check_signal_row(row, pins, buses, edge, layers, position):
    design = row.design
    for base, bits in buses.items():
        found = {int(name[len(base) + 1:-1]) for name in design["pins"]
                 if name.startswith(base + "[") and name.endswith("]") and name[len(base) + 1:-1].isdigit()}
        if found != bits:
            row.differ("%s has %d pins in the DEF, %d in the notes" % (base, len(found), len(bits)))
    for name in pins:
        if name not in design["pins"]:
            row.differ("%s is not a pin of the DEF" % name)
        elif design["pins"][name]["use"] in ("POWER", "GROUND"):
            row.differ("%s is a supply pin in the DEF" % name)
        elif not design["pins"][name]["shapes"]:
            row.differ("%s has no placed shape in the DEF" % name)
    present = [name for name in pins if name in design["pins"] and design["pins"][name]["shapes"]]

    if edge not in AXIS:
        row.differ('edge "%s" is not an edge of the die' % edge)
        return
    for name in present:
        touched = edges_of(design["pins"][name], design["die"])
        if edge not in touched:
            row.differ("%s on the %s in the DEF, %s in the notes" % (
                name, " and ".join(touched) + " edge" if touched else "inside of the die", edge))
        shape_layers = sorted({shape[0] for shape in design["pins"][name]["shapes"]})
        if not set(shape_layers) <= set(layers):
            row.differ("%s on %s in the DEF, %s in the notes" % (name, ", ".join(shape_layers), ", ".join(layers)))

    axis = AXIS[edge]
    if position["axis"] != axis:
        row.differ("%s given for pins on the %s edge, where they run along %s" % (position["axis"], edge, axis))
        return
    place = {name: centre(design["pins"][name])[axis] for name in present}
    for name in present:
        layer = design["pins"][name]["shapes"][0][0]
        if not on_track(design, layer, axis, place[name]):
            row.differ("%s at %s = %s is off the %s tracks" % (name, axis, row.um(place[name]), layer))

    if "exact" in position:
        if len(position["exact"]) != len(pins):
            row.differ("%d positions for %d pins" % (len(position["exact"]), len(pins)))
            return
        for name, text in zip(pins, position["exact"]):
            expected = to_units(text, row.units)
            if name in place and place[name] != expected:
                label = "" if len(pins) == 1 else name + " at "
                row.differ("%s%s = %s in the DEF, %s in the notes" % (label, axis, row.um(place[name]), text))
        return

    if not place:
        return
    low, high = (to_units(text, row.units) for text in position["span"])
    ordered = sorted(present, key=lambda name: place[name])
    if place[ordered[0]] != low or place[ordered[-1]] != high:
        row.differ("%s from %s to %s in the DEF, %s to %s in the notes" % (
            axis, row.um(place[ordered[0]]), row.um(place[ordered[-1]]), position["span"][0], position["span"][1]))
    if "pitch" in position:
        pitch = to_units(position["pitch"], row.units)
        gaps = sorted({place[b] - place[a] for a, b in zip(ordered, ordered[1:])})
        if gaps != [pitch]:
            row.differ("pins %s apart in the DEF, %s in the notes" % (
                " or ".join(row.um(gap) for gap in gaps), position["pitch"]))
        if len(pins) > 1 and high - low != pitch * (len(pins) - 1):
            row.differ("%d pins do not fill %s to %s at %s apart" % (
                len(pins), position["span"][0], position["span"][1], position["pitch"]))
    if "order" in position:
        bits, start = position["order"]
        if len(buses) != 1:
            row.differ("an order is given for %d buses" % len(buses))
            return
        base, expected = next(iter(buses.items()))
        if sorted(bits) != sorted(expected):
            row.differ("the order lists bits %s, the bus has %d bits" % (
                ", ".join(map(str, bits)), len(expected)))
        order_axis, ascending = ASCENDING[start]
        if order_axis != axis:
            row.differ("an order from the %s for pins along %s" % (start, axis))
            return
        members = [name for name in ordered if name.startswith(base + "[")]
        if not ascending:
            members.reverse()
        seen = [int(name[len(base) + 1:-1]) for name in members]
        if seen != bits:
            row.differ("order from the %s %s in the DEF, %s in the notes" % (
                start, ", ".join(map(str, seen)), ", ".join(map(str, bits))))


def check_supply_row(row, pins, edge, layers, straps):
    design = row.design
    die, core = design["die"], design["core"]
    if edge != "top":
        row.differ('supply pins on edge "%s", and this script reads only "top" for them' % edge)
    for name in pins:
        pin = design["pins"].get(name)
        if pin is None:
            row.differ("%s is not a pin of the DEF" % name)
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            row.differ("%s is a signal pin in the DEF" % name)
            continue
        shape_layers = {shape[0] for shape in pin["shapes"]}
        if shape_layers != set(layers):
            row.differ("%s on %s in the DEF, %s in the notes" % (
                name, ", ".join(sorted(shape_layers)), ", ".join(layers)))
        for layer, box in pin["shapes"]:
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                row.differ("%s has a %s shape outside the die" % (name, layer))

        wires = design["special"].get(name, [])
        for layer in layers:
            pin_boxes = sorted(box for shape_layer, box in pin["shapes"] if shape_layer == layer)
            wire_boxes = sorted({box for wire_layer, box in wires if wire_layer == layer})
            if pin_boxes != wire_boxes:
                row.differ("%s has %d %s pin shapes and %d %s straps in SPECIALNETS, not the same" % (
                    name, len(pin_boxes), layer, len(wire_boxes), layer))

        for strap in straps:
            boxes = [box for layer, box in pin["shapes"] if layer == strap["layer"]]
            vertical = strap["direction"] == "vertical"
            if strap["layer"] not in layers:
                row.differ("straps on %s, which is not in the row's layers" % strap["layer"])
            if len(boxes) != strap["count"]:
                row.differ("%s has %d %s straps in the DEF, %d in the notes" % (
                    name, len(boxes), strap["layer"], strap["count"]))
            wrong = [box for box in boxes if (box[3] - box[1] > box[2] - box[0]) != vertical]
            if wrong:
                row.differ("%s has %d %s straps that are not %s" % (name, len(wrong), strap["layer"], strap["direction"]))
            widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
            if strap["width"] and widths != [to_units(strap["width"], row.units)]:
                row.differ("%s %s straps %s um wide in the DEF, %s in the notes" % (
                    name, strap["layer"], " or ".join(row.um(w) for w in widths), strap["width"]))
            centres = sorted((box[0] + box[2]) if vertical else (box[1] + box[3]) for box in boxes)
            gaps = sorted({Fraction(b - a, 2) for a, b in zip(centres, centres[1:])})
            if strap["pitch"] and gaps != [to_units(strap["pitch"], row.units)]:
                row.differ("%s %s straps at a pitch of %s um in the DEF, %s in the notes" % (
                    name, strap["layer"], " or ".join(row.um(g) for g in gaps), strap["pitch"]))
            if strap["over"] and boxes:
                along = (1, 3) if vertical else (0, 2)
                low = max(box[along[0]] for box in boxes)
                high = min(box[along[1]] for box in boxes)
                if strap["over"] == "core":
                    if core is None:
                        row.differ("the DEF has no rows, so its core is not known")
                        continue
                    target, what = (core[along[0]], core[along[1]]), "the core"
                else:
                    target, what = (die[along[0]], die[along[1]]), "the die"
                axis = "y" if vertical else "x"
                if low > target[0] or high < target[1]:
                    row.differ("%s %s straps cover %s from %s to %s, not %s from %s to %s (%s)" % (
                        name, strap["layer"], axis, row.um(low), row.um(high), what,
                        row.um(target[0]), row.um(target[1]), strap["over"]))


def describe_straps(strap):
    text = "%d %s %s straps each" % (strap["count"], strap["direction"], strap["layer"])
    if strap["width"]:
        text += ", %s um wide" % strap["width"]
    if strap["pitch"]:
        text += ", %s um apart" % strap["pitch"]
    if strap["over"]:
        text += ", over the %s" % strap["over"]
    return text


def describe(pins, edge, layers, position):
    axis = position["axis"]
    text = "%s, %s, %d pin%s" % (edge, ", ".join(layers), len(pins), "" if len(pins) == 1 else "s")
    if "exact" in position:
        text += ", %s = %s" % (axis, ", ".join(position["exact"]))
    else:
        text += ", %s from %s to %s" % (axis, position["span"][0], position["span"][1])
        if "pitch" in position:
            text += ", %s apart" % position["pitch"]
        if "order" in position:
            text += ", in the order %s from the %s" % (", ".join(map(str, position["order"][0])), position["order"][1])
    return text


def main(arguments):
    if len(arguments) not in (2, 3):
        sys.exit(__doc__)
    section = arguments[2] if len(arguments) == 3 else DEFAULT_SECTION
    try:
        table = read_table(arguments[0], section)
        design = read_def(arguments[1])
    except (Unreadable, OSError) as problem:
        print("PIN TABLE FAIL: %s" % problem)
        return 1
    except (IndexError, KeyError, ValueError) as problem:
        print("PIN TABLE FAIL: cannot read %s (%s: %s)" % (arguments[1], type(problem).__name__, problem))
        return 1

    rows = table["rows"][1:]
    failed = 0
    listed = {}
    unchecked = []
    for text in table["stray"]:
        print("FAIL table: %s" % text)
    for entry in rows:
        cells = entry["cells"]
        label = cells[0].replace("``", "") if cells else "row at line %d" % entry["line"]
        row = Row(design)
        summary = None
        try:
            for text in entry["stray"]:
                row.differ(text)
            if len(cells) != len(COLUMNS):
                raise Unreadable("%d cells, the table has %d columns" % (len(cells), len(COLUMNS)))
            pins, buses = parse_pins(cells[0])
            edge = cells[1]
            layers = re.split(r",\s+|\s+and\s+", cells[2])
            if not all(re.match(r"^M\d+$", layer) for layer in layers):
                raise Unreadable('cannot read the layers "%s"' % cells[2])
            for name in pins:
                if name in listed:
                    row.differ("%s is also in row %s" % (name, listed[name]))
                listed.setdefault(name, label)
            supply = any(design["pins"].get(name, {}).get("use") in ("POWER", "GROUND") for name in pins)
            if supply or edge == "top":
                straps = parse_straps(cells[3])
                check_supply_row(row, pins, edge, layers, straps)
                summary = "%s, %s, %s, the same shapes as in SPECIALNETS" % (
                    edge, ", ".join(layers), "; ".join(describe_straps(strap) for strap in straps))
            else:
                if len(layers) != 1:
                    raise Unreadable("%d layers for one signal group" % len(layers))
                position = parse_position(cells[3])
                check_signal_row(row, pins, buses, edge, layers, position)
                summary = describe(pins, edge, layers, position)
                unchecked.extend("%s (%s)" % (phrase, label) for phrase in position.get("unchecked", []))
        except Unreadable as problem:
            row.differ(str(problem))
        if row.differences:
            failed += 1
            for text in row.differences:
                print("FAIL %s: %s" % (label, text))
        else:
            print("ok   %s: %s" % (label, summary))

    signal = sorted(name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    supply = sorted(name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    missing = [name for name in signal + supply if name not in listed]
    if missing:
        print("FAIL pins in no row: %s" % ", ".join(missing))
    for phrase in unchecked:
        print("not checked: %s" % phrase)

    if failed or missing or table["stray"] or not rows:
        extra = []
        if missing:
            extra.append("%d DEF pin%s in no row" % (len(missing), "" if len(missing) == 1 else "s"))
        if table["stray"]:
            extra.append("%d table lines unread" % len(table["stray"]))
        print("PIN TABLE FAIL: %d of %d rows%s" % (failed, len(rows), "".join(", " + text for text in extra)))
        return 1
    print("PIN TABLE PASS: %d rows, %d pins, section %s" % (len(rows), len(listed), section))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
