=====================
Netlist simulations
=====================

We ran the three netlist checks of ``tests/netsim`` on the placed netlist of the
latest placement (``build/flow/place/place.v``, 37,778 cells with 6,095 scan flops,
``CORR_WINDOW`` = 76), on the synthesized netlist (33,170 standard cells) and on the
RTL. No routed netlist existed then, so the scan and reset results below are for the
placed design. MBIST was later run again on the routed netlist (MBIST on the routed
netlist). The targets were run on a copy of the placed netlist, with
``NETSIM_LAYOUT`` and ``NETSIM_NETLIST`` pointed at it, so that make left the flow's
own build folders alone while other runs used them. An earlier placement (5,951 scan
flops) gave the same results.

Simulator and cell models
=========================

Every check runs in the four-state simulator with the kit's own models:
``sg13g2_stdcell.v`` with its UDPs in ``sg13g2_udp.v``, the pad cells of
``sg13g2_io.v``, and the SRAM models with ``FUNCTIONAL`` defined. Specify blocks
are off, so the runs have zero delay and no timing checks. We kept the kit's models
because they give the X behaviour of the real cells, which the reset check depends
on, and they shifted every chain correctly.

The same scan bench also ran in Icarus 13 with the same models. It passed on the
earlier placed netlist in 57 s, against 5 s in the four-state simulator. The placed netlist
has no clock tree yet, so the risk that a zero-delay flop model loses bits behind
clock buffers is not settled by that run. The clock-tree netlist left from an earlier
stand-in run (243 tree buffers) shifted its three intact chains without a lost bit in
both simulators. The routed netlist must be run when it exists. Verilator was not
tried, because it cannot show X and would need cells from Liberty instead of the
kit's models.

Results
=======

=================== ==================================== ======= ============
target              design                               result  wall time
=================== ==================================== ======= ============
check-scan          placed netlist                       pass    7.3 s
check-reset         RTL and synthesized netlist          pass    0.7 s
check-reset-layout  placed netlist                       fail    0.6 s
check-mbist         placed netlist                       pass    1.6 s
check-mbist         routed netlist                       pass    1.8 s
=================== ==================================== ======= ============

The times are for make, with compilation and the chain trace, on a machine that
other runs shared. MBIST also passes on the synthesized netlist.

Scan shift
----------

``scan_chains.py`` traces each chain from the ``scan_in`` pad through buffers,
inverters and lockup latches to the ``scan_out`` pad, and follows each flop's clock
back to the ``clk`` pad. It counts the shift length in rising ``clk`` edges, so the
falling-edge ``llr_clk`` flop at the head of chain 0 adds no cycle. The flow writes
no chain order, so the trace is the only source of it (``build/netsim/scan/chains.txt``).

===== ===== ============== ============ ============
chain flops lockup latches falling edge shift cycles
===== ===== ============== ============ ============
0     1,524 0              1            1,523
1     1,524 0              0            1,524
2     1,524 2              0            1,524
3     1,523 2              0            1,523
===== ===== ============== ============ ============

The bench holds ``test_mode`` and ``scan_en`` at 1 and shifts at 20 MHz. Each chain
gets 0011 until it is full, then a single one among zeros, and every bit at
``scan_out`` after the chain's own length is compared::

    chain 0: 1523 cycles, 1541 bits checked, 0 wrong
    chain 1: 1524 cycles, 1540 bits checked, 0 wrong
    chain 2: 1524 cycles, 1540 bits checked, 0 wrong
    chain 3: 1523 cycles, 1541 bits checked, 0 wrong
    PASS: scan shift through 4 chains

Outputs after reset
-------------------

The bench starts from X with ``clk`` and ``adc_clk`` running, holds ``rst_n`` low
for 100 ns (the minimum in Downpour-PLRX interface, Resets), and checks
every output from 1 ns after ``rst_n`` falls until 20 us after it rises. It samples
in the middle of each ``clk`` half period and also on every change, with
``test_mode`` and ``scan_en`` at 0 and chip select high. It also requires
``llr_clk`` to run after reset (1,175 rising edges in the window).

The RTL and the synthesized netlist pass. The placed netlist fails::

    206.368 ns: scan_out[1] is x at a clk sample
    206.368 ns: scan_out[0] is x at a clk sample
    scan_out[1] unknown in 7072 checks
    scan_out[0] unknown in 7072 checks

Stitching connects the last flop of each chain straight to its ``scan_out`` pad.
Chains 0 and 1 end on datapath flops without a reset
(``u_tone_pass/split_held[2]`` and ``u_fft_core/twiddle_angle[1]``), which stay
unknown while the receiver is idle. In the earlier placement it was chains 1 and
2, so which outputs fail depends on the placement. The RTL ties ``scan_out`` to
zero, so only the layout netlist shows it. The check can be met by ending every
chain on a flop with a reset, as the stitch already reorders the end of a chain to
avoid a synchronizer's first stage, or by gating ``scan_out`` with ``scan_en`` in
the core. This is open, and ``check-reset-layout`` fails until then.

