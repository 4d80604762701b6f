======================
Whole run, release 1.1
======================

Release 1.1 is the bonded chip. The core's layout is that of release 1.0, and the
finishing step now puts one bond pad in front of each of the 55 pad cells and moves
the seal ring out to enclose them. The hand-off views gained the LLR and scan output
arcs, supply pins and the chip's outline, and the kit's antenna deck was run in its
strict form.

Release 1.1 was built from a clean checkout of commit ``212eb87`` into an empty build
folder, beside the locked limits, on this machine at four threads:

* ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to
  the bonded, filled GDS, ran the whole sign-off with ``--record``, and then the
  project's own checks and the hand-off views. It took 102 minutes, with
  other runs sharing the machine.
* ``signoff run signoff/plrx_chip.toml --release -j 5 --out build/signoff/release``
  then ran on the same build.
* ``make extra-drc`` ran the kit's extra DRC rules on the same GDS, and
  ``make strict-antenna`` the strict copy of the kit's antenna deck.

Verdicts
========

::

    make signoff:  SIGNOFF PASS plrx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS plrx_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    extra rules:   PASS  drc  3 of 3 items passed, 7222 s  (make extra-drc, density included)
    strict antenna: rules in the report: 31, markers: 0

Both runs compared the lock (2 of 2 items), since the checkout stood beside the locked
limits. ``record`` is not compared in a run that writes the figures; it passed in the
release run (18 of 18 figures within 2%). drc passed in the whole run (3 of 3 items,
main rules and density) and lvs with 27 of 27 items, on the bonded GDS.

The project's own checks that ``make signoff`` runs after the sign-off::

    floorplan check: PASS
    build/flow/final/plrx_chip.def: OK
    FAIL: build/release-checks/changed.def is not the routed DEF of release 1.0
    FAIL: a bond pad opening lies 20.70 um from the seal ring, 25.0 um at least
    clock check: PASS
    EM and IR check: PASS
    PASS: scan shift through 4 chains
    PASS: every output known from 1 ns into a 100 ns reset through 20.0 us after it
    PASS: MBIST on the netlist, all eight macros pass
    PASS: every view read back, 22 sessions

The two FAIL lines are the frozen DEF check and the bond pad step on their bad inputs,
where they must fail.

The core is unchanged
=====================

The routed DEF of the clean build is byte for byte release 1.0's. ``make
check-frozen-def`` compares its SHA-256 with the one recorded for release 1.0
(``signoff/release-1.0.def.sha256``, the DEF of a rebuild of commit ``5a7c444``, whose
flow inputs are those of ``2e91616``), and fails on a copy with one changed space::

    build/flow/final/plrx_chip.def: OK
    c988c08eaaeb13042653cd015cdc1f72a7bce95b08c47f1e9dcb27577af8f30e

Since the database did not change, the sign-off's frozen check had nothing to compare
and no configuration of its own was needed. The GDS files themselves differ in every
build because they carry a date, so they were not compared byte for byte. The
strict antenna deck counts the layers of both: the bonded GDS holds exactly 110 more
polygons, all on TopMetal2 (1,963 against 1,853), which are the 55 bond pads and
their 55 bridges.

Bond pads
=========

The finishing step finds every pad cell in the DEF (a ``CLASS PAD`` master that is
not a spacer), takes the 70 um strip on its outer edge, and checks that exactly one
DEF port lies on that strip, which names the pad's net. It then places the kit's bond
pad cell (``bondpad`` of the library ``SG13_dev``, square, 70 um, no metal stack)
5 um outside the cell edge, joins it with a TopMetal2 bridge, and keeps metal fill
10 um away. The specification's Floorplan chapter derives the size and offset::

    bond pads: 55 of 70.0 um, opening 65.8 um, 5.0 um outside the die
    bond pads: smallest pitch 89.00 um, openings 30.70 um from the seal ring

The first bonded GDS failed the main DRC rules on GFil.i (5 markers, a GatPoly nofill
shape may span at most 400 um), because the bond pad cell's own filler exclusion draws a
nofill box 10 um around the pad on every layer, GatPoly included, and at the south
edge's 89 um pitch and the north pairs' 90 um those boxes merged into strips over
1 mm long::

    fail rule/GFil.i: 5 of '5.9. GFil.i Max. GatPoly:nofill area (µm²) is 400.0 um x 400.0 um'
        at (361.50, -40.00) in plrx_chip, (615.00, -40.00) in plrx_chip, ...

The step now draws the cell without its exclusion and puts its own nofill boxes on
Metal1 to TopMetal2 only. Front-end fill is kept off the bond pads by their outline,
as for every other cell, and front-end fill is not counted by the pad rules (Pad.d1R
and Pad.jR read drawn Activ). With that, DRC passed (``--only drc``, 3 of 3 items,
1,254 s), and LVS had passed on the first bonded GDS (27 of 27 items). The seal ring
test shows the step failing on a ring 10 um closer (``make bond-pads-test``)::

    FAIL: a bond pad opening lies 20.70 um from the seal ring, 25.0 um at least

.. image:: chip.png
.. image:: chip-corner.png

Strict antenna deck
===================

