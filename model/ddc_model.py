#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ddc_model.py : bit-exact reference model of one network
# -----------------------------------------------------------------------------
import math
from collections import Counter
from dataclasses import dataclass, replace
from typing import NamedTuple

from coefficients import HB2_TAPS, HB3_TAPS, halfband_taps

UNIT = 1 << 22
COUNTER_START = 3 * UNIT
INTERVAL_MIN = UNIT
INTERVAL_MAX = (1 << 23) - 1
TIMING_DELAY = 16
AGC_DELAY = 8
GAIN_START = 4096
TABLE_SIZE = 256


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------
def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, stats=None, name=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if low <= value <= high:
        return value
    if stats is not None:
        stats[name] += 1
    return high if value > high else low


def clamp(value, low, high, stats=None, name=None):
    if low <= value <= high:
        return value
    if stats is not None:
        stats[name] += 1
    return high if value > high else low


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
SLICE_CYCLES = 1024
SWITCH_CYCLES = 24
DECISION_LEAD = 3
READ_CYCLES = 4


def full_slice_samples():
    # The count starts after the decision and reads open at the cycle that
    # lands the first sample at wavefront cycle SWITCH_CYCLES.
    first_read = SWITCH_CYCLES - READ_CYCLES + DECISION_LEAD - 1
    return SLICE_CYCLES - first_read


def full_slice_period():
    return SLICE_CYCLES + 1


# -----------------------------------------------------------------------------
# Register settings
# -----------------------------------------------------------------------------
DECIMATION_FIELD = {2: 0, 4: 1, 8: 2}


@dataclass(frozen=True)
class Settings:
    frequency: int = 0
    decimation_field: int = 0
    interval: int = UNIT
    kp: int = 10
    ki: int = 16
    target: int = 0x400
    ka: int = 6
    kg: int = 4
    hb1_taps: int = 23

    @property
    def decimation(self):
        return (2, 4, 8, 8)[self.decimation_field & 3]


class Output(NamedTuple):
    trigger: int
    i: int
    q: int


# -----------------------------------------------------------------------------
# NCO and mixer
# -----------------------------------------------------------------------------
def make_sine_table():
    table = []
    for index in range(TABLE_SIZE):
        value = 32767 * math.sin(2 * math.pi * (2 * index + 1) / 2048) + 0.5
        if abs(value - math.floor(value) - 0.5) > 0.5 - 1e-6:
            raise ValueError(f"sine entry {index} is too close to a rounding step")
        table.append(math.floor(value))
    return table


SINE_TABLE = make_sine_table()


