#!/usr/bin/env python3
"""Detector vectors from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfmodel  # noqa: E402

METRIC_MAX = (1 << 31) - 1


class History:
    """Per-channel detector history as the specification describes it."""

    def __init__(self, hypotheses):
        self.hypotheses = hypotheses
        self.clear()

    def clear(self):
        self.older = [[0] * self.hypotheses for _ in range(2)]
        self.previous = [[0] * self.hypotheses for _ in range(2)]
        self.searched = [0, 0]

    def search(self, channel, enable, threshold, metrics):
        compressed = [bfmodel.compress(value) for value in metrics]
        found = []
        if not enable:
            self.clear()
        else:
            if self.searched[channel] > 0:
                found = bfmodel.detect(self.older[channel], self.previous[channel],
                                       compressed, threshold)
            self.older[channel] = self.previous[channel]
            self.previous[channel] = compressed
            self.searched[channel] += 1
        return found


def boundary_values():
    values = [0, 1, 2046, 2047, 2048, 2049, 4095, 4096, 4097, METRIC_MAX]
    for length in range(12, 32):
        low = 1 << (length - 1)
        values += [low - 1, low, low + 1, (1 << length) - 1]
        step = 1 << (length - 12)
        values += [low + step - 1, low + step]
    return sorted(set(v for v in values if 0 <= v <= METRIC_MAX))


def tie_metric(rng):
    """Values whose compressed forms often tie or differ by one."""
    base = rng.choice(boundary_values())
    return min(METRIC_MAX, max(0, base + rng.randint(-2, 2)))


def make_searches(hypotheses, count, seed):
    rng = random.Random(seed)
    stamps = [491, 491]
    searches = []
    enable = 1
    threshold = 0

    def add(channel, metrics, threshold_value, enable_value=1):
        searches.append((enable_value, channel, stamps[channel], threshold_value, metrics))
        stamps[channel] = (stamps[channel] + 1) & 0xFFFF

    # plateau in time and in Doppler, edges of the hypothesis range
    zero = [0] * hypotheses
    for channel in (0, 1):
        add(channel, list(zero), 1)
    shapes = []
    plateau = list(zero)
    plateau[5] = 9000
    shapes += [plateau, plateau, plateau, zero]
    doppler = list(zero)
    for h in (7, 8, 9):
        doppler[h] = 70000
    doppler[0] = 5000
    doppler[hypotheses - 1] = 5000
    shapes += [doppler, zero]
    pairs = list(zero)
    pairs[2] = 3000
    pairs[4] = 2999
    pairs[12] = 100000
    pairs[13] = 100000 - 1
    shapes += [pairs, zero, zero]
    for metrics in shapes:
        add(0, list(metrics), 1)
        add(1, list(reversed(metrics)), 1)

    # threshold equality at boundary values
    for value in boundary_values():
        peak = list(zero)
        peak[rng.randrange(hypotheses)] = value
        level = bfmodel.compress(value)
        for offset in (0, 1):
            add(0, list(zero), level + offset)
            add(0, peak, level + offset)
            add(0, list(zero), level + offset)

    # random searches with ties, both channels, occasional disable
    while len(searches) < count:
        roll = rng.random()
        if roll < 0.03:
            enable = 0
        elif roll < 0.10:
            enable = 1
        channel = rng.randrange(2)
        kind = rng.random()
        if kind < 0.4:
            metrics = [rng.choice((0, 1, 2, 3)) * 1000 for _ in range(hypotheses)]
        elif kind < 0.7:
            metrics = [tie_metric(rng) for _ in range(hypotheses)]
        else:
            metrics = [rng.randrange(METRIC_MAX + 1) >> rng.randrange(31)
                       for _ in range(hypotheses)]
        if rng.random() < 0.3:
            threshold = bfmodel.compress(rng.choice(metrics)) + rng.choice((-1, 0, 1))
            threshold = min(0xFFFF, max(0, threshold))
        add(channel, metrics, threshold, enable)
    return searches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hypotheses", type=int, default=20)
    parser.add_argument("--searches", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()

    history = History(args.hypotheses)
    searches = make_searches(args.hypotheses, args.searches, args.seed)
    candidates = 0
    # one record per search: control word, threshold, candidate mask, metrics
    with open(args.output, "w") as out:
        out.write("%08x\n" % len(searches))
        for enable, channel, stamp, threshold, metrics in searches:
            found = history.search(channel, enable, threshold, metrics)
            candidates += len(found)
            mask = 0
            for h in found:
                mask |= 1 << h
            out.write("%08x\n" % ((enable << 17) | (channel << 16) | stamp))
            out.write("%08x\n" % threshold)
            out.write("%08x\n" % mask)
            for value in metrics:
                out.write("%08x\n" % value)
    print("detector vectors: %d searches, %d candidates, %s"
          % (len(searches), candidates, args.output))


if __name__ == "__main__":
    main()
