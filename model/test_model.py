"""Self-tests of the reference model."""

import cmath
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
import unittest

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import make_cases
import plrx_model as model
import transmitter


def dft(values, k, size):
    return sum(v * cmath.exp(-2j * math.pi * n * k / size) for n, v in enumerate(values))


class FftTest(unittest.TestCase):

    def test_matches_float_dft(self):
        rng = random.Random(11)
        z = [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(512)]
        Z = model.fft512(z)
        values = [complex(*v) for v in z]
        errors = [abs(complex(*Z[k]) - dft(values, k, 512) / 512) for k in range(512)]
        self.assertLess(max(errors), 4.0)
        self.assertLess(math.sqrt(sum(e * e for e in errors) / 512), 1.5)

    def test_full_scale_tone(self):
        amplitude = 16000
        z = [(round(amplitude * math.cos(2 * math.pi * 37 * n / 512)),
              round(amplitude * math.sin(2 * math.pi * 37 * n / 512))) for n in range(512)]
        Z = model.fft512(z)
        self.assertLess(abs(complex(*Z[37]) - amplitude), 4)
        self.assertLess(max(abs(complex(*Z[k])) for k in range(512) if k != 37), 4)

    def test_twiddles_clear_of_ties(self):
        for t in range(256):
            fraction = (16384 * math.cos(2 * math.pi * t / 512)) % 1
            self.assertGreater(abs(fraction - 0.5), 1e-6)
        for k in range(512):
            fraction = (16384 * math.sin(2 * math.pi * k / 1024)) % 1
            self.assertGreater(abs(fraction - 0.5), 1e-6)


class SplitTest(unittest.TestCase):

    def test_matches_real_dft(self):
        rng = random.Random(12)
        x = [rng.randint(-2048, 2047) for _ in range(1024)]
        Z = model.fft512([(x[2 * m] * 8, x[2 * m + 1] * 8) for m in range(512)])
        scaled = [8 * v for v in x]
        for k in (74, 75, 128, 255, 256, 257, 400, 483, 484):
            expected = dft(scaled, k, 1024) / 512
            self.assertLess(abs(complex(*model.split(Z, k)) - expected), 3.0, k)


class ReferenceTest(unittest.TestCase):

    def test_sequence_recurrence(self):
        bits = [1] * 9
        while len(bits) < len(model.TONES):
            n = len(bits) - 9
            bits.append(bits[n + 5] ^ bits[n])
        wrong = [k for k, bit in zip(model.TONES, bits) if model.reference_sign(k) != (-1 if bit else 1)]
        self.assertEqual(len(wrong), 0, 'tones %s' % wrong[:8])

    def test_shift_register_as_written(self):
        s = [1] * 9
        signs = []
        for _ in model.TONES:
            signs.append(-1 if s[0] else 1)
            s = s[1:] + [s[0] ^ s[5]]
        self.assertEqual([model.reference_sign(k) for k in model.TONES], signs)
        self.assertEqual(signs[:10], [-1] * 9 + [1])

    def test_sequence_is_balanced(self):
        total = sum(model.reference_sign(k) for k in model.TONES)
        self.assertLessEqual(abs(total), 15)


