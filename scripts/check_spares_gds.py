#!/usr/bin/env python3
"""Checks that every spare cell of a listing stands in the GDS, as a placement
of its own cell over the place that the listing gives.

Usage: check_spares_gds.py SPARES_TXT GDS
"""

import collections
import glob
import os
import re
import sys

import klayout.db as db

ROW = re.compile(r"^(spare_x\d+y\d+_\w+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)")
TILE = 5.0


def cell_sizes():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main(arguments):
    if len(arguments) != 2:
        sys.exit(__doc__)
    spares = [ROW.match(line).groups() for line in open(arguments[0]) if ROW.match(line)]
    if not spares:
        print("SPARES GDS FAIL: no spare cells listed in %s" % arguments[0])
        return 1
    sizes = cell_sizes()

    layout = db.Layout()
    layout.read(arguments[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        print("SPARES GDS FAIL: %d top cells in %s" % (len(tops), arguments[1]))
        return 1

    # Centres of the placed cells, by cell name, in tiles of 5 um
    centres = collections.defaultdict(list)
    for instance in tops[0].each_inst():
        box = instance.dbbox()
        x, y = (box.left + box.right) / 2, (box.bottom + box.top) / 2
        centres[(instance.cell.name, int(x // TILE), int(y // TILE))].append((x, y))

    missing = []
    for name, master, x, y, orient, status in spares:
        width, height = sizes[master]
        x, y = float(x), float(y)
        found = False
        for tile_x in range(int(x // TILE) - 1, int((x + width) // TILE) + 2):
            for tile_y in range(int(y // TILE) - 1, int((y + height) // TILE) + 2):
                for centre_x, centre_y in centres.get((master, tile_x, tile_y), []):
                    if x < centre_x < x + width and y < centre_y < y + height:
                        found = True
        if not found:
            missing.append("%s (%s at %.3f, %.3f)" % (name, master, x, y))

    if missing:
        print("SPARES GDS FAIL: %d of %d spare cells not in the GDS, such as %s" % (
            len(missing), len(spares), missing[0]))
        return 1
    print("SPARES GDS PASS: all %d spare and tie cells stand in the GDS at their places" % len(spares))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
