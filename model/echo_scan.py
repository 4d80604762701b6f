"""Frame starts of the preamble detector through single echoes, and on false preambles.

Prints, for each window, the channels y[n] = x[n] + a x[n - d] (a = +-0.1 to +-0.5,
d = 1 to 264, no noise) on which the detector finds no frame start or not exactly one,
and how many of 300 false preambles (ten copies of S, then three data-like symbols, at
30 dB) it takes. --rule judges an earlier rule for comparison: release-1.5 is the lag-64
detector with a time-out of 5W/8 and a candidate confirmed by a rise of C by more than
E/4 above its lowest value within 96 samples; release-1.4 is the lag-64 detector with a
time-out of W/2 and no confirmation.
"""

import argparse

import plrx_model as model
import transmitter

GAINS = (0.1, 0.2, 0.3, 0.4, 0.5, -0.1, -0.2, -0.3, -0.4, -0.5)
LEAD = 500


class Lag64Correlator(model.Correlator):
    """The lag-64 detector of releases 1.4 and 1.5, for comparison."""

    LAG = 64

    def __init__(self, window, energy_min, timeout, confirm):
        super().__init__(window, energy_min)
        self.timeout = timeout
        self.confirm = confirm
        self.lowest = 0
        self.swing_limit = 0

    def advance(self, c, e, p):
        n = self.index
        self.index += 1
        plateau = 4 * c > 3 * e and e >= 1024 * self.energy_min
        start = None
        if self.candidate is not None:
            if 4 * (c - self.lowest) > self.swing_limit:
                self.confirmed = True
            self.lowest = min(self.lowest, c)
            if n - self.candidate == self.CONFIRM:
                if self.confirmed:
                    start = self.candidate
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
                if n - self.last_plateau > self.timeout:
                    self.armed = False
                    self.timeouts.append(n)
                elif c < 0:
                    self.armed = False
                    if self.confirm:
                        self.candidate = n
                        self.lowest = c
                        self.swing_limit = e
                        self.confirmed = False
                    else:
                        start = n
        return plateau, start


DETECTORS = {
    'release-1.6': model.Correlator,
    'release-1.5': lambda window, energy_min: Lag64Correlator(window, energy_min, 5 * window // 8, True),
    'release-1.4': lambda window, energy_min: Lag64Correlator(window, energy_min, window // 2, False),
}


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
    parser.add_argument('--rule', choices=sorted(DETECTORS), nargs='+', default=['release-1.6'])
    parser.add_argument('--windows', type=int, nargs='+', default=[32, 64, 76, 96])
    parser.add_argument('--max-delay', type=int, default=264)
    parser.add_argument('--false-count', type=int, default=300)
    parser.add_argument('--first-seed', type=int, default=1000)
    parser.add_argument('--no-echoes', action='store_true')
    args = parser.parse_args()
    detectors = [(rule, window) for rule in args.rule for window in args.windows]

    # single echoes, each rendered once for every detector
    channels = [(gain, delay) for gain in GAINS for delay in range(1, args.max_delay + 1)]
    if args.no_echoes:
        channels = []
    missed = {key: [] for key in detectors}
    early = {key: 0 for key in detectors}
    late = {key: 0 for key in detectors}
    for gain, delay in channels:
        samples = stream_samples(((0, 1.0), (delay, gain)), 1, False)
        for rule, window in detectors:
            key = (rule, window)
            starts = DETECTORS[rule](window, 64).frame_starts(samples)
            if len(starts) != 1:
                missed[key].append((gain, delay, len(starts)))
            else:
                early[key] = min(early[key], starts[0] - LEAD - (640 + window // 2))
                late[key] = max(late[key], starts[0] - LEAD - (640 + window // 2))

    # false preambles
    seeds = range(args.first_seed, args.first_seed + args.false_count)
    taken = {key: [] for key in detectors}
    for seed in seeds:
        samples = stream_samples(((0, 1.0),), seed, True)
        for rule, window in detectors:
            if DETECTORS[rule](window, 64).frame_starts(samples):
                taken[rule, window].append(seed)

    # report
    for rule, window in detectors:
        key = (rule, window)
        if args.no_echoes:
            print('rule %s, W = %d: %d of %d false preambles taken (seeds %d to %d)'
                  % (rule, window, len(taken[key]), len(seeds), seeds[0], seeds[-1]))
            for seed in taken[key]:
                print('    seed %d' % seed)
            continue
        print('rule %s, W = %d: %d of %d channels without exactly one start, starts from %d to %d '
              'samples after 640 + W/2; %d of %d false preambles taken'
              % (rule, window, len(missed[key]), len(channels), early[key], late[key], len(taken[key]),
                 args.false_count))
        for gain, delay, count in missed[key]:
            print('    %+.1f at %d: %d starts' % (gain, delay, count))


if __name__ == '__main__':
    main()
