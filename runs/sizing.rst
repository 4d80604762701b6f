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
