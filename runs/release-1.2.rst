======================
Whole run, release 1.2
======================

Release 1.2 is a functional change on the released floorplan. The inverse channel
estimate is stored in block floating point (design review DR-22, DR-30, DR-34), the
map and the thresholds are taken at frame detection with ``MAP_COMMIT`` and the new
``THR_COMMIT`` (DR-31, DR-32, DR-35), tone accesses are refused while the tone state
is not valid, a RESTART at the end of MBIST clears ``NEED_RESTART``, the new
``LLR_DONE`` marks a frame's last LLR byte, and MBIST gives up after 512 cycles when
``adc_clk`` has stopped (DR-33). The layout was rebuilt from synthesis on release
1.1's floorplan.

Release 1.2 was built from a clean checkout of commit ``9529f9a`` into an empty build
folder, beside the locked limits, on this machine at four threads:

* ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to
  the bonded, filled GDS, ran the whole sign-off with ``--record``, and then the
  project's own checks and the hand-off views. It took 109 minutes, with other runs
  sharing the machine. The recorded figures equal the committed ones.
* The checkout was then moved on to commit ``86a892b``, which changes only the views'
  read-back, its test cases, one testbench test and the verification plan. No stage of
  the layout was redone, since none of its inputs changed. On that build,
  ``signoff run signoff/plrx_chip.toml --release -j 6 --out build/signoff/release``
  ran (48 minutes), then ``make views-check`` and ``make views-check-test``.
* ``make extra-drc`` and ``make strict-antenna`` ran on the same build's GDS.

The routed DEF is byte for byte that of the earlier clean build of ``d1436f7``
(SHA-256 ``40003d6f...``).

Verdicts
========

::

    make signoff:   SIGNOFF PASS plrx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:      SIGNOFF PASS plrx_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    extra rules:    PASS  drc  3 of 3 items passed, 8210 s  (make extra-drc, density included)
    strict antenna: rules in the report: 31, markers: 0

Both runs compared the lock (2 of 2 items). ``record`` passed in the release run (18
of 18 figures). Mutants caught 26 of 30 and 18 of 20 in the whole run, on the bench
of ``9529f9a``, and 27 of 30 and 18 of 20 in the release run, on the bench of
``86a892b`` with the divider's test. Coverage reached 100% of lines and branches in
both. The survivors are listed with their reasons in the verification plan.

The first whole run of release 1.2, on a clean checkout of ``d1436f7``, failed on
mutants alone (25 of 30). The tests for the rounding-stage and divider survivors were
added after it.

The project's own checks that ``make signoff`` runs after the sign-off::

    floorplan check: PASS
    floorplan compare: PASS, the floorplan is the released one
    the floorplan compare fails on a moved macro and a mirrored pad, as it must
    FAIL: a bond pad opening lies 20.70 um from the seal ring, 25.0 um at least
    clock check: PASS
    EM and IR check: PASS
    PASS: scan shift through 4 chains
    PASS: every output known from 1 ns into a 100 ns reset through 20.0 us after it
    PASS: MBIST on the netlist, the time-out with adc_clk stopped, then all eight macros pass

The bond pad line is the seal ring test on its bad input, where it must fail. In that
run ``make views-check`` still had the read-back of ``9529f9a`` and failed in shift, with
``scan_out[1]`` and ``scan_out[3]`` 0.12 to 0.146 ns below the sign-off's setup slack.

Hand-off views
==============

