#!/usr/bin/env python3
"""Compares the block's Liberty view at one corner with the sign-off's own port paths.

Usage: check_timing_view.py LIBERTY CORNER SIGNOFF_FOLDER WORK_FOLDER --netlist NETLIST --spef SPEF
"""

import argparse
import os
import re
import subprocess
import sys

SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}

# Tolerances (ps, fF). A port's slack in the view may be at most 2 ps better
# than the sign-off's and at most 10 ps worse, for setup and hold alike.
OPTIMISTIC = 2.0
PESSIMISTIC = 10.0
LATENCY_TOLERANCE = 10.0
CAPACITANCE_SHARE = 0.10

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def stop(text):
    print("TIMING VIEW FAIL: " + text)
    sys.exit(1)


def read_signoff(folder):
    """Constraints, reference latency, sink latencies and port slacks of one sign-off session (ps)."""
    path = os.path.join(folder, "sta.tsv")
    if not os.path.exists(path):
        stop("no sign-off timing at %s" % path)
    found = {"input": {}, "output": {}, "drive": {}, "load": {}, "case": {},
             "setup": {}, "hold": {}, "sinks": [], "uncertainty": {}, "derate": []}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "sdc":
            command, words = fields[1], fields[2:]
            target = words[-1].split(":", 1)[-1] if words else ""
            if command == "create_clock":
                found["period"] = 1000 * float(words[words.index("-period") + 1])
                found["clock"] = words[words.index("-name") + 1]
            elif command == "set_clock_uncertainty":
                found["uncertainty"][words[0].lstrip("-")] = 1000 * float(words[1])
            elif command in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in words else "min"
                direction = "input" if command == "set_input_delay" else "output"
                found[direction].setdefault(target, {})[side] = 1000 * float(words[0])
            elif command == "set_driving_cell":
                found["drive"][target] = (words[words.index("-lib_cell") + 1], words[words.index("-pin") + 1])
            elif command == "set_load":
                found["load"][target] = float(words[-2])
            elif command == "set_case_analysis":
                found["case"][target] = words[0]
            elif command == "set_timing_derate":
                found["derate"].append(words)
        elif kind == "reference":
            found["reference"] = fields[2]
        elif kind == "sink":
            found["sinks"].append(1000 * float(fields[3]))
        elif kind == "slack":
            check, value, endpoint, startpoint = fields[2], 1000 * float(fields[4]), fields[5], fields[6]
            port = endpoint if check.startswith("output") else startpoint
            if "/" in port:
                continue
            side = "setup" if fields[1] == "max" else "hold"
            found[side][port] = min(value, found[side].get(port, value))
        elif kind == "port" and fields[1] == found.get("clock"):
            found["root"] = fields[-1].split()[-1]
    for key in ("period", "reference", "root"):
        if key not in found:
            stop("%s has no %s" % (path, key))
    if not found["sinks"] or not found["input"] or not found["output"]:
        stop("%s has no sinks or no port delays" % path)
    return found


def read_liberty(path):
    """Pins of the cell with direction and capacitance, and the clock tree path tables."""
    if not os.path.exists(path):
        stop("no Liberty view at %s" % path)
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cells != ["dnr"]:
        stop("%s holds the cells %s, expected dnr alone" % (path, cells))
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE]+)", body, re.M)
        types = re.findall(r"timing_type\s*:\s*(\w+)", body)
        tables = {}
        for tree in ("min_clock_tree_path", "max_clock_tree_path"):
            group = re.search(r"timing_type\s*:\s*%s\s*;.*?cell_rise\s*\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)" % tree,
                              body, re.S)
            if group:
                tables[tree] = (group.group(1), [float(v) for v in group.group(2).split(",")])
        if not direction:
            stop("pin %s of %s has no direction" % (match.group(1), path))
        pins[match.group(1)] = {
            "direction": direction.group(1),
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "types": types,
            "tables": tables,
        }
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{\s*variable_1\s*:\s*\w+\s*;\s*index_1\s*\("([^"]+)"\)',
                             text):
        templates[match.group(1)] = [float(v) for v in match.group(2).split(",")]
    time_unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not time_unit or time_unit.group(1) != "ps":
        stop("%s is not in ps" % path)
    return pins, templates


