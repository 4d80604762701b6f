============
Verification
============

The top-level testbench (``plrx_tb`` in tb/plrx_tb.sv) drives ``plrx_chip``
through its ports and nothing else. It plays a case of the reference model into
``adc_data``, acts as the host on the SPI bus, and compares every LLR byte and
every tone-state read with the case's files (Reference model, Test cases). It
was written from the specification and the interface, without the RTL. Each run
is one ``+test=NAME``, stops at the first failure and ends with one line,
``BENCH PASS`` or ``BENCH FAIL`` and the reason.

How a run works
===============

A case run first resets the chip, waits for the clear pass, writes
``regs.hex``, writes map 0 of tones 74 to 484, and writes CTRL with the case's
``enable_ctrl`` plus ``IRQ_ENABLE``. It then plays ``adc.hex`` at the case's
ADC period, with each sample put on the pins 4 ns after the rising ``adc_clk``
edge, and zeros after the last one. Writes from ``actions.hex`` go out over SPI
once the stream has passed their sample. We compare each byte that the host
takes (on the rising ``llr_clk`` edge with ``llr_valid`` high) with the next
line of ``llr.hex``, and fail on a wrong byte, a byte beyond the list, or a
frame whose bytes have not all arrived 25,000 ``clk`` cycles after its last
window.

When a frame's last byte is out we read STATUS (``FRAME_DONE`` and ``LLR_DONE``
set, ``FIFO_OVERFLOW`` clear), ``FRAME_COUNT``, ``SYMBOL_COUNT`` and
``SYMBOL_CYCLES`` (above 0 and at most 4,000), clear both done bits and read
back the tone state. The ADC pins hold zeros while we read between two frames,
which the correlator and the frame search take as more of the gap that the case
already has there. A frame whose preamble begins inside the last window of the
frame before leaves no such gap, so we neither pause nor read there. We read
``FRAME_COUNT`` once the new frame's first window has been played, and the
reads above wait for the new frame's last byte, so the earlier frame's tone
state is not read. Reading every field of every tone takes about 4 ms at
20 MHz, so most runs read a subset:

============ ============== ====================================================
run          map 1          sums and erasure counts
============ ============== ====================================================
workload     every tone     every tone
twoframes    every tone     every 16th tone, and every tone with an erasure
             (every 4th in  (except frame 2, where every tone is erased)
             the notch
             case)
others       every 4th tone every 16th tone, and every tone with an erasure
============ ============== ====================================================

Tones 0, 73, 74, 484, 485 and 511 are read in full in every run, and so are the
notched tones 200 and 330 in the notch case. The LLR bytes depend on map 1
through the weights, so a wrong entry on an unread tone still shows in the bytes
unless the tone is erased.

The host side runs SPI mode 0 at 20 MHz with chip select high for exactly the
50 ns minimum between transfers. The bits that the chip ignores (command bits
5:0, tone address bits 15:12, register address bits 15:8, the dummy byte and
MOSI during read data) are sent random. A small register model follows every
write, including the floor on ``GUARD``, ``FRAME_SYMBOLS`` of 0, the masks and
the refused static writes. It also keeps ``MAP_COMMIT`` and ``THR_COMMIT``,
which ``rst_n`` and every restart set, the request that a detected frame holds
until its copy has ended, and the working thresholds that a detection with
``THR_COMMIT`` takes from the holding registers. ``scan_in`` changes at random
every 97 ns in every run, with ``test_mode`` and ``scan_en`` at 0.

Running it
==========

Before the clocks start, every run but resets pulses ``rst_n`` for 1 ns with
``test_mode`` at 1, where every reset follows ``rst_n`` directly. The simulator's
flops take an asynchronous reset only on its falling edge, and the SPI domain's
reset is low from power-up (chip select is high), so without the pulse its flops
would keep their power-up values, and the FFT would run from a random state for
the few cycles before the first reset. That reset then falls as usual, a few
``clk`` cycles later, once the synchronized resets are high. The FFT's bank
assertions in the RTL are armed once the core has taken its first reset, so they
judge nothing in the power-up state that the resets run starts from.

``tb/run.sh`` builds the bench with Verilator (``--binary --timing``, two
threads) from rtl/files.f, tb/cells.v and the kit's SRAM models in their
FUNCTIONAL form, runs every run, prints each run's verdict and exits non-zero on
any failure. Names on its command line pick runs, and the build and the logs
land in build/tb, or in ``$BENCH_DIR`` where that is set, with the logs of each
period in ``logs/PERIOD`` below it. ``$BENCH_PERIOD_NS`` sets the ``clk``
period of the runs (8.51 by default). ``$BENCH_SOURCE`` points the build at a
patched copy of rtl/ and tb/ instead of the repository's, such as build/eco after
``make eco-source``. tb/cells.v holds our own models of the kit cells that the RTL
instantiates, for these runs only.

The same bench runs at 8.51 ns and at the 130 MHz grade's 7.69 ns. Every wait
and offset that is counted in ``clk`` cycles is multiplied by the period, and
times that the SPI host or the ADC set stay in ns. Where a cycle count has to
leave room for a time in ns, it is computed from the period. The first probe of
the search for the end of a clear pass is the one such count. Its read can start
only once the RESTART write has returned, 50 ns after chip select rises, and its
request reaches ``clk`` 1,175 ns after it starts, so the probe goes six cycles
after the earliest cycle that allows both. That is cycle 150 at 8.51 ns and
cycle 166 at 7.69 ns.

The bench drives ``rst_n`` through one function that also records the time of
the edge. A ``rst_n`` edge that meets a ``clk`` edge reaches the chip and the
monitors in either order within that time step, so the monitors judge it from
the next ``clk`` edge on. At 7.69 ns one reset of the spi run meets a ``clk``
edge, and at 7.0 ns the spi run failed on such a meeting (``llr_clk missed a
falling clk edge``) while the monitors took the time from ``rst_n`` itself.
At 7.0 ns every run passes except backtoback, which has no case for that period.
The SPI host keeps its 20 MHz, so shorter periods run out of room. The mbist run
needs 9,000 ns for its four transfers between the chain steps at 100 and 1,400
cycles, which takes a period of 6.93 ns or more, and at 6.5 ns the spi run's read
in the clear pass after ``rst_n`` comes after the pass has ended.

