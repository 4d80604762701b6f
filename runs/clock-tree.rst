======================================
Clock tree: trunk, skew and hold modes
======================================

The clock stage now builds one tree for everything below the ``clk`` pad, with the
subtrees of ``adc_clk``, ``spi_sclk`` and ``llr_div`` behind their test clock muxes, and
repairs setup and hold in four scenes: the flow's constraints and the shift constraints, each
at the slow and the fast corner, with the macros' and pads' Liberty in both.

Trunk
=====

A ``sg13g2_buf_16`` is put in the middle of the core, straight north of the ``clk`` pad,
before the tree is built, and is kept out of the tree builder's hands. The tree builder
drives the long run from a buffer of its own at the pad, so both nets from the pad to the
trunk buffer get the rule ``clock_trunk`` (0.40 um wide and 0.42 um apart on Metal4 and
Metal5, twice the minimum) and the layers Metal4 to Metal5. In the final DEF:

=================================== ============ ============ ==========================
net                                 Metal4 (um)  Metal5 (um)  from, to
=================================== ============ ============ ==========================
``clock_root7810``                  75.1         4.3          pad ``p2c``, buffer at the
                                                              core edge
``clknet_0_clock_root7810``         861.8        7.7          that buffer, trunk buffer
                                                              at (1108.80 1115.10)
=================================== ============ ============ ==========================

The short Metal5 pieces are the jogs between the pad pin, the two buffers and the tracks.
Once the tree stands, the trunk buffer moves onto the column of the buffer at the pad. Before
that, the 4 um between the two was taken by a Metal4 jog against the layer's direction at
y = 904 um, which the project's trunk check (``scripts/check_clock.tcl``) failed.

Skew
====

The last trial reported 1.55 ns. This flow's first tree reported almost the same: a latency
of 1,088 to 2,588 ps over all 6,124 sinks, or 1,499 ps of skew, and, in a warning, that clk
reached a clock gate or the divider 1,489 ps before its last register. That figure spans
every sink under the pad: the CLK pins of the clock gates, which lead the 400 or so
registers behind each of them by their own subtree, and the ``llr_div`` registers behind the
divider flop and its mux. Neither is skew between registers. Between register and macro
clock pins of one tree the spread was 0.24 to 0.32 ns at the slow corner, and the macros'
clock pins sat among the registers (2.27 to 2.30 ns against 2.26 to 2.40 ns). The stage's
own log of that first tree put the macros at 0.84 ns, because the flow then estimated wires
from the LEF. The setup now gives the estimates the kit's extraction rules.

The sign-off run on the first routed database (its folder ``closing-routed``) still gave a
clock skew of 0.652 ns. The late pins were the five that take the falling edge of clk: the
lockup latches (``GATE_N``) and the ``llr_clk`` flop behind its inverter, at 2.53 to 2.60 ns
against 1.95 to 2.14 ns for the registers. The tree passes the falling edge 0.4 ns later, and
more at a latch on a long leaf wire (0.7 ns at ``scan_lockup_2_1``, 217 um from its buffer).
The stage now moves each of these pins up the tree to a buffer-driven net nearer the root.
The inverter of the ``llr_clk`` flop stays beside its pad, takes only nets driven within
150 um, and its falling edge is matched to the registers' rising edge there. A lockup latch
goes with its tie cell to the driver of its new net. Three versions were tried:

* Matching only the latches' falling edge left their rising edge 0.55 ns ahead of the
  registers. The sign-off reads a latch at its falling edge (``GATE_N`` opens it), but the
  project's clock check reads the rising edge at every pin, and failed at 0.788 ns.
  That version also took the nets behind the test muxes, which left a 321 ps and then a
  165 ps edge at ``scan_lockup_3_3`` (limit 150 ps at the typical corner), so only nets
  that a tree buffer drives are taken now.
* The latch now takes the net where the mean of its two edges comes nearest the registers'
  rising edge, so that each edge lies within about half the tree's rise and fall difference
  of the registers, and both readings pass.
* A tree that may use inverters as well as buffers, tried on its own at the clock stage, was
  built almost wholly from buffers and kept the same difference, so it was not taken.

The flow's report (``clock_trees.txt`` of each stage) reads every register, latch and macro
clock pin at its own edge, without derates, and holds the FIFO port A mux select at its
functional value, because the timer also sees the clock reach the port A registers as data
through that select.

Hold in shift
=============

Shift runs every domain on the clk pad, so capture paths between the former domains see
the skew between their subtrees. The flow reads ``constraints/shift.sdc`` as a second mode
after the tree, so every repair from then on works on both modes, and the hold margin is
0.1 ns for the SRAM inputs. Shift-mode hold after the ECO is +0.135 ns at the fast corner by
the flow's own extraction, the same as func.

Results
=======

Latency from the pad to the clock pins at the slow corner without derates, per clock, as the
sign-off run reads it (each pin at the edge it takes), before the falling-edge pins moved
(its run ``closing-routed``, on the first routed database) and on the final database (run
``closing-final``), and as the project's clock check reads the final DEF (the rising edge at
every pin). Both sign-off runs pass the sign-off's own clock checks, and the project's check
passes on the final DEF, trunk included.

============================ ================ ================ ================ ==========
figure                       closing-routed   closing-final    project check    target
============================ ================ ================ ================ ==========
clk, func                    1.950 to 2.546   1.943 to 2.341   1.587 to 2.135
skew of clk, func            0.597 ns         0.397 ns         0.549 ns         0.6 ns
skew of adc_clk, func        0.642 ns         0.459 ns         0.476 ns         0.6 ns
skew of spi_sclk, func       0.589 ns         0.308 ns         0.410 ns         0.6 ns
skew in shift, every pin     0.652 ns         0.486 ns         not read         0.6 ns
llr_div, from the pad        3.360 to 3.408   3.385 to 3.431   not read         3.5 ns
clock slew at typical        68 ps            95 ps            not read         150 ps
============================ ================ ================ ================ ==========

The flow's own report of the final ECO stage (``clock_trees.txt``) gives 0.41 ns for clk,
0.47 ns for adc_clk, 0.31 ns for spi_sclk and 0.48 ns in shift.

Not checked
===========

The routed trunk's spacing to its neighbors is not judged by the sign-off's router check,
which holds nets with a non-default rule to the LEF's spacing. The project's check finds the
nearest other Metal4 shape 0.655 um from the trunk. The ``llr_div`` insertion delay includes
the divider flop and its mux and ends 0.07 ns below the 3.5 ns limit, the closest of the
clock targets.
