# Transaction-level model of the whole block

import numpy as np

from . import core, search, table
from .arith import compress

RING_DEPTH = 512
FILL = 492
SEARCH_LAG = 491
STAMP_MODULUS = 65536


class Config:
    def __init__(self, threshold=0xFFFF, scale=0x0C64, control=1):
        self.threshold = threshold & 0xFFFF
        self.load_shift = scale & 0xF
        self.beam_shift = (scale >> 4) & 0xF
        self.soft_shift = (scale >> 8) & 0x1F
        self.search_enable = control & 1
        self.scale = scale
        self.control = control


class Candidate:
    def __init__(self, channel, ramp, hyp, tag, order, found_at):
        self.channel = channel
        self.ramp = ramp
        self.hyp = hyp
        self.tag = tag
        self.order = order
        self.found_at = found_at
        self.solution = None
        self.samples = []

    @property
    def complete(self):
        return len(self.samples) == core.BEAM_SAMPLES


class Block:
    """Writer, search, detector, queue, covariance, solve and beam.

    The model assumes that no candidate is dropped and no beam is overrun, so
    a beam's samples do not depend on timing.
    """

    def __init__(self, words, lanes=6, config=None, exact=False):
        self.lanes = lanes
        self.hypotheses = 2 * lanes + 8
        self.reference, self.rotation = table.unpack(words, self.hypotheses)
        self.reference_array = np.asarray(self.reference, dtype=np.int64)
        self.config = config or Config()
        self.exact = exact
        self.history = [[], []]
        self.arrays = [np.zeros((0, 8, 2), dtype=np.int64), np.zeros((0, 8, 2), dtype=np.int64)]
        self.metric_history = [[None, None], [None, None]]
        self.searches = [0, 0]
        self.metrics = [{}, {}]
        self.peaks = []
        self.queue = []
        self.arrivals = 0

    # Writer

    def write(self, channel, word):
        stamp = len(self.history[channel])
        self.history[channel].append(core.unpack_snapshot(word))
        self.arrivals += 1
        # the write of stamp 491 completes the fill of 492 and starts the first search
        if stamp >= FILL - 1 and self.config.search_enable:
            self.search(channel, stamp - SEARCH_LAG)

    def window(self, channel, ramp, count):
        written = len(self.history[channel])
        if ramp < written - RING_DEPTH or ramp + count > written:
            raise ValueError("read outside the ring window")
        return self.history[channel][ramp: ramp + count]

    # Search and detector

    def search(self, channel, ramp):
        if self.exact:
            x80 = self.window(channel, ramp, core.PREAMBLE)
            values = core.metrics(x80, self.reference)
        else:
            stream = self.stream(channel)
            values = [int(v) for v in search.metric_array(stream, self.reference_array, [ramp])[0]]
        compressed = [compress(v) for v in values]
        self.metrics[channel][ramp] = values

        # record the largest metric, max() keeps the lowest h on a tie
        hyp = max(range(self.hypotheses), key=lambda h: values[h])
        stamp = (ramp + SEARCH_LAG) % STAMP_MODULUS
        self.peaks.append((channel, stamp, hyp, values[hyp]))

        older, previous = self.metric_history[channel]
        if self.searches[channel] > 0:
            if older is None:
                older = [0] * self.hypotheses
            for h in core.detect(older, previous, compressed, self.config.threshold):
                self.queue_candidate(channel, ramp - 1, h)
        self.metric_history[channel] = [previous, compressed]
        self.searches[channel] += 1

    def stream(self, channel):
        history = self.history[channel]
        array = self.arrays[channel]
        if len(array) < len(history):
            extra = np.asarray(history[len(array):], dtype=np.int64)
            array = np.concatenate([array, extra]) if len(array) else extra
            self.arrays[channel] = array
        return array

    def queue_candidate(self, channel, ramp, hyp):
        order = len(self.queue)
        tag = order % 256
        self.queue.append(Candidate(channel, ramp, hyp, tag, order, self.arrivals))

    # Covariance, solve and beam

    def finish(self):
        for candidate in self.queue:
            self.process(candidate)
        return self.queue

    def process(self, candidate):
        channel = candidate.channel
        x80 = self.history[channel][candidate.ramp: candidate.ramp + core.PREAMBLE]
        R = core.covariance(x80)
        P = core.segments(x80, self.reference[candidate.hyp])
        aligned = core.align(P)
        solution = core.solve(R, aligned["p"], self.config.load_shift)
        candidate.solution = {"R": R, "P": P, "align": aligned, "solve": solution}

        available = len(self.history[channel]) - candidate.ramp
        count = min(core.BEAM_SAMPLES, available)
        samples = self.history[channel][candidate.ramp: candidate.ramp + count]
        out = core.beam(samples, solution["w"], self.rotation[candidate.hyp],
                        self.config.beam_shift, self.config.soft_shift)
        candidate.samples = []
        for item in out:
            n = item["n"]
            candidate.samples.append({
                "channel": channel,
                "stamp": (candidate.ramp + n) % STAMP_MODULUS,
                "ramp_stamp": candidate.ramp % STAMP_MODULUS,
                "hyp": candidate.hyp,
                "n": n,
                "tag": candidate.tag,
                "beam_i": item["y"][0],
                "beam_q": item["y"][1],
                "beam_soft": item["soft"],
                "first": n == 0,
                "last": n == core.BEAM_SAMPLES - 1,
                "error": False,
            })


def run(words, arrivals, lanes=6, config=None, exact=False):
    block = Block(words, lanes, config, exact)
    for channel, word in arrivals:
        block.write(channel, word)
    block.finish()
    return block


# Resource estimate at the nominal rate

def occupancy(block, arrivals, interval=2682, search=2150, solve=2600, catch_up=1150):
    """Queue and beam slot use if snapshots arrive every interval cycles.

    A candidate is queued at the end of the search that found it, holds its
    queue entry until its solve ends (one covariance and solve at a time, in
    queue order), and holds a beam slot from then until its last sample can
    be read. This is an estimate for choosing test cases, not a cycle model.
    """
    arrival_time = {}
    seen = [0, 0]
    for index, (channel, _) in enumerate(arrivals):
        arrival_time[(channel, seen[channel])] = index * interval
        seen[channel] += 1

    events = []
    busy_until = 0
    late = 0
    for candidate in block.queue:
        found = (candidate.found_at - 1) * interval + search
        start = max(found, busy_until)
        written = sum(1 for (channel, stamp), time in arrival_time.items()
                      if channel == candidate.channel and time <= start)
        if written > candidate.ramp + 500:
            late += 1
        busy_until = start + solve
        last = arrival_time.get((candidate.channel, candidate.ramp + 511), busy_until)
        end = max(busy_until + catch_up, last + 40)
        events.append((found, busy_until, end))

    def peak(intervals):
        points = sorted([(a, 1) for a, _ in intervals] + [(b, -1) for _, b in intervals])
        level = 0
        top = 0
        for _, change in points:
            level += change
            top = max(top, level)
        return top

    return {"queue": peak([(found, done) for found, done, _ in events]),
            "slots": peak([(done, end) for _, done, end in events]),
            "late": late}
