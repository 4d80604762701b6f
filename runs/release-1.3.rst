======================
Whole run, release 1.3
======================

Release 1.3 changes no function. It adds 33 spare groups for metal-only ECOs, recovers
area to pay for them, and completes the hand-off views: early and late arcs in every
Liberty, the sign-off's own netlist and GDS in the hand-off, pin labels on the bond
pads, a LEF read-back against the GDS, and the small views committed. The RTL is
release 1.2's, and the layout was rebuilt from placement on the released floorplan.

Release 1.3 was built from a clean checkout of commit ``139e69a`` into an empty build
folder, beside the locked limits, on this machine at four threads:

* ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to
  the bonded, filled GDS and the hand-off views, ran the whole sign-off with
  ``--record``, copied the run's netlist into the views, and then ran the project's
  own checks. The sign-off run began at 19:28 and ended after 85 minutes, with the
  release run sharing the machine. The recorded figures are committed in
  ``runs/signoff.csv``.
* On the same build and commit, ``signoff run signoff/plrx_chip.toml --release -j 6
  --out build/signoff/release`` ran beside it, started once the views were built
  (68 minutes). Its ``record`` check therefore compared with release 1.2's recorded
  figures, since the whole run writes the new ones at its end.
* ``make extra-drc`` and ``make strict-antenna`` ran on the development build of the
  same commit's layout, whose routed DEF has the same SHA-256 (``4c6e8153...``) as the
  whole run's. The two GDS files differ only in their header dates: KLayout's
  ``strmcmp`` finds no difference between them.

Synthesis gave the release 1.2 netlist byte for byte (SHA-256 ``e7a06ea1...`` in both
builds), so the RTL and its synthesis are unchanged.

Verdicts
========

::

    make signoff:   SIGNOFF PASS plrx_chip: 31 passed; not applicable: frozen, levels, record
    --release:      SIGNOFF PASS plrx_chip: 32 passed; not applicable: frozen, levels
    extra rules:    PASS  drc  3 of 3 items passed, 8686 s  (make extra-drc, density included)
    strict antenna: rules in the report: 31, markers: 0

