#!/usr/bin/env python3
"""Writes the bench's stimulus and expected output into tests/cases/.

Each case gives NAME.in (cycle rst_n valid ctrl data, for every cycle that
drives a word or changes rst_n; the last line only closes the run) and
NAME.out (cycle valid ctrl data err x y, for every cycle with out_valid or
out_err high; x and y are -1 on packet words).  Cycles count rising edges
of core_clk from the start of the run.
"""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dnr_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RESET_CYCLES = 6


def header(kind):
    return (1, (1 << 9) | kind)


def frame_packet(width, height, lam):
    words = [header(model.HEADER_FRAME)]
    words.append((1, width & 0x1FF))
    words.append((1, height & 0x1FF))
    words.append((1, (height >> 9) & 7))
    words.append((1, lam & 0xFF))
    return words


def noise_packet(table):
    words = [header(model.HEADER_NOISE)]
    for value in table:
        words.append((1, value & 0x1FF))
        words.append((1, (value >> 9) & 0x1F))
    return words


def gain_packet(table):
    return [header(model.HEADER_GAIN)] + [(1, value & 0xFF) for value in table]


def noise_table(base, slope):
    return [min(base + slope * index, (1 << 14) - 1) for index in range(64)]


def wiener_table(offset=0):
    table = []
    for index in range(64):
        ratio = 2.0 ** ((index - 32 + offset) / 4.0)
        table.append(min(255, int(round(255.0 * ratio / (1.0 + ratio)))))
    return table


