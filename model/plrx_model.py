"""Bit-accurate reference model of the Downpour-PLRX receive chain."""

import math
import os

TONE_FIRST = 74
TONE_LAST = 484
TONES = range(TONE_FIRST, TONE_LAST + 1)
FFT_SIZE = 512
SYMBOL_SIZE = 1024
GUARD_MIN = 264
GUARD_MAX = 2047
BACKOFF = 16

# register map: name, address, reset value, mask
REGISTERS = {
    'CTRL': (0x01, 0x0028, 0x0039),
    'GUARD': (0x04, 264, 0x07FF),
    'FRAME_SYMBOLS': (0x05, 16, 0x00FF),
    'IMP_LEVEL': (0x06, 2047, 0x0FFF),
    'IMP_COUNT': (0x07, 8, 0x03FF),
    'SYNC_ENERGY_MIN': (0x08, 64, 0xFFFF),
    'ERASE_THR': (0x09, 4096, 0xFFFF),
    'TONE_THR1': (0x0A, 2189, 0xFFFF),
    'TONE_THR2': (0x0B, 1094, 0xFFFF),
    'TONE_THR3': (0x0C, 436, 0xFFFF),
    'TONE_THR4': (0x0D, 245, 0xFFFF),
    'TONE_THR5': (0x0E, 123, 0xFFFF),
    'TONE_THR6': (0x0F, 62, 0xFFFF),
    'TONE_THR7': (0x10, 31, 0xFFFF),
    'TONE_THR8': (0x11, 15, 0xFFFF),
}
REGISTER_NAMES = {address: name for name, (address, _, _) in REGISTERS.items()}

CTRL_RX_ENABLE = 0x0001
CTRL_MAP_COMMIT = 0x0008
CTRL_THR_COMMIT = 0x0020
THRESHOLDS = ('ERASE_THR',) + tuple('TONE_THR%d' % j for j in range(1, 9))

SPACE_REGISTER = 0
SPACE_TONE = 1

MAP_BITS_MAX = 8

# inverse channel estimate: G = Gm 2^(e - EXPONENT_BIAS), 12-bit mantissas, 4-bit e
EXPONENT_BIAS = 8
EXPONENT_MAX = 15
MANTISSA_LIMIT = 2048


# saturation and packing

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sat16(value):
    return saturate(value, 16)


def sat14(value):
    return saturate(value, 14)


def sat12(value):
    return saturate(value, 12)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev9(index):
    result = 0
    for _ in range(9):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# twiddle tables

FFT_COS = [round(16384 * math.cos(2 * math.pi * t / 512)) for t in range(256)]
FFT_SIN = [round(16384 * math.sin(2 * math.pi * t / 512)) for t in range(256)]
SPLIT_COS = [round(16384 * math.cos(2 * math.pi * k / 1024)) for k in range(512)]
SPLIT_SIN = [round(16384 * math.sin(2 * math.pi * k / 1024)) for k in range(512)]


# reference pattern

def _reference_table():
    table = {}
    state = 0x1FF
    for k in TONES:
        table[k] = -1 if state & 1 else 1
        feedback = (state ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 8)
    return table


REFERENCE = _reference_table()


def reference_sign(k):
    return REFERENCE[k]


# FFT

def fft512(z):
    real = [value[0] for value in z]
    imag = [value[1] for value in z]
    if len(real) != FFT_SIZE:
        raise ValueError('fft512 takes 512 values')

    for stage in range(9):
        span = 256 >> stage
        for group in range(0, FFT_SIZE, 2 * span):
            for offset in range(span):
                top = group + offset
                bottom = top + span
                c = FFT_COS[offset << stage]
                sn = FFT_SIN[offset << stage]
                ar = real[top]
                ai = imag[top]
                br = real[bottom]
                bi = imag[bottom]
                real[top] = sat16((ar + br + 1) >> 1)
                imag[top] = sat16((ai + bi + 1) >> 1)
                dr = ar - br
                di = ai - bi
                pr = dr * c + di * sn
                pi = di * c - dr * sn
                real[bottom] = sat16((pr + 16384) >> 15)
                imag[bottom] = sat16((pi + 16384) >> 15)

    return [(real[bitrev9(k)], imag[bitrev9(k)]) for k in range(FFT_SIZE)]


