===============
Reference model
===============

The reference model computes what the chip computes, bit for bit, from the ADC
samples to the LLR bytes and the tone state. It is plain Python 3.11 with only
the standard library. Its self-tests also use NumPy, for the sweep of the
reciprocal over every channel estimate. The chip's side is all integer
arithmetic, done in the order and with the rounding of the specification.
Floating point is used only in the transmitter and the channel, which are not
part of the chip.

Organisation
============

====================== ===========================================================
file                   contents
====================== ===========================================================
model/plrx_model.py    the receive chain, as small functions, ``Correlator``,
                       ``Receiver`` and the vector dump for unit testbenches
model/transmitter.py   frames, multipath, noise, impulse bursts, interferers and
                       sample-clock offset
model/make_cases.py    the top-level testbench cases in tests/cases/
model/clock_offset.py  the clock-offset sweep at the end of this page
model/test_model.py    self-tests of the model
====================== ===========================================================

Unit testbenches import ``plrx_model`` and call the functions below. Complex
values are ``(real, imag)`` tuples of Python integers, and these names and
signatures stay fixed.

=================================== ================================================
call                                returns
=================================== ================================================
``fft512(z)``                       512 ``(re, im)`` in natural frequency order, from
                                    512 inputs of 16 bits
``split(Z, k)``                     ``(Xr, Xi)`` of tone k from ``fft512`` output
``reference_sign(k)``               r[k], +1 or -1, for k in 74 to 484
``inverse(Hr, Hi)``                 ``(Gr, Gi, e)`` from the averaged estimate: the
                                    12-bit mantissas and the exponent, with
                                    G = Gm 2^(e - 8)
``equalize(Xr, Xi, Gr, Gi, e)``     ``(Yr, Yi)``
``slice_axis(y, m)``                ``(L, e)`` for an axis with m bits
``error_power(Yr, Yi, b)``          p
``tone_llrs(Yr, Yi, b, w)``         the tone's LLRs (-7 to 7) in stream order
``Correlator(window, energy_min)``  ``frame_starts(samples)`` gives the frame-start
                                    sample indices, ``step(x)`` gives C, E, the
                                    plateau bit and the frame start decided at this
                                    sample (n_s, 96 samples after it, or None) and
                                    leaves P in ``p``, ``advance(C, E, P)`` runs
                                    the detector alone on
                                    given sums, ``timeouts`` lists the samples at
                                    which it disarmed without a candidate, and
                                    ``rejected`` the candidates not confirmed
``Receiver(registers, window)``     after ``run(samples, actions)``: ``llr``,
                                    ``frame_states``, ``frame_count``,
                                    ``symbol_count``, ``detections``, ``timeouts``,
                                    ``rejected`` and ``estimates``, the averaged H of each
                                    tone in the last frame
``dump_vectors(folder, samples)``   per-symbol vectors, described below (optional
                                    ``registers``, ``map0``, ``actions``, ``window``)
=================================== ================================================

``Receiver`` takes register values in a dictionary keyed by register name. It
starts as the chip does after ``rst_n``, with ``MAP_COMMIT`` set, so the first
frame copies map 0 as it stands at its second estimation symbol. The host's map
0 is written with ``write_map0()`` before ``run()``, as the bench does over SPI,
and ``commit()`` sets ``MAP_COMMIT`` as a write of CTRL would. Writes during the
stream are tuples ``(sample, space, address, value)``, where space 0 is a
register and 1 the tone state. After ``run()``, ``llr`` holds ``(sos, byte)`` pairs and
``frame_states`` holds, for each frame, ``(sum, count, flag, map1, map0)`` for
every tone as it stands after the frame's last data symbol. ``symbols`` keeps
one record per symbol with its window, its hit flag and Y.

