#!/usr/bin/env python3
"""Cells, area, registers and their causes by unit, from a netlist with its hierarchy kept."""
import argparse
import collections
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
FLOPS = ("DFF", "SDF")

# Units in table order, each with the instance prefixes that make it up.
# The longest prefix wins, so the dividers leave the aggregation units.
UNITS = [
    ("u_in", ["u_in"]),
    ("u_cfg", ["u_cfg"]),
    ("u_lb", ["u_lb"]),
    ("lane 0", ["u_core.gen_lane[0].u_lane"]),
    ("lane 1", ["u_core.gen_lane[1].u_lane"]),
    ("lane 2", ["u_core.gen_lane[2].u_lane"]),
    ("lane 3", ["u_core.gen_lane[3].u_lane"]),
    ("u_core.u_rf", ["u_core.u_rf"]),
    ("u_core.u_gain", ["u_core.u_gain"]),
    ("u_core.u_sched", ["u_core.u_sched"]),
    ("u_core, rest", ["u_core"]),
    ("u_agg1", ["u_agg1"]),
    ("u_agg2", ["u_agg2"]),
    ("dividers", ["u_agg1.u_reader_divider", "u_agg1.gen_pilot.gen_lane[0].u_divider",
                  "u_agg1.gen_pilot.gen_lane[1].u_divider", "u_agg2.u_reader_divider"]),
    ("u_out", ["u_out"]),
    ("u_rst, ports", ["u_rst"]),
]

CAUSES = [
    ("inverters", "inverters beside registers"),
    ("hold", "hold multiplexers of registers with a load enable"),
    ("window", "window adders and step multiplexers"),
    ("products", "lanes' constant products"),
    ("read", "register file read selection"),
]

LANE_INTERMEDIATE = re.compile(r"^(even_[abcd]|odd[0-3]|inverse[123]|term_[pqrt]|odd_halves|even_terms|odd_terms)$")
LANE_PRODUCTS = re.compile(r"^(term_[pqrt]|odd_halves)$")

CONSTANT = re.compile(r"^\d*'[bdhBDH][0-9a-fA-FxzXZ_]+$")
NAME = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)$")


def fail(message):
    sys.exit("unit_breakdown: " + message)


