==========================================
Clock check: latch edges, modes and trunk
==========================================

The scan chains cross between clock trees through four lockup latches
(``sg13g2_dllrq_1``). Their gate ``GATE_N`` is active low, so a latch opens on the
falling edge of its clock and launches ``Q`` then, and closes on the rising edge,
which is where the flop before it is checked for hold. The clock stage moves each
latch up its tree until the mean of its two edges sits nearest the registers' rising
edge, because the ``clk`` pad cell passes a falling edge about 0.56 ns later than a
rising one (0.687 against 0.128 ns through ``u_pad_clk`` at the slow corner).

On the layout of the first whole sign-off, the project's clock check read 0.689 ns
of skew on ``clk`` and 0.645 ns on ``adc_clk``, both at ``scan_lockup_2_1/GATE_N``,
and failed, while the sign-off reported a clock skew of 0.440 ns. The sign-off's
clocks check judges port skew and slew, and gives skew and latency as figures only,
so the 0.6 ns and 3.5 ns targets are judged by our script alone.

What was run
============

The layout is the one that ``make final`` built from commit ``de0a56a``. The fill
change of commit ``74b2f99`` touches only the GDS, so its DEF is the same. The DEF
was copied from ``build/flow/final/plrx_chip.def`` to
``build/clockcheck/layout/plrx_chip.def`` and checked there::

    make LAYOUT_DEF=build/clockcheck/layout/plrx_chip.def CHECK_REPORTS=build/clockcheck/checks \
        THREADS=2 check-clock

The earlier script ran on the same DEF with ``constraints/flow.sdc``, at one thread
(``build/clockcheck/t1``) and at two (``build/clockcheck/before``). Both versions
extract the routed wires with the kit's OpenRCX rules and time them with the slow
Liberty and no derates. A run takes about a minute at two threads.

Cause
=====

The earlier script read every sink at the rising edge of the clock, which at a
latch is the closing edge. ``scan_lockup_2_1`` sits behind the FIFO's port A clock
mux, which ``constraints/flow.sdc`` leaves free, so both ``clk`` and ``adc_clk``
reach it. Its closing edge comes 1.448 ns after the ``clk`` pad edge, while the
latest register (``u_core/fft_ram0/b_dout[0]``) takes its edge at 2.137 ns, which
gives the 0.689 ns. On ``adc_clk`` the same latch closes at 1.233 ns against 1.878 ns
at ``u_core/u_cap_adc/sample[6]``. The latch opens at 2.074 ns on ``clk`` and
1.981 ns on ``adc_clk``, among the registers.

The timer agrees. In shift, with the port A select held at 0, the path out of
``scan_lockup_2_1`` starts at the falling edge, and the hold check into its ``D``
uses the rising one, which the early close only helps (lines of two reports)::

    Startpoint: scan_lockup_2_1 (negative level-sensitive latch clocked by clk)
      25.000   25.000   clock clk (fall edge)
       0.687   25.798 v u_pad_clk/p2c (sg13g2_IOPadIn)
       0.002   27.109 v scan_lockup_2_1/GATE_N (sg13g2_dllrq_1)
    Endpoint: scan_lockup_2_1 (negative level-sensitive latch clocked by clk)
       0.002    1.498 ^ scan_lockup_2_1/GATE_N (sg13g2_dllrq_1)
                1.581   slack (MET)

The latches are therefore balanced sinks, and the check was wrong. Two more faults
showed up on the way. The latency report of the timer counted the clock's data
arrival through the port A select at two threads (3.365 ns at
``u_core/fifo_ram0/a_dout[2]``, 1.918 ns of skew) but not at one, on the same
inputs. It also read the ``llr_clk`` flop, which sits behind an inverter, at the
fall of its clock pin, which launches nothing.

Fix
===

``scripts/check_clock.tcl`` now reads each sink at the edge of its clock-to-output
arc in the Liberty: the fall at a latch's ``GATE_N`` and the rise at every flop and
macro clock pin. The latency is the late arrival of that edge, counted from the
clock edge that brings it, so a latch is measured from the clock's fall. The
closing edge of every latch is printed beside its opening edge and not judged.

The constraints of each mode (``func``, ``shift`` and ``mbist``) are read in a
session of their own on the one SPEF, because the timer cannot drop a file's
constraints. ``make check-clock`` passes all three. Where a mode leaves the port A
select free, as shift does, that mode is measured with the select held at 0 and at
1, so no data arrival reaches the clock pins. Every clock of the mode is judged,
``llr_div`` included, and the forwarded ``llr_clk`` is listed without sinks. The
report is the same at one and at two threads, and the make rules now pass
``THREADS`` to OpenROAD.

A latch that is truly late still fails. ``late_latch.def`` among the check's inputs
hangs the latch of the small sample layout behind two delay cells. The earlier
script passed it at 0.345 ns, because it read the latch's closing edge (1.689 ns)
against flops from 1.344 ns. The fixed one fails it::

    FAIL: clk skew 0.971 ns is over 0.60 ns in sample, from ff_far/CLK to scan_lockup_0_0/GATE_N at its fall

