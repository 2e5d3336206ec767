#!/usr/bin/env python3
"""Exact range of every forward coefficient, from the arithmetic of dnr_lane."""

import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
PIXEL = (0, 1023)


class Form:
    """An affine form over the lane's eight operands, with integer weights."""

    def __init__(self, weights=None, offset=0):
        self.weights = dict(weights or {})
        self.offset = offset

    def combine(self, other, sign):
        if isinstance(other, int):
            other = Form({}, other)
        weights = dict(self.weights)
        for name, weight in other.weights.items():
            weights[name] = weights.get(name, 0) + sign * weight
        return Form(weights, self.offset + sign * other.offset)

    def scale(self, factor):
        return Form({name: factor * weight for name, weight in self.weights.items()},
                    factor * self.offset)

    def __add__(self, other):
        return record(self.combine(other, 1))

    __radd__ = __add__

    def __sub__(self, other):
        return record(self.combine(other, -1))

    def __rsub__(self, other):
        return record(Form({}, other).combine(self, -1))

    def __neg__(self):
        return record(self.scale(-1))

    def __mul__(self, factor):
        if not isinstance(factor, int):
            raise TypeError("the lane only multiplies by constants")
        return record(self.scale(factor))

    __rmul__ = __mul__

    def __lshift__(self, bits):
        return record(self.scale(1 << bits))

    def range(self, box):
        low = high = self.offset
        for name, weight in self.weights.items():
            ends = (weight * box[name][0], weight * box[name][1])
            low += min(ends)
            high += max(ends)
        return low, high


# Every partial result of an expression, so that none can wrap unseen
PARTIALS = []


def record(form):
    PARTIALS.append(form)
    return form


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