def sine(phase):
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[255 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[255 - index]


def cosine(phase):
    return sine((phase + (1 << 30)) & 0xFFFFFFFF)


def mix(x_i, x_q, phase):
    c = cosine(phase)
    s = sine(phase)
    y_i = rnd(x_i * c + x_q * s, 12)
    y_q = rnd(x_q * c - x_i * s, 12)
    assert fits(y_i, 16) and fits(y_q, 16)
    return y_i, y_q


class Nco:
    def __init__(self, frequency):
        self.phase = 0
        self.frequency = frequency & 0xFFFFFFFF

    def step(self):
        """Phase for the current sample, then advance with the word in effect."""
        phase = self.phase
        self.phase = (self.phase + self.frequency) & 0xFFFFFFFF
        return phase


# -----------------------------------------------------------------------------
# Halfband decimator
# -----------------------------------------------------------------------------
class Halfband:
    def __init__(self, taps, name, stats):
        self.taps = halfband_taps(taps)
        self.name = name
        self.stats = stats
        self.line_i = [0] * taps
        self.line_q = [0] * taps
        self.count = 0

    def push(self, x_i, x_q):
        self.line_i = [x_i] + self.line_i[:-1]
        self.line_q = [x_q] + self.line_q[:-1]
        k = self.count
        self.count += 1
        if k % 2 == 0:
            return None
        sum_i = sum(h * x for h, x in zip(self.taps, self.line_i))
        sum_q = sum(h * x for h, x in zip(self.taps, self.line_q))
        return (sat(rnd(sum_i, 17), 16, self.stats, self.name),
                sat(rnd(sum_q, 17), 16, self.stats, self.name))


# -----------------------------------------------------------------------------
# Farrow resampler
# -----------------------------------------------------------------------------
def interpolate(pm, p0, p1, p2, mu, stats=None):
    d3 = (p2 - pm) + 3 * (p0 - p1)
    d2 = p1 + pm - 2 * p0
    d1 = 6 * p1 - 2 * pm - 3 * p0 - p2
    a2 = 3 * d2 + rnd(mu * d3, 16)
    a1 = d1 + rnd(mu * a2, 16)
    a0 = 6 * p0 + rnd(mu * a1, 16)
    assert fits(d3, 19) and fits(d2, 19) and fits(d1, 20)
    assert fits(a2, 21) and fits(a1, 22) and fits(a0, 23)
    return sat(rnd(a0 * 43691, 18), 16, stats, "farrow")


class Farrow:
    def __init__(self, stats):
        self.stats = stats
        self.history = [(0, 0)] * 3
        self.counter = COUNTER_START

    def push(self, u, loop):
        """Returns v[j] for the output made at this input, or None."""
        pm, p0, p1 = self.history
        p2 = u
        self.history = [p0, p1, p2]

        self.counter -= UNIT
        if self.counter >= UNIT:
            return None

        mu = (self.counter >> 6) & 0xFFFF
        self.counter += loop.interval
        v_i = interpolate(pm[0], p0[0], p1[0], p2[0], mu, self.stats)
        v_q = interpolate(pm[1], p0[1], p1[1], p2[1], mu, self.stats)
        return v_i, v_q


# -----------------------------------------------------------------------------
# Timing loop
# -----------------------------------------------------------------------------
class TimingLoop:
    def __init__(self, settings, stats):
        self.nominal = settings.interval
        self.kp = settings.kp
        self.ki = settings.ki
        self.stats = stats
        self.interval = clamp(self.nominal, INTERVAL_MIN, INTERVAL_MAX, stats, "interval")
        self.accumulator = 0
        self.previous = (0, 0)
        self.before_previous = (0, 0)
        self.errors = [0] * TIMING_DELAY
        self.count = 0

    def update(self, v):
        """Takes v[j] and sets the interval to T[j+1]."""
        j = self.count
        self.count += 1

        if j % 2 == 1:
            detector = (self.previous[0] * (self.before_previous[0] - v[0])
                        + self.previous[1] * (self.before_previous[1] - v[1]))
            error = sat(rnd(detector, 16), 16, self.stats, "gardner")
        else:
            error = 0
        delayed = self.errors[0]
        self.errors = self.errors[1:] + [error]

        self.accumulator = sat(self.accumulator + (delayed >> self.ki), 32, self.stats, "accumulator")
        interval = self.nominal - ((delayed >> self.kp) + self.accumulator)
        self.interval = clamp(interval, INTERVAL_MIN, INTERVAL_MAX, self.stats, "interval")

        self.before_previous = self.previous
        self.previous = v


# -----------------------------------------------------------------------------
# Gain and AGC
# -----------------------------------------------------------------------------
class Agc:
    def __init__(self, settings, stats):
        self.target = settings.target
        self.ka = settings.ka
        self.kg = settings.kg
        self.stats = stats
        self.gain = GAIN_START
        self.power = 0
        self.errors = [0] * AGC_DELAY

    def push(self, v):
        z_i = sat(rnd(v[0] * self.gain, 12), 16, self.stats, "gain")
        z_q = sat(rnd(v[1] * self.gain, 12), 16, self.stats, "gain")

        magnitude = z_i * z_i + z_q * z_q
        self.power += (magnitude - self.power) >> self.ka
        error = sat(self.target - (self.power >> 16), 16, self.stats, "agc_error")

        delayed = self.errors[0]
        self.errors = self.errors[1:] + [error]
        self.gain = clamp(self.gain + (delayed >> self.kg), 1, 65535, self.stats, "gain_clamp")
        return z_i, z_q


# -----------------------------------------------------------------------------
# One network from its last reset
# -----------------------------------------------------------------------------
class Channel:
    def __init__(self, settings, stats=None):
        self.settings = settings
        self.stats = stats if stats is not None else Counter()
        self.nco = Nco(settings.frequency)
        self.filters = [Halfband(settings.hb1_taps, "hb1", self.stats)]
        if settings.decimation >= 4:
            self.filters.append(Halfband(HB2_TAPS, "hb2", self.stats))
        if settings.decimation >= 8:
            self.filters.append(Halfband(HB3_TAPS, "hb3", self.stats))
        self.farrow = Farrow(self.stats)
        self.loop = TimingLoop(settings, self.stats)
        self.agc = Agc(settings, self.stats)
        self.count = 0

    def set_frequency(self, frequency):
        """The word takes effect from the next sample on (that sample is n_c)."""
        self.nco.frequency = frequency & 0xFFFFFFFF

    def push(self, x_i, x_q):
        """Takes input sample n and returns the output it triggers, or None."""
        n = self.count
        self.count += 1

        sample = mix(x_i, x_q, self.nco.step())
        for stage in self.filters:
            sample = stage.push(*sample)
            if sample is None:
                return None

        v = self.farrow.push(sample, self.loop)
        if v is None:
            return None
        self.loop.update(v)
        z = self.agc.push(v)
        return Output(n, z[0], z[1])


# -----------------------------------------------------------------------------
# Stream with mid-stream writes
# -----------------------------------------------------------------------------
def run_network(samples, settings, events=(), stats=None):
    """Runs one network's input stream.

    events holds (position, field, value) with field "frequency" (NCO_FREQ
    word) or "decimation_field", position being the stream index of the first
    sample after the write. A decimation change resets the network, so the
    triggers after it count from that position.
    """
    stats = stats if stats is not None else Counter()
    pending = sorted(events, key=lambda event: event[0])
    channel = Channel(settings, stats)
    outputs = []

    for position, (x_i, x_q) in enumerate(samples):
        while pending and pending[0][0] == position:
            _, field, value = pending.pop(0)
            if field == "frequency":
                settings = replace(settings, frequency=value & 0xFFFFFFFF)
                channel.set_frequency(value)
            elif field == "decimation_field":
                changed = settings.decimation_field != value
                settings = replace(settings, decimation_field=value)
                if changed:
                    stats["network_reset"] += 1
                    channel = Channel(settings, stats)
            else:
                raise ValueError(f"unsupported mid-stream write of {field}")

        output = channel.push(x_i, x_q)
        if output is not None:
            outputs.append(output)

    if pending:
        raise ValueError(f"event at position {pending[0][0]} lies beyond the stream")
    return outputs
