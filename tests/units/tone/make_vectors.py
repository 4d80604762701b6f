#!/usr/bin/env python3
"""Vectors for the tone pass and noise map testbench, from the reference model."""

import argparse
import copy
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import plrx_model as model  # noqa: E402
import transmitter  # noqa: E402

TONES = list(range(74, 485))
GUARD = 264

# step kinds, as the testbench decodes them
CLEAR = 1
PASS = 2
HOST = 3
ABORT = 4

# host expectations
HOST_DATA = 0
HOST_NOT_READY = 1
HOST_IGNORED = 2

DEFAULT_THRESHOLDS = [2189, 1094, 436, 245, 123, 62, 31, 15]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def packed16(real, imag):
    return (unsigned(imag, 16) << 16) | unsigned(real, 16)


# crafted tones: the split of tones 439 to 484 reads Z[512 - k] below tone 74, so each one can be
# set on its own

def exact_z(k, target):
    """Zk and Zm whose split gives exactly target: with Zm = conj(Zk), Fo is zero and X = Zk."""
    Z = {k: tuple(target), 512 - k: (target[0], -target[1])}
    if model.split(Z, k) != tuple(target):
        raise SystemExit('tone %d: split of %s is not exact' % (k, target))
    return Z


def saturating_z(k, sign):
    """Full-scale Z values that drive X.r of tone k past sat16 in the given direction."""
    full = (-32768, 0, 32767)
    c = model.SPLIT_COS[k]
    sn = model.SPLIT_SIN[k]
    best = None
    for zkr in full:
        for zki in full:
            for zmr in full:
                for zmi in full:
                    fer = zkr + zmr
                    for_ = zkr - zmr
                    foi = zki + zmi
                    raw = (fer * 16384 + c * foi - sn * for_ + 16384) >> 15
                    if best is None or raw * sign > best[0] * sign:
                        best = (raw, {k: (zkr, zki), 512 - k: (zmr, zmi)})
    if best[0] * sign <= 32767:
        raise SystemExit('tone %d does not saturate' % k)
    return best[1]


# X r of the crafted tones in both estimation symbols, so that H = X r up to 8,191 and
# (sat14(X r) + X r + 1) >> 1 beyond
ESTIMATES = {
    480: (1, 0), 481: (1, 1), 482: (2, 0), 483: (0, 0), 484: (32000, 20000),
    # the rounded mantissa reaches 2,048 and is normalized again
    460: (255, 16),
    # a full-scale square wave at tone 256 (D above 2^28), e = 1
    461: (16380, -16380),
    # |H| = 1 at every angle, with (1, 0) above
    463: (0, 1), 464: (-1, 0), 465: (0, -1),
    # a tone faded by 20 dB at -12 dBFS rms
    466: (29, 0),
}

# X = (-32768, -32768) needs Fo.r = 1 and Fe.i = -65535, which only tones below 128 give, and
# their pair 512 - k is an active tone too: H = (-20480, -20480) on tone 100, (20479, -20479) on 412
FULL_SCALE = {100: (-32767, -32768), 412: (-32768, 32767)}

# H that the vectors are built to reach
DIRECTED = {460: (255, 16), 461: (12286, -12286), 100: (-20480, -20480), 412: (20479, -20479),
            480: (1, 0), 463: (0, 1), 464: (-1, 0), 465: (0, -1), 483: (0, 0), 466: (29, 0)}

SATURATING = {470: 1, 471: -1}


def craft_estimation(Z):
    Z = list(Z)
    for k, h in ESTIMATES.items():
        r = model.reference_sign(k)
        for index, value in exact_z(k, (h[0] * r, h[1] * r)).items():
            Z[index] = value
    for index, value in FULL_SCALE.items():
        Z[index] = value
    return Z


def craft_data(Z):
    Z = list(Z)
    for k, sign in SATURATING.items():
        for index, value in saturating_z(k, sign).items():
            Z[index] = value
    return Z


