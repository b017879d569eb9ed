#!/usr/bin/env python3
"""Test vectors for the covariance unit testbench."""

import math
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfmodel  # noqa: E402
from bfmodel import table  # noqa: E402

HYPOTHESES = 20
RING_WORDS = 1024
SAMPLE_RATE = 19200.0


def word64(value):
    return (value[0] & 0xFFFFFFFF) | ((value[1] & 0xFFFFFFFF) << 32)


def clamp12(value):
    return max(-2048, min(2047, value))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.ring = [0] * RING_WORDS
        self.words = [self.rng.getrandbits(64) for _ in range(256)]
        self.entries = []
        self.notes = []

    def fill_ring(self, low, high):
        for address in range(RING_WORDS):
            self.ring[address] = self.random_snapshot(low, high)

    def random_snapshot(self, low, high):
        return bfmodel.pack_snapshot([(self.rng.randint(low, high), self.rng.randint(low, high))
                                      for _ in range(8)])

    def put_window(self, channel, stamp, x80):
        for n, antennas in enumerate(x80):
            self.ring[512 * channel + (stamp + n) % 512] = bfmodel.pack_snapshot(antennas)

    def window(self, channel, stamp):
        return [bfmodel.unpack_snapshot(self.ring[512 * channel + (stamp + n) % 512])
                for n in range(80)]

    def add_entry(self, channel, stamp, hyp):
        self.entries.append((len(self.entries) % 10, channel, stamp, hyp))

    def expected(self):
        c, u = table.unpack(self.words, 24)
        results = []
        for entry, channel, stamp, hyp in self.entries:
            x80 = self.window(channel, stamp)
            R = bfmodel.covariance(x80)
            P = bfmodel.segments(x80, c[hyp])
            aligned = bfmodel.align(P)
            writes = []
            base = 48 * entry
            for i in range(8):
                for j in range(i + 1):
                    writes.append((base + i * (i + 1) // 2 + j, word64(R[i][j])))
            for i in range(8):
                writes.append((base + 36 + i, word64(aligned["p"][i])))
            writes.append((base + 44, (u[hyp][0] & 0xFFFF) | ((u[hyp][1] & 0xFFFF) << 16)))
            for k in range(4):
                for i in range(8):
                    writes.append((480 + 8 * k + i, word64(P[k][i])))
            results.append((writes, aligned))
        return results

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "ring.hex"), "w") as handle:
            for value in self.ring:
                handle.write("%048x\n" % value)
        with open(os.path.join(path, "ref.hex"), "w") as handle:
            for value in self.words:
                handle.write("%016x\n" % value)
        results = self.expected()
        with open(os.path.join(path, "entries.hex"), "w") as handle:
            for entry, channel, stamp, hyp in self.entries:
                handle.write("%x%x%04x%02x\n" % (entry, channel, stamp, hyp))
        with open(os.path.join(path, "expect.hex"), "w") as handle:
            for writes, _ in results:
                for address, data in writes:
                    handle.write("%04x%016x\n" % (address, data))
        with open(os.path.join(path, "meta.hex"), "w") as handle:
            handle.write("%08x\n" % len(self.entries))
        steps = [aligned["step"] for _, aligned in results]
        shifts = [aligned["s"] for _, aligned in results]
        ties = sum(1 for _, aligned in results if has_tie(aligned["zn"]))
        print("case %-8s entries %2d  steps %s  shifts %s  ties %d%s" % (
            self.name, len(self.entries), steps, shifts, ties,
            "".join("  " + note for note in self.notes)))


def scores(zn):
    return [zn[0] * d[0] + zn[1] * d[1] for d in bfmodel.core.ROTATIONS]


def has_tie(zn):
    values = scores(zn)
    return values.count(max(values)) > 1


# Random windows, full range and small

def case_random(name, seed, low, high, zero_windows=0):
    case = Case(name, seed)
    case.fill_ring(low, high)
    stamps = [0, 432, 470, 65530, 511, 1000]
    for index in range(10):
        channel = case.rng.randint(0, 1)
        stamp = stamps[index] if index < len(stamps) else case.rng.randrange(65536)
        hyp = case.rng.randrange(24)
        case.add_entry(channel, stamp, hyp)
    for index in range(zero_windows):
        entry = case.entries[index]
        case.put_window(entry[1], entry[2], [[(0, 0)] * 8 for _ in range(80)])
    return case


# Packets between hypotheses, on the preamble table

def case_packet(seed):
    case = Case("packet", seed)
    reference = table.build(lanes=6)
    case.words = list(reference.words)
    case.fill_ring(-40, 40)
    s = table.preamble_waveform()
    n = np.arange(80)
    offsets = [0.0, 60.0, 125.0, 180.0, 252.0, -253.0, -130.0, -60.0, 240.0, -200.0]
    stamp = 3
    for index, offset in enumerate(offsets):
        hyp = case.rng.randrange(HYPOTHESES)
        channel = index % 2
        frequency = table.frequency(hyp, HYPOTHESES) + offset
        amplitude = 1900.0 if index % 3 == 0 else 300.0 + 100.0 * index
        gains = [case.rng.uniform(0.6, 1.0) * np.exp(2j * math.pi * case.rng.random()) for _ in range(8)]
        interferer = [np.exp(2j * math.pi * case.rng.random()) for _ in range(8)]
        signal = s * np.exp(2j * math.pi * frequency * n / SAMPLE_RATE)
        x80 = []
        for sample in range(80):
            antennas = []
            for a in range(8):
                v = amplitude * gains[a] * signal[sample]
                v += 60.0 * interferer[a] * np.exp(2j * math.pi * 0.11 * sample)
                v += complex(case.rng.gauss(0, 20), case.rng.gauss(0, 20))
                antennas.append((clamp12(int(round(v.real))), clamp12(int(round(v.imag)))))
            x80.append(antennas)
        case.put_window(channel, stamp, x80)
        case.add_entry(channel, stamp, hyp)
        stamp += 97
    return case


