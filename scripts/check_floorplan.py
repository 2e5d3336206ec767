#!/usr/bin/env python3
"""Holds a placed dnr to its floorplan and scan targets.

Usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF [SETTINGS] [--pending FILE]

SETTINGS (flow/settings.tcl) is evaluated for the outline in DNR_OUTLINE,
standard when unset, as the layout flow evaluates it.

--pending FILE (signoff/pending): a failure is a listed miss if FILE has a
row under its key whose text gives the failure's figure, for utilization
"42.9% against 50%". It is still printed, and the check then ends OPEN,
with exit 0, if every failure is listed; a row under which nothing failed
is a failure of its own, since the row must go. Without --pending every
failure counts.
"""

import glob
import os
import re
import subprocess
import sys

# Orientation of an unturned RAM, and the edge its pins then face. The
# unmirrored LEF has its pins on the west edge.
PIN_EDGE = {"N": "west", "FN": "east"}
RAMS = {
    "u_lb.u_ram0": {"edge": "north", "faces": "east"},
    "u_lb.u_ram1": {"edge": "south", "faces": "east"},
    "u_agg1.u_ram0": {"edge": "north", "faces": "east"},
    "u_agg1.u_ram1": {"edge": "north", "faces": "west"},
    "u_agg2.u_ram0": {"edge": "south", "faces": "east"},
    "u_agg2.u_ram1": {"edge": "south", "faces": "west"},
}
# Cells a scan chain may pass through. Timing repair on the compact layout
# drove a flop output that feeds the next scan input with a clock inverter
# (CKINVDCx20), so those count too.
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
failures = []
# Keys of the failures that a row of the pending list may name
UTILIZATION_KEY = "floorplan-utilization"
LISTABLE = {UTILIZATION_KEY}


def fail(text, key=None, figure=None):
    failures.append((key, figure, text))
    print("FAIL " + text)


def read_pending(path):
    """Rows of the pending list by key: the first word of each line that is
    neither blank nor a comment, and the rest of the line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as problem:
        sys.exit("FLOORPLAN FAIL: cannot read the pending list %s (%s)" % (path, problem))
    rows = {}
    for line in lines:
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, text = line.strip().partition(" ")
            rows[key] = text
    return rows


# Settings differ by outline inside if/else blocks, so the file is run in
# tclsh with the build's DNR_OUTLINE rather than read line by line
SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {![array exists ::$name]} { puts -nonewline "$name\0[set ::$name]\0" }
}
"""


def read_settings(path, platform):
    environment = dict(os.environ, PLATFORM_DIR=platform)
    environment.setdefault("DNR_OUTLINE", "standard")
    try:
        run = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, env=environment,
                             capture_output=True, text=True)
    except OSError as problem:
        sys.exit("FLOORPLAN FAIL: cannot run tclsh on %s (%s)" % (path, problem))
    if run.returncode != 0:
        reason = (run.stderr.strip().splitlines() or ["exit %d" % run.returncode])[0]
        sys.exit("FLOORPLAN FAIL: %s does not evaluate: %s" % (path, reason))
    words = run.stdout.split("\0")
    settings = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(section):
    return [" ".join(part.split()) for part in section.split(";") if part.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    components = {}
    for statement in statements(section("COMPONENTS")):
        found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        else:
            name, master = statement.split()[1:3]
            components[unescape(name)] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for statement in statements(section("PINS")):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "supply": special,
        }
    design["pins"] = pins

    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")))
    design["supply_layers"] = supply_layers

    nets = {}
    signal_layers = set()
    for statement in statements(section("NETS")):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]
        signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    design["nets"] = nets
    design["signal_layers"] = signal_layers
    return design


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, settings):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    aspect = settings["aspect_ratio"]
    if width <= height or abs(width / height - aspect) > 0.01 * aspect:
        fail("outline %.1f x %.1f um is not %g:1 with its long axis west to east" % (width, height, aspect))
    frozen = str(settings.get("die_size", "")).split()
    if len(frozen) == 2 and (abs(width - float(frozen[0])) > 0.01 or abs(height - float(frozen[1])) > 0.01):
        fail("outline %.2f x %.2f um differs from the frozen %s x %s" % (width, height, frozen[0], frozen[1]))
    print("outline: %.2f x %.2f um (%s)" % (width, height, settings["outline"]))
    return (lx + settings["core_margin"], ly + settings["core_margin"],
            ux - settings["core_margin"], uy - settings["core_margin"])


def check_utilization(design, sizes, settings, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values())
    share = 100.0 * used / core_area
    target = 100.0 * settings["utilization"]
    print("utilization at the floorplan: %.1f%% (cells and macros %.0f um2 over the core's %.0f um2), sized for %.0f%%" % (
        share, used, core_area, target))
    # Two points either way, with a frozen outline or without
    if abs(share - target) > 2.0:
        fail("utilization at the floorplan is %.1f%%, planned %.0f%% within 2 points" % (share, target),
             UTILIZATION_KEY, "%.1f%% against %.0f%%" % (share, target))


