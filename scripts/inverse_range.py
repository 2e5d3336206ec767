#!/usr/bin/env python3
"""Range of every inverse result of dnr_lane before its saturation, for the
coefficients that the gain unit hands back."""

import argparse
import inspect
import os
import re
import sys

import numpy as np

from lane_range import Form, Lane, PIXEL, ROOT, field_bits, signed_range

sys.path.insert(0, os.path.join(ROOT, "model"))
import dnr_model  # noqa: E402

CHECK = "INVERSE RANGE"


def fail(message):
    sys.exit(f"{CHECK} FAIL: {message}")


def literal(token):
    match = re.fullmatch(r"(\d+)'s?([bdh])([0-9a-fA-F_]+)", token)
    if not match:
        return int(token)
    return int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)])


class Expression:
    """Verilog's conditional, logical and equality operators on bit fields,
    evaluated on numpy arrays of unsigned words."""

    TOKEN = re.compile(r"\s*(\d+'s?[bdh][0-9a-fA-F_]+|\d+|\w+|\|\||&&|==|!=|[!?:()\[\]])")

    def __init__(self, text, words):
        self.tokens = self.TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s", "", text):
            fail(f"cannot read the expression {text}")
        self.words = words
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected and token != expected):
            fail(f"expected {expected or 'more'} in {' '.join(self.tokens)}")
        self.position += 1
        return token

    def value(self):
        result = self.conditional()
        if self.peek() is not None:
            fail(f"cannot read past {self.peek()} in {' '.join(self.tokens)}")
        return result

    def conditional(self):
        condition = self.logical()
        if self.peek() != "?":
            return condition
        self.take("?")
        chosen = self.conditional()
        self.take(":")
        other = self.conditional()
        return np.where(condition != 0, chosen, other)

    def logical(self):
        result = self.equality()
        while self.peek() in ("&&", "||"):
            operator = self.take()
            right = self.equality()
            if operator == "&&":
                result = ((result != 0) & (right != 0)).astype(np.int64)
            else:
                result = ((result != 0) | (right != 0)).astype(np.int64)
        return result

    def equality(self):
        left = self.unary()
        if self.peek() in ("==", "!="):
            operator = self.take()
            right = self.unary()
            return ((left == right) if operator == "==" else (left != right)).astype(np.int64)
        return left

    def unary(self):
        if self.peek() == "!":
            self.take()
            return (self.unary() == 0).astype(np.int64)
        return self.primary()

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.conditional()
            self.take(")")
            return result
        if token[0].isdigit():
            return np.int64(literal(token))
        if token not in self.words:
            fail(f"the expression names {token}, which this script does not follow")
        word = self.words[token]
        if self.peek() != "[":
            return word
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return (word >> low) & ((1 << (high - low + 1)) - 1)