================ ================================================================
plusarg          use
================ ================================================================
``+test=NAME``   the run, ``workload`` by default
``+seed=N``      seed of ``$urandom`` (clock phases, tones, data), 1 by default
``+period_ns=T`` the ``clk`` period, 8.51 by default
``+cases=DIR``   the case folder, tests/cases by default
================ ================================================================

The SPI transfers and the case player each run as one process, to which the tasks
hand their requests. Verilator writes out a task with delays at every call, and
with the transfers written out at every call the bench took over half an hour to
build.

The twelve runs simulate about 54 ms together, against 47 ms for the release 1.1
bench. The table gives each run's seconds on one core for the release 1.1 bench on
the release 1.1 RTL and for this bench on the release 1.2 RTL, both built as the
sign-off builds them (``-O1``), each the median of three runs taken in turn on a
shared machine whose load varied. Simulated times are as the simulator rounds them.
The sign-off's own bench check gave 78 s in all on the release 1.2 RTL, while a
full sign-off ran beside it, and 43 s in the release 1.1 sign-off run.

========== ============ ============ ============ ============
run        release 1.1  release 1.2  release 1.1  release 1.2
           seconds      seconds      ms           ms
========== ============ ============ ============ ============
workload   5.8          6.9          6            6
backtoback 2.8          3.1          2            3
twoframes  4.9          7.7          4            6
preamble   2.7          3.6          2            2
short      3.0          5.0          2            4
long       14.4         14.8         10           10
guardmax   3.1          3.6          3            3
impulse    3.1          3.5          2            3
erasure    2.6          2.8          2            2
spi        5.7          5.1          4            4
mbist      4.3          6.3          4            4
resets     9.1          9.4          6            7
total      61.4         71.6         47           54
========== ============ ============ ============ ============

Most of that time went to the simulator's scheduling rather than to the chip. Each
``wait`` on an expression became a trigger of its own at every call (about thirty
for the stream, one per written-out ``wait_captured``), and Verilator evaluates every
trigger in every delta cycle of the run. The waits on the ADC stream and on the LLR
bytes now go through one event each, fired only while a process waits on it, and
monitors of the same signal share one process. The stimulus and the checks are
unchanged, and every run prints the same lines as before, down to the clock and
reset totals that the sign-off's probes print at the end.

The sign-off's bench check (``--only lock,design,bench -j 3``) on the release 1.2
RTL was run before and after the change, within an hour on the same shared machine,
with a load average of 8 to 12 on its 15 cores:

====================================== ========== ==========
bench check                            before     after
====================================== ========== ==========
runs in all, seconds                   66         45
simulated time, ms                     54         54
erasure run instructions (callgrind)   8.7e9      4.6e9
====================================== ========== ==========

The function checks of the changed bench that followed (``--only
lock,design,bench,coverage,mutants -j 3``) reached 100% of lines (1,745) and
branches (1,015) and caught 27 of 30 and 18 of 20 mutants, with the same five
survivors as in release 1.2. Their bench check, which ran beside the coverage
build, gave 59 s.

The runs still take more than the 40 s that the sign-off advises on that machine.
The release 1.3 whole run's bench check read 50 s, and its release run 49 s.
The simulated time is left as it was, and more than half of it is SPI transfers at
the specified 20 MHz, mostly map 0 writes and the tone-state reads that the checks
need.

With the period rule the bench prints the same lines at 8.51 ns as before it. On
the release 1.3 RTL the twelve runs of ``tb/run.sh`` took 62.5 s at 8.51 ns and
62.7 s at 7.69 ns by the simulator's own wall-clock figures, with another set
running beside them, against 63.6 s at 8.51 ns before the change. The sign-off's
bench check of that tree (``--only design,bench,coverage,mutants -j 4``) read
41 s.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does and checks
     - covers
   * - workload
     - The workload case, 256-QAM on all 411 tones at G = 264, every byte and
       the full tone state. Prints ``FIGURE symbol_cycles``, the largest
       ``SYMBOL_CYCLES`` read, and the power window (Figures).
     - DR-3, DR-10, the specification's cycle budget
   * - backtoback
     - The case whose symbols come to 4,000 core cycles at the run's period,
       to within half a cycle: backtoback (26.43 ns per sample) at 8.51 ns and
       backtoback130 (23.88 ns) at 7.69 ns. A period with neither fails the
       run. ``FIFO_OVERFLOW`` must be clear after the frame. The case is then
       played three more times, and RX_ENABLE is cleared during the second data
       symbol's FFT (1,400 cycles after its last sample), its load (100) and the
       guard skip after its load (550). Each time exactly the bytes of data
       symbols 1 and 2 must appear, the counters must count one more frame and
       two more symbols, the chain must go idle, and neither ``FRAME_DONE`` nor
       ``LLR_DONE`` may be set. RX_ENABLE is then set again for the next cut.
     - the interface, Requests that meet (RX_ENABLE cleared mid-frame)
   * - twoframes
     - Two frames, the second noisy on tones 200 to 260, with map 1 compared
       after each frame and a map 0 write without a commit between them. The
       thresholds are written as a set during frame 1 (below), and then the
       notch case is played.
     - DR-7, DR-12, DR-13, DR-22, DR-35
   * - preamble
     - A lost and a false preamble before the real frame. Only the real frame's
       bytes may appear and ``FRAME_COUNT`` must read 1. The false preamble's
       candidate comes 41 samples after its last plateau sample, within the
       time-out, and is rejected: 2C / (E + P) falls no lower than -0.327. Then
       the adjacent case, whose frames 2 and 4 start on the sample after the
       last window before them, one of them in the FIFO word that holds that
       window's last sample; the echo case, three one-symbol frames without
       noise through y[n] = x[n] + 0.3 x[n - 64], whose frame starts lie 39
       samples after their last plateau samples; and the falsepreamble case,
       the model scan's false preamble of seed 1005 and then a real frame of two
       data symbols, whose false candidate is rejected (-0.261) and whose real
       frame must be counted once and its bytes streamed. Every frame must be
       counted and streamed.
     - DR-27, DR-28, DR-49, DR-50, DR-51
   * - short
     - The short case, ``FRAME_SYMBOLS`` = 1, with ``LLR_DONE`` timed on
       ``irq``, then the ``MAP_COMMIT`` cases (below) on nine more plays of
       it.
     - the specification, Frame format, DR-31, DR-32
   * - long
     - ``FRAME_SYMBOLS`` = 255, QPSK, header numbers wrapping, tone 300 erased
       in all 255 symbols.
     - the specification, Demapper and LLR stream
   * - guardmax
     - G = 2,047 in frame 1 and G = 265 in frame 2, with ``GUARD`` and a new
       map 0 (9, 12 and 15 stored as 8) committed between the frames.
     - DR-16, DR-19
   * - impulse
     - Hit symbols with header bit 7 and zero LLRs, and sums and maps that only
       clean symbols change. One hit symbol has exactly ``IMP_COUNT`` flagged
       samples, on both samples of its words. Then the faded case, the whole signal at -31 dBFS
       rms, 16-QAM on every tone, most tones at \|H\| below 32.
     - DR-15, DR-22
   * - erasure
     - Every loading from 0 to 8, erased tones, and 0-bit tones measured at
       full power.
     - DR-13
   * - spi
     - See below.
     - DR-1, DR-2, DR-5, DR-19, DR-21, DR-26, the interface, Registers
   * - mbist
     - See below.
     - DR-4, DR-24, DR-25, DR-33
   * - resets
     - See below.
     - DR-2, DR-17, DR-18 (from 50 ns on), DR-23, DR-29, DR-30, DR-34, the
       interface, Resets