def interpolate(index, values, x):
    if x <= index[0]:
        low = 0
    elif x >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= x)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def spef_net_capacitance(path, net):
    """Total capacitance of one net in a SPEF (fF, from the file's C_UNIT)."""
    if not os.path.exists(path):
        stop("no sign-off parasitics at %s" % path)
    unit = None
    index = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif index is None and line.startswith("*") and line.split()[1:2] == [net] and line[1].isdigit():
                index = line.split()[0]
            elif line.startswith("*D_NET "):
                words = line.split()
                if words[1] in (index, net):
                    return float(words[2]) * unit
    stop("%s has no net %s" % (path, net))


def ports_of(pins):
    """Wrapper port declarations, with buses put back together."""
    scalars = []
    buses = {}
    for name, pin in pins.items():
        found = re.match(r"(\w+)\[(\d+)\]$", name)
        if found:
            buses.setdefault(found.group(1), {"bits": [], "direction": pin["direction"]})["bits"].append(int(found.group(2)))
        else:
            scalars.append((name, pin["direction"]))
    return scalars, buses


def write_wrapper(pins, path):
    scalars, buses = ports_of(pins)
    names = [name for name, _ in scalars] + sorted(buses)
    lines = ["module dnr_wrapper (%s);" % ", ".join(names)]
    for name, direction in scalars:
        lines.append("  %s %s;" % (direction, name))
    for name, bus in sorted(buses.items()):
        lines.append("  %s [%d:%d] %s;" % (bus["direction"], max(bus["bits"]), min(bus["bits"]), name))
    lines.append("  dnr u_block (%s);" % ", ".join(".%s(%s)" % (n, n) for n in names))
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def environment_lines(signoff, derates):
    clock = signoff["clock"]
    lines = [
        "create_clock -name %s -period %.4f [get_ports %s]" % (clock, signoff["period"], clock),
        "set_propagated_clock [get_clocks %s]" % clock,
    ]
    for side, value in signoff["uncertainty"].items():
        lines.append("set_clock_uncertainty -%s %.4f [get_clocks %s]" % (side, value, clock))
    for port, (cell, pin) in sorted(signoff["drive"].items()):
        lines.append("set_driving_cell -lib_cell %s -pin %s [get_ports {%s}]" % (cell, pin, port))
    for port, load in sorted(signoff["load"].items()):
        lines.append("set_load %.4f [get_ports {%s}]" % (load, port))
    for port, value in sorted(signoff["case"].items()):
        lines.append("set_case_analysis %s [get_ports {%s}]" % (value, port))
    if derates:
        for words in signoff["derate"]:
            if words[-1].startswith("lib_cells:"):
                cell = words[-1].split(":", 1)[1].split("/")[-1]
                lines.append("set_timing_derate %s [get_lib_cells {*/%s}]" % (" ".join(words[:-1]), cell))
            else:
                lines.append("set_timing_derate %s" % " ".join(words))
    return lines


def write_flat_inputs(signoff, work):
    open(os.path.join(work, "base.sdc"), "w").write("\n".join(environment_lines(signoff, True)) + "\n")
    budgets = ["set clock_name %s" % signoff["clock"]]
    for direction in ("input", "output"):
        words = []
        for port, delays in sorted(signoff[direction].items()):
            for side in ("max", "min"):
                words.append("{%s} %s %.4f" % (port, side, delays[side]))
        budgets.append("set %s_budgets {%s}" % (direction, " ".join(words)))
    open(os.path.join(work, "budgets.tcl"), "w").write("\n".join(budgets) + "\n")


def write_wrapper_constraints(signoff, early, late, path):
    """The sign-off's budgets from the clock's edge, with the reference register's latency as a number.

    The sign-off counts each budget from the clock at one register, late on
    max paths and early on min paths. The view carries the derates already,
    so the wrapper sets none."""
    clock = signoff["clock"]
    lines = environment_lines(signoff, False)
    for port, delays in sorted(signoff["input"].items()):
        lines.append("set_input_delay -clock %s -max %.4f [get_ports {%s}]" % (clock, delays["max"] + late, port))
        lines.append("set_input_delay -clock %s -min %.4f [get_ports {%s}]" % (clock, delays["min"] + early, port))
    for port, delays in sorted(signoff["output"].items()):
        lines.append("set_output_delay -clock %s -max %.4f [get_ports {%s}]" % (clock, delays["max"] - late, port))
        lines.append("set_output_delay -clock %s -min %.4f [get_ports {%s}]" % (clock, delays["min"] - early, port))
    open(path, "w").write("\n".join(lines) + "\n")


