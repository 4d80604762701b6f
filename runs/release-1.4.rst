======================
Whole run, release 1.4
======================

Release 1.4 is the release 1.3 tapeout base with one metal-only ECO: STATUS bit 3
(``MBIST_BUSY``) reads ``mbist_busy | mbist_done``, so that a read in the cycle in which
MBIST ends no longer sees ``MBIST_BUSY`` and ``MBIST_DONE`` both at 0. The RTL and
testbench change is ``eco/rtl.patch`` and ``eco/tb.patch`` on a copy, and the ECO is a
script on the rebuilt 1.3 database (the specification, Metal-only ECO).

Release 1.4 was built from a clean checkout of commit ``a408e07`` into an empty build
folder, beside the locked limits, on this machine at four threads:

* ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt the release 1.3 base from
  synthesis to the bonded, filled GDS, checked it against ``eco/base``, patched and
  synthesized the copy, laid the ECO, finished its GDS and views, ran the whole sign-off
  of ``plrx_chip_eco1`` with ``--record`` and then the project's own checks on the ECO'd
  chip (138 minutes, up to the stop in the own checks described below). The recorded figures are committed in
  ``runs/signoff.csv``.
* On the same build and commit, ``signoff run signoff/plrx_chip_eco1.toml --release
  -j 6 --out build/signoff/release`` started while the whole run was signing off and
  ended after it had written its record (64 minutes).
* ``make extra-drc`` and ``make strict-antenna`` ran on the development build of the
  same ECO. Its GDS has the same 65 layer digests as the whole run's ECO GDS (``python3
  scripts/gds_layers.py check``), so the masks are the same.

Verdicts
========

::

    make signoff:   SIGNOFF PASS plrx_chip_eco1: 32 passed; not applicable: levels, record
    --release:      SIGNOFF PASS plrx_chip_eco1: 33 passed; not applicable: levels
    extra rules:    PASS  drc  3 of 3 items passed, 8749 s  (make extra-drc, development build)
    strict antenna: rules in the report: 31, markers: 0  (development build)

Both runs compared the lock (2 of 2 items, the chip's limits under the ECO's name),
found the committed views equal to those just built (``rebuilt``, 7 of 7), caught all
seven faults (``faults``, 7 of 7) and met the goals (7 of 7, the ECO's four cell counts
at 0 and five rerouted nets among them). ``record`` wrote the figures in the whole run
and passed in the release run (18 of 18). Mutants caught 27 of 30 and 18 of 20 on the
patched copy, with the five survivors of release 1.2, and coverage reached 100% of lines
and branches. The bench's repeated runs took 45 s in the whole run and 52 s in the
release run, which started while the whole run was still signing off.

The whole run's first pass through the project's own checks stopped at ``make
eco-cone-test``: its recipe put a multi-line proof inside a shell condition, and the
shell failed on it (``Syntax error: end of file unexpected``). Commit ``ef9493e`` writes
the steps out, and ``make eco-checks`` then ran on the same build at that commit.

The project's own checks on the ECO'd chip::

    gds layers: PASS: 58 of 65 base layers equal, only planned masks differ (make eco-layers-check)
    the layer compare fails on a box added on Metal4 or Activ and passes one on Metal2, as it must
    the base check fails on a changed DEF and a box added on Metal4, as it must
    the cone proof fails on an OR placed on the shared reply select, as it must
    the release 1.3 RTL fails on the STATUS read at M, as it must
    the spare count names the used cells and fails on a group that lost a cell, as it must
    floorplan check: PASS
    the floorplan compare fails on a moved macro and a mirrored pad, as it must
    spares: 33 unused spare flops, 0 used, 191 clock leaves with room, farthest nearest leaf 213.5 um
    clock check: PASS
    EM and IR check: PASS
    PASS: scan shift on build/eco/handoff/netlist/plrx_chip.v
    PASS: outputs after reset on build/eco/handoff/netlist/plrx_chip.v
    PASS: MBIST on build/eco/handoff/netlist/plrx_chip.v

