======================
Whole run, release 1.5
======================

Release 1.5 is a new full-layer revision on the released floorplan. Its RTL mends two
faults of the receive chain (design review, DR-49 and DR-50) and carries release 1.4's
STATUS change, which release 1.4 made in metal (specification, RTL freeze). The layout
was built three times before it passed, and the two failures changed the clock stage and
the layout's last stage.

Runs
====

Each whole run was a clean checkout in an empty build folder, beside the locked limits,
on this machine at four threads, with ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``:

============= ============================== =========================================
commit        sign-off                       own checks
============= ============================== =========================================
``ac5595b``   SIGNOFF PASS, 31 passed        failed: the released-floorplan compare
                                             (trunk buffer one row up) and the clock
                                             check (``llr_div`` insertion 3.618 ns)
``9fb83d9``   stopped in the sign-off, to    the development build of the same layout
              free the machine               failed the clock check on two jogs of
                                             the trunk against Metal4's direction
``c6f8339``   SIGNOFF PASS, 31 passed        all passed (64 minutes in all)
============= ============================== =========================================

The last run's verdict::

    SIGNOFF PASS plrx_chip: 31 passed; not applicable: frozen, levels, record
    figures: bench_symbol_cycles=3474 synth_cells=34475 cell_area_um2=7.2726e+05
      power_mw=43.703 setup_slack_ns=0.48745 hold_slack_ns=0.11077 timed_endpoints=51912
      excepted_endpoints=3530
    PASS  faults       7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    clock check: PASS
    EM and IR check: PASS
    PASS: every view read back, 32 sessions

``record`` wrote the figures into ``runs/signoff.csv``, which is committed. The routed
DEF of the whole run has the same SHA-256 as that of the development build, and the two
GDS files have the same 65 layer digests (``scripts/gds_layers.py check``), so the
strict antenna deck, which ran on the development build, judged the same masks::

    rules in the report: 31, markers: 0
    PASS: no marker over the allowance of 220

Trunk buffer and ``llr_div``
============================

The first whole run placed the ``clk`` trunk buffer one row above the released spot
(1,108.80, 1,118.88 um, FS, against 1,115.10 um, N), because the legalizer took the
nearest row with room and the new netlist filled the old one. The buffer now takes the
row through the core's center, and the placer clears the cells in its way. The same run
read 3.618 ns of ``llr_div`` insertion delay on the sign-off's slow parasitics, over the
3.5 ns target: the fanout repair after the tree had hung the clock mux behind a
``sg13g2_buf_1`` on the divider's net (0.36 ns), where release 1.4 had none. The
divider's data loads now go behind a buffer of their own before the tree is built, and
the divider's net is kept from repair.

The rebuilt layout then had its trunk go round a clock leaf net of ``adc_clk`` that
held the column at x = 1,118.88 um from 669.9 to 939.5 um, with two 0.96 um jogs on
Metal4 against its direction. The layout's last stage now finds such detours in the
routed DEF (``scripts/trunk_column.py``), routes the nets in the column again with the
column blocked on Metal4, then the trunk with the column free, and fails if a detour is
left. On the layout of ``9fb83d9`` it found the detour and the one net, and after it the
trunk ran straight. On the layout of ``ac5595b``, whose trunk was straight, it found
nothing.

================================= ============= ============= =============
figure                            ``ac5595b``   ``9fb83d9``   ``c6f8339``
================================= ============= ============= =============
trunk buffer                      1,118.88 FS   1,115.10 N    1,115.10 N
``llr_div`` insertion delay (ns)  3.618         3.296         3.295
``clk`` skew (ns)                 0.507         0.530         0.530
trunk against Metal4's direction  no            two jogs      no
setup, sign-off (ns)              +0.723        not run       +0.487
hold, sign-off (ns)               +0.106        not run       +0.111
================================= ============= ============= =============

The ``9fb83d9`` column comes from the development build, whose clock check and
sign-off parasitics run (``--only parasitics``) were made by hand.

Timing
======

The worst setup path of the sign-off is one path in the tone pass, from ``slot_half``
to ``product_a1[1]``, at +0.487 ns in func and mbist at the slow corner. The next path
has +0.718 ns. At the kit's own cell Liberty revision the same path reads +0.165 ns,
under the 0.43 ns that the specification keeps, and hold reads +0.099 ns at the fast
corner (``build/views-check/slack_revisions.txt``). No fix was made.

Function
========

The twelve runs passed on the RTL and on the synthesized and final netlists from four
power-up states each, with the preamble run playing the adjacent and echo cases
(``gatesim`` 24 of 24). Coverage reached 100% of lines (1,776) and branches (1,026),
and mutants 28 of 30 and 18 of 20. The repeated runs took 20.9 s by the simulator's
own times. The new fault ``preamble_unconfirmed`` was caught by the preamble run
(``BENCH FAIL preamble``).

Release run and what was not run
================================

On the same build and commit, ``signoff run signoff/plrx_chip.toml --release -j 6 --out
build/signoff/release`` started while the whole run was signing off and ended after it
had written its record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS plrx_chip: 32 passed; not applicable: frozen, levels

A release run of the ``ac5595b`` build had failed ``record`` alone (17 of 18,
``excepted_endpoints`` 3,530 against the 3,496 then committed), because it reached the
record before that whole run had written it. The kit's extra DRC rules were not run on
this layout.
