=====================================================
Frame start on the sample after a frame's last window
=====================================================

A frame whose start sample n_s is the sample right after the last window of the
frame before (e + 1, with e the window's last sample) was never detected when that
window began on the second sample of a FIFO word. ``FRAME_COUNT`` rose by one for
the pair and nothing of the second frame was streamed. The same frames were found
with the other pairing. Frame control has to search again from the sample after the
last window (reference model, Where the specification is silent), and the outputs
must not depend on the pairing (specification, Frame control).

Cause
=====

A window that starts on an odd sample is loaded with one priming pop of one word
and then 256 pops of two words. The last word popped holds x[e] in bits 11:0 and
x[e + 1] in bits 23:12, with the frame-start flag of x[e + 1] in bit 27. After the
last window ``frm_ctrl`` went back to the search, whose first pop takes the word
after that one, so the flag was never looked at. A window on an even sample ends
with x[e] in bits 23:12, and x[e + 1] is the first sample that the search pops.

Fix
===

The last load pop of a last window with an odd start is tagged (``pop_tail``,
delayed by ``tail_d1`` and ``tail_d2`` like the other pop tags). The pop is issued
as ``load_left`` goes from 1 to 0, the state enters the search one cycle later, and
the pop's words reach the flag test in the cycle after that, in which no pop is in
flight and the search would issue its first pop. The flag test then reads bit 27
of the second word alone, since bit 26 flags x[e] inside the window, and takes it
as a flag in the second word of a search pop (odd, with no word of the pair after
it), so the skip to the next frame's first window is counted as before. A flag
found there goes ahead of the first search pop. RX_ENABLE low still takes the
receiver to the drop before any flag is tested, and a restart clears the new tags
with the others. The change adds three flops. Windows on an even sample need nothing, and
the last window is the only way from a load back to the search.

Test
====

The preamble run plays the new adjacent case after the preamble case (reference
model, Test cases). Frames 2 and 4 start on the sample after the last window before
them, at samples 5,017 and 12,894, and that window's last sample is the first
sample of its word for frame 2 (5,016) and the second for frame 4 (12,893), paired
from the first sample of the case. Whichever sample capture starts on, one of the
two starts in the word that holds the last sample of the window before it. The
bench reads ``FRAME_COUNT`` once each of these frames' first window has been played.

Runs
====

Every run below used ``tb/run.sh`` or the built binary of its folder, on this
branch's testbench and cases. "Present RTL" is commit ``fa2fd30``.

=================================== ====================================== ==================
run                                 present RTL                            mended
=================================== ====================================== ==================
preamble, 8.51 ns, seed 1           ``BENCH FAIL register 13 reads 0004,   ``BENCH PASS``
                                    expected 0005 (FRAME_COUNT with
                                    adjacent frame 4 detected)``
preamble, 7.69 ns, seed 1           ``BENCH FAIL register 13 reads 0002,   ``BENCH PASS``
                                    expected 0003 (FRAME_COUNT with
                                    adjacent frame 2 detected)``
preamble, seeds 1 to 6, both        12 of 12 fail, on frame 4 at 8.51 ns   12 of 12 pass
periods                             (frame 2 at seed 4) and on frame 2 at
                                    7.69 ns
the other eleven runs, 8.51 ns      pass                                   pass, logs equal
                                                                           to those of
                                                                           ``5410fba``
``make bench-periods``              not run                                48 of 48
frm unit bench                      PASS                                   PASS, same logs
=================================== ====================================== ==================

The sign-off's function checks of ``plrx_chip_eco1`` on the mended tree (``--only
design,bench,coverage,mutants -j 4``, 17 minutes) passed design (14 of 14), bench
(the twelve runs in 19.0 s by the simulator's own times), coverage (lines 1,755 of
1,755, branches 1,015 of 1,015) and mutants (27 of 30 and 18 of 20, with the five
survivors of the verification plan). No drawn mutant fell on the new logic.
``pop_tail`` stuck at 0 is the present RTL, which the preamble run fails. The
model's tests pass with the new case (48, with the listed expected failure of the
notch case). On this machine the preamble run took 0.85 to 1.04 s without the
adjacent case and 1.51 to 1.73 s with it (three runs each, one at a time), and its
simulated time went from about 2.2 ms to about 3.0 ms.

Not checked
===========

The runs above were made before the mend joined the release 1.5 detector, on a tree
that still built the release 1.4 ECO. The release 1.5 layout's netlist runs the
twelve runs in its whole run (runs, Whole run, release 1.5). The frm unit bench
places its nearest flag seven samples after a last window, so it does not show the
fault, and it was left as it is.
