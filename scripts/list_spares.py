#!/usr/bin/env python3
"""Lists the spare cells of a dnr layout with their places.

Usage: list_spares.py DEF
"""

import glob
import os
import re
import sys

SPARE = re.compile(r"^(spare_x\d+y\d+)_(\w+)$")


def read_lef_sizes():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return [" ".join(part.split()) for part in found.group(1).split(";") if part.strip()] if found else []


def main(arguments):
    if len(arguments) != 1:
        sys.exit(__doc__)
    text = open(arguments[0]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    spares = {}
    for statement in section(text, "COMPONENTS"):
        name, master = statement.split()[1:3]
        if not SPARE.match(name):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            status, x, y, orient = place.group(1), float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, "-"
        spares[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient,
                        "inputs": [], "output": None}
    if not spares:
        print("no spare cells in %s" % arguments[0])
        return 1

    # Connections: a spare is free while its output drives nothing
    for statement in section(text, "NETS"):
        net = statement.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        for instance, pin in pins:
            if instance not in spares:
                continue
            if pin in ("Y", "QN", "H", "L"):
                spares[instance]["output"] = net if len(pins) > 1 else None
                spares[instance]["loads"] = len(pins) - 1
            else:
                spares[instance]["inputs"].append(net)

    sizes = read_lef_sizes()
    groups = sorted({SPARE.match(name).group(1) for name in spares})
    print("%-28s %-22s %9s %9s %-6s %-6s %s" % ("instance", "cell", "x um", "y um", "orient", "place", "use"))
    free = 0
    for name in sorted(spares):
        spare = spares[name]
        kind = SPARE.match(name).group(2)
        if kind.startswith("tie_"):
            use = "tie, %d loads" % spare.get("loads", 0)
        elif spare["output"] is None:
            use = "free"
            free += 1
        else:
            use = "used, drives " + spare["output"]
        x = "%9.3f" % spare["x"] if spare["x"] is not None else "%9s" % "-"
        y = "%9.3f" % spare["y"] if spare["y"] is not None else "%9s" % "-"
        print("%-28s %-22s %s %s %-6s %-6s %s" % (name, spare["master"], x, y, spare["orient"], spare["status"], use))

    ties = sum(1 for name in spares if SPARE.match(name).group(2).startswith("tie_"))
    area = sum(sizes.get(spare["master"], 0.0) for spare in spares.values())
    print("%d groups, %d spare cells (%d free) and %d tie cells, %.1f um2" % (
        len(groups), len(spares) - ties, free, ties, area))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