A second fault of the own checks showed here. ``netsim-final`` starts a make of its own,
which did not inherit the list of files that the ECO's make must never remake. It laid
the patched synthesis out again in the ECO's folder, whose stage folders link to the
base's, and replaced the ECO's final DEF and database before it simulated the hand-off
netlist. The simulations ran on the sign-off's own ECO netlist and stand, and the
sign-off runs had ended before. The views' read-back was stopped, the ECO's DEF was put
back from the ECO stage's output (SHA-256 ``0a741710...``, as before) and its database
exported again, and commit ``283ca38`` calls the simulations directly. The base's stage
folders of this build were overwritten and were not rebuilt.

``make views-check`` and ``make views-equivalence`` then ran again on the restored build::

    PASS: every view read back, 32 sessions
    PASS: build/eco/views-work/plrx_chip.v is equivalent to build/eco/handoff/netlist/plrx_chip.v



The base
========

The ECO stage rebuilt the release 1.3 database from the frozen RTL and scripts and
compared it with the committed digests before anything else::

    base check: DEF build/flow/final/plrx_chip.def equal, SHA-256 4c6e81530c41dc95891bfd98fd67ca5ed567a17cac280a96a3f1459c40d1990d
    gds layers: PASS: all 65 base layers equal
    base check: PASS: the DEF and every GDS layer equal the release 1.3 base

The patched copy's synthesis gave 33,822 standard cells (32,701 without buffers),
against 33,914 (32,662) for the frozen RTL. Its netlist is the sign-off's
``files.synth``, and it never becomes a layout: the ECO reuses the base's cells.

The cut pin and the spares
==========================

The trace followed the ``mbist_busy`` register through its buffers and inverters and
found 17 pins on its nets. One reaches ``spi_rdata[3]``'s D and no other register::

    busy pin _48950_ B on _00610_, polarity 1, reaches 18 register pins
    busy pin _49051_ A1 on net1948, polarity 0, reaches 1 register pins
    cut pin: _49051_ A1 on net1948, takes busy true
    spare group 17, nearest cell 135.1 um from the cut pin

``_48950_`` B is the shared select of the 0x8000 reply (``tone_valid``), which also
reaches ``host_req``, and is never taken. ``_49051_`` is an ``a22oi`` whose A2 decodes
the request address alone. Because A1 takes busy true, the OR is a ``nor2`` and an
``inv``. Group 17's nearest ``nor2`` (``nor2_1``) and ``inv`` (``inv_0``) were passed
over, because the tie net reaches its other pins through their input pins::

    spares spare_17_nor2_1 spare_17_inv_0: passed over, net spare_17_tielo_0_net: the wire at a moved pin also joins the pins that stay
    spares spare_17_nor2_1 spare_17_inv_1: passed over, net spare_17_tielo_0_net: the wire at a moved pin also joins the pins that stay
    spares spare_17_nor2_0 spare_17_inv_0: passed over, net spare_17_tielo_0_net: the wire at a moved pin also joins the pins that stay
    reconnect: spare_17_nor2_0 A spare_17_tielo_0_net net1948
    reconnect: spare_17_nor2_0 B spare_17_tielo_0_net u_core\/u_mbist_ctrl\/mbist_done
    reconnect: spare_17_nor2_0 Y - eco1_status_busy_n
    reconnect: spare_17_inv_1 A spare_17_tielo_0_net eco1_status_busy_n
    reconnect: spare_17_inv_1 Y - eco1_status_busy
    reconnect: _49051_ A1 net1948 eco1_status_busy

The cone of ``spi_rdata[3]``'s D (110 cells and 41 register inputs in the reconnected
netlist, 105 cells in the patched synthesis) was then proved equal before routing::

    Verdict: EQUIVALENT (exit 0)
    PASS: build/eco/patch/cone_layout.v is equivalent to build/eco/patch/cone_synthesis.v

With the cut on the shared select instead (``make eco-cone-test``) the same proof fails
(``Verdict: NOT-EQUIVALENT (exit 1)``), and so does the sign-off's ``equiv`` in the fault
``eco_or_on_reply_select`` (18 of 6,327 registers' next states differ, ``host_req`` and
the sixteen read data bits among them).

Wiring
======

