===========================
Downpour-PLRX specification
===========================

Downpour-PLRX is a broadband power-line OFDM receiver for smart meters, built in
IHP SG13G2 at 117.5 MHz. It takes 12-bit real samples from the meter's analog
front end at 25 MS/s, finds each frame, demodulates 1,024-point symbols with up
to 411 active tones and streams 4-bit LLRs to the host SoC on an 8-bit bus. The
host configures the chip and reads the tone maps over SPI. Ports, registers, the
SPI protocol and the resets are specified in the interface document (Downpour-PLRX
interface).

This document fixes the function down to the bit, so that the reference model in
model/ and the RTL give identical outputs for identical samples.

Frame format
============

A frame is a short preamble, two channel-estimation symbols and
``FRAME_SYMBOLS`` data symbols (1 to 255).

* The short preamble is ten copies of a 64-sample sequence S followed by two
  copies of -S, 768 samples in all. The receiver does not need to know S.
* Estimation and data symbols are a guard interval of G samples (the last G
  samples of the symbol, repeated) followed by 1,024 samples. G is the ``GUARD``
  register, from 264 to 2,047 samples, odd or even. At G = 264 a symbol lasts
  1,288 samples, which is 51.52 us or 6,054 core cycles.
* Both estimation symbols carry the reference pattern: BPSK on tones 74 to 484,
  value r[k] = +1 or -1. r[k] comes from a 9-bit shift register s that starts
  at all ones for tone 74. For each tone r[k] = -1 when s[0] is 1, and then s
  shifts right by one with s[0] XOR s[5] entering at s[8] (the sequence of
  x^9 + x^5 + 1). Tones outside 74 to 484 carry nothing.
* A data tone k carries the number of bits b[k] (0 to 8) that the active map
  gives it, as the QAM constellation described under `Slicer`_.

The transmitter and the channel are not part of the chip. The model in model/
generates frames through a multipath channel with noise and impulse bursts.

Receive chain
=============

Capture and preamble detection (``adc_clk``)
--------------------------------------------

``cap_adc`` registers ``adc_data`` on the rising edge of ``adc_clk`` as a signed
12-bit sample x[n]. A sample is impulse-flagged when \|x[n]\| >= ``IMP_LEVEL``
(\|-2048\| counts as 2048). Samples are numbered from the first one captured after
the receiver starts, and packed in pairs into 32-bit FIFO words:

====== =====================================================
bits   content
====== =====================================================
11:0   x[2m], the earlier sample
23:12  x[2m+1]
24     impulse flag of x[2m]
25     impulse flag of x[2m+1]
26     frame-start flag on x[2m]
27     frame-start flag on x[2m+1]
31:28  zero
====== =====================================================

``pre_corr`` computes, for every sample n, the delayed autocorrelation at lag 128,
the energy of the lagged samples and the energy of the newest samples, each over
W = ``CORR_WINDOW`` samples, with exact integer arithmetic and zero for samples before
the start::

    C(n) = sum over i = 0 .. W-1 of x[n-i] * x[n-i-128]
    E(n) = sum over i = 0 .. W-1 of x[n-i-128]^2
    P(n) = sum over i = 0 .. W-1 of x[n-i]^2

The lag is two copies of S. Copies of S correlate at it as they do at one copy, and
over the two negated copies it pairs each sample of -S with its copy of S, for 128
samples, which holds a window of up to 96 samples whole.

A sample n is *on the plateau* when 4 C(n) > 3 E(n) and E(n) >= 1024 *
``SYNC_ENERGY_MIN``. The detector is *armed* after 64 consecutive plateau
samples. The first sample of an armed detector with C(n) < 0 is a *candidate*,
which is where the window reaches the two negated copies. It must come within 5W/8
samples of the last plateau sample: an armed detector that passes 5W/8 samples
after its last plateau sample without C(n) < 0 disarms. The detector also
disarms at the candidate.

The candidate becomes the frame-start sample n_s when 4 C(n) < -(E(n) + P(n)), that
is 2 C(n) / (E(n) + P(n)) < -1/2, at n_s or at some sample up to n_s + 96. Over the
negated copies a preamble sent through y[n] = x[n] + a x[n-d] gives 2 C / (E + P) =
-1 where the echo is negated too and -(1 - a^2) / (1 + a^2) where it is an echo of
the copies of S, so at most -0.6 for \|a\| <= 0.5 once the window lies inside them.
Ten copies of S followed by other signal seldom give such a dip, because the products
of S with other signal only wander about zero, so the rejection is statistical. At
30 dB on a flat channel the rule takes about 3 in 100,000 such false preambles at
W = 76 and 3.5 in 1,000 at W = 44 (runs, false preambles over 100,000 seeds). While a
candidate waits for this decision
the plateau count stays at zero, and the detector can arm again from n_s + 97.

On a flat channel the plateau ends 3W/8 samples before n_s. An echo spreads the
fall of C(n) over its own delay, and a single echo of up to half the amplitude
(10 log 0.25 = -6 dB) at any delay within the shortest guard interval leaves n_s at
most 44 samples after the last plateau sample at W = 76, inside the 47 of the
time-out. Without noise the margin to the time-out is 1 to 5 samples over the
supported windows (1 at W = 44 to 54, 3 at W = 76, 5 at W = 96). A false preamble can fall as
fast as that, so the time-out alone cannot tell it from a real one, and the
confirmation rejects it instead. Frame control reads the flag only while it searches
for a frame. Without noise n_s = 640 + W/2 samples after the start of the preamble,
so the end of the preamble lies D = 128 - W/2 samples after n_s.

The windows that the detector supports are the even ones from 44 to 96. At each of
them every single echo of gain up to +-0.5 at a delay of 1 to 264 samples gives
exactly one frame start, and every case of the testbench passes its own checks.
Smaller windows are accepted by the RTL but take more false preambles: at 32 to 42
the preamble case's own false preamble is taken. The chip is built at W = 76.

The samples reach the FIFO from stage 97 of the correlator's delay line, 96 samples
after their sums, so the flag is decided when it is written into the FIFO word at the
position of sample n_s.

The delay line keeps its taps (stages 1, W, 97, 128 and 128 + W) in registers and the
samples between them in four rings of 12-bit latch words (``pre_delay``). A ring of
delay D has D + 1 words: W, 98 - W, 32 and W + 1, 207 words at W = 76. At each advance
of the line the word under the ring's pointer opens for the high phase of ``adc_clk``,
through its own clock gate, and takes the sample that the ring's input register
launches at the same edge. At that edge the ring's output register takes the word
after the pointer, which holds the oldest sample, and the pointer steps on. A word is
thus never read while it opens. Each bit is a latch with reset (``cell_latch``,
``sg13g2_dlhrq_1``, 27.2 um2), where the scan flop that the line used before takes
63.5 um2 (design review, DR-52). The latch words are on no scan chain. Test patterns
reach them only through the registers around them.

A word's input arrives about 2 ns after the word opens, well inside the 20 ns of the
high phase. The timer lets the latch borrow that time and reports each word's input at
0 ns of setup slack, by its convention for time borrowing. The setup slack figures of
this specification are therefore those of the flip-flop paths, and the borrowed time is
given beside them.

Sample FIFO
-----------

``cap_fifo`` holds 1,024 words (2,048 samples) in ``fifo_ram0`` (even words) and
``fifo_ram1`` (odd words). Port A writes on ``adc_clk``, port B reads on ``clk``.
The pointers cross in Gray code through two-flop synchronizers. A word that
arrives when the FIFO is full is dropped and sets ``FIFO_OVERFLOW``. Frame control
reads up to two words per cycle.

Frame control
-------------

``frm_ctrl`` searches the FIFO for a frame-start flag, discarding words as fast
as they arrive. From n_s it places the FFT window of the first estimation symbol
at sample::

    w_1 = n_s + D + G - 16

The 16-sample back-off keeps timing jitter inside the guard interval. Symbol j
of the frame (j = 1, 2 for the estimation symbols, then the data symbols) starts
its window at w_1 + (j - 1)(G + 1,024). A window can start on either sample of a
word: the load then takes the second sample of one word and the first of the
next as one complex value, so every window lies exactly where the frame puts it
and the outputs do not depend on how the sample stream was paired into words
when capture started. The words between windows are discarded.

A data symbol is *impulse-hit* when its window holds at least ``IMP_COUNT``
impulse-flagged samples (``IMP_COUNT`` = 0 disables the test). A hit symbol is
still streamed, with its header flag set and every LLR zero, and it leaves the
noise sums, the symbol count and the new map unchanged.

After the last data symbol frame control searches again. The ``FRAME_COUNT``
register counts detected frames.

FFT
---

