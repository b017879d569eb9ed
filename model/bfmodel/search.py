# Vectorized correlator search

import numpy as np

from .core import SEGMENT, SEGMENTS


def metric_array(stream, reference, ramps):
    """M[r][h] for the given ramps of one channel; equal to core.metric."""
    ramps = np.asarray(ramps, dtype=np.int64)
    c = np.asarray(reference, dtype=np.int64)
    total = np.zeros((len(ramps), c.shape[0]), dtype=np.int64)
    offsets = np.arange(SEGMENT)
    for k in range(SEGMENTS):
        index = ramps[:, None] + SEGMENT * k + offsets[None, :]
        x = stream[index]
        x_i = x[..., 0]
        x_q = x[..., 1]
        c_i = c[:, SEGMENT * k: SEGMENT * k + SEGMENT, 0]
        c_q = c[:, SEGMENT * k: SEGMENT * k + SEGMENT, 1]
        acc_i = np.einsum("rna,hn->rha", x_i, c_i) - np.einsum("rna,hn->rha", x_q, c_q)
        acc_q = np.einsum("rna,hn->rha", x_i, c_q) + np.einsum("rna,hn->rha", x_q, c_i)
        q_i = acc_i >> 7
        q_q = acc_q >> 7
        total += (q_i * q_i + q_q * q_q).sum(axis=2)
    return total


def compress_array(metric):
    metric = np.asarray(metric, dtype=np.int64)
    length = np.zeros_like(metric)
    value = metric.copy()
    while np.any(value):
        length += value > 0
        value >>= 1
    shift = np.maximum(length - 12, 0)
    packed = (length - 11) * 2048 + ((metric >> shift) - 2048)
    return np.where(metric < 2048, metric, packed)