A case played after another in the same run (notch, faded, adjacent) follows
without a reset. We clear RX_ENABLE, write the case's registers and the map 0
entries that differ from what the host has written so far, and enable the
receiver with both commits, so that the frame takes the new map and thresholds.

The short case in the short run has ``IMP_LEVEL`` = 0, so that every sample is
impulse-flagged, and ``IMP_COUNT`` = 0, which must leave the symbol clean.
While its data symbol streams we poll STATUS until ``FRAME_DONE`` shows, which
must come before the last byte and without ``LLR_DONE``, and clear it, so that
``irq`` falls. ``irq`` must rise again one ``clk`` cycle after ``llr_valid`` falls
behind the frame's last byte, and STATUS must then show ``LLR_DONE``.

The ``MAP_COMMIT`` cases use maps that differ from the case's map 0 only in two
tones at 0 bits (74 and 75, 76 and 77, or 78 and 79). Those tones leave the LLR
stream, so the bytes of a frame show which map it ran with, and with it how many
copies were made. The bench builds each map's bytes from the case's by taking out
the two tones' LLR nibbles. Frame F1 is committed with map A and cut by a write
that clears RX_ENABLE, then map B is staged without a commit and F2 is played:

=========================================== ============== ============ ==========
RX_ENABLE cleared in F1                     CTRL bit 3     F2 runs with copies
                                            after the cut
