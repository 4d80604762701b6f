====================================
Preamble detection through echoes
====================================

A preamble sent without noise through y[n] = x[n] + 0.3 x[n - 64], an echo 10.5 dB
down and 2.56 us late, was never detected at ``CORR_WINDOW`` 76. Its last plateau
sample is 651 samples after the start of the preamble, and C(n) first falls below
zero at 690, 39 samples later. The release 1.4 detector disarmed after W/2 = 38
samples, on the very sample on which C(n) went negative, so no flag was written and
``FRAME_COUNT`` stayed at 0 (design review, DR-49). A meter's channel is static, so
every frame on such a channel is lost.

Cause
=====

The specification disarmed an armed detector W/2 samples after its last plateau
sample, on the grounds that a real preamble reaches n_s 3W/8 samples after it. That
holds on a flat channel only. An echo spreads the fall of C(n) from S to -S over its
own delay, and at W = 76 a gain of 0.5 at 64 samples puts the first negative C(n) 44
samples after the plateau. A longer time-out alone does not serve. The preamble
case's false preamble (ten copies of S, then data-like symbols, 30 dB) has its first
negative C(n) 39 samples after its plateau, and its C(n) falls from 0.99 E to 0 in 57
samples, as that of the 0.5 echo does. Up to the first negative C(n) the two can't
be told apart.

Fix
===

What tells them apart comes after that sample. The two negated copies correlate
with each other, so a real preamble's C(n) swings back up after its dip, while a
false preamble's C(n) wanders about zero. The first armed C(n) < 0 within 5W/8 (47)
samples of the plateau is now a candidate, and it is confirmed when C(n) rises by
more than E/4 above its lowest value within the next 96 samples. The samples reach
the FIFO from stage 97 of the correlator's delay line instead of two stages behind
it, so the flag, decided 96 samples after n_s, is written with sample n_s as before,
and frame control and the windows are unchanged. The delay line was already 140
stages long at W = 76, so the delay costs no sample storage. The impulse compare
moves behind it, and ``cap_adc`` loses its own two-stage delay.

On the preamble case the false preamble's candidate rises by 0.195 E at most and is
rejected, while the real frame's rises by 1.577 E (reference model, Frame-start
detection).

Scan of single echoes
=====================

``model/echo_scan.py`` runs the reference model's detector on a preamble and one
data symbol through y[n] = x[n] + a x[n - d] for a = +-0.1 to +-0.5 and d = 1 to 264
(2,640 channels, no noise), and on 300 random false preambles at 30 dB. It was run
with ``--rule release-1.5`` (the rule above) and ``--rule release-1.4``:

====== ================== ================== ================= =================
W      channels missed,   channels missed,   false preambles   false preambles
       release 1.4        release 1.5        taken, 1.4        taken, 1.5
====== ================== ================== ================= =================
32     128                0                  48                123
64     37                 0                  0                 16
76     48                 0                  0                 10
96     38                 13                 0                 5
====== ================== ================== ================= =================

At the chip's W = 76 every channel gives exactly one frame start, at most 19 samples
after the flat channel's 640 + W/2. The release 1.4 rule missed 48, of which the 9
with delays up to 64 are those of the customer's report. The price is that 10 of the
300 false preambles (3.3%) are now taken, where none were. Each costs the receiver
one frame's time while it demodulates a frame that is not there. At W = 96 the new
rule still misses 13 channels, all with a gain of 0.5 at delays near a multiple of
64, which the chip does not use.

Tests
=====

The preamble run plays the new echo case after the preamble and adjacent cases:
three one-symbol frames through the channel above, each of whose frame starts lies
39 samples after its last plateau sample. Every frame must be counted and streamed.

========================================= =================================================
RTL under the run (8.51 ns, seed 1)       preamble run
========================================= =================================================
release 1.4 detector, DR-50 mended        ``BENCH FAIL echo frame 1: 0 of its bytes up to
(commit ``9df0833``)                      823 arrived``
detector mended, DR-50 not (``15b776d``)  ``BENCH FAIL register 13 reads 0002, expected
                                          0003 (FRAME_COUNT with adjacent frame 2
                                          detected)``
both mended (``b265daa``)                 ``BENCH PASS``
========================================= =================================================

The capture and correlator unit test now drives the time-out boundary at 5W/8 and
5W/8 + 1, with the negated copies after a run of zeros so that a candidate inside
the time-out is confirmed, and checks the RTL's sums, flags and FIFO words against
the model sample for sample at W = 32, 64 and 96. The model's own tests drive the
detector with given sums to either side of the time-out and of the swing (a rise of
exactly E/4 does not confirm), and check one frame start on each of the nine echoes
of the report.

What was not checked
====================

The scan covers single echoes without noise, and false preambles on a flat channel.
Echo channels with noise, several echoes, and false preambles through an echo were
not scanned. The 96-sample delay adds 3.84 us between a sample and its FIFO word,
which no figure of the specification bounds.
