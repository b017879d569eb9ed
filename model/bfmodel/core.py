# Bit-exact datapath of the beamformer

from .arith import asr, sat, bitlen, isqrt
from .arith import cmul, conj, cadd, csub, casr, csat, cscale

ANTENNAS = 8
PREAMBLE = 80
SEGMENT = 20
SEGMENTS = 4
BEAM_SAMPLES = 512

# phase table for segment alignment, sixteenths of a turn
ROTATIONS = [
    (127, 0), (117, 49), (90, 90), (49, 117),
    (0, 127), (-49, 117), (-90, 90), (-117, 49),
    (-127, 0), (-117, -49), (-90, -90), (-49, -117),
    (0, -127), (49, -117), (90, -90), (117, -49),
]


def hypotheses(lanes=6):
    return 2 * lanes + 8


# Snapshot packing

def unpack_snapshot(word):
    antennas = []
    for a in range(ANTENNAS):
        i = (word >> (24 * a)) & 0xFFF
        q = (word >> (24 * a + 12)) & 0xFFF
        antennas.append((i - 4096 if i & 0x800 else i, q - 4096 if q & 0x800 else q))
    return antennas


def pack_snapshot(antennas):
    word = 0
    for a, (i, q) in enumerate(antennas):
        if not (-2048 <= i < 2048 and -2048 <= q < 2048):
            raise ValueError("antenna sample out of 12-bit range")
        word |= (i & 0xFFF) << (24 * a)
        word |= (q & 0xFFF) << (24 * a + 12)
    return word


# Correlation metric

def metric_detail(x80, reference_h):
    acc = [[None] * SEGMENTS for _ in range(ANTENNAS)]
    energy = [[0] * SEGMENTS for _ in range(ANTENNAS)]
    total = 0
    for a in range(ANTENNAS):
        for k in range(SEGMENTS):
            sum_i = 0
            sum_q = 0
            for n in range(SEGMENT * k, SEGMENT * k + SEGMENT):
                x = x80[n][a]
                c = reference_h[n]
                sum_i += x[0] * c[0] - x[1] * c[1]
                sum_q += x[0] * c[1] + x[1] * c[0]
            acc[a][k] = (sum_i, sum_q)
            q_i = asr(sum_i, 7)
            q_q = asr(sum_q, 7)
            energy[a][k] = q_i * q_i + q_q * q_q
            total += energy[a][k]
    return {"acc": acc, "e": energy, "M": total}


def metric(x80, reference, h):
    return metric_detail(x80, reference[h])["M"]


def metrics(x80, reference):
    return [metric(x80, reference, h) for h in range(len(reference))]


# Peak detection

def detect(m_prev2, m_prev, m_cur, threshold):
    count = len(m_prev)
    found = []
    for h in range(count):
        value = m_prev[h]
        if value < threshold:
            continue
        if not (value > m_prev2[h] and value >= m_cur[h]):
            continue
        if h > 0 and not value > m_prev[h - 1]:
            continue
        if h < count - 1 and not value >= m_prev[h + 1]:
            continue
        found.append(h)
    return found


# Covariance and cross-correlation

def covariance(x80):
    R = [[(0, 0)] * ANTENNAS for _ in range(ANTENNAS)]
    for i in range(ANTENNAS):
        for j in range(i + 1):
            total = (0, 0)
            for n in range(PREAMBLE):
                total = cadd(total, cmul(x80[n][i], conj(x80[n][j])))
            R[i][j] = total
            R[j][i] = conj(total)
    return R


def segments(x80, reference_h):
    P = []
    for k in range(SEGMENTS):
        row = []
        for i in range(ANTENNAS):
            total = (0, 0)
            for n in range(SEGMENT * k, SEGMENT * k + SEGMENT):
                total = cadd(total, cmul(x80[n][i], reference_h[n]))
            row.append(total)
        P.append(row)
    return P