class Lane:
    """The forward path of dnr_lane.v, step by step, with the RTL's widths."""

    check = "LANE RANGE"

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.widths = {}
        for _, high, names in re.findall(r"^\s*(?:wire|reg)\s+(signed\s+)?\[(\d+):0\]\s+([\w,\s]+?)\s*[;=\[]",
                                              self.text, re.M):
            for name in names.split(","):
                self.widths[name.strip()] = int(high) + 1

    def fail(self, message):
        sys.exit(f"{self.check} FAIL: {message}")

    def find(self, pattern, what, flags=re.M):
        match = re.search(pattern, self.text, flags)
        if not match:
            self.fail(f"{os.path.basename(self.path)} has no {what}, "
                      f"so this script no longer follows the lane")
        return match

    def wire(self, name):
        match = self.find(rf"^\s*wire signed \[(\d+):0\] {name} = (.+);", f"wire {name}")
        return int(match.group(1)) + 1, match.group(2)

    def evaluate(self, label, expression, width, names, box, words):
        """Evaluates one RTL expression. Every partial sum and product must
        fit the word it lands in, because a wrapped value would break the
        monotone relation from operands to coefficients."""
        text = re.sub(r"\d+'sd(\d+)", r"\1", expression)
        text = re.sub(r"\{(\w+), (\d+)'b0+\}", r"(\1 << \2)", text)
        text = text.replace("<<<", "<<")
        del PARTIALS[:]
        try:
            form = eval(text, {"__builtins__": {}}, names)
        except Exception as error:
            self.fail(f"cannot evaluate {label} = {expression} ({error})")
        if isinstance(form, int):
            form = Form({}, form)
        low, high = signed_range(width)
        for partial in PARTIALS + [form]:
            reach = partial.range(box)
            if reach[0] < low or reach[1] > high:
                self.fail(f"{label} reaches {reach[0]} .. {reach[1]}, outside its {width} bits")
        words.append((label, width, form.range(box)))
        return form

    def products(self, names, box, words):
        """Adds the constant products of stage 2, which both directions share,
        to names, and returns the eight odd halves."""
        # Stage 2: even products
        for name in ("product_p", "product_q", "product_r", "product_t"):
            width, expression = self.wire(name)
            names[name] = self.evaluate(name, expression, width, names, box, words)

        # Stage 2: odd multiples, one set for each odd register
        match = self.find(r"wire \[\d+:0\]\s+odd_inputs = \{([\w, ]+)\};", "odd input list")
        odd_inputs = [name.strip() for name in reversed(match.group(1).split(","))]
        block = self.find(r"begin : gen_multiples\n(.*?)\n\s*end\n", "block gen_multiples", re.S).group(1)
        steps = re.findall(r"^\s*(?:wire signed \[(\d+):0\] (\w+)|assign (\w+)\[index\]) = (.+);", block, re.M)
        multiples = {}
        for index, source in enumerate(odd_inputs):
            local = dict(names)
            local["value"] = names[source]
            for high, wire, target, expression in steps:
                if wire == "value":
                    continue
                name = wire or target
                width = int(high) + 1 if high else self.widths[target]
                label = f"gen_multiples[{index}].{name}"
                local[name] = self.evaluate(label, expression, width, local, box, words)
                if target:
                    multiples.setdefault(target, [None] * 4)[index] = local[name]
        names.update(multiples)

        # Stage 2: odd halves, kept in fewer bits than their sums
        halves = []
        for slot, name, high in re.findall(r"odd_halves\[(\d)\*27 \+: 27\]\s*<= (odd_\w+)\[(\d+):0\];", self.text):
            width, expression = self.wire(name)
            names[name] = self.evaluate(name, expression, width, names, box, words)
            halves.append((int(slot), self.evaluate(f"odd_halves[{slot}]", name, int(high) + 1, names, box, words)))
        halves = [form for slot, form in sorted(halves)]
        if len(halves) != 8:
            self.fail("the lane no longer keeps eight odd halves")
        for register, source in re.findall(r"^\s*(term_\w)\s*<= (product_\w);", self.text, re.M):
            names[register] = self.evaluate(register, source, self.widths[register], names, box, words)
        return halves

    def forward(self, box):
        """Returns the exact range of the eight rounded outputs for operands
        within box, and the range of every word on the way."""
        words = []
        operands = {f"x{index}": Form({f"x{index}": 1}) for index in range(8)}
        names = dict(operands)

        # Stage 1: butterflies, and the forward choice of each register
        for name in ("sum0", "sum1", "sum2", "sum3", "diff0", "diff1", "diff2", "diff3",
                     "outer_sum", "inner_sum", "outer_diff", "inner_diff", "forward_a", "forward_b"):
            width, expression = self.wire(name)
            names[name] = self.evaluate(name, expression, width, names, box, words)
        for register in ("even_a", "even_b", "even_c", "even_d", "odd0", "odd1", "odd2", "odd3"):
            match = self.find(rf"^\s*{register}\s*<= inverse0\[\d\] \? [^;]* : (\w+);", f"register {register}")
            names[register] = self.evaluate(register, match.group(1), self.widths[register], names, box, words)

        halves = self.products(names, box, words)

        # Stage 3: even terms in units of 4, odd sums of a head and a tail
        for name in ("quarter_p", "quarter_q"):
            width, expression = self.wire(name)
            names[name] = self.evaluate(name, expression, width, names, box, words)
        even = []
        for index in range(4):
            match = self.find(rf"even_terms\[{index}\*26 \+: 26\] <= inverse2\[{index}\] \? [^;]* : (\w+);",
                              f"even term {index}")
            even.append(self.evaluate(f"even_terms[{index}]", match.group(1), 26, names, box, words))
        self.find(r"odd_terms\[index\*28 \+: 28\] <= head \+ tail;", "odd sum of head and tail")
        self.find(r"tail = \{odd_halves\[\(index \+ 4\)\*27 \+ 26\]", "tail four halves after its head")
        odd = []
        for index in range(4):
            pair = {"head": halves[index], "tail": halves[index + 4]}
            odd.append(self.evaluate(f"odd_terms[{index}]", "head + tail", 28, pair, box, words))

        # Stage 4: rounding half away from zero, saturation
        self.find(r"forward = \(index % 2 == 0\) \? \{even_terms\[\(index/2\)\*26 \+: 26\], 2'b00\} : "
                  r"odd_terms\[\(index/2\)\*28 \+: 28\];", "forward output order")
        match = self.find(r"biased = value \+ \(value\[27\] \? 28'sd(\d+) : 28'sd(\d+)\);", "rounding bias")
        negative_bias, positive_bias = int(match.group(1)), int(match.group(2))
        shift = int(self.find(r"shifted = biased\[27:(\d+)\];", "rounding shift").group(1))
        self.find(r"high = \(shifted\[15\] == 1'b0\) && \(shifted\[14:13\] != 2'b00\);", "saturation high")
        self.find(r"low = \(shifted\[15\] == 1'b1\) && \(shifted\[14:13\] != 2'b11\);", "saturation low")
        self.find(r"rounded\[index\*14 \+: 14\] = high \? 14'h1fff : \(low \? 14'h2000 : shifted\[13:0\]\);",
                  "saturated result")
        floor, ceiling = signed_range(14)

        def round_value(value):
            biased = value + (negative_bias if value < 0 else positive_bias)
            return min(max(biased >> shift, floor), ceiling)

        # The bias changes with the sign, so the rounding is monotone only
        # while -1 does not round above 0.
        if round_value(-1) > round_value(0):
            self.fail("the rounding is not monotone at zero")
        results = []
        self.values = []
        for index in range(8):
            form = even[index // 2] << 2 if index % 2 == 0 else odd[index // 2]
            value = self.evaluate(f"value[{index}]", "form", 28, {"form": form}, box, words)
            self.values.append(value)
            low, high = value.range(box)
            self.evaluate(f"biased[{index}]", f"form + {negative_bias}", 28, {"form": value}, box, words)
            self.evaluate(f"biased[{index}]", f"form + {positive_bias}", 28, {"form": value}, box, words)
            results.append((round_value(low), round_value(high)))
        return results, words


def field_bits(path):
    text = open(path).read()
    match = re.search(r"noisy_low\[element\*13 \+: 13\] = lane_result\[element\*14 \+: (\d+)\];", text)
    if not match:
        sys.exit(f"LANE RANGE FAIL: {os.path.basename(path)} has no noisy staging word")
    return int(match.group(1))


def write_bounds(path, pass1, pass2):
    """SystemVerilog parameters for the proof harness: mode 0 is pass 1,
    mode 1 + k is pass 2 on column k of the pass-1 result."""
    inputs = [PIXEL] + [pass1[column] for column in range(8)]
    outputs = [pass1] + [pass2[column] for column in range(8)]

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    def nested(rows, end):
        return "'{" + ",\n    ".join(table(row[index][end] for index in range(8)) for row in rows) + "}"

    with open(path, "w") as out:
        out.write("// Written by scripts/lane_range.py\n")
        out.write(f"localparam int INPUT_LOW [9] = {table(low for low, high in inputs)};\n")
        out.write(f"localparam int INPUT_HIGH [9] = {table(high for low, high in inputs)};\n")
        out.write(f"localparam int OUTPUT_LOW [9][8] = {nested(outputs, 0)};\n")
        out.write(f"localparam int OUTPUT_HIGH [9][8] = {nested(outputs, 1)};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--bounds", help="write the ranges as SystemVerilog parameters")
    parser.add_argument("--words", action="store_true", help="list the range of every word")
    args = parser.parse_args()

    lane = Lane(os.path.join(args.rtl, "dnr_lane.v"))
    bits = field_bits(os.path.join(args.rtl, "dnr_gain.v"))
    ac_field = signed_range(bits)
    dc_field = (0, (1 << bits) - 1)

    # Pass 1 on pixels. Each row is its own pixels, so the pass-2 operands
    # of column k range over pass-1 coefficient k independently.
    pixels = {f"x{index}": PIXEL for index in range(8)}
    pass1, words = lane.forward(pixels)
    pass2 = []
    for column in range(8):
        box = {f"x{index}": pass1[column] for index in range(8)}
        results, column_words = lane.forward(box)
        pass2.append(results)
        words += [(f"{label} (column {column})", width, reach) for label, width, reach in column_words]

    if args.words:
        for label, width, (low, high) in words:
            print(f"{label:40s} {width:3d} bits {low:12d} .. {high:12d}")
        print()

    print(f"pass 1, pixels {PIXEL[0]} .. {PIXEL[1]}")
    print("  k      min     max")
    for index, (low, high) in enumerate(pass1):
        print(f"  {index}  {low:7d} {high:7d}")
    print()
    print("pass 2, column k of pass 1 (across) and coefficient m (down), min / max")
    print("  m " + "".join(f"{f'k = {column}':>14s}" for column in range(8)))
    for index in range(8):
        cells = "".join(f"{pass2[column][index][0]:>7d}{pass2[column][index][1]:>7d}" for column in range(8))
        print(f"  {index} {cells}")
    print()

    ac = [pass2[column][index] for column in range(8) for index in range(8) if (column, index) != (0, 0)]
    ac_low = min(low for low, high in ac)
    ac_high = max(high for low, high in ac)
    dc = pass2[0][0]
    print(f"AC {ac_low} .. {ac_high} in a field of {ac_field[0]} .. {ac_field[1]}")
    print(f"DC {dc[0]} .. {dc[1]} in a field of {dc_field[0]} .. {dc_field[1]}")

    if args.bounds:
        write_bounds(args.bounds, pass1, pass2)

    failures = []
    for column in range(8):
        for index in range(8):
            low, high = pass2[column][index]
            field = dc_field if (column, index) == (0, 0) else ac_field
            if low < field[0] or high > field[1]:
                failures.append(f"coefficient {index} of column {column} reaches {low} .. {high}, "
                                f"outside {field[0]} .. {field[1]}")
    for failure in failures:
        print(f"LANE RANGE FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("LANE RANGE PASS")


if __name__ == "__main__":
    main()