MBIST
-----

The bench drives only the chip's pads. It reads ``CHIP_ID`` over SPI first, so that a
dead SPI port cannot read as a clean result, waits for ``CLEAR_BUSY`` to drop,
writes ``CTRL`` = 0x0014 (``MBIST_START`` and ``IRQ_ENABLE``, ``RX_ENABLE`` 0), polls
``STATUS`` and reads ``MBIST_RESULT``::

    STATUS 0414 after 36 polls, MBIST_RESULT 0000
    MBIST took 10238 core cycles up to irq
    PASS: MBIST on the netlist, all eight macros pass

It passes only with ``MBIST_DONE`` set, ``MBIST_RESULT`` 0, ``MBIST_FAIL`` and
``MBIST_BUSY`` clear, ``NEED_RESTART`` set and ``irq`` high. The SRAMs are the
kit's functional models, so the cycle count is the controller's and says nothing
about the macros' timing.

MBIST on the routed netlist
---------------------------

We ran MBIST on the final netlist of the routed chip of ``de0a56a`` with the fill of
``74b2f99`` (``build/flow/final/plrx_chip.v``, 138,482 instances with fill, copied to
``build/handoff-work/flow/final``), on the working tree of ``74b2f99`` with 3 simulator
threads::

    NETSIM_THREADS=3 make check-mbist check-mbist-test \
        NETSIM_LAYOUT=build/handoff-work/flow/final/plrx_chip.odb \
        NETSIM_NETLIST=build/handoff-work/flow/final/plrx_chip.v \
        NETSIM_DIR=build/handoff-work/netsim

The bench and the SRAM models are those of the placed run. All eight macros pass, in the
same number of cycles as on the placed netlist::

    STATUS 0414 after 36 polls, MBIST_RESULT 0000
    MBIST took 10238 core cycles up to irq
      fifo_ram0: pass
      ...
      state_ram: pass
      pp_ram0: pass
      pp_ram1: pass
    PASS: MBIST on the netlist, all eight macros pass

With ``A_DOUT[16]`` of the kit's 512x64 model stuck at 1, the same netlist fails in
``state_ram`` alone, and ``check-mbist-test`` passes::

    STATUS 0434 after 36 polls, MBIST_RESULT 0020
      state_ram: fail
    STATUS 0434: MBIST_FAIL, MBIST_BUSY or NEED_RESTART is wrong
    FAIL: MBIST on build/handoff-work/flow/final/plrx_chip.v
    the MBIST check fails on a stuck bit in state_ram, as it must

The hand-off netlist written by ``make views`` (``netlist/plrx_chip.v``) lists its wires and
SRAM pin connections in another order. MBIST passes on it too. The routed run has zero
delay like the others, so the clock tree is simulated as logic without its delays.

Faulty inputs
=============

Each check was seen to fail on a faulty copy made in ``build/netsim``. The
``-test`` targets repeat this and pass only when the check fails for the expected
reason. They take 10.2 s, 0.3 s and 1.7 s.

=================== ============================================= ================================================
target              faulty copy                                   what the check reported
=================== ============================================= ================================================
check-scan-test     ``SCE`` of a flop in the middle of chain 1    ``chain 1: 1524 cycles, 1540 bits checked,
                    tied low                                      1527 wrong``
check-scan-test     ``SCD`` of a flop in the middle of chain 2    ``chain 2: after ...top_c3[25]$_DFF_P_ the
                    tied low                                      chain ends``
check-reset-test    ``rtl/llr_out.v`` without the reset of        ``llr_valid unknown in 28 checks``
                    ``llr_valid``
check-mbist-test    the kit's 512x64 model with ``A_DOUT[16]``    ``MBIST_RESULT 0020``, ``state_ram: fail``
                    stuck at 1
=================== ============================================= ================================================

A missing netlist, a simulation that runs out of its time limit (tried with 1 s)
and one that stops on a missing module all end in FAIL. The reset fault is caught
only because the check starts inside the reset. ``llr_valid`` takes a known value
at the first ``llr_div`` edge after release, so a window that began at release
would have missed it.

Not checked
===========

* Scan shift and the reset check on the routed netlist, which were not run here, and any
  delay. Every run has zero delay and no SDF, so hold races in the clock tree are not
  covered.
* A random start state. The reset check starts from X, and no SPI traffic or
  samples reach the receiver during its window.
* Capture cycles with ``scan_en`` low in test mode. Only the shift is simulated.