def loading_plan():
    loading = [((k - 74) % 9) if k in TONES else 0 for k in range(512)]
    for k, bits in ((476, 9), (477, 12), (478, 14), (479, 15)):
        loading[k] = bits
    return loading


def render_frames():
    """Z of every symbol of two frames: an interferer on tone 150 in the first, band noise in the second."""
    stream = transmitter.Stream(211)
    loading = loading_plan()
    stream.zeros(300)
    first = stream.frame(loading, 4, GUARD)
    stream.zeros(200)
    second = stream.frame(loading, 3, GUARD)
    stream.zeros(300)
    first_data = first.symbol_starts[2] - GUARD
    first_end = first.symbol_starts[-1] + 1024
    second_start = second.symbol_starts[0] - GUARD
    amplitude = 4.0 * transmitter.ADC_RMS * (2 / len(TONES)) ** 0.5
    rms = 0.3 * transmitter.ADC_RMS * (61 / len(TONES)) ** 0.5
    samples = stream.render(((0, 1.0), (3, 0.18), (17, -0.09)), snr_db=40,
                            interferers=[(first_data, first_end, 150, amplitude, 0.3)],
                            band_noise=[(second_start, stream.length, 200, 260, rms)])
    frames = []
    for frame in (first, second):
        symbols = []
        for start in frame.symbol_starts:
            window = start - 16
            values = samples[window:window + 1024]
            z = [(values[2 * m] * 8, values[2 * m + 1] * 8) for m in range(512)]
            symbols.append(model.fft512(z))
        frames.append(symbols)
    return frames


class Chip:
    """What tone_pass and noise_map hold, step by step, computed with the model's functions."""

    def __init__(self):
        self.state = [None] * 512
        self.eq = [None] * 512
        self.loading = [None] * 512
        self.n = 0

    def clear(self):
        self.state = [[0, 0, 0, 0, 0] for _ in range(512)]

    def state_word(self, k):
        s, count, flag, map1, map0 = self.state[k]
        return s | (count << 26) | (flag << 34) | (map1 << 35) | (map0 << 39)

    def write_map0(self, k, value):
        self.state[k][4] = min(value & 0xF, 8)

    def first(self, Z):
        words = {}
        for k in TONES:
            xr, xi = model.split(Z, k)
            r = model.reference_sign(k)
            self.eq[k] = (saturate(xr * r, 14), saturate(xi * r, 14))
            words[k] = self.eq_word(k)
            self.state[k][0:3] = [0, 0, 0]
        self.n = 0
        return words

    def second(self, Z, commit):
        words = {}
        estimates = {}
        for k in TONES:
            xr, xi = model.split(Z, k)
            r = model.reference_sign(k)
            h1r, h1i = self.eq[k]
            hr = (h1r + xr * r + 1) >> 1
            hi = (h1i + xi * r + 1) >> 1
            estimates[k] = (hr, hi)
            self.eq[k] = model.inverse(hr, hi)
            if commit:
                self.loading[k] = self.state[k][4]
            words[k] = self.eq_word(k)
        missed = {k: estimates[k] for k, h in DIRECTED.items() if estimates[k] != h}
        if missed:
            raise SystemExit('directed estimates missed: %s' % missed)
        return words

    def eq_word(self, k):
        loading = self.loading[k] or 0
        if len(self.eq[k]) == 2:
            return model.pack_estimate(*self.eq[k], loading)
        return model.pack_eq(*self.eq[k], loading)

    def data(self, Z, hit, erase_thr, thresholds):
        if not hit:
            self.n += 1
        scaled = [t * self.n for t in thresholds]
        pp = {}
        power = {}
        for k in TONES:
            xr, xi = model.split(Z, k)
            b = self.loading[k]
            yr, yi = model.equalize(xr, xi, *self.eq[k])
            p = model.error_power(yr, yi, b)
            power[k] = p
            weight = 0
            if not hit:
                tone = self.state[k]
                if p >= 4 * erase_thr:
                    tone[2] = 1
                    tone[1] += 1
                tone[0] += p
                tone[3] = 0
                for j in range(8, 0, -1):
                    if tone[0] < scaled[j - 1]:
                        tone[3] = j
                        break
                weight = 0 if tone[2] else tone[3]
            pp[k] = (weight << 28) | (b << 24) | (unsigned(yi, 12) << 12) | unsigned(yr, 12)
        return pp, power


