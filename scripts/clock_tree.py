#!/usr/bin/env python3
"""Clock tree of a final layout: buffers, levels, wire, capacitance and power."""
import argparse
import collections
import gzip
import json
import re
import sys

SEGMENT_START = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit("clock_tree: " + message)


def plain(name):
    return name.replace("\\", "")


def statements(lines, section):
    """Statements of a DEF section, each joined into one string."""
    inside = False
    text = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    lines = open(path).read().splitlines()
    units = None
    for line in lines[:200]:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
    if units is None:
        fail(f"{path}: no UNITS line")

    cells = {}
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        cells[plain(words[1])] = words[2]

    nets = {}
    pin_net = {}
    routing = {}
    for statement in statements(lines, "NETS"):
        head, _, rest = statement.partition(" + ")
        name = plain(head.split()[1])
        connections = [(plain(inst), pin) for inst, pin in CONNECTION.findall(head)]
        nets[name] = connections
        for connection in connections:
            pin_net[connection] = name
        if "ROUTED" in rest:
            routing[name] = rest
    return units, cells, nets, pin_net, routing


def wire_by_layer(text, units):
    """Routed length of one net by layer, in um, from its DEF routing."""
    lengths = collections.Counter()
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in SEGMENT_START:
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "(":
            end = words.index(")", index)
            point = words[index + 1:end]
            x = last[0] if point[0] == "*" and last else point[0]
            y = last[1] if point[1] == "*" and last else point[1]
            x, y = float(x), float(y)
            if last is not None and layer is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end + 1
            continue
        index += 1
    return lengths


def read_spef(path):
    """Wire capacitance of each net in pF (the SPEF holds no pin loads)."""
    names = {}
    caps = {}
    unit = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()[:2]
                names[key] = plain(name)
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                caps[names.get(key, plain(key))] = float(total) * unit
    return caps


