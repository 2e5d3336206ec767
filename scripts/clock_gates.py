#!/usr/bin/env python3
"""Writes copies of RTL files in which the flops behind each dnr_clock_gate
take the gate's enable on the plain clock, for tools that do not follow
gated clocks. The test enable is dropped, so the copies hold for scan_en
low only."""

import argparse
import os
import re
import sys

GATE = re.compile(
    r"dnr_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
    r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
EDGE = re.compile(r"posedge\s+(\w+)")


def convert(text, name):
    for instance, enable, clock in GATE.findall(text):
        block = f"always @(posedge {clock}) begin"
        if block not in text:
            sys.exit(f"{name}: no flops on {clock} of {instance}")
        text = text.replace(block, f"always @(posedge clk) if ({' '.join(enable.split())}) begin")
    others = sorted({clock for clock in EDGE.findall(text) if clock != "clk"})
    if others:
        sys.exit(f"{name}: flops on {', '.join(others)}, which is not a known gated clock")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of the RTL")
    parser.add_argument("target", help="folder for the copies")
    parser.add_argument("files", nargs="+", help="file names in the source folder")
    args = parser.parse_args()

    os.makedirs(args.target, exist_ok=True)
    for name in args.files:
        text = open(os.path.join(args.source, name)).read()
        with open(os.path.join(args.target, name), "w") as out:
            out.write(convert(text, name))


if __name__ == "__main__":
    main()