def fft_input(values):
    """FFT inputs z[m] from the 1,024 samples of one window."""
    return [(values[2 * m] * 8, values[2 * m + 1] * 8) for m in range(FFT_SIZE)]


# tone pass

def split(Z, k):
    zkr, zki = Z[k]
    zmr, zmi = Z[(FFT_SIZE - k) % FFT_SIZE]
    fer = zkr + zmr
    fei = zki - zmi
    for_ = zkr - zmr
    foi = zki + zmi
    c = SPLIT_COS[k]
    sn = SPLIT_SIN[k]
    pr = c * for_ + sn * foi
    pi = c * foi - sn * for_
    xr = sat16((fer * 16384 + pi + 16384) >> 15)
    xi = sat16((fei * 16384 - pr + 16384) >> 15)
    return xr, xi


def first_estimate(Xr, Xi, k):
    r = reference_sign(k)
    return sat14(Xr * r), sat14(Xi * r)


def average_estimate(H1r, H1i, Xr, Xi, k):
    r = reference_sign(k)
    return (H1r + Xr * r + 1) >> 1, (H1i + Xi * r + 1) >> 1


def inverse(Hr, Hi):
    """G in block floating point: (Gm.r, Gm.i, e) with G = Gm 2^(e - 8)."""
    power = Hr * Hr + Hi * Hi
    if power == 0:
        return 0, 0, 0

    # An estimate above 2^28 cannot be shifted up into range; it keeps s = 0.
    shift = 0
    while (power << shift) < (1 << 27):
        shift += 1
    reciprocal = (1 << 43) // (power << shift)
    products = (Hr * reciprocal, -Hi * reciprocal)

    lead = (abs(products[0]) | abs(products[1])).bit_length() - 1
    exponent = clamp(shift + lead - 27, 0, EXPONENT_MAX)
    right = 25 - EXPONENT_BIAS + exponent - shift
    mantissas = [(value + (1 << (right - 1))) >> right for value in products]

    # A mantissa rounded up to +2048 would wrap in 12 bits, so it is normalized again. Only
    # |H| = 1 has no exponent left for that and keeps 2047 instead.
    if MANTISSA_LIMIT in mantissas:
        if exponent < EXPONENT_MAX:
            exponent += 1
            right += 1
            mantissas = [(value + (1 << (right - 1))) >> right for value in products]
        else:
            mantissas = [min(value, MANTISSA_LIMIT - 1) for value in mantissas]
    return mantissas[0], mantissas[1], exponent


def equalize(Xr, Xi, Gr, Gi, e):
    right = 8 + EXPONENT_BIAS - e
    half = 1 << (right - 1)
    Yr = sat12((Xr * Gr - Xi * Gi + half) >> right)
    Yi = sat12((Xr * Gi + Xi * Gr + half) >> right)
    return Yr, Yi


def axis_bits(b):
    return (b + 1) // 2, b // 2


def slice_axis(y, m):
    if m == 0:
        return 0, y
    index = clamp((y + 1024) >> (11 - m), 0, (1 << m) - 1)
    level = (2 * index + 1 - (1 << m)) << (10 - m)
    return level, y - level


def error_power(Yr, Yi, b):
    bits_i, bits_q = axis_bits(b)
    _, er = slice_axis(Yr, bits_i)
    _, ei = slice_axis(Yi, bits_q)
    return min((er * er + ei * ei) >> 6, (1 << 18) - 1)


def axis_llrs(y, m, w):
    llrs = []
    soft = y
    for j in range(m):
        if j > 0:
            soft = (1 << (10 - j)) - abs(soft)
        llrs.append(clamp((soft * w + 64) >> 7, -7, 7))
    return llrs


