# Ticino-BF reference model

from . import arith, core
from .arith import asr, sat, bitlen, isqrt, compress
from .core import (metric, metric_detail, metrics, detect, covariance, segments,
                   align, solve, beam, pack_snapshot, unpack_snapshot, hypotheses)