The cause of the shift difference was the cell Liberty. The views are timed with the
kit's Liberty, and the sign-off with the flow platform's copy, an older revision. On
the 15 ns path from ``scan_en`` through the gate of ``scan_out[1]`` and its pad, flat
timing of the routed chip at the slow corner gave these setup slacks::

    Liberty      parasitics    scan_out[1] fall
    kit          views         3.318 ns
    kit          sign-off      3.300 ns
    platform     views         3.491 ns
    platform     sign-off      3.473 ns   (the sign-off's figure)

The read-back now judges the models against the flat timing of the views' own
netlist and parasitics, and the views against the sign-off with the sign-off's
Liberty revision, each within 0.1 ns. On commit ``86a892b``, on the clean build::

    views: revision slow shift: 8 port checks against the sign-off, largest difference 0.018 ns (scan_out[1] setup), tolerance 0.1 ns
    views: model slow func: 39 port checks against the netlist, largest difference 0.065 ns (adc_data[10] setup), tolerance 0.1 ns
    views: model slow shift: 4 port checks against the netlist, largest difference 0.047 ns (scan_out[3] setup), tolerance 0.1 ns
    PASS: every view read back, 28 sessions
    the read-back fails on every broken copy, as it must

A new case doubles the slow parasitics' capacitance, and the comparison with the
sign-off fails on it.

The change and its tests
========================

Each of the seven changes and each of DR-30 to DR-35 has a test inside the twelve
runs of the testbench, listed with its failing line on the release 1.1 RTL in the
verification plan. The tone unit testbench adds directed tones (H = (255, 16) of
DR-30, the two estimates of DR-34, \|H\| = 1 and H = 0), and the reference model's
tests sweep the inverse over every H with components up to 20,480 (1,677,803,520
values). The block floating point estimate on the model's notch and faded cases:

======================================== ========================= =========================
figure (model, same samples)             release 1.1               release 1.2
======================================== ========================= =========================
notch, tone 200: \|G H / 2^18 - 1\|      0.085                     0.0005
notch, tone 200: map 1, error sum        5, 524                    6, 343
notch, tone 330: Y / 1,024 p             0.453                     0.967
notch, tone 330: map 1, error sum        0, 19,680                 6, 435
faded: tones with G H off by over 1%     124                       0
faded: mean \|Y / 1,024 p\|              0.971                     1.001
======================================== ========================= =========================

A noise-free tone in the notch is not within 1% of its point. Its equalizer is within
0.1% of 1,024 X / H, but the chain's own estimate H is 3 to 6% off the true channel
there (tone 200 reads H = (9, 26) for (8.90, 26.88)), so tone 200 reads 1.040 + 0.039j
and tone 330 0.967 - 0.033j of its point. The model's test of the 1% figure is kept as
an expected failure (``test_notch_tone_within_one_percent_of_its_point``), and the
case checks the figure that the inverse can meet instead.

The MBIST netlist check now starts with the receiver's FIFO running, stops
``adc_clk`` and disables the receiver, and expects the time-out before the full march.
The release 1.1 netlist fails it::

    FATAL: tests/netsim/mbist_tb.sv:150: FAIL: no MBIST time-out with adc_clk stopped, STATUS 000c

Scope of the change
===================

``make scope-equivalence`` proved the 23 modules that the change leaves alone equal
to their release 1.1 RTL, both ways (tools/equivalence.rst). The touched modules are
``tone_pass``, ``reg_file``, ``frm_ctrl``, ``mbist_ctrl``, ``demap`` and
``plrx_core``. ``llr_out`` and ``noise_map`` keep their 1.1 text.

The floorplan is release 1.1's
==============================

``make check-floorplan-release`` compares the floorplan stage and the clk trunk's
root buffer with the record of release 1.1's floorplan stage
(``signoff/release-1.1-floorplan.json``, written from the 1.1 build by
``scripts/floorplan_compare.py extract``): die, 541 rows, tracks, the 265 fixed pad,
pad filler, corner and macro instances with their orientations, 45 pins, 9 keep-out
blockages, the power grid of 45 special nets, and the trunk buffer's place::

    floorplan compare: 265 fixed instances, 45 pins, 541 rows, 9 blockages, 45 supply nets, clk trunk against signoff/release-1.1-floorplan.json
    floorplan compare: PASS, the floorplan is the released one

The bond pads follow the pad cells, so they stand where they stood. ``make
check-floorplan-release-test`` moves ``eq_ram`` by one site and mirrors the ``irq``
pad in a copy, and the compare fails on both.

The tone pass's new stage
=========================

At placement, in the func mode at the slow corner with scan, the clock gates, 5% OCV
and the 3% uncertainty in (before the tree, ideal clocks), the tone pass's worst
setup endpoint has +1.18 ns, on the existing product and split multipliers. The
normalization's shift amount, the new stage's worst, has +1.30 ns::

    u_core/u_tone_pass/u_product/second_low[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    6.71    1.18 (MET)
    u_core/u_tone_pass/u_product/second_low[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    6.71    1.18 (MET)
    u_core/u_tone_pass/shift_amount[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.92    6.62    1.30 (MET)
    u_core/u_tone_pass/shift_amount[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.92    6.61    1.31 (MET)

The clock tree
==============

The tree was built again on the new netlist from the same trunk. The whole run reads a
skew of 0.500 ns against 0.6 ns (0.100 ns of margin) and an insertion delay of 3.198 ns
against 3.5 ns (0.302 ns), against 0.578 and 3.368 ns in release 1.1. The project's
clock check reads at most 0.490 ns of skew in a mode (``adc_clk`` in func), with the
trunk at 0.400 um wide and 0.420 um apart on every segment.

Before and after
================

================================ ========================= =========================
figure                           release 1.1               release 1.2
================================ ========================= =========================
RTL                              ``212eb87``               ``9529f9a``, ``86a892b``
whole sign-off                   PASS, 29 passed           PASS, 29 passed
release run                      PASS, 30 passed           PASS, 30 passed
logic cells (size check)         32,077                    32,660
synthesized cells                33,281                    33,955
utilization                      53.28%                    53.90%
cell area                        707,919 um2               726,306 um2
setup / hold slack               +0.878 / +0.140 ns        +0.829 / +0.136 ns
clock skew / latency             0.578 / 3.368 ns          0.500 / 3.198 ns
chain time per symbol            3,472 cycles              3,474 cycles
static drop VDD / VSS            0.373% / 0.434%           0.399% / 0.435%
power at the workload            42.9 mW                   44.0 mW
worst EM margin                  56.3% (followpin)         53.5% (VSS followpin)
density Metal2                   37.98%                    38.01%
mutants, all / control           27 of 30 / pass           27 of 30 / 18 of 20
coverage, lines / branches       100% / 100%               100% / 100%
scan chains                      1,524 x 3, 1,523          1,582 x 3, 1,581
MBIST on the final netlist       10,238 cycles             time-out, then 10,238
kit's extra DRC rules            pass (7,222 s)            pass (8,210 s)
strict antenna deck              no marker                 no marker
views-check                      pass                      pass
================================ ========================= =========================

The DRC (main rules and density) and LVS passed in the whole run on the bonded GDS, with
0 router violations and 0 antennas. Metal2 density, 38.01% against 35%, keeps the
smallest margin.

Open: LVS of the hand-off views against the GDS; the hand-off models' hold at the
outputs; pin labels on the bond pads; clock skew margin and Metal2 density margin; fault
cases of the project's own under ``[[fault]]``. These are left for the next release.
The testbench's runs take about a minute together, over the 40 s that the sign-off
advises.
