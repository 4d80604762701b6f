=====================================
Finishing the routed chip: GDS, views
=====================================

``make finish`` streams the routed DEF to GDS with KLayout, puts the kit's seal ring
around the die, adds metal, Activ and GatPoly fill and checks density with the kit's deck.
``make views`` writes the hand-off views into ``build/handoff``. The fill was developed on
the first two routed databases in ``build/closing/flow/route`` and then run on
``build/flow/final`` (die 2,230.72 um, TopMetal1 straps at 120 um), with 2 threads. The
figures below are from that last run unless a row says otherwise.

GDS merge
=========

The DEF is read with the kit's layer map and technology, with every LEF named by its full
path, so the vias do not depend on the folder that the DEF lies in. Each cell is then
replaced by its layout from the kit's standard cell, I/O and SRAM GDS. The SRAM libraries
share subcell names, and four of those cells differ between them (``RM_IHPSG13_1P_DLY_2``
in the 512x32 and 512x64 macros, for one). Read in plainly, the later macro would
overwrite the earlier one's cell, so such a cell is renamed in the later library first.
The merge takes 12 s::

    masters: 76, all with layout: True, subcells renamed for clashes: 4
    vias: 309498 in the DEF's routing, 309498 placed, 70 kinds
      Via1     226520 cuts in routing
      ...
      TopVia2  11344 cuts in routing
    pins: 45 in the DEF with 55 shapes, 55 pin shapes and 55 labels in the top cell

Every master's boundary (189/4) matches its LEF size. The pins lie on TopMetal2 pin
shapes (134/2) with their labels on 134/25. The first via count read the LEF's ``Via``
keyword in capitals only and missed every signal via, although the merge had placed them
all, so the count now ignores case and also fails on vias that the DEF does not name.

Seal ring
=========

The pads stand at the die edge, so the ring must lie outside the die. The kit's
``sealring.py`` draws it 50 um beyond each die edge (2,330.72 um square), which puts its
inner edge 13.6 um outside the pads. Its shapes are copied flat into ``plrx_chip``, with
no cell of their own. The ring's boundary box (39/4) is the chip's area for the density
rules, 5.43 mm2.

Fill
====

``scripts/fill.py`` works in 144 tiles of 200 um on two workers and takes 42 s. Activ and
GatPoly stay out of every cell outline and every row, 1.1 um clear of all front-end
shapes. A unit is a 5 um GatPoly square over a 4.4 um Activ square, then 2.2 um units in
what is left. Metal fill keeps 0.5 um from drawn metal (3.2 um on the top metals) and
fills 5 um squares, then 2 um squares, then 1 um strips along the routing direction.
Macros and pads block the layers of their LEF obstructions (Metal1 to Metal4 on the SRAMs),
logic cells block Metal1, and fillers, pad fillers and corners block nothing. The
northeast keep-out holds fill only::

    keep-out (1632.48,1632.96;1978.56,1980.72): 0 shapes other than fill; fill GatPoly 72.9%,
    Activ 56.4%, Metal1 64.3%, Metal2 64.4%, Metal3 50.8%, Metal4 50.5%, Metal5 50.7%,
    TopMetal1 56.8%, TopMetal2 56.9%

The first fill had squares only, with 0.6 um (Metal1, Metal2) or 1.0 um (Metal3 to Metal5)
of clearance. It passed on the placed DEF, but on the first routed DEF the wires left few
gaps for a square::

    Metal2     Density % = 30.08%  [Min = 35.00%,  Max = 60.00%]
    M3Fil.h  window (750.000,350.000) - (1550.000,1150.000)  ratio_percent 19.474

Strips and the smaller clearance cleared the windows but left Metal2 at 32.13%. The pad
ring blocks Metal2 on over a quarter of the chip, although its fillers and corners have no
Metal2 at all, so we let spacers take fill, which brought Metal2 to 39.73%.

Two faults then came from KLayout's fill, which gives each polygon of the fill area its
own best origin. The units fell off the 5 nm grid, and units on both sides of a narrow
blockage could come closer than the spacing, down to 0.385 um::

    metal4_filler_Offgrid 2340, metal3_filler_Offgrid 2036, metal5_filler_Offgrid 2036, ...
    fail rule/M2Fil.b: 27 of 'Min. Metal2:filler space = 0.42' at (1565.70, 966.67) ...