class InverseLane(Lane):
    """The inverse path of dnr_lane.v, with the stage-2 products that it
    shares with the forward path."""

    check = CHECK

    def extended(self, expression):
        """The word inside a sign extension such as {{2{x2[13]}}, x2}."""
        match = re.fullmatch(r"\{(?:\{\d+\{(\w+)\[(\d+)\]\}\}|(\w+)\[(\d+)\]), (\w+)\}", expression)
        if not match:
            return expression
        name = match.group(5)
        top_name = match.group(1) or match.group(3)
        top = int(match.group(2) or match.group(4))
        if top_name != name or top != self.widths.get(name, 0) - 1:
            self.fail(f"{expression} is not the sign extension of {name}")
        return name

    def rounding(self):
        match = self.find(r"biased = value \+ \(value\[27\] \? 28'sd(\d+) : 28'sd(\d+)\);", "rounding bias")
        shift = int(self.find(r"shifted = biased\[27:(\d+)\];", "rounding shift").group(1))
        return int(match.group(1)), int(match.group(2)), shift

    def inverse(self, box):
        """Returns the eight values before rounding as forms of the operands,
        and the range of every word on the way, for operands within box."""
        words = []
        names = {f"x{index}": Form({f"x{index}": 1}) for index in range(8)}

        # Stage 1: even inputs, and the inverse choice of each register
        for name in ("inverse_a", "inverse_b"):
            width, expression = self.wire(name)
            names[name] = self.evaluate(name, expression, width, names, box, words)
        for register in ("even_a", "even_b", "even_c", "even_d", "odd0", "odd1", "odd2", "odd3"):
            match = self.find(rf"^\s*{register}\s*<= inverse0\[\d\] \? (.+?) : \w+;", f"register {register}")
            source = self.extended(match.group(1))
            names[register] = self.evaluate(register, source, self.widths[register], names, box, words)

        halves = self.products(names, box, words)

        # Stage 3: even butterflies in units of 4, odd sums
        for name in ("quarter_p", "quarter_q"):
            width, expression = self.wire(name)
            names[name] = self.evaluate(name, expression, width, names, box, words)
        even = []
        for index in range(4):
            match = self.find(rf"even_terms\[{index}\*26 \+: 26\] <= inverse2\[{index}\] \? ([^;]*?) : \w+;",
                              f"even term {index}")
            even.append(self.evaluate(f"even_terms[{index}]", match.group(1), 26, names, box, words))
        self.find(r"odd_terms\[index\*28 \+: 28\] <= head \+ tail;", "odd sum of head and tail")
        self.find(r"tail = \{odd_halves\[\(index \+ 4\)\*27 \+ 26\]", "tail four halves after its head")
        odd = []
        for index in range(4):
            pair = {"head": halves[index], "tail": halves[index + 4]}
            odd.append(self.evaluate(f"odd_terms[{index}]", "head + tail", 28, pair, box, words))

        # Stage 4: output butterflies and the rounding bias
        self.find(r"localparam PAIR = \(index < 4\) \? index : 7 - index;", "output pairs")
        self.find(r"wire signed \[27:0\] even = \{even_terms\[PAIR\*26 \+: 26\], 2'b00\};", "even half of a pair")
        self.find(r"wire signed \[27:0\] odd = odd_terms\[PAIR\*28 \+: 28\];", "odd half of a pair")
        self.find(r"wire signed \[27:0\] butterfly = \(index < 4\) \? even \+ odd : even - odd;", "output butterfly")
        self.find(r"wire signed \[27:0\] value = inverse3\[index\] \? butterfly : forward;", "inverse output choice")
        negative_bias, positive_bias, _ = self.rounding()
        values = []
        for index in range(8):
            pair = index if index < 4 else 7 - index
            local = {"even": even[pair].scale(4), "odd": odd[pair]}
            expression = "even + odd" if index < 4 else "even - odd"
            value = self.evaluate(f"value[{index}]", expression, 28, local, box, words)
            self.evaluate(f"biased[{index}]", f"form + {negative_bias}", 28, {"form": value}, box, words)
            self.evaluate(f"biased[{index}]", f"form + {positive_bias}", 28, {"form": value}, box, words)
            values.append(value)
        return values, words

    def saturation(self, shifted):
        """The lane's 14-bit result for each 16-bit rounded value."""
        width = self.wire("shifted")[0]
        words = {"shifted": shifted & ((1 << width) - 1)}
        for name in ("high", "low"):
            expression = self.find(rf"^\s*wire\s+{name} = (.+);", f"saturation {name}").group(1)
            words[name] = Expression(expression, words).value()
        expression = self.find(r"assign rounded\[index\*14 \+: 14\] = (.+);", "saturated result").group(1)
        result = Expression(expression, words).value() & 0x3fff
        return np.where(result >= 0x2000, result - 0x4000, result)


