#!/usr/bin/env python3
"""Counts the cells of a netlist or DEF by threshold voltage and holds SLVT to its share."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = ["R", "L", "SL"]
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps carry no logic, so they would only dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

NETLIST_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)
ASAP7 = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def cell_names(path):
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            sys.exit(f"{path}: no COMPONENTS section")
        return DEF_CELL.findall(text[start:end])
    return [cell for cell, _ in NETLIST_CELL.findall(text) if cell not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = dict.fromkeys(FLAVOURS, 0)
    physical = 0
    other = 0
    for cell in cell_names(args.design):
        match = ASAP7.match(cell)
        if not match:
            other += 1
        elif PHYSICAL.match(cell):
            physical += 1
        else:
            counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"VT FAIL: no standard cells found in {args.design}")
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS:
        print(f"{NAMES[flavour]:8} {counts[flavour]:8} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'total':8} {total:8}")
    print(f"not counted: {physical} taps, fillers and decaps, {other} other instances (macros)")

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT {verdict}: SLVT {share:.1f}% of {total} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