Both runs compared the lock (2 of 2 items), found the committed views equal to those
just built (``rebuilt``, 7 of 7) and caught all six faults of the design (``faults``, 6
of 6). ``record`` wrote the new figures in the whole run and passed in the release run
(18 of 18, against release 1.2's figures). Mutants caught 27 of 30 and 18 of 20 in
both, with the five survivors of release 1.2, and coverage reached 100% of lines and
branches.

The project's own checks that ``make signoff`` runs after the sign-off::

    floorplan check: PASS
    floorplan compare: PASS, the floorplan is the released one
    the floorplan compare fails on a moved macro and a mirrored pad, as it must
    FAIL: a bond pad opening lies 20.70 um from the seal ring, 25.0 um at least
    spares: 33 spare flops, 191 clock leaves with room, farthest nearest leaf 213.5 um (reach 250.0 um)
    clock check: PASS
    EM and IR check: PASS
    PASS: scan shift on build/handoff/netlist/plrx_chip.v
    PASS: outputs after reset on build/handoff/netlist/plrx_chip.v
    PASS: MBIST on build/handoff/netlist/plrx_chip.v
    PASS: every view read back, 32 sessions
    PASS: build/views-work/plrx_chip.v is equivalent to build/handoff/netlist/plrx_chip.v

The bond pad line is the seal ring test on its bad input, where it must fail. The whole
of ``make signoff`` took 128 minutes.

Spare cells
===========

The placement stage inserts the groups after global placement, keeps them fixed while
the chains are stitched and the cells placed again, and legalizes them with the rest.
Its log counts them at every step that could trip on them::

    spares: 33 groups of 15 cells in squares of 246.9 x 246.8 um
    scan: 33 spare flops left out of the chains
    untimed: 33 spare flop pins dropped, 33 planned
    spares: 33 groups, 495 cells, 66 sg13g2_nand2_1, 66 sg13g2_nor2_1, 66 sg13g2_inv_1, 33 sg13g2_mux2_1, 33 sg13g2_xor2_1, 33 sg13g2_a21oi_1, 33 sg13g2_dfrbp_1, 33 sg13g2_tiehi, 66 sg13g2_tielo, 66 sg13g2_antennanp

and the ECO stage::

    spare cells kept: 495 of 495

The setup check lists only the flops' tied clock pins, as unclocked registers, and
not their data and reset pins as the review expected (DR-36). ``make
check-untimed-test`` adds one unclocked flop outside the spares and the check fails::

    untimed: extra_unclocked_flop/CLK
    the setup check fails with an unclocked flop outside the spares, as it must: 1 endpoints or pins untimed (check_setup.txt)

The plan gave a group one ``tielo`` and one ``tiehi``. A group has 21 tied inputs and
the fanout limit is 8, so it has a second ``tielo``, and each group is 15 cells instead
of 14. The equivalence job leaves the spares out of the placed netlist and counts them
(``spares: 495 cells in 33 groups left out``), and proved the rest equal to the RTL.

Area recovery
=============

Release 1.2's ECO stage added 1,290 hold buffers after routing, while only 26 ends
missed the hold margin: the router's hold repair also pads ends that meet the margin
narrowly. The layout tool's hook now keeps it to the ends that miss, with the margin
raised from 0.10 to 0.12 ns. In the tree and ECO stages, timing buffers on paths with
over 1 ns of setup slack and over 0.3 ns of hold slack are then removed, by name, where
the driver keeps within the fanout limit and the two nets span at most 150 um, and
cells with at most four loads on such paths go to drive 1. Repair mends what that
breaks. From the stages' logs (development build, the same layout)::

    cts  recovery before: standard-cell area 720446 um2, 714937 um2 without spares
    cts  recovery: 103 buffers removed, 1098 clock buffers kept
    cts  recovery: 321 cells downsized
    cts  recovery after: standard-cell area 719540 um2, 714032 um2 without spares
    eco  recovery before: standard-cell area 721108 um2, 715599 um2 without spares
    eco  recovery: 35 buffers removed, 1092 clock buffers kept
    eco  recovery: 240 cells downsized
    eco  [INFO RSZ-0032] Inserted 20 hold buffers.
    eco  recovery after: standard-cell area 720221 um2, 714712 um2 without spares

Each removal checks that every named buffer is found and on no clock net, refuses an
empty list, and compares the clock buffers before and after (DR-39). The removed and
downsized cells are listed in ``removed_buffers.txt`` and ``downsized_cells.txt`` of
each stage's folder. Most of the saving came from the hold repair: 1,368 hold buffers
after routing on a trial layout with the spares and the old repair, 20 with the new
one. A trial with a 0.8 ns bound, 200 um and six loads saved nothing more.

At placement and after the tree, in the flow's own timing at the slow corner with scan,
the clock gates, 5% OCV and 3% uncertainty::

    place (ideal clocks)  func_slow  setup -0.225 ns  hold -0.555 ns
    cts                   func_slow  setup  0.898 ns  hold  0.272 ns
    cts                   func_fast  setup  2.753 ns  hold  0.120 ns
    eco                   func_slow  setup  0.712 ns  hold  0.248 ns
    eco                   func_fast  setup  2.706 ns  hold  0.120 ns

Timing at both cell Liberty revisions
=====================================

The sign-off times cells with the flow platform's copy of the kit's Liberty, and the
views with the kit's own. The read-back's table of worst slack of the views' netlist
and parasitics at both (ns)::

    mode   corner    setup kit setup sign-off   hold kit  hold sign-off
    func   slow          0.631          0.855      0.240          0.274
    func   typical       2.098          2.122      0.176          0.197
    func   fast          2.784          2.803      0.104          0.113
    shift  slow          3.688          3.702      0.240          0.274
    shift  typical       3.611          3.621      0.176          0.197
    shift  fast          3.578          3.588      0.104          0.113
    mbist  slow          0.631          0.855      0.240          0.274
    mbist  typical       2.098          2.122      0.176          0.197
    mbist  fast          2.784          2.803      0.104          0.113

The kit's revision keeps every mode and corner above 0.43 ns of setup and 0.10 ns of
hold, the thinnest being 0.104 ns of hold at the fast corner.

Hand-off views
==============

The hand-off GDS is the sign-off's, and the hand-off netlist is the one that the
sign-off run wrote (``layout/final.v`` and ``final.pg.v``), copied after the run by
``make handoff-netlist``, which fails unless the GDS has the checksum that the run
judged. The views' own netlist is proved equal to it, register by register::

    GDS judged by the sign-off d4a48ba0b3495d01ca3660bac44ca4c978bdc4789adfdeec1a66983dc0d52dd8, handed off d4a48ba0b3495d01ca3660bac44ca4c978bdc4789adfdeec1a66983dc0d52dd8
    d916f52a3f4d62f4475271580fe36cd44f8d9f74409ebea70e2c31b335bddbb6  netlist/plrx_chip.v     (the sign-off's layout/final.v)
    3830cf009cb205c76228dfc63c526da68056d6fa48b5023a7e00de04bc461419  netlist/plrx_chip.pg.v  (the sign-off's layout/final.pg.v)

Every corner's Liberty has 82 measured arcs, late and early apart. The read-back
(32 sessions) placed each model in a board wrapper and compared its setup and hold
slack with the flat timing of the netlist and parasitics at every port::

    views: model slow func: 50 port checks against the netlist, largest difference in setup -0.022 ns (adc_data[6]), in hold -0.047 ns (spi_cs_n), tolerance 0.1 ns
    views: model slow shift: 22 port checks against the netlist, largest difference in setup -0.029 ns (scan_en), in hold -0.040 ns (scan_in[1]), tolerance 0.1 ns
    views: model fast func: 50 port checks against the netlist, largest difference in setup -0.008 ns (adc_data[3]), in hold -0.018 ns (spi_cs_n), tolerance 0.1 ns
    views: lef: outline (-140,-140;2370.72,2370.72), the GDS's top cell (-140,-140;2370.72,2370.72)
    views: lef: 45 pins on 55 shapes, 55 GDS labels on TopMetal2, 55 of them inside their pin

A negative difference means the model reads less slack, so no early figure is later
than flat timing's. ``make views-check-test`` fails on all eleven broken copies,
among them the Liberty without early arcs (``irq hold slack 12.2761 ns, later than the
netlist's 11.0439 ns``), a LEF pin moved (``does not cover exactly one bond pad
opening``) and two pins renamed (``holds the GDS label spi_mosi``). ``make
views-equivalence-test`` fails on a netlist with two inputs of one gate swapped. The
lines above are the whole run's. The tests of the read-back ran on the development
build of the same layout, whose views the whole run's ``rebuilt`` check found equal to
the committed ones. The sign-off's LVS passed with the labels on the bond pads (27 of
27).

Faults of the design
====================

The whole run's ``faults`` check planted each of the six faults in a copy of the
project and its build, and each turned a passing item into a failing one:

========================== ============================================ ==================================
fault                      planted                                      caught by
========================== ============================================ ==================================
``sync_stage_removed``     the SPI request toggle's synchronizer into   ``crossings``: stage 1 of 2 must
                           ``clk`` cut to one stage                     feed one flip-flop of its own clock
``fft_bank_collision``     a butterfly's bank taken from address bit 0  FFT unit test: ``bins differ``
                           instead of the parity of all nine bits
``march_element_skipped``  the descending r0,w1 element left out        MBIST unit test: ``clean: FAIL``
``llr_hold_cut``           ``set_false_path -hold`` to ``llr_data*``    ``constrained``: 8 ports timed for
                                                                        setup with hold cut
``scan_link_cut``          one ``SCD`` of chain 0 in the routed         scan shift test: ``the chain ends``
                           netlist tied low
``liberty_arc_missing``    the fast Liberty without the hold arc of     views read-back: ``no path times
                           ``adc_data[5]``                              hold at adc_data[5]``
========================== ============================================ ==================================

In the release run the check took 932 s for the six. The read-back in the Liberty fault
is given no sign-off run, since the faults check runs while the whole run's folder is
written, so it judges the models against the views' own flat timing only and says so.

While the faults were written, a ``set_false_path -to [get_ports llr_data*]`` was
tried as the constraint fault, and the sign-off's ``sdc`` and ``constrained`` checks
passed it; only ``timed_endpoints`` fell, from 51,501 to 51,485. The fault was replaced
by a hold cut on the same outputs, which ``constrained`` catches. The weakness is listed
in README.

Smaller items
=============

The testbench's waits on the ADC stream and the LLR bytes now go through one event
each, and monitors of one signal share a process, so the simulator evaluates far
fewer triggers, with the same stimulus, checks and log lines (verification plan). The
release run's bench check reads ``the runs took 49 s in all; over 40 s makes gatesim
and mutants slow``, against 61 s in release 1.2, so the advised 40 s is not reached.
More would mean cutting SPI traffic, which is most of the simulated time, and the
stimulus was left as it is.

Metal2 density rose from 38.01% to 41.26% (35% minimum). Squares of Metal2 fill now
stand 0.9 um apart instead of 1.2 um, and narrower units at 0.45 um take the gaps
between vertical wires. About 39% of the chip can take no area fill: the SRAMs (14.0%,
obstructed up to Metal4), the pad cells (12.8%, obstructed on every layer), the keep
around each bond pad (7.0%) and the seal ring and beyond (5.7%). Squares at 0.45 um
reached 45.60% and passed the deck, but a window of 800 um slid in 20 um steps over
the keep-out's corner reached 77.4% Metal2, over the 75% maximum, where the deck's own
400 um steps read under it. That window was not measured again on the final fill.

The tree was built again. The sign-off reads a skew of 0.363 ns against 0.6 ns (0.237 ns
of margin) and an insertion delay of 3.078 ns against 3.5 ns (0.422 ns), against 0.500
and 3.198 ns in release 1.2. The project's clock check reads at most 0.369 ns of skew in
a mode (``spi_sclk``), and for every spare flop a leaf of the tree with fewer than eight
sinks, the farthest of them 213.5 um away::

    spares: 33 spare flops, 191 clock leaves with room, farthest nearest leaf 213.5 um (reach 250.0 um)
    clock check: PASS

Before and after
================

================================ ========================= =========================
figure                           release 1.2               release 1.3
================================ ========================= =========================
commit of the runs               ``9529f9a``, ``86a892b``  ``139e69a``
whole sign-off                   PASS, 29 passed           PASS, 31 passed
release run                      PASS, 30 passed           PASS, 32 passed
logic cells (size check)         32,660                    32,660, and 495 spares
placed cells                     41,376                    40,444
cell area                        726,306 um2               720,221 um2 (714,712 without
                                                           spares)
utilization                      53.90%                    53.70% (53.51% without spares)
setup / hold slack               +0.829 / +0.136 ns        +0.853 / +0.112 ns
clock skew / latency             0.500 / 3.198 ns          0.363 / 3.078 ns
power at the workload            44.0 mW                   43.7 mW
static drop VDD / VSS            0.399% / 0.435%           0.371% / 0.419%
worst EM margin                  53.5% (VSS followpin)     60.8% (VSS followpin)
density Metal2                   38.01%                    41.26%
hold buffers after routing       1,290                     20
mutants, all / control           27 of 30 / 18 of 20       27 of 30 / 18 of 20
coverage, lines / branches       100% / 100%               100% / 100%
bench check, repeated runs       61 s                      49 s (release run)
faults of the design             none listed               6 of 6 caught
output hold in the views         late delay only           early and late arcs
kit's extra DRC rules            pass (8,210 s)            pass (8,686 s)
strict antenna deck              no marker                 no marker
================================ ========================= =========================

What failed or went unchecked
=============================

* The testbench's repeated runs take 50 s, over the 40 s that the sign-off advises.
* Hold slack is 0.112 ns in the sign-off and 0.104 ns at the kit's Liberty revision,
  so little is left over the 0.10 ns that the release keeps.
* The kit's extra DRC rules and the strict antenna deck ran on the development build's
  GDS, which holds the same layout as the whole run's (same DEF, no difference found
  by ``strmcmp``), not on that file itself.
* The views' read-back tests (``make views-check-test``) and the netlist proof's test
  ran on the development build. The whole run ran ``make views-check`` and ``make
  views-equivalence`` on its own views.
* The Metal2 fill's sliding-window density was measured only on a denser trial fill.
* The views were read only in OpenSTA, OpenROAD and KLayout, the LEF was compared with
  the GDS by the read-back and not by LVS, and the views' netlist with supplies was
  not proved (the checker refused its supply pins). The hand-off ``.pg.v`` is the
  sign-off's own file.
* A spare group has a second ``tielo`` that the plan did not name (Spare cells above).
