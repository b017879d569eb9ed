# Test case scenarios and expected outputs

import numpy as np

from . import block, core, scenario, table
from .arith import compress

SCALE = 0x0C64
CONTROL = 1
STEP_HZ = 9600.0


class Case:
    def __init__(self, name, packets, snapshots, noise, seed, rule):
        self.name = name
        self.packets = packets
        self.snapshots = snapshots
        self.noise = noise
        self.seed = seed
        self.rule = rule
        self.threshold = None
        self.block = None
        self.arrivals = None
        self.window = (min(p.ramp for p in packets), max(p.ramp for p in packets))
        self.scale = SCALE
        self.lengths = None
        self.plan = None
        self.saturates = False


def fractional_hyp(doppler, hypotheses):
    return (doppler + 4800.0) / (STEP_HZ / (hypotheses - 1))


def on_hyp(h, hypotheses, offset=0.0):
    return table.frequency(h, hypotheses) + offset * STEP_HZ / (hypotheses - 1)


def matches(candidate, packet, hypotheses):
    return (candidate.channel == packet.channel
            and abs(candidate.ramp - packet.ramp) <= 1
            and abs(candidate.hyp - fractional_hyp(packet.doppler, hypotheses)) <= 1.0)


# Case definitions

def small(hypotheses):
    rng = np.random.default_rng(101)
    amplitude = 300.0
    midway = on_hyp(12, hypotheses, 0.5)
    plan = [
        (0, 30, on_hyp(3, hypotheses), "ula"),
        (0, 30, midway, "ula"),
        (0, 300, 2400.0, "random"),
        (1, 12, -4800.0, "ula"),
        (1, 200, on_hyp(7, hypotheses, 0.5), "random"),
        (1, 470, 4800.0, "ula"),
    ]
    packets = [scenario.random_packet(rng, channel, ramp, doppler, amplitude, steering)
               for channel, ramp, doppler, steering in plan]
    return Case("small", packets, block.FILL + 530, 6.0, 102, "separate")


def burst(hypotheses):
    rng = np.random.default_rng(201)
    packets = []
    for channel in (0, 1):
        for h in range(0, hypotheses, 3):
            packets.append(scenario.random_packet(rng, channel, 6, on_hyp(h, hypotheses),
                                                  300.0, "random", length=core.PREAMBLE))
    return Case("burst", packets, 6 + core.BEAM_SAMPLES, 4.0, 202, "separate")


def workload(hypotheses, per_channel=48, span=140, first=4, seed=306):
    rng = np.random.default_rng(seed)
    packets = []
    for channel in (0, 1):
        # spread the ramps evenly, then make three same-snapshot and three
        # adjacent-snapshot pairs
        ramps = [int(r) for r in np.linspace(first + 2, first + span - 3, per_channel)
                 + rng.integers(-2, 3, per_channel)]
        for k in range(6):
            index = 4 + 8 * k
            ramps[index + 1] = ramps[index] + (0 if k % 2 == 0 else 1)
        ramps.sort()

        placed = []
        for ramp in ramps:
            # take the hypothesis farthest from the packets placed so far,
            # at least 3 away from one at the same or the adjacent snapshot
            best = None
            for h in rng.permutation(hypotheses):
                h = int(h)
                if any(abs(ramp - r) <= 1 and abs(h - g) < 3 for r, g in placed):
                    continue
                distance = min([((ramp - r) / 10.0) ** 2 + (h - g) ** 2 for r, g in placed] + [1e9])
                if best is None or distance > best[0]:
                    best = (distance, h)
            h = best[1]
            placed.append((ramp, h))
            doppler = on_hyp(h, hypotheses, float(rng.uniform(-0.3, 0.3)))
            doppler = min(4800.0, max(-4800.0, doppler))
            packets.append(scenario.random_packet(rng, channel, ramp, doppler, 200.0, "random",
                                                  length=core.PREAMBLE))
    last = max(p.ramp for p in packets)
    case = Case("workload", packets, last + core.PREAMBLE + core.BEAM_SAMPLES, 4.0, seed + 1, "capacity")
    case.per_channel = per_channel
    return case


