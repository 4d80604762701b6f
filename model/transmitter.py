"""Frame transmitter and power-line channel for the model's test streams."""

import cmath
import math
import random

import plrx_model as model

ADC_RMS = 2047 / 5
PREAMBLE_BINS = range(5, 31)


def fft(values, inverse=False):
    """Radix-2 complex FFT of a power-of-two length, without scaling."""
    size = len(values)
    data = list(values)
    j = 0
    for i in range(1, size):
        bit = size >> 1
        while j & bit:
            j ^= bit
            bit >>= 1
        j |= bit
        if i < j:
            data[i], data[j] = data[j], data[i]

    sign = 1 if inverse else -1
    length = 2
    while length <= size:
        half = length // 2
        factors = [cmath.exp(sign * 2j * math.pi * i / length) for i in range(half)]
        for start in range(0, size, length):
            for i in range(half):
                top = data[start + i]
                bottom = data[start + i + half] * factors[i]
                data[start + i] = top + bottom
                data[start + i + half] = top - bottom
        length *= 2
    return data


def gray(index):
    return index ^ (index >> 1)


def level(index, m):
    """Axis level of slicer index i, with the reference at 1.0."""
    if m == 0:
        return 0.0
    return (2 * index + 1 - (1 << m)) / (1 << m)


def taylor_order(length, offset):
    """Terms needed to resample a segment at a clock offset to about 1e-9."""
    if not offset:
        return 0
    worst = 2 * math.pi * model.TONE_LAST * length * abs(offset) / model.SYMBOL_SIZE
    order = 1
    term = worst
    while term > 1e-9:
        order += 1
        term *= worst / order
    return order


class Segment:
    """A stretch of the stream that is one periodic tone spectrum (period 1,024)."""

    def __init__(self, start, length, origin, spectrum):
        self.start = start
        self.length = length
        self.origin = origin
        self.spectrum = spectrum


class FrameRecord:
    def __init__(self):
        self.preamble = None
        self.symbol_starts = []
        self.loading = None
        self.data = []
        self.guard = None


