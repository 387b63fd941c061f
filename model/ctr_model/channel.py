import math

import numpy as np

from . import constants as k
from .core import Framing

ROLL_OFF = 0.35
PULSE_SPAN = 8


def raised_cosine(x):
    """Raised-cosine pulse at x symbols from its peak."""
    x = np.asarray(x, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * x) ** 2
    singular = np.abs(denominator) < 1e-9
    pulse = np.sinc(x) * np.cos(math.pi * ROLL_OFF * x) / np.where(singular, 1.0, denominator)
    pulse = np.where(singular, math.pi / 4 * np.sinc(1.0 / (2 * ROLL_OFF)), pulse)
    return np.where(np.abs(x) <= PULSE_SPAN, pulse, 0.0)


def root_raised_cosine_taps():
    """Root-raised-cosine taps at two samples per symbol, scaled to unit energy."""
    t = np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1) / 2.0
    beta = ROLL_OFF
    taps = np.empty_like(t)
    for n, x in enumerate(t):
        if x == 0:
            taps[n] = 1 + beta * (4 / math.pi - 1)
        elif abs(abs(x) - 1 / (4 * beta)) < 1e-9:
            taps[n] = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                             + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
        else:
            taps[n] = ((math.sin(math.pi * x * (1 - beta)) + 4 * beta * x * math.cos(math.pi * x * (1 + beta)))
                       / (math.pi * x * (1 - (4 * beta * x) ** 2)))
    return taps / math.sqrt(np.sum(taps ** 2))


def symbol_points(symbols, mod8):
    symbols = np.asarray(symbols)
    if mod8:
        return np.exp(1j * math.pi / 4 * symbols)
    return np.exp(1j * math.pi / 4 * (2 * symbols + 1))


PREAMBLE_POINTS = symbol_points([k.preamble_quadrant(index) for index in range(k.PREAMBLE_SYMBOLS)], False)


def schedule(count, tags, frames, resets=()):
    """Position, round and frame_valid of every sample, as the design sees them."""
    framing = Framing()
    positions = np.zeros(count, dtype=int)
    rounds = np.zeros(count, dtype=int)
    valid = np.zeros(count, dtype=bool)
    resets = set(resets)
    for index in range(count):
        if index in resets:
            framing.reset()
        positions[index] = framing.step(index in frames, tags[index])
        rounds[index] = framing.round
        valid[index] = framing.frame_valid
    return positions, rounds, valid


class Burst:
    def __init__(self, carrier, count, mod8, data, start_round, start_sample):
        self.carrier = carrier
        self.count = count
        self.mod8 = mod8
        self.data = data
        self.start_round = start_round
        self.start_sample = start_sample
        self.fetch_sample = None
        self.end_sample = None
        self.offset = 0.0
        self.ppm = 0.0
        self.phase = 0.0
        self.frequency = 0.0
        self.amplitude = 0.0
        self.first_time = 0.0
        self.symbol_period = 2.0

    def true_position(self, symbol):
        """History position (base plus mu) at which a symbol of this burst peaks."""
        return 3.5 + self.offset + symbol * (self.symbol_period - 2.0)

    def true_phase(self, symbol):
        """Carrier phase in turns at a symbol of this burst."""
        return (self.phase / (2 * math.pi) + self.frequency * symbol * self.symbol_period / 2) % 1.0

    def true_frequency(self):
        """Carrier frequency in turns per symbol of this burst."""
        return self.frequency * self.symbol_period / 2


