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

    def test_product_near_2_18(self):
        rng = random.Random(13)
        for _ in range(2000):
            magnitude = math.exp(rng.uniform(math.log(40), math.log(20000)))
            angle = rng.uniform(-math.pi, math.pi)
            Hr = round(magnitude * math.cos(angle))
            Hi = round(magnitude * math.sin(angle))
            Gr, Gi = model.inverse(Hr, Hi)
            product = complex(Hr, Hi) * complex(Gr, Gi)
            allowed = abs(complex(Hr, Hi)) + 2 ** 18 * 0.002
            self.assertLess(abs(product - 2 ** 18), allowed, (Hr, Hi))

    def test_zero_estimate(self):
        self.assertEqual(model.inverse(0, 0), (0, 0))

    def test_large_estimate_keeps_zero_shift(self):
        for Hr, Hi in ((11585, 11586), (16384, 0), (16384, 16384), (20480, -20480)):
            power = Hr * Hr + Hi * Hi
            self.assertGreaterEqual(power, 1 << 28)
            reciprocal = (1 << 43) // power
            expected = tuple(model.sat14((v * reciprocal + (1 << 24)) >> 25) for v in (Hr, -Hi))
            self.assertEqual(model.inverse(Hr, Hi), expected, (Hr, Hi))
        self.assertEqual(model.inverse(16384, 0), (16, 0))
        self.assertEqual(model.inverse(16384, 16384), (8, -8))

    def test_weak_estimate_saturates(self):
        self.assertEqual(model.inverse(1, 0), (8191, 0))
        self.assertEqual(model.inverse(0, 3), (0, -8192))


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

    def test_false_preamble_times_out(self):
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
            self.assertEqual(len(correlator.timeouts), 1, window)

    def test_disarm_boundary(self):
        window = 40

        def detector(gap, last_c):
            correlator = model.Correlator(window, 1)
            for _ in range(64):
                correlator.advance(1024, 1024)
            self.assertTrue(correlator.armed)
            for _ in range(gap - 1):
                self.assertEqual(correlator.advance(0, 1024), (False, False))
            return correlator, correlator.advance(last_c, 1024)

        correlator, result = detector(window // 2, -1)
        self.assertEqual(result, (False, True))
        self.assertEqual(correlator.timeouts, [])
        correlator, result = detector(window // 2 + 1, -1)
        self.assertEqual(result, (False, False))
        self.assertEqual(correlator.timeouts, [63 + window // 2 + 1])
        self.assertFalse(correlator.armed)
        self.assertEqual(correlator.advance(-1, 1024), (False, False))

        correlator, result = detector(window // 2, -1)
        for _ in range(63):
            correlator.advance(1024, 1024)
        self.assertFalse(correlator.armed)
        correlator.advance(1024, 1024)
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
        values = [correlator.step(x) for x in samples]

        def x(n):
            return samples[n] if n >= 0 else 0
        for n in (0, 30, 63, 64, 111, 112, 113, 399):
            c = sum(x(n - i) * x(n - i - 64) for i in range(window))
            e = sum(x(n - i - 64) ** 2 for i in range(window))
            self.assertEqual(values[n][:2], (c, e), n)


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