``dump_vectors()`` writes ``fifo.hex``, every capture word with its flags and the
samples paired from the first one, and a folder per symbol (``f1_est1``,
``f1_est2``, ``f1_d001`` and so on). Each folder has ``fft_in.hex`` and
``fft_out.hex`` (512 words, imaginary part in bits 31:16, output in natural
order) and, per tone 74 to 484, ``x.hex`` and ``eq.hex`` (the ``eq_ram`` word
after the symbol, which holds H1 after the first estimation symbol and Gm and e
after the second). Data symbols add ``y.hex``, ``p.hex``, ``pp.hex`` and
``state.hex`` (the 64-bit ``state_ram`` word after the update). For example,
``python3 model/make_cases.py --vectors build/model/vectors short`` writes them
for the short case.

Frame-start detection
=====================

The correlator computes C(n), E(n) and P(n) at lag 128 as running sums and applies
the plateau, arming, candidate and confirmation rules of the specification (Receive
chain, Capture and preamble detection). The time-out and the confirmation can be read
in more than one way, so we fix them here, and the RTL must match them sample for
sample.

Let L be the last plateau sample of an armed detector. A sample n that is not on
the plateau is a candidate when C(n) < 0 and n - L <= 5W/8 (rounded down, 47 at
W = 76). If no candidate has come by n = L + 5W/8 + 1, the detector disarms at that
sample. The time-out is tested first, so a sample at exactly L + 5W/8 + 1 with
C(n) < 0 is no candidate. A plateau sample always has C(n) > 0, and while the
detector is armed every plateau sample moves L forward.

The candidate c is confirmed when 4 C(n) < -(E(n) + P(n)) for some n from c to
c + 96, the candidate's own sample included. 4 C(n) = -(E(n) + P(n)) does not
confirm. The decision is taken at c + 96, where a confirmed candidate is reported
as the frame start n_s = c and a rejected one is listed in ``rejected``. From c to
c + 96 no sample counts toward arming, and after a time-out or a decision the
detector needs 64 new consecutive plateau samples, counted from the next sample.

The preamble and falsepreamble cases at W = 76 show both outcomes. Their false
preambles are ten copies of S followed by data-like symbols, with noise at 30 dB
throughout; the falsepreamble case's is the echo scan's seed 1005, which the release
1.5 rule took.

================================ ============== ============== ============== ==============
sample                           preamble case                 falsepreamble case
-------------------------------- ----------------------------- -----------------------------
\                                false          real           false          real
================================ ============== ============== ============== ==============
start of the preamble            7,320          12,824         500            5,304
last plateau sample L            7,977          13,474         1,155          5,954
candidate c                      8,018          13,502         1,202          5,982
c - L                            41             28             47             28
lowest 2C / (E + P), c to c + 96 -0.327         -0.999         -0.261         -0.999
outcome                          rejected       frame start    rejected       frame start
================================ ============== ============== ============== ==============

The false preambles' C falls as fast as that of a real preamble through the echo
y[n] = x[n] + 0.5 x[n - 64], whose candidate lies 44 samples after L. A time-out
long enough for the echo takes the false preamble as a candidate, and only the
confirmation tells the two apart. Through that echo the real preamble's lowest
2C / (E + P) is -0.6, since the negated copies' samples pair with the echo of the
copies of S.

Where the specification is silent
=================================

The model makes the following choices. The RTL must make the same ones, or the
specification must be changed and the cases regenerated.

* A hit symbol's ping-pong words carry w = 0, with Y and b as computed. The LLR
  formula then gives zeros, so the demapper needs no separate path.
* A tone-state write takes bits 3:0 of the data and stores 8 for any value
  above 8. Bits 15:4 are ignored, so 0x0017 stores 7 and 0x001C stores 8. Bits
  15:12 of the address are ignored as well.
* Before the first copy the loading field of ``eq_ram`` holds nothing valid in
  the chip. The model keeps 0 there, which only shows in ``eq.hex`` of the
  first frame's first estimation symbol, so a unit testbench should not compare
  bits 31:28 of that file.