def run_sta(script, work, name, environment):
    log_path = os.path.join(work, name + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **environment), timeout=1800)
    text = open(log_path).read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        stop("the timer stopped (see %s)" % log_path)
    found = {"PORT": {}}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORT"]:
            found["PORT"][words[1]] = {"setup": words[2], "hold": words[3]}
        elif words[:1] and words[0] in ("CLOCK_PIN", "ROOT_CAP", "REFERENCE"):
            found[words[0]] = [float(v) for v in words[1:]]
    if not found["PORT"]:
        stop("the timer printed no port slacks (see %s)" % log_path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("corner", choices=sorted(SIGNOFF_CORNER))
    parser.add_argument("signoff", help="the sign-off run's output folder")
    parser.add_argument("work")
    parser.add_argument("--netlist", required=True, help="the delivered netlist")
    parser.add_argument("--spef", required=True, help="the delivered parasitics")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    label = "TIMING VIEW %s" % args.corner

    signoff = read_signoff(os.path.join(args.signoff, "timing", args.mode, SIGNOFF_CORNER[args.corner]))
    pins, templates = read_liberty(args.liberty)
    clock = signoff["clock"]
    expected = set(signoff["input"]) | set(signoff["output"]) | {clock}
    if set(pins) != expected:
        fail("view pins differ from the sign-off's ports: only in the view %s, only at sign-off %s"
             % (sorted(set(pins) - expected), sorted(expected - set(pins))))
    for name, pin in sorted(pins.items()):
        if name == clock:
            continue
        wanted = {"setup_rising", "hold_rising"} if pin["direction"] == "input" else {"rising_edge"}
        if name in signoff["case"]:
            continue
        if not wanted <= set(pin["types"]):
            fail("pin %s lacks %s arcs" % (name, ", ".join(sorted(wanted - set(pin["types"])))))

    root_instance, root_pin = signoff["root"].rsplit("/", 1)
    netlist = os.path.join(args.signoff, "layout", "final.v")
    if not os.path.exists(netlist):
        stop("no sign-off netlist at %s" % netlist)
    master = re.search(r"^\s*(\S+)\s+%s\s*\(" % re.escape(root_instance), open(netlist).read(), re.M)
    if not master:
        stop("no %s in %s" % (root_instance, netlist))
    for path in (args.netlist, args.spef):
        if not os.path.exists(path):
            stop("no %s" % path)

    # The block flat, for the reference register's early and late latency
    write_flat_inputs(signoff, args.work)
    flat = run_sta("scripts/check_port_paths.tcl", args.work, "flat", {
        "VIEW_CORNER": args.corner, "NETLIST": os.path.abspath(args.netlist), "SPEF": os.path.abspath(args.spef),
        "BASE_SDC": os.path.join(args.work, "base.sdc"), "BUDGETS": os.path.join(args.work, "budgets.tcl"),
        "REFERENCE_PIN": signoff["reference"]})
    if "REFERENCE" not in flat:
        stop("no latency at the reference register %s" % signoff["reference"])
    early, late = flat["REFERENCE"]

    # The view in its wrapper
    write_wrapper(pins, os.path.join(args.work, "wrapper.v"))
    write_wrapper_constraints(signoff, early, late, os.path.join(args.work, "wrapper.sdc"))
    view = run_sta("scripts/check_timing_view.tcl", args.work, "view", {
        "VIEW_CORNER": args.corner, "LIBERTY": os.path.abspath(args.liberty),
        "WRAPPER": os.path.join(args.work, "wrapper.v"), "WRAPPER_SDC": os.path.join(args.work, "wrapper.sdc"),
        "ROOT_PIN": "%s/%s" % (master.group(1), root_pin)})
    if "CLOCK_PIN" not in view or "ROOT_CAP" not in view:
        stop("no clock pin figures from the view")
    slacks = view["PORT"]
    print("reference register %s: %.1f ps early, %.1f ps late" % (signoff["reference"], early, late))

    # Port slacks, view and flat block against sign-off
    rows = []
    groups = [("setup, west inputs", "setup", [p for p in signoff["setup"] if p.startswith("in_")]),
              ("hold, west inputs", "hold", [p for p in signoff["hold"] if p.startswith("in_")]),
              ("clock to output, max", "setup", [p for p in signoff["setup"] if p.startswith("out_")]),
              ("clock to output, min", "hold", [p for p in signoff["hold"] if p.startswith("out_")])]
    for title, side, ports in groups:
        if not ports:
            fail("the sign-off has no %s paths" % title)
            continue
        worst_view = worst_flat = 0.0
        for port in ports:
            text = slacks.get(port, {}).get(side)
            flat_text = flat["PORT"].get(port, {}).get(side)
            if text in (None, "INF") or flat_text in (None, "INF"):
                fail("no %s path at %s" % (side, port))
                continue
            difference = float(text) - signoff[side][port]
            flat_difference = float(flat_text) - signoff[side][port]
            worst_view = max(worst_view, difference, key=abs)
            worst_flat = max(worst_flat, flat_difference, key=abs)
            if not -PESSIMISTIC <= difference <= OPTIMISTIC:
                fail("%s slack at %s: view %.1f ps, sign-off %.1f ps" % (side, port, float(text), signoff[side][port]))
        view_worst = min(float(slacks[p][side]) for p in ports if slacks.get(p, {}).get(side) not in (None, "INF"))
        signoff_worst = min(signoff[side][p] for p in ports)
        rows.append((title + " slack", "%d ports" % len(ports), "%.1f" % signoff_worst, "%.1f" % view_worst,
                     "%+.1f" % worst_view, "%+.1f" % worst_flat))

    # Clock pin: capacitance of its net and root buffer, and the tree's latency
    spef = os.path.join(args.signoff, "parasitics", "%s.spef" % SIGNOFF_CORNER[args.corner])
    wire = spef_net_capacitance(spef, clock)
    signoff_cap = wire + view["ROOT_CAP"][0]
    view_cap = pins[clock]["capacitance"]
    if view_cap is None or abs(view_cap - signoff_cap) > CAPACITANCE_SHARE * signoff_cap:
        fail("clock pin capacitance: view %s fF, sign-off net and buffer %.2f fF" % (view_cap, signoff_cap))
    rows.append(("clock pin capacitance (fF)", "net and root buffer", "%.2f" % signoff_cap,
                 "%.2f" % (view_cap or 0), "%+.2f" % ((view_cap or 0) - signoff_cap), ""))

    tables = pins[clock]["tables"]
    if set(tables) != {"min_clock_tree_path", "max_clock_tree_path"}:
        fail("the clock pin has no clock tree path tables")
    else:
        slew, arrival_early, arrival_late = view["CLOCK_PIN"]
        earliest = arrival_early + interpolate(templates[tables["min_clock_tree_path"][0]],
                                               tables["min_clock_tree_path"][1], slew)
        latest = arrival_late + interpolate(templates[tables["max_clock_tree_path"][0]],
                                            tables["max_clock_tree_path"][1], slew)
        view_mid = (earliest + latest) / 2
        signoff_mid = (min(signoff["sinks"]) + max(signoff["sinks"])) / 2
        if abs(view_mid - signoff_mid) > LATENCY_TOLERANCE:
            fail("clock latency midway: view %.1f ps, sign-off registers %.1f ps" % (view_mid, signoff_mid))
        rows.append(("clock latency, midway (ps)", "%d registers" % len(signoff["sinks"]),
                     "%.1f" % signoff_mid, "%.1f" % view_mid, "%+.1f" % (view_mid - signoff_mid), ""))
        rows.append(("clock latency, range (ps)", "early to late", "%.1f to %.1f" % (min(signoff["sinks"]),
                     max(signoff["sinks"])), "%.1f to %.1f" % (earliest, latest), "", ""))

    print("%-28s %-20s %14s %14s %9s %9s" % ("figure", "over", "sign-off", "view", "diff", "flat diff"))
    for row in rows:
        print("%-28s %-20s %14s %14s %9s %9s" % row)
    if failures:
        print("%s FAIL: %d differences" % (label, len(failures)))
        sys.exit(1)
    print("%s PASS" % label)


if __name__ == "__main__":
    main()
