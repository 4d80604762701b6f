============================
Clock and supply grid checks
============================

Two scripts of our own measure the targets that the sign-off command leaves to
the project. ``scripts/check_clock.tcl`` runs in OpenROAD and checks insertion
delay, skew and the routed ``clk`` trunk. ``scripts/check_em.py`` reads the
current and voltage files of the sign-off run and checks every stripe, ring
segment and via array against the derated EM limit, and the static drop of each
rail. The make targets are ``check-clock`` and ``check-em``, and
``check-clock-test`` and ``check-em-test`` run the same scripts on the inputs in
``tests/cases/clock/`` and ``tests/cases/em/``.

Clock check
===========

The script reads the layout's DEF with the slow corner Liberty and the
constraints of each mode (``constraints/func.sdc``, ``shift.sdc`` and
``mbist.sdc``). It reads the DEF that every stage writes, because the installed
OpenROAD reads databases up to schema 0.129 and the stage databases are 0.139. A
routed layout is extracted once with the kit's OpenRCX rules, and a placed one gets
wire estimates from the LEF's layer resistance and capacitance. Each mode is then
timed in a session of its own, with the constraints' 5% derates removed so that the
spread is the trees' own. Every clock of the mode is measured at every register,
latch and macro clock pin that it reaches, each at the edge that launches its data
(the fall at a lockup latch's ``GATE_N``, the rise elsewhere) and from the clock
edge that brings it. A mode that leaves the FIFO port A clock select free is
measured with the select held at 0 and at 1, so that the clock's data arrival
through the select is not taken for latency.

The trunk is the chain of nets from ``u_pad_clk/p2c`` through single-load
buffers up to the first buffer whose output fans out. Each of its nets must carry
a rule of at least 0.40 um width and 0.42 um spacing on Metal4 and Metal5, twice
the technology LEF's minimum of 0.20 and 0.21 um. Every routed wire must be on
Metal4 running vertically or Metal5 running horizontally, at least 0.40 um wide
and at least 0.42 um from any wire or via of another net on the same layer. A
piece that lies wholly within 2 um of one of the trunk's own pins is pin access
and may be narrower, run the other way or sit on a lower layer.

Results
-------

We ran the first version of the check, which read the rising edge at every pin
with ``constraints/flow.sdc``, on the routed layout then in
``build/flow/final/plrx_chip.def``, and it passed. The current reading is in the run
record Clock check: latch edges, modes and trunk.

=========================== ================== ========
figure                      measured           limit
=========================== ================== ========
clk insertion               2.258 ns           3.5 ns
clk skew                    0.209 ns           0.6 ns
adc_clk insertion           1.963 ns           3.5 ns
adc_clk skew                0.230 ns           0.6 ns
spi_sclk insertion          1.530 ns           3.5 ns
spi_sclk skew               0.079 ns           0.6 ns
trunk width, Metal4         0.400 um           0.40 um
trunk width, Metal5         0.400 um           0.40 um
nearest other shape, Metal4 0.569 um           0.42 um
nearest other shape, Metal5 9.066 um           0.42 um
=========================== ================== ========

The flow's own clock tree report of the same layout gives 2.07 to 2.28 ns for
``clk`` and 1.75 to 1.99 ns for ``adc_clk``. The trunk section of the report
reads::

    trunk: clock_root8104, clknet_0_clock_root8104 to clock_trunk8104
    trunk end: clock_trunk8104 at 1127.52, 1130.22, 4.6 um from the core center
    Metal4: 953.0 um of trunk, narrowest wire away from the pins 0.400 um
    Metal5: 15.9 um of trunk, narrowest wire away from the pins 0.400 um
    pieces at the trunk's pins that are narrow or run against the layer: 2
    clock check: PASS

The two pin access pieces are a 1.3 um default-width taper at the pad and a
0.82 um Metal5 jump upward at (1138.08, 1130.3), just below the trunk buffer's
input pin. Note that the trunk holds two nets, because the tree builder put a
buffer on the pad net (``clkbuf_0_clock_root8104`` at 1126.08, 253.26). An
earlier routed trial of the same flow failed here, because the second net had lost
its rule and ran 0.20 um wide from (1128.86, 254.84) to the core middle. On a
clock-tree DEF the check fails until the trunk is routed::

    FAIL: trunk net clock_root7923 has no routed wires
    FAIL: the trunk has no wire on Metal4 away from its pins

Measurement faults
------------------

The first two versions of the script gave wrong figures on an earlier routed
trial. ``extract_parasitics`` alone left 40,899 drivers unannotated, because the
timer only takes extracted parasitics from a SPEF, so the script now writes the
SPEF and reads it back. The per-pin arrivals of ``report_arrival`` then counted a data
arrival as clock latency: ``u_mbist_ctrl/mbist_sel`` launches on ``clk`` into the
select of ``u_cap_fifo/u_port_a_clock``, whose output feeds the FIFO port A tree,
and reaches ``fifo_ram1/a_dout[19]`` at 3.80 ns. The latency report follows the
clock network alone.

===================================== ========= ========= ========
clk on the earlier trial              min       max       skew
===================================== ========= ========= ========
per-pin arrivals, no parasitics       1.372 ns  2.907 ns  1.535 ns
per-pin arrivals, extracted           2.186 ns  3.799 ns  1.613 ns
latency report, extracted, no derate  2.025 ns  2.265 ns  0.240 ns
===================================== ========= ========= ========

Bad inputs
----------

``tests/cases/clock/sample.def`` is a small layout with the three clock pads, a
trunk buffer, a lockup latch at the root of the ``clk`` tree, a tree buffer and a
delay cell in front of two flops, and one flop on each other clock. It passes, with
the latch opening 0.229 ns ahead of the latest flop, while the first version of the
script failed it at 0.863 ns by reading the latch's closing edge. Each other input
breaks one rule.

======================================== ======================================================
input                                    report line
======================================== ======================================================
``crowded.def``, a VDD stripe nearby     ``trunk wire of clock_pad on Metal4 at 499.77, 180.30
                                         lies 0.245 um from VDD at 500.42, 400.00, under
                                         0.420 um``
``detour.def``, 20 um on Metal3          ``trunk wire of clock_pad on Metal3 at 499.88, 599.90
                                         lies away from its pins``
``wrong_way.def``, Metal4 run east       ``trunk wire of clock_pad on Metal4 at 499.77, 1001.49
                                         runs against the layer's direction``
sample with the rule halved              ``trunk wire of clock_pad on Metal4 at 499.88, 180.40
                                         is 0.200 um wide``
sample with a 0.05 ns skew bound         ``clk skew 0.229 ns is over 0.05 ns in sample, from
                                         scan_lockup_0_0/GATE_N at its fall to ff_near/CLK``
``late_latch.def``, latch behind delays  ``clk skew 0.971 ns is over 0.60 ns in sample, from
                                         ff_far/CLK to scan_lockup_0_0/GATE_N at its fall``
a DEF that does not exist                ``cannot run: no file tests/cases/clock/missing.def``
routed layout with the rule halved       four rule lines and five wires ``is 0.200 um wide``
======================================== ======================================================

The halved copies are made by ``tests/cases/clock/halve_trunk.py``. The first
version of the script passed ``late_latch.def`` at 0.345 ns.

EM and IR check
===============

The sign-off run writes ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` under
its output folder (``build/signoff/plrx_chip/`` by default), one row a segment of
the solver's network with its two nodes and the current in amperes, and
``ir/NET.voltage.csv`` with the voltage at each instance. The script takes widths
from the DEF that sign-off analysed. A metal segment takes the width of the supply
shape that holds it and runs its way, which may be a stripe, ring, followpin, via
metal, block pin, or a cell, macro or pad pin from the LEFs. The solver joins a
via array over several node pairs a few microns apart, so each row between two
layers goes to the nearest array of that cut layer within 10 um, and the array
carries the sum.

The allowed current is 33.6% of the technology LEF's ``DCCURRENTDENSITY``, in mA
per um of width for metal and in mA per cut for vias. The kit gives the cut
limits as bare numbers, and the specification applies them per cut. LEF syntax
would read them per square micron, which for a 0.19 um cut is 28 times less, so
the report also prints the worst share under that reading. The margin is the share of the allowed current
left. The drop limit is 1.6% of 1.2 V on each rail.

The check fails on any stripe or via over its allowed current, a drop over 1.6%,
a rail with no judged segment on Metal5, TopMetal1 or TopMetal2, a segment that
lies on no shape of the DEF, and a missing or unreadable file. Segments that run
only through cell, macro or pad pins are counted and their worst share printed,
but they are not judged, since that metal belongs to the library.

Not run yet
-----------

No sign-off run has written the current files, so the EM and IR targets are
unchecked. We pointed ``files.odb`` of a copy of the sign-off configuration under
``build/checks/`` at ``build/flow/place/place.odb``, and both checks stopped at
once::

    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

With the placed DEF as ``files.def`` and the pad LEF added to ``platform.lef``,
the power check ran the workload on the netlist for six minutes and stopped::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL scan_out
    is 0100 outside shift mode (at 903089.7 ns)

The stitched chains end in functional flops that drive the ``scan_out`` pads
directly (``scan_out[0]`` from ``u_noise_map/scaled[1][14]``), while the
testbench expects them low outside shift, so the power check cannot pass and the
IR check does not start.

The script was developed on the hand-made inputs in ``tests/cases/em/``, whose
header is that of OpenROAD's ``analyze_power_grid``, which the sign-off run calls.
We also ran that analysis on a routed trial DEF at its default activity, which
is not the workload, only to test the reading. Every segment of both rails (about
250,000 each) landed on a shape of the DEF. As an estimate, the Metal1 followpins
came out hottest there (227% of the allowed density on VDD) and the drop was
4.5%, so the followpins and their vias are the first place to look once a real
run exists.

======================================== ======================================================
input in ``tests/cases/em/``             report line
======================================== ======================================================
``good``                                 ``EM and IR check: PASS``
``over``, 2.5 mA in a 3 um strap         ``VDD Metal5 stripe 8.50,48.50 to 111.50,51.50 at
                                         35.00,50.00 carries 124.0% of its allowed current``
``via_over``, 10 mA in 18 cuts           ``VDD TopVia1 3x6 via5_6_6000_3000_3_6_840_840 at
                                         60.00,50.00 carries 118.1% of its allowed current``
``drop``, 25 mV on VSS                   ``VSS drops 2.083% of the supply, over 1.6%``
``broken``, a short row                  ``cannot run: ... VDD.current.csv line 5 cannot be
                                         read``
``no_topmetal2``                         ``VSS has no segments on TopMetal2``
``missing``, no VSS current file         ``cannot run: no current file ... VSS.current.csv``
======================================== ======================================================

Left out
========

The clock check reads nominal parasitics, while the sign-off's slow corner takes
the capacitance 12% higher. Its spacing looks at other nets' wires and vias, not at
cell obstructions, and skips signal nets whose pins all lie more than 100 um from
the trunk. Where the trunk ends is printed and not judged.
