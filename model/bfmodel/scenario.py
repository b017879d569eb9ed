# Snapshot streams of both AIS channels

import math

import numpy as np

from . import table

PACKET_BITS = 256
PACKET_SAMPLES = 2 * PACKET_BITS
FULL_SCALE = 2047


class Packet:
    def __init__(self, channel, ramp, doppler, amplitude, steering, payload, phase=0.0,
                 length=PACKET_SAMPLES):
        self.channel = channel
        self.ramp = ramp
        self.doppler = doppler
        self.amplitude = amplitude
        self.steering = np.asarray(steering, dtype=complex)
        self.payload = list(payload)
        self.phase = phase
        self.length = length

    @property
    def bits(self):
        return table.PREAMBLE_BITS + self.payload

    def samples(self):
        s = table.waveform(self.bits)
        n = np.arange(PACKET_SAMPLES)
        carrier = np.exp(1j * (2 * math.pi * self.doppler * n / table.SAMPLE_RATE + self.phase))
        signal = self.amplitude * np.outer(s * carrier, self.steering)
        signal[self.length:] = 0
        return signal


def ula_steering(angle):
    return np.exp(1j * math.pi * np.arange(8) * math.sin(angle))


def random_steering(rng):
    return np.exp(2j * math.pi * rng.random(8))


def random_packet(rng, channel, ramp, doppler, amplitude, steering="ula", length=PACKET_SAMPLES):
    if steering == "ula":
        vector = ula_steering(rng.uniform(-1.2, 1.2))
    else:
        vector = random_steering(rng)
    payload = [int(b) for b in rng.integers(0, 2, PACKET_BITS - len(table.PREAMBLE_BITS))]
    return Packet(channel, ramp, doppler, amplitude, vector, payload, rng.uniform(0, 2 * math.pi), length)


class Scenario:
    """Packets and noise on both channels, quantized to 12 bits."""

    def __init__(self, seed, snapshots, packets, noise=4.0):
        self.seed = seed
        self.snapshots = snapshots
        self.packets = list(packets)
        self.noise = noise

    def streams(self):
        rng = np.random.default_rng(self.seed)
        result = []
        for channel in (0, 1):
            field = (rng.normal(0.0, self.noise, (self.snapshots, 8))
                     + 1j * rng.normal(0.0, self.noise, (self.snapshots, 8)))
            for packet in self.packets:
                if packet.channel != channel:
                    continue
                start = packet.ramp
                stop = min(start + PACKET_SAMPLES, self.snapshots)
                if stop > start:
                    field[start:stop] += packet.samples()[: stop - start]
            i = np.clip(np.floor(field.real + 0.5), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
            q = np.clip(np.floor(field.imag + 0.5), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
            result.append(np.stack([i, q], axis=-1))
        return result

    def clipped(self, streams):
        return sum(int(np.count_nonzero(np.abs(s) >= FULL_SCALE)) for s in streams)


def interleave(streams):
    """Arrival order: channel 0 and channel 1 one by one."""
    order = []
    for t in range(max(len(s) for s in streams)):
        for channel, stream in enumerate(streams):
            if t < len(stream):
                order.append((channel, t))
    return order


def in_blocks(streams, plan):
    """Arrival order: runs of one channel, each (channel, count), count None for the rest."""
    order = []
    start = [0, 0]
    for channel, count in plan:
        stop = len(streams[channel]) if count is None else min(start[channel] + count, len(streams[channel]))
        order.extend((channel, t) for t in range(start[channel], stop))
        start[channel] = stop
    return order


def snapshot(stream, t):
    return [(int(stream[t, a, 0]), int(stream[t, a, 1])) for a in range(8)]
