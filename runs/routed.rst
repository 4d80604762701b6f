===================================
Routed chip, ECO and first sign-off
===================================

``make final`` now runs the whole layout: floorplan, placement, clock tree, global route
with antenna diodes and repair, fillers and detailed route, an ECO stage on the routed
database, and the export. Each stage saves its database, DEF and netlist under
``build/flow/STAGE``. The export copies the ECO stage's DEF and netlist to
``build/flow/final`` and has OpenROAD read that DEF and write ``plrx_chip.odb``, which the
sign-off configuration names. The whole run takes about four minutes at four threads, one
and a half of them in detailed routing.

Detailed route and ECO
======================

Plain fill cells (``sg13g2_fill_1`` to ``_8``) go in before detailed routing, and no decap
cells. Each output pad's input gets an ``sg13g2_antennanp`` in the core beside its pad,
because the pads' LEF gives those inputs no gate area, so no check can see a long wire into
them. The router left no violation and no antenna, after it had bridged 94 nets with 98
jumpers and added four diodes. The stage's summary line::

    route: 0 router violations, 0 antenna violations

Hold at the fast corner dropped from 0.100 ns after the global-route repair to 0.063 ns on
extracted wires, under the 0.1 ns margin asked for the SRAM inputs. The ECO stage
(``flow/eco.tcl``) extracts the routed design, opens an incremental global route, takes the
fillers out, repairs design rules, setup and hold in all four scenes, legalizes, fills
again and routes only the nets it touched. It resized 81 cells and added 1,318 hold
buffers, and its detailed route took 3 s::

    route: 0 router violations, 0 antenna violations

The figures below are the flow's own, with one extraction model, in the final run.

=================================== ============== ==============
figure                              route stage    ECO stage
=================================== ============== ==============
func setup, slow                    +0.870 ns      +0.871 ns
func hold, fast                     +0.063 ns      +0.131 ns
shift setup, slow                   +3.775 ns      +3.775 ns
shift hold, fast                    +0.063 ns      +0.131 ns
router violations                   0              0
antenna violations                  0              0
=================================== ============== ==============

Sign-off
========

``signoff run signoff/plrx_chip.toml --only slack,electrical,clocks,routing,antenna,placement,macros,grid``
ran on each routed database, every time in its own output folder. The first run failed the
routing check on the signal ports::

    fail top_layer: 41 nets above Metal5: adc_clk on TopMetal2 at 1.500 1244.000 um, ...

The pads' bond pad pin has a shape on every layer from Metal2 to TopMetal2, and the
terminals had been put on the top one. Each signal port now sits on the Metal5 shape of its
bond pad, and the routing check passed from then on. The run ``closing-routed`` on the
routed database of the first core then passed all eight checks, but with the 0.652 ns of
clock skew of the clock tree record. The first two versions of the falling-edge fix failed
the clocks check on the slew at ``scan_lockup_3_3`` (321 ps, then 165 ps, against 150 ps at
the typical corner), which the clock tree record explains. The run ``closing-final`` on the
final database passed all eight::

    PASS  routing      7 of 7 items passed, 188 s
    PASS  slack        60 of 60 items passed, 224 s
    PASS  clocks       27 of 27 items passed, 323 s
    SIGNOFF PARTIAL plrx_chip (not signed off): 8 passed; not run: lock, design, ...

================================== ================= ================= ==================
figure                             closing-routed    closing-final     limit
================================== ================= ================= ==================
setup slack, worst mode and corner +0.943 ns         +0.929 ns         0
hold slack, worst mode and corner  +0.125 ns         +0.123 ns         0
clock skew                         0.652 ns          0.486 ns          0.6 ns
clock latency                      3.395 ns          3.419 ns          3.5 ns
clock slew at typical              68 ps             95 ps             150 ps
utilization                        51.07%            53.19%            53%
router violations                  0                 0                 0
wire length                        1.86 m            1.88 m
die                                2,264.74 um       2,230.72 um
================================== ================= ================= ==================

The worst setup path of func at the slow corner runs from ``state_ram``'s ``A_DOUT[60]`` into
its output register, and the worst hold path, at the fast corner in func and in shift, from
``noise_map`` into ``state_ram``'s ``A_DIN[39]``.

Core size
=========

The first routed run came out at 51.07% against the 53% of the specification, because the
cells grew less than the 17.5% allowed for. Synthesis gives 554,564 um2 of cells and
6,095 flops, so 645,989 um2 with the scan twins, and the routed design held 700,135 um2,
a growth of 8.4%. With that growth the floorplan gives a core of 1,728.48 x 1,727.46 um and
a die of 2,230.72 um, and the routed design lands at 53.19%. Global route stayed free of
overflow and detailed routing clean on the smaller core. The floorplan table in the
specification still gives the first core.

Not checked
===========

* DRC and LVS, IR drop, power and the rest of the sign-off were not run on this layout. The
  GDS is the finishing stage's, which was not run here.
* The routed netlist was not checked for equivalence with the RTL.
* The kit's stricter antenna deck of the closing notes was not run, and the sign-off does not
  see the output pads' inputs.
* The project's clock check passes on the final DEF (see the clock tree record). Its EM
  script needs the sign-off's ``ir`` run, which was not made.
* The scan chains of the routed DEF pass the floorplan check script, but no shift was
  simulated on the routed netlist.