The cuts and the new wiring, with every other net held as fixed shapes::

    net1948: 3 wiring elements cut or shortened
      Metal2 ( 901440 1000860 ) ( * 1003380 )
      Metal1 ( 901440 1003380 ) ( 908640 * )
      Metal1 ( 901440 1003380 ) Via1_XY
    spare_17_tielo_0_net: 5 wiring elements cut or shortened
    eco1_status_busy: 28 wiring elements added on Metal1, Metal2, Metal3, Via1, Via2, 169.3 um of metal
    eco1_status_busy_n: 7 wiring elements added on Metal1, Metal2, Metal3, Via1, Via2, 6.5 um of metal
    net1948: 27 wiring elements added on Metal1, Metal2, Metal3, Via1, Via2, 157.0 um of metal
    spare_17_tielo_0_net: cut only
    u_core\/u_mbist_ctrl\/mbist_done: 38 wiring elements added on Metal1, Metal2, Metal3, Via1, Via2, 166.4 um of metal
    joined: 5 nets, 100 wiring elements added

The ``mbist_done`` stub ends on that net's Metal3 shape at (903.74, 1000.76) to
(907.30, 1000.96), near the register file. The routing session reports one short, that
stub's pin against the shape it was drawn over, which the join accepts as the only
allowed report. On the joined DEF the router's rule check finds no violation and the
antenna check none, so no jumper or spare diode was needed. ``check_wiring`` reports
one loop on ``net2340``, which the base has too.

.. image:: eco-area.png

Added wiring is red and cut wiring blue, over the base's Metal1 to Metal3 in grey
(``make eco-pictures``). Group 17 is at the top, and ``_49051_`` at the lower right.

Masks
=====

The ECO's GDS against the release 1.3 digests (``make eco-layers-check``)::

    gds layers: 8/0 Metal1.drawing differs, a planned mask (55998 shapes in the base, 55996 now)
    gds layers: 10/0 Metal2.drawing differs, a planned mask (201560 shapes in the base, 201611 now)
    gds layers: 10/22 Metal2.filler differs, a planned mask (127428 shapes in the base, 127368 now)
    gds layers: 19/0 Via1.drawing differs, a planned mask (14432 shapes in the base, 14432 now)
    gds layers: 29/0 Via2.drawing differs, a planned mask (31876 shapes in the base, 31877 now)
    gds layers: 30/0 Metal3.drawing differs, a planned mask (98956 shapes in the base, 98979 now)
    gds layers: 30/22 Metal3.filler differs, a planned mask (89598 shapes in the base, 89593 now)
    gds layers: PASS: 58 of 65 base layers equal, only planned masks differ: 8/0 Metal1.drawing,
        10/0 Metal2.drawing, 10/22 Metal2.filler, 19/0 Via1.drawing, 29/0 Via2.drawing,
        30/0 Metal3.drawing, 30/22 Metal3.filler

Metal1 and Via1 keep their shape counts because the cut branch and the new wiring
balance there, but the shapes differ.

Fill changed on Metal2 and Metal3 only (127,428 to 127,368 and 89,598 to 89,593 units);
Metal1's fill and every other layer came out the same. The compare fails on a copy with a
box on Metal4 or on Activ (``make eco-layers-check-test``).

The sign-off's ``frozen`` check, against the rebuilt 1.3 database::

    PASS  frozen       15 of 15 items passed
       ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
       layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 5 (at most 5)

The five rerouted nets are the two source nets (``net1948`` with busy, and
``mbist_done``), the group's tie net ``spare_17_tielo_0_net``, and the two new nets
``eco1_status_busy_n`` and ``eco1_status_busy``. The cut pin's old net is ``net1948``
itself, so it adds none.

The changed path
================

On the hand-off parasitics, with the sign-off's 5% on-chip variation (``make
eco-paths``), the worst paths through the ECO's cells end at ``spi_rdata[3]``:

====================================== ============= ============ ============
path                                   check, corner release 1.3  release 1.4
====================================== ============= ============ ============
``mbist_busy`` to ``spi_rdata[3]``     setup, slow   4.556 ns     4.001 ns
``mbist_busy`` to ``spi_rdata[3]``     hold, fast    0.680 ns     0.837 ns
``mbist_done`` to ``spi_rdata[3]``     setup, slow   none         4.611 ns
``mbist_done`` to ``spi_rdata[3]``     hold, fast    none         0.689 ns
====================================== ============= ============ ============

The long wires cost 0.555 ns on the busy path, which keeps 4 ns.

STATUS tests
============

``make eco-status-test`` passes on the patched copy, and ``make eco-status-test-base``
shows the release 1.3 RTL failing at M of both ends::

    FAIL time-out end, STATUS at M: BUSY 0 DONE 0 FAIL 0 NO_ADC_CLK 0 NEED_RESTART 0 (0004), expected 000c
    FAIL run end, STATUS at M: BUSY 0 DONE 0 FAIL 0 NO_ADC_CLK 0 NEED_RESTART 0 (0004), expected 000c

The patched top-level testbench passes on the patched RTL and on both netlists in the
sign-off (``bench`` and ``gatesim``), and fails on the release 1.3 RTL at the S + 514
read. The MBIST, scan shift and four-state reset simulations passed on the ECO's
hand-off netlist.

Spares
======

The spare count by connectivity gives 495 unused cells on the base and 493 on the ECO'd
chip::

    spares: 493 of 495 cells in 33 groups unused in build/eco/handoff/netlist/plrx_chip.v, 2 used
    spare used: spare_17_inv_1 (sg13g2_inv_1): A on eco1_status_busy_n, Y drives eco1_status_busy
    spare used: spare_17_nor2_0 (sg13g2_nor2_1): A on net1948, B on \u_core/u_mbist_ctrl/mbist_done, Y drives eco1_status_busy_n
    40493 cells, 6327 scan flops, 33 spare flops left out

The spare flops are all unused, so the clock check still finds 33 of them, each within
213.5 um of a leaf with room.

Before and after
================

Sign-off figures of the release 1.3 whole run against those of this run:

======================================= ================ ================
figure                                  release 1.3      release 1.4
======================================= ================ ================
setup slack, worst mode and corner      +0.853 ns        +0.853 ns
hold slack, worst mode and corner       +0.112 ns        +0.112 ns
changed path (busy to ``spi_rdata[3]``) +4.556 ns setup  +4.001 ns setup
power at the workload (estimate)        43.70 mW         43.70 mW
static drop, VDD and VSS (estimate)     0.371%, 0.419%   0.371%, 0.419%
utilization with the spares             53.70%           53.70%
cell area                               720,221 um2      720,221 um2
placed cells                            40,444           40,444
unused spare cells                      495              493
wire on Metal1, Metal2, Metal3          95,229 um,       95,221 um,
                                        521,029 um,      521,365 um,
                                        722,522 um       722,651 um
wire on Metal4 and Metal5               320,003 um,      320,003 um,
                                        257,784 um       257,784 um
vias                                    285,736          285,758
clock skew, insertion delay             0.363, 3.078 ns  0.363, 3.078 ns
synthesis (``files.synth``), logic      32,660           32,699
cells
======================================= ================ ================

Metal1 loses 8 um, because the cut branches were longer there than the new wiring.
The joined wiring has 499 um of new metal, and the total wire grew by 456 um. Metal4
and Metal5 did not change.

Not run or not met
==================

* ``make extra-drc`` and ``make strict-antenna`` ran on the development build, whose
  GDS layers equal the whole run's, not on the whole run's GDS file.
* The ECO's stubs are long for drive-1 cells, because the nearest group lies 135 um from
  the cut pin.
* The testbench's repeated runs take 45 s, over the advised 40 s.
* ``make eco-equivalence``, the project's own equivalence job on the ECO's final netlist
  against the patched RTL, left 83 compare points undecided in its 600 s budget (exit 2,
  inconclusive), after it had stripped 493 unused spares and kept the two used cells.
  A retry with 2,400 s was stopped to free the machine for these runs. The sign-off's
  ``equiv`` and ``rtl`` proved the same netlist.
* The project's own checks ran at commit ``ef9493e`` on the whole run's build, after the
  shell error described above.