The 1,024 real samples x[w], x[w+1], ... of a window form 512 complex values
z[m] = x[w+2m] + j x[w+2m+1], which is one FIFO word each when w is even. Each
component is loaded as a 16-bit value x * 8. ``fft_core`` computes the 512-point
DFT in place, radix 2, decimation in frequency, over nine stages with spans
h = 256, 128, ..., 1. Each butterfly on the pair (a, b) at indices i and i + h of
stage s uses the twiddle W = c - j sn with t = (i mod h) * 2^s::

    c  = round(16384 * cos(2 pi t / 512))
    sn = round(16384 * sin(2 pi t / 512))

    a' = sat16((a + b + 1) >> 1)                      per component
    d  = a - b                                        17 bits per component
    pr = dr*c + di*sn,   pi = di*c - dr*sn
    b' = sat16((p + 2^14) >> 15)                      per component

Shifts are arithmetic and sat16 clamps to -32,768 .. 32,767. Each stage halves
the values, so the output is the DFT divided by 512, and Z[k] ends up at address
bitrev9(k).

Word m of the FFT memory is in bank parity(m) (the XOR of its nine address bits),
at row m >> 1. A butterfly's two operands always differ in one address bit, so
they sit in different banks, and each cycle reads one word from each bank on
port A and writes one to each bank on port B. The load writes z[2q] and z[2q+1]
in one cycle, which are also in different banks. The memory word holds the real
part in bits 15:0 and the imaginary part in bits 31:16.

Tone pass
---------

``tone_pass`` visits the tones 74 to 484 in ascending order, two cycles per tone.

**Split.** With Zk = Z[k] and Zm = Z[512 - k]::

    Fe = (Zk.r + Zm.r,  Zk.i - Zm.i)
    Fo = (Zk.r - Zm.r,  Zk.i + Zm.i)
    c  = round(16384 * cos(2 pi k / 1024)),  sn = round(16384 * sin(2 pi k / 1024))
    Pr = c*Fo.r + sn*Fo.i,   Pi = c*Fo.i - sn*Fo.r
    X.r = sat16((Fe.r * 16384 + Pi + 2^14) >> 15)
    X.i = sat16((Fe.i * 16384 - Pr + 2^14) >> 15)

**Channel estimate** (``eq_ram``, one 32-bit word per tone).

* First estimation symbol: H1 = X * r[k], stored as sat14 of each component in
  bits 13:0 (real) and 27:14 (imaginary). Bits 31:28 are not written.
* Second estimation symbol: H = (H1 + X * r[k] + 1) >> 1 per component, with H1
  read back from ``eq_ram``. H reaches +-20,480 a component (H1 is saturated to
  14 bits and X to 16), so \|H\| runs from 1 to about 28,963. The inverse
  G = H* 2^18 / \|H\|^2 is stored in block floating point, as two 12-bit signed
  mantissas Gm and a 4-bit exponent e, with G = Gm * 2^(e - 8)::

    D  = H.r^2 + H.i^2
    if D = 0 then Gm = 0 and e = 0, else
    s  = the left shift that brings D into [2^27, 2^28)    (s = 0 .. 27)
         or 0 when D >= 2^28 already
    R  = floor(2^43 / (D << s))                            (at most 17 bits)
    P.r = H.r * R,  P.i = -H.i * R                         (31 bits)
    L  = the position of the leading one of max(|P.r|, |P.i|)
    e  = clamp(s + L - 27, 0, 15)
    t  = 17 + e - s                                        (5 .. 20)
    Gm = (P + 2^(t-1)) >> t                                per component

  When a rounded mantissa reaches +2,048, which 12 bits can't hold, it is
  normalized again: e rises by one and Gm = (P + 2^t) >> (t + 1). At e = 15 it
  is clamped to +2,047 instead. A mantissa of -2,048 is exact and stays.

  The bias of 8 is the one that covers the whole range of H. The larger
  mantissa then lies in [1,024, 2,048] for every H but \|H\| = 1, whose G of
  2^18 would need e = 16. There the mantissa is 2,047 (H = (1, 0) and (0, -1))
  or -2,048 (H = (-1, 0) and (0, 1)) at e = 15, an error of 1 in 2,048
  (-66 dB). At the other end, H = (-20,480, -20,480) gives G = (-6.4, 6.4),
  held as Gm = (-1,638, 1,638) at e = 0, and a mantissa of at least 1,024
  errs by at most half a step in 1,024 (-66 dB a component). For example, a
  tone faded by 20 dB at an input of -12 dBFS rms (\|H\| = 29, DR-22) gets
  e = 11 and Gm = 1,130, and H = (255, 16) (DR-30) rounds to 2,048 and is held
  as Gm = (1,024, -64) with e = 8.

  Gm.r goes to bits 11:0, Gm.i to 23:12 and e to 27:24, replacing H1. The
  loading field (bits 31:28) is rewritten with map 0 of ``state_ram`` when the
  frame's copy is pending (the interface description, ``MAP_COMMIT``).
  Otherwise the loading field keeps the map that was last committed. ``rst_n``
  and every receiver restart set ``MAP_COMMIT``, because the clear pass sets
  map 0 to zero and the loading field of ``eq_ram`` holds nothing valid until
  the first copy. The first frame after either therefore runs with the map 0
  that the host has written by its detection, and with 0 bits on every tone if
  it wrote none.

**Equalizer** (data symbols)::

    P.r = X.r*Gm.r - X.i*Gm.i,   P.i = X.r*Gm.i + X.i*Gm.r     (29 bits)
    sh  = 16 - e                                                (1 .. 16)
    Y.r = sat12((P.r + 2^(sh-1)) >> sh)
    Y.i = sat12((P.i + 2^(sh-1)) >> sh)

A transmitted point p appears at Y = 1,024 p, so the reference level +1 reads
1,024 and 12 bits span +-2.

Slicer
------

A tone with b bits puts mI = ceil(b/2) bits on the real axis and mQ = floor(b/2)
on the imaginary axis (b = 1 is BPSK on the real axis). An axis with m >= 1 bits
has the 2^m levels (2i + 1 - 2^m) * 2^(10-m), i = 0 .. 2^m - 1, Gray-labelled.
The slicer picks, per axis::

    i = clamp((y + 1024) >> (11 - m), 0, 2^m - 1)
    L = (2i + 1 - 2^m) * 2^(10 - m)
    e = y - L

An axis with m = 0 (the imaginary axis of BPSK, and both axes of a tone with
0 bits) slices to L = 0, so all of its power counts as error. A tone that the
active map has turned off is therefore measured at its full received power and
can come back when its noise falls. The error power of the symbol is::

    p = min((e.r^2 + e.i^2) >> 6, 2^18 - 1)

Noise statistics and tone maps
------------------------------

``noise_map`` keeps one 64-bit ``state_ram`` word per tone:

======= ======================================= ==============
bits    field                                   written by
======= ======================================= ==============
25:0    error power sum                         chain
33:26   erasure count (saturates at 255)        chain
34      erasure flag                            chain
38:35   map 1, the measured map                 chain
42:39   map 0, the host's map                   host
63:43   zero                                    clear pass
======= ======================================= ==============

Each side writes only its own fields through the macro's bit mask. The chain
never writes map 0 and the host never writes anything else, so neither can undo
the other's update.

* Clear pass, after ``rst_n`` and after every receiver restart: all 64 bits of
  every word are written to zero.
* First estimation symbol: bits 34:0 are cleared, both maps are kept, and the
  symbol count n restarts at 0.
* Each data symbol that is not impulse-hit increments n, then per tone: the
  symbol is an erasure for the tone when p >= 4 * ``ERASE_THR``, which sets the
  erasure flag and increments the erasure count. The sum becomes S' = S + p, and
  the new map 1 entry is the largest j in 1 .. 8 with S' < ``TONE_THR``\ j * n,
  or 0 when there is none.

The thresholds are the working set that frame detection took from the host's
holding registers when ``THR_COMMIT`` was set, so every tone pass of a frame uses
the same nine values. They are multiplied by n once per symbol, so the state update
needs only the add, eight compares and the encode in its one cycle.

The tone's weight for this symbol is its new map 1 entry q, or 0 when the erasure
flag is set after the update.

Demapper and LLR stream
-----------------------

The tone pass writes one 32-bit word per tone into the ping-pong buffer
(``pp_ram0`` for odd data symbols, ``pp_ram1`` for even ones): Y.r in bits 11:0,
Y.i in 23:12, b in 27:24 and the weight w in 31:28. ``demap`` streams one buffer
while the chain fills the other.

For each axis value y with m bits the soft values are l_0 = y and
l_j = 2^(10-j) - \|l_(j-1)\| for j = 1 .. m - 1. Each becomes a 4-bit LLR::

    LLR = clamp((l_j * w + 64) >> 7, -7, 7)       two's complement