def align(P):
    Q = [[casr(P[k][i], 8) for i in range(ANTENNAS)] for k in range(SEGMENTS)]
    z = (0, 0)
    for k in range(SEGMENTS - 1):
        for i in range(ANTENNAS):
            z = cadd(z, cmul(Q[k + 1][i], conj(Q[k][i])))
    shift = max(0, bitlen(max(abs(z[0]), abs(z[1]))) - 15)
    zn = casr(z, shift)

    # pick the closest sixteenth of a turn, lowest on a tie
    step = 0
    best = None
    for d, rotation in enumerate(ROTATIONS):
        score = zn[0] * rotation[0] + zn[1] * rotation[1]
        if best is None or score > best:
            best = score
            step = d

    p = []
    for i in range(ANTENNAS):
        total = (0, 0)
        for k in range(SEGMENTS):
            total = cadd(total, cmul(P[k][i], ROTATIONS[(16 - k * step) % 16]))
        p.append(casr(total, 7))
    return {"Q": Q, "z": z, "s": shift, "zn": zn, "step": step, "p": p}


# Solve

def reciprocal(diagonal):
    length = bitlen(diagonal)
    return length, min((1 << (length + 15)) // diagonal, 65535)


def divide(value, recip, length):
    return csat(casr(cscale(value, recip), length + 15), 16)


def solve(R, p, load_shift):
    n = ANTENNAS

    # normalize and load
    dmax = max(R[i][i][0] for i in range(n))
    e = 0 if dmax == 0 else bitlen(dmax) - 14
    A = [[casr(R[i][j], e) for j in range(n)] for i in range(n)]
    delta = asr(asr(dmax, e), load_shift) + 1
    for i in range(n):
        A[i][i] = (A[i][i][0] + delta, A[i][i][1])

    pmax = max(max(abs(v[0]), abs(v[1])) for v in p)
    f = 0 if pmax == 0 else bitlen(pmax) - 14
    b = [casr(v, f) for v in p]

    # factor
    L = [[(0, 0)] * n for _ in range(n)]
    g = [0] * n
    v = [0] * n
    for j in range(n):
        D = A[j][j][0] * (1 << 14)
        for k in range(j):
            D -= L[j][k][0] * L[j][k][0] + L[j][k][1] * L[j][k][1]
        D = max(D, 1)
        L[j][j] = (isqrt(D), 0)
        g[j], v[j] = reciprocal(L[j][j][0])
        for i in range(j + 1, n):
            N = cscale(A[i][j], 1 << 14)
            for k in range(j):
                N = csub(N, cmul(L[i][k], conj(L[j][k])))
            L[i][j] = divide(N, v[j], g[j])

    # forward
    y = [(0, 0)] * n
    for i in range(n):
        S = cscale(b[i], 1 << 14)
        for k in range(i):
            S = csub(S, cmul(L[i][k], y[k]))
        y[i] = divide(S, v[i], g[i])

    # back
    w = [(0, 0)] * n
    for i in reversed(range(n)):
        T = cscale(y[i], 1 << 13)
        for k in range(i + 1, n):
            T = csub(T, cmul(conj(L[k][i]), w[k]))
        w[i] = divide(T, v[i], g[i])

    return {"dmax": dmax, "e": e, "A": A, "delta": delta, "pmax": pmax, "f": f,
            "b": b, "L": L, "g": g, "v": v, "y": y, "w": w}


# Beam and demodulation

def beam(samples, w, u, beam_shift, soft_shift):
    rotated = [(0, 0), (0, 0)]
    hard = [1, 1]
    out = []
    for n, x in enumerate(samples):
        acc = (0, 0)
        for i in range(ANTENNAS):
            acc = cadd(acc, cmul(conj(w[i]), x[i]))
        y = csat(casr(acc, 4 + beam_shift), 16)
        v = csat(casr(cmul(y, u), 14), 16)
        previous = rotated[-2]
        zq = y[1] * previous[0] - y[0] * previous[1]
        sd = sat(asr(zq, soft_shift), 8)
        bit = 1 if sd >= 0 else 0
        soft = sd if hard[-2] == 1 else sat(-sd, 8)
        out.append({"n": n, "acc": acc, "y": y, "v": v, "zq": zq, "sd": sd,
                    "hard": bit, "soft": soft})
        rotated = [rotated[-1], v]
        hard = [hard[-1], bit]
    return out
