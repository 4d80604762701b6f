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

When a frame's last byte is out we read STATUS (``FRAME_DONE`` set,
``FIFO_OVERFLOW`` clear), ``FRAME_COUNT``, ``SYMBOL_COUNT`` and
``SYMBOL_CYCLES`` (above 0 and at most 4,000), clear ``FRAME_DONE`` and read
back the tone state. The ADC pins hold zeros while we read between two frames,
which the correlator and the frame search take as more of the gap that the case
already has there. Reading every field of every tone takes about 4 ms at
20 MHz, so most runs read a subset:

============ ============== ====================================================
run          map 1          sums and erasure counts
============ ============== ====================================================
workload     every tone     every tone
twoframes    every tone     every 16th tone, and every tone with an erasure
             (every 4th in
             frame 1)
others       every 4th tone every 16th tone, and every tone with an erasure
============ ============== ====================================================

Tones 0, 73, 74, 484, 485 and 511 are read in full in every run. The LLR bytes
depend on map 1 through the weights, so a wrong entry on an unread tone still
shows in the bytes unless the tone is erased.

The host side runs SPI mode 0 at 20 MHz with chip select high for exactly the
50 ns minimum between transfers. The bits that the chip ignores (command bits
5:0, tone address bits 15:12, register address bits 15:8, the dummy byte and
MOSI during read data) are sent random. A small register model follows every
write, including the floor on ``GUARD``, ``FRAME_SYMBOLS`` of 0, the masks, the
refused static writes and the ``MAP_COMMIT`` that ``rst_n`` and every restart
set. ``scan_in`` changes at random every 97 ns in every run, with ``test_mode``
and ``scan_en`` at 0.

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
land in build/tb, or in ``$BENCH_DIR`` where that is set. tb/cells.v holds our
own models of the kit cells that the RTL instantiates, for these runs only.

================ ================================================================
plusarg          use
================ ================================================================
``+test=NAME``   the run, ``workload`` by default
``+seed=N``      seed of ``$urandom`` (clock phases, tones, data), 1 by default
``+period_ns=T`` the ``clk`` period, 8.51 by default
``+cases=DIR``   the case folder, tests/cases by default
================ ================================================================

The twelve runs simulate about 48 ms together, which takes 23 to 40 s on one
core, depending on the load of the machine (23 s in the sign-off's bench check).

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
     - The backtoback case at 26.43 ns per sample, a symbol every 4,000 core
       cycles, with ``FIFO_OVERFLOW`` clear after the frame. The case is then
       played three more times, and RX_ENABLE is cleared during the second data
       symbol's FFT (1,400 cycles after its last sample), its load (100) and the
       guard skip after its load (550). Each time exactly the bytes of data
       symbols 1 and 2 must appear, the counters must count one more frame and
       two more symbols, and the chain must go idle. RX_ENABLE is then set
       again for the next cut.
     - the interface, Requests that meet (RX_ENABLE cleared mid-frame)
   * - twoframes
     - Two frames, the second noisy on tones 200 to 260, with map 1 compared
       after each frame and a map 0 write without a commit between them. Every
       ``TONE_THR`` is written 0 once the tone pass of data symbol 2 of frame 1
       has started (3,000 cycles after its last sample) and written back at the
       same point of data symbol 4. Data symbols 3 and 4 must then carry LLRs of
       0 (map 1 of 0 gives weight 0), frame 1 must end with map 1 at 0 on every
       tone, and frame 2 must be as the case says.
     - DR-7, DR-12, DR-13, DR-21 (thresholds taken at the start of a tone
       pass)
   * - preamble
     - A lost and a false preamble before the real frame. Only the real frame's
       bytes may appear and ``FRAME_COUNT`` must read 1.
     - DR-27, DR-28
   * - short
     - ``FRAME_SYMBOLS`` = 1, with ``IMP_LEVEL`` = 0, so that every sample is
       impulse-flagged, and ``IMP_COUNT`` = 0, which must leave the symbol
       clean.
     - the specification, Frame format and Frame control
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
       clean symbols change.
     - DR-15
   * - erasure
     - Every loading from 0 to 8, erased tones, and 0-bit tones measured at
       full power.
     - DR-13
   * - spi
     - See below.
     - DR-1, DR-2, DR-5, DR-19, DR-21, DR-26, the interface, Registers
   * - mbist
     - See below.
     - DR-4, DR-24, DR-25
   * - resets
     - See below.
     - DR-2, DR-17, DR-18 (from 50 ns on), DR-23, DR-29, the interface,
       Resets

The spi run does the following, in order:

#. A tone write and a tone read during the clear pass after ``rst_n`` (refused
   with ``TONE_WRITE_REFUSED``, and 0x8000).