def gain_rules(path):
    """Checks that the threshold keeps or zeroes a coefficient and that a
    Wiener product never exceeds its noisy coefficient, the model's too.
    Returns the largest multiplier and the shift after the product."""
    text = open(path).read()

    def find(pattern, what):
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"{os.path.basename(path)} has no {what}, so this script no longer follows the gain unit")
        return match

    find(r"assign thresholded\[[^;]*\] = keep \? value : 14'd0;", "threshold that keeps or zeroes")
    gain_bits = int(find(r"wire \[(\d+):0\]\s+gain = gain_stage", "gain look-up").group(1)) + 1
    extra = int(find(r"unity_gain = \{1'b0, gain\} \+ \{\d+'d0, gain\[(\d+)\]\};", "unity gain").group(1))
    find(r"negative = noisy\[13\] & \(gain != \d+'d0\);", "sign of the product")
    bias = find(r"bias = negative \? 24'sd(\d+) : 24'sd(\d+);", "product rounding bias")
    negative_bias, positive_bias = int(bias.group(1)), int(bias.group(2))
    find(r"product = noisy \* \$signed\(\{1'b0, unity_gain\}\) \+ bias;", "product")
    shift = int(find(r"product\[WIDTH\+7:(\d+)\];", "product shift").group(1))

    model = inspect.getsource(dnr_model)
    for line in ("kept = coefs * keep", "scaled = round_shift(noisy_coefs * (gains + (gains >> 7)), 8)"):
        if line not in model:
            fail(f"the model has no line '{line}', so this script no longer follows its gains")

    # Every gain against every coefficient of the forward fields
    gain = np.arange(1 << gain_bits, dtype=np.int64)[:, None]
    noisy = np.arange(-(1 << 12), 1 << 13, dtype=np.int64)[None, :]
    unity = gain + ((gain >> extra) & 1)
    product = noisy * unity + np.where((noisy < 0) & (gain != 0), negative_bias, positive_bias)
    if product.min() < -(1 << 23) or product.max() >= 1 << 23:
        fail("a Wiener product leaves its 24 bits")
    gained = product >> shift
    reference = dnr_model.round_shift(noisy * (gain + (gain >> 7)), 8)
    wrong = np.argwhere(gained != reference)
    if len(wrong):
        row, column = wrong[0]
        fail(f"gain {row} on {noisy[0, column]} gives {gained[row, column]}, "
             f"the model {reference[row, column]}")
    larger = np.argwhere((gained < np.minimum(noisy, 0)) | (gained > np.maximum(noisy, 0)))
    if len(larger):
        row, column = larger[0]
        fail(f"gain {row} takes {noisy[0, column]} to {gained[row, column]}, beyond the noisy coefficient")
    return int(unity.max()), shift


def rounded_range(low, high, negative_bias, positive_bias, shift):
    def round_value(value):
        return (value + (negative_bias if value < 0 else positive_bias)) >> shift
    return round_value(low), round_value(high)


