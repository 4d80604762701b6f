======================
Path census at 130 MHz
======================

The 130 MHz grade runs the core clock at 7.69 ns and must close setup and hold at both
revisions of the kit's cell Liberty: the flow platform's copy (revision 0.1.3), which the
sign-off times with, and the kit's own newer one (revision 0.1.4), which the hand-off views
use. Before any fix we laid out a trial at the grade and counted every endpoint under the
grade's aim of +0.10 ns, sorted by path class. This record is that count. Nothing was changed
to meet it.

Trial
=====

The trial is the release 1.4 function (the patched RTL that ``make eco-source`` writes) at
commit ``07bb8c8``, built in a build folder of its own by ``make final GRADE=130
FILE_LIST=build/eco/rtl/files.f``, so that synthesis and every layout stage read the flow's
constraints at 7.69 ns. Synthesis gave 34,292 cells
(33,295 without buffers). The layout ran on the released floorplan through placement, clock
tree, global route (no overflow), detailed route (no router or antenna violation) and the
ECO stage to ``flow/final/plrx_chip.odb``. The sign-off's timing run of
``signoff/plrx_chip_130mhz.toml`` on that database extracted its parasitics, and the census
reads those files: ``slow_1p08V_125C.spef`` at the slow corner and ``fast_1p32V_m40C.spef``
at the fast one. Every figure below comes from that extraction of the routed trial. No
placement estimate was used.

.. image:: speed-grade-placed.png
   :width: 480

The picture is the trial's placed DEF, drawn by ``flow/picture.tcl``.

Census
======

``scripts/census.tcl`` is one OpenROAD session for a mode, a corner and a cell revision. It
reads the cells of that revision, the kit's pads and all four SRAM views, the database, the
extraction and the mode's constraints (``func``, ``mbist`` or ``shift``, which set the 5%
derates and the uncertainties), and propagates every clock. It reports one path for each
endpoint under +0.10 ns, with the full clock path and every input pin, so that the net
delays show. It also reports the worst paths of the classes that are expected to bind at the
grade, whatever their slack: each macro's reads and inputs, and the 40 worst endpoints in
each of ``fft_core``, ``tone_pass``, ``noise_map``, ``reg_file`` and ``llr_out`` for each
path group. A census is twelve sessions, four at a time, and takes about two minutes. We ran
it at 7.69 ns and again on the same trial with the 8.51 ns figures.