class Plan:
    def __init__(self):
        self.steps = []
        self.registers = []
        self.z_sets = []
        self.eq = []
        self.pp = []
        self.power = []
        self.state = []
        self.host = []

    def z_index(self, Z):
        self.z_sets.append([packed16(*value) for value in Z])
        return len(self.z_sets) - 1

    def add(self, kind, chip, registers, mode=0, hit=0, commit=0, symbol=0, z=0, stall=0, host=()):
        first_host = len(self.host)
        for op in host:
            self.host.append(op)
        word = (kind | (mode << 4) | (hit << 6) | (commit << 7) | (symbol << 8) | (z << 16)
                | (stall << 24) | (first_host << 32) | (len(host) << 48))
        self.steps.append(word)
        erase_thr, thresholds = registers
        thresholds_word = 0
        for j, value in enumerate(thresholds):
            thresholds_word |= value << (16 * j)
        self.registers.append((erase_thr << 128) | thresholds_word)
        if chip.state[0] is None:
            self.state.append([0] * 512)
        else:
            self.state.append([chip.state_word(k) for k in range(512)])


def host_op(delay, write, field, tone, data=0, expect=HOST_DATA):
    return (delay | (write << 16) | (field << 17) | (tone << 20) | (data << 29) | (expect << 45))


def reads(delay, tones, fields=(0, 1, 2, 3, 4)):
    ops = []
    for tone in tones:
        for field in fields:
            ops.append(host_op(delay, 0, field, tone))
    return ops


