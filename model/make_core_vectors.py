#!/usr/bin/env python3
"""Writes the core testbench's vectors from the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dnr_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
WORD_DIGITS = 256


def pack(values, width):
    number = 0
    for index, value in enumerate(values):
        number |= (int(value) & ((1 << width) - 1)) << (index * width)
    return number


def word(number):
    assert number < (1 << (4 * WORD_DIGITS))
    return "%0*x" % (WORD_DIGITS, number)


def estimate_word(estimate, weight):
    rows = [pack(estimate[half * 4:half * 4 + 4].flatten(), 10) for half in (0, 1)]
    return rows[0] | (rows[1] << 320) | (weight << 640)


def patch(kind, rng):
    rows, columns = np.mgrid[0:8, 0:9]
    if kind == "random":
        return rng.integers(0, 1024, (8, 9))
    if kind == "flat":
        return np.full((8, 9), rng.integers(0, 1024))
    if kind == "saturated":
        return np.full((8, 9), 1023)
    if kind == "black":
        return np.zeros((8, 9), dtype=np.int64)
    if kind == "edge":
        cut = rng.integers(1, 8)
        high = rng.integers(600, 1024)
        low = rng.integers(0, 60)
        image = np.where(columns < cut, high, low)
        return image if rng.random() < 0.5 else np.where(rows < cut, high, low)
    if kind == "checker":
        return np.where((rows + columns) % 2 == 0, 1023, 0)
    if kind == "smooth":
        base = rng.integers(100, 900)
        slope_x = rng.integers(-40, 41)
        slope_y = rng.integers(-40, 41)
        noise = rng.normal(0.0, rng.choice([2.0, 10.0, 40.0]), (8, 9))
        return np.clip(np.round(base + slope_x * columns + slope_y * rows + noise), 0, 1023).astype(np.int64)
    raise ValueError(kind)


def wiener_table(offset):
    table = []
    for index in range(64):
        ratio = 2.0 ** ((index - 32 + offset) / 4.0)
        table.append(min(255, int(round(255.0 * ratio / (1.0 + ratio)))))
    return table


# One 1024-bit word a line: lambda, noise table, gain table, job count, then
# per job its valid bits and tag, the three windows and the expected pass-1,
# pass-2 A and pass-2 B estimates, each with its weight above the 640 data bits
def write_case(name, rng, jobs, kinds, noise, gain, lam, valid_rate):
    lines = ["// written by model/make_core_vectors.py"]
    lines.append(word(lam))
    lines.append(word(pack(noise, 14)))
    lines.append(word(pack(gain, 8)))
    lines.append(word(jobs))
    for job in range(jobs):
        valid = [int(rng.random() < valid_rate) for _ in range(3)]
        tag = int(rng.integers(0, 1 << 16))
        p1 = patch(rng.choice(kinds), rng)[:, :8]
        noisy = patch(rng.choice(kinds), rng)
        if rng.random() < 0.7:
            pilot = np.clip(noisy + rng.integers(-30, 31, (8, 9)), 0, 1023)
        else:
            pilot = patch(rng.choice(kinds), rng)
        est1, weight1 = model.pass1_patch(p1, noise, lam)
        est_a, weight_a = model.pass2_patch(noisy[:, 0:8], pilot[:, 0:8], noise, gain)
        est_b, weight_b = model.pass2_patch(noisy[:, 1:9], pilot[:, 1:9], noise, gain)
        lines.append(word(valid[0] | (valid[1] << 1) | (valid[2] << 2) | (tag << 3)))
        lines.append(word(pack(p1.flatten(), 10)))
        lines.append(word(pack(noisy.flatten(), 10)))
        lines.append(word(pack(pilot.flatten(), 10)))
        lines.append(word(estimate_word(est1, weight1)))
        lines.append(word(estimate_word(est_a, weight_a)))
        lines.append(word(estimate_word(est_b, weight_b)))
    with open(os.path.join(CASES, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    rng = np.random.default_rng(20240611)
    all_kinds = ["random", "flat", "saturated", "black", "edge", "checker", "smooth"]

    # Random patches and tables
    noise = [int(v) for v in rng.integers(0, 1 << 14, 64)]
    gain = [int(v) for v in rng.integers(0, 256, 64)]
    write_case("core_random.txt", rng, 48, ["random", "smooth"], noise, gain, int(rng.integers(1, 256)), 0.8)

    # Structured patches, a realistic noise curve and Wiener table
    noise = [min(40 + 25 * index, (1 << 14) - 1) for index in range(64)]
    write_case("core_structured.txt", rng, 48, all_kinds, noise, wiener_table(0), 24, 0.75)

    # Table extremes: zero and full variance, unity and zero gains, largest lambda
    noise = [0 if index % 3 == 0 else (1 << 14) - 1 for index in range(64)]
    gain = [255 if index % 2 else 0 for index in range(64)]
    write_case("core_extremes.txt", rng, 32, all_kinds, noise, gain, 255, 0.6)


if __name__ == "__main__":
    main()