def saturate(hypotheses, ramp=20, late_snapshots=450):
    """One strong packet on channel 0 with almost no diagonal loading, so that
    weights and forward unknowns saturate at -32,768. Channel 1 starts late:
    all of channel 0 up to the search that finds the packet arrives first, then
    channel 1's first snapshots, which never reach its fill of 492."""
    rng = np.random.default_rng(401)
    packet = scenario.random_packet(rng, 0, ramp, on_hyp(7, hypotheses), 300.0, "ula")
    case = Case("saturate", [packet], ramp + core.BEAM_SAMPLES, 4.0, 402, "separate")
    case.scale = 0x0C6F
    case.lengths = (ramp + core.BEAM_SAMPLES, late_snapshots)
    case.plan = [(0, ramp + block.FILL + 1), (1, None), (0, None)]
    case.saturates = True
    return case


# Build and threshold

def streams(case):
    pair = scenario.Scenario(case.seed, case.snapshots, case.packets, case.noise).streams()
    if case.lengths:
        pair = [stream[:length] for stream, length in zip(pair, case.lengths)]
    return pair


def arrivals(stream_pair, plan=None):
    order = scenario.in_blocks(stream_pair, plan) if plan else scenario.interleave(stream_pair)
    return [(channel, core.pack_snapshot(scenario.snapshot(stream_pair[channel], t)))
            for channel, t in order]


def local_maxima(words, lanes, arrival_list):
    probe = block.Block(words, lanes, block.Config(threshold=0, scale=SCALE, control=CONTROL))
    for channel, word in arrival_list:
        probe.write(channel, word)
    for candidate in probe.queue:
        candidate.value = compress(probe.metrics[candidate.channel][candidate.ramp][candidate.hyp])
    return probe


def choose_threshold(case, probe, hypotheses):
    found = probe.queue
    true_values = []
    for packet in case.packets:
        values = [c.value for c in found if matches(c, packet, hypotheses)]
        true_values.append(max(values) if values else 0)

    if case.rule == "separate":
        lowest_true = min(true_values)
        others = [c.value for c in found
                  if not any(matches(c, p, hypotheses) for p in case.packets)]
        highest_other = max([v for v in others if v < lowest_true] + [0])
        return (lowest_true + highest_other + 1) // 2 if lowest_true > highest_other + 1 else lowest_true

    # capacity: the highest threshold that still gives every channel the
    # wanted number of candidates with ramps in the slot window
    low, high = case.window
    for threshold in range(max(c.value for c in found), 0, -1):
        counts = [sum(1 for c in found if c.channel == channel and c.value >= threshold
                      and low <= c.ramp <= high) for channel in (0, 1)]
        if min(counts) >= case.per_channel:
            return threshold
    return 0


def expected(case, words, lanes):
    hypotheses = 2 * lanes + 8
    pair = streams(case)
    case.arrivals = arrivals(pair, case.plan)
    case.clipped = scenario.Scenario(case.seed, case.snapshots, case.packets, case.noise).clipped(pair)
    probe = local_maxima(words, lanes, case.arrivals)
    case.threshold = choose_threshold(case, probe, hypotheses)

    # end the case when the last candidate's beam is complete
    last = max([c.ramp for c in probe.queue if c.value >= case.threshold] + [case.window[1]])
    if last + core.BEAM_SAMPLES < case.snapshots:
        case.snapshots = last + core.BEAM_SAMPLES
        pair = [stream[: case.snapshots] for stream in pair]
        case.arrivals = arrivals(pair, case.plan)
    config = block.Config(threshold=case.threshold, scale=case.scale, control=CONTROL)
    case.block = block.run(words, case.arrivals, lanes, config)
    case.occupancy = block.occupancy(case.block, case.arrivals)

    candidates = case.block.queue
    case.missed = [p for p in case.packets if not any(matches(c, p, hypotheses) for c in candidates)]
    case.false = [c for c in candidates if not any(matches(c, p, hypotheses) for p in case.packets)]
    return case


def bit_errors(case, hypotheses):
    """Data bit errors of each full-length packet in the beam that found it."""
    result = []
    for packet in case.packets:
        if packet.length < scenario.PACKET_SAMPLES:
            continue
        found = [c for c in case.block.queue if matches(c, packet, hypotheses) and c.complete]
        if not found:
            result.append(None)
            continue
        best = None
        for candidate in found:
            soft = [s["beam_soft"] for s in candidate.samples]
            shift = candidate.ramp - packet.ramp
            errors = sum(1 for k in range(2, 254)
                         if (soft[2 * k + 2 - shift] > 0) != (packet.bits[k] == 1))
            best = errors if best is None else min(best, errors)
        result.append(best)
    return result
