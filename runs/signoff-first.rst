=====================
First whole sign-off
=====================

``signoff run signoff/plrx_chip.toml -j 5 --out build/signoff/plrx_chip`` ran once on
the whole chip: the layout that ``make final finish`` builds from commit ``de0a56a``
(TopMetal1 straps at 120 um), with the testbench, coverage exclusions and open items
of commit ``163c02d``, which were in the working tree when it started. It took 25
minutes at five cores. Every mode (``func``, ``shift``, ``mbist``) was timed at the
slow, typical and fast corners on extracted parasitics.

Verdict
=======

::

    FAIL  ir           1 of 2 items passed, 1371 s
            fail drop/VSS: 1.927 % (at most 1.6), 23.1 mV at hold8413 (1691.24, 1387.05)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for plrx_chip: run once with --record, and commit it
    SIGNOFF FAIL plrx_chip (not signed off): 28 passed; failed: ir, record; not applicable: frozen, rebuilt, levels, faults

The 28 checks that passed include bench, coverage, mutants, gatesim, equiv, rtl,
crossings, slack, clocks, electrical, drc (main rules and density, without the kit's
extra rules), lvs, routing, antenna, power and grid. ``record`` failed only because
the project had no recorded figures yet. They were written afterwards by a run with
``--record`` on the same layout (``--only size,placement,slack,power,ir``, in
``build/signoff/record``), and runs/signoff.csv is committed from it.

Figures
=======

============================ ================ =====================
figure                       value            limit
============================ ================ =====================
setup slack, every mode      +0.905 ns        0
hold slack, every mode       +0.142 ns        0
clock skew                   0.440 ns         0.6 ns
clock latency                3.397 ns         3.5 ns
clock slew at typical        90 ps            150 ps
port skew                    0.202 ns
utilization                  53.18%           53%
logic cells                  32,148           64,000
power at the workload        42.6 mW
static drop, VSS             1.927%           1.6%
router violations            0                0
============================ ================ =====================

The worst setup paths at the slow corner are the FIFO macros' read data into their
wrapper flops (``u_core/fifo_ram0/u_sram`` to ``u_core/fifo_ram0/b_dout[30]``,
+0.905 ns), as the architecture expected from the macros' clock-to-output.

The drop
========

The worst VSS drop sits on the Metal1 followpin at y = 1,387 um, near its east end.
That row lies under a Metal5 strap of VSS. Such a rail joins the grid through one
four-cut Metal1 to Metal5 via array for the whole row, where the two overlap, so the
row's current runs along the thin rail to that array. The project's EM check on the
same run's current files finds the same rail at 142% of its allowed current::

    VSS worst stripe: Metal1 followpin at 1117.28,1387.26: 0.210 mA in 0.44 um, 0.477 mA/um against 0.336, margin -41.9%
    VSS static drop: 23.12 mV, 1.927% of 1.2 V against 1.6%, at FILLER_299_2995

Three changes were tried on a trial layout each and none served (the specification,
Power plan): TopMetal1 at 60 um raised the drop to 2.08% and the rail to 150%,
because the rows under the straps gain nothing from more TopMetal1 straps; dropping
the Metal1 to Metal5 connection left the rails under the straps in the east strip
unjoined (PDN-0179); and Metal5 straps half a row off, between two rails, left the
rails beside every strap without room for their via stacks (PDN-0179 on 34 rows).
An earlier layout with the same grid (``build/signoff/before-reorder``, before the scan chains
were reordered) read 1.465%, so the drop also depends on where the clock tree's
large buffers land near that row.

Not run
=======

The kit's extra DRC rules were left out, as a release of over 10,000 cells does.
The own checks ran on the same layout: floorplan, scan shift, four-state reset and
MBIST on the final netlist pass; the clock check reads 0.689 ns of skew on clk at a
lockup latch's ``GATE_N`` and fails, while the sign-off's clocks check passes.