class InverseTest(unittest.TestCase):

    def gain(self, Hr, Hi):
        Gr, Gi, e = model.inverse(Hr, Hi)
        return complex(Hr, Hi) * complex(Gr, Gi) * 2.0 ** (e - model.EXPONENT_BIAS)

    def test_product_near_2_18(self):
        rng = random.Random(13)
        for _ in range(2000):
            magnitude = math.exp(rng.uniform(0, math.log(28963)))
            angle = rng.uniform(-math.pi, math.pi)
            Hr = model.clamp(round(magnitude * math.cos(angle)), -20480, 20480)
            Hi = model.clamp(round(magnitude * math.sin(angle)), -20480, 20480)
            if Hr or Hi:
                self.assertLess(abs(self.gain(Hr, Hi) / 2 ** 18 - 1), 2 ** -10, (Hr, Hi))

    def test_zero_estimate(self):
        self.assertEqual(model.inverse(0, 0), (0, 0, 0))

    def test_large_estimate_keeps_zero_shift(self):
        # D of 2^28 and more: s = 0 and R = floor(2^43 / D)
        self.assertEqual(model.inverse(16384, 0), (1024, 0, 2))
        self.assertEqual(model.inverse(16384, 16384), (1024, -1024, 1))
        self.assertEqual(model.inverse(12286, -12286), (1366, 1366, 1))
        self.assertEqual(model.inverse(-20480, -20480), (-1638, 1638, 0))
        self.assertEqual(model.inverse(20480, 0), (1638, 0, 1))

    def test_weak_estimate(self):
        self.assertEqual(model.inverse(0, 3), (0, -1365, 14))
        self.assertEqual(model.inverse(1, 1), (1024, -1024, 15))
        self.assertEqual(model.inverse(2, 0), (1024, 0, 15))

    def test_unit_estimate_is_clamped(self):
        self.assertEqual(model.inverse(1, 0), (2047, 0, 15))
        self.assertEqual(model.inverse(0, -1), (0, 2047, 15))
        self.assertEqual(model.inverse(-1, 0), (-2048, 0, 15))
        self.assertEqual(model.inverse(0, 1), (0, -2048, 15))

    def test_rounded_mantissa_normalized_again(self):
        # H.r R = 8,388,225 rounds to 2,048 at e = 7, which 12 bits would hold as -2,048
        power = 255 * 255 + 16 * 16
        reciprocal = (1 << 43) // (power << 12)
        self.assertEqual(reciprocal, 32895)
        self.assertEqual((255 * reciprocal + (1 << 11)) >> 12, 2048)
        self.assertEqual(model.inverse(255, 16), (1024, -64, 8))

    def test_faded_tone_keeps_its_gain(self):
        # |H| = 29 is a tone 20 dB down at -12 dBFS rms, which a 14-bit G equalized 9% low
        self.assertEqual(model.inverse(29, 0), (1130, 0, 11))
        self.assertEqual(model.inverse(-29, 0), (-1130, 0, 11))
        for Hr, Hi in ((29, 0), (20, 21), (14, 0), (-10, 10), (3, -4)):
            for point in ((1, 0), (-1, 1), (0, -1)):
                Xr = Hr * point[0] - Hi * point[1]
                Xi = Hr * point[1] + Hi * point[0]
                Y = model.equalize(Xr, Xi, *model.inverse(Hr, Hi))
                error = abs(complex(*Y) - 1024 * complex(*point)) / abs(1024 * complex(*point))
                self.assertLess(error, 0.01, (Hr, Hi, point))

    def test_equalizer_shift(self):
        self.assertEqual(model.equalize(1000, 0, 1024, 0, 6), (1000, 0))
        self.assertEqual(model.equalize(3, 0, 1365, 0, 15), (2047, 0))
        self.assertEqual(model.equalize(-3, 0, 1365, 0, 15), (-2047, 0))
        self.assertEqual(model.equalize(-5, 0, 1365, 0, 15), (-2048, 0))
        self.assertEqual(model.equalize(1, 1, 1025, -1023, 15), (1024, 1))
        self.assertEqual(model.equalize(32767, -32768, -2048, -2048, 0), (-2048, 0))
        self.assertEqual(model.equalize(16, 0, -2048, 0, 0), (0, 0))
        self.assertEqual(model.equalize(16, 0, 2047, 1, 0), (0, 0))
        self.assertEqual(model.equalize(17, 0, 2047, 0, 0), (1, 0))


# The sweep takes every H other than zero with |H.r| and |H.i| up to 20,480 (1,677,803,520 values).
# The reciprocal is formed once for each pair of magnitudes (a, b), and the mantissas are
# rounded for each of the four signs of the products H.r R = +-a R and -H.i R = +-b R.
H_LIMIT = 20480
SWEEP_ROWS = 64
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def sweep_reciprocal(a, b):
    """The unclamped exponent s + L - 27, e, t and the products a R and b R, as arrays."""
    power = a * a + b * b
    length = numpy.frexp(power.astype(numpy.float64))[1]
    shift = 28 - numpy.minimum(length, 28)
    # floor(2^43 / N) is exact in double precision for N below 2^31
    reciprocal = (float(1 << 43) / (power << shift)).astype(numpy.int32)
    x = a * reciprocal
    y = b * reciprocal
    lead = numpy.frexp((x | y).astype(numpy.float64))[1] - 1
    unclamped = shift + lead - 27
    e = numpy.clip(unclamped, 0, model.EXPONENT_MAX)
    t = 25 - model.EXPONENT_BIAS + e - shift
    return power, unclamped, e, t, x, y