def report_placed_utilization(design, sizes, core):
    # Cells and macros over the core, fillers and decaps left out
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values()
               if not c[0].startswith(("FILLER", "DECAP")))
    print("utilization of the placed layout: %.1f%% (cells and macros %.0f um2, fillers and decaps left out)" % (
        100.0 * used / core_area, used))


def find_ram(components, unit):
    pattern = re.compile("^" + re.escape(unit).replace(r"\.", r"[./]") + r"[./]u_macro$")
    found = [name for name in components if pattern.match(name)]
    return found[0] if len(found) == 1 else None


def check_rams(design, sizes, settings, core):
    components = design["components"]
    boxes = {}
    for unit, plan in RAMS.items():
        name = find_ram(components, unit)
        if name is None:
            fail("no single SRAM instance for %s" % unit)
            continue
        master, x, y, orient = components[name]
        if x is None:
            fail("%s is not placed" % name)
            continue
        if orient not in PIN_EDGE:
            fail("%s is turned (%s); only R0 and MY keep it upright with its pins on a side edge" % (name, orient))
            continue
        if PIN_EDGE[orient] != plan["faces"]:
            fail("%s faces its pins %s, planned %s" % (name, PIN_EDGE[orient], plan["faces"]))
        ram_box = box(components[name], sizes)
        boxes[unit] = ram_box
        if plan["edge"] == "north" and abs(ram_box[3] - core[3]) > 0.5:
            fail("%s is not against the north edge" % name)
        if plan["edge"] == "south" and abs(ram_box[1] - core[1]) > 0.5:
            fail("%s is not against the south edge" % name)
    if len(boxes) < len(RAMS):
        return boxes

    # Line buffer at the west end, the pass-2 pair in the east end, and the
    # pass-1 pair between them. On the compact outline the pass-1 pair may
    # reach west of the core's middle, so the rule is the order.
    middle = (core[0] + core[2]) / 2
    if boxes["u_lb.u_ram0"][0] > middle / 2 or boxes["u_lb.u_ram1"][0] > middle / 2:
        fail("the line-buffer RAMs are not at the west end")
    if abs(boxes["u_agg2.u_ram1"][2] - core[2]) > 0.5:
        fail("u_agg2.u_ram1 is not against the east edge")
    line_buffer_east = max(boxes["u_lb.u_ram0"][2], boxes["u_lb.u_ram1"][2])
    in_order = line_buffer_east < boxes["u_agg1.u_ram0"][0] < boxes["u_agg1.u_ram1"][2] < boxes["u_agg2.u_ram0"][0]
    if not in_order:
        fail("the RAMs are not in the order line buffer, pass 1, pass 2 from west to east")

    # Each pair faces its pins across its own channel
    channel = boxes["u_lb.u_ram1"][0] - boxes["u_lb.u_ram0"][2]
    if abs(channel - settings["line_buffer_channel"]) > 3.0:
        fail("line-buffer channel is %.1f um, planned %g" % (channel, settings["line_buffer_channel"]))
    for unit, planned in (("u_agg1", "sum_channel"), ("u_agg2", "pass2_channel")):
        west, east = boxes[unit + ".u_ram0"], boxes[unit + ".u_ram1"]
        channel = east[0] - west[2]
        if channel <= 0:
            fail("%s RAMs do not face each other across a channel (ram0 at x %.1f, ram1 at x %.1f)" % (
                unit, west[0], east[0]))
        elif abs(channel - settings[planned]) > 3.0:
            fail("%s channel is %.1f um, planned %g" % (unit, channel, settings[planned]))
    gap = boxes["u_agg2.u_ram0"][0] - boxes["u_agg1.u_ram1"][2]
    if in_order and abs(gap - settings["sum_pair_gap"]) > 3.0:
        fail("gap between the pass-1 and pass-2 pairs is %.1f um, planned %g" % (gap, settings["sum_pair_gap"]))
    print("SRAMs: %s" % ", ".join("%s %s (%.1f, %.1f)" % (u, components[find_ram(components, u)][3], b[0], b[1])
                                  for u, b in sorted(boxes.items())))
    return boxes


def check_halos(design, sizes, settings, boxes):
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    keep_outs = [(b[0] - halo_x + 0.01, b[1] - halo_y + 0.01, b[2] + halo_x - 0.01, b[3] + halo_y - 0.01)
                 for b in boxes.values()]
    inside = []
    for name, component in design["components"].items():
        if component[1] is None or component[0] not in sizes:
            continue
        if sizes[component[0]][1] > 10:
            continue
        cell = box(component, sizes)
        for keep_out in keep_outs:
            if cell[0] < keep_out[2] and keep_out[0] < cell[2] and cell[1] < keep_out[3] and keep_out[1] < cell[3]:
                inside.append(name)
    if inside:
        fail("%d cells inside SRAM halos, first %s" % (len(inside), inside[0]))