The LLRs of a symbol go out tone by tone in ascending order, the real axis's
before the imaginary axis's, l_0 first. Two LLRs make a byte, the first in bits
3:0. An odd count leaves the last high nibble zero. Each symbol opens with a
header byte: bit 7 is the impulse-hit flag and bits 6:0 the data symbol's number
in its frame (1 to 255, modulo 128). The header byte has ``llr_sos`` high, and
every byte has ``llr_valid`` high. A hit symbol carries the same number of bytes
as a clean one, with every LLR zero. Estimation symbols send nothing.

At 256-QAM on all 411 tones a symbol is 1 + 1,644 bytes, or 3,290 core cycles at
one byte per ``llr_clk`` period.

The chain and its cycle budget
==============================

The chain takes one symbol at a time, and must finish it within 4,000 core
cycles. The ``SYMBOL_CYCLES`` register holds the longest chain time since it was
cleared, from the first load cycle to the last ``state_ram`` write.

======== ====== ===========================================================
step     cycles how
======== ====== ===========================================================
load     256    two FIFO words per cycle into both FFT banks
FFT      2,394  nine stages of 256 butterflies, at most 10 cycles of drain each
tone     844    411 tones at two cycles each, plus the pipeline fill
host     10     at most five SPI accesses to ``state_ram`` per tone pass
control  50
total    3,554  11% under the budget
======== ====== ===========================================================

A tone's state update takes four cycles from the ``state_ram`` read to its
write-back. The read is issued in cycle t, its data is registered at the macro in
cycle t + 1, the accumulate, compares and encode are registered at the end of
cycle t + 2, and the write is issued in cycle t + 3. Reads go in even cycles and
writes in odd ones, so the pipeline never meets itself on the single port. The
slicer and error power are computed before the state read, from the loading that
``eq_ram`` holds beside the inverse estimate. The state read comes in the ninth slot
after the tone's issue, 16 cycles after its FFT read.

The block floating point inverse adds stages to the tone pass. In a second
estimation symbol the leading one, the exponent, a shared shifter, the rounding and
the second normalization take five cycles after the inverse products, and the word
is written 38 cycles after the tone's FFT read instead of 36. In a data symbol the
equalizer's shift and saturation are one stage after the multiply, and the state read
moves one slot later. The tone rate stays at two cycles and the four-cycle state
update is unchanged, so each pass is two cycles longer (first 843, second 864 and data
845 cycles in the tone unit testbench). A synthesis of ``tone_pass`` alone grew by 59
cells (15,573 to 15,632) and 72 flip-flops, well under the 300 cells planned.

A pending host access takes the next tone slot: the tone pass skips one tone
issue at its front, and the empty slot reaches ``state_ram`` a fixed number of
cycles later, where the host's read or masked write uses it.

Clocks
======

============ ================================= ========= =====================================
clock        source                            period    domain
============ ================================= ========= =====================================
``clk``      pad ``clk``                       8.51 ns   FIFO read, frame control, FFT, tone
                                                         pass, demapper, registers, MBIST
``adc_clk``  pad ``adc_clk``                   40 ns     ADC registers, correlator, FIFO write
``spi_sclk`` pad ``spi_sclk``                  50 ns     SPI shifter and command decode
``llr_div``  divider flop on ``clk``, through  17.02 ns  LLR data registers
             the test clock mux
``llr_clk``  falling-edge flop on ``clk``,     17.02 ns  forwarded to the host
             out through pad ``llr_clk``
============ ================================= ========= =====================================

The three input clocks are mutually asynchronous and cross only through the
schemes listed in the interface document.

These are the 117.5 MHz figures. The 130 MHz grade runs ``clk`` at 7.69 ns and the
two LLR clocks at 15.38 ns, with everything else as above (`Speed grade (release 1.7)`_).

Units and their boundaries
==========================

``plrx_chip`` holds the 55 pad cells and ``u_core``, one instance of
``plrx_core``. ``plrx_core`` holds the units below and the eight memory wrappers,
so that the MBIST controller reaches every macro's BIST pins without passing
through the units. Each wrapper instance is named after its memory
(``fifo_ram0`` .. ``pp_ram1``) and holds the macro as ``u_sram``, with every read
port's data registered in the wrapper on that port's clock. A unit that issues a
read in cycle t sees the data in a flop in cycle t + 2.

=============== =================================================== ===========================
unit            function                                            memories it drives
=============== =================================================== ===========================
``clk_rst``     test clock muxes for ``adc_clk`` and ``spi_sclk``,
                reset synchronizers, test bypass, SPI hold flag
``cap_adc``     input registers, impulse compare, word packing
``pre_corr``    correlator and frame-start flag
``cap_fifo``    FIFO pointers, run handshake, port A clock mux      ``fifo_ram0``, ``fifo_ram1``
``frm_ctrl``    frame search, symbol windows, chain sequencing,
                restart and clear sequence, cycle counter
``fft_core``    load, butterflies, twiddle table, read port for     ``fft_ram0``, ``fft_ram1``
                the tone pass
``tone_pass``   split, estimate and inverse, equalizer, slicer,     ``eq_ram``, ping-pong writes
                error power
``noise_map``   state update, clear pass, host slots                ``state_ram``
``demap``       LLR computation, nibble packing, header             ``pp_ram0``, ``pp_ram1`` reads
``llr_out``     ``llr_div`` divider and its test mux, forwarded
                clock flop, output registers
``spi_slave``   SPI shifter, command decode, held request
``reg_file``    registers, request synchronizer, MBIST start
                check, irq
``mbist_ctrl``  March C- on every port, FIFO stop handshake         every macro, BIST pins
=============== =================================================== ===========================

The signals between units, all in ``clk`` unless noted:

=========================== =============== ==================================================
signal                      from, to        meaning
=========================== =============== ==================================================
cap_word[31:0], cap_write   cap_adc,        one FIFO word, strobe in ``adc_clk``
                            cap_fifo
adc_run                     cap_fifo,       run request synchronized into ``adc_clk``; capture
                            cap_adc,        and correlator clear their state while it is low
                            pre_corr
fifo_run                    frm_ctrl,       run request
                            cap_fifo
fifo_hold                   mbist_ctrl,     stop request for MBIST, overrides fifo_run
                            cap_fifo
fifo_run_ack                cap_fifo        adc_run synchronized back into ``clk``
fifo_flush                  frm_ctrl,       pulse: read pointer takes the write pointer
                            cap_fifo
fifo_count[10:0]            cap_fifo        words available
fifo_pop[1:0]               frm_ctrl        words taken this cycle (0, 1 or 2)
fifo_word0[31:0],           cap_fifo        the older and the newer popped word, two cycles
fifo_word1[31:0]                            after the pop
fifo_overflow               cap_fifo        pulse per dropped word (toggle across domains)
mbist_sel                   mbist_ctrl,     FIFO port A clock on ``clk``
                            cap_fifo