#. Every register at its reset value. STATUS must show ``CHAIN_IDLE`` and
   nothing else once the clear pass is over.
#. Each configuration register written with 0xFFFF, 0x0000, 0x5A5A, 0xA5A5 and
   its reset value and read back, and ``GUARD`` at 263 and 265. Read-only
   registers and addresses 0x15, 0x1F, 0x80 and 0xFF ignore writes and read 0.
   Unused CTRL bits read 0, a write of 0 leaves a pending ``MAP_COMMIT`` set,
   and STATUS ignores writes of 1 to its live bits.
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
clear pass must end as usual. Then RX_ENABLE is set, so that the FIFO runs for
the search, ``adc_clk`` is stopped, and RX_ENABLE is cleared, which leaves the
FIFO's stop unacknowledged (DR-24). MBIST_START is accepted: ``MBIST_BUSY``
reads 1, and a RESTART with RX_ENABLE written meanwhile is ignored (no
``CLEAR_BUSY``). MBIST must still be busy 100 us later, longer than a whole
march. ``adc_clk`` then runs again with the ADC streaming, and ``MBIST_DONE``
must be seen 10,240 to 11,000 cycles later: the two passes of 5,120 accesses,
the enable guards, the handshake and one STATUS poll. The run ends with
``MBIST_FAIL`` clear, ``MBIST_RESULT`` 0, ``NEED_RESTART`` and ``irq``.
RX_ENABLE written afterwards must not detect the next frame. After a RESTART,
map 0 is written again and the short case must decode with its state. The case
is then played once more, and RX_ENABLE is cleared 1,400 cycles into the data
symbol's chain, with MBIST_START written right after. The chain is still busy
and the demapper idle, so MBIST_START must be refused, and the symbol must still
be finished and streamed.

The resets run starts without a reset, with random ``adc_data``, random SPI
transfers of 1 to 48 clocks and random ``scan_in`` for 2 to 12 us. Then:

#. ``rst_n`` low for 100 ns, and the first write with chip select falling 50 ns
   after ``rst_n`` rises, then one to seven ``clk`` cycles later (one reset
   each, with the first ``spi_sclk`` edge 5 ns or 25 ns after chip select
   falls). Every one must be taken, and all registers must then read their
   reset values.
#. DR-17: RX_ENABLE without a MAP_COMMIT write and no map 0, so the frame must
   carry header bytes only. Its symbols are replaced by tone 256 alone (see
   below), with estimation symbols of a = 157, b = 719 and a data symbol of
   a = b = 600. Map 1, the sum and the erasure count of tone 256 must be those
   that the bench computes from the specification's inverse, equalizer and
   error power (the tone reads p = 21,213, erased, map 1 of 0), and tones 74,
   255, 257 and 484 must read a sum of 0 and map 1 of 8. This estimate is one
   whose reciprocal depends on the lowest bits of the divisor.
#. ``rst_n`` in the next frame's data symbol FFT, after which every register
   reads its reset value and the tone state is clear.
#. ``rst_n`` at 0 to 6 ``clk`` cycles after the last edge of a ``GUARD``
   write, and at 0 to 24 cycles after chip select rises on the RX_ENABLE write
   that raises the FIFO run request and on the RESTART write that drops it.
   After each the registers must be at reset and a write must work.
#. A full frame with its state after all these resets.
#. RESTART during the data symbol's streaming. Bytes must stop within 16
   ``clk`` cycles of chip select rising, the frame is counted, and the stream
   is restarted so that the next preamble meets the end of the clear pass. That
   frame carries headers only, because the restart cleared map 0 and set
   ``MAP_COMMIT``, so its symbols are replaced by tone 256 near full scale
   (a = b = 2,040 in the estimation symbols, -2,040 in the data symbol). This
   is the case of DR-23: the first estimate saturates, D is above 2^28, and
   the data symbol saturates the other way. The configuration registers must
   keep their values.
