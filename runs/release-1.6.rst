======================
Whole run, release 1.6
======================

Release 1.6 is a new full-layer revision on the released floorplan. Its RTL changes the
preamble detector alone: the correlation at lag 128 and the confirmation 4C < -(E + P)
(design review, DR-51; runs, false preambles and echoes at lag 128). The layout was
built twice, and the first whole run changed the layout's last stage.

Runs
====

Each whole run was a clean checkout in an empty build folder, beside the locked limits,
on this machine at four threads, with ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``:

============= ============================== =========================================
commit        sign-off                       own checks
============= ============================== =========================================
``22d85f8``   SIGNOFF PASS, 31 passed        failed: the clock check (two pieces of the
                                             trunk against Metal4's direction) and the
                                             floorplan check (utilization 55.86%)
``2d8d5de``   SIGNOFF PASS, 31 passed        all passed but the floorplan check
                                             (utilization 55.86%)
``800f741``   SIGNOFF PASS, 31 passed        all passed (utilization 54.50%); the kit's
                                             extra DRC rules, not run then, find two
                                             M2Fil.b markers in its GDS
``d3c71c0``   SIGNOFF PASS, 31 passed        all passed (utilization 54.50%); the fill
                                             keeps its spacing, and the kit's extra
                                             rules find no marker
============= ============================== =========================================

First whole run
===============

The sign-off passed, with setup +0.750 ns, hold +0.105 ns, 785,223 um2 of cells and
45.55 mW. Two own checks failed:

- The clock check: the ``clk`` trunk stepped from x = 1,119.36 um to 1,118.88 um at
  y = 893.34 um and to 1,119.84 um, the column of its pin, at y = 949.62 um, round
  ``_18771_`` and a clock leaf net, and never came back::

      FAIL: trunk wire of clknet_0_clock_root9059 on Metal4 at 1118.68, 893.14 runs against the layer's direction
      FAIL: trunk wire of clknet_0_clock_root9059 on Metal4 at 1118.68, 949.42 runs against the layer's direction

  The layout's last stage looked only for out-and-back detours, pairs of jogs between
  the same two columns, and found none. It now takes every vertical piece of the trunk
  that wrong-way pieces join into a run and that lies off the column holding most of the
  run's length, moves the nets in that column with the column blocked, and routes the
  trunk again alone. A first version took the column of the piece at the pin
  (1,119.84 um); the router then still laid the trunk at 1,119.36 um up to 949.62 um and
  the stage failed, as it must. With the column of most of the run it moved four nets
  (``_18771_``, ``clknet_4_4__f__00551_``, ``clknet_leaf_30__00553_``, ``net88``), and
  the trunk runs straight from 707.70 um to its pin. The stage is now also redone when
  the finder changes. The same run read ``clk`` skew 0.579 ns and ``llr_div`` insertion
  3.396 ns.
- The floorplan check: utilization of the routed design 55.86% (784,755 um2 of cells and
  883,096 um2 of macros on the frozen 1,728.48 x 1,727.46 um core), outside the window of
  51 to 55% around the 53% of the requirements. The lag-128 delay line has 768 more
  flip-flops than release 1.5's, each a scan flop of 63.5 um2 (48,800 um2), and the cells
  grew by 57,983 um2 in all. The placed design reads 54.97% and passes. No layout change
  can take back 0.86 points (25,700 um2): the flops are 58% of the cell area, and area
  recovery already downsizes every cell with more than 1 ns of slack. The item stays
  open.

The other own checks passed: the released floorplan, the bond pads, EM and IR, the spare
count, scan shift, four-state reset and MBIST on the hand-off netlist, the views'
read-back and netlist proof.

Second whole run
================

The run of ``2d8d5de`` (the finder's fix, with the views and pictures of its layout)::

    SIGNOFF PASS plrx_chip: 31 passed; not applicable: frozen, levels, record
    figures: bench_symbol_cycles=3474 synth_cells=35738 cell_area_um2=7.8522e+05
      wire_length_um=2.0662e+06 power_mw=45.553 setup_slack_ns=0.74918
      hold_slack_ns=0.10463 timed_endpoints=57179 excepted_endpoints=3588
    PASS  faults       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL: utilization 55.86% is outside 51.00 to 55.00%
    clock check: PASS
    EM and IR check: PASS
    PASS: every view read back, 32 sessions

``record`` wrote the figures into ``runs/signoff.csv``, which is committed. The floorplan
check's failure is the one above and stays open; every other own check passed. The
routed DEF of the whole run has the same SHA-256 as that of the development build of
``da58c80``, and the two GDS files have the same 65 layer digests (``scripts/gds_layers.py
check``), so the kit's extra DRC rules, which ran on the development build (``make
extra-drc``, 3 of 3 in 3,751 s), judged the same masks. The strict antenna deck ran on
the whole run's own GDS (``make strict-antenna``)::

    rules in the report: 31, markers: 0
    PASS: no marker over the allowance of 220

================================= ============= ============= =============
figure                            ``c6f8339``   ``22d85f8``   ``2d8d5de``
                                  (release 1.5)
================================= ============= ============= =============
setup, sign-off (ns)              +0.487        +0.750        +0.749
hold, sign-off (ns)               +0.111        +0.105        +0.105
setup, kit Liberty (ns)           +0.165        not read      +0.403
hold, kit Liberty (ns)            +0.099        not read      +0.091
logic cells                       33,239        34,515        34,515
cell area (um2)                   727,257       785,223       785,223
utilization, routed               53.92%        55.86%        55.86%
power (mW)                        43.70         45.55         45.55
``clk`` skew (ns)                 0.530         0.579         0.579
``llr_div`` insertion delay (ns)  3.295         3.396         3.395
trunk against Metal4's direction  no            two pieces    no
worst VSS followpin EM margin     24.9%         not read      33.6%
static drop VDD / VSS             0.369/0.451%  not read      0.411/0.454%
================================= ============= ============= =============

The worst setup path now has +0.749 ns, where release 1.5's tone-pass path had +0.487 ns;
at the kit's cell Liberty the worst setup is +0.403 ns, under the 0.43 ns that the
specification keeps, and hold +0.091 ns, under 0.10 ns
(``build/views-check/slack_revisions.txt``). No fix was made.

Function
========

The twelve runs passed on the RTL and on the synthesized and final netlists from four
power-up states each, with the preamble run playing the adjacent, echo and
falsepreamble cases (``gatesim`` 24 of 24). Coverage reached 100% of lines (1,773) and
branches (1,023), and mutants 28 of 30 and 18 of 20, with the four survivors of release
1.5. The repeated runs took 21.5 s by the simulator's own times. The fault
``preamble_unconfirmed`` was caught by the preamble run. The correlator unit test runs on
the RTL only; the sign-off's ``equiv`` check proved the final netlist equal to that RTL.

Release run
===========

On the same build and commit, ``signoff run signoff/plrx_chip.toml --release -j 6 --out
build/signoff/release`` started after the whole run had written its record::

    PASS  faults       7 of 7 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS plrx_chip: 32 passed; not applicable: frozen, levels

A CI trial of ``2d8d5de`` (``.ci/run`` in a clean checkout with an empty home folder)
passed in 825 s.

Third whole run
===============

The floorplan check of ``2d8d5de`` failed on utilization, so the delay line was rebuilt
from latch rings and the clock stage changed (runs, delay line of latches). A clean
checkout of ``800f741`` in an empty build folder gave SIGNOFF PASS for ``plrx_chip``,
31 passed, with the lock compared, ``rebuilt`` 7 of 7, ``faults`` 7 of 7 and ``gatesim``
24 of 24, and every own check passed::

    note: utilization 54.50% of the routed design, window 51.00 to 55.00% (cells 744225 um2, macros 883096 um2, core 1728.48 x 1727.46 um)
    worst insertion delay: 2.993 ns, llr_div in func (limit 3.5 ns)
    worst skew: 0.375 ns, adc_clk in func (limit 0.60 ns)

The sign-off's setup figure is 0: the inputs of the latch words borrow up to 2.53 ns of
``adc_clk``'s high phase at the slow corner, and the timer reports them at 0 ns of
slack. The worst ``clk`` path has +0.644 ns (func and mbist, slow corner, from
``u_core/u_tone_pass/slot_half`` to ``product_a1[4]``, the tone pass's class of release
1.5). Hold is +0.107 ns, power 42.12 mW, static
drop 0.361% and 0.402%, and the worst followpin keeps 58.6% of its EM allowance. The
mutants, 28 of 30 and 18 of 20, left the same four survivors, at 100% of lines and
branches, but the twelve runs took 110 s by the simulator's own times, against 21.5 s
before.

========================= ============== ==============
figure                    ``2d8d5de``    ``800f741``
========================= ============== ==============
utilization, routed       55.86%         54.50%
cell area (um2)           785,223        744,710
logic cells               34,515         37,522
setup (sign-off figure)   +0.749 ns      0 (latch inputs)
setup, ``clk`` paths      +0.749 ns      +0.644 ns
hold                      +0.105 ns      +0.107 ns
power                     45.55 mW       42.12 mW
clk skew                  0.579 ns       0.371 ns
llr_div insertion         3.395 ns       2.993 ns
twelve runs               21.5 s         110 s
========================= ============== ==============

``signoff run --release`` on the same build, with the recorded figures and
``signoff/pending`` emptied, gave SIGNOFF PASS, 32 passed, ``record`` 18 of 18. ``make strict-antenna`` on the run's GDS found no marker in 31 rules. The kit's
extra DRC rules were not run on this layout. A CI trial of ``a26630c`` (``.ci/run`` on a
clean checkout with an empty home) passed in 1,521 s.

Fill spacing
============

The kit's extra rules, which the sign-off leaves out on a design of over 10,000 cells,
were run on cuts of the GDS of ``800f741``. They found two Metal2 fill pairs closer than
M2Fil.b's 0.42 um, corner to corner: a 2 x 5 um unit at (778.21, 1206.025) um and a 2 x 2
um unit at (775.825, 1211.105) um, 0.393 um apart, and a 1 x 2 um unit at (1903.005,
490.29) um and a 2 x 2 um unit at (1904.305, 492.485) um, 0.358 um apart. The script
gives the cause: the area that a smaller unit filled was what KLayout's fill call had
left of each polygon of the tile's fill area on its own, so a smaller unit kept its
spacing only from units in its own polygon, and a polygon that took no larger unit took
no smaller one either. No other fill layer had a pair under its rule, by a space check of
each fill layer of the whole GDS at its rule's distance with KLayout's Python module (a
probe, not kept in the project; the extra rules below judge the new GDS).

``scripts/fill.py`` (``d3c71c0``) now gives each smaller unit the whole fill area of the
tile less every unit kept so far, grown by that unit's spacing. This also lets the
smaller units into polygons that took no larger unit, so the fill grew:

========== ============= =============
layer      ``800f741``   ``d3c71c0``
========== ============= =============
Activ      42.45%        42.44%
Metal1     42.42%        46.75%
Metal2     40.48%        42.66%
Metal3     45.34%        46.13%
Metal4     47.84%        48.52%
Metal5     50.20%        51.08%
TopMetal1  50.98%        50.98%
TopMetal2  54.36%        54.36%
========== ============= =============

The density rules pass (``make finish``, the kit's deck in density-only mode), and the
keep-out holds fill only, Metal2 at 71.4%.

``make drc-clips`` cuts a 60 um square around each of the two places out of the GDS and
runs the kit's main and extra rules (``run_drc.py`` without density) on it, counting the
markers more than 5 um inside the cut, since the cut edges break rules::

    GDS of 800f741 (the release 1.6 fill script, on the same DEF)
    1 reports, 893 markers, 2 more than 5 um inside the cut (748.02,1181.07;808.02,1241.07)
      M2Fil.b at (777.825,1210.937;778.21,1211.193)
      M2Fil.b at (777.798,1211.025;778.237,1211.105)
    1 reports, 671 markers, 2 more than 5 um inside the cut (1874.16,462.39;1934.16,522.39)
      M2Fil.b at (1903.933,492.29;1904.377,492.485)
      M2Fil.b at (1904.005,492.191;1904.305,492.584)
    FAIL: markers inside the cut

    GDS of d3c71c0
    1 reports, 910 markers, 0 more than 5 um inside the cut (748.02,1181.07;808.02,1241.07)
    1 reports, 677 markers, 0 more than 5 um inside the cut (1874.16,462.39;1934.16,522.39)

A clean checkout of ``d3c71c0`` in an empty build folder (``make signoff THREADS=4
SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS for ``plrx_chip``, 31 passed, with the lock
compared, ``rebuilt`` 7 of 7, ``faults`` 7 of 7 and ``gatesim`` 24 of 24, and every own
check passed. Its DEF has the same SHA-256 as that of ``800f741``'s run, and it wrote the
same 16 figures into ``runs/signoff.csv``; the clock check, the EM report and the
utilization read the same. The twelve runs took 233 s by the simulator's own times, with
a CI trial and the extra DRC rules on the machine at the same time (110 s in the run of
``800f741``). ``drc`` passed in 2,672 s::

    PASS  drc          3 of 3 items passed, 2672 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

``signoff run signoff/plrx_chip.toml --release -j 6 --out build/signoff/release`` on the
same build and commit, started after the whole run had written its record::

    PASS  faults       7 of 7 items passed, 686 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS plrx_chip: 32 passed; not applicable: frozen, levels

``make extra-drc`` ran the kit's extra rules on the development build of ``d3c71c0``,
whose DEF has the same SHA-256 and whose GDS has the same 65 layer digests as the whole
run's (``scripts/gds_layers.py digest``)::

    PASS  drc          3 of 3 items passed, 6746 s
    deck: ran 863 KLayout rules, density; 0 markers

``make strict-antenna`` on the same development build::

    rules in the report: 31, markers: 0
    PASS: no marker over the allowance of 220

A CI trial of ``ee89e1b`` (``.ci/run`` on a clean checkout with an empty home) passed in
2,025 s.