def tone_llrs(Yr, Yi, b, w):
    bits_i, bits_q = axis_bits(b)
    return axis_llrs(Yr, bits_i, w) + axis_llrs(Yi, bits_q, w)


# memory words

def pack_complex16(real, imag):
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


def pack_estimate(H1r, H1i, loading):
    return (loading << 28) | (to_unsigned(H1i, 14) << 14) | to_unsigned(H1r, 14)


def pack_eq(Gr, Gi, e, loading):
    return (loading << 28) | (e << 24) | (to_unsigned(Gi, 12) << 12) | to_unsigned(Gr, 12)


def pack_pp(Yr, Yi, b, w):
    return (w << 28) | (b << 24) | (to_unsigned(Yi, 12) << 12) | to_unsigned(Yr, 12)


def pack_fifo_word(x0, x1, flags):
    return (flags << 24) | (to_unsigned(x1, 12) << 12) | to_unsigned(x0, 12)


class ToneState:
    __slots__ = ('sum', 'count', 'flag', 'map1', 'map0')

    def __init__(self):
        self.sum = 0
        self.count = 0
        self.flag = 0
        self.map1 = 0
        self.map0 = 0

    def word(self):
        return (self.sum | (self.count << 26) | (self.flag << 34)
                | (self.map1 << 35) | (self.map0 << 39))

    def fields(self):
        return self.sum, self.count, self.flag, self.map1, self.map0


def update_tone(state, p, erase_thr, scaled_thresholds):
    """One data symbol's state update for a tone; returns the weight."""
    if p >= 4 * erase_thr:
        state.flag = 1
        state.count = min(state.count + 1, 255)
    state.sum = state.sum + p
    state.map1 = 0
    for j in range(8, 0, -1):
        if state.sum < scaled_thresholds[j - 1]:
            state.map1 = j
            break
    return 0 if state.flag else state.map1


def pack_llrs(llrs):
    data = []
    for index in range(0, len(llrs), 2):
        low = to_unsigned(llrs[index], 4)
        high = to_unsigned(llrs[index + 1], 4) if index + 1 < len(llrs) else 0
        data.append((high << 4) | low)
    return data


# preamble detector

class Correlator:
    """Delayed autocorrelation at lag 128 with arming, the candidate and its confirmation."""

    LAG = 128
    ARM_RUN = 64
    CONFIRM = 96

    def __init__(self, window=64, energy_min=64):
        if window % 2 or not 32 <= window <= 96:
            raise ValueError('window must be even, 32 to 96')
        self.window = window
        self.timeout = 5 * window // 8
        self.energy_min = energy_min
        self.history = [0] * (self.LAG + window)
        self.index = 0
        self.c = 0
        self.e = 0
        self.p = 0
        self.run = 0
        self.armed = False
        self.last_plateau = None
        self.timeouts = []
        self.rejected = []
        self.candidate = None
        self.confirmed = False

    def step(self, x):
        """Take one sample; return (C, E, plateau, start), start naming a confirmed n_s or None.

        The energy P of the newest W samples is left in self.p.
        """
        span = self.LAG + self.window
        history = self.history
        position = self.index % span
        oldest = history[position]
        delayed = history[(self.index - self.LAG) % span]
        leaving = history[(self.index - self.window) % span]
        self.c += x * delayed - leaving * oldest
        self.e += delayed * delayed - oldest * oldest
        self.p += x * x - leaving * leaving
        history[position] = x
        plateau, start = self.advance(self.c, self.e, self.p)
        return self.c, self.e, plateau, start

    def advance(self, c, e, p):
        """Move to the next sample, given its C, E and P; return (plateau, start).

        start is the confirmed frame-start sample n_s, reported CONFIRM samples after
        it, or None.
        """
        n = self.index
        self.index += 1
        plateau = 4 * c > 3 * e and e >= 1024 * self.energy_min
        # deep negative correlation, 2C / (E + P) < -1/2
        deep = 4 * c < -(e + p)
        start = None

        # A pending candidate holds the plateau count at zero until it is decided.
        if self.candidate is not None:
            self.confirmed = self.confirmed or deep
            if n - self.candidate == self.CONFIRM:
                if self.confirmed:
                    start = self.candidate
                else:
                    self.rejected.append(self.candidate)
                self.candidate = None
            return plateau, start

        if plateau:
            self.run += 1
            self.last_plateau = n
            if self.run >= self.ARM_RUN:
                self.armed = True
        else:
            self.run = 0
            if self.armed:
                # The time-out is tested before the sign, so C < 0 at exactly
                # 5W/8 + 1 samples after the last plateau sample is no candidate.
                if n - self.last_plateau > self.timeout:
                    self.armed = False
                    self.timeouts.append(n)
                elif c < 0:
                    self.armed = False
                    self.candidate = n
                    self.confirmed = deep
        return plateau, start

    def frame_starts(self, samples):
        """Feed samples; return the confirmed frame-start samples among them."""
        starts = []
        for x in samples:
            start = self.step(x)[3]
            if start is not None:
                starts.append(start)
        return starts


