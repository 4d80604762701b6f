=====================================
Placement with the flow constraints
=====================================

Once ``constraints/flow.sdc`` existed, the committed RTL and constraints were taken
through synthesis and placement by ``make place`` with no copy of either. The names
in the constraints now match the netlist, and synthesis dropped no exception.

================================ ===================================
figure                           value
================================ ===================================
standard cells                   32,494 (31,146 without buffers)
cells from synthesis             543,928 um2, 5,951 flops
core                             1,752.00 x 1,753.92 um
die                              2,257.18 um square
cells after placement            656,002 um2
utilization, placed              50.09% (window 47.26 to 55%)
scan chains                      1,488, 1,488, 1,488 and 1,487 flops
worst setup slack, all groups    -2.04 ns
total negative slack             -125.91 ns
worst setup slack, clk group     +0.96 ns
worst hold slack (ideal clocks)  -0.57 ns
================================ ===================================

The stage still fails its check, now on 5,963 untimed endpoints::

    Warning: There are 5963 unconstrained endpoints.
       5958 SCE
          4 SCD
    FAIL: 5962 endpoints or pins untimed (check_setup.txt)

The flow constraints leave ``scan_en`` free and bound it only with a maximum delay
from the pin, which gives its paths no start time, so every scan enable pin is
untimed. The first scan input of each chain is untimed for the same reason. The
forwarded clock port ``llr_clk`` is listed too, and the flow's check leaves clock
sources out.

The failing groups are again paths that no functional edge launches and catches::

    u_core/fifo_ram0/a_dout[0]$_DFF_P_/SCD (adc_clk)                    -2.04
    u_core/u_clk_rst/u_adc_rst_sync/stage2$_DFF_PN0_/SCD (path delay)  -10.81
    llr_data[2] (output, llr_clk)                                        -0.32

The first is a shift path from the clk tree into ``adc_clk`` through a lockup latch,
the second the bound on ``scan_in`` at a chain head in the west, far from the scan
pads in the south. Only the third is a functional budget, with ideal clocks.

The sign-off command's early run on this placed DEF passed all that it judges::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  26 of 26 items passed, 22 s
    PASS  exceptions   3 of 3 items passed, 22 s
    PASS  sdc          34 of 34 items passed, 22 s
    SIGNOFF PARTIAL plrx_chip (not signed off): 4 passed; not applicable: placement

It takes unstitched or untimed scan inputs as not judged, so it does not see the
untimed scan enables that the flow's own check stops on. Global route, the clock
tree and routing of this netlist were not run.
