==============================
Testbench coverage and mutants
==============================

We ran the sign-off's coverage and mutant checks on the top-level testbench
(``signoff run signoff/plrx_chip.toml --only coverage`` and ``--only mutants``,
three jobs, each in its own folder under build/verif/), first on the bench as
it was written and then after each change to it. The model was not touched. The
RTL changed in two places at the end, both below: the ``TONE_THR`` write of
``reg_file``, so that the mutants could reach that module, and the arming of the
FFT bank assertions.

Mutants on Yosys's reading of the RTL
=====================================

The first mutant run could not judge anything, because the bench failed with no
mutant on::

    ERROR mutants      0 of 1 items passed, 222 s
        error run: with no mutant on, run test=workload of plrx_tb does not pass
        on the RTL as Yosys reads it: BENCH FAIL workload: LLR byte 1 is 03f,
        expected 079 (bit 8 is llr_sos)

Running the spi run on the same model showed the cause: ``register 0b reads
0000, expected ffff (after writing ffff)``. Yosys writes the ``TONE_THR`` write
of ``reg_file`` (``tone_thr[16*threshold_index +: 16]``) as a 128-bit select of
the 16-bit write data that starts at -16 times the index. We put that write
alone through the same Yosys passes. Icarus reads the result as IEEE 1800 says
and the write works, while Verilator returns zero for the whole select, so every
threshold write cleared the other seven and no case decoded. The RTL itself is
right, and every run passes on it. ``reg_file`` then stood under
``[[mutants.keep]]`` with this reason, so it ran as written and none of its
mutants was drawn, until the write was recoded (below).

Survivors
=========

With ``reg_file`` kept, the old bench caught 25 of 30 mutants over all modules
(the bar is 85%, 26 of 30) and 17 of 20 in control logic. Three survivors could
be shown at the ports, and the bench now catches them:

====== ======================================= ==================================================
mutant change                                  test that catches it
====== ======================================= ==================================================
5      bit 9 of the divisor of divider stage 6 resets: tone 256 alone with H = (1,256, -5,752).
       stuck at 0                              R is 63,439, and 63,440 with the mutant, so G.i
                                               goes from 43 to 44 and the tone's sum from 21,213
                                               to 22,162 (``tone 256 field 2 reads 1692,
                                               expected 12dd``)
26     ``clk`` inverted at the test input of   resets: ``test_mode`` raised while a symbol
       the ``llr_div`` mux                     streams (``LLR bus changed away from a rising clk
                                               edge in test mode``)
104    ``next_descending`` stuck at 1, so the  mbist: ``MBIST_DONE`` must come 10,240 to 11,000
       ascending elements after the first      cycles after the march can start
       start at the top, with one address
====== ======================================= ==================================================

We searched the estimates of the form (8a, -8b) with a and b up to 1,023 for
one whose reciprocal the mutant 5 changes, with a copy of the divider in Python.
Four of about a million do, all with s = 2, which shows how little the low
divisor bits matter.

The five survivors left change no output that any input within the interface's
rules can reach:

====== ======================================= ==================================================
mutant change                                  why no test shows it
====== ======================================= ==================================================
6      ``host_busy`` in ``noise_map`` not      A tone access pending at ``rst_n`` is answered
       reset                                   once after the reset, which puts 0x8000 into
                                               ``spi_rdata``. The next request replaces it at
                                               least 400 ns before the SPI side loads it.
18     bit 5 of the slicer's span stuck at 0   Bit 5 is set only for an axis of 6 bits, and a
                                               loading of at most 8 bits gives at most 4.
29     ``tp_hit`` inverted                     The flop holds by feeding itself back, so the
                                               inverted copy toggles every cycle. The FFT's fixed
                                               length between the load and ``tp_start`` brings
                                               it back to the right value (the impulse run
                                               passes with it).
91     the held ``spi_write`` stuck at 1       After a read's address it turns 1 at the next
       between requests                        ``spi_sclk`` edge, 50 ns on at 20 MHz, while
                                               ``clk`` takes it 2 to 3 cycles (at most 26 ns)
                                               after the toggle.