* Frame control takes ``GUARD``, ``FRAME_SYMBOLS`` and ``MAP_COMMIT`` at the
  frame-start sample and searches again from the sample after the last window.
  ``IMP_COUNT`` and the thresholds are taken as they stand after the last sample
  of each window. The cases keep every register or map write thousands of
  samples away from these instants, so the RTL's exact cycle does not matter.
* The model has no receiver restart, MBIST or ``RX_ENABLE`` behaviour. It
  receives from the first sample, and a CTRL write only sets ``MAP_COMMIT``.
  The cases write CTRL for nothing else.
* The hit test counts flagged samples inside the 1,024-sample window only, and
  estimation symbols are never hit.

Transmitter and channel
=======================

The short preamble's S has 26 tones on every 16th tone from 80 to 480, with
Newman phases (pi i^2 / 26). Its envelope is nearly flat, so a flat noise-free
channel puts n_s at 640 + W/2 for every even window from 32 to 96, except at
W = 36, 50, 78 and 92, where it comes one sample earlier. With random phases it
moved by up to 15 samples. Data tones carry Gray-labelled points on the
slicer's levels, with the reference at 1.0. The label of level index i is
i XOR (i >> 1), most significant bit first, and a positive LLR means a 1. Data
bits come from a seeded generator.

Each symbol is built by a 1,024-point inverse FFT with the guard copied in
front. The stream then goes through a short FIR channel. Most cases use taps of
1.0, 0.18, -0.09 and 0.05 at delays 0, 3, 17 and 40 samples. A single gain sets
the RMS of the first frame's estimation symbols to 2047 / 5. White noise is
given as an SNR in dB of that power over the noise power across the whole ADC
band, which is about 1 dB below the SNR per tone. Band noise, interferers on a
tone and impulse bursts (random sign, given length and height) are added before
the samples are rounded and clipped to 12 bits. Every random choice comes from
one seeded generator per case, so a rerun gives identical files.

A sample-clock offset is modelled by evaluating each symbol's tone sum at the
receiver's sample times n (1 + offset), using a Taylor series in the offset
with as many terms as needed for 1e-9 accuracy.

With no noise at all, 256-QAM through the chain leaves a slicer error of 3.6
(flat channel) to 4.1 (the taps above) RMS per axis in units of Y, and at most
16. Half the level spacing is 64, so the chain's own rounding costs about as
much as a 46 dB line.

Test cases
==========

``python3 model/make_cases.py`` writes every case into tests/cases/ in about
eight seconds. Names on the command line select cases. The output is
deterministic, and ``test_model`` checks that the committed files match a fresh
run. Each case also checks in the model that it shows what it is meant to show,
and the script stops with an error if it does not.

The bench writes ``regs.hex`` in order, writes ``map0.hex`` into tone-state field
0 of every tone, writes ``CTRL`` with the value of ``enable_ctrl`` (MAP_COMMIT,
which the reset has already set, and RX_ENABLE), and then plays ``adc.hex`` one
sample per ``adc_period_ns``, followed by zeros. Each line of ``actions.hex`` is carried out, in order, once
the sample it names has been played. The stream starts with ``lead_zeros`` zero
samples, and capture may begin on any of them, because the outputs do not
depend on it. Sample indices always count from the first line of ``adc.hex``.

Every file starts with a comment line, which ``$readmemh`` skips.

====================== =========== ===================================================
file                   digits      content
====================== =========== ===================================================
adc.hex                3           12-bit samples, two's complement
regs.hex               6           register writes AAVVVV (address, value)
map0.hex               1           map 0 of tones 0 to 511
actions.hex            16          writes during the stream: sample (bits 63:40),
                                   space (39:32, 0 register, 1 tone state), address
                                   (31:16), value (15:0)
