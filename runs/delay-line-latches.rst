==================================
Delay line of latches, release 1.6
==================================

The release 1.6 whole run of ``2d8d5de`` passed the sign-off but not the floorplan
check: the routed design filled 55.86% of the frozen core, against the check's window
of 51 to 55% around the 53% of the requirements (runs, whole run, release 1.6). The
cause is the correlator's delay line. At lag 128 it holds 128 + W samples of 12 bits,
2,448 flip-flops at W = 76, 768 more than release 1.5's, and the layout makes every one
a scan flop of 63.5 um2. Each layout below is a development build on the released
floorplan at four threads, judged by the floorplan check and, once it routed, by the
clock check on the sign-off's slow-corner parasitics.

Plain flops in the shift registers
==================================

Each of the line's twelve bit lanes is a shift register of 204 flops on the line's gated
clock, which runs in shift, so a lane is a piece of scan chain as it stands. The trial
kept 2,436 of the flops as ``sg13g2_dfrbpq_1`` (49.0 um2) and stitched each lane in at
its first flop (a patch of the scan stage and the chain checks, not kept). The scan
shift passed, and a chain cut inside a lane failed it as it must. The placed design fell
from 54.97% to 53.66%, but the routed one only to 55.77%: a flop-to-flop link without
the scan flop's multiplexer has about +0.07 ns of hold slack at the fast corner (from
``line[1488]`` to ``line[1500]``: clock to Q 0.113 ns, hold -0.016 ns, uncertainty
0.050 ns, reconvergence -0.081 ns against 0.087 ns of derate), under the 0.10 ns that
the plan keeps, and the hold repair put a delay cell on nearly every link:

================================ ============ ============
cells against release 1.6        count        area (um2)
================================ ============ ============
``sg13g2_sdfrbpq_1``             -2,447       -155,394
``sg13g2_dfrbpq_1``              +2,436       +119,337
``sg13g2_dlygate4sd1_1``         +1,548       +22,470
``sg13g2_buf_1``                 +1,503       +10,908
``sg13g2_buf_2``                 +370         +3,357
================================ ============ ============

Latch rings
===========

The line now keeps its taps in registers and the samples between them in four rings
of 12-bit latch words with reset (``pre_delay``, ``sg13g2_dlhrq_1``, 27.2 um2 a bit).
At each advance the word under a ring's pointer opens for the high phase through its own
clock gate and takes the sample that the ring's input register launches at that edge,
and the output register takes the word after the pointer. The sample reaches the word
after it has opened, so the latch borrows that time, and the timer reports the word's
input at 0 ns of slack::

    u_core/u_pre_corr/u_output/ring[11].store[0].u_latch/u_cell/D (sg13g2_dlhrq_1)    2.18    2.18    0.00 (MET)
    time borrowed from endpoint 1.926, max time borrow 20.290

Four ways of giving the words a settled input were laid out. Each put a falling edge
into ``adc_clk``'s tree, or hid the timing from the timer:

- A gate behind an inverter for each word, which opened the word in the low phase. The
  tree brings the falling edge 0.4 to 0.6 ns after the rising one at the slow corner, and
  the words opened 0.67 ns after the earliest ``adc_clk`` register. The tree builder also
  slowed the whole ``clk`` tree to balance the 203 gates, and ``llr_div`` insertion rose
  to 3.630 ns.
- A register on the falling edge of the line's clock ahead of each ring. The tree
  builder split its inverter into copies behind buffers, and the flops read up to
  2.40 ns, 0.64 ns after the earliest ``adc_clk`` register.
- The same register on the falling edge of ``adc_clk`` with an enable: 0.63 ns of
  ``adc_clk`` skew, and the falling-edge flops at the chains' heads brought lockup
  latches that took ``clk`` skew in shift to 0.76 ns.
- Two registers loading in turn, one for the words of even index and one for the odd.
  The timer cannot see that a register's words open only at the advance after it loads,
  so the words borrowed as before.

The rings therefore keep the first scheme, and the specification gives the setup figures
of the flip-flop paths beside the time that the words borrow.

The clock stage also changed. Its search for falling-edge flops moves the input of each
such flop's inverter up the tree, and the tree builder had copied the ``llr_clk`` flop's
inverter behind buffers of its own, which the search did not climb (``clk`` skew 0.635 ns
in one layout). The spare flop of the northeast group found no leaf with room within
250 um, since the words filled every leaf near it; the spare flops now join ``clk`` while
the tree is built and go back to their tie cells after, which leaves each a leaf with
room.

The correlator unit test checks C, E, P and the FIFO words sample for sample against the
reference model at W = 64, 32 and 96 and at 76 and 44 on every version, and the twelve
bench runs pass at 8.51 ns.

Figures
=======

=============================== ========= ======== ======== ======== ======== ========
layout                          placed    routed   clk      adc_clk  llr_div  clock
                                                   skew     skew     (ns)     check
                                                   (ns)     (ns)
=============================== ========= ======== ======== ======== ======== ========
release 1.6 (whole run)         54.97%    55.86%   0.579    0.307    3.395    pass
plain flops in lanes            53.66%    55.77%   not run  not run  not run  not run
rings, low-phase gates          53.27%    54.31%   0.655    0.666    3.630    fail
rings, line_clk fall register   not read  54.43%   0.643    0.639    3.319    fail
rings, adc_clk fall register    not read  54.45%   0.763    0.629    3.208    fail
rings, registers in turn        not read  54.67%   not run  not run  not run  not run
rings, high phase (kept)        53.45%    54.50%   0.371    0.375    2.993    pass
=============================== ========= ======== ======== ======== ======== ========

Skews are the worst of the clock check's modes. The last row's sign-off figures are those
of the whole run (runs, whole run, release 1.6).
