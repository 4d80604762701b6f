======================
Whole run, release 1.0
======================

Release 1.0 was built from a clean checkout of commit ``2e91616`` into an empty build
folder and judged there, on this machine, at four threads:

* ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to
  the filled GDS (570 s), ran the whole sign-off in every mode at every corner with
  ``--record``, and then the project's own checks. It took 55 minutes.
* ``signoff run signoff/plrx_chip.toml --release -j 5 --out build/signoff/release``
  then ran on the same build.
* ``make extra-drc`` ran the kit's extra DRC rules on the same GDS (58 minutes).

Its ECO DEF is byte for byte the one that a trial build of the same commit gave in
another folder, so the layout repeats at this thread count. The pictures below are
drawn from the clean build's own files.

Verdicts
========

::

    make signoff:  SIGNOFF PASS plrx_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS plrx_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    extra rules:   PASS  drc  3 of 3 items passed, 3460 s  (863 KLayout rules, density)

``record`` is not compared in a run that writes the figures, and it passed in the
release run (18 of 18 figures within 2%). ``lock`` had nothing to compare in the
clean checkout, which stood in another folder. In the working repository
``signoff run signoff/plrx_chip.toml --only lock --out build/signoff/lock`` passed
(2 of 2 items). The project's own checks that ``make signoff`` runs after the
sign-off all passed::

    floorplan check: PASS
    clock check: PASS
    EM and IR check: PASS
    PASS: scan shift through 4 chains
    PASS: every output known from 1 ns into a 100 ns reset through 20.0 us after it
    PASS: MBIST on the netlist, all eight macros pass
    PASS: every view read back, 19 sessions

Timing
======

Worst paths by mode at the corner where each is worst, from the sign-off's slack check:

====== ======= ========== ======================================================================
mode   check   slack      path
====== ======= ========== ======================================================================
func   setup   +0.950 ns  ``fifo_ram1/u_sram/B_DOUT[29]`` to ``fifo_ram1/b_dout[29]``, slow
func   hold    +0.140 ns  ``u_tone_pass/eq_write_tone[1]`` to ``eq_ram/u_sram/A_ADDR[1]``, fast
shift  setup   +3.757 ns  ``scan_en`` to ``u_llr_out/forward`` SCE, fast
shift  hold    +0.140 ns  ``u_tone_pass/eq_write_tone[1]`` to ``eq_ram/u_sram/A_ADDR[1]``, fast
mbist  setup   +0.878 ns  ``fifo_ram1/u_sram/A_DOUT[19]`` to ``fifo_ram1/a_dout[19]``, slow
mbist  hold    +0.140 ns  ``u_tone_pass/eq_write_tone[1]`` to ``eq_ram/u_sram/A_ADDR[1]``, fast
====== ======= ========== ======================================================================

The SRAMs' clock-to-output binds setup, as the architecture expected. Clock figures of
the sign-off: latency 3.368 ns, skew 0.578 ns, slew 82 ps at the typical corner, port
skew 0.455 ns. The project's clock check, at nominal RC and without derates, reads at
most 0.560 ns of skew (``clk`` in shift, with the capture FIFO's port A select at 1) and
3.322 ns of insertion (``llr_div``), and every trunk segment from the clk pad on Metal4
and Metal5 at 0.400 um with 0.420 um spacing::

    clk         6111     12       4     1.868     2.428   0.560  u_core/fifo_ram1/a_dout[19]$_DFF_P_/CLK
    llr_div       10      0       0     3.278     3.322   0.044  u_core/u_llr_out/llr_data[3]$_DFF_PN0_/CLK
    clock_root8030 rule clock_trunk on Metal4: width 0.400, spacing 0.420

IR and EM
=========

The sign-off's IR check and the project's EM report (``runs/em-ir-report.txt``, made by
``make check-em`` from that run's current files)::

    drop/VDD  0.37275 % (at most 1.6), 4.47 mV at clkbuf_leaf_6__00512_ (1002.2, 1299.87)
    drop/VSS  0.434 % (at most 1.6), 5.21 mV at u_core/state_ram/dout[1]$_DFF_P_ (285.502, 465.289)

    VDD worst strap: Metal5 stripe at 248.90,762.75: 0.465 mA in 3.00 um, 0.155 mA/um against 0.672, margin 76.9%
    VDD worst ring segment: TopMetal1 ring at 2007.38,248.76: 4.631 mA in 20.00 um, 0.232 mA/um against 5.040, margin 95.4%
    VDD worst followpin: Metal1 followpin at 1870.02,514.08: 0.065 mA in 0.44 um, 0.148 mA/um against 0.336, margin 56.0%
    VDD worst via array: TopVia1 3x6 via5_6_6000_3000_3_6_840_840 at 310.08,268.26: 1.075 mA over 18 cuts, 0.0597 mA a cut against 0.4704, margin 87.3%
    VSS worst strap: Metal5 stripe at 221.40,479.25: 0.610 mA in 3.00 um, 0.203 mA/um against 0.672, margin 69.8%
    VSS worst ring segment: TopMetal1 ring at 2032.38,223.80: 4.576 mA in 20.00 um, 0.229 mA/um against 5.040, margin 95.5%
    VSS worst followpin: Metal1 followpin at 1553.21,464.94: 0.065 mA in 0.44 um, 0.147 mA/um against 0.336, margin 56.3%
    VSS worst via array: Via1 1x4 via1_2_6000_440_1_4_410_410 at 1930.08,510.30: 0.059 mA over 4 cuts, 0.0147 mA a cut against 0.1344, margin 89.1%

At 1.25 times the workload the worst drop would be 0.54%, against 2%. The power and
drop rest on the kit's abstract SRAM views and on activity from a run without cell
delays, so they are estimates.

.. image:: ir-map-VSS.png
.. image:: ir-map-VDD.png
.. image:: routed.png

Before and after
================

============================ ====================== ======================
figure                       first whole run        release 1.0
============================ ====================== ======================
verdict                      FAIL (ir, record)      PASS
setup slack, every mode      +0.905 ns              +0.878 ns
hold slack, every mode       +0.142 ns              +0.140 ns
static drop VDD / VSS        1.081% / 1.927%        0.373% / 0.434%
worst followpin              141.9% of allowed      56.3%
clock skew (sign-off)        0.440 ns               0.578 ns
logic cells                  32,148                 32,077
utilization                  53.18%                 53.28%
power at the workload        42.6 mW                42.9 mW
mutants, all / control       not mutated reg_file   27 of 30 / 18 of 20
============================ ====================== ======================

Not run or not checked: LVS of the hand-off views against the GDS, fault cases of
the project's own under ``[[fault]]``, and the strict antenna deck of the sign-off
notes.