tp_start, tp_mode[1:0],     frm_ctrl,       start a tone pass: mode 0 first estimation,
tp_hit, tp_symbol[7:0],     tone_pass       1 second estimation, 2 data; the hit flag, the
tp_commit                                   data symbol number, and the map copy for mode 1
                                            (the frame's copy pending)
tp_done                     tone_pass       pulse after the last write of the pass
fft_rd_en,                  tone_pass,      read of Z[k] in natural order
fft_rd_index[8:0]           fft_core
fft_rd_data[31:0]           fft_core        Z[k], three cycles after the request
clear_start                 frm_ctrl,       start the clear pass
                            noise_map
clear_busy                  noise_map       the clear pass runs
chain_clear                 frm_ctrl        synchronous clear of fft_core, tone_pass,
                                            noise_map, demap and llr_out during a restart
demap_idle                  demap           nothing buffered or streaming
symbol_sent                 demap           pulse per streamed symbol
frame_sent                  demap,          pulse with ``symbol_sent`` when the symbol was
                            reg_file        its frame's last (``LLR_DONE``)
chain_last                  frm_ctrl,       the symbol in the chain is its frame's last
                            demap
commit_held                 frm_ctrl,       the frame's ``MAP_COMMIT`` flag or its copy is
                            reg_file        pending (CTRL bit 3)
commit_return               frm_ctrl,       pulse: a frame dropped before its second
                            reg_file        estimation load hands its flag back
chain_cycles[15:0],         frm_ctrl,       the last symbol's chain time
chain_cycles_valid          reg_file
host_req, host_write,       reg_file,       one tone-state access
host_addr[11:0],            noise_map
host_wdata[15:0]
host_done, host_refused,    noise_map       its completion, two pulses on one cycle, with the
host_rdata[15:0]                            read data
erase_thr[15:0],            reg_file        working thresholds, TONE_THR1 in bits 15:0
tone_thr[127:0]
spi_req_toggle, spi_write,  spi_slave,      the held request, in ``spi_sclk``
spi_space, spi_addr[15:0],  reg_file
spi_wdata[15:0]
spi_rdata[15:0]             reg_file,       the read data, held from the request to the next
                            spi_slave
mbist_start                 reg_file        pulse: start accepted
mbist_busy, mbist_done,     mbist_ctrl      status, done pulse and fail bits
mbist_fail[7:0]
mbist_no_adc_clk            mbist_ctrl      pulse with ``mbist_done`` after the stop time-out
=========================== =============== ==================================================

Clock gates are ``cell_clock_gate`` instances with the test enable on
``scan_en``. Each unit that sits idle for long stretches (the FFT, the tone pass,
the demapper, the MBIST controller) runs its datapath registers from a gated
clock enabled while it works. The correlator's delay line advances on a gated clock
too, and writes each latch word through a clock gate of its own.

Modes and test
==============

The chip is signed off in three modes, each with its own constraint file, at the
slow and the fast corner.

========= ================================ ============================================
mode      entered by                       clocks
========= ================================ ============================================
func      ``test_mode`` = 0                every clock at its own period, the three
                                           input clocks asynchronous
shift     ``test_mode`` = 1                every domain on the ``clk`` pad through the
                                           test clock muxes, one clock of 50 ns
mbist     ``test_mode`` = 0, MBIST started as in func, with the BIST enables on and
          over SPI                         FIFO port A on ``clk``
========= ================================ ============================================

The shift constraints leave ``scan_en`` free and define one 50 ns clock on the
``clk`` pad for every domain, so they time the capture paths between the former
domains as well as the shift paths, hold included (design review, DR-14). The select of the FIFO
port-A clock mux is set by case analysis, to ``adc_clk`` in func and to ``clk`` in
mbist.

Scan
----

Synthesis replaces every flip-flop with a scan flip-flop and stitches four chains,
from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by at most one flop.
The chains are reordered after placement. A lockup latch sits wherever a chain
passes from one clock tree to another. The 1.0 layout has four of them, one on
``clk``, two on ``adc_clk`` (one behind the FIFO port A clock mux) and one on
``spi_sclk``, and none at the ``llr_div`` tree.
The flops on the falling edge of ``clk`` (the ``llr_clk`` flop) sit at the head of
a chain. No chain ends on the first stage of a synchronizer. Shift runs at
20 MHz.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``cell_clock_gate``, with the test
enable on ``scan_en``, so every gated register shifts and every latch word of the
correlator's delay line is open in each high phase. During capture the gates
follow their functional enables.

With ``test_mode`` at 1 the reset synchronizers of ``clk`` and ``adc_clk`` are
bypassed and ``rst_n`` drives every asynchronous reset directly. The SPI domain's
reset then ignores ``spi_cs_n`` and the hold flag as well, because a chip select
pad left high would otherwise hold the SPI flops in reset through the whole shift.

MBIST
-----

``mbist_ctrl`` drives the ``*_BIST_*`` pins of all eight macros at once at the
core clock. March C- makes ten accesses per word, so a 512-word port takes 5,120
cycles, and the two-port FIFO macros run port A and then port B. A run therefore
lasts about 10,300 cycles (88 us) with the enable guards. The start conditions,
the results and the restart that must follow are in the interface document,
MBIST.

Power plan
==========

The core runs from ``VDD`` at 1.2 V (1.08 V at the slow corner) and the pad ring
from ``IOVDD`` at 3.3 V. The five ``VDD`` and five ``VSS`` pads feed the core, and
``IOVDD`` and ``IOVSS`` feed only the pad ring.

A ``VDD`` ring and a ``VSS`` ring circle the core in the 70 um margin between the
core and the pad cells, on TopMetal1 along the west and east sides and on
TopMetal2 along the north and south sides. Each ring is 20 um wide, and the two
are 5 um apart, the wide-metal spacing of TopMetal2. The core-side supply pin of
each pad (70 um wide, on every layer from Metal2 up) is tied straight into its
ring. Within the EM target below, a 20 um ring may carry 101 mA on TopMetal1 and
107 mA on TopMetal2 at the workload, and the power run decides whether that is
enough.

Inside the core the grid has Metal1 followpins along every row, horizontal straps
on Metal5 (3 um wide, 113.4 um pitch) and vertical straps on TopMetal1 (6 um wide,
120 um pitch). The followpins run parallel to the Metal5 straps, so they join the
grid through via stacks up to every TopMetal1 strap they cross, and to the Metal5
strap that lies on a rail of its own net (half the Metal5 pitch is an odd number of
rows). Each rail via stack is held to four cuts, because a stack along the whole
width of a strap closed Metal2 to Metal4 to vertical routes and overflowed global
routing.

The macros block Metal1 to Metal4 and bring ``VDD!``, ``VDDARRAY!`` and ``VSS!``
out as vertical Metal4 stripes, so Metal5 straps cross every macro, over both its periphery band along the pin edge
and its array, and drop onto those stripes through Via4 arrays. ``VDDARRAY!``
joins ``VDD``. Metal5 also carries the FFT bank buses and the runs to the east
pads, and the strap pitch must leave most of its tracks to them.

Rail stacks under the straps
----------------------------

The first IR run showed the weakness of that arrangement. The grid joins a rail to a
Metal5 strap of its own net through one four-cut via array at the middle of their
overlap, so a whole row's current ran along the 0.44 um rail to that one array. The
VSS followpin at y = 1,387 um carried 142% of its allowed current and dropped VSS by
1.93%. Three changes were tried first and failed: TopMetal1 at a 60 um pitch (2.08%,
150%), no Metal1 to Metal5 connection (the rails under the straps in the east strip
were left unjoined), and 3 um straps set half a row off, between two rails, which
left no room for the rails' own via landings.

We now keep each strap over its rail and repeat the four-cut Metal1 to Metal5 stack
along the whole overlap at a pitch of 30 um, with 2 um of clearance to any other via
of the row. The strap's edge covers half the rail (0.22 um), which takes one row of
0.19 um cuts, so each stack is four cuts in a line, 1.42 um long on Metal2 to Metal4.
The pitch follows from three figures:

* A stack may carry 4 x 0.134 = 0.54 mA at the workload. With a stack every 30 um, a
  rail collects at most 15 um of its row on either side, a few microamperes even at
  the densest rows of the first run (0.15 uA per um on average).
* The rail then carries at most that current, against 0.336 mA/um x 0.44 um =
  0.148 mA allowed, and drops less than 0.1 mV over 15 um (0.135 ohm a square).
* A stack closes about three of the 62 vertical Metal2 tracks in each 30 um of the
  row, and only in two rows of every thirty, so global routing lost 1.5% of its
  Metal2 capacity and no overflow came of it.

On the layout of this chip the flow places 1,212 such stacks, and no rail depends on
a single via array any more.

Keep-out frame
--------------

The keep-out takes no straps. TopMetal1 straps that would cross it end at its south
edge and Metal5 straps end at its west edge. Without more, the five TopMetal1
straps east of x = 1,630 um were fed only from the south ring, over about 1.38 mm.
A frame now runs just outside the keep-out: a pair of TopMetal1 straps (VDD and VSS)
along its west edge, from the south ring to the north ring, and a pair of TopMetal2
straps along its south edge, from the west ring side to the east one. Each strap is
10 um wide, the pair is 5 um apart (the wide-metal spacing of TopMetal2), and the
nearer strap keeps 10 um from the keep-out. The grid ends TopMetal2 straps at the
last TopMetal1 strap of their net, so the flow carries the frame on over its net's
ring and joins it there with a TopVia2 array, or through a pad's own array where one
is already there. Every cut strap is then fed from both ends. A 10 um TopMetal1 strap
may carry 50 mA at the workload, twice the whole core current, so the width leaves
plenty of margin for the northeast quadrant.

Results
-------

The trial layout of the committed grid (the same netlist as the first whole run)
was judged by the sign-off's power and IR checks and the project's EM check:

=============================== ==================== =====================
figure                          before               after
=============================== ==================== =====================
static drop, VDD                1.081%               0.381%
static drop, VSS                1.927%               0.413%
worst followpin, VDD            74.4% of allowed     39.6%
worst followpin, VSS            141.9%               63.9%
worst Metal5 strap              34.8% (VSS)          30.5% (VSS)
worst ring segment              5.1%                 4.6%
worst via array                 52.5% (VSS, Via1)    12.8% (VDD, TopVia1)
=============================== ==================== =====================

The drop target is 1.6%, so both rails keep about three quarters of their budget.
The run record Power grid has the report lines and the IR maps.


IR and EM targets
-----------------

The requirements set both targets at 1.25 times the peak workload, which is
256-QAM on all 411 tones at G = 264. The testbench's workload run is that peak
workload, its power window covers only data symbols, and sign-off measures at its
power, so we scale the targets to the workload itself.

Static drop is proportional to current, so 2% at 1.25 times the workload is
2% / 1.25 = 1.6% per rail at the workload, or 19.2 mV at 1.2 V. The chip is flat,
so the whole budget belongs to this one level.

For EM the kit's DC limit is derated to 60% for 20 years at a 125 C junction, and
70% of that may flow at 1.25 times the workload. At the workload every stripe,
ring segment and via array may therefore carry 0.7 x 0.6 / 1.25 = 33.6% of the
kit's limit:

============== ============== =======================
layer          kit's limit    allowed at the workload
============== ============== =======================
Metal1         1 mA/um        0.336 mA/um
Metal2..5      2 mA/um        0.672 mA/um
TopMetal1      15 mA/um       5.04 mA/um
TopMetal2      16 mA/um       5.38 mA/um
Via1..4        0.4 mA a cut   0.134 mA a cut
TopVia1        1.4 mA a cut   0.470 mA a cut
TopVia2        10 mA a cut    3.36 mA a cut
============== ============== =======================

The kit's technology LEF gives the cut-layer limits as bare numbers, and we apply
them per cut. LEF syntax would read a cut-layer density per square micron, which
makes a 0.19 um cut about 28 times weaker, so the EM script states the reading it
applies. That script reads the sign-off run's current files and names each rail's
worst stripe and via array with their margin against this table.

RTL freeze
==========

The RTL is frozen at the state that the first whole sign-off run judged: the
testbench passes on it and on both netlists, coverage and mutants meet their bars,
and the layout built from it met timing. After the freeze an RTL change needs a
reason from a report, a review or a failing test. The die and core that 53%
utilization gave are those of the Floorplan chapter below: a core of 1,728.48 x
1,727.46 um in a die of 2,230.72 um.

Release 1.2 unfreezes the RTL for one functional change, with two reasons. The
design review's DR-22 shows a tone faded by about 20 dB saturating its inverse
channel estimate, and the integration notes list six behaviours under Known limits
that a host can trip over. The change is the block floating point estimate in
``eq_ram``, ``MAP_COMMIT`` taken at frame detection, the thresholds taken as a set
with ``THR_COMMIT``, tone access refused while the tone state is not valid, a
RESTART at the end of MBIST that clears ``NEED_RESTART``, the ``LLR_DONE`` status
bit, and the MBIST stop time-out with ``adc_clk`` stopped. Its design review is
DR-30 to DR-35. Only these modules may change:

=============== =============================================================
module          change
=============== =============================================================
``tone_pass``   normalization of the inverse, equalizer shift and saturation
``reg_file``    holding and working thresholds, new CTRL and STATUS bits,
                tone access refusal, RESTART at the end of MBIST
``frm_ctrl``    the frame's ``MAP_COMMIT`` flag and the copy pending state,
                the threshold set taken at detection
``mbist_ctrl``  the stop time-out
``demap``,      the frame's last byte for ``LLR_DONE``
``llr_out``
``plrx_core``   the signals between these units
=============== =============================================================

Every other module is proved equal to its release 1.1 RTL (tools/equivalence.rst).
Ports, clocks, modes, memories, the floorplan and the locked limits stay as
released. The RTL is frozen again at the end of the change.

Release 1.5 unfreezes the RTL for two faults of the receive chain, each shown by a
failing testbench run. A preamble through a mild echo is never found (DR-49), and a
frame whose start falls on the sample after the last window of the frame before it
is lost with one pairing of the samples (DR-50). The release 1.4 change to STATUS
bit 3, made in metal there, becomes part of the RTL. Only these modules change:

=============== =============================================================
module          change
=============== =============================================================
``pre_corr``    the candidate's time-out of 5W/8, its confirmation, and the
                samples to the FIFO from stage 97 of the delay line
``cap_adc``     packs the delayed samples, and the impulse compare moves
                behind the delay
``frm_ctrl``    the search reads the flag of the sample after an odd-aligned
                last window
``reg_file``    STATUS bit 3 reads ``mbist_busy | mbist_done``
``plrx_core``   the signals between these units
=============== =============================================================

Every other module was proved equal to its release 1.4 RTL. The layout is a new
full-layer revision on the released floorplan.

Release 1.6 unfreezes the RTL once more, for the preamble detector alone (DR-51). The
release 1.5 confirmation, a rise of C(n) at lag 64 by more than E/4, took false
preambles that release 1.4 rejected, and at W = 96 its time-out still lost frames
through one echo. Only ``pre_corr`` changes: it correlates at lag 128, keeps P(n) beside
E(n), and confirms a candidate by 4 C(n) < -(E(n) + P(n)). Its delay line grows from 140
to 204 stages at W = 76; the FIFO still takes the samples from stage 97. Every other
module is proved equal to its release 1.5 RTL (``make scope-equivalence``). The layout
is a new full-layer revision on the released floorplan.

The first layout of release 1.6 missed the floorplan's utilization window, so the delay
line was rebuilt from latch rings (DR-52). The detector's function is unchanged:
``pre_corr`` and the new ``pre_delay`` and ``cell_latch`` change, and every other module is proved equal to the RTL of that first layout.

Floorplan
=========

The core is square and sized for 53% utilization on the routed design, counting
standard cells without fill, decap or antenna diodes, plus macros, over the whole
core. The figures below are the first estimate, from the unit estimates of about
31,000 cells. The core was then recomputed from the synthesized cell area by the
same steps and corrected once more after the first routed run. Since the RTL
freeze it is fixed in the flow's settings, and the floorplan stage only reports
what the netlist alone would give.

=============================== ===================== =================================
quantity                        value                 from
=============================== ===================== =================================
cells before repair             590,000 um2           unit estimates
cells after tree and repair     678,500 to 708,000    15 to 20% growth
                                um2
macros                          883,096 um2           table below
core area at 53%                2,946,000 to          (cells + macros) / 0.53
                                3,002,000 um2
core edge                       1,725 um              square root, middle of the range
keep-out                        345 um square         one fifth of the core edge
ring margin                     70 um                 Power plan
pad ring                        180 um                height of the pad cells
die edge                        2,225 um              1,725 + 2 x 70 + 2 x 180
=============================== ===================== =================================

The first full synthesis of the RTL counted 32,794 standard cells at
``CORR_WINDOW`` = 64, or 31,713 without buffers, pads and macros, which is how the
sign-off counts logic cells. The window moves the count by about 20 cells a
sample, and 76 gives 32,016, the nearest to the planned 32,000, so the chip is
built with ``CORR_WINDOW`` = 76. The run record on sizing has every count.

The macro area comes from the SIZE lines of the four masters' LEF views:

================================ ================= ======== ======= ==========
master                           size (um)         um2      count   um2
================================ ================= ======== ======= ==========
RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77   150,650  2       301,300
RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97    96,267  2       192,533
RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34    79,720  3       239,160
RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34   150,102  1       150,102
total                                                               883,096
================================ ================= ======== ======= ==========

At 1,725 um the core is 2,975,625 um2, so utilization lands between 52.5% (15%
growth) and 53.5% (20% growth). The keep-out is 4% of the core and counts in the
core area although it holds no cells.

The first routed run grew the cells by only 8.4% from synthesis with scan (its
record is Routed chip, ECO and first sign-off). With that growth the 554,564 um2
of cells that synthesis gave then set the core, which was frozen with the RTL. The
release 1.0 netlist has slightly more cell area, and on its own it would give a core
of 1,729.44 x 1,727.46 um, two sites wider, so the frozen core stays. The layout uses:

=============================== ===================== =================================
quantity                        value                 from
=============================== ===================== =================================
cells from synthesis            556,085 um2           6,095 flops, floorplan stage of
                                                      the release 1.0 build
after scan and growth           701,900 um2           15 um2 a flop for scan, then 8.4%
core                            1,728.48 x 1,727.46   frozen, (cells + macros) / 0.53 on
                                um                    the site and row grid
core origin                     250.08, 253.26 um     180 pad + 70 ring, rounded up to
                                                      whole sites (0.48 um) and rows
                                                      (3.78 um)
die                             2,230.72 um           the core's top edge (1,980.72)
                                                      + 250
keep-out                        346.08 x 347.76 um    a fifth of the core edge, rounded
                                                      up to whole sites and rows, from
                                                      1,632.48, 1,632.96 (die)
routed utilization              53.28%                release 1.0 whole sign-off run
=============================== ===================== =================================

The core's origin is rounded up to the grid and the die is then made square, so the
core does not sit in the middle of the die. The die edge lies 250.08 um from the core
on the west, 253.26 um on the south, 252.16 um on the east and 250.00 um on the north.

Rows fill the core except under each macro and a 10 um halo around it, and a
sliver narrower than 30 um between macros gets none. The keep-out has a hard
placement blockage and an obstruction on every routing layer from Metal1 to
TopMetal2. Its rows are cut back to its west edge, and so is the row just below it,
because the obstruction trims that row's top rail. It holds no cells, no signal
wires and no straps, and the GDS puts only fill in it.

Pad ring
--------

The pad cells are 80 x 180 um and the corner cells 180 um square. They stand on the
kit's 1 um I/O site, so the north and east ones end at 2,230.00 um, 0.72 um inside
the die edge. Each side has 1,870 um between its corner cells. The south side needs
1,520 um for its 19 pads, and the 15 east pads need 1,200 um of the 1,413 um from the
corner cell up to 40 um below the keep-out. The flow sets them out on whole-micron
pitches:

====== ===== ============ ================================================================
side   pads  pitch        order from the south or west end
====== ===== ============ ================================================================
west   17    110 um,      ``VDD``, ``VSS``, ``adc_data[0]`` to ``adc_data[5]``, ``IOVDD``,
             from 195 um  ``adc_clk``, ``IOVSS``, ``adc_data[6]`` to ``adc_data[11]``
east   15    94 um,       ``VSS``, ``VDD``, ``llr_data[0]`` to ``llr_data[3]``, ``IOVDD``,
             from 187 um  ``llr_clk``, ``IOVSS``, ``llr_data[4]`` to ``llr_data[7]``,
                          ``llr_valid``, ``llr_sos``, which ends 50 um below the keep-out
south  19    89 um,       ``irq``, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``,
             from 363 um  ``VDD``, ``VSS``, ``rst_n``, ``clk``, ``test_mode``,
                          ``scan_en``, ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to
                          ``scan_out[3]``
north  4     90 um in     ``VDD`` and ``VSS`` at 329 and 419 um, ``VDD`` and ``VSS`` at
             each pair    797 and 887 um, all on the west half
====== ===== ============ ================================================================

Positions are those of a pad cell's lower or left edge along its side, in die
coordinates. The ``clk`` pad stands at 1,075 um, so its center is 0.36 um west of
the die's. Each north pair is split by a 10 um filler, because the kit's supply pads
break its rules where they abut.

Macros
------

Macros keep their signal pins on Metal2 along their bottom edge, so they are placed
R0 (pins down) or MX (pins up) and never rotated. A pin-side channel is 80 um rounded
out to whole rows, which makes it 80.8 to 82.6 um. The gap between the FIFO column
and the FFT pair is as wide as a pin channel (80.1 um), because the wires from the
capture channel down to the butterfly can only run north and south between the
macros. ``fft_ram0`` stands 40.7 um below the keep-out. The layout places the macros
at these lower left corners, in core coordinates (from 250.08, 253.26 um):

============= ============ ======== ======================= ==================
instance      master       orient   lower left (core, um)   pins face
============= ============ ======== ======================= ==================
``fifo_ram0`` 2P_512x32    R0       0, 1,504.44             capture channel
``fifo_ram1`` 2P_512x32    MX       0, 1,202.04             capture channel
``fft_ram0``  2P_256x32    R0       765.60, 1,202.04        butterfly channel
``fft_ram1``  2P_256x32    MX       765.60, 982.80          butterfly channel
``eq_ram``    1P_512x32    R0       0, 272.16               tone pass channel
``state_ram`` 1P_512x64    MX       0, 0                    tone pass channel
``pp_ram1``   1P_512x32    R0       1,311.84, 272.16        demapper channel
``pp_ram0``   1P_512x32    MX       1,311.84, 0             demapper channel
============= ============ ======== ======================= ==================

A soft placement blockage covers the gap between the FIFO column and the FFT pair,
from the foot of ``fft_ram1`` to the top of ``fifo_ram1``, so that the placer does
not fill it with logic whose pins would take the Metal2 tracks of the buses through
it.

::

             north: VDD VSS VDD VSS
   +------------------------------------------------+---------+
   |[ fifo_ram0 R0       ]  twiddle table, MBIST    |keep-out |
   |   capture, correlator                          |  fill   |
   |[ fifo_ram1 MX       ]  [ fft_ram0 R0        ]  +---------+
   |                           butterfly                      |
   |   frame control        [ fft_ram1 MX        ]            |
  W|                                                          |E
   |                              :                           |
   |[ eq_ram R0 ]                 :               [pp_ram1 R0]|
   |   tone pass, noise_map       :  reg_file,     demap,     |
   |[ state_ram MX          ]     :  spi_slave    [pp_ram0 MX]|
   +------------------------------:---------------------------+
       irq, SPI               rst_n, clk                 test

Samples enter from the ADC pads on the west into the capture channel between the
FIFO macros, go east into the FFT banks, which face each other across the
butterfly, come back to the tone pass between ``eq_ram`` and ``state_ram`` in the
southwest, and leave through the ping-pong pair in the southeast beside the LLR
pads. The south edge holds only ``state_ram`` and ``pp_ram0``, which leaves 527 um
free in its middle (784.48 to 1,311.84 um in core coordinates) for the ``clk``
trunk (the dotted line) and the SPI and test signals. The space above ``fft_ram0``
holds the twiddle table and the MBIST controller. The macros block Metal1 to
Metal4, so Metal5 carries the FFT bank buses and the runs to the east pads.

Bond pads
---------

The kit's pad cells carry no bond pads, so we add one outside the die in front of
each of the 55 pad cells, and the rest of the chip stays as it is. The die stays
2,230.72 um square, as frozen. On its outer edge every pad cell has a 70 um strip,
3 um deep, on Metal2 to TopMetal2 (``pad`` on the signal pads and the supply pin
on the supply pads), 5 um in from each end of the cell. The bond pad is joined to
that strip.

The bond pad is the kit's bond pad cell, square, 70 um of TopMetal2 with dfpad. Its
passivation opening is 65.8 um, because TopMetal2 must enclose Passiv by 2.1 um
(Pas.c). We take 70 um because it matches the strip. At the smallest pitch, 89 um on
the south edge, that leaves 19 um of metal and 23.2 um between openings (24 um and
28.2 um at the 94 um of the east edge), against a recommended 8.4 um (Pad.bR). The
width lies within the recommended 30 um at least (Pad.aR) and the 150 um at most
(Pad.a1) of the kit's layout rules.

The bond pad stands 5 um outside the pad cell's outer edge, which is the die edge on
the west and south and 0.72 um inside it on the north and east. A TopMetal2 bridge,
70 um wide, joins the two from 5 um outside the edge to 3 um inside it, over the
strip. The gap is set by two recommendations:

* The opening starts 5 + 2.1 = 7.1 um outside the cell edge, and the pad cells' first
  Activ lies 6 um inside it, which gives 13.1 um against 11.2 um (Pad.d1R).
* TopMetal2 leaves the dfpad over 5 + 3 = 8 um before it meets the cell, against a
  recommended exit length of 7 um (Pad.fR_TM2).

No fill is placed within 10 um of a bond pad on any layer, which is the bond pad
cell's own filler exclusion. The openings lie 7.1 um beyond the pad cells, and the
bond pad cell is drawn without a metal stack below its TopMetal2, so no device
(Pad.jR) and no TopVia2 (Pad.kR) lies under an opening.

The seal ring moves out to make room. Its box now lies 140 um outside the die on
every side instead of 50 um, so the chip measures 2,510.72 um square over the seal
ring instead of 2,330.72 um. The opening's outer edge lies 72.9 um outside the pad
cell's edge, which leaves 30.7 um at the least to the seal ring's inner edge (west and
south edges, measured by the finishing step). The kit's
layout rules require 7.5 um (Pad.d) and recommend 25 um for wire bonding (Pad.dR).

Clock distribution
==================

The ``clk`` pad sits in the middle of the south edge. Its trunk is two nets that
carry the rule ``clock_trunk``, are held to Metal4 and Metal5 and are kept from
repair. The first climbs from the pad's core-side pin to Metal4 and runs north for
75 um to a ``sg13g2_buf_16`` that the tree builder puts in the core's bottom row
(at 1,108.80, 253.26 um in the 1.0 layout). The second runs on from that buffer,
straight north through the free middle of the south edge, to the trunk buffer
``clock_trunk``, a ``sg13g2_buf_16`` placed before the tree is built, which roots
every tree below the pad. It takes the row through the core's center, at 1,108.80,
1,115.10 um, and the placer clears the cells in its way. Both buffers stand in one column, so the run needs no
jog against the direction of Metal4, and Metal5 carries only the two short jogs
between the pins and the tracks (4.3 um and 7.7 um). Trunk wires are 0.40 um wide
with 0.42 um to their neighbors, twice the kit's minimum width (0.20 um) and spacing
(0.21 um) on both layers. Within 2 um of its own pins the router may taper the
trunk to the default width. The trunk is routed with all other nets. Where another
net takes its column and the trunk goes round it on Metal4, the layout's last stage
routes that net again with the column blocked, and then the trunk. A project script
checks the trunk's routed width and layers.

Below the trunk buffer the clock tree step builds one tree from ``sg13g2_buf_2``,
``_4`` and ``_8`` (``sg13g2_buf_16`` at its roots), with clusters of up to eight
sinks. It is asked for 0.3 ns of skew, and the 0.6 ns target is judged on the routed
layout. The 1.0 layout holds 1,359 clock buffers. The other clocks' subtrees hang
behind their test clock muxes, whose second input is a ``clk`` net, so that in
shift the ``clk`` pad drives every domain:

============ ====================================================== ===================
clock        source in the 1.0 layout (um)                          sinks in func
============ ====================================================== ===================
``clk``      trunk buffer at 1,108.80, 1,115.10                     4,082 over the
                                                                    whole core
``adc_clk``  pad, a ``sg13g2_buf_16`` at the core's west edge       1,963 in the west
             (250.08, 1,224.72), then its mux at 422.40, 1,134.00   half, north of
                                                                    ``eq_ram``
``spi_sclk`` pad, then its mux at 756.48, 457.38                    56 above
                                                                    ``state_ram``
``llr_div``  divider flop at 1,831.68, 812.70, then its mux at      10, the LLR output
             1,954.08, 956.34 at the core's east edge               registers at the
                                                                    east pads
============ ====================================================== ===================

The divider flop's data loads hang behind a buffer of their own, so that the ``llr_div``
mux and that buffer are the only loads on its net and the fanout repair never puts the
mux behind a weak buffer. The ``adc_clk`` count includes the FIFO's port A clock mux at 875.52, 1,364.58 and
the 67 sinks behind it, with both FIFO macros' ``A_CLK``. The constraints define
``llr_div`` on the output of the divider's mux, because a generated clock on the
divider's Q pin stops the tree builder, and ``llr_clk`` on its port as edges 4, 6
and 8 of ``clk``, so that it rises on the falling ``clk`` edge 1.5 periods after each
``llr_div`` rise. The ``llr_clk`` flop is a scan flop behind an inverter. It is
placed about 130 um inside the core's east edge (1,846.56, 824.04), about 200 um in
from its pad, and drives the pad directly.

Five clock pins take the falling edge of ``clk``: the ``GATE_N`` pins of the four
lockup latches (``scan_lockup_2_0``, ``scan_lockup_2_1``, ``scan_lockup_3_2`` and
``scan_lockup_3_3``, ``sg13g2_dllrq_1``) and the inverter of the ``llr_clk`` flop.
The tree passes the falling edge 0.4 to 0.7 ns after the rising one at the slow
corner, so the clock stage moves each of these pins up its tree to a net nearer the
root that a tree buffer drives. A latch takes the net where the mean of its two edges
comes nearest the registers' rising edge, and moves with its tie cell to that net's
driver. The inverter stays at its place and takes only nets driven within 150 um. In
func the latches sit on ``clk`` (``scan_lockup_2_0``), on ``adc_clk``
(``scan_lockup_3_2``, and ``scan_lockup_2_1`` behind the port A clock mux) and on
``spi_sclk`` (``scan_lockup_3_3``). In shift all four are on ``clk``.

The targets are at most 0.6 ns of skew and at most 3.5 ns of insertion delay from the
pad at the slow corner. The project's clock check judges them for every clock in each
mode without derates, on the parasitics that the sign-off run writes for its slow
corner, which it extracts at maximum RC. Every sink is read at the edge that launches
its data. The check fails when that file is missing or unreadable, or when it leaves any
part of a clock net's wires without parasitics. It passed in the release 1.6 whole run
(clean checkout of commit ``800f741``):

============================ ======================= =============================
figure                       value                   mode
============================ ======================= =============================
``clk`` skew                 0.371 ns                shift, port A select at 0
``clk`` insertion delay      up to 2.274 ns          shift
``adc_clk`` skew             0.375 ns                func
``spi_sclk`` skew            0.316 ns                func
``llr_div`` insertion delay  2.993 ns                func
trunk                        Metal4 and Metal5,      every mode
                             0.400 um wide away
                             from the pins
============================ ======================= =============================

The ``llr_div`` insertion delay includes the divider flop and its mux, and is 0.507 ns
under its target. The ``adc_clk`` skew is the figure nearest its target, 0.225 ns under
it.

Spare cells
===========

Release 1.3 leaves spare gates in the base layers, so that a bug found after
tapeout can be mended by a metal-only ECO. The core is cut into 7 by 7 squares of
246.9 x 246.8 um, and every square whose area is at least 35% standard-cell rows
holds one group, placed at the row site nearest the square's centre. The rows
leave out the macros with their 10 um halos, the keep-out and the slivers between
macros, so 33 of the 49 squares hold a group. A group has these cells, all at drive 1:

==================== ===== =======================================================
cell                 count role
==================== ===== =======================================================
``sg13g2_nand2_1``   2     spare gate
``sg13g2_nor2_1``    2     spare gate
``sg13g2_inv_1``     2     spare gate
``sg13g2_mux2_1``    1     spare gate
``sg13g2_xor2_1``    1     spare gate
``sg13g2_a21oi_1``   1     spare gate
``sg13g2_dfrbp_1``   1     spare flop with reset, not in scan
``sg13g2_tiehi``     1     holds the inputs that want a 1
``sg13g2_tielo``     2     hold the inputs that want a 0
``sg13g2_antennanp`` 2     unconnected diodes for the ECO's antenna repair
==================== ===== =======================================================

One tie cell of each level would not do, because the 21 tied inputs of a group are
more than two tie cells may drive under the fanout limit of 8, so a group has a
second ``sg13g2_tielo``. Every input is tied to a level that holds its output still,
the flop's clock and data low and its reset inactive, and no output is connected.
A group is 15 cells and 167 um2, so the 33 groups add 495 cells and 5,509 um2.

The cells are named ``spare_<group>_<cell>`` (``spare_07_mux2``, ``spare_07_tielo_1``)
and their tie nets ``spare_<group>_<tie>_net``. They are inserted after global
placement and legalized with the rest. The gates, ties and nets are dont-touch from
then on, and the flop once the clock tree is built, because the tree builder stops on
a dont-touch register. Every step that would trip on them finds them by name and
counts them. The placement stage's setup check drops exactly one pin a group, the
flop's tied clock, which it lists as an unclocked register. The ECO stage's removal
of cells that drive nothing keeps them. The scan stitcher leaves the spare flops out
of the chains. These layout steps find the spares by name, while the scripts that read
a finished layout (the equivalence jobs, which remove unused spares from the netlist
first, the clock check, the spare table and the scan trace) decide by connectivity, as
`Metal-only ECO (release 1.4)`_ describes.

The spares are paid for by area recovery in the tree and ECO stages. Timing buffers
that placement and repair left on paths with over 1 ns of setup slack are removed
where the driver can take their loads, cells on such paths go to drive 1, and repair
then mends what that broke. Hold repair pads only the ends that miss its margin of
0.12 ns, where release 1.2 also padded ends that met it narrowly (1,290 buffers after
routing for 26 ends that missed). The release 1.3 layout has 720,221 um2 of cells,
6,085 um2 less than release 1.2 with the spares included, so utilization is 53.70%
with the spares and 53.51% without, against release 1.2's 53.90%.

A spare flop is clocked only by an ECO, from a leaf buffer of the tree with fewer
than eight sinks. The project's clock check reports the nearest such leaf for every
spare flop, and each lies within 250 um. The tie pins and places of the routed
layout are:

.. include:: spare_cells.rst

Metal-only ECO (release 1.4)
============================

Release 1.4 is the release 1.3 chip with one functional change made in metal. Release
1.3 is the tapeout base, so its base layers (everything below Metal1, the cells and their
places, the base-layer fill) count as fabricated. The change lived in ``eco/``:
``rtl.patch`` and ``tb.patch``, applied to a copy under ``build/eco``, and the scripts
that lay it on the rebuilt release 1.3 database. Release 1.5 carries the change in its
RTL and is laid out anew, so these scripts are no longer part of the build. They stay in
``eco/`` and run at commit ``5410fba``, the last with the release 1.4 build.

The change
----------

In the 1.3 RTL ``mbist_busy`` falls at edge M - 1, while the one-cycle ``mbist_done``
pulse is high, and ``mbist_done_flag`` is set at edge M. A STATUS read captured at M
therefore finds ``MBIST_BUSY`` and ``MBIST_DONE`` both at 0. After the ECO, STATUS bit 3
reads ``mbist_busy | mbist_done``, so the read at M sees BUSY 1 and DONE 0, and the
first read that sees BUSY 0 (at M + 1 or later) also sees ``MBIST_DONE``,
``MBIST_FAIL`` and ``MBIST_NO_ADC_CLK`` at their final values. The same holds at the
time-out end (S + 513, S + 514). The register file's internal busy, which decides the
acceptance of RESTART, ``MBIST_START`` and ``RX_ENABLE``, the tone-state replies, the
memory enables and ``irq``, is not touched. The interface states those conditions by
edge.

Where it lands
--------------

``spi_rdata[3]``'s D pin depends on busy along two paths: the STATUS value under
address 0x02, and ``tone_valid``, which selects the 0x8000 reply for all sixteen bits
and also feeds ``host_req``. ``eco/status_busy.tcl`` follows the busy register's output
through buffers and inverters, keeps the polarity of each net, and for every other pin
on those nets collects the registers that its logic reaches. The cut is the one pin
whose logic reaches ``spi_rdata[3]``'s D and nothing else. In the 1.3 netlist that is
``_49051_`` A1, an ``a22oi`` whose A2 is a decode of the request address alone, on ``net1948``,
which carries busy true. The shared select (``_48950_`` B, inverted busy) reaches 18
registers and is never a candidate.

A pin that takes busy true needs the OR as a ``nor2`` and an ``inv``. The gates come
from the spare group nearest the cut pin, group 17, whose nearest cell is 135 um away.
Its nearest ``nor2`` (``nor2_1``) and ``inv`` (``inv_0``) were passed over, because the
group's tie net enters the other pins of the group through their input pins, so their
tie wiring could not be cut without rerouting the tie net. The script tries the pairs
in order of distance and takes the first that the tie net can give up as plain
branches:

=================== ===== ========================= =========================
instance            pin   from                      to
=================== ===== ========================= =========================
``spare_17_nor2_0`` A     ``spare_17_tielo_0_net``  ``net1948`` (busy)
``spare_17_nor2_0`` B     ``spare_17_tielo_0_net``  ``mbist_done``
``spare_17_nor2_0`` Y     unconnected               ``eco1_status_busy_n``
``spare_17_inv_1``  A     ``spare_17_tielo_0_net``  ``eco1_status_busy_n``
``spare_17_inv_1``  Y     unconnected               ``eco1_status_busy``
``_49051_``         A1    ``net1948``               ``eco1_status_busy``
=================== ===== ========================= =========================

Before anything is routed, the cone of ``spi_rdata[3]``'s D in the reconnected netlist
is proved equal to the same cone of the patched RTL's synthesis, with the registers'
outputs as the cone's inputs (``scripts/cone.py``). The same proof fails with the OR
on the shared select (``make eco-cone-test``).

Wiring
------

The ECO changes Metal1 to Metal3 with Via1 and Via2 only. ``mbist_done`` and busy run
across the die on Metal4 and Metal5, so a touched net is never routed again. The branch
that served a moved pin is cut back to the point where it joins wiring that the
remaining pins need, and a straight wire that ran on past that point is shortened to
it (``eco/splice.py prepare``). Every other net is then made special, its wires fixed
shapes, and the router routes on Metal1 to Metal3 only the two new nets, the branch
from busy's existing wiring to the ``nor2``, and a stub from the ``nor2`` to
``mbist_done``. That stub ends on a pin drawn over ``mbist_done``'s Metal3 shape nearest
the cut pin, where the net arrives at the register file, because a router that routes
the whole net would lay it anew or join it through Via3. ``eco/splice.py join`` adds
the new wiring to the base DEF and fails if a held shape of a touched net moved or
if new wiring lies on another layer. The router's rule check and antenna check must
then find nothing on the joined layout. Diode insertion is off, and no antenna needed
mending.

The touched nets are the two source nets, the group's one tie net that lost pins, and
the two new nets, five in all. ``_49051_`` A1's old net is busy itself, so it adds none.
The finishing step runs again on the joined DEF, and fill comes out the same on every
layer that the ECO leaves alone.

The base check
--------------

The 1.3 base is fixed by ``eco/base``: the full SHA-256 of its routed DEF, and a
SHA-256 of each GDS layer of its sign-off GDS, computed from the shapes and
placements of every cell that holds the layer, free of header dates and cell order
(``scripts/gds_layers.py``). The ECO stage first rebuilds the base and stops unless
the DEF and all 65 layers match. The ECO's GDS may then differ from the digests on
Metal1, Via1, Metal2, Via2 and Metal3 only, fill included (``make eco-layers-check``),
and the compare fails on a copy with a box added on Metal4 or Activ.

Spares after the ECO
--------------------

The scripts that read a layout decide by connectivity which spares are left. A spare
gate or flop is unused when all its inputs are on tie nets and its outputs drive
nothing, a tie cell when it drives only inputs of unused spares, and a diode when it is
on no net. The base counts 495 unused cells. The ECO'd chip counts 493, with
``spare_17_nor2_0`` and ``spare_17_inv_1`` timed, proved and simulated as logic, and the
spare table in `Spare cells`_ lists what is left in each group.


Speed grade (release 1.7)
=========================

Release 1.7 adds a 130 MHz grade on a new full-layer revision. The same layout must
also meet 117.5 MHz, and nothing else of the chip changes: ``adc_clk``, ``spi_sclk``
and the scan clock keep their periods, and the port budgets, outline, pads, grid, IR
and EM limits, insertion delay and skew stay as they are.

==================================== ==================== ======================
figure                               117.5 MHz            130 MHz
==================================== ==================== ======================
``clk`` period                       8.51 ns              7.69 ns
``clk`` setup uncertainty            0.256 ns             0.231 ns
``llr_div``, ``llr_clk`` period      17.02 ns             15.38 ns
LLR clocks' setup uncertainty        0.511 ns             0.461 ns
hold uncertainty, every clock        0.05 ns              0.05 ns
sign-off configuration               ``plrx_chip``        ``plrx_chip_130mhz``
==================================== ==================== ======================

The constraints read the ``clk`` period and each clock's setup uncertainty from the
environment (``CLK_PERIOD_NS``, ``CLK_SETUP_UNCERTAINTY_NS``,
``LLR_SETUP_UNCERTAINTY_NS``, and ``ADC_CLK_SETUP_UNCERTAINTY_NS`` and
``SPI_SCLK_SETUP_UNCERTAINTY_NS`` at 1.2 and 1.5 ns in both grades), and stop when
one is missing. Each sign-off configuration sets them in its ``func`` and ``mbist``
modes, and make sets them for synthesis and layout, with ``GRADE=130`` for the
grade. The uncertainties are the table's figures and are never computed from the
period, because 3% of 7.69 ns rounds to 0.2307 ns, under the 0.231 ns required. Every
bound of one ``clk`` period in the crossings follows the period.

The testbench takes the period from ``+period_ns``. Every cycle count and every delay
in it that was chosen for 8.51 ns follows the period, and at 8.51 ns the stimulus and
the checks are as before. The ``backtoback`` case sends 1,288 samples a symbol at
26.43 ns, which is 4,000 cycles of 8.51 ns. At 7.69 ns the run takes a case at a
23.88 ns sample period instead, so that the chain again gets a symbol every 4,000
cycles.

A path that meets 8.51 ns with slack S meets 7.69 ns with about S - 0.80 ns, which is
0.82 ns of period less 0.025 ns of uncertainty. The grade is closed at the worse of the
flow platform's cell Liberty, which the sign-off uses, and the kit's own revision,
which the hand-off views use. Setup and hold must be at least 0 at both, with an aim
of +0.10 ns in every mode and corner. The census of a placed trial lists every path
class that misses the aim before any fix (runs, speed grade census).


Clock-offset tolerance
======================

The receiver does not track the transmitter's sample clock (design review,
DR-11). A relative offset f turns tone k by 2 pi k (1,024 + G) f / 1,024 radians
per symbol, which is 3,825 f on tone 484 at G = 264. The equalizer takes its
reference from the mean of the two estimation symbols, so data symbol d is turned
by (d + 0.5) times that against it. A square constellation with m bits on an axis
moves its outermost point across a decision boundary after about 1 / (2^m - 1)
radians, which for 256-QAM is 1/15 rad (3.8 degrees). That bound gives about
1.1 ppm for 16 data symbols at 256-QAM. The window also slides by
(1,024 + G) f samples a symbol, which at such offsets stays well inside the
16-sample back-off.

The tolerated offsets are those of the reference model's sweep (Reference model,
Clock offset). Every tone carries the same loading, G = 264, the channel is flat
and noise-free, and each entry is the largest offset, found to within 2%, at
which no data symbol of the frame has a slicer error. Only a slower receiver
clock was swept.

====== ============= ============== ==============
bits   4 symbols     16 symbols     64 symbols
====== ============= ============== ==============
1      88 ppm        25 ppm         6.3 ppm
2      42 ppm        12 ppm         3.2 ppm
3      21 ppm        6.0 ppm        1.6 ppm
4      17 ppm        4.7 ppm        1.2 ppm
5      8.7 ppm       2.5 ppm        0.60 ppm
6      7.4 ppm       2.1 ppm        0.54 ppm
7      3.8 ppm       1.0 ppm        0.26 ppm
8      3.4 ppm       1.0 ppm        0.23 ppm
====== ============= ============== ==============

With noise added 10 dB above each loading's threshold, the same document finds
0.4 to 1 times these figures. Longer frames were not swept.
Because the turn grows with d + 0.5, a 255-symbol frame should tolerate about a
quarter of the 64-symbol column (about 0.06 ppm at 256-QAM), which is an estimate
and not a run.
