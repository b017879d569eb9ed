#!/usr/bin/env python3
# Solver unit test vectors

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfmodel  # noqa: E402
from bfmodel import table  # noqa: E402

ANTENNAS = 8
SAMPLES = 80

# scenarios, as the testbench reads them
NORMAL = 0
LATE = 1
SLOT_WAIT = 2
LATE_WHILE_WAITING = 3

# substitution cycles at which a beam visit can start (both passes)
VISIT_OFFSETS = 64

# factor workspace: word, entry in bits 31 to 0, entry in bits 63 to 32
FACTOR_BASE = 336
FACTOR_MAP = [
    (336, (1, 0), (7, 6)),
    (337, (2, 1), (6, 0)),
    (338, (3, 2), (6, 1)),
    (339, (4, 3), (5, 2)),
    (340, (5, 4), (6, 3)),
    (341, (6, 5), (7, 2)),
    (342, (2, 0), (3, 0)),
    (343, (3, 1), (4, 0)),
    (344, (4, 1), (4, 2)),
    (345, (5, 0), (5, 1)),
    (346, (5, 3), (6, 2)),
    (347, (6, 4), (7, 0)),
    (348, (7, 1), (7, 3)),
    (349, (7, 4), (7, 5)),
]


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def snapshots(rng, amplitude, noise, hypothesis, reference_waveform, interferer=0.0):
    """80 snapshots of a preamble from one direction, noise and an interferer."""
    response = [cmath.exp(1j * rng.uniform(0, 2 * math.pi)) for _ in range(ANTENNAS)]
    other = [cmath.exp(1j * rng.uniform(0, 2 * math.pi)) for _ in range(ANTENNAS)]
    offset = table.frequency(hypothesis, 20) + rng.uniform(-253, 253)
    x80 = []
    for n in range(SAMPLES):
        turn = cmath.exp(2j * math.pi * offset * n / table.SAMPLE_RATE)
        jam = interferer * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        antennas = []
        for a in range(ANTENNAS):
            value = amplitude * response[a] * reference_waveform[n] * turn + jam * other[a]
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            antennas.append((clip12(value.real), clip12(value.imag)))
        x80.append(antennas)
    return x80


def rank_one(rng, scale):
    """Exactly rank one: every antenna is a Gaussian-integer multiple of one signal."""
    gains = [(rng.randint(-9, 9), rng.randint(-9, 9)) for _ in range(ANTENNAS)]
    if all(g == (0, 0) for g in gains):
        gains[0] = (1, 0)
    x80 = []
    for _ in range(SAMPLES):
        z = (rng.randint(-scale, scale), rng.randint(-scale, scale))
        x80.append([bfmodel.arith.cmul(g, z) for g in gains])
    return x80


def dominant(rng):
    x80 = []
    for _ in range(SAMPLES):
        antennas = [(rng.randint(-1800, 1800), rng.randint(-1800, 1800))]
        antennas += [(rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(ANTENNAS - 1)]
        x80.append(antennas)
    return x80


def uniform(rng, limit):
    return [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(ANTENNAS)]
            for _ in range(SAMPLES)]


def random_p(rng):
    bits = rng.randint(0, 25)
    limit = (1 << bits) - 1
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(ANTENNAS)]


def word(value_i, value_q, bits=32):
    mask = (1 << bits) - 1
    return (value_i & mask) | ((value_q & mask) << bits)


