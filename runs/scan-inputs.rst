================================
Placement with timed scan inputs
================================

The placement stage stopped on its own check, because ``constraints/flow.sdc`` bounded
``scan_en`` and ``scan_in`` with a maximum delay from the pins only. A path delay without an
input delay has no start time, so every SCE pin and the first SCD pin of each chain were
untimed::

    Warning: There are 5963 unconstrained endpoints.
       5958 SCE
          4 SCD
    FAIL: 5962 endpoints or pins untimed (check_setup.txt)

Fix
===

Both pins now get an input delay of 0 ns on ``clk`` in the flow constraints, which gives
their paths a start, with the 20 ns bound from the pin kept for both. The reason stands
beside the lines: the tester drives them from the clk edge and they change only at the
50 ns test clock. The bound on ``scan_in`` was 8.51 ns before (from ``ports.sdc``), which no
chain head far from the south scan pads could meet. The sign-off modes keep their own
treatment (case analysis in func and mbist, tester delays in shift), so their files are
unchanged.

Timing the scan paths in the flow's own mode showed two kinds of path that do not exist.
Both clocks of the FIFO port A mux reach the port A output registers there, so a scan path
out of one of them was launched on ``clk`` and caught on ``adc_clk`` (-2.05 ns), and the
``adc_clk`` lockup latch after them borrowed into the next flop (-10.81 ns). A false path
from ``clk`` through the port A registers' outputs to ``adc_clk`` now removes them, with
its reason, next to the existing one for the macros' ``A_DOUT`` pins.

Shift-mode hold between the former domains is repaired from the clock tree stage on. After
the tree, the flow reads ``constraints/shift.sdc`` as a second mode with a scene at each
corner, so every repair sees the capture paths on the one clk pad (see the clock tree record).

Results
=======

The stage's check now lists only ``llr_clk``, a clock source, which the check leaves out.
Timing is at the slow corner, on placement estimates with the kit's extraction rules, scan
flops, clock gates, 5% derates and the uncertainties of the constraints, with ideal clocks.
The figures are from the final run of ``make final`` (the core of 1,728 um).

=============== ============== ==============
func group      setup (ns)     hold (ns)
=============== ============== ==============
clk             +0.67          -0.51
adc_clk         +17.91         -0.56
spi_sclk        +1.71          +0.51
llr_div         +6.65          +0.46
llr_clk         -0.22          +7.48
path delay      +4.88
asynchronous    +0.44          +0.76
=============== ============== ==============

Every group of func is within the -0.43 ns allowed at placement. The worst is ``llr_data``
against the forwarded clock, which with ideal clocks has no tree delay on ``llr_clk``. The
hold misses are SRAM data inputs with ideal clocks, and the tree stage repairs them.

=============================== ================ =================
figure                          before           after
=============================== ================ =================
untimed endpoints and pins      5,962            0
func setup, worst group         not run          -0.22 ns
flow mode, worst                -2.04 ns         -1.86 ns
=============================== ================ =================

Open
====

The flow's own mode still reads -1.86 ns at placement. Its worst path, read again at the end
of the stage (-2.26 ns there), runs from an SPI flop through a lockup latch, which passes it
while transparent, into an ``llr_div`` scan flop. That is a crossing between two pad clocks
that exists only in shift. It is gone once the trees stand,
and the sign-off modes do not see it.
