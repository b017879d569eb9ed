# Reference model checks

import os
import random
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bfmodel import block, cases, core, scenario, search, table  # noqa: E402
from bfmodel.arith import compress  # noqa: E402

import gen_cases  # noqa: E402

LANES = 6
HYPOTHESES = 2 * LANES + 8
REFERENCE = table.build(LANES)
RAMP = 120
CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# Packet with an interferer through the whole chain

def receive(doppler, seed=1, rotation=True, alignment=True):
    rng = np.random.default_rng(seed)
    wanted = scenario.random_packet(rng, 0, RAMP, doppler, 400.0, "ula")
    other_doppler = doppler - 2000.0 if doppler > 0 else doppler + 2000.0
    other = scenario.random_packet(rng, 0, RAMP - 90, other_doppler, 400.0, "ula")
    stream = scenario.Scenario(seed, RAMP + scenario.PACKET_SAMPLES, [wanted, other], 8.0).streams()[0]
    x = [scenario.snapshot(stream, t) for t in range(RAMP - 1, RAMP + scenario.PACKET_SAMPLES)]

    # the detector must flag the packet at its ramp
    m = [[compress(v) for v in core.metrics(x[k: k + core.PREAMBLE], REFERENCE.c)] for k in range(3)]
    m_before = [[compress(v) for v in core.metrics([scenario.snapshot(stream, t) for t in
                                                      range(RAMP - 2, RAMP - 2 + core.PREAMBLE)], REFERENCE.c)]]
    found = core.detect(m_before[0], m[1], m[2], 0)
    best = max(range(HYPOTHESES), key=lambda h: m[1][h])
    assert best in found, f"peak hypothesis {best} not a candidate {found}"

    x80 = x[1: 1 + core.PREAMBLE]
    P = core.segments(x80, REFERENCE.c[best])
    aligned = core.align(P)
    if not alignment:
        aligned["p"] = [core.casr(core.cadd(core.cadd(P[0][i], P[1][i]), core.cadd(P[2][i], P[3][i])), 0)
                        for i in range(8)]
        aligned["p"] = [(v[0] * 127 >> 7, v[1] * 127 >> 7) for v in aligned["p"]]
    result = core.solve(core.covariance(x80), aligned["p"], 4)
    u = REFERENCE.u[best] if rotation else (16384, 0)
    out = core.beam(x[1:], result["w"], u, 6, 12)

    # data bit k is judged at sample 2k + 2
    bits = wanted.bits
    errors = sum(1 for k in range(1, 255) if (out[2 * k + 2]["soft"] > 0) != (bits[k] == 1))
    return errors


STEP = 9600.0 / (HYPOTHESES - 1)
DOPPLERS = {
    "minus_4800": -4800.0,
    "minus_2400": -2400.0,
    "zero": 0.0,
    "plus_2400": 2400.0,
    "plus_4800": 4800.0,
    "midway": table.frequency(13, HYPOTHESES) + STEP / 2,
}


def make_decode_test(doppler):
    def test():
        errors = receive(doppler)
        assert errors == 0, f"{errors} bit errors at {doppler:.1f} Hz"
    return test


for _name, _doppler in DOPPLERS.items():
    globals()[f"test_decode_{_name}"] = make_decode_test(_doppler)


def test_rotation_is_needed_at_2400():
    assert receive(2400.0, rotation=False) > 50


def test_alignment_is_needed_midway():
    errors = [receive(DOPPLERS["midway"], seed=s, alignment=False) for s in (1, 2, 3)]
    assert min(errors) > 20, f"plain sum of segments gave only {errors} bit errors"


# Arithmetic

def test_compress_keeps_order():
    rng = random.Random(5)
    values = sorted({rng.randrange(0, 1 << 31) for _ in range(20000)}
                    | set(range(0, 5000))
                    | {(1 << b) + d for b in range(11, 31) for d in (-2, -1, 0, 1, 2)})
    packed = [compress(v) for v in values if v < (1 << 31)]
    assert all(a <= b for a, b in zip(packed, packed[1:]))
    assert max(packed) < 1 << 16
    assert compress((1 << 31) - 1) == 43007


def random_hermitian(rng, scale):
    basis = rng.normal(size=(8, 16)) + 1j * rng.normal(size=(8, 16))
    matrix = basis @ basis.conj().T
    matrix = matrix / np.abs(matrix).max() * scale
    R = [[(int(round(matrix[i][j].real)), int(round(matrix[i][j].imag))) for j in range(8)]
         for i in range(8)]
    for i in range(8):
        R[i][i] = (R[i][i][0], 0)
        for j in range(i):
            R[j][i] = (R[i][j][0], -R[i][j][1])
    return R


def float_system(result):
    A = np.array([[complex(*result["A"][i][j]) for j in range(8)] for i in range(8)])
    A = np.tril(A) + np.tril(A, -1).conj().T
    b = np.array([complex(*v) for v in result["b"]])
    w = np.array([complex(*v) for v in result["w"]]) / 8192.0
    return A, b, w


