==========================
Clock check at maximum RC
==========================

The 3.5 ns insertion delay and 0.6 ns skew targets hold at the slow corner, which the
locked limits time at maximum RC. The sign-off gives clock latency and skew as figures
only, so our clock check is what judges the two targets. Until now it extracted the
routed wires with model 0 of the kit's calibrated OpenRCX rules, which is the nominal
extraction. On the release 1.0 layout ``llr_div`` read 3.336 ns there and 3.397 ns at
the sign-off's slow extraction, 0.103 ns under the target. The README's 3.078 ns came
from the sign-off's latency summary, which is not the worst clock.

Which extraction
================

The kit's calibrated rules (``IHP_rcx_patterns.rules``, the same file as the flow
platform's ``rcx_patterns.rules``) hold one model (``DensityRate 1 0``, ``DensityModel
0``), so maximum RC is no model index there. The kit's OpenRCX folder also holds min,
nom and max files of another family. Extracted with them, the release 1.4 layout carries
527, 599 and 669 pF of wire capacitance, against 257 pF with the calibrated rules, and
the check then fails ``llr_div`` at 3.814 ns and ``clk`` at 0.801 ns of skew::

    FAIL: clk skew 0.801 ns is over 0.60 ns in mbist, from scan_lockup_2_1/GATE_N at its fall to u_core/fifo_ram1/b_dout[21]$_DFF_P_/CLK
    FAIL: llr_div insertion delay 3.814 ns is over 3.5 ns in func (u_core/u_llr_out/llr_data[6]$_DFF_PN0_/CLK)

That is not the sign-off's slow corner. We ran the sign-off's parasitics check alone on
the same layout (``signoff run signoff/plrx_chip_eco1.toml --only parasitics -j 4 --out
build/signoff-rc``, PASS, 3 of 3 items). Its extraction log reads the calibrated rules,
and its figures give the slow corner 1.12 times the typical wire capacitance and the
fast corner 0.88 times::

    wire_capacitance_slow_1p08V_125C_pf  288.2488
    wire_capacitance_typ_1p20V_25C_pf    257.3650
    wire_capacitance_fast_1p32V_m40C_pf  226.4812

Fix
===

``scripts/check_clock.tcl`` now extracts with model 0 of the calibrated rules and scales
resistance, coupling and ground capacitance by 1.12 with ``adjust_rc`` before it writes
the SPEF that every mode's session reads. ``tests/checks.mk`` names the rules file and the
factor (``CLOCK_RC_RULES``, ``CLOCK_RC_MAX``). The check fails when either is missing,
when the factor is under 1, and when the file is not an OpenRCX rules file with exactly
one complete model. ``make check-clock-test`` now also runs it on the rules cut after 100
lines, where it fails with ``model 0 of build/checks/rules_cut.rules has no end``. The
report ends with each clock's worst insertion delay and skew over the modes and the
worst of each for the chip. The sinks are still read at the edge that launches their
data.

What was run
============

``make eco-finish THREADS=4`` built the release 1.4 layout from commit ``5410fba`` in an
empty build folder in about 15 minutes. The base matched its digests (DEF SHA-256
``4c6e8153...``, all 65 GDS layers), and the ECO's DEF has SHA-256 ``0a741710...``, as in
the release 1.4 whole run. The check ran on the ECO'd layout as ``make eco-checks`` runs
it (``$(ECO_MAKE) check-clock``, at commit ``fba00a8``), and the script of ``5410fba``
ran once on the same DEF with the same constraints for the figures before. ``make
check-clock`` on the base layout (``build/flow``) gave the same figures as the ECO'd
layout. ``make check-clock-test`` passes. The new report::

    parasitics: extracted from the routed wires with model 0 of .../IHP_rcx_patterns.rules, scaled by 1.12 to maximum RC, ...
    clock     insertion      skew  modes
    clk           2.235     0.338  insertion in shift with u_core/u_cap_fifo/u_port_a_clock/u_cell/S at 0, skew in shift with ... at 0
    adc_clk       1.984     0.322  insertion in func, skew in func
    spi_sclk      1.696     0.360  insertion in func, skew in func
    llr_div       3.139     0.057  insertion in func, skew in func
    worst insertion delay: 3.139 ns, llr_div in func (limit 3.5 ns)
    worst skew: 0.360 ns, spi_sclk in func (limit 0.60 ns)
    clock check: PASS

Results
=======

Each figure is the clock's worst over the ``func``, ``shift`` and ``mbist`` modes on the
release 1.4 layout:

============ =========== =========== =========== ===========
clock        insertion   insertion   skew        skew
             nominal     max RC      nominal     max RC
============ =========== =========== =========== ===========
``clk``      2.182 ns    2.235 ns    0.340 ns    0.338 ns
``adc_clk``  1.950 ns    1.984 ns    0.325 ns    0.322 ns
``spi_sclk`` 1.670 ns    1.696 ns    0.369 ns    0.360 ns
``llr_div``  3.035 ns    3.139 ns    0.054 ns    0.057 ns
============ =========== =========== =========== ===========

Every target is met at maximum RC. The worst insertion delay is ``llr_div``'s, 0.361 ns
under 3.5 ns and 0.104 ns more than at nominal, and the worst skew is ``spi_sclk``'s in
func, 0.240 ns under 0.6 ns. The slower wires lengthen the latest and earliest sinks
alike, so the skews barely move. With the resistance left at nominal and only the
capacitance scaled, ``llr_div`` reads 3.135 ns, so the wire resistance adds 4 ps.

Not checked
===========

No whole sign-off ran on this build, and the check's figures were not compared with the
sign-off's own clock figures on it. The sign-off gives no resistance figure, so the
factor for resistance follows the one for capacitance. The check times the cells with the
kit's Liberty, while the sign-off uses the flow platform's older copy. The sample layout
of the check's own test has no routed signal wires, so its figures still come from the
placement estimate, and only the rules file's parsing is tested there. The hand-off
views' slow SPEF is scaled by 1.11, not 1.12, and was left as it is.