def read_pin_caps(paths):
    """Input pin capacitance in pF of each cell's pins, from Liberty."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        unit = 1e-3
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)", line)
                if found:
                    unit = float(found.group(1)) * {"ff": 1e-3, "pf": 1.0}[found.group(2).lower()]
                    continue
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if found and cell and pin:
                    caps.setdefault((cell, pin), float(found.group(1)) * unit)
    return caps


def read_power(folder):
    clock = set()
    for line in open(f"{folder}/clocks.log"):
        words = line.split()
        if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
            clock.add(words[2])
    power = {}
    with open(f"{folder}/instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, _ = line.rstrip("\n").split("\t")
            if name in clock:
                power[name] = (float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)
    return power


def kind(cell):
    if cell.startswith("BUF"):
        return "buffer"
    if cell.startswith("ICG"):
        return "gate"
    return "other"


def output_pin(cell):
    return {"buffer": "Y", "gate": "GCLK"}[kind(cell)]


def measure(args):
    units, cells, nets, pin_net, routing = read_def(args.defs)
    root_net = pin_net.get(("PIN", args.clock))
    if root_net is None:
        fail(f"no net on the port {args.clock}")

    # Walk the tree from the port, counting buffers to each sink
    tree_nets = {}
    gated_nets = {}
    ram_gates = set()
    sink_levels = collections.defaultdict(collections.Counter)
    queue = [(root_net, 0, 0)]
    seen = set()
    while queue:
        net, buffers, gates = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        (gated_nets if gates else tree_nets)[net] = buffers
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            cell = cells[inst]
            if kind(cell) in ("buffer", "gate") and pin in ("A", "CLK"):
                out = pin_net.get((inst, output_pin(cell)))
                if out is None:
                    continue
                if kind(cell) == "buffer":
                    queue.append((out, buffers + 1, gates))
                else:
                    if any(not cells[sink].startswith(("BUF", "ICG", "DFF", "SDF", "ASYNC"))
                           for sink, _ in nets[out] if sink != "PIN"):
                        ram_gates.add(inst)
                    queue.append((out, buffers, gates + 1))
            elif pin in ("CLK", "clk"):
                group = "RAMs" if pin == "clk" else "registers"
                sink_levels[group][buffers] += 1

    # Buffers by size and Vt, in the ungated trunk and behind gates
    buffer_cells = {"tree": collections.Counter(), "gated": collections.Counter()}
    buffer_part = {}
    for part, group in (("tree", tree_nets), ("gated", gated_nets)):
        for net in group:
            for inst, pin in nets[net]:
                if inst != "PIN" and pin == "A" and kind(cells[inst]) == "buffer":
                    buffer_cells[part][cells[inst]] += 1
                    buffer_part[inst] = part

    # Wire by layer
    layers = {"tree": collections.Counter(), "gated": collections.Counter()}
    for part, group in (("tree", tree_nets), ("gated", gated_nets)):
        for net in group:
            if net in routing:
                layers[part].update(wire_by_layer(routing[net], units))

    # Capacitance of the clock nets by load, ungated and behind gates
    wire_caps = read_spef(args.spef)
    pin_caps = read_pin_caps(args.liberty)
    loads = {"tree": collections.Counter(), "gated": collections.Counter()}
    missing = set()
    driver_share = {}
    for part, group in (("tree", tree_nets), ("gated", gated_nets)):
        for net in group:
            net_loads = collections.Counter()
            net_loads["wire"] = wire_caps.get(net, 0.0)
            if net not in wire_caps:
                missing.add(net)
            driver = None
            for inst, pin in nets[net]:
                if inst == "PIN":
                    continue
                cell = cells[inst]
                if kind(cell) != "other" and pin == output_pin(cell):
                    driver = inst
                    continue
                if kind(cell) == "buffer":
                    load = "buffer inputs"
                elif kind(cell) == "gate":
                    load = "RAM clock gates" if inst in ram_gates else "clock gates"
                elif pin == "clk":
                    load = "RAM clock pins"
                else:
                    load = "register clock pins"
                cap = pin_caps.get((cell, pin))
                if cap is None:
                    fail(f"no Liberty capacitance for {cell} pin {pin}")
                net_loads[load] += cap
            loads[part].update(net_loads)
            if driver:
                driver_share[driver] = net_loads
    if missing:
        print(f"note: {len(missing)} clock nets have no parasitics, wire counted as 0")

    # Power of the clock group, switching split by the load of each driver's net
    power = read_power(args.power)
    parts = collections.Counter()
    for inst, (internal, switching, leakage) in power.items():
        cell = cells.get(inst, "")
        if kind(cell) == "buffer":
            parts[f"internal, buffers in the {'trunk' if buffer_part.get(inst) == 'tree' else 'gated tree'}"] += internal
        else:
            parts[f"internal, {kind(cell)}s"] += internal
        parts["leakage"] += leakage
        share = driver_share.get(inst)
        if share is None:
            parts["switching, outside the tree"] += switching
            continue
        total = sum(share.values())
        for load, cap in share.items():
            parts[f"switching, {load}"] += switching * cap / total if total else 0.0
    clock_power = sum(parts.values())

    return {
        "buffers": {part: dict(sorted(counts.items())) for part, counts in buffer_cells.items()},
        "clock_gates": sum(1 for inst in power if kind(cells.get(inst, "")) == "gate"),
        "levels": {group: dict(sorted(levels.items())) for group, levels in sink_levels.items()},
        "tree_nets": len(tree_nets),
        "gated_nets": len(gated_nets),
        "wire_um": {part: dict(sorted(lengths.items())) for part, lengths in layers.items()},
        "capacitance_pf": {part: dict(sorted(caps.items())) for part, caps in loads.items()},
        "power_mw": dict(sorted(parts.items())),
        "clock_power_mw": clock_power,
        "energy_per_edge_pj": clock_power * args.period_ps * 1e-3,
    }


def show(result, period_ps):
    for part, counts in result["buffers"].items():
        print(f"buffers, {part} nets: " + ", ".join(f"{cell} {count}" for cell, count in counts.items())
              + f", total {sum(counts.values())}")
    print(f"clock gates: {result['clock_gates']}")
    for group, levels in result["levels"].items():
        print(f"{group} by buffers from the port: " + ", ".join(f"{level}: {count}" for level, count in levels.items()))
    print(f"nets: {result['tree_nets']} in the tree, {result['gated_nets']} behind gates")
    for part, lengths in result["wire_um"].items():
        print(f"wire, {part} nets (um): " + ", ".join(f"{layer} {length:.0f}" for layer, length in lengths.items())
              + f", total {sum(lengths.values()):.0f}")
    for part, caps in result["capacitance_pf"].items():
        print(f"capacitance, {part} nets (pF): " + ", ".join(f"{load} {cap:.3f}" for load, cap in caps.items())
              + f", total {sum(caps.values()):.3f}")
    for part, value in result["power_mw"].items():
        print(f"power, {part}: {value:.3f} mW")
    print(f"clock power {result['clock_power_mw']:.3f} mW at {period_ps} ps, "
          f"{result['energy_per_edge_pj']:.3f} pJ a cycle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", metavar="DEF")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--power", required=True, help="power folder of a sign-off run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--json")
    args = parser.parse_args()
    result = measure(args)
    show(result, args.period_ps)
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