def sweep_mantissas(real, imag, e, t):
    """Gm.r, Gm.i and e for signed products, with the second normalization and the clamp."""
    half = numpy.left_shift(1, t - 1)
    Gr = (real + half) >> t
    Gi = (imag + half) >> t
    wrap = (Gr == model.MANTISSA_LIMIT) | (Gi == model.MANTISSA_LIMIT)
    again = wrap & (e < model.EXPONENT_MAX)
    t = t + again
    half = numpy.left_shift(1, t - 1)
    Gr = numpy.where(again, (real + half) >> t, Gr)
    Gi = numpy.where(again, (imag + half) >> t, Gi)
    limit = model.MANTISSA_LIMIT - 1
    return numpy.minimum(Gr, limit), numpy.minimum(Gi, limit), e + again, again, wrap & ~again


class InverseSweepTest(unittest.TestCase):

    def test_every_estimate(self):
        self.rng = numpy.random.default_rng(19)
        self.values = 0
        self.renormalized = 0
        self.clamped = []
        self.compared = 0
        every = numpy.arange(0, H_LIMIT + 1, dtype=numpy.int32)[None, :]
        self.check_rows(numpy.zeros((1, 1), dtype=numpy.int32), every[:, 1:])
        for first in range(1, H_LIMIT + 1, SWEEP_ROWS):
            a = numpy.arange(first, min(first + SWEEP_ROWS, H_LIMIT + 1), dtype=numpy.int32)[:, None]
            self.check_rows(a, every)
        self.assertEqual(self.values, 4 * ((H_LIMIT + 1) ** 2 - 1))
        self.assertEqual(sorted(set(self.clamped)), [(0, -1), (1, 0)])
        self.assertGreater(self.renormalized, 1000)
        self.assertGreater(self.compared, 20000)

    def check_rows(self, a, b):
        power, unclamped, e, t, x, y = sweep_reciprocal(a, b)
        self.values += 4 * power.size

        # e = s + L - 27 stays at 0 or above, and above 15 only for |H| = 1
        self.assertGreaterEqual(unclamped.min(), 0)
        self.assertTrue(numpy.all(power[unclamped > model.EXPONENT_MAX] == 1))

        half = numpy.left_shift(numpy.int32(1), t - 1)
        positive_x = (x + half) >> t
        positive_y = (y + half) >> t
        negative_x = (half - x) >> t
        negative_y = (half - y) >> t
        for positive, negative in ((positive_x, negative_x), (positive_y, negative_y)):
            self.assertGreaterEqual(positive.min(), 0)
            self.assertLessEqual(positive.max(), model.MANTISSA_LIMIT)
            self.assertLessEqual(negative.max(), 0)
            self.assertGreaterEqual(negative.min(), -model.MANTISSA_LIMIT)

        # A positive product that rounds to 2,048 is checked below with its second normalization,
        # and here takes the value of the negative one, which never needs it.
        rows, columns = numpy.nonzero((positive_x == model.MANTISSA_LIMIT)
                                      | (positive_y == model.MANTISSA_LIMIT))
        positive_x[rows, columns] = -negative_x[rows, columns]
        positive_y[rows, columns] = -negative_y[rows, columns]

        # With the signs taken out, Gm x H = (u.r a + u.i b) + j (u.i a - u.r b) for sign(P) Gm = u.
        magnitudes_x = (positive_x, -negative_x)
        magnitudes_y = (positive_y, -negative_y)
        for ur in magnitudes_x:
            along_a = ur * a
            across_b = ur * b
            for ui in magnitudes_y:
                self.assertGreaterEqual(numpy.maximum(ur, ui).min(), 1024)
                real = along_a + ui * b
                imag = ui * a - across_b
                self.assertGreater(real.min(), 0)
                self.assertTrue(numpy.all(numpy.abs(imag) <= real >> 10))

        self.check_values(a, b, power, e, t, x, y, rows, columns)
        pick = self.rng.integers(0, power.size, 8)
        self.check_values(a, b, power, e, t, x, y, *numpy.unravel_index(pick, power.shape))

    def check_values(self, a, b, power, e, t, x, y, rows, columns):
        """All four signs at the given positions, against the model."""
        a = numpy.broadcast_to(a, power.shape)[rows, columns].astype(numpy.int64)
        b = numpy.broadcast_to(b, power.shape)[rows, columns].astype(numpy.int64)
        e = e[rows, columns]
        t = t[rows, columns]
        x = x[rows, columns].astype(numpy.int64)
        y = y[rows, columns].astype(numpy.int64)
        for sign_x, sign_y in SIGNS:
            Gr, Gi, exponent, again, clamped = sweep_mantissas(sign_x * x, sign_y * y, e, t)
            Hr = sign_x * a
            Hi = -sign_y * b
            self.renormalized += int(again.sum())
            self.assertTrue(numpy.all(numpy.maximum(numpy.abs(Gr), numpy.abs(Gi)) >= 1024))
            self.assertTrue(numpy.all((Gr >= -2048) & (Gi >= -2048)))
            real = Gr * Hr - Gi * Hi
            imag = Gr * Hi + Gi * Hr
            self.assertTrue(numpy.all(numpy.abs(imag) <= real >> 10))
            self.assertTrue(numpy.all(power[rows, columns][clamped] == 1))
            self.clamped += list(zip(Hr[clamped].tolist(), Hi[clamped].tolist()))
            found = zip(Hr.tolist(), Hi.tolist(), Gr.tolist(), Gi.tolist(), exponent.tolist())
            for value_r, value_i, *expected in found:
                self.assertEqual(model.inverse(value_r, value_i), tuple(expected), (value_r, value_i))
                self.compared += 1