class Channel:
    """Samples of every carrier in the order the channelizer sends them."""

    def __init__(self, count, rng, first_tag=0, amplitude=1100.0):
        self.count = count
        self.rng = rng
        self.first = first_tag
        self.amplitude = amplitude
        self.tags = [(first_tag + index) % k.CARRIERS for index in range(count)]
        self.frames = set()
        self.resets = set()
        self.tag_overrides = {}
        lengths = [len(range(carrier, first_tag + count, k.CARRIERS)) for carrier in range(k.CARRIERS)]
        self.waveforms = [np.zeros(length, dtype=complex) for length in lengths]
        self.bursts = []
        self._schedule = None

    def add_frame(self, sample):
        self.frames.add(sample)
        self._schedule = None

    def add_reset(self, sample):
        """Core reset after sample - 1, so that sample is the first one after it."""
        self.resets.add(sample)
        self._schedule = None

    def local_index(self, carrier, sample):
        """Index of the newest sample of a carrier in its own sequence at a stream sample."""
        return (self.first + sample - carrier) // k.CARRIERS

    def add_noise(self, carrier, snr_db):
        waveform = self.waveforms[carrier]
        sigma = self.amplitude / math.sqrt(10 ** (snr_db / 10))
        taps = root_raised_cosine_taps()
        white = (self.rng.standard_normal(len(waveform) + len(taps))
                 + 1j * self.rng.standard_normal(len(waveform) + len(taps))) * sigma / math.sqrt(2)
        waveform += np.convolve(white, taps, mode='valid')[:len(waveform)]

    def slots(self, carrier):
        """(sample, round, frame_valid) of every slot of a carrier, in stream order."""
        if self._schedule is None:
            tags = [self.tag_overrides.get(index, tag) for index, tag in enumerate(self.tags)]
            self._schedule = schedule(self.count, tags, self.frames, self.resets)
        positions, rounds, valid = self._schedule
        picked = np.nonzero(positions == 2 * carrier + 1)[0]
        return [(int(sample), int(rounds[sample]), bool(valid[sample])) for sample in picked]

    def add_burst(self, burst, offset, ppm, phase, frequency, gain_db=0.0):
        """Place a burst whose preamble symbol 0 falls in the slot at burst.start_sample.

        offset moves the symbol from the centre of the history (3.5 samples) and must stay
        within half a sample, so that the loop never starts beside its unstable point.
        """
        burst.offset = offset
        burst.ppm = ppm
        burst.phase = phase
        burst.frequency = frequency
        burst.amplitude = self.amplitude * 10 ** (gain_db / 20)
        burst.symbol_period = 2.0 / (1.0 + ppm * 1e-6)
        newest = self.local_index(burst.carrier, burst.start_sample)
        burst.first_time = newest - 3.5 + offset

        points = np.concatenate([PREAMBLE_POINTS, symbol_points(burst.data, burst.mod8)])
        waveform = self.waveforms[burst.carrier]
        times = burst.first_time + burst.symbol_period * np.arange(len(points))
        reach = int(math.ceil(PULSE_SPAN * burst.symbol_period)) + 1
        low = max(int(math.floor(times[0])) - reach, 0)
        high = min(int(math.floor(times[-1])) + reach + 1, len(waveform))
        if low >= high:
            raise ValueError('burst lies outside the stream')
        n = np.arange(low, high)
        baseband = np.zeros(high - low, dtype=complex)
        for time, point in zip(times, points):
            first = max(int(math.floor(time)) - reach, low)
            last = min(int(math.floor(time)) + reach + 1, high)
            if first < last:
                span = n[first - low:last - low]
                baseband[first - low:last - low] += point * raised_cosine((span - time) / burst.symbol_period)
        rotation = np.exp(1j * (phase + math.pi * frequency * (n - burst.first_time)))
        waveform[low:high] += burst.amplitude * baseband * rotation
        self.bursts.append(burst)

    def override_tag(self, sample, tag):
        """Send a sample with a wrong tag. Its data still belong to the carrier of its position."""
        self.tag_overrides[sample] = tag
        self._schedule = None

    def samples(self):
        """Quantized stream as (frame, tag, i, q) tuples."""
        quantized = []
        for carrier in range(k.CARRIERS):
            waveform = self.waveforms[carrier]
            i = np.clip(np.floor(waveform.real + 0.5), -2048, 2047).astype(int)
            q = np.clip(np.floor(waveform.imag + 0.5), -2048, 2047).astype(int)
            quantized.append((i, q))
        stream = []
        for index in range(self.count):
            carrier = self.tags[index]
            n = self.local_index(carrier, index)
            i, q = quantized[carrier]
            tag = self.tag_overrides.get(index, carrier)
            stream.append((int(index in self.frames), tag, int(i[n]), int(q[n])))
        return stream
