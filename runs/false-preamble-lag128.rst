==========================================
False preambles and echoes at lag 128
==========================================

Release 1.5 confirmed a preamble candidate when C(n), the correlation at lag 64,
rose by more than E/4 above its lowest value within 96 samples (runs, preamble
detection through echoes). That rule had two faults (design review, DR-51).

What was found
==============

False preambles taken. At ``CORR_WINDOW`` 76, ``SYNC_ENERGY_MIN`` 64, ``GUARD`` 264
and ``FRAME_SYMBOLS`` 2, with noise at 30 dB throughout, ten copies of S and then
three data-like symbols (``model/echo_scan.py``, seed 1005) gave the release 1.5
rule its last plateau sample at 655 and its first C < 0 at 702 samples after the
first copy, the last sample that the time-out of 5W/8 allows. Up to 798, C(n) fell
to -0.137 E(c) and rose by 0.34 E(c), above E(c)/4, so 702 was taken as a frame
start. With a real frame of two data symbols right after the data-like symbols, the
real preamble fell inside the false frame's windows and none of its bytes were
streamed. The same chip on the project's new falsepreamble case (below) fails with
``BENCH FAIL falsepreamble: LLR byte 1 is 000, expected 097 (bit 8 is llr_sos)``.
Over data-like signal C(n) wanders about zero by roughly E / sqrt(W), because it
sums W products of nearly independent samples, so a rise of E/4 within 96 samples
comes by chance, and more often at small windows.

An echo lost at W = 96. Through y[n] = x[n] + 0.5 x[n - 64] the 96-sample window no
longer fits inside one 64-sample negated copy, so C(n) at lag 64 dips below zero
only 61 samples after the last plateau sample, past the time-out of 60. The release
1.5 rule missed 13 such channels at W = 96, all of gain 0.5 at delays near a
multiple of 64. On the correlator unit test's echo stream (one frame, no noise, that
channel) the release 1.5 rule in the model times out at sample 1,018 at W = 96 and
gives no frame start; at W = 32 and 64 it finds the frame.

The fix
=======

``pre_corr`` correlates at lag 128 instead of 64 and keeps, besides the energy E of
the lagged samples, the energy P of the newest W samples::

    C(n) = sum x[n-i] x[n-i-128],  E(n) = sum x[n-i-128]^2,  P(n) = sum x[n-i]^2

Arming, the candidate (first armed C < 0 within 5W/8 of the last plateau sample) and
n_s = 640 + W/2 on a flat channel are as before. The candidate is confirmed when
4 C(n) < -(E(n) + P(n)) at it or at one of the next 96 samples, that is when
2C / (E + P) falls below -1/2.

Why this separates the two: at lag 128 every sample of the two negated copies
(128 samples) pairs with its copy of S. Through y[n] = x[n] + a x[n - d], a
sample pair there is (-S + a S_d, S + a S_d) where the echo is still of the copies
of S, giving 2C / (E + P) = -(1 - a^2) / (1 + a^2), and (-(S + a S_d), S + a S_d)
where the echo is negated too, giving -1. Once the window lies inside the negated
copies, which it can at every window up to 96, the ratio is at most -0.6 for
\|a\| <= 0.5. 2C / (E + P) is bounded by 1 in size and is symmetric in the two
signals it compares, so an echo that weakens the negated copies against the copies of
S (a = 0.5 at a multiple of 64) does not weaken it, as it weakened C / E. After ten
copies of S and other signal, C is a sum of products of S with that signal and only
wanders.

The delay line grows from 140 to 204 stages at W = 76, and one squarer pair and a
sum are added for P; the lowest-C and swing-limit registers and their compare go.
The samples still leave for the FIFO from stage 97, so frame control, the FIFO words
and the windows are unchanged.

Scan of single echoes and false preambles
=========================================

``model/echo_scan.py`` runs the reference model's detector on a preamble and one
data symbol through each of 2,640 single echoes (a = +-0.1 to +-0.5, d = 1 to 264,
no noise) and on 300 random false preambles at 30 dB (seeds 1000 to 1299). Echoes are counted
of 2,640 and false preambles of 300. Runs:
``python3 model/echo_scan.py --windows W`` for the release 1.6 rule at every even W
from 32 to 96, and ``--rule release-1.5`` and ``--rule release-1.4`` at W = 32,
44, 64, 76 and 96; the release 1.4 rule's false preambles at every even window with
``--max-delay 1``. All on commit ``774550f``.

