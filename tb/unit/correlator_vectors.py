#!/usr/bin/env python3
# Correlator unit vectors

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfmodel  # noqa: E402
from bfmodel import table  # noqa: E402

RING_WORDS = 1024
TABLE_WORDS = 256
SEARCHES = 8
EXTREME_SEARCH = 6


def ring_index(channel, stamp, n):
    return 512 * channel + (stamp - 491 + n) % 512


def main():
    parser = argparse.ArgumentParser(description="Write correlator unit vectors.")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    hypotheses = bfmodel.hypotheses(args.lanes)
    rng = random.Random(args.seed * 1000 + args.lanes)

    # random snapshots and table
    ring = [rng.getrandbits(192) for _ in range(RING_WORDS)]
    words = [rng.getrandbits(64) for _ in range(TABLE_WORDS)]

    # Search stamps: random, one ramp across the end of the ring, and one
    # region of full-scale samples against full-scale taps.
    searches = [(rng.randrange(2), rng.randrange(65536)) for _ in range(SEARCHES)]
    searches[3] = (0, 459)
    searches[EXTREME_SEARCH] = (1, rng.randrange(65536))

    channel, stamp = searches[EXTREME_SEARCH]
    for n in range(80):
        level = -2048 if n < 40 else 2047
        ring[ring_index(channel, stamp, n)] = bfmodel.pack_snapshot([(level, -2048)] * 8)
    for s in range(10):
        words[10 * 1 + s] = 0x78787878_78787878
        words[10 * (hypotheses - 1) + s] = 0x88888888_88888888

    reference, _ = table.unpack(words, hypotheses)

    # expected metrics
    expected = []
    for channel, stamp in searches:
        x80 = [bfmodel.unpack_snapshot(ring[ring_index(channel, stamp, n)]) for n in range(80)]
        expected.append(bfmodel.metrics(x80, reference))
        print("search channel %d stamp %5d: largest M %d" % (channel, stamp, max(expected[-1])))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "ring.hex"), "w") as out:
        out.writelines("%048x\n" % word for word in ring)
    with open(os.path.join(args.out, "table.hex"), "w") as out:
        out.writelines("%016x\n" % word for word in words)
    with open(os.path.join(args.out, "searches.hex"), "w") as out:
        out.writelines("%x%04x\n" % search for search in searches)
    with open(os.path.join(args.out, "metrics.hex"), "w") as out:
        for values in expected:
            out.writelines("%08x\n" % value for value in values)
    print("wrote %d searches of %d hypotheses to %s" % (SEARCHES, hypotheses, args.out))


if __name__ == "__main__":
    main()
