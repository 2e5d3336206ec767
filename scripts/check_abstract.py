#!/usr/bin/env python3
"""Holds the abstract LEF to the floorplan DEF and the GDS: outline, pins, sides, layers and blockages.

Usage: check_abstract.py LEF FLOORPLAN_DEF GDS
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

LAYER_MAP = os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt")
BLOCKED_LAYERS = ["M%d" % n for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def stop(text):
    print("ABSTRACT FAIL: " + text)
    sys.exit(1)


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] in ("#", "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                                     "FOREIGN", "CLASS", "PORT", "END", "MACRO", "SHAPE", "LIBRARY"):
            if words[:1] == ["MACRO"]:
                macro["name"] = words[1]
            if words[:1] == ["END"] and len(words) > 1 and pin and words[1] == pin:
                pin = None
            if words[:1] == ["END"] and len(words) == 1 and in_obstruction:
                in_obstruction = False
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"layers": {}}
        elif words[0] in ("DIRECTION", "USE") and pin:
            macro["pins"][pin][words[0].lower()] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(v) for v in words[1:5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin:
                macro["pins"][pin]["layers"].setdefault(layer, []).append(box)
            else:
                stop("%s:%d: a rectangle outside any pin or blockage" % (path, number))
        elif words[0] not in ("ORIGIN", "SYMMETRY", "SITE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            stop("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if "size" not in macro or not macro["pins"]:
        stop("%s has no size or no pins" % path)
    return macro


def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        stop("%s has no units, outline or pins" % path)
    scale = float(units.group(1))
    design = {"die": tuple(float(v) / scale for v in die.groups()), "pins": {}}
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        name = statement.split()[1].replace("\\", "")
        pin = design["pins"].setdefault(name, {"layers": {}})
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pin["direction"] = direction.group(1) if direction else None
        pin["use"] = use.group(1) if use else "SIGNAL"
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                stop("%s: pin %s has no placement" % (path, name))
            if place.group(3) != "N":
                stop("%s: pin %s is placed %s, only N is read" % (path, name, place.group(3)))
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = ((x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                pin["layers"].setdefault(layer, []).append(box)
    return design


def read_layer_map(path):
    if not os.path.exists(path):
        stop("no layer map at %s (PLATFORM_DIR)" % path)
    pairs = re.findall(r"'(M\d)\.(PIN|LABEL) : (\d+)/(\d+)'", open(path).read())
    found = {}
    for layer, kind, number, datatype in pairs:
        found[(layer, kind)] = (int(number), int(datatype))
    if len(found) < 18:
        stop("%s has no pin and label layers for M1 to M9" % path)
    return found


def side(box, width, height):
    x0, y0, x1, y1 = box
    edges = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(edges, key=edges.get)
    return edge if edges[edge] < 0.01 else "inside"


def describe_boxes(boxes):
    return ", ".join("(%.3f %.3f %.3f %.3f)" % box for box in boxes)


def to_region(boxes, dbu):
    region = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("floorplan")
    parser.add_argument("gds")
    args = parser.parse_args()
    for path in (args.lef, args.floorplan, args.gds):
        if not os.path.exists(path):
            stop("no %s" % path)

    lef = read_lef(args.lef)
    floorplan = read_def_pins(args.floorplan)
    layers = read_layer_map(LAYER_MAP)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop("%s has %d top cells" % (args.gds, len(tops)))
    top = tops[0]
    dbu = layout.dbu

    # Outline
    width, height = lef["size"]
    x0, y0, x1, y1 = floorplan["die"]
    box = top.bbox()
    gds_size = (box.width() * dbu, box.height() * dbu)
    if lef.get("name") != top.name:
        fail("LEF macro %s, GDS top cell %s" % (lef.get("name"), top.name))
    if (x0, y0) != (0, 0) or abs(x1 - width) > 1e-3 or abs(y1 - height) > 1e-3:
        fail("LEF size %g x %g, floorplan outline %g x %g" % (width, height, x1 - x0, y1 - y0))
    if box.left != 0 or box.bottom != 0 or abs(gds_size[0] - width) > 1e-3 or abs(gds_size[1] - height) > 1e-3:
        fail("LEF size %g x %g, GDS extent %s" % (width, height, box.to_dtype(dbu)))

    # Pins: names, direction, use, layers, sides and shapes
    if set(lef["pins"]) != set(floorplan["pins"]):
        fail("pins only in the LEF: %s; only in the floorplan: %s" % (
            sorted(set(lef["pins"]) - set(floorplan["pins"])), sorted(set(floorplan["pins"]) - set(lef["pins"]))))
    labels = {}
    for (layer, kind), (number, datatype) in layers.items():
        if kind != "LABEL":
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp.x * dbu,
                                                                 shape.text.trans.disp.y * dbu))
    pin_shapes = {}
    for (layer, kind), (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if kind == "PIN" and index is not None:
            pin_shapes[layer] = kdb.Region(top.begin_shapes_rec(index)).merged()

    for name, pin in sorted(lef["pins"].items()):
        for layer, boxes in sorted(pin["layers"].items()):
            if any(b[0] < -5e-4 or b[1] < -5e-4 or b[2] > width + 5e-4 or b[3] > height + 5e-4 for b in boxes):
                fail("pin %s has a shape on %s outside the %g x %g outline" % (name, layer, width, height))
    for name in sorted(set(lef["pins"]) & set(floorplan["pins"])):
        ours, planned = lef["pins"][name], floorplan["pins"][name]
        if ours.get("direction") != planned["direction"] or ours.get("use", "SIGNAL") != planned["use"]:
            fail("pin %s is %s %s in the LEF, %s %s in the floorplan" % (
                name, ours.get("direction"), ours.get("use"), planned["direction"], planned["use"]))
        if set(ours["layers"]) != set(planned["layers"]):
            fail("pin %s on %s in the LEF, %s in the floorplan" % (
                name, sorted(ours["layers"]), sorted(planned["layers"])))
        if planned["use"] in ("POWER", "GROUND"):
            for layer in SUPPLY_LAYERS:
                if layer not in ours["layers"]:
                    fail("supply pin %s has no %s shape" % (name, layer))
            found = {layer for layer, _, _ in labels.get(name, [])}
            if not set(SUPPLY_LAYERS) <= found:
                fail("supply pin %s has GDS labels on %s, expected %s" % (name, sorted(found), SUPPLY_LAYERS))
            continue
        our_sides = {side(b, width, height) for boxes in ours["layers"].values() for b in boxes}
        planned_sides = {side(b, width, height) for boxes in planned["layers"].values() for b in boxes}
        if our_sides != planned_sides or "inside" in our_sides:
            fail("pin %s on the %s edge in the LEF, %s in the floorplan" % (
                name, "/".join(sorted(our_sides)), "/".join(sorted(planned_sides))))
        for layer in sorted(set(ours["layers"]) & set(planned["layers"])):
            lef_boxes, def_boxes = sorted(ours["layers"][layer]), sorted(planned["layers"][layer])
            if len(lef_boxes) != len(def_boxes) or any(
                    abs(a - b) > 5e-4 for lef_box, def_box in zip(lef_boxes, def_boxes)
                    for a, b in zip(lef_box, def_box)):
                fail("pin %s on %s at %s in the LEF, %s in the floorplan" % (
                    name, layer, describe_boxes(lef_boxes), describe_boxes(def_boxes)))
        for layer, boxes in ours["layers"].items():
            region = to_region(boxes, dbu)
            drawn = pin_shapes.get(layer, kdb.Region())
            if not (region - drawn).is_empty():
                fail("pin %s: the LEF shape on %s has no GDS pin shape under it" % (name, layer))
        marks = labels.get(name, [])
        inside = [m for m in marks if m[0] in ours["layers"] and any(
            b[0] <= m[1] <= b[2] and b[1] <= m[2] <= b[3] for b in ours["layers"][m[0]])]
        if not inside:
            fail("pin %s has no GDS label on its LEF shape (labels: %s)" % (name, marks))
    for name in sorted(set(labels) - set(lef["pins"])):
        fail("GDS label %s names no LEF pin" % name)

    # Blockages: M1 to M7 over the whole outline, none over the supply pins
    outline = kdb.Region(kdb.Box(0, 0, round(width / dbu), round(height / dbu)))
    for layer in BLOCKED_LAYERS:
        covered = to_region(lef["obstructions"].get(layer, []), dbu)
        if not (outline - covered).is_empty():
            fail("%s blockage leaves %.1f um2 of the outline open" % (layer, (outline - covered).area() * dbu * dbu))
    for layer in SUPPLY_LAYERS:
        blocked = to_region(lef["obstructions"].get(layer, []), dbu)
        supply = to_region([b for pin in lef["pins"].values() if pin.get("use") in ("POWER", "GROUND")
                            for b in pin["layers"].get(layer, [])], dbu)
        if supply.is_empty():
            fail("no supply pin shape on %s" % layer)
        if not (blocked & supply).is_empty():
            fail("%s blockage covers %.1f um2 of the supply pins" % (layer, (blocked & supply).area() * dbu * dbu))

    signal = sum(1 for p in lef["pins"].values() if p.get("use", "SIGNAL") == "SIGNAL")
    print("outline %g x %g um; %d signal and %d supply pins; blockages on %s" % (
        width, height, signal, len(lef["pins"]) - signal, ", ".join(sorted(lef["obstructions"]))))
    if failures:
        print("ABSTRACT FAIL: %d differences" % len(failures))
        sys.exit(1)
    print("ABSTRACT PASS")


if __name__ == "__main__":
    main()