The sample itself now has a latch at the root of its tree and its flops behind a
delay cell, as the clock stage arranges them. The earlier script failed it at
0.863 ns, and the fixed one passes it at 0.229 ns.

Results
=======

========================= ============ ========= ========= ========= ========
figure                    before       func      shift     mbist     limit
========================= ============ ========= ========= ========= ========
clk skew                  0.689 ns     0.449 ns  0.449 ns  0.449 ns  0.6 ns
adc_clk skew              0.645 ns     0.302 ns            0.302 ns  0.6 ns
spi_sclk skew             0.395 ns     0.320 ns            0.320 ns  0.6 ns
llr_div skew              not read     0.048 ns            0.048 ns  0.6 ns
clk insertion             2.137 ns     2.385 ns  2.385 ns  2.385 ns  3.5 ns
llr_div insertion         not read     3.336 ns            3.336 ns  3.5 ns
========================= ============ ========= ========= ========= ========

"Before" is the earlier script with ``constraints/flow.sdc`` at one thread, which
failed. The fixed script passes in every mode. Shift
gives the same figures with the select at 0 and at 1. The latest ``clk`` sink in
every mode is ``scan_lockup_2_0/GATE_N`` at its fall, 0.20 ns after the latest
register, and the earliest is ``u_core/eq_ram/u_sram/A_CLK`` at 1.936 ns::

    mode shift with u_core/u_cap_fifo/u_port_a_clock/u_cell/S at 0 (constraints/shift.sdc)
    clock      sinks macros latches  min (ns)  max (ns)    skew  earliest and latest sinks
    clk         6111     12       4     1.936     2.385   0.449  u_core/eq_ram/u_sram/A_CLK
                                                                 scan_lockup_2_0/GATE_N at its fall
    latch scan_lockup_2_0/GATE_N on clk in shift with ... at 0 opens at 2.385 ns (fall) and closes at 1.833 ns
    latch scan_lockup_2_1/GATE_N on clk in shift with ... at 0 opens at 2.177 ns (fall) and closes at 1.498 ns
    latch scan_lockup_3_2/GATE_N on clk in shift with ... at 0 opens at 2.283 ns (fall) and closes at 1.645 ns
    latch scan_lockup_3_3/GATE_N on clk in shift with ... at 0 opens at 2.250 ns (fall) and closes at 1.607 ns

Trunk
=====

The earlier report gave the trunk per layer only::

    Metal4: 938.3 um of trunk, narrowest wire away from the pins 0.400 um
    Metal5: 12.8 um of trunk, narrowest wire away from the pins 0.400 um
    pieces at the trunk's pins that are narrow or run against the layer: 1
    Metal4: nearest other shape 0.655 um from the trunk (clknet_4_7__f__00511_)
    Metal5: nearest other shape 0.960 um from the trunk (clknet_4_2__f__00510_)

It now also lists every routed wire of the trunk in order from the ``clk`` pad, with
its layer, drawn length and width, and the gap to the nearest shape of another net
alongside it on each side. All wires away from the pins are 0.400 um wide on
Metal4 running north or Metal5 running east, against 0.40 um and 0.42 um needed::

    net                      layer   run                     from                to   length  width     low    high  note
    clock_root7770           Metal4  vertical    1115.04   179.75  1115.04   181.24     1.49  0.200       -       -  pin access
    clock_root7770           Metal4  vertical    1115.04   180.94  1115.04   255.14    74.20  0.400  24.045  88.500  nearest VSS at 24.045
    clock_root7770           Metal5  horizontal  1114.84   254.94  1119.56   254.94     4.72  0.400       -  51.820  nearest VSS at 23.219
    clknet_0_clock_root7770  Metal4  vertical    1111.68   254.74  1111.68   745.28   490.54  0.400   1.135   1.615  nearest clknet_4_2__f__00510_ at 0.932
    clknet_0_clock_root7770  Metal5  horizontal  1111.48   745.08  1119.56   745.08     8.08  0.400   8.520   0.960  nearest clknet_4_2__f__00510_ at 0.960
    clknet_0_clock_root7770  Metal4  vertical    1119.36   744.88  1119.36  1116.98   372.10  0.400   1.140   0.655  nearest clknet_4_7__f__00511_ at 0.655
    clock check: PASS

The first row is the 0.20 um taper at the pad pin. The Metal5 rows are the jogs to
the column of the buffer at the pad (``clkbuf_0_clock_root7770``) and back to the
column of the trunk buffer, 7.68 um east.

Not checked
===========

The extraction is nominal, while the sign-off's slow corner takes the capacitance
12% higher, so ``llr_div`` reads 3.336 ns here against the sign-off's 3.397 ns. The
router's small rectangles at the buffers' pins (0.52 by 0.20 um on Metal2 and
Metal3) are not returned with the trunk's wires and are not listed. Spacing still
looks at other nets' wires and vias only, and skips signal nets whose pins all lie
more than 100 um from the trunk. The closing edges of the latches are reported and
not judged, since the sign-off's hold checks cover them.