def edge_of(pin, die):
    lx, ly, ux, uy = die
    distances = {"west": pin["x"] - lx, "east": ux - pin["x"], "south": pin["y"] - ly, "north": uy - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, settings):
    sides = {}
    for edge, key in (("west", "west_pins"), ("east", "east_pins"), ("north", "north_pins")):
        for pattern in settings[key].split():
            sides[re.sub(r"\\\[\\\*\\\]", r"\[\\d+\]", re.escape(pattern))] = edge
    wrong = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            wrong.append("%s unplaced" % name)
            continue
        planned = [edge for pattern, edge in sides.items() if re.fullmatch(pattern, name)]
        if len(planned) != 1:
            wrong.append("%s has no planned edge" % name)
        elif edge_of(pin, design["die"]) != planned[0]:
            wrong.append("%s on the %s edge, planned %s" % (name, edge_of(pin, design["die"]), planned[0]))
    for text in wrong:
        fail("pin " + text)
    print("pins: %d signal pins checked" % sum(1 for p in design["pins"].values() if not p["supply"]))


def check_chains(design, settings):
    components, nets = design["components"], design["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}

    def next_stop(net, chain):
        seen, queue, found, ends = {net}, [net], [], []
        while queue:
            current = queue.pop()
            for instance, pin in nets.get(current, []):
                if instance == "PIN" and pin == "scan_out[%d]" % chain:
                    ends.append(pin)
                elif pin == "SI" and instance in scan_flops:
                    found.append(instance)
                elif pin == "A" and instance in components and PASS_THROUGH.match(components[instance][0]):
                    following = net_of.get((instance, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return found, ends

    lengths = []
    chained = set()
    for chain in range(int(settings["scan_chains"])):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            fail("scan_in[%d] drives nothing" % chain)
            continue
        net, length, ended = start, 0, False
        while True:
            found, ends = next_stop(net, chain)
            if len(found) == 1 and found[0] not in chained:
                chained.add(found[0])
                length += 1
                net = net_of.get((found[0], "QN"))
                if net is None:
                    fail("chain %d stops at %s, whose QN is open" % (chain, found[0]))
                    break
            elif not found and ends:
                ended = True
                break
            else:
                fail("chain %d is broken after %d flops" % (chain, length))
                break
        if ended:
            lengths.append(length)
    if len(lengths) != int(settings["scan_chains"]):
        fail("%d of %d scan chains are whole" % (len(lengths), int(settings["scan_chains"])))
        return
    mean = sum(lengths) / len(lengths)
    print("scan chains: %d, %d to %d flops" % (len(lengths), min(lengths), max(lengths)))
    if max(lengths) - min(lengths) > max(2, 0.05 * mean):
        fail("scan chains are unequal: %d to %d flops" % (min(lengths), max(lengths)))
    if chained != scan_flops:
        fail("%d scan flops are in no chain" % len(scan_flops - chained))


def check_layers(design, settings):
    top_signal = settings["signal_layers"].split("-")[-1]
    supply = settings["supply_pin_layers"].split()
    if top_signal != "M7":
        fail("signal layers end at %s, not M7" % top_signal)
    if supply != ["M8", "M9"]:
        fail("supply pins on %s, not M8 and M9" % " ".join(supply))
    for layer in ("M8", "M9"):
        if layer not in design["supply_layers"]:
            fail("the supply grid has no %s" % layer)
    high = [n for n, p in design["pins"].items() if not p["supply"] and p["layer"] and int(p["layer"][1:]) > 7]
    high += ["net wires on " + layer for layer in design["signal_layers"] if int(layer[1:]) > 7]
    if high:
        fail("signals above M7: %s" % ", ".join(high[:5]))


def main(arguments):
    listed = None
    if "--pending" in arguments:
        at = arguments.index("--pending")
        if at + 1 >= len(arguments):
            sys.exit(__doc__)
        listed = {key: text for key, text in read_pending(arguments[at + 1]).items() if key in LISTABLE}
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) not in (2, 3):
        sys.exit(__doc__)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    settings = read_settings(arguments[2] if len(arguments) == 3 else "flow/settings.tcl", platform)
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [os.path.join(platform, "lef/fakeram_256x128.lef")])
    floorplan, placed = read_def(arguments[0]), read_def(arguments[1])

    core = check_outline(floorplan, settings)
    check_utilization(floorplan, sizes, settings, core)
    report_placed_utilization(placed, sizes, core)
    boxes = check_rams(placed, sizes, settings, core)
    check_halos(placed, sizes, settings, boxes)
    check_pins(placed, settings)
    check_chains(placed, settings)
    check_layers(placed, settings)

    if listed is not None:
        failed_keys = {key for key, _, _ in failures}
        for key in sorted(set(listed) - failed_keys):
            fail("the pending list has a row %s, under which nothing failed; the row must go" % key)
        unlisted = [text for key, figure, text in failures if key not in listed or figure not in listed[key]]
        for key, figure, text in failures:
            if key in listed and figure not in listed[key]:
                print("the pending list's row %s does not give %s" % (key, figure))
        if failures and not unlisted:
            print("FLOORPLAN OPEN: %d checks failed, each listed in the pending list (%s)" % (
                len(failures), ", ".join(sorted(failed_keys))))
            return 0
    print("%d checks failed" % len(failures) if failures else "floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