class SlicerTest(unittest.TestCase):

    def test_levels_slice_to_themselves(self):
        for m in range(1, 5):
            for index in range(1 << m):
                level = (2 * index + 1 - (1 << m)) << (10 - m)
                self.assertEqual(model.slice_axis(level, m), (level, 0))

    def test_boundaries(self):
        self.assertEqual(model.slice_axis(-1, 1), (-512, 511))
        self.assertEqual(model.slice_axis(0, 1), (512, -512))
        self.assertEqual(model.slice_axis(2047, 4), (960, 1087))
        self.assertEqual(model.slice_axis(-2048, 4), (-960, -1088))
        self.assertEqual(model.slice_axis(-897, 4), (-960, 63))
        self.assertEqual(model.slice_axis(-896, 4), (-832, -64))

    def test_zero_bit_axis(self):
        self.assertEqual(model.slice_axis(-700, 0), (0, -700))
        self.assertEqual(model.error_power(300, -400, 0), (300 ** 2 + 400 ** 2) >> 6)
        self.assertEqual(model.error_power(512, 100, 1), (100 ** 2) >> 6)


class LlrTest(unittest.TestCase):

    def test_outer_point(self):
        self.assertEqual(model.tone_llrs(960, -960, 8, 8), [7, -7, -7, -4, -7, -7, -7, -4])

    def test_zero_weight(self):
        self.assertEqual(model.tone_llrs(700, -300, 7, 0), [0] * 7)

    def test_signs_follow_gray_labels(self):
        for m in range(1, 5):
            for index in range(1 << m):
                level = (2 * index + 1 - (1 << m)) << (10 - m)
                llrs = model.axis_llrs(level, m, 8)
                label = transmitter.gray(index)
                bits = [(label >> (m - 1 - j)) & 1 for j in range(m)]
                self.assertEqual([1 if v > 0 else 0 for v in llrs], bits)
                self.assertNotIn(0, llrs)

    def test_nibble_packing(self):
        self.assertEqual(model.pack_llrs([1, -1, 7]), [0xF1, 0x07])


class StateTest(unittest.TestCase):

    def thresholds(self, n):
        return [model.REGISTERS['TONE_THR%d' % j][1] * n for j in range(1, 9)]

    def test_map1_is_largest_passing_threshold(self):
        state = model.ToneState()
        weight = model.update_tone(state, 100, 4096, self.thresholds(1))
        self.assertEqual((state.map1, weight), (5, 5))
        weight = model.update_tone(state, 3000, 4096, self.thresholds(2))
        self.assertEqual((state.sum, state.map1, weight), (3100, 1, 1))

    def test_erasure_at_threshold(self):
        state = model.ToneState()
        model.update_tone(state, 4 * 4096 - 1, 4096, self.thresholds(1))
        self.assertEqual((state.flag, state.count), (0, 0))
        weight = model.update_tone(state, 4 * 4096, 4096, self.thresholds(2))
        self.assertEqual((state.flag, state.count, weight), (1, 1, 0))

    def test_count_saturates(self):
        state = model.ToneState()
        state.count = 255
        model.update_tone(state, 70000, 1, self.thresholds(1))
        self.assertEqual(state.count, 255)


def preamble_stream(window_copies=10, negated=2, seed=21):
    stream = transmitter.Stream(seed)
    stream.zeros(400)
    start = stream.preamble(window_copies, negated)
    stream.zeros(300)
    return stream, start


