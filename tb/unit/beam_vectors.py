#!/usr/bin/env python3
"""Beam unit test vectors"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfmodel  # noqa: E402
from bfmodel import table  # noqa: E402

SAMPLES = 512
CATCH_UP = 492
RING = 512

# Run parameter words, in the order the testbench reads them
PARAMS = [
    "snapshots", "beams", "base0", "base1", "initial", "period0", "period1",
    "beam_shift", "soft_shift", "ready_mode", "ready_low_percent",
    "ring_deny_percent", "factor_deny_percent", "stall_start", "stall_length",
    "expect_overruns", "max_cycles", "phase1", "jitter", "measure_catch_up",
    "reset_at",
]


def snapshot_stream(rng, count):
    """Antenna samples with a few tones, noise, fades and full-scale peaks."""
    snaps = []
    tones = [(rng.uniform(0, 6.3), rng.uniform(-0.6, 0.6)) for _ in range(8)]
    amplitude = 300.0
    for n in range(count):
        if n % 37 == 0:
            amplitude = rng.choice([20.0, 150.0, 600.0, 1500.0, 2047.0])
        antennas = []
        for a in range(8):
            phase, step = tones[a]
            angle = phase + step * n
            i = int(amplitude * math.cos(angle) + rng.gauss(0, 40))
            q = int(amplitude * math.sin(angle) + rng.gauss(0, 40))
            if rng.random() < 0.003:
                i = -2048
            if rng.random() < 0.003:
                q = 2047
            antennas.append((max(-2048, min(2047, i)), max(-2048, min(2047, q))))
        snaps.append(antennas)
    return snaps


def random_weights(rng):
    exponent = rng.choice([6, 9, 11, 12, 13, 14, 15])
    limit = (1 << exponent) - 1
    weights = []
    for _ in range(8):
        i = rng.randint(-limit, limit)
        q = rng.randint(-limit, limit)
        if exponent == 15 and rng.random() < 0.1:
            i = -32768
        weights.append((i, q))
    return weights


def pack16(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def slot_words(beam):
    w = beam["w"]
    words = []
    for k in range(4):
        words.append(pack16(*w[2 * k]) | (pack16(*w[2 * k + 1]) << 32))
    words.append(0)
    state = (0 | (1 << 10) | (1 << 11) | (beam["channel"] << 12) | (beam["hyp"] << 13)
             | (beam["tag"] << 18) | ((beam["ramp"] & 0xFFFF) << 26))
    words.append(state)
    words.append(pack16(*beam["u"]))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write("%0*x\n" % (digits, v))


def build_run(folder, rng, params, beams_spec):
    """beams_spec: list of (channel, ramp index, start index)."""
    os.makedirs(folder, exist_ok=True)
    reference = table.build(lanes=6)
    hypotheses = len(reference.u)
    count = params["snapshots"]
    streams = [snapshot_stream(rng, count), snapshot_stream(rng, count)]
    bases = [params["base0"], params["base1"]]

    ring_words = []
    for ch in range(2):
        for antennas in streams[ch]:
            ring_words.append(bfmodel.pack_snapshot(antennas))
    write_hex(os.path.join(folder, "ring.hex"), ring_words, 48)

    words = []
    starts = []
    expect = []
    for b, (ch, ramp_index, start_index) in enumerate(beams_spec):
        hyp = rng.randrange(hypotheses)
        beam = {
            "channel": ch,
            "hyp": hyp,
            "tag": b & 0xFF,
            "ramp": (bases[ch] + ramp_index) & 0xFFFF,
            "w": random_weights(rng),
            "u": reference.u[hyp],
        }
        words.extend(slot_words(beam))
        starts.append((start_index << 16) | (ramp_index & 0xFFFF))
        samples = streams[ch][ramp_index:ramp_index + SAMPLES]
        assert len(samples) == SAMPLES, "run too short for beam %d" % b
        out = bfmodel.beam(samples, beam["w"], beam["u"], params["beam_shift"], params["soft_shift"])
        for s in out:
            y_i, y_q = s["y"]
            expect.append(((y_i & 0xFFFF) << 24) | ((y_q & 0xFFFF) << 8) | (s["soft"] & 0xFF))
    write_hex(os.path.join(folder, "words.hex"), words, 16)
    write_hex(os.path.join(folder, "starts.hex"), starts, 8)
    write_hex(os.path.join(folder, "expect.hex"), expect, 10)

    params = dict(params)
    params["beams"] = len(beams_spec)
    write_hex(os.path.join(folder, "params.hex"), [params[name] & 0xFFFFFFFF for name in PARAMS], 8)


def defaults():
    return {
        "snapshots": 0, "beams": 0, "base0": 0, "base1": 0, "initial": 0,
        "period0": 400, "period1": 400, "beam_shift": 6, "soft_shift": 12,
        "ready_mode": 0, "ready_low_percent": 0, "ring_deny_percent": 0,
        "factor_deny_percent": 0, "stall_start": 0, "stall_length": 0,
        "expect_overruns": 0, "max_cycles": 2000000, "phase1": 0, "jitter": 0,
        "measure_catch_up": 0, "reset_at": 0,
    }


def run_single(folder, rng):
    # one beam caught up from 492 behind, ready always high
    p = defaults()
    p.update(snapshots=1100, initial=600, period0=900, period1=900, measure_catch_up=1,
             base0=1000, base1=3000)
    build_run(folder, rng, p, [(0, 600 - CATCH_UP, 600)])


def run_mixed(folder, rng):
    # both channels, catch-up and live beams, random stalls, stamps wrapping
    p = defaults()
    p.update(snapshots=1400, initial=520, period0=280, period1=280, phase1=130,
             base0=65536 - 700, base1=40000, beam_shift=6, soft_shift=12,
             ready_mode=1, ready_low_percent=4, jitter=20)
    spec = []
    for b in range(14):
        ch = b % 2
        start = 520 + 25 * b
        lag = rng.choice([485, 480, 400, 200, 60, 1])
        spec.append((ch, start - lag, start))
    build_run(folder, rng, p, spec)


def run_positions(folder, rng):
    # catch-ups one after the other, each with a stall at its own offset
    count = 170
    p = defaults()
    p.update(snapshots=CATCH_UP + 2 * count + 60, initial=CATCH_UP + 1, period0=1400, period1=2800,
             base0=7, base1=100, beam_shift=3, soft_shift=20, ready_mode=2)
    spec = []
    for b in range(count):
        start = CATCH_UP + 1 + 2 * b
        spec.append((0, start - CATCH_UP, start))
    build_run(folder, rng, p, spec)


def run_overrun(folder, rng):
    # a stall longer than the ring while the writer runs on, and a late start
    p = defaults()
    p.update(snapshots=1850, initial=560, period0=150, period1=170, base0=500, base1=61000,
             beam_shift=15, soft_shift=3, ready_mode=3, stall_start=20000, stall_length=90000,
             expect_overruns=1)
    spec = [(0, 560 - CATCH_UP, 560), (1, 560 - 300, 560), (0, 561 - 502, 561),
            (1, 600 - 100, 600), (0, 700 - 450, 700), (0, 1320, 1330)]
    build_run(folder, rng, p, spec)


def run_grants(folder, rng):
    # lost ring and factor grants, random stalls
    p = defaults()
    p.update(snapshots=1300, initial=500, period0=340, period1=340, phase1=77,
             base0=12345, base1=65536 - 520, beam_shift=0, soft_shift=0,
             ready_mode=1, ready_low_percent=30, ring_deny_percent=40,
             factor_deny_percent=30, jitter=100)
    spec = []
    for b in range(10):
        ch = (b // 2) % 2
        start = 500 + 30 * b
        lag = rng.choice([CATCH_UP, 300, 5, 1])
        spec.append((ch, start - lag, start))
    build_run(folder, rng, p, spec)


def run_full(folder, rng):
    # all 48 slots busy, later candidates wait for a free slot
    p = defaults()
    p.update(snapshots=720, initial=560, period0=2600, period1=2700, phase1=1300,
             base0=300, base1=900, beam_shift=2, soft_shift=31, ready_mode=1, ready_low_percent=5,
             expect_overruns=2)
    spec = []
    for b in range(52):
        ch = 0 if b < 30 else 1
        start = 560 + (b % 4)
        lag = 470 - (b % 13)
        spec.append((ch, start - lag, start))
    # two more that start once the first beams have ended
    spec.append((0, 640 - 490, 640))
    spec.append((1, 645 - 480, 645))
    build_run(folder, rng, p, spec)


def run_reset(folder, rng):
    # a core reset in the middle of catch-ups, then new beams
    p = defaults()
    p.update(snapshots=1300, initial=500, period0=300, period1=300, phase1=150,
             base0=2000, base1=64000, beam_shift=4, soft_shift=9,
             ready_mode=1, ready_low_percent=4, reset_at=9000)
    spec = []
    for b in range(10):
        ch = b % 2
        start = 500 + 14 * b
        spec.append((ch, start - rng.choice([480, 300, 100, 2]), start))
    build_run(folder, rng, p, spec)


def run_reset_stall(folder, rng):
    # a core reset while a stall holds samples in the skid buffer, then new beams
    p = defaults()
    p.update(snapshots=1100, initial=600, period0=900, period1=900, base0=4000, base1=200,
             beam_shift=5, soft_shift=11, ready_mode=3, stall_start=300, stall_length=400,
             reset_at=400)
    build_run(folder, rng, p, [(0, 600 - CATCH_UP, 600), (1, 602 - 300, 602), (0, 604 - CATCH_UP, 604)])


RUNS = {
    "single": run_single,
    "mixed": run_mixed,
    "positions": run_positions,
    "overrun": run_overrun,
    "grants": run_grants,
    "full": run_full,
    "reset": run_reset,
    "reset_stall": run_reset_stall,
}


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "unit", "beam")
    names = sys.argv[2:] or list(RUNS)
    for name in names:
        print("vectors: %s" % name, flush=True)
        seed = 1000 + sum(ord(c) * 31 ** k for k, c in enumerate(name)) % 100000
        RUNS[name](os.path.join(out, name), random.Random(seed))


if __name__ == "__main__":
    main()
