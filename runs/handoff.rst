==============
Hand-off views
==============

The views were written from the routed chip of ``de0a56a`` with the fill of ``74b2f99``
(die 2,230.72 um, TopMetal1 straps at 120 um), which is the layout of the first whole
sign-off run. We copied its final DEF, netlist, database and GDS from ``build/flow/final``
to ``build/handoff-work/flow/final`` and ran the targets there, on the working tree of
``74b2f99`` with the view scripts of this change and 3 threads::

    make views BUILD=build/handoff-work THREADS=3
    make views-check BUILD=build/handoff-work THREADS=3
    make views-check-test BUILD=build/handoff-work THREADS=3

The first ``make views`` in the new folder had no GDS stamp, so it rebuilt the GDS from the
DEF (merge, seal ring, fill and the kit's density deck) and took 6.6 minutes. The densities
matched the finishing record, and ``strmcmp`` found no difference between the rebuilt GDS
and the copied one (given the GDS before fill, it does report the fill layers), so the
hand-off GDS is the layout that the finishing record checked.
When only the views are redone, the seven OpenROAD sessions of ``make views`` take 91 s.

Views
=====

``make views`` writes ``build/handoff``, or ``BUILD/handoff`` as here. Nothing in it is
committed.

=============================== =========== =====================================
file                            bytes       content
=============================== =========== =====================================
``gds/plrx_chip.gds``           131,471,772 chip with seal ring and fill
``lef/plrx_chip.lef``           7,611       abstract, 2,230.72 um square, 45 pins
``lib/plrx_chip_slow.lib``      18,726      timing model of the func mode, slow
``lib/plrx_chip_typical.lib``   18,721      timing model, typical
``lib/plrx_chip_fast.lib``      18,721      timing model, fast
``netlist/plrx_chip.v``         8,781,492   final netlist
``netlist/plrx_chip.pg.v``      12,359,350  final netlist with supply connections
``spef/plrx_chip_slow.spef``    41,393,213  41,061 nets, 280.1 pF in all
``spef/plrx_chip_typical.spef`` 41,255,664  252.4 pF
``spef/plrx_chip_fast.spef``    41,411,939  224.6 pF
``sdc/plrx_chip_func.sdc``      26,673      func mode, one file
``sdc/plrx_chip_shift.sdc``     11,828      shift mode
``sdc/plrx_chip_mbist.sdc``     27,767      mbist mode
``sdc/source/*.sdc``            14,108      the eight committed constraint files
``manifest.txt``                            SHA-256 of every file above
=============================== =========== =====================================

Changes to the views
====================

Before this change the hand-off held no GDS and only the committed constraint files, so a
mode needed its neighbours (``func.sdc`` sources four others) and ``flow.sdc``, which is the
layout's and no mode, sat beside them. ``make views`` now copies the finished GDS, and one
session per mode reads that mode's files on the routed chip, propagates the clocks and writes
them back with ``write_sdc`` as one file in which every wildcard is resolved to the instances
it matched. The committed files stay in ``sdc/source`` for their written reasons.

The Liberty had a wrong arc on ``llr_clk``. The forwarded clock is a generated clock on the
output port, and the model turned it into arcs from ``llr_clk`` to itself with negative
delays, which OpenSTA refuses to read cleanly::

    pin("llr_clk") ... related_pin : "llr_clk"; timing_type : rising_edge;
        cell_fall ... values("-7.16982,-6.80703,-6.17026,...")
    Warning 1212: plrx_chip_slow.lib line 177, timing group from output port.

The corner sessions now delete that generated clock after their reports and before
``write_timing_model``. ``llr_clk`` then gets an arc from the falling ``clk`` edge, 5.77 to
8.86 ns for 1 to 15 pF at the slow corner.

Read-back
=========

``make views-check`` runs ``scripts/read_views.sh``, which first fails on any missing or
empty view and then opens 19 sessions, three at a time, each with one thread. It takes 47 s.
A session fails on an error, a crash, a time-out, a ``FAIL`` line of the script, or a warning
printed while the views are read. Warnings from the analysis that follows are reported
instead. Two warnings are accepted, both for the pad ring's corner and filler cells, which
the kit ships without Liberty and which therefore link as black boxes.

The netlist is linked in OpenROAD with the kit's LEF and slow Liberty, and the netlist with
supplies against the LEF alone, because the kit's Liberty gives the fill cells and the
antenna diode no supply pins::

    views: plrx_chip.v: 138482 instances (40627 logic, 8 SRAM, 55 pads, 97792 fill, antenna
        and pad ring), 41107 nets, 41 ports
    views: plrx_chip.pg.v: 138482 instances (...), 41111 nets, 45 ports
    views: plrx_chip.pg.v: VDD inout, 138490 pins on its net

The abstract is read with the kit's technology and cell LEF and the slow Liberty, and a
board-level wrapper (``plrx_board``, written from the netlist's ports) is linked against it.
The script compares every pin's name and direction with the netlist::

    views: abstract: plrx_chip BLOCK, 2230.72 by 2230.72 um, 45 pins
    views: abstract: supply VDD POWER, inout, 5 ports
    views: abstract: 41 signal pins, shapes on Metal5
    views: abstract: obstructions on 7 layers (Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2)
    views: abstract: wrapper linked, u_chip has 45 pins, 0 open

The signal pins lie on Metal5 and the supply pins on TopMetal2, as the pad placement puts
them. KLayout reads the GDS and finds one top cell and a label for every port::

    views: gds: top cell plrx_chip, 2330.72 by 2330.72 um with the seal ring, 484 cells
    views: gds: 55 labels in the top cell on 134/25 67/25, 41 signal names and 4 supply names

Each Liberty is read in OpenSTA, its pins are compared with the netlist, and the cell is
placed in the wrapper with the func constraints that name only the chip's ports and port
clocks (116 commands, 21 left out)::

    views: model slow: 47 arcs (4 min clock tree path, 4 max clock tree path, 3 Reg Clk to Q,
        21 setup, 15 hold)
    views: model slow: pins without an arc: llr_data[0] ... llr_data[7] llr_sos llr_valid
        scan_en scan_out[0] ... scan_out[3] test_mode
    views: model slow func: worst setup slack -19.867 ns, hold 1.107 ns

Each SPEF is read in OpenSTA with the netlist, the kit's Liberty of its corner and each
mode's written SDC. All nine sessions read without a warning beyond the accepted ones. The written SDC was also
checked against the committed files at the slow corner, where both give the same slacks and
the same ``check_setup`` findings in every mode.

======== ====== =========== =========== ========================================
corner   mode   setup WNS   hold WNS    check_setup
======== ====== =========== =========== ========================================
slow     func   0.815 ns    0.372 ns    5 inputs and 2 outputs without delay, 2019
                                        pins with several clocks, 5 unconstrained
slow     shift  4.084 ns    0.372 ns    3 inputs without delay
slow     mbist  0.815 ns    0.372 ns    as func
typical  func   2.772 ns    0.224 ns    as func
typical  shift  3.853 ns    0.224 ns    as shift
typical  mbist  2.772 ns    0.224 ns    as func
fast     func   3.154 ns    0.134 ns    as func
fast     shift  3.728 ns    0.134 ns    as shift
fast     mbist  3.154 ns    0.134 ns    as func
======== ====== =========== =========== ========================================

TNS is 0 in every session. These are OpenSTA's figures on the views, with the slow and fast
SPEF scaled by 1.11 and 0.89, and they are not the sign-off's. Every session also lists 47
drivers without parasitics: 24 input ports and 17 output pads, whose nets end on the pad
pins and have no wire, and 6 cells with nothing on their output (see below).

The typical SPEF equals the typical SPEF of the whole sign-off run
(``build/signoff/plrx_chip/parasitics``, copied to ``build/handoff-work/signoff``) apart
from its date line. The slow and fast files differ from the sign-off's.

Broken views
============

``make views-check-test`` copies the views as links for each case in
``tests/cases/views``, lets the case replace or remove one file, and passes only when the
read-back fails with the case's expected line. It took 210 s for five cases.

======================= ============================== ==============================================
case                    broken view                    what the read-back reported
======================= ============================== ==============================================
``truncated_lef``       LEF cut inside a pin           ``[ERROR ODB-0292] LEF data from ...
                        (150 of 429 lines)             plrx_chip.lef is discarded due to errors``
``lef_missing_pins``    LEF without the pins           ``FAIL: abstract: port spi_sclk of the
                        ``spi_sclk`` and ``test_mode`` netlist is missing``
``liberty_renamed_pin`` typical Liberty with           ``FAIL: model typical: port spi_miso of the
                        ``spi_miso_n``                 netlist is missing``
``missing_spef``        fast SPEF removed              ``FAIL: view spef/plrx_chip_fast.spef is
                                                       missing or empty``
``sdc_unknown_pin``     mbist SDC with the port A      ``Warning 363: plrx_chip_mbist.sdc line 398,
                        clock select renamed ``SEL``   pin '.../u_port_a_clock/u_cell/SEL' not found``
======================= ============================== ==============================================

In the last case the comparison with the committed files failed too, because without the
case analysis port A is timed on both clocks (setup WNS -8.918 ns, TNS -737.073 ns).

Weaknesses found
================

* The Liberty has no arcs for ``llr_data``, ``llr_valid`` and ``llr_sos``. They launch on
  ``llr_div``, a clock generated inside the chip, which the model cannot name. Their timing
  against ``llr_clk`` is only in the integration notes. ``scan_en``, ``test_mode`` and
  ``scan_out`` are constant in the func mode and have no arcs either.
* The Liberty times ``spi_cs_n`` against ``clk`` as a plain setup check. In the chip that
  path is a crossing into a synchronizer with a 28.51 ns bound, which names the synchronizer
  and so cannot reach the model. This gives the -19.867 ns of the wrapper run, and an
  integrator has to bound or cut that arc.
* The Liberty's supply pins are plain inputs without ``pg_pin``, and its area (3.55 mm2) is
  not the die's (4.98 mm2).
* OpenSTA's ``report_lib_cell`` crashes (exit 139) on the chip's model, before and after the
  change, while it works on a kit cell. The read-back lists the arcs with
  ``get_timing_edges`` instead.
* Five clock tree leaf buffers (``clkbuf_leaf_12__00516_``, ``clkbuf_leaf_14__00515_``,
  ``clkbuf_leaf_29__00512_``, ``clkbuf_leaf_7__00513_``, ``clkbuf_leaf_7__00529_``) drive a
  net with no load, and ``rebuffer67`` has no output net. These are the six cells without
  parasitics.
* In func and mbist ``check_setup`` finds 2019 register pins with several clocks and 5
  unconstrained endpoints (``llr_clk`` and four ``SCD`` pins), with the committed files as
  with the written ones. We did not look further into them.

Not checked
===========

* The GDS was read for its top cell, size and labels only. No DRC or LVS was run here, and
  the netlist was not compared with the GDS.
* The abstract obstructs every layer over the whole die, up to 2,230 um on each side, which
  also covers the pin shapes. No router or placer used it.
* The timing models were read for the func mode only, and only at the chip's pins. They were
  not compared with the flat timing of the netlist.
* The netlist with supplies was linked against LEF alone.
* The two netlists differ in the order of their wire declarations and SRAM pin connections
  from the flow's ``final/plrx_chip.v``. We did not prove them equal, but MBIST passes on
  both (Netlist simulations, MBIST on the routed netlist).
* No view was read in any tool other than OpenROAD, OpenSTA and KLayout.

Release 1.1
===========

The views of release 1.1 were built and read back by ``make signoff`` on a clean checkout
of commit ``212eb87``, after the whole sign-off run of that build (run record Whole run,
release 1.1), with four threads. The layout is that of release 1.0, whose routed DEF the
build gave byte for byte, and the chip now carries its bond pads inside a seal ring 140 um
out. The views changed with it. The Liberty times ``llr_data``, ``llr_valid`` and
``llr_sos`` against ``llr_clk`` and ``scan_out`` against ``clk`` at every corner, gives
the supplies as ``pg_pin`` and the chip's area over the seal ring, and the LEF is an
abstract of the whole chip with its pins on the bond pads. The read-back gained the bond
pads, the supplies of the model and a comparison of each model's port slacks with the
sign-off's, and now opens 22 sessions. All of them passed, in under two minutes::

    views: plrx_chip.v: 138645 instances (40864 logic, 8 SRAM, 55 pads, 97718 fill, antenna
        and pad ring), 41345 nets, 41 ports
    views: gds: top cell plrx_chip, 2510.72 by 2510.72 um with the seal ring, 493 cells
    views: gds: 55 of 55 bond pads with their TopMetal2 and opening, chip box [-140.0, -140.0,
        2370.72, 2370.72] um
    views: abstract: plrx_chip BLOCK, 2510.72 by 2510.72 um from (-140.0, -140.0), 45 pins
    views: abstract: every pin on its bond pads, 55 pads on TopMetal2
    views: abstract: obstructions on 7 layers (...), 0 over a bond pad
    views: model slow: 65 arcs (4 min clock tree path, 4 max clock tree path, 17 Reg Clk to Q,
        21 setup, 15 hold, 4 combinational)
    views: model slow: pins without an arc: scan_en test_mode
    views: model slow: supplies IOVDD IOVSS VDD VSS as pg_pins, area 6303715 um2
    views: model slow func: worst setup slack -19.710 ns, hold 1.052 ns
    views: model slow func: 38 port checks against the sign-off, largest difference -0.069 ns
        (llr_data[2] setup), tolerance 0.1 ns
    views: model slow shift: 4 port checks against the sign-off, largest difference -0.020 ns
        (scan_out[0] setup), tolerance 0.1 ns
    views: timing slow func: ... drivers without parasitics 41 (24 input ports, 17 output
        pads, 0 cells), partly without 0
    PASS: every view read back, 22 sessions

The typical and fast models read alike, with the port slacks within 0.062 and 0.054 ns of
the sign-off's. Hold at the LLR outputs is not judged, because the model carries one late
delay for each output arc, and it reads 1.30 to 1.33 ns above the sign-off's at the slow
corner, 0.81 to 0.82 ns at typical and 0.55 to 0.56 ns at fast.

============================== =================================== ===================================
figure                         first views (``de0a56a``)           release 1.1
============================== =================================== ===================================
read-back sessions             19                                  22
abstract                       2,230.72 um, signal pins on Metal5  2,510.72 um, every pin on TopMetal2
                                                                   bond pads
GDS                            2,330.72 um, 484 cells              2,510.72 um, 493 cells, 55 bond
                                                                   pads
Liberty arcs (slow)            47                                  65
pins without an arc            ``llr_data``, ``llr_valid``,        ``scan_en``, ``test_mode``
                               ``llr_sos``, ``scan_out``,
                               ``scan_en``, ``test_mode``
Liberty supplies and area      plain inputs, 3.55 mm2              ``pg_pin``, 6.30 mm2
model in the wrapper, slow     setup -19.867 ns, hold 1.107 ns     setup -19.710 ns, hold 1.052 ns
func
SPEF, slow func                setup 0.815 ns, hold 0.372 ns       setup 0.793 ns, hold 0.326 ns
SPEF, typical func             setup 2.772 ns, hold 0.224 ns       setup 2.138 ns, hold 0.223 ns
SPEF, fast func                setup 3.154 ns, hold 0.134 ns       setup 2.803 ns, hold 0.132 ns
drivers without parasitics     47, 6 of them cells                 41, no cell
============================== =================================== ===================================

The SPEF figures moved with the layout, from that of the first whole sign-off run to that
of release 1.0. The six cells without a load went with the ECO of release 1.0. The
``spi_cs_n`` arc still gives the model's negative setup slack, and ``check_setup`` still
finds 2019 pins with several clocks and 5 unconstrained endpoints in func and mbist, in
the written and in the committed constraints alike.

Not run in this build: ``make views-check-test`` (the broken copies), ``report_lib_cell``
on the new models, and LVS of the views against the GDS.