llr.hex                3           expected LLR bus bytes, ``llr_sos`` in bit 8
map1_fN.hex            1           map 1 of tones 0 to 511 after frame N
errsum_fN.hex          7           error power sum after frame N
count_fN.hex           3           erasure count (7:0) and flag (8) after frame N
info.txt                           the facts below, one ``key value`` per line
====================== =========== ===================================================

``info.txt`` gives ``samples``, ``lead_zeros``, ``adc_period_ns``,
``corr_window``, ``frames``, ``data_symbols`` and ``guard`` (one per frame),
``bytes``, ``symbols_streamed``, ``enable_ctrl``, ``actions`` and
``hit_symbols``. A ``frame`` line per frame gives its frame-start sample, its
first and last window and the span in which its tone state can be read: from
``state_final_after`` plus one chain time until ``state_kept_until``, the end of
the next frame's first estimation window. ``note`` lines describe the case.

============= ======================================================================
case          content
============= ======================================================================
workload      256-QAM on all 411 tones, guard 264, 6 data symbols, 48 dB, 40 ns
backtoback    as workload with 4 data symbols at 26.43 ns per sample, so a symbol
              arrives every 4,000 core cycles. Its twin backtoback130 sends the same
              at 23.88 ns per sample, 4,000 cycles of the 130 MHz grade's 7.69 ns.
twoframes     64-QAM, 4 data symbols in each of two frames at 42 dB, with the second
              frame 14 dB per tone on tones 200 to 260. Map 1 differs on every tone
              of the band. Between the frames map 0 of tones 120 to 127 is written
              without a commit, and frame 2 keeps the old loading.
preamble      a frame whose preamble is covered by a 720-sample burst, ten copies of
              S followed by three data-like symbols, then a real frame, on a flat
              channel with noise at 30 dB throughout. The false preamble arms the
              detector, its candidate is rejected, and only the real frame is
              detected.
adjacent      four frames of one 16-QAM data symbol on a flat channel without
              noise. Each of frames 1 to 3 is cut off where the next preamble
              begins, inside its data symbol's window, so frames 2 and 4 start on
              the sample after the last window before them and frame 3 two
              samples after it. Paired from the first sample, frame 1's last
              window ends on the first sample of a word and frame 3's on the
              second. Whichever sample capture starts on, one of frames 2 and 4
              therefore starts in the word that holds the last sample of the
              window before it.
short         ``FRAME_SYMBOLS`` = 1, 64-QAM, 40 dB
echo          three frames of one 16-QAM data symbol through y[n] = x[n] +
              0.3 x[n - 64] without noise. Each frame start lies 39 samples after
              its last plateau sample.
falsepreamble the echo scan's false preamble of seed 1005 (ten copies of S, three
              data-like symbols) and then a frame of two 16-QAM data symbols, at
              30 dB throughout. The false preamble's candidate is rejected and only
              the real frame is detected; the release 1.5 rule took the false one
              and lost the real frame inside its windows.
long          255 QPSK data symbols at guard 264, 18 dB, 26.43 ns. An interferer on
              tone 300 from the first data symbol erases it 255 times, and the header
              numbers wrap from 127 to 0.
guardmax      guard 2047 in frame 1 and 265 in frame 2, two data symbols each, 16-QAM.
              Between the frames ``GUARD`` is written and a new map 0 on tones 400 to
              415 is committed. Tones 403, 407 and 411 are written 9, 12 and 15,
              which are stored as 8, and carry 8 bits in frame 2. Frame 2's windows
              alternate in sample parity.
impulse       10 data symbols, 16-QAM, ``IMP_LEVEL`` 1900. Symbols 2, 4, 5 and 7
              carry 40-sample bursts and symbol 10 an 8-sample one, exactly
              ``IMP_COUNT``, and all five are hit. Symbol 3 has a 4-sample burst
              below ``IMP_COUNT`` and symbol 6 one in its guard, and neither is hit.
              The frame ends with n = 5.