class Stream:
    """A sequence of zeros, preambles and OFDM symbols, rendered to ADC samples."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.segments = []
        self.length = 0
        self.frames = []
        self.preamble_spectrum = self.make_preamble_spectrum()

    def make_preamble_spectrum(self):
        # Newman phases keep the envelope of S nearly flat, so that the
        # correlator's zero crossing lands at 640 + W/2 for every window.
        amplitude = math.sqrt(len(model.TONES) / len(PREAMBLE_BINS))
        spectrum = {}
        for index, b in enumerate(PREAMBLE_BINS):
            phase = math.pi * index * index / len(PREAMBLE_BINS)
            spectrum[16 * b] = amplitude * cmath.exp(1j * phase)
        return spectrum

    def zeros(self, count):
        self.length += count

    def add(self, length, origin_offset, spectrum):
        self.segments.append(Segment(self.length, length, self.length + origin_offset, spectrum))
        self.length += length

    def preamble(self, copies=10, negated=2):
        start = self.length
        if copies:
            self.add(64 * copies, 0, self.preamble_spectrum)
        if negated:
            flipped = {k: -value for k, value in self.preamble_spectrum.items()}
            self.add(64 * negated, 0, flipped)
        return start

    def symbol(self, guard, spectrum):
        start = self.length
        self.add(guard + model.SYMBOL_SIZE, guard, spectrum)
        return start + guard

    def frame(self, loading, data_symbols, guard):
        record = FrameRecord()
        record.loading = list(loading)
        record.guard = guard
        record.preamble = self.preamble()
        reference = {k: float(model.reference_sign(k)) for k in model.TONES}
        for _ in range(2):
            record.symbol_starts.append(self.symbol(guard, reference))
        for _ in range(data_symbols):
            start, points = self.data_symbol(loading, guard)
            record.data.append(points)
            record.symbol_starts.append(start)
        self.frames.append(record)
        return record

    def data_symbol(self, loading, guard):
        """One symbol of random points; returns its start after the guard and the points."""
        spectrum = {}
        points = {}
        for k in model.TONES:
            bits_i, bits_q = model.axis_bits(loading[k])
            index_i = self.rng.randrange(1 << bits_i)
            index_q = self.rng.randrange(1 << bits_q)
            points[k] = (index_i, index_q)
            value = complex(level(index_i, bits_i), level(index_q, bits_q))
            if value:
                spectrum[k] = value
        return self.symbol(guard, spectrum), points

    # rendering

    def render_segment(self, segment, output, offset, order):
        """Add one segment, sampled at t = n (1 + offset), to output."""
        stretch = 1 + offset
        first = math.ceil(segment.start / stretch)
        last = math.ceil((segment.start + segment.length) / stretch)
        base = round(segment.origin / stretch)
        tau = base * stretch - segment.origin

        terms = []
        for power in range(order + 1):
            bins = [0j] * model.SYMBOL_SIZE
            for k, value in segment.spectrum.items():
                bins[k] = 2 * value * cmath.exp(2j * math.pi * k * tau / model.SYMBOL_SIZE) * k ** power
            terms.append(fft(bins, inverse=True))

        scale = 2j * math.pi * offset / model.SYMBOL_SIZE
        factorials = [math.factorial(power) for power in range(order + 1)]
        for n in range(max(first, 0), min(last, len(output))):
            m = n - base
            cyclic = m % model.SYMBOL_SIZE
            if order == 0:
                output[n] += terms[0][cyclic].real
                continue
            total = 0j
            factor = 1 + 0j
            for power in range(order + 1):
                total += factor / factorials[power] * terms[power][cyclic]
                factor *= scale * m
            output[n] += total.real

    def render(self, taps=((0, 1.0),), snr_db=None, noise_span=None, offset_ppm=0.0,
               bursts=(), interferers=(), band_noise=(), rms=ADC_RMS):
        """ADC samples of the whole stream as 12-bit integers, the estimation symbols at rms."""
        offset = offset_ppm * 1e-6
        count = math.ceil(self.length / (1 + offset))
        clean = [0.0] * count
        for segment in self.segments:
            self.render_segment(segment, clean, offset, taylor_order(segment.length, offset))

        # multipath
        received = [0.0] * count
        for delay, gain in taps:
            for n in range(count - delay):
                received[n + delay] += gain * clean[n]

        # gain from the first frame's estimation symbols, else from everything sent
        if self.frames:
            start = self.frames[0].symbol_starts[0]
            stop = self.frames[0].symbol_starts[1] + model.SYMBOL_SIZE
        else:
            start = self.segments[0].start
            stop = self.segments[-1].start + self.segments[-1].length
        power = sum(v * v for v in received[start:stop]) / (stop - start)
        gain = rms / math.sqrt(power)
        signal = [v * gain for v in received]

        if snr_db is not None:
            sigma = rms / 10 ** (snr_db / 20)
            low, high = noise_span if noise_span else (0, count)
            for n in range(low, min(high, count)):
                signal[n] += self.rng.gauss(0.0, sigma)

        for low, high, tone_low, tone_high, level in band_noise:
            noise = self.band_noise(high - low, tone_low, tone_high, level)
            for n in range(low, min(high, count)):
                signal[n] += noise[n - low]

        for low, high, tone, amplitude, phase in interferers:
            omega = 2 * math.pi * tone / model.SYMBOL_SIZE
            for n in range(low, min(high, count)):
                signal[n] += amplitude * math.cos(omega * n + phase)

        for start, length, height in bursts:
            for n in range(start, min(start + length, count)):
                signal[n] += height * self.rng.choice((-1.0, 1.0))

        samples = [max(-2048, min(2047, round(v))) for v in signal]
        return samples

    def band_noise(self, length, tone_low, tone_high, rms):
        """Gaussian noise confined to tones tone_low .. tone_high."""
        size = 1
        while size < length:
            size *= 2
        bins = [0j] * size
        low = math.floor(tone_low * size / model.SYMBOL_SIZE)
        high = math.ceil(tone_high * size / model.SYMBOL_SIZE)
        for b in range(low, high + 1):
            bins[b] = complex(self.rng.gauss(0, 1), self.rng.gauss(0, 1))
        values = [v.real for v in fft(bins, inverse=True)]
        scale = rms / math.sqrt(sum(v * v for v in values) / size)
        return [v * scale for v in values[:length]]


def decisions(Y, loading):
    """Slicer indices per tone from equalized values."""
    result = {}
    for k in model.TONES:
        bits_i, bits_q = model.axis_bits(loading[k])
        level_i, _ = model.slice_axis(Y[k][0], bits_i)
        level_q, _ = model.slice_axis(Y[k][1], bits_q)
        result[k] = (level_index(level_i, bits_i), level_index(level_q, bits_q))
    return result


def level_index(value, m):
    if m == 0:
        return 0
    return ((value >> (10 - m)) + (1 << m) - 1) // 2


def transmitted_bits(points, loading):
    """The Gray-coded bits of one data symbol, in LLR stream order."""
    bits = []
    for k in model.TONES:
        bits_i, bits_q = model.axis_bits(loading[k])
        for index, m in ((points[k][0], bits_i), (points[k][1], bits_q)):
            label = gray(index)
            bits.extend((label >> (m - 1 - j)) & 1 for j in range(m))
    return bits