def image(width, height, seed, sigma=6.0, kind="scene"):
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:height, 0:width]
    if kind == "scene":
        clean = 300 + 2.5 * xs + 6.0 * ys + 120 * np.sin(xs / 5.0) * np.cos(ys / 3.0)
        clean = clean + 200 * ((xs // 9 + ys // 7) % 2)
    elif kind == "extremes":
        # saturated field with a dark edge down the middle
        clean = np.where(xs < width // 2, 1023.0, 4.0)
        clean = np.where((ys % 8) < 2, 1023.0, clean)
    elif kind == "steps":
        # 8x8 blocks at 64 levels, one in each noise-table bin
        level = (xs // 8) + (width // 8) * (ys // 8)
        clean = 16.0 * (level % 64) + 8.0
    else:
        raise ValueError(kind)
    noisy = clean + rng.normal(0.0, sigma, size=clean.shape)
    return np.clip(np.round(noisy), 0, 1023).astype(np.int64)


class Builder:
    def __init__(self):
        self.words_at = {}
        self.levels = [(0, 0), (RESET_CYCLES - 3, 1)]
        self.cycle = RESET_CYCLES

    def word(self, ctrl, data, gap=1):
        self.at(self.cycle, ctrl, data)
        self.cycle += gap

    def at(self, cycle, ctrl, data):
        assert cycle not in self.words_at, "two words at cycle %d" % cycle
        self.words_at[cycle] = (ctrl, data)

    def words(self, words):
        for ctrl, data in words:
            self.word(ctrl, data)

    def pixels(self, picture, interval=model.PIXEL_INTERVAL, gaps=None, rng=None):
        for value in np.asarray(picture).flatten():
            extra = 0
            if gaps is not None:
                extra = int(rng.integers(0, gaps + 1))
            self.word(0, int(value), interval + extra)

    def wait(self, cycles):
        self.cycle += cycles

    def reset(self, start, low_cycles):
        """rst_n low from cycle start for low_cycles; returns the first cycle it is high."""
        self.levels.append((start, 0))
        self.levels.append((start + low_cycles, 1))
        # the upstream stage restarts with the block
        for cycle in [c for c in self.words_at if c >= start + low_cycles]:
            del self.words_at[cycle]
        return start + low_cycles

    def flush_gap(self, width):
        # the last pixel went in at cycle - interval; the next FRAME header
        # may come 15 W I + 1 cycles after it
        self.cycle += model.LATENCY_LINES * width * model.PIXEL_INTERVAL + 1 - model.PIXEL_INTERVAL

    def finish(self, tail=model.LATENCY_LINES * 260 * model.PIXEL_INTERVAL):
        self.cycle += tail
        rows = []
        cycles = sorted(set(self.words_at) | {c for c, _ in self.levels})
        levels = sorted(self.levels)
        for cycle in cycles:
            level = [v for c, v in levels if c <= cycle][-1]
            ctrl, data = self.words_at.get(cycle, (0, 0))
            valid = 1 if cycle in self.words_at else 0
            rows.append((cycle, level, valid, ctrl, data))
        return rows, self.cycle


def replay(rows, end):
    stream = model.Stream()
    table = {}
    rst_n = 0
    for cycle, rst, valid, ctrl, data in rows:
        table[cycle] = (rst, valid, ctrl, data)
    for cycle in range(end):
        if cycle in table:
            rst, valid, ctrl, data = table[cycle]
            rst_n = rst
        else:
            valid, ctrl, data = 0, 0, 0
        stream.step(cycle, rst_n, valid, ctrl, data)
    stream.finish()
    return [row for row in stream.outputs() if row[0] < end]


def trim_tail(rows, outputs, margin=64):
    last = max([r[0] for r in rows] + [o[0] for o in outputs])
    return last + margin


def write_case(name, rows, end, note):
    outputs = replay(rows, end)
    end = trim_tail(rows, outputs)
    rows = sorted(rows, key=lambda r: r[0])
    stamp = "# generated by model/make_cases.py (case %s): %s" % (name, note)
    with open(os.path.join(CASES, name + ".in"), "w") as handle:
        handle.write(stamp + "\n")
        for row in rows:
            handle.write("%d %d %d %d %d\n" % row)
        handle.write("%d 1 0 0 0\n" % end)
    with open(os.path.join(CASES, name + ".out"), "w") as handle:
        handle.write(stamp + "\n")
        for row in outputs:
            handle.write("%d %d %d %d %d %d %d\n" % row)
    pixels = sum(1 for o in outputs if o[1] and o[2] == 0)
    errors = sum(1 for o in outputs if o[4])
    print("%-12s %7d cycles %6d output pixels %4d errors" % (name, end, pixels, errors))


def frame(builder, width, height, lam, noise, gain, seed, **options):
    builder.words(frame_packet(width, height, lam))
    builder.words(noise_packet(noise))
    builder.words(gain_packet(gain))
    picture = image(width, height, seed, sigma=options.pop("sigma", 6.0), kind=options.pop("kind", "scene"))
    builder.pixels(picture, **options)


def smooth_image(width, height, seed, sigma=1.5):
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:height, 0:width]
    clean = 400 + 1.5 * xs + 2.0 * ys
    noisy = clean + rng.normal(0.0, sigma, size=clean.shape)
    return np.clip(np.round(noisy), 0, 1023).astype(np.int64)


# Schedule phase of a header word. The core's phase counter leaves reset two
# edges after rst_n is high (the two-flop synchronizer) and counts one a
# cycle from 0 to 31; the input register and the decode put a FRAME header
# on the aggregation units two edges after the word is driven. Every case
# releases rst_n at cycle RESET_CYCLES - 3, so a header driven at cycle c
# meets the aggregation units in this phase (specification, sections
# Schedule, Stream side and Reset).
SCHEDULE_PERIOD = 32
HEADER_PHASE_ORIGIN = RESET_CYCLES - 3


def header_phase(cycle):
    return (cycle - HEADER_PHASE_ORIGIN) % SCHEDULE_PERIOD


def first_cycle_at_phase(cycle, phase):
    return cycle + (phase - header_phase(cycle)) % SCHEDULE_PERIOD


def closed_frame(b, width, height, lam, noise, gain, seed, phase, line, column, skid=False):
    """A frame whose FRAME packet closes it in a pixel line or a flush line.

    The next FRAME header comes at the first cycle of the given phase after
    the slot of (column, line), a flush slot when line >= height. With
    skid, the last pixel before the header comes 6 cycles after the one
    before it and waits in the skid register when the header arrives.
    Returns the header's cycle."""
    b.words(frame_packet(width, height, lam))
    b.words(noise_packet(noise))
    b.words(gain_packet(gain))
    flat = image(width, height, seed).flatten()
    start = b.cycle
    slot = lambda index: start + index * model.PIXEL_INTERVAL
    earliest = slot(line * width + column)
    header_cycle = first_cycle_at_phase(earliest, phase)
    if skid:
        # a regular pixel 8 cycles before the header, an early one 2 before
        shift = (header_cycle - 8 - start) % model.PIXEL_INTERVAL
        start += shift
        b.cycle = start
    last = header_cycle - 8 if skid else header_cycle - 1
    driven = 0
    for value in flat:
        if slot(driven) > last:
            break
        b.word(0, int(value), model.PIXEL_INTERVAL)
        driven += 1
    if skid:
        assert slot(driven - 1) == header_cycle - 8
        b.at(header_cycle - 2, 0, int(flat[driven]))
    b.cycle = header_cycle
    return header_cycle


def abort_case():
    """Frames closed by a FRAME header at every phase of the schedule.

    Pass 1 has jobs with a valid patch in lines 7 to H - 1 and pass 2 in
    lines 14 to H + 6 (from column 21 in line 14), so in lines 15 to H - 1
    both passes have estimates in flight. The closed frames are 34 wide and
    declared 20 high, and each is closed in line 15 at one of the 32
    phases. Among them are the phase of a job's last estimate and the phase
    after it: 26 and 27 for a pass-2 job of patches A and B, 10 and 11 for
    the pass-2 job of pair 13, which has patch A alone, and 12 and 13 for a
    pass-1 job. At phase 5 the last pixel waits in the skid register when
    the header comes. Four frames of 16 lines are closed in flush lines 1 to
    4, at phases 26, 27, 10 and 3. Each closed frame is followed by a whole
    frame of 16 lines with another width, other tables and another lambda,
    whose outputs, flush included, are all compared."""
    noise_a = noise_table(20, 2)
    noise_b = noise_table(60, 4)
    noise_c = noise_table(35, 3)
    gain_a = wiener_table()
    gain_b = wiener_table(-4)
    gain_c = wiener_table(3)
    b = Builder()
    named = [(26, 2), (27, 2), (10, 16), (11, 16), (12, 2), (13, 2)]
    others = [p for p in range(SCHEDULE_PERIOD) if p not in [n for n, _ in named]]
    closes = [(phase, 15, column, False) for phase, column in named]
    closes += [(phase, 15, (2, 16, 26)[index % 3], phase == 5) for index, phase in enumerate(others)]
    closes += [(26, 17, 2, False), (27, 18, 2, False), (10, 19, 2, False), (3, 20, 2, False)]
    headers = []
    for index, (phase, line, column, skid) in enumerate(closes):
        height = 20 if line < 16 else 16
        seed = 100 + 2 * index
        headers.append(closed_frame(b, 34, height, 22 + index % 5, noise_a, gain_a, seed,
                                    phase, line, column, skid))
        width = (32, 36, 40)[index % 3]
        noise, gain = ((noise_b, gain_b), (noise_c, gain_c))[index % 2]
        frame(b, width, 16, 30 + index % 7, noise, gain, seed + 1)
        b.flush_gap(width)
    assert sorted({header_phase(c) for c in headers}) == list(range(SCHEDULE_PERIOD))
    return b


def main():
    os.makedirs(CASES, exist_ok=True)
    noise_a = noise_table(20, 2)
    noise_b = noise_table(60, 4)
    gain_a = wiener_table()
    gain_b = wiener_table(-4)

    # workload: two frames of a 64-pixel stripe, back to back at the minimum gap
    b = Builder()
    frame(b, 64, 20, 22, noise_a, gain_a, 1)
    b.flush_gap(64)
    frame(b, 64, 16, 30, noise_b, gain_b, 2)
    write_case("workload", *b.finish(), "W=64, H=20 then H=16, rated interval, minimum gap")

    # Every noise-table entry and every gain index takes part, and clearing
    # either half of a noise entry or any gain entry changes the output.
    # Variances fall in four octave quarters, so that the gain index reaches
    # every value from 0 to 63.
    b = Builder()
    noise_steps = [(600, 800, 950, 1300)[index % 4] + index for index in range(64)]
    frame(b, 256, 16, 8, noise_steps, wiener_table(16), 3, kind="steps", sigma=20.0)
    write_case("wide", *b.finish(), "W=256, H=16, 64 levels of 8x8 blocks, noise sigma 20")

    b = Builder()
    frame(b, 32, 20, 22, noise_a, gain_a, 4, gaps=20, rng=np.random.default_rng(5))
    write_case("gaps", *b.finish(), "W=32, H=20, random gaps of 0 to 20 cycles")

    b = Builder()
    frame(b, 32, 24, 16, noise_b, gain_a, 6, kind="extremes")
    write_case("extremes", *b.finish(), "W=32, H=24, saturated field and dark edge")

    # early pixels: one waits in the skid register; later two in a row, the second dropped
    b = Builder()
    b.words(frame_packet(32, 16, 22))
    b.words(noise_packet(noise_a))
    b.words(gain_packet(gain_a))
    flat = image(32, 16, 7).flatten()
    # Pixel 470 comes late enough to take its slot on arrival again, so that
    # pixel 490 arrives in the very cycle in which pixel 489 leaves the skid
    # register for its slot.
    gaps = {100: 9, 300: 4, 301: 4, 469: 40, 488: 5, 489: 11}
    for index, value in enumerate(flat):
        b.word(0, int(value), gaps.get(index, model.PIXEL_INTERVAL))
    b.word(0, 600, model.PIXEL_INTERVAL)
    write_case("early", *b.finish(),
               "W=32, H=16, early pixel 101, early pixels 301 and 302 (dropped), "
               "pixel 490 arriving as the skid register falls due, one pixel added")

    # a short frame closed by the next FRAME
    b = Builder()
    b.words(frame_packet(32, 20, 22))
    b.words(noise_packet(noise_a))
    b.words(gain_packet(gain_a))
    b.pixels(image(32, 20, 8)[:17])
    b.wait(40)
    frame(b, 32, 16, 22, noise_b, gain_b, 9)
    write_case("short", *b.finish(), "W=32, frame of 17 lines declared 20, then a frame")

    # FRAME during the flush, and words dropped in the flush
    b = Builder()
    frame(b, 32, 16, 22, noise_a, gain_a, 10)
    b.wait(16 * 32 * 4)
    b.word(0, 512)
    b.word(1, 5)
    b.words(gain_packet(gain_b)[:3])
    b.wait(16 * 32 * 3)
    b.words(frame_packet(32, 16, 22))
    b.words(noise_packet(noise_a))
    b.words(gain_packet(gain_b))

    # The last pixel is early, and a GAIN header arrives while it waits in
    # the skid register. Payload words of that refused packet are dropped
    # during the flush and must not count towards its length, so all 60
    # words after the flush are forwarded without a report.
    picture = image(32, 16, 11).flatten()
    for index, value in enumerate(picture):
        arrival = b.cycle
        b.word(0, int(value), 8 if index == 510 else model.PIXEL_INTERVAL)
    b.at(arrival + 4, *header(model.HEADER_GAIN))
    for line in range(10):
        b.at(arrival + 100 + 16 * 32 * line, 1, line)
    b.cycle = arrival + 16 * 32 * 15 + 40
    for index in range(60):
        b.word(1, index)
    write_case("flushframe", *b.finish(),
               "W=32, FRAME in the fifth flush line, payload of a refused packet across a flush")

    # table packets outside the configuration window, orphan payload, bad FRAME
    b = Builder()
    b.word(1, 77)
    b.words(frame_packet(30, 16, 22))
    b.word(0, 100)
    b.words(frame_packet(32, 16, 22))
    b.words(noise_packet(noise_a))
    b.words(gain_packet(gain_a))
    b.word(1, 300)
    picture = image(32, 16, 12).flatten()
    gaps = {200: 2, 482: 11, 489: 22, 494: 11}
    for index, value in enumerate(picture):
        arrival = b.cycle
        b.word(0, int(value), gaps.get(index, model.PIXEL_INTERVAL))
        if index == 200:
            b.words(gain_packet(gain_b)[:5])
            b.word(1, (1 << 9) | 6)
            b.word(1, 1, model.PIXEL_INTERVAL - 8)

        # Pixel 483 is early and its slot falls due at arrival + 16, where a
        # refused GAIN header arrives, so the slot moves to the next cycle
        # without a packet word. Pixels 484 on keep the interval and stay
        # behind in the skid register until pixel 490 comes late enough.
        if index == 482:
            b.at(arrival + 16, *header(model.HEADER_GAIN))
        if index == 494:
            b.at(arrival + 16, *header(model.HEADER_NOISE))
            b.at(arrival + 17, 1, 0x15A)
    write_case("tables", *b.finish(),
               "W=32, refused packets, orphan payload, bad width, packet words in a skid slot")

    # reset in mid-traffic; a packet straddling the release, then one in the first cycle
    b = Builder()
    b.words(frame_packet(32, 20, 22))
    b.words(noise_packet(noise_a))
    b.words(gain_packet(gain_a))
    b.pixels(image(32, 20, 13)[:17])
    high = b.reset(b.cycle - 16 * 40, 5)
    b.cycle = high + 1
    b.words(frame_packet(32, 16, 22))
    b.wait(30)
    b.words(frame_packet(32, 16, 22))
    b.words(noise_packet(noise_b))
    b.words(gain_packet(gain_b))
    b.pixels(image(32, 16, 14)[:8])
    high = b.reset(b.cycle - 100, 3)
    b.cycle = high + 2
    b.words(frame_packet(32, 16, 22))
    b.words(gain_packet(gain_a))
    b.pixels(image(32, 16, 15))
    write_case("reset", *b.finish(), "W=32, resets in mid-frame, packets across and after the release")

    b = Builder()
    frame(b, 32, 18, 22, noise_a, gain_a, 16)
    b.flush_gap(32)
    frame(b, 32, 16, 22, noise_a, gain_b, 17)
    write_case("narrow", *b.finish(), "W=32, H=18 then H=16 at the minimum gap")

    # Variances near the top of the 14-bit table over a smooth stripe, so the
    # pass-1 threshold drops every AC coefficient and small pilot coefficients
    # give gain indices below 0, which clamp to 0. The second frame sends no
    # tables and runs on the first frame's.
    b = Builder()
    b.words(frame_packet(32, 16, 255))
    b.words(noise_packet(noise_table(3000, 250)))
    b.words(gain_packet(wiener_table()))
    b.pixels(smooth_image(32, 16, 18))
    b.flush_gap(32)
    b.words(frame_packet(32, 16, 255))
    b.pixels(image(32, 16, 19))
    write_case("quiet", *b.finish(), "W=32, H=16 twice, variances up to 16383, lambda 255, tables kept")

    # A payload word, then a GAIN header, in the cycle of a frame's last
    # flush slot. The slot is taken and the word is dropped and reported.
    b = Builder()
    for seed, word in ((20, (1, 7)), (21, header(model.HEADER_GAIN))):
        b.words(frame_packet(32, 16, 22))
        b.words(noise_packet(noise_a))
        b.words(gain_packet(gain_a))
        b.pixels(image(32, 16, seed))
        last = b.cycle - model.PIXEL_INTERVAL
        b.at(last + model.LATENCY_LINES * 32 * model.PIXEL_INTERVAL, *word)
        b.flush_gap(32)
    write_case("lastword", *b.finish(), "W=32, H=16 twice, a packet word in the last flush slot")

    b = abort_case()
    write_case("abort", *b.finish(),
               "W=34 frames closed by FRAME at each of the 32 schedule phases in line 15, "
               "at four phases in flush lines, once with a pixel in the skid register; each followed "
               "by a whole frame")


if __name__ == "__main__":
    main()