====== ========= ========= ========= ======= ======= ======= ==============
W      echoes    echoes    echoes    false   false   false   starts from
       missed,   missed,   missed,   taken,  taken,  taken,  640 + W/2,
       1.4       1.5       1.6       1.4     1.5     1.6     1.6 rule
====== ========= ========= ========= ======= ======= ======= ==============
32     128       0         0         48      123     5       -5 to 7
34                         0         33              6       -6 to 8
36                         0         30              8       -7 to 9
38                         0         24              7       -8 to 9
40                         0         15              6       -9 to 10
42                         0         12              5       -10 to 11
44     37        0         0         7       68      3       -10 to 11
46                         0         3               2       -11 to 12
48                         0         4               2       -12 to 12
50                         0         2               1       -12 to 12
52                         0         0               0       -13 to 12
54                         0         1               0       -14 to 13
56                         0         0               0       -15 to 14
58                         0         0               0       -15 to 15
60                         0         0               0       -14 to 15
62                         0         0               0       -15 to 15
64     37        0         0         0       16      0       -16 to 16
66-74                      0         0               0       -18 to 18
76     48        0         0         0       10      0       -18 to 19
78-94                      0         0               0       -24 to 24
96     38        13        0         0       5       0       -24 to 24
====== ========= ========= ========= ======= ======= ======= ==============

Rows 66-74 and 78-94 stand for each even window in the range, with the widest
span of starts among them. At every even window the release 1.6 rule finds exactly
one start on every channel and takes no more false preambles than the release 1.4
rule did. Every case passes its own checks at the even windows 44 to 96; at 32 to 42
the preamble case's own false preamble is taken, so the specification supports
44 to 96. The chip is built at 76.

With 3,000 false preambles (seeds 1000 to 3999, ``python3 model/echo_scan.py --windows W
--max-delay 1 --false-count 3000`` on the same commit) the release 1.6 rule takes none at
W = 58 to 96, and at the smaller windows 69 (W = 32), 23 (40), 15 (44), 12 (48), 6
(52), 3 (54) and 1 (56).

Tests
=====

- Testbench: the falsepreamble case (the scan's seed 1005 followed by a real frame
  with two data symbols, 30 dB throughout) plays in the preamble run after the
  adjacent and echo cases. On the release 1.5 RTL (commit ``0f73dd5``) the run ends
  ``BENCH FAIL falsepreamble: LLR byte 1 is 000, expected 097 (bit 8 is llr_sos)``;
  on commit ``774550f`` it passes, and all twelve runs pass at 8.51 ns. The run's
  watchdog is 10 ms for its four cases.
- Correlator unit test: a frame through y[n] = x[n] + 0.5 x[n - 64] at W = 32, 64 and
  96 must give one frame start and every C, E and P must match the model sample for
  sample; the directed plateau and time-out streams are rebuilt for lag 128 (the
  time-out streams zero the end of the copies, so the negated copies keep their
  place in the period).
- Model tests: the detector driven with given sums to either side of the confirmation
  (4C = -(E + P) rejects), P counting as E does, the candidate's own sample, the
  time-out boundary; the nine echoes of the release 1.4 report at W = 76 and three
  0.5 echoes at W = 96 (delays 64, 128, 255), each with one start within W/4 of
  640 + W/2.
- Design fault ``preamble_unconfirmed`` (every candidate taken unconfirmed) is
  regenerated for the new RTL and fails the preamble run.

What was not checked
====================

The scan covers single echoes without noise and false preambles on a flat channel.
Echo channels with noise, several echoes and false preambles through an echo were not
scanned with the project's scripts. Without noise a real preamble's candidate comes
1 to 5 samples inside the 5W/8 time-out at the supported windows (1 at W = 44 to 54,
3 at 76), so noise can push one past it; how often was not measured. The lag-128
correlation makes the detector larger (see the release 1.6 run record for the cell
count).