def shrunk_range(forward, inverse, box, shift):
    """Bounds of an inverse value whose operand m is any value from zero to
    forward result m, for forward operands within box. A forward result lies
    within half a unit of its form, and over every shrink the sum is largest
    with the operands of one sign pattern kept whole and the others zeroed,
    so the 256 patterns bound it."""
    unit = 1 << shift
    low = high = 0
    for pattern in range(1 << 8):
        combined = Form()
        slack = 0
        for operand in range(8):
            weight = inverse.weights.get(f"x{operand}", 0)
            if pattern >> operand & 1:
                combined = combined.combine(forward[operand].scale(weight), 1)
                slack += abs(weight) * unit // 2
        reach = combined.range(box)
        low = min(low, reach[0] - slack)
        high = max(high, reach[1] + slack)
    return -(-low // unit), high // unit


def write_bounds(path, inputs, outputs):
    """SystemVerilog parameters for the proof harness: mode k < 8 is the
    column pass on column k, mode 8 + n the row pass on row n, and mode
    16 + n the row pass on row n of the shrunk forward results."""

    def nested(rows, end):
        return "'{" + ",\n    ".join("'{" + ", ".join(str(row[index][end]) for index in range(8)) + "}"
                                     for row in rows) + "}"

    modes = len(inputs)
    with open(path, "w") as out:
        out.write("// Written by scripts/inverse_range.py\n")
        out.write(f"localparam int INVERSE_LOW [{modes}][8] = {nested(inputs, 0)};\n")
        out.write(f"localparam int INVERSE_HIGH [{modes}][8] = {nested(inputs, 1)};\n")
        out.write(f"localparam int ROUNDED_LOW [{modes}][8] = {nested(outputs, 0)};\n")
        out.write(f"localparam int ROUNDED_HIGH [{modes}][8] = {nested(outputs, 1)};\n")


def print_table(title, across, down, cells):
    print(title)
    print("  " + " " * 6 + "".join(f"{f'{across} = {column}':>14s}" for column in range(8)))
    for index in range(8):
        print(f"  {down} = {index} " + "".join(f"{cells[column][index][0]:>7d}{cells[column][index][1]:>7d}"
                                            for column in range(8)))
    print()


def extremes(results):
    return (min(low for ranges in results for low, high in ranges),
            max(high for ranges in results for low, high in ranges))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--bounds", help="write the ranges as SystemVerilog parameters")
    parser.add_argument("--words", action="store_true", help="list the range of every word")
    args = parser.parse_args()

    lane = InverseLane(os.path.join(args.rtl, "dnr_lane.v"))
    bits = field_bits(os.path.join(args.rtl, "dnr_gain.v"))
    floor, ceiling = signed_range(14)
    negative_bias, positive_bias, shift = lane.rounding()

    # Rounding and saturation against the model. Both roundings step by one
    # every 4096, so one period on each side of zero covers every value.
    model_shift = 12
    if shift != model_shift:
        fail(f"the lane rounds by {shift} bits, the model by {model_shift}")
    sample = np.arange(-2 << shift, 2 << shift, dtype=np.int64)
    lane_rounding = (sample + np.where(sample < 0, negative_bias, positive_bias)) >> shift
    wrong = np.flatnonzero(lane_rounding != dnr_model.round_shift(sample, shift))
    if len(wrong):
        fail(f"the lane rounds {sample[wrong[0]]} to {lane_rounding[wrong[0]]}, "
             f"the model to {dnr_model.round_shift(sample[wrong[0]], shift)}")
    shifted = np.arange(-(1 << 15), 1 << 15, dtype=np.int64)
    saturated = lane.saturation(shifted)
    clamped = np.clip(shifted, floor, ceiling)
    wrong = np.flatnonzero(saturated != clamped)
    if len(wrong):
        fail(f"the saturation takes {shifted[wrong[0]]} to {saturated[wrong[0]]}, "
             f"the model's clamp to {clamped[wrong[0]]}")
    print("rounding and saturation equal the model's for every 16-bit value")

    # The lane's inverse is exactly the model's sum for any 14-bit operands,
    # because no word can wrap on the way.
    full = {f"x{index}": (floor, ceiling) for index in range(8)}
    inverse_forms, words = lane.inverse(full)
    for output, value in enumerate(inverse_forms):
        for operand in range(8):
            weight = value.weights.get(f"x{operand}", 0)
            if weight != dnr_model.DCT[operand][output] or value.offset != 0:
                fail(f"output {output} takes operand {operand} times {weight}, "
                     f"the model C({operand}, {output}) = {dnr_model.DCT[operand][output]}")
    print(f"inverse equals the model's sum, no word wraps for operands {floor} .. {ceiling}")

    # Forward ranges, as scripts/lane_range.py proves them, and the forward
    # column pass as a form of its operands
    pixels = {f"x{index}": PIXEL for index in range(8)}
    pass1, _ = lane.forward(pixels)
    forward = []
    for column in range(8):
        forward.append(lane.forward({f"x{index}": pass1[column] for index in range(8)})[0])
        for index in range(8):
            low, high = forward[column][index]
            field = (0, (1 << bits) - 1) if (column, index) == (0, 0) else signed_range(bits)
            if low < field[0] or high > field[1]:
                fail(f"forward coefficient {index} of column {column} leaves its field, see scripts/lane_range.py")
    forward_forms = lane.values
    for output, value in enumerate(forward_forms):
        for operand in range(8):
            weight = value.weights.get(f"x{operand}", 0)
            if weight != dnr_model.DCT[output][operand] or value.offset != 0:
                fail(f"forward output {output} takes operand {operand} times {weight}, "
                     f"the model C({output}, {operand}) = {dnr_model.DCT[output][operand]}")
    print("forward equals the model's sum")

    # The threshold and the gains only shrink a coefficient toward zero
    multiplier, gain_shift = gain_rules(os.path.join(args.rtl, "dnr_gain.v"))
    print(f"gain multiplier at most {multiplier} / {1 << gain_shift}, threshold keeps or zeroes")
    print()

    def inverse_ranges(box, label):
        operands = {f"x{index}": box[index] for index in range(8)}
        values, found = lane.inverse(operands)
        words.extend((f"{name} ({label})", width, reach) for name, width, reach in found)
        return [rounded_range(*value.range(operands), negative_bias, positive_bias, shift) for value in values]

    # Box ranges, the column pass over the forward ranges and the row pass
    # over the saturated column results
    inputs = []
    columns = []
    for column in range(8):
        box = [(min(low, 0), max(high, 0)) for low, high in forward[column]]
        inputs.append(box)
        columns.append(inverse_ranges(box, f"column {column}"))
    rows = []
    for row in range(8):
        box = [(max(columns[column][row][0], floor), min(columns[column][row][1], ceiling)) for column in range(8)]
        inputs.append(box)
        rows.append(inverse_ranges(box, f"row {row}"))

    # Patch ranges, the column pass over shrunk forward results of the
    # pass-1 ranges and the row pass over those
    shrunk = []
    for column in range(8):
        operands = {f"x{index}": pass1[column] for index in range(8)}
        shrunk.append([rounded_range(*shrunk_range(forward_forms, value, operands, shift),
                                     negative_bias, positive_bias, shift) for value in inverse_forms])
    patch_rows = []
    for row in range(8):
        box = [(max(shrunk[column][row][0], floor), min(shrunk[column][row][1], ceiling)) for column in range(8)]
        inputs.append(box)
        patch_rows.append(inverse_ranges(box, f"row {row} of a patch"))

    if args.words:
        for label, width, (low, high) in words:
            print(f"{label:48s} {width:3d} bits {low:12d} .. {high:12d}")
        print()

    print_table("column pass on the forward ranges, column k (across) and sample n (down), min / max",
                "k", "n", columns)
    print_table("row pass on the saturated column pass, row n (across) and pixel x (down), min / max",
                "n", "x", rows)
    print_table("column pass on shrunk forward results, column k (across) and sample n (down), min / max",
                "k", "n", shrunk)
    print_table("row pass on those, row n (across) and pixel x (down), min / max", "n", "x", patch_rows)

    reaching = [1 for ranges in columns + rows for low, high in ranges if low < floor or high > ceiling]
    print("before saturation at {} .. {}:".format(floor, ceiling))
    print("  forward ranges    column pass {} .. {}, row pass {} .. {}".format(*extremes(columns), *extremes(rows)))
    print("  shrunk results    column pass {} .. {}, row pass {} .. {}".format(*extremes(shrunk),
                                                                              *extremes(patch_rows)))
    print(f"{len(reaching)} of 128 box results and "
          f"{sum(1 for ranges in shrunk + patch_rows for low, high in ranges if low < floor or high > ceiling)} "
          f"of 128 patch results can reach the saturation, which clamps as the model does")

    if args.bounds:
        write_bounds(args.bounds, inputs, columns + rows + patch_rows)
    print(f"{CHECK} PASS")


if __name__ == "__main__":
    main()
