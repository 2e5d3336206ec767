#!/usr/bin/env python3
"""Compares two extractions of one routed DEF, net by net.

Usage: compare_extraction.py DEF SPEF REFERENCE_SPEF [--json FILE]

Prints the capacitance of SPEF against REFERENCE_SPEF in total, split into
grounded and coupling parts, by the net's routed length, and per routing
layer from a least-squares fit of each net's capacitance and resistance to
its wire length on each layer and its via count.
"""

import argparse
import json
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_BINS = [0, 5, 10, 20, 50, 100, 200, 1e9]
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def stop(text):
    print("EXTRACTION COMPARE FAIL: " + text)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """{net: (length per layer in um, via count)} of the routed signal nets."""
    scale = None
    nets = {}
    net = None
    in_nets = False
    layer = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    nets[net] = [numpy.zeros(len(LAYERS)), 0]
                    continue
                words = text.split()
                if not words or net is None:
                    continue
                if words[0] in ("+", "NEW") and len(words) > 1:
                    start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    layer = words[start] if start < len(words) else None
                    rest = " ".join(words[start + 1:])
                else:
                    rest = text
                if layer not in LAYERS:
                    continue
                points = POINT.findall(rest)
                previous = None
                for x, y in points:
                    if previous is not None:
                        px, py = previous
                        x = px if x == "*" else x
                        y = py if y == "*" else y
                        nets[net][0][LAYERS.index(layer)] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / scale
                    previous = (x, y)
                tail = rest.rsplit(")", 1)[-1].split()
                if tail and tail[0] not in (";", "+") and not tail[0].startswith("RECT"):
                    nets[net][1] += 1
    if scale is None or not nets:
        stop("%s has no units or no nets" % path)
    return {n: v for n, v in nets.items() if v[0].sum() > 0}


def read_spef(path):
    """{net: (total, grounded, coupling, resistance)} in fF and ohms."""
    names = {}
    cap_unit = None
    res_unit = 1.0
    nets = {}
    net = None
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_unit, 0.0, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    nets[net][1] += float(words[2]) * cap_unit
                elif len(words) == 4:
                    nets[net][2] += float(words[3]) * cap_unit
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[net][3] += float(words[3]) * res_unit
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if cap_unit is None or not nets:
        stop("%s has no unit or no nets" % path)
    return nets


def fit(lengths, vias, values):
    """Per-layer values per um and per via, by non-negative least squares."""
    matrix = numpy.column_stack([lengths, vias])
    used = [i for i in range(matrix.shape[1]) if matrix[:, i].sum() > 0]
    solution, _, _, _ = numpy.linalg.lstsq(matrix[:, used], values, rcond=None)
    full = numpy.zeros(matrix.shape[1])
    full[used] = solution
    return full


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("spef")
    parser.add_argument("reference")
    parser.add_argument("--json")
    args = parser.parse_args()

    wires = read_def(args.design)
    ours = read_spef(args.spef)
    theirs = read_spef(args.reference)
    shared = sorted(n for n in ours if n in theirs and n in wires and theirs[n][0] > 0)
    if len(shared) < 0.95 * len(ours):
        stop("only %d of %d nets are in both extractions and the DEF" % (len(shared), len(ours)))
    result = {"nets": len(shared)}

    # Totals, grounded and coupling
    ours_array = numpy.array([ours[n] for n in shared])
    theirs_array = numpy.array([theirs[n] for n in shared])
    ratios = ours_array[:, 0] / theirs_array[:, 0]
    print("nets compared: %d" % len(shared))
    for index, part in enumerate(("total", "grounded", "coupling"), start=0):
        a, b = ours_array[:, index].sum(), theirs_array[:, index].sum()
        print("%-9s %10.0f fF against %10.0f fF  (%+.1f%%)" % (part, a, b, 100.0 * (a - b) / b))
        result[part] = [a, b]
    a, b = ours_array[:, 3].sum(), theirs_array[:, 3].sum()
    print("%-9s %10.0f ohm against %9.0f ohm (%+.1f%%)" % ("resistance", a, b, 100.0 * (a - b) / b))
    result["resistance"] = [a, b]
    quantiles = numpy.quantile(ratios, [0.05, 0.5, 0.95])
    print("net capacitance ratio: median %.3f, %.3f to %.3f from 5%% to 95%%" % (
        quantiles[1], quantiles[0], quantiles[2]))
    result["ratio"] = list(quantiles)

    # By routed length
    lengths = numpy.array([wires[n][0] for n in shared])
    vias = numpy.array([wires[n][1] for n in shared], dtype=float)
    total_length = lengths.sum(axis=1)
    print("\nrouted length (um)   nets   median ratio   total ratio")
    result["length_bins"] = []
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        chosen = (total_length >= low) & (total_length < high)
        if not chosen.any():
            continue
        median = float(numpy.median(ratios[chosen]))
        total = ours_array[chosen, 0].sum() / theirs_array[chosen, 0].sum()
        label = "%g to %g" % (low, high) if high < 1e8 else "%g and over" % low
        print("%-18s %7d   %.3f          %.3f" % (label, chosen.sum(), median, total))
        result["length_bins"].append([label, int(chosen.sum()), median, total])

    # By layer
    print("\nlayer  length (um)   C ours    C ref  (fF/um)   ratio    R ours    R ref (ohm/um)  ratio")
    result["layers"] = {}
    fits = {}
    for key, column in (("c", 0), ("r", 3)):
        fits[key] = (fit(lengths, vias, ours_array[:, column]), fit(lengths, vias, theirs_array[:, column]))
    for index, layer in enumerate(LAYERS + ["via"]):
        amount = lengths[:, index].sum() if index < len(LAYERS) else vias.sum()
        if amount == 0:
            continue
        c_ours, c_ref = fits["c"][0][index], fits["c"][1][index]
        r_ours, r_ref = fits["r"][0][index], fits["r"][1][index]
        print("%-6s %11.0f   %7.4f  %7.4f          %5.3f   %7.3f  %7.3f          %5.3f" % (
            layer, amount, c_ours, c_ref, c_ours / c_ref if c_ref else float("nan"),
            r_ours, r_ref, r_ours / r_ref if r_ref else float("nan")))
        result["layers"][layer] = [float(amount), c_ours, c_ref, r_ours, r_ref]
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
