#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan chain cut."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order written by the stitch")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=700)
    args = parser.parse_args()

    flop = None
    for line in open(args.chains):
        fields = line.split()
        if line.startswith("#") or len(fields) < 3:
            continue
        if int(fields[0]) == args.chain and int(fields[1]) == args.position:
            flop = fields[2].replace("\\", "")
    if flop is None:
        sys.exit(f"no flop at chain {args.chain} position {args.position}")

    # The flop's scan input is tied low, so every stage after it shifts a
    # constant and the chain looks shorter than the stitch wrote it.
    text = open(args.netlist).read()
    statement = re.compile(r"(\s\\?" + re.escape(flop) + r"\s*\([^;]*?\.SI\()([^)]*)(\))")
    text, count = statement.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"{flop} has no SI pin in {args.netlist}")

    with open(args.output, "w") as out:
        out.write(text)
    print(f"cut chain {args.chain} at position {args.position}: {flop} SI tied low")


if __name__ == "__main__":
    main()
