=============================
Sizing the correlator window
=============================

The specification makes ``CORR_WINDOW`` (32 to 96, even) the sizing parameter and
asks for the window that brings the chip nearest 32,000 cells. We count standard
cells in the synthesized netlist without buffers (``sg13g2_buf_*``,
``sg13g2_dlygate*``), pads and macros, which is how the sign-off's size check
counts logic cells. Each row is one synthesis of the same RTL (commit after
``noise_map``'s map 0 clamp) with ``constraints/func.sdc`` at 3 threads, made with
``make synth FILE_LIST=... SYNTH_DIR=...`` on a copy of ``rtl/`` with the
parameter's default changed.

========== ================ ================= =========================
window     standard cells   without buffers   note
========== ================ ================= =========================
40         32,538           31,460
48         32,756           31,702
64         32,794           31,713            first full synthesis
72         33,129           31,919
76         33,107           32,016            chosen
80         33,349           32,184
96         33,374           32,300
========== ================ ================= =========================

The counts move by about 20 cells per sample of window, with a noise of about 100
cells from one synthesis to the next, so 76 is the nearest within that noise. An
earlier synthesis of the RTL as first integrated, with several exceptions missing
from the constraints, gave 34,402 cells (33,265 without buffers) at a window of 64.

The window also sets the frame detector's margin against a false preamble (the
design review, DR-27): the model took 26 of 200 random false preambles at 32 and
none at 64, so the larger window helps there too.

Release 1.2
===========

The release 1.2 change adds the block floating point inverse, the threshold set and
the control changes, and we counted the cells again at its first synthesis, of the
RTL of commit ``a4d2613`` with ``make synth`` at 4 threads:

========== ================ ================= =========================
window     standard cells   without buffers   note
========== ================ ================= =========================
76         33,914           32,662            release 1.2 RTL
76         33,107           32,016            release 1.1 RTL, above
========== ================ ================= =========================

The count without buffers lies 2.1% above 32,000, inside the 3% within which the
window stays, so ``CORR_WINDOW`` stays at 76. The change cost 646 cells, against an estimate
of about 1,000 made for it. A synthesis of ``tone_pass`` alone grew by 59 cells. The
rest was not counted module by module. The register file's 144 working threshold
flip-flops, each with a load multiplexer since the library has no enable flip-flop,
should be most of it.

Release 1.6
===========

The release 1.6 detector correlates at lag 128, so its delay line holds 128 + W samples
instead of 64 + W, and it keeps a third running sum. We counted the cells at the first
synthesis of the RTL of commit ``161aa38`` (``make synth THREADS=2``), with
``CORR_WINDOW`` set in ``plrx_chip`` and ``plrx_core`` of a copy for the other windows:

========== ================ ================= =====================================
window     standard cells   without buffers   note
========== ================ ================= =====================================
44         35,456           34,177            smallest supported window
58         35,606           34,311            smallest with none of 3,000 false
                                              preambles taken in the model's scan
76         35,697           34,517            the chip
96         35,848           34,648            largest window
76         34,434           33,241            release 1.5 RTL (lag 64)
========== ================ ================= =====================================

The change costs 1,276 cells at W = 76, and the window now moves the count by only about
11 cells a sample. No supported window comes within 6.8% of 32,000, and going from 76
to 44 would save 340 cells (1.0%) while the model's scan takes 15 of 3,000 false
preambles there against none at 76 (runs, false preambles and echoes at lag 128). So
``CORR_WINDOW`` stays at 76, and the count lies 7.9% above the estimate.

With the delay line in latch rings (runs, delay line of latches), the first synthesis of
commit ``800f741`` in its whole run gives 39,250 standard cells, 37,524 without buffers,
at W = 76: 3,553 more than with the line in flip-flops, because each word of the rings
adds a clock gate and a share of the read multiplexer to its twelve latches. Other
windows were not synthesized with the rings. The rings hold 131 + W words, so each
sample of window adds one word, about 25 cells, and by that count W = 44 would lie near
36,700 cells without buffers, still about 15% above the estimate. ``CORR_WINDOW`` stays at 76 for the false preambles.