# the receiver

class Receiver:
    """The whole chain from ADC samples to LLR bytes and tone state."""

    def __init__(self, registers=None, window=64, trace=False):
        self.regs = {name: reset for name, (_, reset, _) in REGISTERS.items()}
        self.working = {name: self.regs[name] for name in THRESHOLDS}
        for name, value in (registers or {}).items():
            self.write_register(name, value)
        self.window = window
        self.trace = [] if trace else None
        self.state = [ToneState() for _ in range(FFT_SIZE)]
        self.eq_word = [None] * FFT_SIZE
        self.estimates = [None] * FFT_SIZE
        self.loading = [0] * FFT_SIZE
        self.llr = []
        self.frame_states = []
        self.frame_starts = []
        self.frames = []
        self.detections = []
        self.timeouts = []
        self.rejected = []
        self.symbols = []
        self.frame_count = 0
        self.symbol_count = 0
        self.n = 0

    # host side

    def write_register(self, register, value):
        name = register if isinstance(register, str) else REGISTER_NAMES.get(register)
        if name is None:
            return
        _, _, mask = REGISTERS[name]
        value &= mask
        if name == 'GUARD':
            value = max(value, GUARD_MIN)
        elif name == 'FRAME_SYMBOLS':
            value = max(value, 1)
        elif name == 'CTRL':
            # MAP_COMMIT and THR_COMMIT are set by a 1 and cleared only by a frame detection
            value |= self.regs['CTRL'] & (CTRL_MAP_COMMIT | CTRL_THR_COMMIT)
        self.regs[name] = value

    def write_tone(self, address, value):
        field = (address >> 9) & 0x7
        tone = address & 0x1FF
        if field == 0:
            self.state[tone].map0 = min(value & 0xF, MAP_BITS_MAX)

    def write_map0(self, map0):
        for tone, bits in enumerate(map0):
            self.write_tone(tone, bits)

    def commit(self):
        self.write_register('CTRL', self.regs['CTRL'] | CTRL_MAP_COMMIT)

    def perform(self, action):
        _, space, address, value = action
        if space == SPACE_REGISTER:
            self.write_register(address, value)
        else:
            self.write_tone(address, value)

    # chain

    def run(self, samples, actions=()):
        """Process the whole sample stream; actions are (sample, space, address, value)."""
        pending = sorted(actions, key=lambda action: action[0])
        correlator = Correlator(self.window, self.regs['SYNC_ENERGY_MIN'])
        self.detections = correlator.frame_starts(samples)
        self.timeouts = correlator.timeouts
        self.rejected = correlator.rejected
        self.samples = samples
        depth = self.window // 2
        search_from = 0

        def apply_until(index):
            while pending and pending[0][0] <= index:
                self.perform(pending.pop(0))

        for start in self.detections:
            if start < search_from:
                continue
            apply_until(start)
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            self.frame_starts.append(start)
            # the frame takes MAP_COMMIT, and the threshold set when THR_COMMIT is set
            committed = bool(self.regs['CTRL'] & CTRL_MAP_COMMIT)
            if self.regs['CTRL'] & CTRL_THR_COMMIT:
                self.working = {name: self.regs[name] for name in THRESHOLDS}
            self.regs['CTRL'] &= ~(CTRL_MAP_COMMIT | CTRL_THR_COMMIT)
            guard = self.regs['GUARD']
            data_symbols = self.regs['FRAME_SYMBOLS']
            first = start + (128 - depth) + guard - BACKOFF
            windows = [first + j * (guard + SYMBOL_SIZE) for j in range(2 + data_symbols)]
            self.frames.append({'start': start, 'guard': guard, 'data_symbols': data_symbols,
                                'committed': committed, 'windows': windows})

            self.n = 0
            for position, window in enumerate(windows):
                apply_until(window + SYMBOL_SIZE - 1)
                if position == 0:
                    self.estimation_pass(window, 1)
                elif position == 1:
                    self.estimation_pass(window, 2, committed)
                else:
                    self.data_pass(window, position - 1)

            self.frame_states.append([tone.fields() for tone in self.state])
            search_from = windows[-1] + SYMBOL_SIZE

        apply_until(len(samples) + (1 << 40))
        return self

    def sample(self, index):
        return self.samples[index] if index < len(self.samples) else 0

    def transform(self, window):
        values = [self.sample(window + i) for i in range(SYMBOL_SIZE)]
        z = fft_input(values)
        Z = fft512(z)
        X = {k: split(Z, k) for k in TONES}
        return values, z, Z, X

    def estimation_pass(self, window, which, committed=False):
        values, z, Z, X = self.transform(window)
        if which == 1:
            for k in TONES:
                H1r, H1i = first_estimate(X[k][0], X[k][1], k)
                self.eq_word[k] = (H1r, H1i)
                tone = self.state[k]
                tone.sum = 0
                tone.count = 0
                tone.flag = 0
            self.n = 0
        else:
            for k in TONES:
                Hr, Hi = average_estimate(self.eq_word[k][0], self.eq_word[k][1], X[k][0], X[k][1], k)
                self.estimates[k] = (Hr, Hi)
                self.eq_word[k] = inverse(Hr, Hi)
                if committed:
                    self.loading[k] = self.state[k].map0

        kind = 'est%d' % which
        self.symbols.append({'frame': len(self.frame_starts), 'kind': kind, 'window': window})
        if self.trace is not None:
            self.trace.append({
                'frame': len(self.frame_starts), 'kind': kind, 'number': 0,
                'window': window, 'values': values, 'z': z, 'Z': Z, 'X': X,
                'eq': {k: self.eq_word_packed(k) for k in TONES},
            })

    def eq_word_packed(self, k):
        # after the first estimation symbol the word holds H1, after the second G
        if len(self.eq_word[k]) == 2:
            return pack_estimate(*self.eq_word[k], self.loading[k])
        return pack_eq(*self.eq_word[k], self.loading[k])

    def data_pass(self, window, number):
        values, z, Z, X = self.transform(window)

        flagged = sum(1 for x in values if abs(x) >= self.regs['IMP_LEVEL'])
        limit = self.regs['IMP_COUNT']
        hit = limit > 0 and flagged >= limit
        if not hit:
            self.n += 1
        thresholds = [self.working['TONE_THR%d' % j] * self.n for j in range(1, 9)]
        erase_thr = self.working['ERASE_THR']

        header = (0x80 if hit else 0) | (number & 0x7F)
        llrs = []
        Y = {}
        powers = {}
        words = {}
        for k in TONES:
            Gr, Gi, e = self.eq_word[k]
            b = self.loading[k]
            Yr, Yi = equalize(X[k][0], X[k][1], Gr, Gi, e)
            p = error_power(Yr, Yi, b)
            if hit:
                weight = 0
            else:
                weight = update_tone(self.state[k], p, erase_thr, thresholds)
            Y[k] = (Yr, Yi)
            powers[k] = p
            words[k] = pack_pp(Yr, Yi, b, weight)
            llrs.extend(tone_llrs(Yr, Yi, b, weight))

        self.llr.append((1, header))
        self.llr.extend((0, byte) for byte in pack_llrs(llrs))
        self.symbol_count = (self.symbol_count + 1) & 0xFFFF
        self.symbols.append({'frame': len(self.frame_starts), 'kind': 'data', 'number': number,
                             'window': window, 'hit': hit, 'flagged': flagged, 'Y': Y})
        if self.trace is not None:
            self.trace.append({
                'frame': len(self.frame_starts), 'kind': 'data', 'number': number,
                'window': window, 'hit': hit, 'values': values, 'z': z, 'Z': Z, 'X': X,
                'eq': {k: self.eq_word_packed(k) for k in TONES}, 'Y': Y, 'p': powers,
                'pp': words, 'state': {k: self.state[k].word() for k in TONES},
            })