def build_case(rng, kind, reference, waveform):
    hypothesis = rng.randrange(20)
    load_shift = rng.randrange(16)
    p = None
    if kind == "zero":
        x80 = [[(0, 0)] * ANTENNAS for _ in range(SAMPLES)]
    elif kind == "dominant":
        x80 = dominant(rng)
    elif kind == "rank_one":
        x80 = rank_one(rng, rng.choice([3, 20, 200]))
    elif kind == "tiny":
        x80 = uniform(rng, rng.randint(1, 3))
    elif kind == "single":
        x80 = [[(0, 0)] * ANTENNAS for _ in range(SAMPLES)]
        x80[rng.randrange(SAMPLES)][rng.randrange(ANTENNAS)] = (rng.choice([-1, 1]), 0)
    elif kind == "full_scale":
        x80 = [[(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(ANTENNAS)]
               for _ in range(SAMPLES)]
    elif kind == "random_p":
        x80 = snapshots(rng, rng.uniform(5, 1500), rng.uniform(0.5, 300), hypothesis, waveform,
                        rng.choice([0.0, rng.uniform(0, 1500)]))
        p = random_p(rng)
    else:
        x80 = snapshots(rng, rng.uniform(5, 1500), rng.uniform(0.5, 300), hypothesis, waveform,
                        rng.choice([0.0, 0.0, rng.uniform(0, 1500)]))
    if kind in ("zero", "rank_one", "dominant") and rng.random() < 0.5:
        load_shift = rng.choice([0, 15])

    R = bfmodel.covariance(x80)
    if p is None:
        if kind == "zero":
            p = [(0, 0)] * ANTENNAS
        else:
            p = bfmodel.align(bfmodel.segments(x80, reference.c[hypothesis]))["p"]
    result = bfmodel.solve(R, p, load_shift)
    u = reference.u[hypothesis]

    covram = []
    for i in range(ANTENNAS):
        for j in range(i + 1):
            covram.append(word(R[i][j][0], R[i][j][1]))
    covram += [word(v[0], v[1]) for v in p]
    covram.append(word(u[0], u[1], 16))

    channel = rng.randrange(2)
    stamp = rng.randrange(65536)
    tag = rng.randrange(256)
    w = result["w"]
    state = (1 << 10) | (1 << 11) | (channel << 12) | (hypothesis << 13) | (tag << 18) | (stamp << 26)
    expected = [word(w[2 * k][0], w[2 * k][1], 16) | (word(w[2 * k + 1][0], w[2 * k + 1][1], 16) << 32)
                for k in range(4)]
    expected += [0, state, word(u[0], u[1], 16)]
    return {"kind": kind, "load_shift": load_shift, "channel": channel, "stamp": stamp,
            "hyp": hypothesis, "tag": tag, "covram": covram, "expected": expected,
            "factor": factor_words(result["L"]), "result": result}


def factor_words(L):
    """L as the solver leaves it in factor words 336 to 349."""
    words = []
    for address, low, high in FACTOR_MAP:
        entry_low = L[low[0]][low[1]]
        entry_high = L[high[0]][high[1]]
        words.append(word(entry_low[0], entry_low[1], 16) | (word(entry_high[0], entry_high[1], 16) << 32))
    return words


def check_factor_map():
    entries = sorted(entry for _, low, high in FACTOR_MAP for entry in (low, high))
    lower = [(i, j) for i in range(ANTENNAS) for j in range(i)]
    addresses = [address for address, _, _ in FACTOR_MAP]
    if entries != lower or addresses != list(range(FACTOR_BASE, FACTOR_BASE + len(FACTOR_MAP))):
        raise SystemExit("factor map does not hold each entry of L once")


def header(case, rng, index):
    scenario = NORMAL
    age = rng.randrange(0, 400)
    wait = 0
    pick = index % 10
    if pick == 3:
        scenario = LATE
        age = rng.choice([500, 500, 501, rng.randrange(500, 1024)])
    elif pick == 5:
        scenario = SLOT_WAIT
        wait = rng.randrange(1, 256)
        age = rng.randrange(0, 400)
    elif pick == 7:
        scenario = LATE_WHILE_WAITING
        wait = 255
        age = rng.randrange(470, 500)
    elif pick == 9:
        age = 499
    covram_stress = int(rng.random() < 0.3)
    factor_stress = int(rng.random() < 0.5)
    entry = rng.randrange(10)
    value = case["load_shift"]
    value |= case["channel"] << 4
    value |= case["stamp"] << 5
    value |= case["hyp"] << 21
    value |= case["tag"] << 26
    value |= entry << 34
    value |= scenario << 38
    value |= age << 40
    value |= wait << 50
    value |= covram_stress << 58
    value |= factor_stress << 59
    return value, scenario


def visit(rng, scenario, visits):
    """Beam visit during the substitution: start cycle and gap before the writes."""
    if scenario in (LATE, LATE_WHILE_WAITING):
        return 0
    offset = visits % VISIT_OFFSETS
    gap = rng.randint(1, 6)
    return offset | (1 << 6) | (gap << 8)


def coverage(cases):
    """Counts of the corner cases that the vectors reach."""
    counts = {"negative e": 0, "negative f": 0, "zero R": 0, "D clamped to 1": 0,
              "v = 65535": 0, "L saturated": 0, "y saturated": 0, "w saturated": 0,
              "load_shift 0": 0, "load_shift 15": 0}
    limits = (32767, -32768)
    for case in cases:
        result = case["result"]
        counts["negative e"] += result["e"] < 0
        counts["negative f"] += result["f"] < 0
        counts["zero R"] += result["dmax"] == 0
        counts["load_shift 0"] += case["load_shift"] == 0
        counts["load_shift 15"] += case["load_shift"] == 15
        counts["v = 65535"] += 65535 in result["v"]
        lower = [result["L"][i][j] for i in range(ANTENNAS) for j in range(i)]
        counts["L saturated"] += any(part in limits for value in lower for part in value)
        counts["y saturated"] += any(part in limits for value in result["y"] for part in value)
        counts["w saturated"] += any(part in limits for value in result["w"] for part in value)
        A = result["A"]
        L = result["L"]
        for j in range(ANTENNAS):
            D = A[j][j][0] * (1 << 14) - sum(L[j][k][0] ** 2 + L[j][k][1] ** 2 for k in range(j))
            if D <= 1:
                counts["D clamped to 1"] += 1
                break
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write the solver unit test vectors")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=300)
    args = parser.parse_args()

    check_factor_map()
    rng = random.Random(args.seed)
    reference = table.ReferenceTable(lanes=6)
    waveform = table.preamble_waveform()
    kinds = ["zero", "dominant", "rank_one", "tiny", "single", "full_scale", "random_p"]
    cases = []
    for index in range(args.cases):
        kind = kinds[index] if index < len(kinds) else rng.choice(kinds + ["packet"] * 6)
        cases.append(build_case(rng, kind, reference, waveform))

    # Draw the visits from their own generator, so that the cases and their
    # headers stay those of release 1.2 for the same seed.
    visit_rng = random.Random(args.seed + 1000)
    scenarios = [0, 0, 0, 0]
    visits = 0
    with open(args.output, "w") as out:
        out.write(f"{len(cases):016x}\n")
        for index, case in enumerate(cases):
            value, scenario = header(case, rng, index)
            scenarios[scenario] += 1
            visit_word = visit(visit_rng, scenario, visits)
            visits += visit_word != 0
            out.write(f"{value:016x}\n")
            out.write(f"{visit_word:016x}\n")
            for item in case["covram"] + case["expected"] + case["factor"]:
                out.write(f"{item & ((1 << 64) - 1):016x}\n")

    print(f"solver vectors: {len(cases)} cases, seed {args.seed}, written to {args.output}")
    print(f"scenarios: normal {scenarios[NORMAL]}, late {scenarios[LATE]}, "
          f"slot wait {scenarios[SLOT_WAIT]}, late while waiting {scenarios[LATE_WHILE_WAITING]}")
    print(f"beam visits: {visits}, start offsets covered {min(visits, VISIT_OFFSETS)} of {VISIT_OFFSETS}")
    for name, count in coverage(cases).items():
        print(f"  {name:>16}: {count} cases")


if __name__ == "__main__":
    main()
