======================================
Release 1.5, first step: bench and SDC
======================================

The grade planned here as release 1.5 is now release 1.6, since release 1.5 became the
revision that mends the receive chain (runs, Whole run, release 1.5).

Release 1.5 brings a 130 MHz grade (``clk`` at 7.69 ns). Before the grade can be closed
the testbench has to run at that period and the constraints have to carry the grade's
figures, while the head stays release 1.4. This record covers those two changes, the
checks that show release 1.4 unchanged by them, and the whole run of the step's commit.
The path census of the grade's trial has its own record (runs, speed grade census).

Constraints
===========

The constraints used to hold 8.51 ns, 0.256 ns and 0.511 ns as numbers, and every
crossing bound of one ``clk`` period as 8.51. They now read the period and each setup
uncertainty from the environment, and stop when one is missing. The sign-off
configurations set them in their ``func`` and ``mbist`` modes, and make exports the
same figures to synthesis, layout and the own checks, chosen by ``GRADE``. The chip
select bound is 20 ns plus the period.

To show that 117.5 MHz is untouched, OpenSTA read the old and the new constraints of
each mode (``func``, ``mbist``, ``shift`` and the flow's) on the release 1.3 netlist and
wrote them back with ``write_sdc``. The four pairs were equal, line for line. With the
grade's figures the only lines that change are the ``clk`` period, the three setup
uncertainties and the one-period bounds (7.6900). Without the variables, reading
``func.sdc`` stops with ``constraints: CLK_PERIOD_NS is not set``.

A development build of commit ``07bb8c8`` then rebuilt the release 1.3 base from an
empty folder and matched its digests, and the ECO laid on it gave LEF, Liberty and SDC
views equal to the committed ones::

    base check: DEF build/flow/final/plrx_chip.def equal, SHA-256 4c6e81530c41dc95891bfd98fd67ca5ed567a17cac280a96a3f1459c40d1990d
    gds layers: PASS: all 65 base layers equal
    base check: PASS: the DEF and every GDS layer equal the release 1.3 base

On that build the sign-off's ``timing``, ``crossings``, ``rebuilt`` and ``faults`` groups
of ``plrx_chip_eco1`` passed (11 passed, faults 7 of 7). The views' read-back in the
faults check reads the source constraints outside a mode, so its command now sets the
configuration's figures itself.

Testbench
=========

``find_clear_end`` probed first at cycle 150 after RESTART, which needs more than
8.17 ns a cycle. The first probe now goes six cycles after the earliest cycle that the
RESTART write's 50 ns tail and a read's 1,175 ns advance allow: 150 at 8.51 ns and 166
at 7.69 ns. Runs at 7.0 and 6.5 ns showed a second fault, a ``rst_n`` edge on a ``clk``
edge, which the monitors judged by whichever process ran first. One such meeting occurs
at 7.69 ns and none at 8.51 ns. ``rst_n`` is now driven through one function that
records the edge, and the monitors judge from the next ``clk`` edge. The backtoback run
takes the case whose symbols reach 4,000 cycles at the run's period, which is the new
23.88 ns case at 7.69 ns (1,288 x 23.88 / 7.69 = 3,999.7 cycles). Every other cycle
count and delay was read against the runs at 7.69 ns and left as it was (verification
plan, Top-level testbench).

The twelve runs of ``tb/run.sh`` (seed 1), on the development tree of the change:

=========================================== ========= ========= ==========
sources                                     8.51 ns   7.69 ns   runs' time
=========================================== ========= ========= ==========
release 1.3 RTL with ``tb/``                12 of 12  12 of 12  63 s each
patched copy with the patched testbench     12 of 12  12 of 12  55 s, 58 s
=========================================== ========= ========= ==========

At 8.51 ns the logs of all twelve runs equal those of the old testbench on both trees,
including the figures (3,474 symbol cycles, data from 1,084,963 to 1,400,293 ns), the
clear pass's end at 515 cycles and the MBIST time of 10,252 cycles.

The sign-off's function checks of ``plrx_chip`` at 8.51 ns, on the development build
at commit ``7126d0a`` (``--only function``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     10 of 10 items passed, 1228 s
    PASS  bench        17 of 17 items passed, 1238 s
    PASS  gatesim      24 of 24 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 1879 s

Lines and branches are at 100%, and mutants at 27 of 30 and 18 of 20, with the five
survivors of release 1.4. The runs took 33.8 s there. The same checks of
``plrx_chip_eco1`` ran in the whole run below.

CI
==

A CI trial of ``7126d0a`` (``.ci/run`` on a clean clone, empty ``HOME``) passed in
2,214 s, 30 minutes of it in the function checks and the runs at both periods one after
the other. CI now gives the function checks eight cores and runs the testbench beside
them. The trial of ``e678d2b`` passed in 1,437 s, while the whole run shared the
machine.

Whole run
=========

A clean clone of commit ``e678d2b`` beside the locked limits, in an empty build folder,
ran ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from 08:31 to 10:52, while the CI
trial shared the machine for its first 25 minutes. The base matched its digests, the ECO
was laid on it again, and the sign-off passed::

    base check: DEF build/flow/final/plrx_chip.def equal, SHA-256 4c6e81530c41dc95891bfd98fd67ca5ed567a17cac280a96a3f1459c40d1990d
    base check: PASS: the DEF and every GDS layer equal the release 1.3 base
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       15 of 15 items passed, 272 s
    PASS  sdc          34 of 34 items passed, 2778 s
    PASS  bench        17 of 17 items passed, 3162 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 3419 s
    PASS  mutants      2 of 2 items passed, 4082 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 981 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS plrx_chip_eco1: 32 passed; not applicable: levels, record

The record it wrote equals the committed ``runs/signoff.csv``: setup +0.853 ns, hold
+0.112 ns, 43.70 mW and a cell area of 720,221 um2, as in release 1.4. Mutants are 27 of
30 and 18 of 20, and lines and branches 100%. The project's own checks then passed on the
same build: the layer compare, the base check's and the cone proof's tests, the STATUS
tests on both RTLs, the spare count (493 of 495 unused), floorplan and released
floorplan, bond pads, clock, EM and IR, the views' read-back (32 sessions) and netlist
proof, and scan shift, four-state reset and MBIST on the hand-off netlist. The repeated
runs took 53 s there, against 33.8 s in the function check of ``plrx_chip`` on a quieter
machine, so the 40 s advised is still not met every time.

Not run or not checked
======================

* The grade itself is not closed, and no fix for the census was tried.
* The testbench ran at seed 1 for the final version. The seed sweep at 7.69 ns (seeds
  1 to 27 for spi and resets, 1 to 7 for the rest) ran on the version with only the
  first probe changed.
* No sign-off ran at 7.69 ns except the timing group on the census trial, since the
  grade has no design description at that period yet.