def build(bad):
    frames = render_frames()
    chip = Chip()
    plan = Plan()
    registers_1 = (2048, DEFAULT_THRESHOLDS)
    registers_2 = (4096, [2 * t for t in DEFAULT_THRESHOLDS])
    loading = loading_plan()

    # before any clear pass the state is not ready
    plan.add(HOST, chip, registers_1, host=[host_op(4, 0, 2, 100, expect=HOST_NOT_READY),
                                           host_op(4, 1, 0, 100, 5, expect=HOST_NOT_READY)])

    # clear pass, with a read and a write arriving while it runs
    chip.clear()
    plan.add(CLEAR, chip, registers_1, host=[host_op(60, 0, 0, 90, expect=HOST_NOT_READY),
                                            host_op(120, 1, 0, 91, 3, expect=HOST_NOT_READY)])

    # the host's map 0, read back, and writes that are ignored
    ops = []
    for k in TONES:
        ops.append(host_op(1, 1, 0, k, loading[k]))
        chip.write_map0(k, loading[k])
    ops += [host_op(1, 1, 1, 100, 7, expect=HOST_IGNORED), host_op(1, 1, 4, 101, 0x1FF, expect=HOST_IGNORED),
            host_op(1, 0, 5, 102)]
    ops += reads(1, (74, 100, 484))
    plan.add(HOST, chip, registers_1, host=ops)

    # first frame
    Z = craft_estimation(frames[0][0])
    z = plan.z_index(Z)
    plan.eq.append(chip.first(Z))
    plan.add(PASS, chip, registers_1, mode=0, z=z, host=reads(40, (120,)) + reads(300, (400,), (0,)))

    Z = craft_estimation(frames[0][1])
    z = plan.z_index(Z)
    plan.eq.append(chip.second(Z, True))
    plan.add(PASS, chip, registers_1, mode=1, commit=1, z=z, host=reads(20, (130,), (1, 0)))

    for number in range(1, 5):
        hit = number == 3
        Z = craft_data(frames[0][1 + number])
        pp, power = chip.data(Z, hit, *registers_1)
        if bad == 'input' and number == 2:
            zr, zi = Z[150]
            Z[150] = (zr ^ 0x40, zi)
        z = plan.z_index(Z)
        host = []
        if number == 1:
            host = reads(30, (150, 200)) + [host_op(200, 1, 0, 200, 2), host_op(300, 1, 0, 201, 8)]
            chip.write_map0(200, 2)
            chip.write_map0(201, 8)
        if number == 4:
            host = reads(10, (150,)) + reads(600, (484,))
        plan.pp.append(pp)
        plan.power.append(power)
        plan.add(PASS, chip, registers_1, mode=2, hit=int(hit), symbol=number, z=z,
                 stall=40 if number == 2 else 0, host=host)

    # second frame: the estimate and map restart, est2 without commit keeps the loading
    Z = craft_estimation(frames[1][0])
    z = plan.z_index(Z)
    plan.eq.append(chip.first(Z))
    plan.add(PASS, chip, registers_2, mode=0, z=z)

    Z = craft_estimation(frames[1][1])
    z = plan.z_index(Z)
    plan.eq.append(chip.second(Z, False))
    plan.add(PASS, chip, registers_2, mode=1, commit=0, z=z, host=reads(60, (200,), (0,)))

    for number in range(1, 3):
        Z = craft_data(frames[1][1 + number])
        z = plan.z_index(Z)
        pp, power = chip.data(Z, False, *registers_2)
        plan.pp.append(pp)
        plan.power.append(power)
        host = reads(5, (230,)) + reads(400, (250,)) + reads(700, (260,)) if number == 2 else []
        plan.add(PASS, chip, registers_2, mode=2, symbol=number, z=z, host=host)

    # a restart in the middle of a data pass, with a host read waiting, then a clean frame start
    Z = craft_data(frames[1][4])
    z = plan.z_index(Z)
    pp, power = copy.deepcopy(chip).data(Z, False, *registers_2)
    plan.pp.append(pp)
    plan.power.append(power)
    plan.add(ABORT, chip, registers_2, mode=2, symbol=3, z=z, stall=200,
             host=[host_op(198, 0, 2, 300, expect=HOST_NOT_READY)])
    chip.clear()
    plan.add(CLEAR, chip, registers_2)

    Z = craft_estimation(frames[0][0])
    z = plan.z_index(Z)
    plan.eq.append(chip.first(Z))
    plan.add(PASS, chip, registers_2, mode=0, z=z, host=reads(100, (74, 484)))

    if bad == 'expect':
        plan.pp[0][300] ^= 1 << 28
    return plan


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        handle.write('// generated by tests/units/tone/make_vectors.py\n')
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder')
    parser.add_argument('--bad', choices=('input', 'expect'), help='spoil one input or expected value')
    arguments = parser.parse_args()
    plan = build(arguments.bad)
    os.makedirs(arguments.folder, exist_ok=True)

    def path(name):
        return os.path.join(arguments.folder, name)

    write_hex(path('plan.hex'), plan.steps, 16)
    write_hex(path('registers.hex'), plan.registers, 36)
    write_hex(path('z.hex'), [value for z in plan.z_sets for value in z], 8)
    write_hex(path('eq.hex'), [words[k] for words in plan.eq for k in TONES], 8)
    write_hex(path('pp.hex'), [words[k] for words in plan.pp for k in TONES], 8)
    write_hex(path('power.hex'), [powers[k] for powers in plan.power for k in TONES], 5)
    write_hex(path('state.hex'), [word for words in plan.state for word in words], 16)
    write_hex(path('host.hex'), plan.host or [0], 12)
    write_hex(path('directed.hex'), sorted(DIRECTED), 3)
    print('%d steps, %d Z sets, %d host accesses' % (len(plan.steps), len(plan.z_sets), len(plan.host)))


if __name__ == '__main__':
    main()