erasure       loading (k - 74) mod 9, so every loading 0 to 8, 44 dB, ``ERASE_THR``
              2048. Interferers on tones 150, 151 and 155 (a 0-bit tone) from data
              symbol 1 and on tone 300 from data symbol 4 are erased, and every
              other 0-bit tone comes back in map 1.
notch         an input of -12 dBFS rms (rms 512) through a channel with notches of
              20 dB on tone 200 and 26 dB on tone 330, 8 data symbols and no noise.
              A tone carries 6 bits if it lies less than 8 dB below the channel's
              rms, 4 bits if less than 14 dB, and 2 bits otherwise (tones 187 to
              216 and 311 to 345). The notch tones have H = (9, 26) and (0, -15).
faded         the whole signal at -31 dBFS rms (rms 57.5), 16-QAM at 30 dB, 4 data
              symbols. The median \|H\| is 32, and 201 tones lie below it.
============= ======================================================================

The notch and faded cases check the inverse against floating point, not
against the model's own arithmetic. On every notch tone, G H is within 0.1% of
2^18, each equalized Y is within 1% of 1,024 X / H computed from the chain's X
and H, and map 1 is the map that this ideal equalizer earns through the same
slicer and thresholds. The faded case asks for G H within 0.1% of 2^18 on every
tone, no slicer error, and a gain from the transmitted point to Y that is within
1% of 1,024 on average. Note that noise-free Y on either notch tone is about 5%
away from 1,024 p, because the chain holds X and H in integers, and H = (9, 26)
is the FFT's rounding of (8.90, 26.88). No inverse can do better than the
estimate, so the cases compare Y with 1,024 X / H.

The same samples through the 1.1 model, with its 14-bit G, give these
figures (from a run of both models on the committed cases):

=============================== ============ ============
figure                          1.1          1.2
=============================== ============ ============
tone 200: \|G H / 2^18 - 1\|    0.085        0.0005
tone 200: Y from 1,024 X / H    8.6%         0.09%
tone 200: Y / 1,024 p           0.955+0.064j 1.040+0.039j
tone 200: map 1, error sum      5, 524       6, 343
tone 330: \|G H / 2^18 - 1\|    0.53         0.0002
tone 330: Y / 1,024 p           0.453-0.016j 0.967-0.033j
tone 330: map 1, error sum      0, 19,680    6, 435
notch: G H off by over 1%       20 tones     none
faded: G H off by over 1%       124 tones    none
faded: worst \|G H / 2^18 - 1\| 0.28         0.0006
faded: mean \|Y / 1,024 p\|     0.971        1.001
faded: slicer errors            4            0
=============================== ============ ============

In the notch case the 1.1 inverse stops at 8,191 on tones 197 to 201 and 323
to 337, where \|H\| falls below about 32, and each of them is equalized low.

The committed cases are made for ``CORR_WINDOW`` = 76. A different window moves
n_s and D, so the cases must then be regenerated with the RTL's value, for
example::

    python3 model/make_cases.py --window 48

The script refuses an odd window or one outside 32 to 96. Every case records
its window as ``corr_window`` in info.txt, and ``test_model`` regenerates the
committed cases at that window and fails if they were made for different ones.
Every case passes its own checks at every even window from 44 to 96, the windows that
the specification supports. At 32 to 42 the preamble case fails: its false preamble
is taken.

Clock offset
============

The chip has no sample-clock tracking, so the phase of tone k drifts by
2 pi k (G + 1,024) / 1,024 times the offset per symbol. We sweep the offset for
each constellation with every tone at that loading, the shortest guard, a flat
channel and frame lengths of 4, 16 and 64 data symbols. For each entry the
largest offset is found by bisection, to within 2%, at which no data symbol of
the frame has a single slicer error. Only positive offsets (a slower receiver
clock) were run. The command is::

    python3 model/clock_offset.py --jobs 2