``make strict-antenna`` makes the stricter copy of the kit's antenna deck at run time
(a diode counts only where the metal up to the layer under test reaches it), checks
that its three edits took effect, runs it on the final GDS and lists every marker with
the cell under it. It fails on any marker over a ratio of 220 on the 200 rules and on
any marker of the other rules, and ``make strict-antenna-test`` shows it failing on a
marker over the allowance, a missing rule and a cut report.

On the release build's GDS (22 minutes on one core)::

    rules in the report: 31, markers: 0
    PASS: no marker over the allowance of 220

A trial on the same layout in the working build, before the release, gave the same
result in 25 minutes.

The deck read 2,620,893 GatPoly and 323 diode recognition polygons, so the gates of
the pad cells' inputs, which the sign-off's antenna check leaves out for want of gate
area in the LEF, were in it. A trial run on the release 1.0 GDS found no marker
either (30 min 50 s).

Hand-off views
==============

``make views`` now writes the timing models from each mode's written constraints without
``set_driving_cell``, one corner in a session, and measures on the routed design the late
arcs that the model lacks or misstates: the LLR bus, ``llr_valid`` and ``llr_sos``
against ``llr_clk``, ``scan_out`` against ``clk`` in shift, ``spi_miso``, and the SPI
inputs' setup and hold. ``make views-check`` puts each model in a board wrapper with the
mode's constraints at its pins and compares every clocked port with the whole run's port
timing at the same corner. From the release build::

    views: model slow: supplies IOVDD IOVSS VDD VSS as pg_pins, area 6303715 um2
    views: model slow func: 38 port checks against the sign-off, largest difference -0.069 ns (llr_data[2] setup), tolerance 0.1 ns
    views: model typical func: 38 port checks against the sign-off, largest difference -0.062 ns (llr_data[2] setup), tolerance 0.1 ns
    views: model slow shift: 4 port checks against the sign-off, largest difference -0.020 ns (scan_out[0] setup), tolerance 0.1 ns
    views: abstract: plrx_chip BLOCK, 2510.72 by 2510.72 um from (-140.0, -140.0), 45 pins
    views: abstract: every pin on its bond pads, 55 pads on TopMetal2, chip box -140.0 -140.0 2370.72 2370.72 um
    views: gds: 55 of 55 bond pads with their TopMetal2 and opening, chip box [-140.0, -140.0, 2370.72, 2370.72] um
    PASS: every view read back, 22 sessions

``make views-check-test`` fails the read-back on a model with one LLR arc dropped, a LEF
shrunk to the die and a pin moved off its bond pad, as on the five older broken copies
(run in the working build before the release).

The wrapper's worst setup in func, -19.7 ns at the slow corner, is the arc from
``spi_cs_n`` to the chip select's synchronizer against ``clk``. The chip bounds that
crossing with a 28.51 ns maximum delay instead, which the model can't carry, so a board
model must set the same bound. Hold at the outputs is optimistic in the models, because
each output carries one late delay.

Before and after
================

The figures of the sign-off repeat release 1.0's exactly: ``runs/signoff.csv``, which the
whole run rewrote with ``--record``, came out byte for byte the same.

================================ ========================= =========================
figure                           release 1.0               release 1.1
================================ ========================= =========================
routed DEF (SHA-256)             ``c988c08e...``           the same
bond pads                        none                      55, 70 um, 65.8 um openings
seal ring box outside the die    50 um                     140 um
chip over the seal ring          2,330.72 um square        2,510.72 um square
opening to seal ring             none                      30.7 um (25 um recommended)
setup / hold slack               +0.878 / +0.140 ns        +0.878 / +0.140 ns
clock skew / latency             0.578 / 3.368 ns          0.578 / 3.368 ns
static drop VSS                  0.434%                    0.434%
power at the workload            42.9 mW                   42.9 mW
density Activ / GatPoly          43.32% / 23.14%           42.32% / 26.36%
density Metal1 / Metal2          44.24% / 38.95%           42.29% / 37.98%
density Metal3 / Metal4 / Metal5 49.46 / 52.05 / 54.80%    45.81 / 48.10 / 50.41%
density TopMetal1 / TopMetal2    54.05% / 53.21%           50.98% / 54.36%
DRC main rules and density, LVS  pass                      pass
kit's extra DRC rules            pass (3,460 s)            pass (7,222 s)
strict antenna deck              not run                   no marker in 31 rules
LLR and scan_out arcs            none                      at every corner
LEF outline                      die, 2,230.72 um          chip, 2,510.72 um
================================ ========================= =========================

The densities fall by one to four points, because the seal ring's box, which is the
area that the density rules divide by, grew by 16% and the bond pads keep fill out;
Metal2 is the lowest at 37.98% against its 35% minimum. The 1.0 densities are those of a
rebuild of that release on this machine.

Not run or not checked: LVS of the hand-off views against the GDS; the hand-off
models' hold at the outputs, which carries late delays only; the arcs that the model
keeps as written for ``irq``, ``rst_n``, ``scan_in`` and ``spi_cs_n`` against ``clk``,
which the sign-off has no port figure to compare with; fault cases of the project's
own under ``[[fault]]``.

A CI dry run (``.ci/run`` on a clean clone of ``212eb87`` with an empty HOME) passed in
43 minutes while the release runs shared the machine.