def test_solve_matches_float():
    # Draw p from the range of R, as a cross-correlation is. A p drawn
    # independently of R can need weights beyond the 16-bit range (4.0).
    rng = np.random.default_rng(9)
    worst = 0.0
    for trial in range(40):
        R = random_hermitian(rng, 10 ** rng.uniform(2, 8))
        matrix = np.array([[complex(*R[i][j]) for j in range(8)] for i in range(8)])
        direction = rng.normal(size=8) + 1j * rng.normal(size=8)
        target = matrix @ direction
        target = target / np.abs(target).max() * 10 ** rng.uniform(2, 6.3)
        p = [(int(round(v.real)), int(round(v.imag))) for v in target]
        A, b, w = float_system(core.solve(R, p, 4))
        worst = max(worst, np.linalg.norm(A @ w - b) / np.linalg.norm(b))
    assert worst < 0.02, f"worst relative residual {worst:.4f}"


def test_solve_saturates_out_of_range():
    rng = np.random.default_rng(9)
    clamped = 0
    for trial in range(40):
        R = random_hermitian(rng, 10 ** rng.uniform(2, 8))
        p = [(int(v), int(w)) for v, w in rng.integers(-(1 << 21), 1 << 21, size=(8, 2))]
        result = core.solve(R, p, 4)
        A, b, w = float_system(result)
        exact = np.linalg.solve(A, b)
        limit = max(max(abs(part) for part in value) for value in result["y"])
        if np.abs(np.concatenate([exact.real, exact.imag])).max() < 3.9 and limit < 32767:
            assert np.linalg.norm(A @ w - b) / np.linalg.norm(b) < 0.02
        else:
            clamped += 1
        assert all(-32768 <= part <= 32767 for value in result["w"] for part in value)
    assert clamped > 0


def test_fast_search_is_exact():
    rng = np.random.default_rng(4)
    stream = rng.integers(-2048, 2048, size=(200, 8, 2))
    ramps = [0, 17, 63, 120]
    fast = search.metric_array(stream, np.asarray(REFERENCE.c), ramps)
    for row, ramp in enumerate(ramps):
        x80 = [[(int(stream[ramp + n, a, 0]), int(stream[ramp + n, a, 1])) for a in range(8)]
               for n in range(core.PREAMBLE)]
        assert [int(v) for v in fast[row]] == core.metrics(x80, REFERENCE.c)
    packed = search.compress_array(fast)
    assert [[int(v) for v in row] for row in packed] == [[compress(int(v)) for v in row] for row in fast]


def test_block_exact_search_agrees():
    case = cases.burst(HYPOTHESES)
    arrival_list = cases.arrivals(cases.streams(case))
    found = []
    for exact in (False, True):
        model = block.Block(REFERENCE.words, LANES, block.Config(threshold=20000), exact=exact)
        for channel, word in arrival_list:
            model.write(channel, word)
        found.append([(c.channel, c.ramp, c.hyp, c.tag) for c in model.queue])
    assert found[0] == found[1] and len(found[0]) > 14


def test_table_packing():
    for lanes in range(4, 9):
        reference = table.build(lanes)
        c, u = table.unpack(reference.words, reference.hypotheses)
        assert c == reference.c and u == reference.u
        assert all(w == 0 for w in reference.words[10 * reference.hypotheses: table.ROTATION_BASE])


def test_plateau_gives_one_candidate():
    flat = [100] * HYPOTHESES
    assert core.detect([0] * HYPOTHESES, flat, flat, 50) == [0]
    assert core.detect(flat, flat, flat, 50) == []


def test_snapshot_packing():
    rng = random.Random(3)
    for _ in range(100):
        antennas = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8)]
        assert core.unpack_snapshot(core.pack_snapshot(antennas)) == antennas


# Written cases against a fresh run

def make_case_test(name):
    def test():
        folder = os.path.join(CASES_DIR, name)
        assert os.path.isdir(folder), f"{folder} is missing, run model/gen_cases.py"
        words = table.build(LANES).words
        case = cases.expected(gen_cases.BUILDERS[name](HYPOTHESES), words, LANES)
        fresh = {
            "beams.hex": gen_cases.beam_lines(case),
            "counts.hex": [f"{v:08x}" for v in gen_cases.counts(case)],
            "setup.hex": [f"{v:08x}" for v in (case.threshold, case.scale, cases.CONTROL, len(case.arrivals))],
            "snapshots.hex": [f"{channel:x}{word:048x}" for channel, word in case.arrivals],
            "table.hex": [f"{w:016x}" for w in words],
        }
        for file_name, lines in fresh.items():
            with open(os.path.join(folder, file_name)) as handle:
                written = handle.read().split("\n")
            assert written[0] == gen_cases.HEADER
            assert written[1:-1] == lines, f"{name}/{file_name} differs from a fresh run"
    return test


for _name in gen_cases.BUILDERS:
    globals()[f"test_case_{_name}"] = make_case_test(_name)


if __name__ == "__main__":
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        start = time.time()
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"pass {name} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
