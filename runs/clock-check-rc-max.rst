=========================
Clock check at maximum RC
=========================

The 3.5 ns insertion delay and 0.6 ns skew targets hold at the slow corner, which the
locked limits extract at maximum RC. The sign-off gives clock latency and skew as figures
only, so our clock check is what judges the two targets. It used to extract the routed
wires itself with the kit's calibrated OpenRCX rules, which is the nominal extraction.
A first fix (``fba00a8``) scaled that extraction by 1.12, the ratio of the sign-off's slow
and typical wire capacitance. That factor was worked out here, and we want the figures to
rest on the sign-off's own corner instead.

Fix
===

``scripts/check_clock.tcl`` now reads the SPEF that ``signoff run`` writes for its slow
corner, ``parasitics/slow_1p08V_125C.spef`` in the run folder, in every mode's session.
``tests/checks.mk`` passes it as ``CLOCK_SPEF``, which defaults to that file in
``SIGNOFF_RUN_DIR``. That is ``build/signoff/plrx_chip`` for the base and
``build/signoff/plrx_chip_eco1`` for the ECO's own checks. The check no longer extracts,
and the rules file, the factor and the placement estimate are gone. It fails when the
file is missing, unreadable or no SPEF, when the timer stops in it, and when the
annotation report shows a clock net without parasitics or with part of them. The nets
from the ``clk``, ``adc_clk`` and ``spi_sclk`` ports to their pads have no wire, so the
sign-off writes nothing for them, and the report names them. Sinks are still read at the
edge that launches their data.

The test layouts have no sign-off run, so ``make check-clock-test`` estimates their
parasitics from placement. It fails the check on the sample's SPEF cut in half, on the
same SPEF without the clock leaf's net and on a missing file, and passes it without the
``clk`` port's net::

    FAIL: cannot measure the trees of sample: cannot read the parasitics in build/checks/clock-test/cut.spef ([ERROR STA-1670] build/checks/clock-test/cut.spef line 70, syntax error)
    FAIL: cannot measure the trees of sample: 1 clock nets lack parasitics wholly or in part in build/checks/clock-test/bare_leaf.spef, first the one driven by leaf_delay/X
    FAIL: cannot run: no file build/checks/clock-test/none.spef

What was run
============

The SPEF comes from ``signoff run signoff/plrx_chip_eco1.toml --only parasitics -j 4
--out build/signoff-rc``, PASS in 3 of 3 items, each with "0 of 40468 loaded nets have no
or partial parasitics". That run judged the ECO'd release 1.4 layout built from ``5410fba``, whose
database its report lists with SHA-256 ``6333a733...``, and whose DEF has SHA-256
``0a741710...`` as in the release 1.4 whole run. The slow SPEF's header gives ``C_UNIT
1.12 PF`` and ``R_UNIT 1 OHM``, and its body equals the typical SPEF's, whose unit is
1 PF. The sign-off's slow corner thus scales the capacitance by 1.12 and leaves the
resistance at nominal, where the first fix scaled both.

The check of ``e813697`` ran on that layout as ``$(ECO_MAKE) check-clock`` with
``CLOCK_SPEF`` set to the file above, since this build has no whole run folder. It passed
in about a minute::

    parasitics: build/signoff-rc/parasitics/slow_1p08V_125C.spef (C_UNIT 1.12 PF, R_UNIT 1 OHM)
    clock ports whose nets have no wire, timed without parasitics: adc_clk, clk, spi_sclk
    worst insertion delay: 3.135 ns, llr_div in func (limit 3.5 ns)
    worst skew: 0.360 ns, spi_sclk in func (limit 0.60 ns)
    clock check: PASS

On the same layout it failed, as it must, on a copy of the SPEF cut in half (syntax
error at line 840955) and on a copy without the net ``_00558_`` of the ``adc_clk`` mux
(``first the one driven by u_core\/u_clk_rst\/u_adc_clk_mux\/u_cell/X``). Without
``CLOCK_SPEF`` it stops at the missing ``build/signoff/plrx_chip_eco1`` SPEF.
``make check-clock-test`` passes.

Results
=======

Each figure is the clock's worst over the ``func``, ``shift`` and ``mbist`` modes on the
release 1.4 layout. The nominal and scaled columns are the reports of the earlier runs
on the same DEF (``5410fba`` and ``fba00a8``).

============ ======== ======== ======== ======== ======== ========
clock        insertion (ns)             skew (ns)
------------ -------------------------- --------------------------
\            nominal  x 1.12   sign-off nominal  x 1.12   sign-off
============ ======== ======== ======== ======== ======== ========
``clk``      2.182    2.235    2.228    0.340    0.338    0.342
``adc_clk``  1.950    1.984    1.983    0.325    0.322    0.328
``spi_sclk`` 1.670    1.696    1.692    0.369    0.360    0.360
``llr_div``  3.035    3.139    3.135    0.054    0.057    0.056
============ ======== ======== ======== ======== ======== ========

Every target is met on the sign-off's parasitics, so nothing goes to the pending list.
The worst insertion delay is ``llr_div``'s 3.135 ns in func, 0.365 ns under the target,
and the worst skew is ``spi_sclk``'s 0.360 ns in func (and mbist), 0.240 ns under it.

Not checked
===========

No whole sign-off ran on this build, and the check's figures were not compared with the
sign-off's own clock figures. The check does not prove that the SPEF belongs to the DEF
it reads, so a stale run folder whose net names still match would be read. The hand-off
views' slow SPEF is still scaled by 1.11 in ``flow/views.tcl`` and was left as it is.