103    ``search_d2`` not reset                 A search pop in flight at ``rst_n`` leaves it 1
                                               for one cycle, in the drop state, which does not
                                               read it.
====== ======================================= ==================================================

Coverage
========

Coverage already passed on the old bench, with 15 lines and branches never
reached. The new stimulus reaches ten of them: RX_ENABLE cleared during a load
and during a guard skip (three places in ``frm_ctrl``), MBIST waiting for a FIFO
stop that a stopped ``adc_clk`` cannot acknowledge (``mbist_ctrl``), a write
with sixteen extra clocks (``spi_slave``), and the two tone 256 frames of the
resets run, which saturate the first estimate both ways and put D above 2^28
(five arms in ``tone_pass``). The other five can't be reached, and four
``[[coverage.exclude]]`` tables give the reasons. An exclusion matches a source
line, so the reached arm on the same line leaves the count too, which is why the
totals drop from 1,672 lines and 983 branches to 1,666 and 974.

Other changes
=============

The short run now sets ``IMP_LEVEL`` = 0 and ``IMP_COUNT`` = 0, so every sample
is flagged and the symbol must still be clean. The twoframes run writes every
``TONE_THR`` to 0 during frame 1 and back, and data symbols 3 and 4 must carry
LLRs of 0. Both were listed as not covered before. The backtoback run's three
cuts stop the stream 80 us after RX_ENABLE falls instead of playing the case to
its end.

The RTL's FFT bank assertions fired at 8 ns in every run that started from a
random state (``+verilator+rand+reset+2``), because the FFT's valid flops power
up set and the first reset falls only after four ``clk`` cycles. From some
seeds the runs also failed with ``spi_miso high in reset``, since the SPI
domain's reset is low from power-up and the simulator's flops act only on its
edge. Every run but resets now pulses ``rst_n`` with ``test_mode`` at 1 before
the clocks start, where every reset follows ``rst_n``. The resets run starts
from the power-up state on purpose, and from some starts (seed 3, and all ones)
the assertion ``bank_port_b_single`` or ``bank_port_a_single`` still fires in
its first ``clk`` cycle, before any reset. The RTL now arms them at the first
reset (below).

``reg_file`` under mutation
===========================

The ``TONE_THR`` write now names each register's bits as a constant slice
(``tone_thr[47:32] <= req_wdata`` for ``TONE_THR3``), one ``if`` on the address
for each of the eight, and ``threshold_write`` and ``threshold_index`` are gone.
The registers, the ports and every name that the crossings and the constraints
match are as before. The equivalence check proved the two versions equal both
ways, each RTL as the reference against a netlist synthesized from the other,
starting from a reset (the job is tools/reg_file_equivalence.sh)::

    $ tools/reg_file_equivalence.sh build/verif/eq-reg_file 74b2f99
    old reference against new netlist: pass
    new reference against old netlist: pass

The same job with the ``TONE_THR3`` write moved onto the bits of ``TONE_THR4``
fails both ways, on ``tone_thr[32]``. The unit testbench of the SPI slave and the
register file (tests/units/spi) passes with the new module (340 checks, 0
errors). On its own, synthesis maps the new ``reg_file`` to 1,424 cells against
1,404 (area 25,482 against 25,524 um^2), so the chip's netlist changes and the
layout has to be rebuilt.

With the ``[[mutants.keep]]`` entry removed, the first run on the old bench
(``--out build/verif/so-mut1``) gave 27 of 30 over all modules and 17 of 20 in
control logic, with one new survivor in ``reg_file``::

    note: survivor 100 (control): rtl/reg_file.v:134: u_core.u_frm_ctrl.chain_idle
    stuck at 1 in 'wire mbist_allowed = !rx_enable && !req_wdata[0] && ...'

Every MBIST_START of the old bench came with RX_ENABLE at 1, which refuses it
whatever the chain does. The mbist run now plays the short case once more at
its end, clears RX_ENABLE 1,400 cycles into the data symbol's chain and writes
MBIST_START right after. The chain is busy and the demapper idle there, so only
``chain_idle`` refuses the start, and the run catches the mutant. The same run
now also stops ``adc_clk`` while the receiver searches and writes RESTART, and
``CLEAR_BUSY`` must stay 1 until ``adc_clk`` runs again. That is the RESTART
half of DR-24, which was listed as not covered.

