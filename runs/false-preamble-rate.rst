=====================================
False preambles over 100,000 seeds
=====================================

The release 1.6 detector confirms a candidate when 4 C(n) < -(E(n) + P(n)) at it or
within the next 96 samples. Ten copies of S followed by other signal can still give
such a dip by chance, because over data-like signal C(n) wanders about zero by
roughly E / sqrt(W). The earlier scans (runs, false preambles and echoes at lag 128)
saw none taken in 3,000 false preambles at W = 58 to 96, which is too few to give a
rate at the chip's window of 76. We scanned 100,000 to get one.

Each false preamble is ten copies of S, then three symbols of random points at 4 bits
on every tone with a guard of 264, on a flat channel with noise at 30 dB throughout
and ``SYNC_ENERGY_MIN`` 64. Seeds 1000 to 100999 were split into eight parts of
12,500 that ran side by side, each rendering a false preamble once and running the
reference model's detector of release 1.6 and that of release 1.4 at every window on
it. All parts ran on commit ``f8af97c``::

    python3 model/echo_scan.py --no-echoes --rule release-1.6 release-1.4 \
        --windows 44 52 64 76 96 --first-seed F --false-count 12500

with F = 1000, 13500, 26000, 38500, 51000, 63500, 76000 and 88500. A part took 602
to 622 s (about 49 ms per false preamble for both rules at five windows), so the scan
took 622 s.

Results
=======

False preambles taken of 100,000. The interval is the 95% Poisson interval of the
count.

====== ============ ================== ============
W      taken, 1.6   95% interval, 1.6  taken, 1.4
====== ============ ================== ============
44     354          318 to 393         1,162
52     125          104 to 149         410
64     25           16 to 37           119
76     3            0.6 to 8.8         46
96     0            0 to 3.7           3
====== ============ ================== ============

At W = 76 the release 1.6 rule took seeds 4658, 67249 and 88848, so it takes about 3
in 100,000 such false preambles. At every window it takes fewer than the release 1.4
rule, although the two rules do not take the same seeds (at W = 76 only seed 4658 is
taken by both, at W = 64 only 4 of the 1.6 rule's 25 and at W = 44 only 94 of its
354 are among those of the 1.4 rule). The first 3,000 seeds give the 15 (W = 44) and
6 (W = 52) of the earlier 3,000-seed scan, and the first 300 give the release 1.4
rule's 7 (W = 44) and 0 (W = 64) of the earlier 300-seed scan.

Counts per part, by the first seed of the part:

=========== ====== ======= ======= ======= ======= ======= ======= =======
rule, W     1000   13500   26000   38500   51000   63500   76000   88500
=========== ====== ======= ======= ======= ======= ======= ======= =======
1.6, 44     53     34      51      42      53      34      46      41
1.6, 52     15     16      13      19      20      11      13      18
1.6, 64     4      3       5       1       2       4       4       2
1.6, 76     1      0       0       0       0       1       0       1
1.6, 96     0      0       0       0       0       0       0       0
1.4, 44     150    139     167     145     151     142     138     130
1.4, 52     48     57      45      43      61      50      54      52
1.4, 64     16     12      10      15      22      10      18      16
1.4, 76     5      8       5       6       7       5       6       4
1.4, 96     0      1       0       1       0       0       1       0
=========== ====== ======= ======= ======= ======= ======= ======= =======

What was not run
================

Only the reference model was run. The RTL was not run on the seeds taken, and the
release 1.5 rule, the other even windows, other noise levels and loadings, and false
preambles through an echo were not scanned.
