#!/usr/bin/env python3
"""Worst nodes of a static IR drop run and the cells and grid around them."""
import argparse
import csv
import math
import re
import sys

SHAPE = re.compile(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                   r"(?:\s+\(\s*(\S+)\s+(\S+)\s*\)|\s+(\w+))?")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    sys.exit("ir_hotspot: " + message)


def plain(name):
    return name.replace("\\", "")


def read_voltages(path):
    nodes = []
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or header[:3] != ["Instance", "Terminal", "Layer"]:
            fail(f"{path}: header {header} is not that of a voltage file")
        for row in reader:
            nodes.append((plain(row[0]), row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


def read_def(path, net):
    """Cell types, and the M1 rails and the vias up from M2 of one supply net."""
    cells = {}
    rails = []
    feeds = {}
    scale = 1000.0
    section = None
    current = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("SPECIALNETS "):
            section = "special"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                cells[plain(match.group(1))] = match.group(2)
        elif section == "special":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
            if current != net:
                continue
            for layer, width, shape, x, y, x2, y2, via in SHAPE.findall(line):
                x, y = int(x) / scale, int(y) / scale
                if shape == "FOLLOWPIN" and layer == "M1" and x2:
                    end = x if x2 == "*" else int(x2) / scale
                    rails.append((y, min(x, end), max(x, end)))
                elif via and layer == "M2":
                    feeds.setdefault(y, []).append(x)
    return cells, rails, feeds


def rail_report(x, y, rails, feeds):
    for rail_y, left, right in rails:
        if abs(rail_y - y) < 1e-3 and left - 1e-3 <= x <= right + 1e-3:
            break
    else:
        return "no M1 rail of the net at this node"
    points = sorted(point for point in feeds.get(rail_y, []) if left <= point <= right)
    west = [point for point in points if point <= x]
    east = [point for point in points if point > x]
    text = f"rail {left:.3f} to {right:.3f} um with {len(points)} via stacks up from M2"
    text += f"; nearest west {x - west[-1]:.3f} um" if west else "; none west"
    text += f", nearest east {east[0] - x:.3f} um" if east else ", none east"
    if points:
        stubs = []
        if points[0] - left > 1.0:
            stubs.append(f"{points[0] - left:.3f} um unfed at the west end")
        if right - points[-1] > 1.0:
            stubs.append(f"{right - points[-1]:.3f} um unfed at the east end")
        if stubs:
            text += "; " + ", ".join(stubs)
    return text


def read_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[plain(row["instance"])] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", metavar="VOLTAGE_CSV", help="voltage file of one net from the IR drop run")
    parser.add_argument("def_file", metavar="DEF", nargs="?", help="layout, for cell types and the rails")
    parser.add_argument("--power", help="instances.tsv of the power run, for each cell's power and current")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--spots", type=int, default=3, help="number of separate hot spots")
    parser.add_argument("--radius", type=float, default=2.0, help="um around a hot spot for its cells")
    parser.add_argument("--cells", type=int, default=10, help="cells listed at each hot spot, by power if given")
    args = parser.parse_args()

    nodes = read_voltages(args.voltages)
    net = nodes[0][1]
    ground = sum(node[5] for node in nodes) / len(nodes) < args.supply / 2

    def drop(node):
        return node[5] if ground else args.supply - node[5]

    cells, rails, feeds = read_def(args.def_file, net) if args.def_file else ({}, [], {})
    if args.def_file and not rails:
        fail(f"{args.def_file}: no M1 rails of {net}")
    power = read_power(args.power) if args.power else {}

    mean = sum(drop(node) for node in nodes) / len(nodes)
    print(f"{net}: {len(nodes)} nodes, supply {args.supply:.3f} V, mean drop {1e3 * mean:.2f} mV")

    # Hot spots at least two radii apart, worst first
    ranked = sorted(nodes, key=drop, reverse=True)
    spots = []
    for node in ranked:
        if all(math.hypot(node[3] - spot[3], node[4] - spot[4]) > 2 * args.radius for spot in spots):
            spots.append(node)
            if len(spots) == args.spots:
                break

    for number, spot in enumerate(spots, 1):
        _, _, layer, x, y, volts = spot
        print()
        print(f"hot spot {number}: {layer} ({x:.3f}, {y:.3f}) {volts:.6f} V, "
              f"drop {1e3 * drop(spot):.2f} mV ({100 * drop(spot) / args.supply:.2f}%)")
        if args.def_file:
            print("  " + rail_report(x, y, rails, feeds))

        near = {}
        for node in nodes:
            name = node[0]
            distance = math.hypot(node[3] - x, node[4] - y)
            if distance <= args.radius and (name not in near or distance < near[name][0]):
                near[name] = (distance, node)
        heading = f"  {'instance':44} {'cell':24} {'x':>9} {'y':>9} {'dist':>6} {'drop mV':>8}"
        if power:
            heading += f" {'uW':>7} {'uA':>7}"
        print(heading)
        if power:
            listed = sorted(near, key=lambda name: -power.get(name, 0.0))
        else:
            listed = sorted(near, key=lambda name: near[name][0])
        for name in listed[:args.cells]:
            distance, node = near[name]
            watts = power.get(name, 0.0)
            cell = cells.get(name, "")
            line = (f"  {name[:44]:44} {cell[:24]:24} {node[3]:9.3f} {node[4]:9.3f} {distance:6.2f}"
                    f" {1e3 * drop(node):8.2f}")
            if power:
                line += f" {1e6 * watts:7.2f} {1e6 * watts / args.supply:7.2f}"
            print(line)
        summary = f"  {len(near)} instances within {args.radius:g} um"
        if power:
            total = sum(power.get(name, 0.0) for name in near)
            summary += f", {1e6 * total:.2f} uW ({1e6 * total / args.supply:.1f} uA) together"
        print(summary)


if __name__ == "__main__":
    main()
