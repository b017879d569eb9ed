# Integer arithmetic primitives

import math


def asr(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def bitlen(value):
    if value < 0:
        raise ValueError("bitlen of a negative value")
    return value.bit_length()


def isqrt(value):
    if value < 0:
        raise ValueError("isqrt of a negative value")
    return math.isqrt(value)


# complex values are (I, Q) tuples of Python ints

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def casr(a, shift):
    return (asr(a[0], shift), asr(a[1], shift))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def cscale(a, real):
    return (a[0] * real, a[1] * real)


def compress(metric):
    if metric < 0:
        raise ValueError("metric is never negative")
    if metric < 2048:
        return metric
    length = bitlen(metric)
    return (length - 11) * 2048 + (asr(metric, length - 12) - 2048)
