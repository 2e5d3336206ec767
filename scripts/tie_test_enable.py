#!/usr/bin/env python3
"""Writes a copy of a netlist with the test enable of one clock gate tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", default="u_cfg.gen_entry[60].u_low_gate",
                        help="hierarchical name of the dnr_clock_gate")
    args = parser.parse_args()

    # The gate's cell is its u_icg, with the escaped flat name of the netlist
    instance = "\\" + args.gate + ".u_icg"
    text = open(args.netlist).read()
    statement = re.compile(r"(\s" + re.escape(instance) + r"\s*\([^;]*?\.SE\()\s*([^)]*?)\s*(\))")
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{instance} has {len(matches)} SE pins in {args.netlist}, not 1")
    match = matches[0]
    net = match.group(2)
    text = text[:match.start()] + match.group(1) + "1'b0" + match.group(3) + text[match.end():]

    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.gate}: SE tied low, was {net}")


if __name__ == "__main__":
    main()
