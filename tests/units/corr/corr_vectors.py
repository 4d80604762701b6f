"""Stimulus and expected results for the capture and correlator unit testbench.

The frame stream holds two frames in noise with impulse bursts. It is captured in
two runs with a stop between them, so the second run checks that the correlator and
the pairing start again from zero. The echo stream is one frame without noise through
y[n] = x[n] + 0.5 x[n - 64], which must give one frame start. The directed streams are
copies of a short sequence followed by negated copies. In the first kind the energy
limit is chosen so that the plateau lasts exactly 63 or exactly 64 samples. In the
second the negated copies come after a run of zeros whose length puts the first C
below zero exactly 5W/8 or 5W/8 + 1 samples after the last plateau sample, one side of
the detector's time-out each.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import plrx_model as model  # noqa: E402
import transmitter  # noqa: E402

IMP_LEVEL = 1500
ENERGY_MIN = 64

# Samples still inside the capture pipeline when a run stops are dropped: the last
# one never reaches the sums, and the last 99 never reach a word, since a sample
# leaves the correlator's delay line 96 samples after its sum.
SUM_LOSS = 1
WORD_LOSS = 99


def make_samples(seed):
    stream = transmitter.Stream(seed)
    loading = [0] * model.FFT_SIZE
    for k in model.TONES:
        loading[k] = 4
    stream.zeros(300)
    stream.frame(loading, 1, 264)
    stream.zeros(252)
    stream.frame(loading, 1, 300)
    stream.zeros(150)
    bursts = [(400, 6, 1800.0), (2500, 3, 2000.0)]
    return stream.render(snr_db=24, bursts=bursts)


def echo_samples(seed):
    stream = transmitter.Stream(seed)
    loading = [0] * model.FFT_SIZE
    for k in model.TONES:
        loading[k] = 4
    stream.zeros(300)
    stream.frame(loading, 1, 300)
    stream.zeros(150)
    return stream.render(((0, 1.0), (64, 0.5)))


def expected(samples, window, energy_min):
    correlator = model.Correlator(window, energy_min)
    sums = []
    starts = []
    for index, x in enumerate(samples):
        c, e, _, start = correlator.step(x)
        sums.append((c, e, correlator.p))
        if start is not None:
            starts.append(start)
    kept = len(samples) - WORD_LOSS
    starts = [start for start in starts if start < kept]
    return sums[:len(samples) - SUM_LOSS], starts, model.fifo_words(samples[:kept], starts, IMP_LEVEL)


def longest_plateau(samples, window, energy_min):
    correlator = model.Correlator(window, energy_min)
    longest = 0
    run = 0
    for x in samples:
        plateau = correlator.step(x)[2]
        run = run + 1 if plateau else 0
        longest = max(longest, run)
    return longest


def directed_samples(seed, window, plateau):
    """A stream whose longest plateau is exactly the given length, and its energy limit."""
    generator = random.Random(seed)
    sequence = [generator.randint(-1500, 1500) for _ in range(64)]
    negated = [-x for x in sequence]
    samples = [0] * 100 + sequence * 3 + negated * 2 + [0] * 100
    for energy_min in range(1, 1 << 16):
        if longest_plateau(samples, window, energy_min) == plateau:
            return samples, energy_min
    raise SystemExit('no energy limit gives a plateau of %d samples' % plateau)


def negative_gap(samples, window, energy_min):
    """Samples from the last plateau sample to the first armed one with C below zero."""
    correlator = model.Correlator(window, energy_min)
    run = 0
    armed = False
    last = None
    for index, x in enumerate(samples):
        c, _, plateau, _ = correlator.step(x)
        if plateau:
            run += 1
            last = index
            armed = armed or run >= 64
        else:
            run = 0
            if armed and c < 0:
                return index - last
    return None


def timeout_samples(seed, window, gap):
    """A stream whose first negative C comes gap samples after the last plateau sample.

    A run of zeros in place of the last copies' end sets the gap. The negated copies
    keep their place in the period, so those of their samples whose lag-128 partner is
    not zero correlate negatively with it, and a candidate inside the time-out is
    confirmed.
    """
    for attempt in range(50):
        generator = random.Random(seed + attempt)
        sequence = [generator.randint(-1500, 1500) for _ in range(64)]
        negated = [-x for x in sequence]
        for zeros in range(129):
            samples = [0] * 100 + (sequence * 5)[:320 - zeros] + [0] * zeros + negated * 2 + [0] * 100
            if negative_gap(samples, window, 1) == gap:
                return samples, 1
    raise SystemExit('no run of zeros gives a gap of %d samples' % gap)


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--window', type=int, default=64)
    parser.add_argument('--seed', type=int, default=11)
    parser.add_argument('--plateau', type=int, help='directed stream with this longest plateau')
    parser.add_argument('--gap', type=int, help='directed stream with this time-out gap')
    parser.add_argument('--echo', action='store_true', help='one frame through an echo of 0.5 at 64')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if args.gap is not None:
        samples, energy_min = timeout_samples(args.seed, args.window, args.gap)
        split = len(samples)
        resume = split
        wanted_starts = 1 if args.gap <= args.window * 5 // 8 else 0
    elif args.echo:
        samples = echo_samples(args.seed)
        energy_min = ENERGY_MIN
        split = len(samples)
        resume = split
        wanted_starts = 1
    elif args.plateau is None:
        samples = make_samples(args.seed)
        energy_min = ENERGY_MIN
        # first run to the middle of the gap between the frames, second run to the end,
        # and each run ends with a stop
        split = 300 + 768 + 3 * (264 + 1024) + 125
        resume = split + 40
        wanted_starts = 2
    else:
        samples, energy_min = directed_samples(args.seed, args.window, args.plateau)
        split = len(samples)
        resume = split
        wanted_starts = 1 if args.plateau >= 64 else 0
    runs = [samples[:split], samples[resume:]]

    drive = []
    for x in samples[:split]:
        drive.append((1 << 12) | model.to_unsigned(x, 12))
    for x in samples[split:resume]:
        drive.append(model.to_unsigned(x, 12))
    for x in samples[resume:]:
        drive.append((1 << 12) | model.to_unsigned(x, 12))

    sums = []
    words = []
    starts_total = 0
    for run in runs:
        if not run:
            continue
        run_sums, run_starts, run_words = expected(run, args.window, energy_min)
        sums += run_sums
        words += run_words
        starts_total += len(run_starts)
        print('run of %d samples, energy limit %d, frame starts at %s' % (len(run), energy_min, run_starts))
    if starts_total != wanted_starts:
        raise SystemExit('stimulus has %d frame starts, wanted %d' % (starts_total, wanted_starts))

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, 'drive.hex'), drive, 4)
    write_hex(os.path.join(args.out, 'sums.hex'),
              [(model.to_unsigned(c, 32) << 64) | (e << 32) | p for c, e, p in sums], 24)
    write_hex(os.path.join(args.out, 'words.hex'), words, 8)
    with open(os.path.join(args.out, 'counts.txt'), 'w') as handle:
        handle.write('%d %d %d %d %d\n' % (len(drive), len(sums), len(words), starts_total, energy_min))


if __name__ == '__main__':
    main()
