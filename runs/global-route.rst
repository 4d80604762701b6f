===========================================
Global route: the rail vias and the channel
===========================================

The first global route of the full design, on the clock tree stage of the flow, ended with
14,838 tracks of overflow, nearly all of it vertical::

    Metal2          203748         53278           26.15%             0 /  6 / 6905
    Metal4          590172         55554            9.41%             0 /  8 / 7780
    Total          2465604        285760           11.59%             5 / 14 / 14838

Usage was low on every layer, so the overflow was local. Binned over 100 um squares, it
covered the whole logic area evenly, with no peak in the macro channels. Sorted by height,
the overflowing gcells fell on rows 56.7 um apart, which is half the pitch of the Metal5
straps. The DEF showed why: the rails were joined to the Metal5 strap lying on them by one
via array along the whole overlap (``via1_2_1870160_220_1_4561``, 4,561 cuts in a row), with
its landing pads on Metal2, Metal3 and Metal4. Every Metal5 strap row was therefore a wall
for vertical routes on Metal2 and Metal4.

Cause and fix
=============

We first tried a lower placement density (0.45 with routability-driven placement), which
was the open question of the placement record. It made things worse (16,392 tracks), since
the walls were not where the cells crowded. The fixes that followed, each judged at global
route:

* The via stack from a rail to the Metal5 strap above it is held to four cuts
  (``add_pdn_connect -max_columns``), so the strap row no longer closes Metal2 to Metal4.
  The row just below the keep-out lost its rail on the keep-out edge at the same time (the
  obstruction trims it), so that row is now cut back to the keep-out's west edge as well.
* The 315 tracks left were all in the gap between the FIFO column and the FFT pair, the one
  way north and south for the MBIST and west buses. A soft placement blockage over that gap
  keeps logic out of it.
* The placement density went back to 0.62. Against 0.45 it gave the same final overflow
  with 6% less wire (2.55 m against 2.71 m of global route), so the lower density was not
  worth its wire.
* The remaining single tracks sat on the columns of the TopMetal1 straps, where the full
  6 um wide rail via stacks take nine vertical tracks each. These stacks are held to four
  cuts too.
* The last track was at the north mouth of the gap, beside ``fifo_ram1``, so the soft
  blockage now runs up to the top of ``fifo_ram1``.

Signals stay on Metal1 to Metal5, and the layer adjustments are those of the kit notes
(0.65 on Metal2, 0.5 on Metal3, 0.15 above).

Results
=======

Overflow is counted against the adjusted capacity, after the first global route of the
stage. Every run after the first went through the flow from the floorplan.

=============================================== ========= ========= ======== =============
run                                             Metal2    Metal4    total    wire (m)
=============================================== ========= ========= ======== =============
first, density 0.62                             6,905     7,780     14,838   2.85
density 0.45, routability-driven                8,167     8,129     16,392   not noted
rail to Metal5 vias held to four cuts           286       29        315      2.75
soft blockage in the FIFO and FFT gap           not noted not noted 3        not noted
density back to 0.62                            not noted not noted 4        2.55
TopMetal1 rail vias held to four cuts           not noted not noted 1        2.53
blockage up to the top of fifo_ram1             0         0         0        2.55
=============================================== ========= ========= ======== =============

From the third row on, the overflow left was on gcell edges that still had free tracks,
and in the last row nothing was left after any of the stage's global routes.
The fourth and the last rows went on through detailed routing, which was clean both
times. The others stopped at global route.

Not checked
===========

The IR drop and the electromigration margin of the grid with fewer rail vias were not
measured here. They are left to the sign-off ``ir`` check and the project's EM script,
which were not run on this layout.