It takes about three minutes on two cores. Without noise, the largest offsets
in ppm are:

====== ======== ======== ========
bits   4 sym    16 sym   64 sym
====== ======== ======== ========
1      88       25       6.3
2      42       12       3.2
3      21       6.0      1.6
4      17       4.7      1.2
5      8.7      2.5      0.60
6      7.4      2.1      0.54
7      3.8      1.0      0.26
8      3.4      1.0      0.23
====== ======== ======== ========

The second sweep adds white noise 10 dB above the per-tone SNR at which the
default ``TONE_THR`` for that loading would just be met, which keeps every
loading error-free at zero offset. The SNR column is per tone. These figures
rest on one noise pattern per loading, so they are not monotonic in the
loading.

====== ======= ======== ======== ========
bits   SNR dB  4 sym    16 sym   64 sym
====== ======= ======== ======== ========
1      18.7    73       15       4.6
2      21.8    35       9.4      2.1
3      25.7    16       4.7      1.1
4      28.3    12       3.7      0.82
5      31.2    6.3      1.3      0.24
6      34.2    5.5      1.6      0.40
7      37.2    2.6      0.46     0.14
8      40.4    3.3      0.69     0.16
====== ======= ======== ======== ========

256-QAM therefore holds for about 3 ppm over four data symbols and only 0.2 ppm
over 64. A frame of 16 QPSK symbols tolerates about 10 ppm.

Self-tests
==========

``python3 -m unittest discover -s model -p 'test_*.py'`` runs the model's own
tests in about 70 seconds, most of it in the sweep below. They compare the FFT
with a floating-point DFT, the split with a real 1,024-point DFT and ``inverse``
times H with 2^18, check the
slicer levels and boundaries, the Gray signs of the LLRs, the state update and
the correlator's running sums against their definitions, and decode a
noise-free frame with every loading from its LLR signs.

The sweep takes every H other than zero with \|H.r\| and \|H.i\| up to
20,480, which is 1,677,803,520 values. It forms s, R and the exponent once for
each pair of magnitudes with NumPy, rounds the mantissas for each of the four
signs of the products, and checks that s + L - 27 is never below 0 and above
15 only for \|H\| = 1, that both mantissas lie in -2,048 to 2,047 with the
larger at least 1,024 in magnitude, that the clamp to 2,047 happens only at
H = (1, 0) and (0, -1), and that Gm x H has a positive real part and an
imaginary part below 1/1,024 of it. It compares ``inverse`` itself with the
sweep at every value that is normalized a second time (299,662 of the
evaluations) and at random values, about 610,000 in all. The sweep fails if
NumPy is missing. With the second normalization taken out of ``inverse``, the
comparison fails at H = (0, -1), and with it also taken out of the sweep, the
check of Gm x H fails.

Other tests check rules that the specification states in words. The
reference pattern is compared with the shift register as worded there (tones 74
to 82 get r = -1 and tone 83 gets +1), and ``inverse`` with values worked by
hand: D of 2^28 and more, \|H\| = 1 at every angle, H = (255, 16), whose
mantissa rounds to 2,048 and is normalized again to (1,024, -64) at e = 8, and
\|H\| = 29, which gives e = 11 and Gm = 1,130. A faded tone equalizes to within
1% of its point. The detector is driven with given sums to either side
of the time-out and of the confirmation, and a false preamble followed by data-like
symbols must give no frame start at W = 32, 64 and 96 while the real preamble after it
still does. A preamble through each of the nine echoes that the release 1.4 rule missed
at W = 76, and through three echoes of 0.5 at W = 96 (delays 64, 128 and 255), must give
exactly one frame start within W/4 of 640 + W/2. A receiver with no commit must use
the map 0 written before the frame, or 0 bits on every tone if none was
written, and a map 0 write above 8 must store 8. The last tests check that
``--window`` refuses an odd value and that the window moves only the frame
start, not the first FFT window.
