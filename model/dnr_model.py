#!/usr/bin/env python3
"""Bit-exact reference model of the dnr block.

The arithmetic follows the specification's Arithmetic section and the port
behaviour its Frame and packet protocol section.  Stripe functions work on
whole frames; Stream replays a word stream cycle by cycle.
"""

import math

import numpy as np

# Sizes
PIXEL_INTERVAL = 16
OUTPUT_DELAY = 15
LATENCY_LINES = 15
COEF_BITS = 14
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
COEF_MIN = -(1 << (COEF_BITS - 1))

# Packet codes
HEADER_FRAME = 1
HEADER_NOISE = 2
HEADER_GAIN = 3
FRAME_WORDS = 4
NOISE_WORDS = 128
GAIN_WORDS = 64


def dct_matrix():
    scale = [1.0 / math.sqrt(8.0)] + [0.5] * 7
    rows = []
    for k in range(8):
        row = []
        for n in range(8):
            value = 4096.0 * scale[k] * math.cos((2 * n + 1) * k * math.pi / 16.0)
            row.append(int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1))
        rows.append(row)
    return np.array(rows, dtype=np.int64)


DCT = dct_matrix()


def round_shift(values, shift):
    # half away from zero, then saturate to 14 bits
    values = np.asarray(values, dtype=np.int64)
    half = 1 << (shift - 1)
    magnitude = (np.abs(values) + half) >> shift
    rounded = np.where(values < 0, -magnitude, magnitude)
    return np.clip(rounded, COEF_MIN, COEF_MAX)


def forward_1d(vectors):
    # vectors: (..., 8) along the last axis
    return round_shift(vectors @ DCT.T, 12)


def inverse_1d(vectors):
    return round_shift(vectors @ DCT, 12)


def forward_2d(patch):
    """Rows first, then columns.  Result index [v][u], v vertical frequency."""
    rows = forward_1d(np.asarray(patch, dtype=np.int64))
    columns = forward_1d(rows.T)
    return columns.T


def inverse_2d(coefs):
    """Columns first, then rows."""
    columns = inverse_1d(np.asarray(coefs, dtype=np.int64).T)
    rows = inverse_1d(columns.T)
    return rows


def patch_mean(patch):
    return (int(np.sum(patch)) + 32) >> 6


def isqrt(value):
    return math.isqrt(int(value))


def threshold(noise_table, mean, lam):
    variance = noise_table[mean >> 4]
    return (lam * isqrt(variance)) >> 3


def log_code(value):
    # quarter-octave log2: 4 * leading-one position + the two bits after it
    value = int(value)
    if value <= 0:
        return None
    exponent = value.bit_length() - 1
    if exponent >= 2:
        mantissa = (value >> (exponent - 2)) & 3
    else:
        mantissa = (value << (2 - exponent)) & 3
    return 4 * exponent + mantissa


def gain_index(pilot, variance):
    code = log_code(abs(int(pilot)))
    if code is None:
        return 0
    index = 2 * code - log_code(max(int(variance), 1)) + 32
    return min(max(index, 0), 63)


def pass1_patch(noisy, noise_table, lam):
    """Returns the clipped estimate (8x8) and its weight."""
    coefs = forward_2d(noisy)
    limit = threshold(noise_table, patch_mean(noisy), lam)
    keep = np.abs(coefs) >= limit
    keep[0, 0] = True
    kept = coefs * keep
    count = int(np.sum(keep))
    weight = max(1, 64 - count)
    estimate = np.clip(inverse_2d(kept), 0, 1023)
    return estimate, weight


def pass2_patch(noisy, pilot, noise_table, gain_table):
    noisy_coefs = forward_2d(noisy)
    pilot_coefs = forward_2d(pilot)
    variance = noise_table[patch_mean(pilot) >> 4]
    gains = np.zeros((8, 8), dtype=np.int64)
    for v in range(8):
        for u in range(8):
            gains[v, u] = gain_table[gain_index(pilot_coefs[v, u], variance)]
    # 255 stands for unity gain
    scaled = round_shift(noisy_coefs * (gains + (gains >> 7)), 8)
    weight = max(1, 31 - (int(np.sum(gains)) >> 9))
    estimate = np.clip(inverse_2d(scaled), 0, 1023)
    return estimate, weight


def divide_round(total, weights):
    return (2 * total + weights) // (2 * weights)


def pass1_image(noisy, noise_table, lam):
    height, width = noisy.shape
    total = np.zeros((height, width), dtype=np.int64)
    weights = np.zeros((height, width), dtype=np.int64)
    for y0 in range(0, height - 7):
        for x0 in range(0, width - 7, 2):
            estimate, weight = pass1_patch(noisy[y0:y0 + 8, x0:x0 + 8], noise_table, lam)
            total[y0:y0 + 8, x0:x0 + 8] += weight * estimate
            weights[y0:y0 + 8, x0:x0 + 8] += weight
    assert total.max() < (1 << 21) and weights.max() < (1 << 11)
    return divide_round(total, weights)


