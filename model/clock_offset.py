#!/usr/bin/env python3
"""Largest sample-clock offset at which the slicer makes no errors."""

import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plrx_model as model
import transmitter

GUARD = 264
LENGTHS = (4, 16, 64)
THRESHOLD_NAMES = ['TONE_THR%d' % b for b in range(1, 9)]

# The noisy sweep sits this far above the SNR at which the default threshold
# would just give a tone b bits, which keeps the slicer error-free at 0 ppm.
MARGIN_DB = 10.0
TONE_TO_ADC_DB = 10 * math.log10(2 * len(model.TONES) / model.SYMBOL_SIZE)


def threshold_snr(bits):
    """Per-tone SNR at which the mean error power meets TONE_THRb."""
    threshold = model.REGISTERS[THRESHOLD_NAMES[bits - 1]][1]
    return 10 * math.log10(1024 ** 2 / (64 * threshold))


def sweep_snr(bits):
    return threshold_snr(bits) + MARGIN_DB


def slicer_errors(bits, length, ppm, noisy):
    loading = [bits if k in model.TONES else 0 for k in range(model.FFT_SIZE)]
    stream = transmitter.Stream(1000 + bits)
    stream.zeros(400)
    frame = stream.frame(loading, length, GUARD)
    stream.zeros(1500)
    snr = sweep_snr(bits) + TONE_TO_ADC_DB if noisy else None
    span = (frame.preamble, stream.length)
    samples = stream.render(snr_db=snr, noise_span=span, offset_ppm=ppm)

    receiver = model.Receiver({'GUARD': GUARD, 'FRAME_SYMBOLS': length})
    receiver.write_map0(loading)
    receiver.commit()
    receiver.run(samples)
    symbols = [s for s in receiver.symbols if s['kind'] == 'data']
    if receiver.frame_count != 1 or len(symbols) != length:
        return len(model.TONES) * length
    errors = 0
    for symbol in symbols:
        found = transmitter.decisions(symbol['Y'], loading)
        sent = frame.data[symbol['number'] - 1]
        errors += sum(1 for k in model.TONES if found[k] != sent[k])
    return errors


def largest_offset(job):
    """Bisect, in ppm on a log scale, to within 2%."""
    bits, length, noisy = job
    cache = {}

    def fails(ppm):
        if ppm not in cache:
            cache[ppm] = slicer_errors(bits, length, ppm, noisy) > 0
        return cache[ppm]

    if fails(0.0):
        return job, 0.0
    probe = 0.5 / (bits * length)
    low = high = None
    while high is None:
        if fails(probe):
            high = probe
        else:
            low = probe
            probe *= 4
    while low is None:
        probe /= 4
        if fails(probe):
            high = probe
        else:
            low = probe
    while high / low > 1.02:
        middle = math.sqrt(low * high)
        if fails(middle):
            high = middle
        else:
            low = middle
    return job, low


def table(results, noisy):
    lines = []
    header = 'bits   SNR dB  ' if noisy else 'bits   '
    rule = '====== ======= ' if noisy else '====== '
    rule += ' '.join(['========'] * len(LENGTHS))
    lines.append(rule)
    lines.append((header + ' '.join('%-8s' % ('%d sym' % n) for n in LENGTHS)).rstrip())
    lines.append(rule)
    for bits in range(1, 9):
        row = '%-6d ' % bits
        if noisy:
            row += '%-7.1f ' % sweep_snr(bits)
        row += ' '.join('%-8s' % format_ppm(results[(bits, n, noisy)]) for n in LENGTHS)
        lines.append(row.rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def format_ppm(value):
    if value == 0:
        return '0'
    if value >= 10:
        return '%.0f' % value
    if value >= 1:
        return '%.1f' % value
    return '%.2f' % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--jobs', type=int, default=2, help='worker processes')
    parser.add_argument('--bits', type=int, nargs='*', default=list(range(1, 9)))
    arguments = parser.parse_args()

    jobs = [(bits, length, noisy) for noisy in (False, True)
            for bits in arguments.bits for length in LENGTHS]
    jobs.sort(key=lambda job: -job[1])
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = dict(pool.map(largest_offset, jobs, chunksize=1))

    if len(arguments.bits) == 8:
        print('Without noise, largest offset in ppm:\n')
        print(table(results, False))
        print('\nWith noise, largest offset in ppm:\n')
        print(table(results, True))
    else:
        for job in sorted(results):
            print(job, format_ppm(results[job]))


if __name__ == '__main__':
    main()
