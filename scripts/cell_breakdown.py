#!/usr/bin/env python3
"""Cells of a flat netlist by unit, for the Size table of the specification."""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "fakeram")

UNIT_NAMES = {
    "u_in": "input",
    "u_cfg": "configuration and noise tables",
    "u_lb": "line buffer",
    "u_core.gen_lane": "lanes (4)",
    "u_core.u_rf": "coefficient register file",
    "u_core.u_gain": "gain unit",
    "u_core.u_sched": "schedule",
    "u_core": "transform core, other",
    "u_agg1": "pass-1 aggregation",
    "u_agg2": "pass-2 aggregation",
    "u_out": "output",
    "u_rst": "reset synchronizer",
    "ports": "port logic",
}


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_core" and len(parts) > 2:
        key = "u_core." + re.sub(r"\[\d+\]$", "", parts[1])
        if key in UNIT_NAMES:
            return key
        return "u_core"
    return parts[0] if parts[0] in UNIT_NAMES else None


def read_netlist(path):
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")
    pin = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
    cells = []
    current = None
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            current = [match.group(1), match.group(2).lstrip("\\"), {}]
            cells.append(current)
            continue
        if current is not None:
            match = pin.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                current = None
    return cells


def main():
    cells = read_netlist(sys.argv[1])
    if not cells:
        sys.exit("cell_breakdown: no cells read from " + sys.argv[1])
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS:
                driver[net] = index

    owner = {}
    frontier = []
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith(SEQUENTIAL):
            unit = unit_of(name)
            if unit is None:
                sys.exit("cell_breakdown: no unit for " + name)
            owner[index] = unit
            frontier.append(index)

    # Combinational cells go to the unit of the nearest register they feed
    while frontier:
        following = []
        for index in frontier:
            for pin_name, net in cells[index][2].items():
                if pin_name in OUTPUT_PINS:
                    continue
                source = driver.get(net)
                if source is not None and source not in owner:
                    owner[source] = owner[index]
                    following.append(source)
        frontier = following

    # RAMs are macros and count as no cell
    total = collections.Counter()
    registers = collections.Counter()
    inverters = collections.Counter()
    # An inverter at a flop drives its D or takes its inverted output
    flop_nets = set()
    for master, name, pins in cells:
        if master.startswith(("DFF", "SDF")):
            flop_nets.update(pins.values())
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("fakeram"):
            continue
        unit = owner.get(index, "ports")
        total[unit] += 1
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1
        if master.startswith("INV") and (pins.get("A") in flop_nets or pins.get("Y") in flop_nets):
            inverters[unit] += 1

    count = sum(total.values())
    print(f"{'unit':32} {'cells':>8} {'flops':>7} {'flop inverters':>15} {'share':>6}")
    for key in UNIT_NAMES:
        if total[key]:
            share = 100.0 * total[key] / count
            print(f"{UNIT_NAMES[key]:32} {total[key]:8d} {registers[key]:7d} "
                  f"{inverters[key]:15d} {share:5.1f}%")
    print(f"{'total':32} {count:8d} {sum(registers.values()):7d} {sum(inverters.values()):15d}")


if __name__ == "__main__":
    main()
