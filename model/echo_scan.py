"""Frame starts of the preamble detector through single echoes, and on false preambles.

Prints, for each window, the channels y[n] = x[n] + a x[n - d] (a = +-0.1 to +-0.5,
d = 1 to 264, no noise) on which the detector finds no frame start or not exactly one,
and how many of 300 false preambles (ten copies of S, then three data-like symbols, at
30 dB) it takes. --rule release-1.4 judges the rule before the confirmation, with its
time-out of W/2 and no confirmation, for comparison.
"""

import argparse

import plrx_model as model
import transmitter

GAINS = (0.1, 0.2, 0.3, 0.4, 0.5, -0.1, -0.2, -0.3, -0.4, -0.5)
LEAD = 500


class EarlierCorrelator(model.Correlator):
    """The release 1.4 rule: a start at the first armed C < 0 within W/2, taken at once."""

    def __init__(self, window, energy_min):
        super().__init__(window, energy_min)
        self.timeout = window // 2

    def advance(self, c, e):
        n = self.index
        self.index += 1
        plateau = 4 * c > 3 * e and e >= 1024 * self.energy_min
        start = None
        if plateau:
            self.run += 1
            self.last_plateau = n
            if self.run >= self.ARM_RUN:
                self.armed = True
        else:
            self.run = 0
            if self.armed:
                if n - self.last_plateau > self.timeout:
                    self.armed = False
                    self.timeouts.append(n)
                elif c < 0:
                    start = n
                    self.armed = False
        return plateau, start


def stream_samples(taps, seed, false):
    stream = transmitter.Stream(seed)
    stream.zeros(LEAD)
    stream.preamble(copies=10, negated=0 if false else 2)
    loading = [4 if k in model.TONES else 0 for k in range(model.FFT_SIZE)]
    for _ in range(3 if false else 1):
        stream.data_symbol(loading, 264)
    stream.zeros(300)
    return stream.render(taps, snr_db=30 if false else None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--rule', choices=('release-1.5', 'release-1.4'), default='release-1.5')
    parser.add_argument('--windows', type=int, nargs='+', default=[32, 64, 76, 96])
    parser.add_argument('--max-delay', type=int, default=264)
    parser.add_argument('--false-count', type=int, default=300)
    args = parser.parse_args()
    detector = model.Correlator if args.rule == 'release-1.5' else EarlierCorrelator

    channels = [(gain, delay) for gain in GAINS for delay in range(1, args.max_delay + 1)]
    real = {delay: None for delay in range(1, args.max_delay + 1)}
    for window in args.windows:
        missed = []
        late = 0
        for gain, delay in channels:
            samples = stream_samples(((0, 1.0), (delay, gain)), 1, False)
            starts = detector(window, 64).frame_starts(samples)
            if len(starts) != 1:
                missed.append((gain, delay, len(starts)))
            else:
                late = max(late, starts[0] - LEAD - (640 + window // 2))
        taken = 0
        for seed in range(args.false_count):
            samples = stream_samples(((0, 1.0),), 1000 + seed, True)
            taken += bool(detector(window, 64).frame_starts(samples))
        print('rule %s, W = %d: %d of %d channels without exactly one start, latest start %d samples '
              'after 640 + W/2; %d of %d false preambles taken'
              % (args.rule, window, len(missed), len(channels), late, taken, args.false_count))
        for gain, delay, count in missed:
            print('    %+.1f at %d: %d starts' % (gain, delay, count))


if __name__ == '__main__':
    main()