# vectors for unit testbenches

def _write_hex(path, values, digits):
    with open(path, 'w') as handle:
        handle.write('// generated by model/plrx_model.py\n')
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def fifo_words(samples, starts, imp_level):
    """The capture FIFO words of a stream, paired from its first sample."""
    marks = set(starts)
    words = []
    for m in range(len(samples) // 2):
        flags = 0
        for half in range(2):
            n = 2 * m + half
            if abs(samples[n]) >= imp_level:
                flags |= 1 << half
            if n in marks:
                flags |= 4 << half
        words.append(pack_fifo_word(samples[2 * m], samples[2 * m + 1], flags))
    return words


def dump_vectors(folder, samples, registers=None, map0=None, actions=(), window=64):
    """Run the receiver with tracing and write per-symbol vectors under folder."""
    receiver = Receiver(registers, window=window, trace=True)
    if map0 is not None:
        receiver.write_map0(map0)
        receiver.commit()
    receiver.run(samples, actions)

    os.makedirs(folder, exist_ok=True)
    _write_hex(os.path.join(folder, 'fifo.hex'),
               fifo_words(samples, receiver.detections, receiver.regs['IMP_LEVEL']), 8)

    index_lines = []
    for entry in receiver.trace:
        if entry['kind'] == 'data':
            name = 'f%d_d%03d' % (entry['frame'], entry['number'])
        else:
            name = 'f%d_%s' % (entry['frame'], entry['kind'])
        path = os.path.join(folder, name)
        os.makedirs(path, exist_ok=True)
        index_lines.append('%s window %d%s' % (name, entry['window'],
                                               ' hit' if entry.get('hit') else ''))

        _write_hex(os.path.join(path, 'fft_in.hex'),
                   [pack_complex16(r, i) for r, i in entry['z']], 8)
        _write_hex(os.path.join(path, 'fft_out.hex'),
                   [pack_complex16(r, i) for r, i in entry['Z']], 8)
        _write_hex(os.path.join(path, 'x.hex'),
                   [pack_complex16(*entry['X'][k]) for k in TONES], 8)
        _write_hex(os.path.join(path, 'eq.hex'), [entry['eq'][k] for k in TONES], 8)
        if entry['kind'] == 'data':
            _write_hex(os.path.join(path, 'y.hex'),
                       [(to_unsigned(entry['Y'][k][1], 12) << 12)
                        | to_unsigned(entry['Y'][k][0], 12) for k in TONES], 6)
            _write_hex(os.path.join(path, 'p.hex'), [entry['p'][k] for k in TONES], 5)
            _write_hex(os.path.join(path, 'pp.hex'), [entry['pp'][k] for k in TONES], 8)
            _write_hex(os.path.join(path, 'state.hex'), [entry['state'][k] for k in TONES], 16)

    with open(os.path.join(folder, 'index.txt'), 'w') as handle:
        handle.write('// generated by model/plrx_model.py\n')
        handle.write('\n'.join(index_lines) + '\n')
    return receiver