class CorrelatorTest(unittest.TestCase):

    def test_frame_start_near_nominal(self):
        stream, start = preamble_stream()
        samples = stream.render()
        for window in (32, 64, 96):
            starts = model.Correlator(window, 64).frame_starts(samples)
            self.assertEqual(starts, [start + 640 + window // 2], window)

    def test_no_start_without_negated_copies(self):
        stream, _ = preamble_stream(negated=0)
        self.assertEqual(model.Correlator(64, 64).frame_starts(stream.render()), [])

    def test_false_preamble_gives_no_start(self):
        loading = [4 if k in model.TONES else 0 for k in range(512)]
        stream = transmitter.Stream(22)
        stream.zeros(400)
        stream.preamble(negated=0)
        for _ in range(2):
            stream.data_symbol(loading, 264)
        real = stream.preamble()
        stream.zeros(300)
        samples = stream.render()
        for window in (32, 64, 96):
            correlator = model.Correlator(window, 64)
            starts = correlator.frame_starts(samples)
            self.assertEqual(starts, [real + 640 + window // 2], window)
            self.assertEqual(len(correlator.timeouts) + len(correlator.rejected), 1, window)

    def test_single_echoes(self):
        # the echoes that hid the preamble from the release 1.4 rule at W = 76, and from
        # the release 1.5 rule at W = 96
        channels = ((76, 0.3, 64), (76, 0.4, 64), (76, -0.4, 61), (76, 0.5, 53), (76, 0.5, 54),
                    (76, 0.5, 64), (76, -0.5, 50), (76, -0.5, 60), (76, -0.5, 61), (96, 0.5, 64),
                    (96, 0.5, 128), (96, 0.5, 255))
        stream, start = preamble_stream()
        for window, gain, delay in channels:
            samples = stream.render(((0, 1.0), (delay, gain)))
            starts = model.Correlator(window, 64).frame_starts(samples)
            self.assertEqual(len(starts), 1, (window, gain, delay))
            self.assertLessEqual(abs(starts[0] - (start + 640 + window // 2)), window // 4,
                                 (window, gain, delay, starts))

    def test_candidate_boundary(self):
        window = 40
        timeout = 5 * window // 8
        confirm = model.Correlator.CONFIRM

        def detector(gap, last_c):
            correlator = model.Correlator(window, 1)
            for _ in range(64):
                correlator.advance(1024, 1024, 1024)
            self.assertTrue(correlator.armed)
            for _ in range(gap - 1):
                self.assertEqual(correlator.advance(0, 1024, 1024), (False, None))
            return correlator, correlator.advance(last_c, 1024, 1024)

        # a candidate on the last sample of the time-out, confirmed on the last sample of
        # the confirmation by 4C < -(E + P)
        correlator, result = detector(timeout, -1)
        self.assertEqual(result, (False, None))
        self.assertEqual(correlator.candidate, 63 + timeout)
        for _ in range(confirm - 1):
            self.assertEqual(correlator.advance(-511, 1024, 1024), (False, None))
        self.assertEqual(correlator.advance(-513, 1024, 1024), (False, 63 + timeout))
        self.assertEqual(correlator.timeouts, [])
        self.assertEqual(correlator.rejected, [])

        # one sample later the detector disarms without a candidate
        correlator, result = detector(timeout + 1, -1)
        self.assertEqual(result, (False, None))
        self.assertIsNone(correlator.candidate)
        self.assertEqual(correlator.timeouts, [63 + timeout + 1])
        self.assertFalse(correlator.armed)
        self.assertEqual(correlator.advance(-1, 1024, 1024), (False, None))

        # 4C = -(E + P) does not confirm, and the candidate is rejected
        correlator, _ = detector(timeout, -1)
        for _ in range(confirm):
            self.assertEqual(correlator.advance(-512, 1024, 1024), (False, None))
        self.assertEqual(correlator.rejected, [63 + timeout])

        # P counts as E does
        correlator, _ = detector(timeout, -1)
        for _ in range(confirm - 1):
            correlator.advance(-600, 1024, 1400)
        self.assertEqual(correlator.advance(-607, 1024, 1400), (False, 63 + timeout))
        correlator, _ = detector(timeout, -1)
        for _ in range(confirm):
            correlator.advance(-606, 1024, 1400)
        self.assertEqual(correlator.rejected, [63 + timeout])

        # the candidate's own sample counts, and one deep sample is enough
        correlator, result = detector(timeout, -513)
        for _ in range(confirm - 1):
            correlator.advance(0, 1024, 1024)
        self.assertEqual(correlator.advance(0, 1024, 1024), (False, 63 + timeout))

        # plateau samples while a candidate waits do not count toward arming
        correlator, _ = detector(timeout, -1)
        for _ in range(confirm):
            correlator.advance(1024, 1024, 1024)
        self.assertFalse(correlator.armed)
        for _ in range(63):
            correlator.advance(1024, 1024, 1024)
        self.assertFalse(correlator.armed)
        correlator.advance(1024, 1024, 1024)
        self.assertTrue(correlator.armed)

    def test_energy_floor(self):
        stream, _ = preamble_stream()
        samples = [x // 64 for x in stream.render()]
        self.assertEqual(model.Correlator(64, 64).frame_starts(samples), [])
        self.assertEqual(len(model.Correlator(64, 1).frame_starts(samples)), 1)

    def test_running_sums_match_definition(self):
        rng = random.Random(14)
        samples = [rng.randint(-2048, 2047) for _ in range(400)]
        window = 48
        correlator = model.Correlator(window, 64)
        values = []
        for x in samples:
            values.append(correlator.step(x)[:2] + (correlator.p,))

        def x(n):
            return samples[n] if n >= 0 else 0
        for n in (0, 30, 47, 48, 127, 128, 175, 176, 177, 399):
            c = sum(x(n - i) * x(n - i - 128) for i in range(window))
            e = sum(x(n - i - 128) ** 2 for i in range(window))
            p = sum(x(n - i) ** 2 for i in range(window))
            self.assertEqual(values[n], (c, e, p), n)


def frame_case(loading, data_symbols, guard, seed, **render):
    stream = transmitter.Stream(seed)
    stream.zeros(400)
    frame = stream.frame(loading, data_symbols, guard)
    stream.zeros(1500)
    return stream, frame, stream.render(**render)


class ReceiverTest(unittest.TestCase):

    def test_noise_free_frame_decodes(self):
        loading = [((k * 7) % 9) if k in model.TONES else 0 for k in range(512)]
        stream, frame, samples = frame_case(loading, 3, 301, 31)
        receiver = model.Receiver({'GUARD': 301, 'FRAME_SYMBOLS': 3})
        receiver.write_map0(loading)
        receiver.commit()
        receiver.run(samples)
        self.assertEqual(receiver.frame_count, 1)
        windows = [s['window'] % 2 for s in receiver.symbols]
        self.assertEqual(set(windows), {0, 1})

        headers = [i for i, (sos, _) in enumerate(receiver.llr) if sos]
        self.assertEqual([receiver.llr[i][1] for i in headers], [1, 2, 3])
        headers.append(len(receiver.llr))
        for number in range(3):
            body = receiver.llr[headers[number] + 1:headers[number + 1]]
            llrs = []
            for _, byte in body:
                llrs.append(model.to_signed(byte & 0xF, 4))
                llrs.append(model.to_signed(byte >> 4, 4))
            bits = transmitter.transmitted_bits(frame.data[number], loading)
            if len(llrs) > len(bits):
                self.assertEqual(llrs.pop(), 0)
            self.assertEqual(len(llrs), len(bits))
            wrong = [i for i, (llr, bit) in enumerate(zip(llrs, bits)) if (llr > 0) != bit]
            self.assertEqual(len(wrong), 0, 'symbol %d: wrong sign at %s' % (number + 1, wrong[:8]))
            self.assertNotIn(0, llrs)

    def test_hit_symbol_leaves_state(self):
        loading = [4 if k in model.TONES else 0 for k in range(512)]
        stream = transmitter.Stream(32)
        stream.zeros(400)
        frame = stream.frame(loading, 3, 264)
        stream.zeros(1500)
        burst = (frame.symbol_starts[3] + 200, 20, 5000.0)
        samples = stream.render(snr_db=30, noise_span=(400, stream.length), bursts=[burst])
        receiver = model.Receiver({'FRAME_SYMBOLS': 3}, trace=True)
        receiver.write_map0(loading)
        receiver.commit()
        receiver.run(samples)
        data = [entry for entry in receiver.trace if entry['kind'] == 'data']
        self.assertEqual([entry['hit'] for entry in data], [False, True, False])
        self.assertEqual(data[0]['state'], data[1]['state'])
        self.assertEqual(receiver.n, 2)
        headers = [i for i, (sos, _) in enumerate(receiver.llr) if sos]
        self.assertEqual(receiver.llr[headers[1]], (1, 0x82))
        self.assertFalse(any(byte for _, byte in receiver.llr[headers[1] + 1:headers[2]]))

    def test_commit_latched_at_detection(self):
        first_map = [2 if k in model.TONES else 0 for k in range(512)]
        second_map = [4 if k in model.TONES else 0 for k in range(512)]
        stream = transmitter.Stream(33)
        stream.zeros(400)
        stream.frame(first_map, 1, 264)
        stream.zeros(3000)
        second = stream.frame(first_map, 1, 264)
        stream.zeros(3000)
        stream.frame(second_map, 1, 264)
        stream.zeros(1500)
        samples = stream.render()

        late = second.symbol_starts[0] + 100
        actions = [(late, model.SPACE_TONE, k, 4) for k in model.TONES]
        actions.append((late, model.SPACE_REGISTER, 0x01, 0x0009))
        receiver = model.Receiver({'FRAME_SYMBOLS': 1})
        receiver.write_map0(first_map)
        receiver.commit()
        receiver.run(samples, actions)
        self.assertEqual(receiver.frame_count, 3)
        headers = [i for i, (sos, _) in enumerate(receiver.llr) if sos] + [len(receiver.llr)]
        sizes = [headers[i + 1] - headers[i] for i in range(3)]
        self.assertEqual(sizes, [412, 412, 823])


class MapTest(unittest.TestCase):

    def run_frame(self, write):
        loading = [3 if k in model.TONES else 0 for k in range(512)]
        stream, frame, samples = frame_case(loading, 2, 264, 34)
        receiver = model.Receiver({'FRAME_SYMBOLS': 2})
        if write:
            receiver.write_map0(loading)
        receiver.run(samples)
        headers = [i for i, (sos, _) in enumerate(receiver.llr) if sos] + [len(receiver.llr)]
        return receiver, [headers[i + 1] - headers[i] for i in range(len(headers) - 1)]

    def test_reset_commits_map0(self):
        receiver, sizes = self.run_frame(write=True)
        self.assertEqual(sizes, [1 + (411 * 3 + 1) // 2] * 2)
        self.assertFalse(receiver.regs['CTRL'] & model.CTRL_MAP_COMMIT)

    def test_no_map_gives_zero_bits(self):
        receiver, sizes = self.run_frame(write=False)
        self.assertEqual(sizes, [1, 1])
        self.assertTrue(all(bits == 0 for bits in receiver.loading))

    def test_map0_above_8_stored_as_8(self):
        receiver = model.Receiver()
        for value, stored in ((8, 8), (9, 8), (15, 8), (0x0017, 7), (0x001C, 8), (0, 0)):
            receiver.write_tone(300, value)
            self.assertEqual(receiver.state[300].map0, stored, value)
        receiver.write_tone(0xF000 | 301, 12)
        self.assertEqual(receiver.state[301].map0, 8)
        receiver.write_tone((1 << 9) | 302, 5)
        self.assertEqual(receiver.state[302].map0, 0)
        receiver.write_map0([11] * 512)
        self.assertEqual({tone.map0 for tone in receiver.state}, {8})


class CommitTest(unittest.TestCase):

    def run_frame(self, write_sample):
        loading = [3 if k in model.TONES else 0 for k in range(512)]
        stream, frame, samples = frame_case(loading, 2, 264, 34)
        start = model.Receiver({'FRAME_SYMBOLS': 2}).run(samples).frame_starts[0]
        receiver = model.Receiver({'FRAME_SYMBOLS': 2})
        receiver.write_map0(loading)
        address = model.REGISTERS['TONE_THR1'][0]
        receiver.run(samples, [(start + write_sample, model.SPACE_REGISTER, address, 1)])
        return receiver

    def test_detection_takes_both_commits(self):
        receiver = self.run_frame(-100)
        self.assertEqual(receiver.working['TONE_THR1'], 1)
        self.assertFalse(receiver.regs['CTRL'] & (model.CTRL_MAP_COMMIT | model.CTRL_THR_COMMIT))

    def test_threshold_written_after_detection_waits(self):
        receiver = self.run_frame(100)
        self.assertEqual(receiver.regs['TONE_THR1'], 1)
        self.assertEqual(receiver.working['TONE_THR1'], model.REGISTERS['TONE_THR1'][1])

    def test_commits_are_write_one_to_set(self):
        receiver = model.Receiver()
        receiver.write_register('CTRL', 0)
        self.assertEqual(receiver.regs['CTRL'], model.CTRL_MAP_COMMIT | model.CTRL_THR_COMMIT)


class TransmitterTest(unittest.TestCase):

    def test_offset_rendering_matches_direct_sum(self):
        loading = [6 if k in model.TONES else 0 for k in range(512)]
        stream = transmitter.Stream(41)
        stream.zeros(400)
        stream.frame(loading, 1, 264)
        segment = stream.segments[3]
        offset = 40e-6
        output = [0.0] * (stream.length + 10)
        stream.render_segment(segment, output, offset,
                              transmitter.taylor_order(segment.length, offset))
        first = math.ceil(segment.start / (1 + offset))
        for n in (first, first + 500, first + 1280):
            u = n * (1 + offset) - segment.origin
            direct = sum((2 * value * cmath.exp(2j * math.pi * k * u / 1024)).real
                         for k, value in segment.spectrum.items())
            self.assertAlmostEqual(output[n], direct, delta=1e-6)


def case_window(folder):
    with open(os.path.join(folder, 'info.txt')) as handle:
        for line in handle:
            if line.startswith('corr_window '):
                return int(line.split()[1])
    raise ValueError('%s has no corr_window' % folder)


def case_info(folder):
    with open(os.path.join(folder, 'info.txt')) as handle:
        return dict(line.rstrip('\n').split(' ', 1) for line in handle if not line.startswith('//'))


class CasesTest(unittest.TestCase):

    def test_generation_is_repeatable(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for folder in (first, second):
                make_cases.CASES['short']().write(folder)
            names = sorted(os.listdir(os.path.join(first, 'short')))
            _, mismatch, errors = filecmp.cmpfiles(os.path.join(first, 'short'),
                                                   os.path.join(second, 'short'), names,
                                                   shallow=False)
            self.assertEqual((mismatch, errors), ([], []))

    def test_odd_window_refused(self):
        script = os.path.join(HERE, 'make_cases.py')
        with tempfile.TemporaryDirectory() as folder:
            for window in ('63', '30', '98'):
                result = subprocess.run([sys.executable, script, '--window', window,
                                         '--output', folder, 'short'],
                                        capture_output=True, text=True)
                self.assertEqual(result.returncode, 2, window)
                self.assertIn('even, 32 to 96', result.stderr)
            self.assertEqual(os.listdir(folder), [])

    def test_window_moves_only_the_frame_start(self):
        loading = [2 if k in model.TONES else 0 for k in range(512)]
        stream, frame, samples = frame_case(loading, 1, 265, 35)
        for window in (32, 50, 96):
            receiver = model.Receiver({'GUARD': 265, 'FRAME_SYMBOLS': 1}, window=window)
            receiver.write_map0(loading)
            receiver.run(samples)
            start, = receiver.frame_starts
            self.assertLessEqual(abs(start - (frame.preamble + 640 + window // 2)), 1, window)
            first = receiver.frames[0]['windows'][0]
            self.assertEqual(first - start, 128 - window // 2 + 265 - model.BACKOFF)
            self.assertLessEqual(abs(first - (frame.symbol_starts[0] - model.BACKOFF)), 1)
            self.assertEqual(receiver.frame_count, 1)
        case = make_cases.CASES['short'](40)
        self.assertIn('corr_window 40\n', case.info())

    # Listed miss. A noise-free tone in a notch should equalize to within 1% of its point,
    # but the chain's own estimate of H is 3 to 6% off there (tone 200 reads H = (9, 26) for
    # (8.90, 26.88)), so the point misses whatever the inverse does. The inverse itself is
    # held to 0.1% of 1 / H by the case's own checks.
    @unittest.expectedFailure
    def test_notch_tone_within_one_percent_of_its_point(self):
        case = make_cases.CASES['notch']()
        for k in make_cases.NOTCHES:
            self.assertLess(abs(case.equalized(1, k) - 1), 0.01, 'tone %d' % k)

    # The backtoback run plays the case whose symbols come to the chain's budget at the run's
    # clk period, to within half a cycle.
    def test_back_to_back_cases_at_the_budget(self):
        committed = os.path.join(HERE, '..', 'tests', 'cases')
        for name, period in (('backtoback', 8.51), ('backtoback130', 7.69)):
            info = case_info(os.path.join(committed, name))
            symbol = int(info['guard']) + model.SYMBOL_SIZE
            cycles = symbol * float(info['adc_period_ns']) / period
            self.assertEqual(symbol, 1288, name)
            self.assertLess(abs(cycles - 4000), 0.5, name)

    def test_committed_cases_are_current(self):
        committed = os.path.join(HERE, '..', 'tests', 'cases')
        windows = {case_window(os.path.join(committed, name)) for name in make_cases.CASES}
        self.assertEqual(len(windows), 1, 'cases made for different windows %s' % windows)
        window = windows.pop()
        with tempfile.TemporaryDirectory() as folder:
            for name, build in make_cases.CASES.items():
                build(window).write(folder)
                names = sorted(os.listdir(os.path.join(folder, name)))
                self.assertEqual(sorted(os.listdir(os.path.join(committed, name))), names, name)
                _, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, name),
                                                       os.path.join(committed, name), names,
                                                       shallow=False)
                self.assertEqual((mismatch, errors), ([], []), name)


if __name__ == '__main__':
    unittest.main()