=========================================== ============== ============ ==========
in the preamble, before the detection       1              B            one, in F2
in the first estimation symbol's FFT        1              B            one, in F2
(after the detection, before the second
estimation symbol's load)
in the copy (2,900 cycles after the second  0              A            one, in F1
estimation symbol's last sample)
in the copy, with ``MAP_COMMIT`` written    1              B            one in F1,
again in the same write                                                 one in F2
=========================================== ============== ============ ==========

In the F2 of the last row ``MAP_COMMIT`` is written once more while the frame
holds its own request (in its first estimation symbol's FFT), so CTRL bit 3 must
still read 1 after F2, and F3 must copy the map staged after F2. Through F3 the
host polls CTRL bit 3 from before the detection and writes its next map at the
first 0 (DR-32). That 0 must come after the second estimation symbol's window has
been captured, and F3 must still run with one map.

In the twoframes run the nine thresholds (``ERASE_THR`` and ``TONE_THR1`` to
``TONE_THR8``) are written as 0xFFFF from 1,400 cycles after the last sample of
data symbol 2 of frame 1, so that the nine writes (18.5 us) straddle the start of
its tone pass, without ``THR_COMMIT``. ``THR_COMMIT`` is then written at the same
point of data symbol 4, followed by nine writes of 0 that straddle its pass
start. Frame 1 must be exactly as the case says, because it keeps the set taken
at its detection. Frame 2 takes the second set whole: every tone erased in each
of its four symbols (count 4, flag 1), map 1 at 0 everywhere and LLRs of 0, with
the sums as the case says. CTRL bit 5 must read 0 in frame 1 until the commit,
then 1 until frame 2 is detected.

The spi run does the following, in order:

#. A tone write and a tone read during the clear pass after ``rst_n`` (refused
   with ``TONE_WRITE_REFUSED``, and 0x8000).
#. Every register at its reset value (CTRL 0x0028). STATUS must show
   ``CHAIN_IDLE`` and nothing else once the clear pass is over.
#. Each configuration register written with 0xFFFF, 0x0000, 0x5A5A, 0xA5A5 and
   its reset value and read back (the thresholds read their holding registers),
   and ``GUARD`` at 263 and 265. Read-only registers and addresses 0x15, 0x1F,
   0x80 and 0xFF ignore writes and read 0. CTRL bits 15:6 read 0, a write of 0
   leaves a pending ``MAP_COMMIT`` set, and STATUS ignores writes of 1 to its
   live bits.
#. Static registers written with RX_ENABLE at 1 (ignored, ``CONFIG_REFUSED``),
   MBIST_START with RX_ENABLE at 1 (``MBIST_REFUSED``), and RESTART (reads 0,
   ``CLEAR_BUSY`` right after). Every sticky bit that a run sets is cleared by
   a write of 1 and read again, which leaves out only ``MBIST_FAIL``.
#. Map 0 of tones 0, 1, 73, 74, 300, 484, 485 and 511 written with odd values
   from 1 to 15 (9 and above stored as 8). Writes to fields 1 to 7 change
   nothing, and fields 1 to 7 read 0 there.
#. DR-1: 18 register writes and 18 map 0 writes, with chip select rising 1 ns
   or 25 ns after the last edge and the transfer started at 0 to 8 ns after a
   rising ``clk`` edge, each followed by eight ``spi_sclk`` pulses for another
   device and read back.
#. A write with sixteen extra clocks (taken, and the bit counter holds at 48),
   and writes cut after 1, 4, 7 ... 37 clocks (ignored).
#. DR-5: a CTRL write that begins in reset, with ``rst_n`` released before each
   of its 40 rising edges. ``spi_miso`` must stay low through it, CTRL must keep
   its reset value, and the next clean write and read must work.
#. DR-2: the end of a restart's clear pass, found by a binary search over tone
   reads (0x8000 or ready), then map 0 writes stepped one ``clk`` cycle at a
   time over 13 cycles around it and reads over 7. Each outcome must be clean
   (refused with the flag and nothing stored, or stored without the flag), and
   the write sweep must see both.
#. The short case with one tone read and one map 0 write aimed at each step of
   each symbol (Chain steps). Reads of map 1 and of the sum must give 0, or the
   frame's final value once the data symbol's tone pass may have reached the
   tone. Writes are read back at once. During the estimation symbols map 0 is
   rewritten with its own value, because the copy may read it in either order.
   ``GUARD`` and ``FRAME_SYMBOLS`` are changed after the second estimation
   symbol, and the frame must still decode as the case says. ``MAP_COMMIT``
   must read 1 until the copy and 0 after, and a write to ``SYMBOL_CYCLES``
   clears it.
#. The short case again at 12 ns per sample, far beyond what the chain keeps
   up with, so the FIFO overflows. ``FIFO_OVERFLOW`` and ``irq`` must be set,
   and a RESTART brings the chip back.

The mbist run plays the short case with MBIST_START written in the search and in
each chain step (``MBIST_REFUSED``, no ``MBIST_BUSY``), and the frame must still
decode. With the receiver still searching, ``adc_clk`` is stopped and RESTART is
written with RX_ENABLE at 0 (DR-24). The restart waits for the FIFO's stop, so
20 us later ``CLEAR_BUSY`` must still read 1 and a tone read must give 0x8000.
MBIST_START is refused during that restart. Once ``adc_clk`` runs again the
clear pass must end as usual. Then, for DR-33:

#. RX_ENABLE set, so that the FIFO runs for the search, ``adc_clk`` stopped and
   RX_ENABLE cleared, which leaves the FIFO's stop unacknowledged. MBIST_START
   is accepted (``MBIST_BUSY``), and ``irq`` must rise 512 to 524 cycles after
   its chip select. STATUS must show ``MBIST_DONE``, ``MBIST_FAIL`` and
   ``MBIST_NO_ADC_CLK``, with ``NEED_RESTART`` and ``CLEAR_BUSY`` clear, and
   ``MBIST_RESULT`` must read 0. A map 0 entry written before MBIST must read
   back, and a new write must be taken without ``TONE_WRITE_REFUSED``. Once
   ``adc_clk`` runs again the receiver must go idle.
#. The same, with ``adc_clk`` stopped 70 ns after the last bit of the write
   that clears RX_ENABLE, so that the run request has fallen in ``clk`` but the
   acknowledge has not come back. A RESTART after it must keep the three
   sticky bits.
#. The receiver disabled and ``adc_clk`` stopped. The FIFO has stopped before,
   so MBIST runs in full, and ``irq`` must rise 10,240 to 11,000 cycles after
   the chip select of MBIST_START. While it runs a tone read must give 0x8000,
   a tone write must set ``TONE_WRITE_REFUSED``, and a write of RESTART and
   RX_ENABLE is ignored (no ``CLEAR_BUSY``, RX_ENABLE reads 0). It must end with
   ``MBIST_DONE`` and ``NEED_RESTART``, ``MBIST_FAIL`` and ``MBIST_NO_ADC_CLK``
   clear and ``MBIST_RESULT`` 0, after which tone reads give 0x8000 and tone
   writes are refused.

``adc_clk`` then runs again. RX_ENABLE written without RESTART must read 0 and
must not detect the next frame. A RESTART is then stepped over the end of MBIST
with one full MBIST for each step. MBIST_START goes out on a fixed ``clk``
phase, and the RESTART write's chip select rises a whole number of cycles after
its own, starting from the march's length less two. Each RESTART must either be
ignored (no ``CLEAR_BUSY``, ``NEED_RESTART`` set) or be taken and clear
``NEED_RESTART``. The sweep moves a cycle at a time until the outcome changes,
and the cycles before, at and after the first taken offset must give ignored,
taken and taken. After a RESTART, map 0 is written again and the short case must
decode with its state. The case is then played once more, and RX_ENABLE is
cleared 1,400 cycles into the data symbol's chain, with MBIST_START written right
after. The chain is still busy and the demapper idle, so MBIST_START must be
refused, and the symbol must still be finished and streamed, with ``FRAME_DONE``
and ``LLR_DONE`` set, since it was the frame's last.

The resets run starts without a reset, with random ``adc_data``, random SPI
transfers of 1 to 48 clocks and random ``scan_in`` for 2 to 12 us. Then:

#. ``rst_n`` low for 100 ns, and the first write with chip select falling 50 ns
   after ``rst_n`` rises, then one to seven ``clk`` cycles later (one reset
   each, with the first ``spi_sclk`` edge 5 ns or 25 ns after chip select
   falls), each followed by a CTRL read. Every write must be taken, CTRL must
   read 0x0028, and all registers must then read their reset values.
#. An MBIST time-out as in the mbist run, whose sticky bits stay set.
#. DR-17: RX_ENABLE without a MAP_COMMIT write and no map 0, so the frame must
   carry header bytes only. Thresholds written before it, without
   ``THR_COMMIT``, must be taken, because ``rst_n`` set it. Its symbols are
   replaced by tone 256 alone (see below), with estimation symbols of a = 157,
   b = 719 and a data symbol of a = b = 600. Map 1, the sum and the erasure
   count of tone 256 must be those that the bench computes from the
   specification (p = 21,798, not erased, map 1 of 5), and tones 74, 255, 257
   and 484 must read a sum of 0 and map 1 of 8. This estimate is one whose
   reciprocal depends on the lowest bits of the divisor. ``FRAME_DONE`` and
   ``LLR_DONE`` stay set.
#. Both commits written again, and ``rst_n`` during the next frame's copy (2,900
   cycles after its second estimation symbol's last sample). Every register
   must then read its reset value, STATUS 0x0004, and the tone state must be
   clear.
#. ``rst_n`` at 0 to 6 ``clk`` cycles after the last edge of a ``GUARD``
   write, and at 0 to 24 cycles after chip select rises on the RX_ENABLE write
   that raises the FIFO run request and on the RESTART write that drops it.
   After each the registers must be at reset and a write must work.
#. A full frame with its state after all these resets.
#. New thresholds written without a commit, and RESTART during the data
   symbol's streaming. Bytes must stop within 16 ``clk`` cycles of chip select
   rising, the frame is counted, ``LLR_DONE`` must be clear right after and
   30 us later, and the stream is restarted so that the next preamble meets the
   end of the clear pass. That frame carries headers only, because the restart
   cleared map 0 and set ``MAP_COMMIT``, and it takes the new thresholds,
   because the restart set ``THR_COMMIT``. Its symbols are replaced by tone 256
   near full scale (a = b = 2,040 in the estimation symbols, -2,040 in the data
   symbol). This is the case of DR-23 and DR-34: the first estimate saturates,
   D is above 2^28, the inverse takes e = 1, and the data symbol saturates the
   other way. Tone 256 must read p = 29,070 with map 1 of 6.
#. DR-30: map 0 of tone 256 written as 2 with both commits, and a frame of tone
   256 alone with estimation symbols (60, -16) and (60, -15) and a data symbol
   of (56, 31). That gives H = (480, 124), whose real mantissa rounds to 2,048
   and is normalized again to 1,024 with e = 7, and Y = (768, -728). The frame
   must send its header and one byte with the LLRs 6 and -6, and tone 256 must
   read p = 1,753 and map 1 of 1. The configuration registers must keep their
   values.
#. RESTART written at 9 phases of ``clk``, each showing ``CLEAR_BUSY`` and CTRL
   with both commits set on the first read after it.
#. A second RESTART landing at each ``clk`` cycle from 4 before to 24 after the
   end of the first one's clear pass, where the first raises the FIFO run
   request again.
#. Map 0 written again and the short case decoded with its state.
#. The case played again and ``test_mode`` raised during the data symbol's
   streaming, while ``clk`` is low. ``llr_div`` is then ``clk``, so the LLR bus
   must change on rising ``clk`` edges only, and it must change at least once in
   200 ns. ``rst_n`` then falls with ``test_mode`` still at 1 and must clear every
   output at once. ``test_mode`` returns to 0 in reset, and 25 us later, when the
   symbol's bytes would have ended, every register must read its reset value,
   ``LLR_DONE`` included.

A symbol of tone 256 alone is written as the samples a, b, -a, -b repeated from
the first sample of its window, with 32 samples more on each side (16 for the
data symbol). Every FFT stage then keeps the values exactly, so tone 256 gets
X = (8a, -8b) and every other tone X = 0, which gives G = 0 there. The
correlator arms on such a symbol, but C(n) stays positive for more than half a
window after it ends, so no frame start follows it. Since X is a multiple of 8,
H = (H1 + X r + 1) >> 1 is a multiple of 4 in each part, so the review's H =
(255, 16) itself can't be made this way. H = (1,020, 64) has the same R and the
same mantissas, but release 1.1 gives it the same G, so DR-30 uses (480, 124),
where the two releases differ.

Release 1.4 tests
=================

Release 1.4 changes only what STATUS bit 3 reports (the specification, Metal-only
ECO). Its testbench change is ``eco/tb.patch``, which make applies to a copy of
``tb/plrx_tb.sv``, and the sign-off's bench, coverage and mutants run on that
patched copy.

* In every run, a STATUS read after an accepted ``MBIST_START`` that shows
  ``MBIST_BUSY`` and ``MBIST_DONE`` both at 0 fails the bench.
* The mbist run, with ``adc_clk`` stopped, starts MBIST once for each read edge
  from S + 512 to S + 516 of the time-out, and expects ``MBIST_BUSY`` alone up to
  S + 514 and ``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_NO_ADC_CLK`` from
  S + 515.
* It reads STATUS once at M of a full run, with M found as above.

The unit test ``eco/status`` (``make eco-status-test``) drives ``reg_file`` and
``mbist_ctrl`` with a memory stand-in and reads STATUS at every edge from M - 2
to M + 2, after a run and after a time-out. At M - 1 and M it also checks that
RESTART and ``MBIST_START`` are refused and then accepted, and the tone-state
reply (0x8000 at M after a run, served at M after a time-out). On the release
1.3 RTL it fails on both ends (``make eco-status-test-base``)::

    FAIL time-out end, STATUS at M: BUSY 0 DONE 0 FAIL 0 NO_ADC_CLK 0 NEED_RESTART 0 (0004), expected 000c
    FAIL run end, STATUS at M: BUSY 0 DONE 0 FAIL 0 NO_ADC_CLK 0 NEED_RESTART 0 (0004), expected 000c

The patched top-level testbench fails on the release 1.3 RTL at the S + 514 read
(``BENCH FAIL STATUS 0004 after MBIST_START shows neither MBIST_BUSY nor
MBIST_DONE``). The memory stand-in of the unit test gives a clean pass only, so
``MBIST_FAIL`` stays uncovered there as in the bench.

The ECO's own checks, each seen failing on a bad input:

==================================== ===================================================
check                                bad input on which it fails
==================================== ===================================================
cone proof of ``spi_rdata[3]``'s D   the OR on the shared reply select
                                     (``make eco-cone-test``), also a sign-off fault
base check against ``eco/base``      a DEF with one more line and a box on Metal4
                                     (``make eco-base-check-test``)
layer compare of the ECO's GDS       a box on Metal4, a box on Activ
                                     (``make eco-layers-check-test``)
spare count by connectivity          a group with a half-used gate and flop, and a
                                     group that lost a cell (``make check-spares-test``)
==================================== ===================================================

Release 1.2 tests
=================

Each test of the release 1.2 change fails on the release 1.1 RTL. We ran a copy
of the bench that prints every failure and goes on, on the release 1.1 RTL and
cases with the notch and faded cases added, so that every test shows its own
first failing line. Where a failure hides a later test, further runs of that
copy left the failing part out: the MBIST time-outs in the mbist and resets
runs, after which release 1.1 stays in MBIST, and the cut with ``MAP_COMMIT`` in
the short run. The lines below are the first failure of each test.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - change
     - run
     - test
     - first failing line on release 1.1
   * - block floating point inverse (DR-22)
     - twoframes, impulse
     - notch and faded cases, bytes and state
     - ``notch: LLR byte 575 is 055, expected 077``, and ``faded: LLR byte 71
       is 07a, expected 079``
   * - DR-30
     - resets
     - tone 256 with H = (480, 124)
     - ``tone 256 field 2 reads 06d2, expected 06d9 (tone 256 with H = (480,
       124))``
   * - DR-34 (and DR-17 in the new format)
     - resets
     - tone 256 near full scale after a RESTART
     - ``tone 256 field 1 reads 0005, expected 0006 (tone 256 near full scale
       after RESTART)``, and for DR-17 ``tone 256 field 2 reads 12dd, expected
       1526 (tone 256 alone)``
   * - ``MAP_COMMIT`` (DR-31)
     - short
     - RX_ENABLE cleared in the copy with ``MAP_COMMIT`` written again
     - ``register 01 reads 0010, expected 0018 (frame cut in the copy, with
       MAP_COMMIT written again)``
   * - ``MAP_COMMIT`` (DR-32)
     - short
     - ``MAP_COMMIT`` written while a frame holds its own, then CTRL bit 3
       polled through the next frame
     - ``register 01 reads 0011, expected 0019 (MAP_COMMIT written while a
       frame held its own)``, then ``CTRL bit 3 fell with sample 60, before the
       copy's symbol ends at 3725``
   * - thresholds as a set (DR-35)
     - twoframes
     - nine writes across a pass start, without and with ``THR_COMMIT``
     - ``twoframes: LLR byte 3703 is 000, expected 099``
   * - tone access while the state is not valid
     - mbist
     - tone read and write during MBIST and with ``NEED_RESTART``
     - ``tone 221 field 0 reads 0000, expected 8000 (tone read while MBIST
       runs)``
   * - RESTART at the end of MBIST
     - mbist
     - RESTART stepped over the end of MBIST
     - ``RESTART 10251 cycles after MBIST_START ran, but NEED_RESTART is still
       set (STATUS 0415)``
   * - ``LLR_DONE``
     - short, and every case run
     - ``irq`` after the last byte, STATUS after each frame
     - ``irq still low 40 cycles later (LLR_DONE)``, and ``STATUS reads 0204,
       needs 1200 set and 0109 clear`` after every frame
   * - MBIST with ``adc_clk`` stopped (DR-33)
     - mbist, resets
     - MBIST with ``adc_clk`` stopped while enabled, while dropping and while
       disabled
     - ``irq still low 2000 cycles later (MBIST time-out, adc_clk stopped
       while enabled)``
   * - CTRL and the resets
     - spi, resets, every case run
     - reset values, the first CTRL read after ``rst_n``, both commits after
       RESTART
     - ``register 01 reads 0008, expected 0028 (first CTRL read after
       rst_n)``

Release 1.1 passes some parts of these tests. It cleared ``MAP_COMMIT`` only at
the end of the copy, so it gives the outcomes of the three cuts in the table of
the short run that carry no new ``MAP_COMMIT``, which DR-31 found wrong only in
the change as first planned. It also passes the checks that ``LLR_DONE`` stays
clear after a cut frame, since it has no such bit. Release 1.1 held G in 14 bits,
which never wrap, so its DR-30 failure is a value of p off by rounding, not a
point turned over.

Chain steps
-----------

An access is aimed by the capture time of the last sample of the symbol's
window, when the chain starts, plus an offset taken from the specification's
cycle budget: 100 cycles for the load, 1,400 for the FFT, 2,900 for the tone
pass and 4,600 for the demapper's streaming of the last data symbol. A write
counts from its last bit and a read from its address. The bench cannot see the
chain, so these hit their steps only as long as the RTL keeps to the budget.

Monitors
========

These run in every run from the first reset on. Before it, nothing is judged.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - output
     - rule
   * - every output in reset
     - While ``rst_n`` is low, at every ``clk`` edge, ``llr_clk``,
       ``llr_valid``, ``llr_sos``, ``llr_data``, ``spi_miso`` and ``irq`` are
       0.
   * - ``llr_clk``
     - Changes only on a falling ``clk`` edge and toggles on every one, from 6
       ``clk`` cycles after ``rst_n`` rises, through restarts and MBIST.
   * - ``llr_data``, ``llr_valid``, ``llr_sos``
     - Change only on a rising ``clk`` edge at which ``llr_clk`` is high, that
       is half a ``clk`` period before it falls, and with ``test_mode`` at 1 on
       any rising ``clk`` edge. With ``llr_valid`` low at the host's edge,
       ``llr_sos`` is 0 and ``llr_data`` is 0.
   * - ``spi_miso``
     - 0 whenever ``spi_cs_n`` is high, and changes otherwise only on a rising
       ``spi_sclk`` edge. Not judged with ``test_mode`` at 1, where the SPI
       domain ignores chip select.
   * - ``irq``
     - 0 while ``IRQ_ENABLE`` is clear. It may fall only within 40 ``clk``
       cycles after a CTRL or STATUS write, or in reset. Each STATUS read checks
       that ``irq`` agrees with the sticky sources it shows.
   * - ``scan_out``
     - 0 in every ``clk`` cycle.
   * - the run
     - A watchdog ends the run with ``BENCH FAIL`` after 6 ms of simulated time
       (10 ms for spi, mbist and resets, 14 ms for long). Every wait for the
       chip (a clear pass, MBIST, a frame's bytes) has its own limit as well.

Figures
=======

The workload run prints three figures. ``symbol_cycles`` is the largest
``SYMBOL_CYCLES`` read after the frame, and the run fails above 4,000.
``data_start_ns`` is the time at which the chip captures the last sample of the
first data symbol's window, which is when that symbol's chain can start.
``data_end_ns`` is the rising ``llr_clk`` edge at which the host takes the last
byte of the last data symbol. Between the two the chain works only on data
symbols, because the second estimation symbol's chain ends long before the
first data window is complete (3,552 of 6,054 cycles).

Coverage and mutants
====================

The sign-off measures line and branch coverage and mutants over the twelve
runs. Five places can't be reached by any input, and signoff/plrx_chip.toml
excludes them with their reasons. An exclusion matches a source line, so the
reached arm on the same line leaves the count with the other one.

============================ ===================================================
place                        why no input reaches it
============================ ===================================================
``demap``, a fill while the  A symbol streams in at most 3,300 cycles, and the
other buffer is busy         next fill comes one whole chain (at least 3,440
                             cycles) later.
``reg_file``, a refused read ``noise_map`` refuses only writes. A read while
                             the tone state is not valid gets 0x8000 from the
                             register file itself.
``noise_map``, an access     The register file answers every access while the
outstanding when the tone    tone state is not valid, and an access it passes on
state stops being ready      ends within about 250 ns, long before the next SPI
                             request could start a restart (since release 1.2).
``tone_pass``, the 16-bit    Each part of a split output is at most
clamp of the split           8 x 2,048 x 652 / 512 = 20,900.
``tone_twiddle``, indices    The tone counter runs over 74 to 485, and both
above 256                    halves of a slot fold it into 0 to 256.
============================ ===================================================

On the release 1.2 RTL, before the ``noise_map`` exclusion was added, the
sign-off's coverage check (``--only design,bench,coverage``) gave 99.6% of lines
(1,745 of 1,752) and 99.7% of branches (1,015 of 1,018). The lines and branches
missed were that one place in ``noise_map``, which release 1.1 reached through a
tone access in the clear pass and which the register file now answers itself.

The first whole run of release 1.2, on commit ``d1436f7``, drew 30 mutants over all
modules and 20 more in control logic. It caught 25 of the 30 (83.3%, against the bar
of 85%) and 18 of the 20 (90%), so the mutants check failed. Two of the 30 were
proved equivalent and 17 set aside by the sign-off's rule and redrawn. Seven
survived:

=========================== ===================================================
mutant                      why no test showed it
=========================== ===================================================
``tone_pass``, ``scaled``   The rounding stage's test for v = 4,095 then also
bit 8 stuck at 1 in the     fires at v = 3,839, which a data symbol reaches
test for 4,095              when Y comes to exactly 1,920. No case had such a
                            Y on a tone whose sums are read. A test was added
                            after the run (resets run, tone 256 with Y.r =
                            1,920) and catches it.
``tone_pass``,              ``lead_high`` is the limit above which e is held
``lead_high`` bit 3 stuck   at 15, 42 - s. Only \|H\| = 1 passes it (the
at 1                        model's sweep over every H), and there s = 27, so
                            the limit is 15, whose bit 3 is already 1. No
                            input reaches a change, but the sign-off's proof,
                            which knows nothing of the divider, did not settle
                            it.
``tone_divider``, stage 6's The quotient moves by one in its low bits, and
moved divisor bit 9 stuck   the 12-bit mantissa's rounding absorbs that unless
at 0                        the product lies on a rounding boundary. No case
                            had such an estimate. A test was added after the
                            run (resets run, tone 256 with H = (1,756, -3,132))
                            and catches it.
``noise_map``,              A tone access pending at ``rst_n`` is answered once
``host_busy`` not reset     in the first cycles after the reset, which puts
                            0x8000 into the held read data. The next request
                            replaces it at least 400 ns before the SPI side
                            loads it.
``tone_slicer``, bit 5 of   Bit 5 is set only for an axis of 6 bits, and a
the span stuck at 0         loading of at most 8 bits gives at most 4.
``spi_slave``, the held     After a read's address it turns 1 at the next
``spi_write`` stuck at 1    ``spi_sclk`` edge, 50 ns on at 20 MHz, while
between requests            ``clk`` has taken it 2 to 3 cycles (at most 26 ns)
                            after the toggle.
``frm_ctrl``, ``search_d2`` A search pop in flight at ``rst_n`` leaves it 1 for
not reset                   one cycle, in the drop state, which does not read
                            it.
=========================== ===================================================

A function-only run of the sign-off on the bench with that test (commit ``cb6f61a``,
``--only lock,design,bench,coverage,mutants``) caught 26 of 30 and 18 of 20, which
passes, with the other six survivors above, and reached 100% of lines and branches
with the ``noise_map`` exclusion.

The divider's survivor needed an estimate whose reciprocal lies just below an integer.
A search over every estimate that the bench's tone 256 symbols can give (H = 4 (m, n)
with \|m\|, \|n\| up to 3,064, 37.6 million points) against a bit-level copy of the
divider with the stuck bit found 1,440 that move the quotient (always by +1). Only the
sign and swap variants of H = (1,756, -3,132) and of twice that change Gm or e there,
because 2^43 / (D << s) = 42,639.99996 and H.r R lies 796 below a rounding step of
Gm.r. The resets run now loads that estimate on tone 256 with a data symbol of (400,
600), which gives Y = (1,640, 127) and an error power of 22,197, against (1,641, 126)
and 22,244 with the mutant. The map and the LLR bytes are the same for both, so only
the error power field shows it. The function checks of the tree with this test
(``--only lock,design,bench,coverage,mutants -j 4``, 29 minutes) caught 27 of 30 and
18 of 20, with lines and branches at 100%. Their survivors are the five in the table
above apart from the rounding stage and the divider. The signed-off whole run (commit ``9529f9a``, before
the divider's test) caught 26 of 30 and 18 of 20, and the release run on commit
``86a892b`` caught 27 of 30 and 18 of 20 with the same five survivors (runs, Whole
run, release 1.2). That bench's runs took 53 s in
all, over the 40 s that the sign-off advises for its repeated runs.

The function checks of the release 1.5 RTL (commit ``b265daa``, ``--only
lock,design,bench,coverage,mutants -j 6``) passed with five survivors. Four are those
of the table above (``noise_map``, ``tone_slicer``, ``spi_slave`` and ``frm_ctrl``).
The fifth was new to the draw:

=========================== ===================================================
mutant                      why no test showed it
=========================== ===================================================
``cap_adc``, ``impulse``    Only the first sample of each word lost its flag.
stuck at 0 into             Every hit symbol of the impulse case had a burst of
``first_impulse``           40 samples, whose other 20 flags were still more
                            than ``IMP_COUNT`` (8), and the 4-sample burst of
                            symbol 3 was below it either way. Symbol 10's burst
                            is now 8 samples, exactly ``IMP_COUNT``, and the
                            impulse run catches the mutant (``impulse: LLR
                            byte 7407 is 10a, expected 18a``).
=========================== ===================================================

The whole run of release 1.5 (commit ``c6f8339``, with the impulse test) caught 28 of
30 and 18 of 20, with four survivors, those of ``noise_map``, ``tone_slicer``,
``spi_slave`` and ``frm_ctrl`` above, and reached 100% of lines (1,776) and branches
(1,026). The twelve runs took 20.9 s there by the simulator's own times.

The function checks of the release 1.6 RTL (commit ``774550f``, ``--only
lock,design,bench,coverage,mutants -j 6`` on the development build) caught 28 of 30 and
18 of 20, with the same four survivors, and reached 100% of lines (1,773) and branches
(1,023); the twelve runs took 22.0 s. None of the draw fell in ``pre_corr``'s new
logic. The new confirmation was changed by hand only in the fault
``preamble_unconfirmed`` (every candidate taken), which the preamble run catches.
The whole run of release 1.6 with the delay line's latch rings (commit ``800f741``)
caught 28 of 30 and 18 of 20 with the same four survivors, at 100% of lines (1,786) and
branches (1,026); the twelve runs took 110 s there by the simulator's own times, against
21.5 s with the line in flip-flops, over the 40 s advised.

The new blocks were also mutated by hand in the unit testbenches, each change caught:
the second normalization taken out of ``tone_pass`` (tone unit bench, directed tone
for DR-30), and in ``reg_file`` and ``frm_ctrl`` the old ``NEED_RESTART`` priority,
no tone refusal, no guard of the restart, a time-out taken as a march, and the flag
not passed at the load (spi and frm unit benches). The draw of the whole run put six
mutants on lines that the change added or altered: four in ``tone_pass`` (two caught,
the two survivors above) and two in ``reg_file`` (both caught). The new logic of
``frm_ctrl``, ``mbist_ctrl`` and ``demap`` was mutated only by hand.

Readings of the specification
=============================

Where the specification and the interface leave a point open, the bench takes
the following reading.

* ``llr_data`` is 0 and ``llr_sos`` is 0 whenever ``llr_valid`` is low, not
  only in reset.
* After the clear pass, with nothing running, STATUS reads ``CHAIN_IDLE`` alone.
  ``RX_ACTIVE`` is only required to be 0 with the receiver disabled or waiting
  for a restart, because the interface does not say whether it covers the frame
  search.
* A cut symbol may or may not count in ``SYMBOL_COUNT``.
* ``FRAME_DONE`` is set within 2 us after the frame's last byte.
* Bytes may continue for 16 ``clk`` cycles after the chip select of a RESTART
  write rises.
* A transfer whose chip select falls less than 50 ns after ``rst_n`` rises is
  outside the host rule (DR-18), so the bench starts no transfer there.
* A clear pass that has not ended 2,200 cycles after we start waiting for it
  counts as stuck.
* A symbol whose load has begun when RX_ENABLE falls is in the chain, so it is
  finished and streamed.
* An MBIST time-out shows on ``irq`` 512 to 524 cycles after the chip select of
  its MBIST_START rises. The interface gives the edges from the one at which the
  write takes effect, which the bench can't see, so the window allows for the
  request's crossing into ``clk``.
* The bench can't see edge M, at which MBIST ends. It counts from chip select to
  chip select and takes the first offset at which a RESTART is taken as M, so
  that the offsets before and after it stand for M - 1 and M + 1.
  The release 1.4 STATUS read at M of a full run uses that same M, and the
  time-out sweep places its reads by the known S + 514.
* With ``test_mode`` at 1 every domain runs on ``clk``, ``llr_div`` included,
  so the LLR registers load on every rising ``clk`` edge.

Not covered
===========

* ``MBIST_FAIL`` and a nonzero ``MBIST_RESULT``, because no faulty macro model
  is used.
* Shift mode and ``scan_en`` at 1. The scan shift simulation of the netlist
  covers them. ``test_mode`` is raised only for the check at the end of the
  resets run.
* A sticky clear in the same cycle as the event that sets it, a write to
  ``SYMBOL_CYCLES`` as a chain time is recorded, and ``MAP_COMMIT`` or
  ``THR_COMMIT`` written in the cycle of a detection, of the load that passes
  the frame's request to the copy, or of the copy's end (DR-26). The bench
  cannot place a write on an internal cycle. The cuts of the ``MAP_COMMIT``
  cases lie hundreds of cycles away from those edges.
* ``IMP_COUNT`` written during a frame. ``GUARD``, ``FRAME_SYMBOLS`` and the
  nine thresholds are.
* The tone state of a frame that the next frame follows without a gap, and a
  ``MAP_COMMIT`` or ``THR_COMMIT`` taken by a frame that is detected while the
  chain still runs the frame before. In the adjacent case only frame 1 takes
  the commits, and every other case has a gap between its frames.
* The working thresholds' reset values. The first frame after ``rst_n`` always
  takes the holding registers, because ``rst_n`` sets ``THR_COMMIT``, so no
  input shows them.
* An MBIST time-out with ``NEED_RESTART`` already set. The time-out needs the
  FIFO running, which RX_ENABLE allows only once ``NEED_RESTART`` is clear.
* A tone access in the cycles around the end of MBIST, and ``rst_n`` during
  MBIST.
* The review's H = (255, 16) itself, which a symbol of tone 256 alone can't
  give (Runs). The model's sweep covers the whole H range.
* Other ``SYNC_ENERGY_MIN`` values, ADC data at other points of its 2 to 16 ns
  window, and SPI clocks slower than 20 MHz.
* FIFO overflow happens only with the ADC at 12 ns, outside the specified
  sample rate.
* The race of DR-18 itself, and transfers that break the 50 ns host rule.
* Sample-clock offset (DR-11).
* The accesses aimed at chain steps are placed from the cycle budget, not from
  the chain's state, which the bench cannot see. Their cycles count from the time
  at which the symbol's last sample reaches the FIFO, 97 samples after it is
  captured.