Bank assertions before the first reset
======================================

From a random start the FFT's valid flags can power up set while the
synchronized reset powers up high, and a flop of the simulator takes its reset
only when ``rst_n`` falls or a ``clk`` edge meets it low. The assertions are now
disabled until a flag, which powers up 0, is set in the same way, so they start
exactly when the core's flops have been reset. Only the assertions read it, so
synthesis drops it (the netlist of ``fft_core`` alone is the same, byte for
byte, with and without it). Our own Verilator builds of the bench, with
``+verilator+rand+reset``::

    before, seed 3:  Assertion failed in plrx_tb.dut.u_core.u_fft_core.bank_port_b_single
    before, all ones: Assertion failed in plrx_tb.dut.u_core.u_fft_core.bank_port_a_single
    after, seeds 1 to 4 and all ones: BENCH PASS (resets run)

A first version set the flag on the falling edge of the reset alone. The FFT's
unit testbench (tests/units/fft) holds its reset low from time 0 and clears the
core on ``clk`` edges, so the flag never rose, and its collision run, which
must stop on ``bank_port_a_single``, ran on to its own failure::

    FAIL: no assertion fired on a colliding read
    collision run failed without the bank assertion

The flag is now a flop with an asynchronous set that holds its value otherwise
(the sign-off's reading of the RTL refuses the form without the ``else`` arm).
With it, the unit testbench passes,
its collision run stops on the assertion again, and in a copy of the RTL with
the read of the FFT result made to overlap the butterfly fetch,
``bank_port_a_single`` fires in the chip's short run at the first FFT after the
reset.

Results
=======

The final figures come from::

    signoff run signoff/plrx_chip.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/verif/so-final

on the working tree on top of commit 74b2f99, with the changes above
uncommitted. The later commits up to c90e638 change nothing that these checks
read (rtl/, tb/, design.json, signoff/plrx_chip.toml). ``tb/run.sh`` passes
every run on the same tree (``BENCH_DIR=build/verif/tbrun``).

========================== ============================= ============================= =============================
figure                     old bench                     new bench, ``reg_file`` kept  final (so-final)
========================== ============================= ============================= =============================
lines                      99.10% (1,657 of 1,672)       100% of 1,666 with exclusions 100% of 1,686 with exclusions
branches                   98.47% (968 of 983)           100% of 974 with exclusions   100% of 990 with exclusions
mutants, all modules       no result, and 25 of 30 with  27 of 30 (90%)                27 of 30 (90%), every module
                           ``reg_file`` kept                                           mutated
mutants, control logic     no result, and 17 of 20       18 of 20 (90%)                18 of 20 (90%)
bench runs                 12                            12                            12
bench time (sign-off)      31.2 s                        28.8 and 30.6 s               22.9 s
========================== ============================= ============================= =============================

The bench times are the sign-off's ``rtl_simulation_s``, from runs on a machine
that other jobs shared. The counts of lines and branches grow with the eight
``TONE_THR`` writes and the assertion flag. The five survivors of the final draw
(numbers 7, 19, 30, 91 and 107 there) are the five of the table above, and the
Verification document lists them with their reasons (Coverage and mutants).

What was not checked
====================

The gate-level check was not run, so neither the power-up pulse nor the new
``reg_file`` has been seen on a netlist, and the chip's netlist has not been
proved against the new RTL. The random starts were our own Verilator builds, not
a sign-off check. Other draws of the mutants (``--seed``) were not tried. A
sticky clear in the same cycle as its event, and ``IMP_COUNT`` or ``ERASE_THR``
written during a frame, are still not covered. Synthesis warns that the
assertion flag has a start value that cells do not hold, which is expected,
since it drops the flag. The RESTART that waits for a stopped ``adc_clk`` was
not seen to fail on an RTL that does not wait, and the four-state simulator was
not run on the bench.