The fill now runs in grid steps, and one unit of each pair closer than its own spacing is
dropped (2 on Metal1, 54 on Metal2, 139 on Metal3, 170 on Metal4 and 127 on Metal5).
Each smaller unit fills the whole fill area of its tile less every unit kept so far, grown
by the spacing of the unit that was kept, so it keeps that spacing from units in every
polygon of the area, diagonal neighbours included (runs, whole run, release 1.6, Fill
spacing; the figures of this record were made before that).

=============================== ========== ========== =========================================
run                             Metal2     Metal3     markers
=============================== ========== ========== =========================================
squares only (first DEF)        30.08%     44.87%     M2.j, M1Fil.h, M2Fil.h, M3Fil.h (4)
with strips, 0.5 um             32.13%     49.17%     M2.j
spacers take fill               39.73%     50.15%     7,420 fill shapes off grid (sign-off)
on grid (second DEF)            39.38%     49.74%     M2Fil.b 27, M3Fil.b 10, M4Fil.b 5,
                                                      M5Fil.b 2 (extra rules)
crowded units dropped (final)   39.31%     49.57%     none, and no fill pair under its spacing
=============================== ========== ========== =========================================

Density of the final database, from the kit's deck in density-only mode
(``run_drc.py --density_only``, 4.2 minutes). The figures before fill are our own sum of
each layer over the same area.

========== ============ ============ ================
layer      before fill  after fill   limits
========== ============ ============ ================
Activ      34.98%       43.31%       35 to 55%
GatPoly    13.15%       23.16%       at least 15%
Metal1     31.26%       44.83%       35 to 60%
Metal2     11.26%       39.31%       35 to 60%
Metal3     31.78%       49.57%       35 to 60%
Metal4     30.82%       52.43%       35 to 60%
Metal5     28.10%       55.04%       35 to 60%
TopMetal1  30.09%       53.95%       25 to 70%
TopMetal2  19.12%       53.26%       25 to 70%
========== ============ ============ ================

The deck found no marker, in the global limits or in any 800 um window. Note that the
placed DEF is no guide to front-end density. Its rows are partly empty, and the kit's
filler cells that take them later carry 24 to 37% Activ and 13 to 36% GatPoly
(``sg13g2_fill_1`` to ``sg13g2_fill_8``). Without them four core windows read 21 to 24%
Activ (AFil.g2).

Sign-off DRC
============

``signoff run signoff/plrx_chip.toml --only drc --out build/flow/finish/signoff_drc_fill
-j 2`` on the final GDS::

    PASS  drc          3 of 3 items passed, 754 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design
            of over 10,000 cells

Its items are ``gds/wires`` (0 shapes of the database missing from the GDS),
``gds/cells`` (0 cells differ) and ``deck`` (591 rules and density, 0 markers). The GDS
before the last fix had passed the same run in 1,267 s with one core, because only the
extra rules judge fill against fill. Those were run once, from a copy of the
configuration in ``build/`` on the second routed DEF, and took 3,577 s. They found the
MnFil.b pairs above and nothing else. They were not run again on the final GDS, where our
own width, spacing and grid check of every fill layer finds nothing.

Hand-off views
==============

Four OpenROAD sessions read the DEF with the kit's LEFs, one for the abstract and the
netlists and one for each corner with that corner's Liberty alone. They take 1.3 minutes.

================================ ==============================================
file                             content
================================ ==============================================
``lef/plrx_chip.lef``            abstract, 45 pins (41 signals on Metal5, 4 supplies on TopMetal2)
``lib/plrx_chip_CORNER.lib``     timing model of the func mode, slow, typical, fast
``spef/plrx_chip_CORNER.spef``   41,061 nets, 280.1, 252.4 and 224.6 pF in all
``netlist/plrx_chip.v``          final netlist, and ``plrx_chip.pg.v`` with supplies
``sdc/*.sdc``                    the committed constraints
``manifest.txt``                 SHA-256 of every file above
================================ ==============================================

The kit's OpenRCX rules (``IHP_rcx_patterns.rules``) are its only calibrated set, so the
slow and fast SPEF are its extraction scaled by 1.11 and 0.89. The constraints name no
library in ``set_driving_cell``, so each corner's session reads them unchanged. The
sessions' own reports gave the clk group +0.81 ns of setup slack at slow, +2.88 ns at
typical and +3.33 ns at fast, which shows only that the views read their parasitics.

Open
====

The chip has no bond pads, since the kit's I/O cells carry no passivation opening, and no
pad was added here. The seal ring makes the chip 100 um wider than the die. The abstract
writes its obstructions to the whole micron below the die's size (0 to 2,230 um for a die
of 2,230.72 um). LVS and the rest of the sign-off were not run on this GDS here.