# Crafted phase-step estimates: ties and a power of two

def crafted_window(rng, q_values, tap):
    """Window whose P[k][i] is tap * x_i[20k], with Q = asr(P, 8) as given."""
    x80 = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(8)]
           for _ in range(80)]
    for k in range(4):
        for i in range(8):
            part = []
            for q in q_values[k][i]:
                x = -((-256 * q) // tap)
                assert (tap * x) >> 8 == q and -2048 <= x <= 2047
                part.append(x)
            x80[20 * k][i] = tuple(part)
    return x80


def power_of_two_q(rng, target):
    """Real Q chains a, -b, c, -d per antenna with sum of ab + bc + cd equal to target."""
    while True:
        chains = []
        total = 0
        for _ in range(7):
            a, b, c, d = (rng.randint(25, 45) for _ in range(4))
            chains.append((a, b, c, d))
            total += a * b + b * c + c * d
        rest = target - total
        for a in range(1, 56):
            for b in range(1, 56):
                if a * b > rest:
                    break
                remainder = rest - a * b
                if remainder == 0:
                    chains.append((a, b, 0, 0))
                    return chains
                if remainder % b == 0 and remainder // b <= 55:
                    chains.append((a, b, remainder // b, 0))
                    return chains


def case_ties(seed):
    case = Case("ties", seed)
    case.fill_ring(-2048, 2047)
    # hypothesis 0: unit taps at the start of each segment, hypothesis 1 the same with 7
    words = [0] * 256
    for h, tap in ((0, 1), (1, 7)):
        for k in range(4):
            n = 20 * k
            words[10 * h + n // 8] |= (tap & 0xF) << (8 * (n % 8))
    for h in range(2, 24):
        words[10 * h:10 * h + 10] = case.words[10 * h:10 * h + 10]
    words[240:256] = case.words[240:256]
    case.words = words

    zero = [[(0, 0)] * 8 for _ in range(4)]

    def with_values(values):
        q = [list(row) for row in zero]
        for (k, i), value in values.items():
            q[k][i] = value
        return q

    windows = []
    # D[0] and D[1] tie at zn = (49, 10)
    windows.append((0, with_values({(0, 0): (7, 0), (1, 0): (7, 0), (0, 1): (5, 0), (1, 1): (0, 2)}), 1))
    # D[1] and D[2] tie at zn = (41, 27)
    windows.append((0, with_values({(0, 0): (7, 0), (1, 0): (5, 0), (0, 1): (3, 0), (1, 1): (2, 0),
                                    (0, 2): (3, 0), (1, 2): (0, 7), (0, 3): (3, 0), (1, 3): (0, 2)}), 1))
    # D[6] and D[7] tie at zn = (-41, 27)
    windows.append((0, with_values({(0, 0): (-7, 0), (1, 0): (5, 0), (0, 1): (-3, 0), (1, 1): (2, 0),
                                    (0, 2): (3, 0), (1, 2): (0, 7), (0, 3): (3, 0), (1, 3): (0, 2)}), 1))
    # z = 0, every direction ties
    windows.append((0, zero, 1))
    # zI = -2**15 exactly, so s = 1
    chains = power_of_two_q(case.rng, 1 << 15)
    q = [list(row) for row in zero]
    for i, (a, b, c, d) in enumerate(chains):
        q[0][i] = (a, 0)
        q[1][i] = (-b, 0)
        q[2][i] = (c, 0)
        q[3][i] = (-d, 0)
    windows.append((1, q, 7))

    # random small estimates until two more ties with a nonzero step turn up
    found = 0
    while found < 2:
        q = [[(case.rng.randint(-8, 7), case.rng.randint(-8, 7)) if case.rng.random() < 0.2 else (0, 0)
              for _ in range(8)] for _ in range(4)]
        P = [[(256 * v[0], 256 * v[1]) for v in row] for row in q]
        aligned = bfmodel.align(P)
        if has_tie(aligned["zn"]) and aligned["step"] != 0 and aligned["z"] != (0, 0):
            windows.append((0, q, 1))
            found += 1

    for index, (hyp, q, tap) in enumerate(windows):
        channel = index % 2
        stamp = 100 + 81 * (index // 2)
        case.put_window(channel, stamp, crafted_window(case.rng, q, tap))
        case.add_entry(channel, stamp, hyp)
    z_edge = bfmodel.align(bfmodel.segments(case.window(case.entries[4][1], case.entries[4][2]),
                                            table.unpack(case.words, 24)[0][1]))["z"]
    case.notes.append("edge z %s" % (z_edge,))
    return case


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "unit", "covariance", "cases")
    print("vectors from bfmodel into %s" % directory)
    cases = [
        case_random("full", 11, -2048, 2047),
        case_random("small", 12, -3, 3, zero_windows=2),
        case_random("medium", 13, -200, 199),
        case_packet(14),
        case_ties(15),
    ]
    for case in cases:
        case.write(directory)


if __name__ == "__main__":
    main()