#. RESTART written at 9 phases of ``clk``, each showing ``CLEAR_BUSY``.
#. A second RESTART landing at each ``clk`` cycle from 4 before to 24 after the
   end of the first one's clear pass, where the first raises the FIFO run
   request again.
#. Map 0 written again and the short case decoded with its state.
#. The case played again and ``test_mode`` raised during the data symbol's
   streaming, while ``clk`` is low. ``llr_div`` is then ``clk``, so the LLR bus
   must change on rising ``clk`` edges only, and it must change at least once in
   200 ns. ``rst_n`` then falls with ``test_mode`` still at 1 and must clear every
   output at once. ``test_mode`` returns to 0 in reset, and every register must
   read its reset value afterwards.

A symbol of tone 256 alone is written as the samples a, b, -a, -b repeated from
the first sample of its window, with 32 samples more on each side (16 for the
data symbol). Every FFT stage then keeps the values exactly, so tone 256 gets
X = (8a, -8b) and every other tone X = 0, which gives G = 0 there. The
correlator arms on such a symbol, but C(n) stays positive for more than half a
window after it ends, so no frame start follows it.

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
runs. Four places can't be reached by any input, and signoff/plrx_chip.toml
excludes them with their reasons. An exclusion matches a source line, so the
reached arm on the same line leaves the count with the other one.

============================ ===================================================
place                        why no input reaches it
============================ ===================================================
``demap``, a fill while the  A symbol streams in at most 3,300 cycles, and the
other buffer is busy         next fill comes one whole chain (at least 3,440
                             cycles) later.
``reg_file``, a refused read ``noise_map`` refuses only writes. A read in the
                             clear pass gets 0x8000 as its data.
``tone_pass``, the 16-bit    Each part of a split output is at most
clamp of the split           8 x 2,048 x 652 / 512 = 20,900.
``tone_twiddle``, indices    The tone counter runs over 74 to 485, and both
above 256                    halves of a slot fold it into 0 to 256.
============================ ===================================================

Every module is mutated. Five mutants of the sign-off's draw survive, and none of
them changes an output that an input within the interface's rules can reach:

=========================== ===================================================
mutant                      why no test shows it
=========================== ===================================================
``noise_map``,              A tone access pending at ``rst_n`` is answered once
``host_busy`` not reset     in the first cycles after the reset, which puts
                            0x8000 into the held read data. The next request
                            replaces it at least 400 ns before the SPI side
                            loads it.
``tone_slicer``, bit 5 of   Bit 5 is set only for an axis of 6 bits, and a
the span stuck at 0         loading of at most 8 bits gives at most 4.
``frm_ctrl``, ``tp_hit``    The flop holds by feeding itself back, so the
inverted                    inverted copy toggles every cycle. Only the tone
                            pass and the noise unit read it, at ``tp_start``,
                            a fixed number of cycles after it is set, where it
                            has its right value.
``spi_slave``, the held     After a read's address it turns 1 at the next
``spi_write`` stuck at 1    ``spi_sclk`` edge, 50 ns on at 20 MHz, while
between requests            ``clk`` has taken it 2 to 3 cycles (at most 26 ns)
                            after the toggle.
``frm_ctrl``, ``search_d2`` A search pop in flight at ``rst_n`` leaves it 1 for
not reset                   one cycle, in the drop state, which does not read
                            it.
=========================== ===================================================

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
* The thresholds taken at the start of a tone pass are ``TONE_THR1`` to
  ``TONE_THR8``. The interface does not say when a write to ``ERASE_THR`` takes
  effect, so the bench writes it only while no frame runs.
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
  ``SYMBOL_CYCLES`` as a chain time is recorded, and ``MAP_COMMIT`` written in
  the copy's cycle (DR-26). The bench cannot place a write on an internal cycle.
* ``IMP_COUNT`` and ``ERASE_THR`` written during a frame. ``GUARD``,
  ``FRAME_SYMBOLS`` and the ``TONE_THR`` registers are.
* Other ``SYNC_ENERGY_MIN`` values, ADC data at other points of its 2 to 16 ns
  window, and SPI clocks slower than 20 MHz.
* FIFO overflow happens only with the ADC at 12 ns, outside the specified
  sample rate.
* The race of DR-18 itself, and transfers that break the 50 ns host rule.
* A 26 dB channel notch (DR-22) and sample-clock offset (DR-11).
* The accesses aimed at chain steps are placed from the cycle budget, not from
  the chain's state, which the bench cannot see.