def pass2_image(noisy, pilot, noise_table, gain_table):
    height, width = noisy.shape
    total = np.zeros((height, width), dtype=np.int64)
    weights = np.zeros((height, width), dtype=np.int64)
    for y0 in range(0, height - 7):
        for x0 in range(0, width - 7):
            estimate, weight = pass2_patch(noisy[y0:y0 + 8, x0:x0 + 8],
                                           pilot[y0:y0 + 8, x0:x0 + 8],
                                           noise_table, gain_table)
            total[y0:y0 + 8, x0:x0 + 8] += weight * estimate
            weights[y0:y0 + 8, x0:x0 + 8] += weight
    assert total.max() < (1 << 21) and weights.max() < (1 << 11)
    return divide_round(total, weights)


def denoise(noisy, noise_table, gain_table, lam):
    noisy = np.asarray(noisy, dtype=np.int64)
    pilot = pass1_image(noisy, noise_table, lam)
    return pilot, pass2_image(noisy, pilot, noise_table, gain_table)


class Stream:
    """Port-level replay.

    step() takes the inputs sampled at one rising edge and returns nothing;
    outputs() gives every cycle with out_valid or out_err set, as
    (cycle, valid, ctrl, data, err, x, y), where x and y name the output
    pixel (or -1 for a packet word).
    """

    def __init__(self):
        self.events = {}
        self.sync = [0, 0]
        self.reset_all()

    def reset_all(self):
        self.noise = [0] * 64
        self.gain = [0] * 64
        self.state = "idle"
        self.packet = None
        self.packet_index = 0
        self.packet_applied = False
        self.frame_fields = []
        self.width = 0
        self.height = 0
        self.lam = 0
        self.pixels = []
        self.frame_tables = None
        self.last_slot = None
        self.last_arrival = None
        self.skid = None
        self.flush_slot = None
        self.flush_count = 0
        self.flush_end = None
        self.frame_id = 0
        self.pending = []
        self.in_reset = True

    def emit(self, cycle, valid, ctrl, data, err, x=-1, y=-1):
        entry = self.events.setdefault(cycle, [0, 0, 0, 0, -1, -1])
        if valid:
            assert entry[0] == 0, "two words on the output in cycle %d" % cycle
            entry[0] = 1
            entry[1] = ctrl
            entry[2] = data
            entry[4] = x
            entry[5] = y
        if err:
            entry[3] = 1

    def error(self, cycle):
        self.emit(cycle + OUTPUT_DELAY, 0, 0, 0, 1)

    def forward(self, cycle, ctrl, data):
        self.emit(cycle + OUTPUT_DELAY, 1, ctrl, data, 0)

    # Reset and the synchronizer
    def step(self, cycle, rst_n, valid, ctrl, data):
        in_reset = self.sync[1] == 0
        self.sync = [rst_n, self.sync[0]]
        if in_reset:
            if not self.in_reset:
                self.enter_reset(cycle)
            return
        self.in_reset = False
        self.slot_tick(cycle, valid, ctrl, data)
        if valid:
            self.word(cycle, ctrl, data)

    def enter_reset(self, cycle):
        # registers clear at this edge: nothing emerges from here on
        self.resolve()
        for key in [k for k in self.events if k > cycle]:
            del self.events[key]
        self.reset_all()

    # Slots
    def slot_tick(self, cycle, valid, ctrl, data):
        packet_word = valid and ctrl == 1
        if self.skid is not None and cycle >= self.last_slot + PIXEL_INTERVAL and not packet_word:
            value = self.skid
            self.skid = None
            self.take_slot(cycle, value)
        if self.state == "flush" and cycle == self.flush_slot:
            if not (packet_word and self.is_frame_header(valid, ctrl, data)):
                self.take_flush_slot(cycle)

    def is_frame_header(self, valid, ctrl, data):
        return valid and ctrl == 1 and (data >> 9) & 1 and (data & 7) == HEADER_FRAME

    def take_slot(self, cycle, value):
        index = len(self.pixels)
        self.pixels.append(value)
        self.slot_output(cycle, index)
        self.last_slot = cycle
        if len(self.pixels) == self.width * self.height:
            self.state = "flush"
            self.flush_count = 0
            self.flush_slot = cycle + PIXEL_INTERVAL

    def take_flush_slot(self, cycle):
        index = self.width * self.height + self.flush_count
        self.slot_output(cycle, index)
        self.flush_count += 1
        if self.flush_count == LATENCY_LINES * self.width:
            self.state = "idle"
            self.flush_end = cycle
            self.flush_slot = None
            self.resolve()
        else:
            self.flush_slot = cycle + PIXEL_INTERVAL

    def slot_output(self, cycle, index):
        y, x = divmod(index, self.width)
        if y >= LATENCY_LINES:
            self.pending.append((cycle + OUTPUT_DELAY, x, y - LATENCY_LINES))

    # Words
    def word(self, cycle, ctrl, data):
        if ctrl == 0:
            self.pixel(cycle, data)
            return
        if (data >> 9) & 1:
            self.header(cycle, data)
        else:
            self.payload(cycle, data)

    def pixel(self, cycle, data):
        self.packet = None
        if self.state not in ("config", "active"):
            self.error(cycle)
            return
        if self.state == "config":
            self.state = "active"
            self.frame_tables = (list(self.noise), list(self.gain), self.lam)
        early = self.last_arrival is not None and cycle < self.last_arrival + PIXEL_INTERVAL
        self.last_arrival = cycle
        due = self.last_slot is None or cycle >= self.last_slot + PIXEL_INTERVAL
        if self.skid is not None:
            self.error(cycle)
        elif due:
            self.take_slot(cycle, data)
        else:
            # waits for its slot; reported only if it broke the interval
            self.skid = data
            if early:
                self.error(cycle)

    def flushing(self, cycle):
        # the word that meets the last flush slot still counts as in the flush
        return self.state == "flush" or self.flush_end == cycle

    def header(self, cycle, data):
        kind = data & 7
        if self.flushing(cycle) and kind != HEADER_FRAME:
            self.packet = None
            self.error(cycle)
            return
        self.forward(cycle, 1, data)
        if kind == HEADER_FRAME:
            if self.state in ("active", "flush"):
                self.error(cycle)
                self.abort(cycle)
            self.state = "idle"
            self.packet = HEADER_FRAME
            self.packet_index = 0
            self.packet_applied = True
            self.frame_fields = []
        elif kind in (HEADER_NOISE, HEADER_GAIN):
            self.packet = kind
            self.packet_index = 0
            self.packet_applied = self.state == "config"
            if not self.packet_applied:
                self.error(cycle)
        else:
            self.packet = None
            self.error(cycle)

    def payload(self, cycle, data):
        if self.flushing(cycle):
            self.error(cycle)
            return
        self.forward(cycle, 1, data)
        length = {HEADER_FRAME: FRAME_WORDS, HEADER_NOISE: NOISE_WORDS, HEADER_GAIN: GAIN_WORDS}
        if self.packet is None or self.packet_index >= length[self.packet]:
            self.packet = None
            self.error(cycle)
            return
        index = self.packet_index
        self.packet_index += 1
        if not self.packet_applied:
            return
        value = data & 0x1FF
        if self.packet == HEADER_FRAME:
            self.frame_fields.append(value)
            if index == FRAME_WORDS - 1:
                self.open_frame(cycle)
        elif self.packet == HEADER_NOISE:
            entry = index >> 1
            if index & 1:
                self.noise[entry] = (self.noise[entry] & 0x1FF) | ((value & 0x1F) << 9)
            else:
                self.noise[entry] = (self.noise[entry] & ~0x1FF) | value
        else:
            self.gain[index] = value & 0xFF

    def open_frame(self, cycle):
        width = self.frame_fields[0]
        height = self.frame_fields[1] | ((self.frame_fields[2] & 7) << 9)
        lam = self.frame_fields[3] & 0xFF
        if width % 2 or width < 32 or width > 256 or height < 16:
            self.error(cycle)
            self.state = "idle"
            return
        self.width = width
        self.height = height
        self.lam = lam
        self.state = "config"
        self.pixels = []
        self.last_slot = None
        self.last_arrival = None
        self.skid = None
        self.pending = []
        self.frame_id += 1

    def abort(self, cycle):
        # slots taken before the header still emit their pixel
        self.resolve()
        self.pending = []
        self.skid = None
        self.flush_slot = None

    def resolve(self):
        """Turns pending output slots into words, from the frame's result."""
        keep = self.pending
        if keep:
            rows = max(p[2] for p in keep) + 1
            height = self.height
            image = np.zeros((height, self.width), dtype=np.int64)
            flat = self.pixels + [0] * (self.width * height - len(self.pixels))
            image[:, :] = np.array(flat[:self.width * height]).reshape(height, self.width)
            noise, gain, lam = self.frame_tables
            _, result = denoise(image, noise, gain, lam)
            for emit_cycle, x, y in keep:
                assert y < rows
                self.emit(emit_cycle, 1, 0, int(result[y, x]), 0, x, y)
        self.pending = []

    def finish(self):
        self.resolve()

    def outputs(self):
        rows = []
        for cycle in sorted(self.events):
            valid, ctrl, data, err, x, y = self.events[cycle]
            rows.append((cycle, valid, ctrl, data, err, x, y))
        return rows