def connection_nets(text, where):
    """Nets of one pin connection, None for a constant bit."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed connection {text[:60]!r} in {where}")
        items = text[1:-1].split(",")
    else:
        items = [text]
    nets = []
    for item in items:
        item = item.strip()
        if CONSTANT.match(item):
            nets.append(None)
        elif NAME.match(item):
            nets.append(re.sub(r"\s+", "", item.lstrip("\\")))
        else:
            fail(f"unparsed connection {item[:60]!r} in {where}")
    return nets


def split_pins(body, where):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            if body[position:].strip(" \t\n,"):
                fail(f"unparsed text {body[position:][:60]!r} in {where}")
            return pins
        if body[position:start].strip(" \t\n,"):
            fail(f"unparsed text {body[position:start][:60]!r} in {where}")
        match = re.compile(r"\.(\w+)\s*\(").match(body, start)
        if not match:
            fail(f"unparsed pin at {body[start:start + 60]!r} in {where}")
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                fail(f"unclosed pin {match.group(1)} in {where}")
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        pins[match.group(1)] = connection_nets(body[match.end():index - 1], where)
        position = index


def read_modules(path):
    """Modules of a structural netlist: ports and instances (type, name, pins)."""
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        name, header, body = match.group(1), match.group(2), match.group(3)
        ports = [port.strip() for port in header.split(",") if port.strip()]
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            where = f"module {name}: {statement[:60]!r}"
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if assign:
                left = connection_nets(assign.group(1), where)
                right = connection_nets(assign.group(2), where)
                if len(left) != len(right):
                    fail(f"assign of unequal widths in {where}")
                assigns.extend(zip(left, right))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                fail(f"unparsed statement in {where}")
            instances.append((instance.group(1), instance.group(2).lstrip("\\"),
                              split_pins(instance.group(3), where)))
        modules[name] = (ports, instances, assigns)
    if not modules:
        fail(f"no module read from {path}")
    return modules


class Nets:
    """Union of net names that a port, a wire or an assign joins."""

    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent.get(net, net), root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    """Leaf cells as (master, full name, {pin: [net]}) with nets resolved."""
    if top not in modules:
        fail(f"top module {top} is not in the netlist")
    nets = Nets()
    cells = []

    def expand(module, path):
        ports, instances, assigns = modules[module]
        prefix = path + "." if path else ""

        def local(net):
            return None if net is None else prefix + net

        for left, right in assigns:
            if left is not None and right is not None:
                nets.join(local(left), local(right))
        for master, name, pins in instances:
            full = prefix + name
            if master in modules:
                sub_ports = modules[master][0]
                for pin, connected in pins.items():
                    if pin not in sub_ports or len(connected) != 1:
                        fail(f"pin {pin} of {full} does not match a scalar port of {master}")
                    if connected[0] is not None:
                        nets.join(local(connected[0]), full + "." + pin)
                expand(master, full)
            else:
                cells.append((master, full, {pin: [local(net) for net in connected]
                                             for pin, connected in pins.items()}))

    expand(top, "")
    return [(master, name, {pin: [nets.find(net) if net else None for net in connected]
                            for pin, connected in pins.items()})
            for master, name, pins in cells]


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([\d.eE+-]+)",
                                 text, flags=re.S):
            if "cell (" in match.group(2) or "cell(" in match.group(2):
                fail(f"cell {match.group(1)} in {path} has no area before the next cell")
            areas[match.group(1)] = float(match.group(3))
    if not areas:
        fail("no cell area read from the Liberty files")
    return areas


PREFIXES = sorted(((prefix, unit) for unit, prefixes in UNITS for prefix in prefixes if prefix),
                  key=lambda item: -len(item[0]))


def unit_of(name):
    """Unit of an instance name, None for a cell of the top module."""
    for prefix, unit in PREFIXES:
        if name.startswith(prefix + "."):
            return unit
    if name.startswith("u_"):
        fail(f"no unit for {name}")
    return None


def register_base(name):
    """Name of the RTL register that a flop belongs to, without its unit path or bit."""
    leaf = name.rsplit(".", 1)[-1] if "$" not in name else name.split("$", 1)[0].rsplit(".", 1)[-1]
    return re.sub(r"\[\d+\]$", "", leaf)


def build_graph(cells):
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, connected in pins.items():
            for net in connected:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = index
                else:
                    loads[net].append(index)
    return driver, loads


def nearest_register(cells, driver, is_register):
    """Combinational cells to the nearest register or macro they feed, by levels."""
    owner = {}
    frontier = [index for index, cell in enumerate(cells) if is_register(cell)]
    for index in frontier:
        owner[index] = index
    while frontier:
        following = []
        for index in frontier:
            for pin, connected in cells[index][2].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in connected:
                    source = driver.get(net)
                    if source is not None and source not in owner:
                        owner[source] = owner[index]
                        following.append(source)
        frontier = following
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+", help="Liberty files that give the cell areas")
    parser.add_argument("--top", default="dnr")
    args = parser.parse_args()

    cells = flatten(read_modules(args.netlist), args.top)
    areas = read_areas(args.liberty)
    driver, loads = build_graph(cells)

    def is_flop(cell):
        return cell[0].startswith(FLOPS)

    def is_sequential(cell):
        return cell[0].startswith(FLOPS + ("ICG", "fakeram"))

    owner = nearest_register(cells, driver, is_sequential)

    # The top module keeps cells that synthesis moved out of the units, and
    # these go to the unit of the nearest register they feed, or to the
    # ports when they feed none
    units = {}
    for index, (master, name, pins) in enumerate(cells):
        units[index] = unit_of(name)
    moved = collections.Counter()
    for index in range(len(cells)):
        if units[index] is None:
            target = owner.get(index)
            units[index] = "u_rst, ports" if target is None else units[target]
            if units[index] is None:
                fail(f"no unit for {cells[index][1]}")
            moved[units[index]] += 1

    def output(index, pin):
        connected = cells[index][2].get(pin)
        if not connected or connected[0] is None:
            fail(f"{cells[index][1]} has no {pin}")
        return connected[0]

    flops = [index for index, cell in enumerate(cells) if is_flop(cell)]
    flop_d = {output(index, "D"): index for index in flops}
    flop_qn = {output(index, "QN"): index for index in flops}

    cause = {}

    # Inverters on a register's D or output
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("INV") and (pins["A"][0] in flop_qn or pins["Y"][0] in flop_d):
            cause[index] = "inverters"

    # Hold multiplexers: the cell before D, past an inverter, when the
    # register's own output reaches it within three levels. The output may
    # pass a buffer or an inverter on the way.
    def own_output_nets(flop):
        nets = {output(flop, "QN")}
        for _ in range(2):
            for net in list(nets):
                for load in loads.get(net, []):
                    if cells[load][0].startswith(("INV", "BUF")):
                        nets.add(output(load, "Y"))
        return nets

    def cell_inputs(index):
        return {net for pin, connected in cells[index][2].items() if pin not in OUTPUT_PINS
                for net in connected if net is not None}

    for flop in flops:
        if "DFFE" not in cells[flop][1]:
            continue
        own = own_output_nets(flop)
        mux = driver.get(output(flop, "D"))
        if mux is not None and cells[mux][0].startswith("INV"):
            mux = driver.get(cells[mux][2]["A"][0])
        if mux is None or is_sequential(cells[mux]):
            continue
        level = [mux]
        for _ in range(3):
            if any(cell_inputs(index) & own for index in level):
                cause.setdefault(mux, "hold")
                break
            level = [driver[net] for index in level for net in cell_inputs(index)
                     if net in driver and not is_sequential(cells[driver[net]])]

    # Cones of the aggregation windows and of the lanes' product registers
    for index, cell in enumerate(cells):
        if index in cause or is_sequential(cell):
            continue
        target = owner.get(index)
        if target is None:
            continue
        base = register_base(cells[target][1])
        window_cell = base == "window" or (base == "value" and ".gen_window[" in cells[target][1])
        if units[target] in ("u_agg1", "u_agg2") and window_cell:
            cause[index] = "window"
        elif units[target].startswith("lane") and LANE_PRODUCTS.match(base):
            cause[index] = "products"

    # Read selection: combinational cells fed by the file's entries whose
    # nearest register is a lane's operand register
    reached = set()
    frontier = [index for index in flops if units[index] == "u_core.u_rf"]
    while frontier:
        following = []
        for index in frontier:
            for pin, connected in cells[index][2].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in connected:
                    for load in loads.get(net, []):
                        if load not in reached and not is_sequential(cells[load]):
                            reached.add(load)
                            following.append(load)
        frontier = following
    for index in reached:
        target = owner.get(index)
        if (index not in cause and target is not None and units[target].startswith("lane")
                and register_base(cells[target][1]) in ("stage0", "stage0_stored")):
            cause[index] = "read"

    # Table
    rows = collections.OrderedDict((unit, collections.Counter()) for unit, _ in UNITS)
    area = collections.Counter()
    cause_cells = collections.Counter()
    cause_area = collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("fakeram"):
            continue
        if master not in areas:
            fail(f"no Liberty area for {master}")
        row = rows[units[index]]
        row["cells"] += 1
        area[units[index]] += areas[master]
        if is_flop(cells[index]):
            row["registers"] += 1
            if "DFFE" in name:
                row["enabled"] += 1
            if units[index].startswith("lane") and LANE_INTERMEDIATE.match(register_base(name)):
                row["intermediate"] += 1
                cause_cells["intermediate"] += 1
                cause_area["intermediate"] += areas[master]
        if index in cause:
            row[cause[index]] += 1
            cause_cells[cause[index]] += 1
            cause_area[cause[index]] += areas[master]
    for unit, count in moved.items():
        rows[unit]["moved"] = count

    columns = ["cells", "area", "moved", "registers", "enabled", "intermediate"] + [key for key, _ in CAUSES]
    heads = ["cells", "area um2", "from top", "regs", "load en", "lane mid", "inv", "hold", "window",
             "products", "rf read"]
    print(f"{'unit':16}" + "".join(f"{head:>10}" for head in heads))
    total = collections.Counter()
    for unit, row in rows.items():
        values = []
        for column in columns:
            value = area[unit] if column == "area" else row[column]
            total[column] += value
            values.append(f"{value:10.1f}" if column == "area" else f"{value:10d}")
        print(f"{unit:16}" + "".join(values))
    print(f"{'total':16}" + "".join(f"{total[column]:10.1f}" if column == "area" else f"{total[column]:10d}"
                                    for column in columns))

    print()
    print(f"{'cause':58}{'cells':>10}{'area um2':>10}")
    print(f"{'registers of the lanes stages 1 to 3 (lane mid)':58}"
          f"{cause_cells['intermediate']:10d}{cause_area['intermediate']:10.1f}")
    for (key, text), head in zip(CAUSES, heads[6:]):
        print(f"{text + ' (' + head + ')':58}{cause_cells[key]:10d}{cause_area[key]:10.1f}")
    print()
    print("from top: cells of the top module, counted in the unit of the nearest register they feed")
    print("load en: registers with a load enable; causes count each cell once, in the order of the columns")


if __name__ == "__main__":
    main()
