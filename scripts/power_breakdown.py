#!/usr/bin/env python3
"""Power of a sign-off run split into RAMs, clock tree, registers and logic, and by unit."""
import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_breakdown  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_instances(path):
    rows = []
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header[:6]) != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                values = [float(value) * 1e3 for value in row[2:5]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power {row[2:5]}")
            rows.append((row[0], row[1], values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and words[0] == "GROUP":
            if len(words) != 3 or words[1] not in ("sequential", "clock"):
                fail(f"{path}:{number}: unparsed group line")
            groups.setdefault(words[2], words[1])
    if not groups:
        fail(f"{path}: no GROUP lines")
    return groups


def clock_pin_energy(path):
    """Energy in pJ of one edge at the RAM view's clock pin, rise and fall."""
    text = open(path).read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, flags=re.S)
    if not pin:
        fail(f"{path}: no clk pin")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        match = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", pin.group(1))
        if not match:
            fail(f"{path}: no {edge} table at clk")
        values = {float(value) for value in match.group(1).split(",")}
        if len(values) != 1:
            fail(f"{path}: clk {edge} depends on slew ({sorted(values)})")
        energies[edge] = values.pop()
    return energies


def clock_edges(path, clock):
    for line in open(path):
        match = re.match(r'set\s+"::so::activity\(' + re.escape(clock) + r'\)"\s+\{(\S+)\s+(\S+)\}', line)
        if match:
            return float(match.group(1))
    fail(f"{path}: no activity of {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of the sign-off's power step")
    parser.add_argument("--netlist", required=True, help="final netlist, for the nearest register of each cell")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    folder = None
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.instances))
    groups_path = os.path.join(folder, "clocks.log")
    view_path = os.path.join(folder, "macro0.lib")
    activity_path = os.path.join(folder, "..", "activity", "activity.tcl")
    report_path = os.path.join(folder, "..", "report.json")

    rows = read_instances(args.instances)
    groups = read_groups(groups_path)
    macro_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits}: no [power] macro_mw")
    energy = clock_pin_energy(view_path)
    edges = clock_edges(activity_path, "core_clk")

    # Nearest register of every cell of the final netlist
    cells = unit_breakdown.flatten(unit_breakdown.read_modules(args.netlist), "dnr")
    driver, _ = unit_breakdown.build_graph(cells)
    owner = unit_breakdown.nearest_register(
        cells, driver, lambda cell: cell[0].startswith(("DFF", "SDF", "ICG", "fakeram")))
    unit_of_cell = {}
    for index, (master, name, pins) in enumerate(cells):
        target = owner.get(index)
        unit = unit_breakdown.unit_of(name)
        if unit is None and target is not None:
            unit = unit_breakdown.unit_of(cells[target][1])
        unit_of_cell[name] = unit or "u_rst, ports"

    kinds = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    ram_internal = 0.0
    rams = 0
    ram_edges = 0.0
    for name, cell, values in rows:
        if cell.startswith("fakeram"):
            kind = "RAMs, view"
            rams += 1
            ram_edges += clock_edges(activity_path, name + ".clk")
            ram_internal += values[0]
            unit = unit_breakdown.unit_of(name)
        elif groups.get(name) == "clock":
            kind = "clock tree"
            unit = None
        elif groups.get(name) == "sequential":
            kind = "registers"
            unit = unit_breakdown.unit_of(name)
        elif sum(values) == 0.0:
            counts["no power"] += 1
            continue
        else:
            kind = "logic"
            if name not in unit_of_cell:
                fail(f"{name} ({cell}) draws power but is not in the netlist")
            unit = unit_of_cell[name]
        for position in range(3):
            kinds[kind][position] += values[position]
        counts[kind] += 1
        if unit is not None:
            units[unit][kind] += sum(values)
            if kind == "registers":
                units[unit]["count"] += 1
    if rams == 0:
        fail("no RAM in the table")

    # RAM view: clock pin energy at every edge that reaches the macro's pin,
    # whatever ce is (the RAMs sit behind clock gates from release 1.1 on)
    clock_pin_mw = (energy["rise_power"] + energy["fall_power"]) / 2 * ram_edges * 1e-9
    limit_mw = sum(macro_mw.values()) * rams if len(macro_mw) == 1 else None
    if limit_mw is None:
        fail("more than one RAM kind in [power] macro_mw")

    total = [sum(kinds[kind][position] for kind in kinds) for position in range(3)]
    grand = sum(total) + limit_mw
    report = json.load(open(report_path))["figures"]
    if abs(grand - report["power_mw"]) > 0.01:
        fail(f"total {grand:.3f} mW differs from the report's {report['power_mw']:.3f} mW")

    print(f"{'part':34}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>9}{'total':>9}{'share':>7}")
    order = ["RAMs, view", "clock tree", "registers", "logic"]
    for kind in order:
        internal, switching, leakage = kinds[kind]
        part = internal + switching + leakage
        print(f"{kind:34}{counts[kind]:8d}{internal:10.2f}{switching:10.2f}{leakage:9.2f}{part:9.2f}"
              f"{100 * part / grand:6.1f}%")
        if kind == "RAMs, view":
            print(f"{'  of which clock pin':34}{'':8}{clock_pin_mw:10.2f}{'':10}{'':9}{clock_pin_mw:9.2f}"
                  f"{100 * clock_pin_mw / grand:6.1f}%")
    print(f"{'RAMs, limits (per RAM ' + str(sum(macro_mw.values())) + ' mW)':34}{rams:8d}{'':10}{'':10}{'':9}"
          f"{limit_mw:9.2f}{100 * limit_mw / grand:6.1f}%")
    print(f"{'total':34}{sum(counts[kind] for kind in order):8d}{total[0]:10.2f}{total[1]:10.2f}"
          f"{total[2]:9.2f}{grand:9.2f}")
    print(f"clock pin energy {energy['rise_power']} pJ rise, {energy['fall_power']} pJ fall, "
          f"{edges:.4g} edges/s at core_clk, {ram_edges / rams:.4g} edges/s at a RAM's clock pin on average; "
          f"{counts['no power']} instances draw no power")
    print()

    print(f"{'unit':16}{'registers':>10}{'reg mW':>9}{'logic mW':>10}{'RAM mW':>9}{'total':>9}")
    for unit, _ in unit_breakdown.UNITS:
        row = units.get(unit, collections.Counter())
        part = row["registers"] + row["logic"] + row["RAMs, view"]
        print(f"{unit:16}{row['count']:10d}{row['registers']:9.2f}{row['logic']:10.2f}"
              f"{row['RAMs, view']:9.2f}{part:9.2f}")
    print("RAM mW is the view's figure, without the limits' share; the clock tree is not split by unit")


if __name__ == "__main__":
    main()
