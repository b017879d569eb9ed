# Preamble and reference table

import math

import numpy as np

from .arith import sat

SAMPLE_RATE = 19200.0
SYMBOL_RATE = 9600.0
OVERSAMPLE = 16
BT = 0.4
MODULATION_INDEX = 0.5

# Take the ramp bits that give the lowest time sidelobe of the metric (0.57 of
# the peak, against 0.68 to 0.78 for constant or alternating bits).
RAMP_BITS = [1, 0, 1, 0, 0, 0, 1, 0]
TRAINING_BITS = [0, 1] * 12
START_FLAG_BITS = [0, 1, 1, 1, 1, 1, 1, 0]
PREAMBLE_BITS = RAMP_BITS + TRAINING_BITS + START_FLAG_BITS

TABLE_WORDS = 256
ROTATION_BASE = 240


def nrzi(bits, level=1):
    levels = []
    for bit in bits:
        if bit == 0:
            level = -level
        levels.append(level)
    return levels


def gaussian_taps():
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BT) * OVERSAMPLE
    half = 3 * OVERSAMPLE
    t = np.arange(-half, half + 1)
    taps = np.exp(-0.5 * (t / sigma) ** 2)
    return taps / taps.sum()


def gmsk_phase(levels):
    """Phase at two samples per symbol, sample 0 at the start of symbol 0."""
    frequency = np.repeat(np.asarray(levels, dtype=float), OVERSAMPLE)
    taps = gaussian_taps()
    half = len(taps) // 2
    padded = np.concatenate([np.zeros(half), frequency, np.zeros(half)])
    smooth = np.convolve(padded, taps, mode="valid")
    phase = np.concatenate([[0.0], np.cumsum(smooth)]) * math.pi * MODULATION_INDEX / OVERSAMPLE
    step = OVERSAMPLE // 2
    return phase[: len(levels) * OVERSAMPLE : step]


def waveform(bits, level=1):
    return np.exp(1j * gmsk_phase(nrzi(bits, level)))


def preamble_waveform():
    return waveform(PREAMBLE_BITS)


def frequency(h, hypotheses):
    return -4800.0 + h * 9600.0 / (hypotheses - 1)


def round_half_up(value):
    return int(math.floor(value + 0.5))


class ReferenceTable:
    def __init__(self, lanes=6):
        self.lanes = lanes
        self.hypotheses = 2 * lanes + 8
        self.frequencies = [frequency(h, self.hypotheses) for h in range(self.hypotheses)]
        s = preamble_waveform()
        n = np.arange(80)
        self.c = []
        self.u = []
        for f_h in self.frequencies:
            values = 7.0 * np.conj(s) * np.exp(-2j * math.pi * f_h * n / SAMPLE_RATE)
            self.c.append([(sat(round_half_up(v.real), 4), sat(round_half_up(v.imag), 4))
                           for v in values])
            turn = 16384.0 * np.exp(2j * math.pi * f_h * 2 / SAMPLE_RATE)
            self.u.append((sat(round_half_up(turn.real), 16), sat(round_half_up(turn.imag), 16)))
        self.words = pack(self.c, self.u)


def pack(c, u):
    words = [0] * TABLE_WORDS
    for h, values in enumerate(c):
        for s in range(10):
            word = 0
            for t in range(8):
                i, q = values[8 * s + t]
                word |= (i & 0xF) << (8 * t)
                word |= (q & 0xF) << (8 * t + 4)
            words[10 * h + s] = word
    for h, (i, q) in enumerate(u):
        shift = 32 * (h % 2)
        words[ROTATION_BASE + h // 2] |= ((i & 0xFFFF) << shift) | ((q & 0xFFFF) << (shift + 16))
    return words


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def unpack(words, hypotheses):
    """Reference values as the hardware reads them from the macro."""
    c = []
    u = []
    for h in range(hypotheses):
        values = []
        for n in range(80):
            word = words[10 * h + n // 8]
            t = n % 8
            values.append((signed((word >> (8 * t)) & 0xF, 4), signed((word >> (8 * t + 4)) & 0xF, 4)))
        c.append(values)
        shift = 32 * (h % 2)
        word = words[ROTATION_BASE + h // 2]
        u.append((signed((word >> shift) & 0xFFFF, 16), signed((word >> (shift + 16)) & 0xFFFF, 16)))
    return c, u


def build(lanes=6):
    return ReferenceTable(lanes)
