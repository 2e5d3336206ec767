#!/usr/bin/env python3
"""Writes a copy of extraction rules with each metal layer's capacitance scaled.

Usage: scale_rules.py RULES OUT LAYER=FACTOR ...

Every capacitance table of a layer (OVER, UNDER, OVERUNDER, DIAGUNDER) has
its coupling and fringe columns multiplied by the layer's factor. Resistance
tables and layers without a factor are copied unchanged.
"""

import sys

CAPACITANCE_TABLES = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    source, target = sys.argv[1], sys.argv[2]
    factors = {}
    for argument in sys.argv[3:]:
        layer, _, value = argument.partition("=")
        if not layer.startswith("M") or not value:
            sys.exit("scale_rules: bad factor '%s'" % argument)
        factors[int(layer[1:])] = float(value)

    layer = None
    table = None
    scaled = {number: 0 for number in factors}
    output = []
    with open(source) as rules:
        for line in rules:
            words = line.split()
            if words[:1] == ["Metal"]:
                layer, table = int(words[1]), words[2]
            elif words[:1] == ["END"]:
                table = None
            elif layer in factors and table in CAPACITANCE_TABLES and len(words) == 4:
                distance, coupling, fringe, resistance = words
                factor = factors[layer]
                line = "%s %.6g %.6g %s\n" % (distance, float(coupling) * factor, float(fringe) * factor, resistance)
                scaled[layer] += 1
            output.append(line)

    empty = [number for number, count in scaled.items() if count == 0]
    if empty:
        sys.exit("scale_rules: no capacitance table of M%s in %s" % (empty, source))
    with open(target, "w") as rules:
        rules.writelines(output)
    print("scaled %s" % ", ".join("M%d x%g (%d rows)" % (n, factors[n], scaled[n]) for n in sorted(factors)))


if __name__ == "__main__":
    main()
