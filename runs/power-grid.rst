==========
Power grid
==========

The first whole sign-off run failed the VSS static drop (1.93% against 1.6%), and the
project's EM check put the VSS followpin at y = 1,387 um at 142% of its allowed
current. The cause was the join between a followpin and the Metal5 strap of its own
net that lies on it: the grid made one four-cut via array for the whole overlap, at
its middle, so the row's current ran along the thin rail to that array.

Three earlier attempts are recorded in the first whole sign-off's run record
(TopMetal1 at 60 um, no Metal1 to Metal5 join, straps between rails). This is the
fourth, and the first whose geometry was worked out before the run.

Change
======

Commit ``8ab57c2`` changes ``flow/power.tcl`` in two ways, with the reasons for each
size in the specification, Power plan:

* After the grid is built, the same four-cut Metal1 to Metal5 stack is repeated every
  30 um along each followpin that lies under a Metal5 strap of its own net, with 2 um
  of clearance to the other vias of its row. The floorplan log says::

      rail stacks added under the Metal5 straps: 1212

* A frame of 10 um straps runs around the keep-out: a TopMetal1 pair along its west
  edge from ring to ring, and a TopMetal2 pair along its south edge, carried over the
  west and east ring sides. At all four ends the frame meets a pad's own TopVia2 array
  on the ring, which joins it::

      VDD keep-out frame meets a pad's own TopVia2 array on the ring at x = 220.08
      VSS keep-out frame meets a pad's own TopVia2 array on the ring at x = 2013.56

  A first try put the flow's own TopVia2 array there too. It overlapped the pad's
  array, and the router found 140 cut shorts and cut spacing faults on TopVia2, so the
  flow now uses the pad's array where there is one.

Trial
=====

The trial layout was built from the same netlist as the first whole run, in its own
folder (``make final FLOW_DIR=build/pg/b/flow STAMP_DIR=build/pg/b/stamps``, four
threads). Global routing ended with no overflow, and lost 1.5% of its Metal2
capacity (228,602 tracks against 232,014). Detailed routing left no violation, and the
worst setup slack at the slow corner stayed at +0.905 ns after the ECO.

It was judged by ``signoff run signoff/plrx_chip.toml --only power,ir -j 4 -D
flow=build/pg/b/flow --out build/pg/b/so-ir`` (7 minutes), and by the project's EM
check on that run's current files::

    PASS  power        5 of 5 items passed, 345 s
    FAIL  ir           2 of 3 items passed, 434 s
            fail pending/drop/VSS: nothing fails under the pending row plrx_chip:ir:drop/VSS: remove the row

    drop/VDD  0.38067 % (at most 1.6), 4.57 mV at clkbuf_8_13__f__00512_ (688.757, 657.267)
    drop/VSS  0.413 % (at most 1.6), 4.96 mV at u_core/state_ram/dout[0]$_DFF_P_ (283.297, 465.289)

    VSS worst followpin: Metal1 followpin at 296.22,1047.06: 0.094 mA in 0.44 um, 0.215 mA/um against 0.336, margin 36.1%
    VSS worst strap: Metal5 stripe at 221.40,479.25: 0.614 mA in 3.00 um, 0.205 mA/um against 0.672, margin 69.5%
    VSS worst ring segment: TopMetal1 ring at 2032.38,223.80: 4.475 mA in 20.00 um, 0.224 mA/um against 5.040, margin 95.6%
    VDD worst via array: TopVia1 3x6 via5_6_6000_3000_3_6_840_840 at 310.08,268.26: 1.087 mA over 18 cuts, 0.0604 mA a cut against 0.4704, margin 87.2%
    EM and IR check: PASS

The ``ir`` check failed only on the pending row, which was then removed.

============================== ===================== =====================
figure                         first whole run       trial
============================== ===================== =====================
static drop, VDD               1.081%                0.381%
static drop, VSS               1.927%                0.413%
worst followpin, VDD           74.4% of allowed      39.6%
worst followpin, VSS           141.9%                63.9%
worst Metal5 strap             34.8% (VSS)           30.5% (VSS)
worst via array                52.5% (VSS, Via1)     12.8% (VDD, TopVia1)
============================== ===================== =====================

The maps below show each pin's drop, worst in each bin, at full colour for 1.6%
(``scripts/ir_map.py`` on the two runs' voltage files). Before, the rows under the
Metal5 straps stand out in yellow and red; after, the drop is even over the rows and
highest in the west half, far from the east pads.

.. image:: power-grid-VSS-before.png
.. image:: power-grid-VSS-after.png
.. image:: power-grid-VDD-before.png
.. image:: power-grid-VDD-after.png

The worst followpin is now an ordinary rail near the west edge of the core, between
the ring and the first VSS TopMetal1 strap at x = 370 um. It keeps 36% of its
allowance. The drop no longer hangs on where the tree's large buffers land, since
every rail is joined at least every 30 um under a strap and every 120 um elsewhere.

Not checked here: the frame's effect alone (it was built together with the stacks),
and the drop at 1.25 times the peak workload, which follows from the workload figures
by scaling (0.41% x 1.25 = 0.52% against 2%).