``scripts/census.py`` reads the twelve sessions and sorts each path into a class by its start
and end registers. A missing report, a line the timer does not write, a path cut short, times
that do not add up along a path, or a count of paths that differs from the session's own
count stops it. ``tests/cases/census/run.sh`` shows it failing on a cut report, a changed
digit, a foreign line and a missing report. For each class the parser splits the worst path's
arrival into the launch clock, the clock-to-output of the start (the macro's, for a read),
the cells (buffers apart) and the net delays, and takes the skew as the capture clock's
arrival less the launch clock's, both with the derates applied. It then names the fix that
the figures allow, in the order in which the grade is closed. Placement and buffering come
first, where half of the wires' and buffers' delay covers the shortfall to +0.10 ns. The
clock comes next, where the capture clock's lead over the launch clock, less the pessimism
that the shared tree gives back, covers it. RTL retiming is left for a path that neither
covers.

These are the project's own timing sessions, not the sign-off's verdict. At the flow
platform's revision their worst slack in each mode and corner equals that of the sign-off's
timing run on the same extraction (+0.025 ns setup, +0.110 ns hold).

Sign-off timing on the trial
============================

The sign-off's timing group ran on the trial with the grade's configuration, in a run
folder of its own::

    signoff run signoff/plrx_chip_130mhz.toml --only timing -j 4 -D flow=build/flow \
        -D synth=build/synth/plrx_chip.v --out <run folder>

Every check of the group passed, ``sdc`` among them, so the constraints as read set the
grade's period and uncertainties and keep the derates. The verdict is PARTIAL because
``--only`` leaves the other groups out. From its log::

    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   28 of 28 items passed, 229 s
    PASS  slack        60 of 60 items passed, 231 s
    PASS  corners      15 of 15 items passed, 231 s
    PASS  exceptions   3 of 3 items passed, 390 s
    PASS  constrained  26 of 26 items passed, 390 s
    PASS  clocks       27 of 27 items passed, 391 s
    PASS  sdc          34 of 34 items passed, 391 s
    figures: period_ns=7.69 setup_slack_ns=0.02535 hold_slack_ns=0.10975 timed_endpoints=51501 exceptions=31 excepted_endpoints=3496 max_delays_ns=145.38
    SIGNOFF PARTIAL plrx_chip_130mhz (not signed off): 8 passed; not run: lock, design, ...

The census of the twelve sessions is ``make census GRADE=130 CENSUS_TRIAL=<trial>
CENSUS_PARASITICS=<run folder>/parasitics``, about 1.5 minutes on four cores, and the 8.51 ns
comparison is the same with ``GRADE=117.5``.

Worst slack
===========

Worst slack in ns per mode, corner and check, with the endpoints under +0.10 ns at 7.69 ns.
The shift mode runs at 50 ns in both.

====== ====== ====== ======== ======== ======== ======== ============= =============
mode   corner check  7.69     7.69     8.51     8.51     under +0.10   under +0.10
                     0.1.3    0.1.4    0.1.3    0.1.4    0.1.3         0.1.4
====== ====== ====== ======== ======== ======== ======== ============= =============
func   slow   setup  +0.025   -0.011   +0.410   +0.374   1             2
func   slow   hold   +0.342   +0.315   +0.342   +0.315   0             0
func   fast   setup  +2.202   +2.181   +2.587   +2.566   0             0
func   fast   hold   +0.110   +0.097   +0.110   +0.097   0             5
mbist  slow   setup  +0.025   -0.011   +0.410   +0.374   1             16
mbist  slow   hold   +0.342   +0.315   +0.342   +0.315   0             0
mbist  fast   setup  +2.202   +2.181   +2.587   +2.566   0             0
mbist  fast   hold   +0.110   +0.097   +0.110   +0.097   0             5
shift  slow   setup  +3.488   +3.469   +3.488   +3.469   0             0
shift  slow   hold   +0.342   +0.315   +0.342   +0.315   0             0
shift  fast   setup  +3.559   +3.546   +3.559   +3.546   0             0
shift  fast   hold   +0.110   +0.097   +0.110   +0.097   0             5
====== ====== ====== ======== ======== ======== ======== ============= =============

At 8.51 ns the same layout keeps +0.37 ns of setup at the kit's revision. Its only ends under
+0.10 ns are the five hold ends at the fast corner, which do not depend on the period.

Path classes under +0.10 ns
===========================

Five classes fall under +0.10 ns at 7.69 ns at either revision. Only one endpoint fails
outright, at the kit's revision.

========================================= ===== ===== ======== ======== ==================================================
class                                     check ends  0.1.3    0.1.4    start, end
========================================= ===== ===== ======== ======== ==================================================
reset recovery of the llr_clk flop        setup 1     +0.025   -0.011   ``u_clk_rst/u_clk_rst_sync/stage2`` to
                                                                        ``u_llr_out/forward`` (``RESET_B``), func and mbist
FIFO 2P 512x32 reads (port A)             setup 14    +0.100   +0.093   ``fifo_ram0``, ``fifo_ram1`` ``A_DOUT`` to their
                                                                        ``a_dout`` flops, mbist only
tone pass slicer and error power          setup 1     +0.494   +0.093   ``u_tone_pass/slot_half`` to
                                                                        ``u_tone_pass/u_square/sum[29]``
eq_ram and pp_ram 1P 512x32 inputs        hold  3     +0.114   +0.097   ``u_tone_pass/word``, ``fill_data`` to ``A_DIN`` of
                                                                        ``eq_ram``, ``pp_ram0``, ``pp_ram1``
state_ram 1P 512x64 inputs                hold  2     +0.110   +0.097   ``u_mbist_ctrl/element[2]`` to ``state_ram``
                                                                        ``A_BIST_DIN[58]``, ``[59]``
========================================= ===== ===== ======== ======== ==================================================

Instance names are below ``u_core``. Each row's worst path, at the revision where it is worst,
split up in ns. Skew is the capture clock's arrival less the launch clock's, and the
pessimism is the common-path credit that the timer gives back.

=============================== ===== ======== ============== ====== ======== ======== ====== ========= ================================
class                           depth macro    cells          wires  launch   capture  skew   pessimism fix
                                      output   (buffers)             clock    clock
=============================== ===== ======== ============== ====== ======== ======== ====== ========= ================================
reset recovery of llr_clk flop  13    none     2.73 (2.52)    0.05   2.21     1.84     -0.37  +0.12     buffering of the reset branch
FIFO reads (port A)             0     6.94     0              0.00   2.15     1.82     -0.34  +0.23     macro clock no later than its
                                                                                                         read flops
slicer and error power          34    none     6.41 (1.15)    0.03   2.18     1.88     -0.30  +0.10     placement and buffering
eq_ram and pp_ram inputs        2     none     0.19 (0.19)    0.04   0.79     0.88     +0.09  -0.05     macro clock no later than its
                                                                                                         input flops
state_ram inputs                5     none     0.41 (0.19)    0.02   0.79     0.90     +0.11  -0.04     macro clock no later than its
                                                                                                         input flops
=============================== ===== ======== ============== ====== ======== ======== ====== ========= ================================

Reset recovery of the llr_clk flop
----------------------------------

The falling-edge flop that forwards ``llr_clk`` takes its reset from the synchronizer
through the reset mux and twelve buffers in series (2.52 ns). Its recovery check falls on
the next falling edge, half a period after the launch, and its clock is taken high in the
tree for the forwarded clock's sake, so it arrives 0.37 ns before the synchronizer's. The
half period is 0.41 ns shorter than at 8.51 ns, where this path had +0.41 ns (+0.37 ns at the
kit's revision). The wire delay is small and the cost lies in the buffer chain, so the fix is
a short branch of the reset tree for this one flop. Its clock should stay where the clock
tree record put it. From the report at the kit's revision::

    Startpoint: u_core/u_clk_rst/u_clk_rst_sync/stage2$_DFF_PN0_
    Endpoint: u_core/u_llr_out/forward$_DFF_NN0_
              (recovery check against rising-edge clock clk')
         3    0.0101    0.0842    0.2030    2.7684 ^ u_core/u_clk_rst/u_clk_rst_mux/u_cell/X (sg13g2_mux2_1)
         5    0.0558    0.1864    0.2573    3.0259 ^ rebuffer5584/X (sg13g2_buf_2)
         ...
         7    0.0425    0.1476    0.2157    5.3363 ^ rebuffer4415/X (sg13g2_buf_2)
                        0.1476    0.0011    5.3374 ^ u_core/u_llr_out/forward$_DFF_NN0_/RESET_B (sg13g2_sdfrbpq_1)
                                  3.8450    3.8450   clock clk' (rise edge)
                        0.0456    0.0001    5.6849 ^ u_core/u_llr_out/forward$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2468    5.3261   library recovery time
                                           -0.0113   slack (VIOLATED)

Macros
------

Every macro's clock pin sits later on its tree than its read-data flops and the flops that
feed it. The table gives each macro's worst read at the slow corner and worst input hold at
the fast corner, at the kit's revision.

========== ======== ======== ============ ============ ======= ========= =================
macro      read     input    macro clock  flop clock   read    pessimism clock-to-output
           setup    hold     (read)       (read)       skew    (read)    (read)
========== ======== ======== ============ ============ ======= ========= =================
fifo_ram0  +0.097   +0.101   2.15         1.82         -0.34   +0.23     6.94
fifo_ram1  +0.093   +0.113   2.15         1.82         -0.34   +0.23     6.94
fft_ram0   +1.361   +0.123   2.30         2.01         -0.29   +0.19     5.65
fft_ram1   +1.379   +0.120   2.30         2.01         -0.29   +0.19     5.64
eq_ram     +0.365   +0.099   2.16         1.91         -0.25   +0.22     6.74
pp_ram0    +0.359   +0.097   2.15         1.90         -0.25   +0.23     6.77
pp_ram1    +0.361   +0.097   2.15         1.90         -0.25   +0.23     6.77
state_ram  +0.295   +0.097   2.18         1.93         -0.25   +0.18     6.78
========== ======== ======== ============ ============ ======= ========= =================

The FIFO's port A read is timed on ``clk`` only in MBIST, where its clock passes the port A
clock mux and a subtree of its own. There the macro's ``A_CLK`` hangs on a leaf buffer of
its own, smaller than that of its ``a_dout`` flops, and arrives 0.11 ns after them once the
pessimism is given back. With 6.94 ns of clock-to-output and no wire to speak of, the clock
is the only term that can move. Hanging ``A_CLK`` on the last buffer of its read flops gives
the FIFO reads about 0.1 ns. The same change on ``eq_ram``, ``pp_ram0``, ``pp_ram1`` and
``state_ram`` lifts their input hold, which misses +0.10 ns by up to 3 ps at the fast corner
at the kit's revision. The specification's 0.6 ns skew leaves room for it.

Slicer and error power
----------------------

One end of the error power's square misses the aim by 7 ps at the kit's revision and passes
it by 0.39 ns at the platform's. The path runs 34 cells from the slot flop through the
operand select and the square, with 1.15 ns in buffers and almost no wire. Placement and
sizing in the closure's repair cover it, if that repair times the kit's revision against the
sign-off's extraction with a margin above +0.10 ns.

Classes above the aim
=====================

The logic paths that were expected to need about 0.8 ns more at the grade all pass the aim on
the trial. For comparison, the same census of the release 1.4 build's routed database at
7.69 ns, with that build's own sign-off extraction, shows them before a layout at the grade.
Worst setup slack in ns at the slow corner:

================================================ ========= ========= =====================
class                                            trial     trial     release 1.4 layout
                                                 0.1.3     0.1.4     0.1.4
================================================ ========= ========= =====================
state update accumulate and compare (noise_map)  +0.962    +0.743    -0.177
equalizer and inverse multiply (tone_dot)        +0.803    +0.484    -0.167
split multiply (tone_dot)                        +0.729    +0.389    -0.050
butterfly and twiddle multiply (fft_core)        +0.672    +0.324    +0.019
reciprocal (tone_divider)                        +0.654    +0.343    +0.034
threshold scaling (noise_map)                    +0.705    +0.401    +0.150
register file read mux (reg_file)                +2.536    +2.431    not reached
LLR bus (llr_out)                                +1.495    +1.444    +1.958
state_ram reads                                  +0.311    +0.295    +0.260
eq_ram and pp_ram reads                          +0.363    +0.359    +0.321
FFT bank reads                                   +1.373    +1.361    +1.281
================================================ ========= ========= =====================

The release 1.4 layout had 83 endpoints under +0.10 ns in MBIST at the kit's revision, with
the worst at -0.177 ns. The layout at the grade took each of these logic classes to +0.32 ns
or more. No class of this census points to RTL retiming, so the state update keeps its four
cycles. The kit's revision costs these deep paths 0.2 to 0.4 ns against the platform's copy,
and the macro reads 4 to 16 ps.

Not run or not checked
======================

* No fix was made, and no class's fix was tried. The fix column is the rule above applied
  to each class's worst path. Half of the wires' and buffers' delay is an assumption, not a
  measured gain.
* The typical corner was not timed. Setup at the fast corner and hold at the slow corner were
  timed and have nothing under +0.10 ns.
* Each endpoint has only its worst path, and a class is found by its start and end names
  alone. A path that crosses several units is counted once, under its end.
* The named requests reach at most the 40 worst endpoints of a unit in each path group, so a
  class that is deep inside a unit can be missing there ("not reached" above).
* The skews are taken with the 5% derates, late on the launch and early on the capture for
  setup, the other way round for hold. Once
  the common path's pessimism is given back, the macros' clock pins lie 0.02 to 0.11 ns after
  their read flops.
* The release 1.4 column is the same census on another database. It was not laid out at the
  grade, and its register file and slicer classes were not among the named paths.
* The hand-off views of the trial were not written or read back, and the testbench was not run
  at 7.69 ns here.
