#!/usr/bin/env python3
"""Threshold voltage share of a layout's cells by unit, from its DEF."""
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_breakdown  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ASAP7 = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK_TREE = "clock tree"
OTHER = "u_rst, ports"


def fail(message):
    sys.exit("vt_by_unit: " + message)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Cells as (master, name, {pin: [net]}) and the names of clock nets."""
    cells = []
    index_of = {}
    clock_nets = set()
    section = None
    net = None
    header = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue

        if section == "components":
            match = COMPONENT.match(line)
            if match:
                name = plain(match.group(1))
                index_of[name] = len(cells)
                cells.append((match.group(2), name, collections.defaultdict(list)))

        elif section == "nets":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
                header = True
            if not header:
                continue
            # Connections come before the first option of the net
            text, plus, rest = line.partition(" + ")
            for instance, pin in CONNECTION.findall(text):
                if instance == "PIN":
                    continue
                cell = index_of.get(plain(instance))
                if cell is None:
                    fail(f"net {net} connects {instance}, which is not a component")
                cells[cell][2][re.sub(r"\\?\[\d+\\?\]$", "", pin)].append(net)
            if "USE CLOCK" in line:
                clock_nets.add(net)
            if plus or line.rstrip().endswith(";"):
                header = False
    if not cells:
        fail(f"{path}: no components")
    return cells, clock_nets


def read_leakage(path):
    leakage = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if "leakage_w" not in (reader.fieldnames or []):
            fail(f"{path}: no leakage_w column")
        for row in reader:
            leakage[plain(row["instance"])] = float(row["leakage_w"]) * 1e6
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--power", help="instances.tsv of a sign-off power run, for leakage by unit")
    args = parser.parse_args()

    cells, clock_nets = read_def(args.def_file)
    driver, _ = unit_breakdown.build_graph(cells)
    owner = unit_breakdown.nearest_register(
        cells, driver, lambda cell: cell[0].startswith(("DFF", "SDF", "ICG", "fakeram")))
    leakage = read_leakage(args.power) if args.power else None

    # Cells outside the units go to the clock tree when they drive a clock
    # net, else to the unit of the nearest register they feed
    counts = collections.defaultdict(collections.Counter)
    watts = collections.defaultdict(collections.Counter)
    skipped = collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        match = ASAP7.search(master)
        if not match:
            skipped["macros and other cells"] += 1
            continue
        if PHYSICAL.match(master):
            skipped["taps, fillers and decaps"] += 1
            continue
        unit = unit_breakdown.unit_of(name)
        if unit is None:
            outputs = [net for pin, nets in pins.items() if pin in unit_breakdown.OUTPUT_PINS for net in nets]
            if any(net in clock_nets for net in outputs):
                unit = CLOCK_TREE
            elif index in owner:
                unit = unit_breakdown.unit_of(cells[owner[index]][1]) or OTHER
            else:
                unit = OTHER
        flavour = match.group(1)
        counts[unit][flavour] += 1
        if leakage is not None:
            watts[unit][flavour] += leakage.get(name, 0.0)

    order = [unit for unit, _ in unit_breakdown.UNITS if unit != OTHER] + [CLOCK_TREE, OTHER]
    heading = f"{'unit':16}" + "".join(f"{FLAVOURS[flavour]:>8}{'%':>7}" for flavour in FLAVOURS) + f"{'cells':>8}"
    if leakage is not None:
        heading += "".join(f"{FLAVOURS[flavour] + ' uW':>10}" for flavour in FLAVOURS) + f"{'leak uW':>10}"
    print(heading)
    total = collections.Counter()
    total_watts = collections.Counter()
    for unit in order + ["total"]:
        row = total if unit == "total" else counts.get(unit, collections.Counter())
        row_watts = total_watts if unit == "total" else watts.get(unit, collections.Counter())
        cells_in_unit = sum(row.values())
        if cells_in_unit == 0:
            continue
        line = f"{unit:16}"
        for flavour in FLAVOURS:
            line += f"{row[flavour]:8d}{100.0 * row[flavour] / cells_in_unit:6.1f}%"
        line += f"{cells_in_unit:8d}"
        if leakage is not None:
            line += "".join(f"{row_watts[flavour]:10.2f}" for flavour in FLAVOURS)
            line += f"{sum(row_watts.values()):10.2f}"
        print(line)
        if unit != "total":
            total.update(row)
            total_watts.update(row_watts)
    print("not counted: " + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))


if __name__ == "__main__":
    main()
