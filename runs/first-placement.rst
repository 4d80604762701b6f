==============================
First placement of the full RTL
==============================

The first full RTL (``CORR_WINDOW`` = 64) was synthesized and taken through the
floorplan, the power grid, scan and placement. The flow constraints were a copy of
``constraints/func.sdc`` in which every register named by ``get_cells`` got a
trailing ``*`` and ``pointer_sync*/`` became ``pointer_sync*.``, because synthesis
names register cells ``q$_DFF_P_`` and keeps a dot inside generate blocks. Without
that copy the floorplan stage stops on the names that match nothing.

Sizing
======

Synthesis gave 553,392 um2 of standard cells with 5,936 flops. We add 15 um2 for
each flop's scan twin (49 to 64 um2) and 17.5% for the tree and repair, the middle
of the 15 to 20% that the specification allows, which gives 754,858 um2 of cells
on the routed design. With 883,096 um2 of macros a 53% core is 1,758 um on a side.

=========================== ===================== ==============================
quantity                    value                 from
=========================== ===================== ==============================
cells from synthesis        553,392 um2           33,606 cells, 5,936 flops
after scan and growth       754,858 um2           (553,392 + 5,936 x 15) x 1.175
core                        1,757.76 x 1,757.70   3,662 sites by 465 rows
margin to the die           250 um                180 um pads and 70 um ring
die                         2,260.96 um square
keep-out                    351.84 x 351.54 um    a fifth of the core edge, rounded
                                                  out to sites and rows
=========================== ===================== ==============================

The core is 33 um larger than the specification's first estimate of 1,725 um,
mostly because the estimate left out the scan flops.

Power grid
==========

The grid was brought up before the RTL existed, on a stand-in netlist with the same
pads and macros in a core of 1,735 um. The first grid put Metal1 followpins under
Metal5 straps at a 60 um pitch and joined them with Metal1 to Metal5 vias. pdngen
stopped::

    [WARNING PDN-0178] Remaining channel (362.8800, 559.2200) - (2098.0800, 631.4800) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The followpins and the Metal5 straps both run east to west, so they never cross,
and a via stack from a rail can only go up where a strap of its own net lies on
it. The rails now join the TopMetal1 straps, which cross every row, and also the
Metal5 strap that lies on them. Half the Metal5 pitch is an odd number of rows
(113.4 um, 30 rows for the pitch), so every strap sits on a rail of its own net
and leaves the other net's via stacks free. Two more faults followed and were
fixed the same way:

================================================ =====================================
fault                                            fix
================================================ =====================================
rows in a 20 um sliver between the fifo and fft  cut_rows drops row pieces narrower
columns had no strap (PDN-0178)                  than 30 um
rails beside the fft macros had no via up        macro grid halo 2 um instead of 10
(PDN-0257)
Metal5 straps reached 1.28 um into the keep-out  the keep-out is widened by 5 um on
                                                 Metal5 and the top metals while
                                                 pdngen runs
================================================ =====================================

With these, on the full design too, ``check_power_grid`` finds VDD and VSS
connected, and the floorplan check finds no strap in the keep-out.

Placement
=========

================================ ================================
figure                           value
================================ ================================
cells after placement            664,406 um2
utilization, placed              50.09% (window 47.24 to 55%)
scan chains                      1,484 flops each, 4 lockup latches
worst setup slack, all groups    -2.65 ns
total negative slack             -96.89 ns
worst setup slack, clk group     +0.40 ns
worst hold slack (ideal clocks)  -0.60 ns
================================ ================================

Slack is at the slow corner with ideal clocks and wires estimated from placement.
The two negative groups are crossings that the constraints do not cover yet::

    Startpoint: u_core/u_clk_rst/u_clk_rst_sync/stage2$_DFF_PN0_ (clk)
    Endpoint: u_core/u_spi_slave/spi_addr[5]$_DFFE_PP0P_ (recovery check against spi_sclk)
    -2.65 slack (VIOLATED)

    Startpoint: scan_lockup_2_0 (negative level-sensitive latch clocked by clk)
    Endpoint: u_core/fifo_ram1/a_dout[15]$_DFF_P_/SCD (adc_clk)
    -1.86 slack (VIOLATED)

The first is the SPI domain's reset, released from the clk reset synchronizer. The
second is a shift path that is timed in the functional mode, since the timer does
not follow ``scan_en`` through the scan flop.

The stage failed its own check on four untimed endpoints, the first ``SCD`` pin of
each chain, which ``scan_in`` drives without an input delay::

    untimed: u_core/u_demap/has_low$_DFFE_PP0P_/SCD, ..., u_core/u_llr_out/forward$_DFF_NP0_/SCD, ...
    FAIL: 4 endpoints or pins untimed (check_setup.txt)

The picture (``placed.png``, from ``make picture``, redrawn from the placement with
the flow constraints) shows the cells pulled into the middle of the core at the
placer's density of 0.62. The capture, butterfly, tone pass and demapper channels are
filled, while the area above ``fft_ram0`` and the strip east of the FFT banks stay
almost empty. Lowering the density would spread the logic toward
them, which global route should judge.

Clock tree
==========

The clock stage was run by hand on this placement, outside make, since the placement
stage had failed its check. It built one tree for clk, moved its root buffer to the
middle of the core above the clk pad and gave the pad net the trunk rule::

    Clock net "clk" has 5965 sinks.
    Latency 1030.8 - 2580.7 ps, skew 1549.9 ps, largest slew at a register 103.8 ps
    clock: trunk _00511_ to clkbuf_0__00511_ at (1128.48 1130.22)

The insertion delay is within 3.5 ns, but the skew is 2.6 times the 0.6 ns target,
although the tree was built with ``-max_skew 0.3``. Hold repair added 506 buffers
and ended at +0.05 ns.

Equivalence
===========

The equivalence check ran on the placed netlist with free registers, ``rst_n`` as the reset and
``scan_en`` held at 0. It ran out of its budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
    its share at 1315 s; no-proof no relation between the registers was found

A job that pairs registers then stopped on the four lockup latches, and with those
bridged in the copy, on the reference's register names (``_3307_``), which pair
with nothing. The placed netlist is therefore not proved yet.

Open
====

The constraints need register names with a trailing ``*``, a bound or exception for
the SPI reset release and for the scan paths in the functional mode, and an input
delay on ``scan_in``. Until then the placement stage fails, as it should. The clk
skew misses its target, and equivalence needs a reference with the netlist's
register names. Global route of the full design was not run. On the stand-in
netlist it overflowed in every pin channel between facing macros, which the full
design must be judged on next.
