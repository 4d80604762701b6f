=============================
Downpour-PLRX interface
=============================

The host SoC configures Downpour-PLRX over SPI and takes its LLRs on an 8-bit
bus, while the meter's front end feeds samples into the ADC port. Everything that
either side can see at the pads is fixed here, including the outcome wherever two
requests can meet on one resource.

Ports
=====

Every signal port goes through one IHP I/O cell. Inputs use ``sg13g2_IOPadIn``.

============== ===== ====== ================= ==================================================
port           dir   side   pad cell          function
============== ===== ====== ================= ==================================================
clk            in    south  IOPadIn           core clock, 117.5 MHz
rst_n          in    south  IOPadIn           chip reset, active low, asynchronous
adc_clk        in    west   IOPadIn           sample clock, 25 MHz
adc_data[11:0] in    west   IOPadIn           sample, two's complement, valid 2 to 16 ns after
                                              the rising ``adc_clk`` edge
llr_clk        out   east   IOPadOut16mA      forwarded LLR clock, 58.75 MHz
llr_data[7:0]  out   east   IOPadOut16mA      LLR byte
llr_valid      out   east   IOPadOut16mA      byte valid
llr_sos        out   east   IOPadOut16mA      first byte of a symbol (the header)
spi_sclk       in    south  IOPadIn           SPI clock, mode 0, up to 20 MHz
spi_cs_n       in    south  IOPadIn           SPI chip select, active low
spi_mosi       in    south  IOPadIn           SPI data in
spi_miso       out   south  IOPadOut16mA      SPI data out, driven low while chip select is high
irq            out   south  IOPadOut4mA       interrupt, active high
test_mode      in    south  IOPadIn           0 in normal use
scan_en        in    south  IOPadIn           scan shift enable, 0 in normal use
scan_in[3:0]   in    south  IOPadIn           scan chain inputs
scan_out[3:0]  out   south  IOPadOut4mA       scan chain outputs
============== ===== ====== ================= ==================================================

Supplies: five ``VDD`` and five ``VSS`` core pads (two pairs on the west half of
the north edge, one pair on each other edge) and two ``IOVDD`` and two ``IOVSS``
pads (one pair each on the west and east edges).

Board conditions assumed by the timing: inputs are driven with the slew of the
pad cell's input driver, and each output drives 10 pF.

============================ ================================================
pins                         timing at the pads
============================ ================================================
adc_data                     valid 2 ns to 16 ns after the rising ``adc_clk``
spi_mosi, spi_cs_n           valid 0 ns to 20 ns after the falling
                             ``spi_sclk`` edge, held to the rising one
spi_miso                     valid 25 ns before the rising ``spi_sclk`` edge
                             on which the host samples it
llr_data, llr_valid, llr_sos 7.5 ns setup and 1 ns hold at the host, against
                             the rising ``llr_clk``
============================ ================================================

SPI protocol
============

The SPI interface is mode 0 (data sampled on the rising ``spi_sclk`` edge), most
significant bit first. Every transfer has a fixed length:

========= ================================================================
byte      content
========= ================================================================
0         command: bit 7 = 1 read, 0 write; bit 6 = 1 tone state, 0 register;
          bits 5:0 zero
1, 2      address, high byte first
3, 4      write: data, high byte first
3         read: dummy byte, ignored
4, 5      read: data on ``spi_miso``, high byte first
========= ================================================================

A write is 40 clocks and a read 48. The chip launches each ``spi_miso`` bit on
the rising edge one period before the host samples it, so bit 15 of the read data
leaves on rising edge 32 (the last dummy bit) and is sampled at edge 33. The
dummy byte gives the chip 8 periods (400 ns at 20 MHz) to fetch the data, which
covers the crossing into ``clk`` and the wait for a ``state_ram`` slot.

A transfer that is shorter than its length is ignored. Clocks after the last
byte are ignored. Bits 5:0 of the command and bits 15:12 of a tone-state
address are ignored, as are bits 15:8 of a register address. Chip select must
stay high for at least 50 ns between transfers, and for 50 ns after ``rst_n``
rises before the first transfer, so that the SPI hold flag has cleared before
chip select falls. A write is taken by ``clk`` after its last bit, even if chip select
rises right after that bit.

Tone-state addresses are ``{field[2:0], tone[8:0]}``:

===== ================================= ======
field content (bits 14:0 of the data)   access
===== ================================= ======
0     map 0 (3:0)                       RW
1     map 1 (3:0)                       RO
2     error power sum, bits 12:0        RO
3     error power sum, bits 25:13       RO
4     erasure count (7:0), flag (8)     RO
===== ================================= ======

Bit 15 of a tone-state read is the not-ready flag. While the clear pass runs, a
read returns 0x8000 and a write is refused and sets ``TONE_WRITE_REFUSED``.
Writes to read-only fields and to other field codes are ignored, and field codes
5 to 7 read 0. A map 0 value above 8 is stored as 8. Map 1 and the sums change
with every data symbol, so a consistent map is read while ``RX_ACTIVE`` is 0.
The sum is read in two halves, which can come from different symbols while a
frame is in progress.

Registers
=========

Registers are 16 bits wide. Unused bits and addresses above 0x14 read 0 and
ignore writes. Only ``rst_n`` resets them, except that a restart also sets
``MAP_COMMIT``. Where a write that clears a bit meets the event that sets it in
the same cycle, the bit is set. ``GUARD``, ``FRAME_SYMBOLS`` and ``MAP_COMMIT``
are taken when a frame is detected and hold for that frame. ``IMP_COUNT`` is
taken at the end of each symbol's load, and the thresholds at the start of each
tone pass.

======= ================ ====== ========= =============================================
address name             access reset     content
======= ================ ====== ========= =============================================
0x00    CHIP_ID          RO     0x504C
0x01    CTRL             RW     0x0008    0 RX_ENABLE, 1 RESTART (write 1, reads 0),
                                          2 MBIST_START (write 1, reads 0),
                                          3 MAP_COMMIT (write 1, reads 1 until copied),
                                          4 IRQ_ENABLE
0x02    STATUS           RO/W1C 0x0000    0 CLEAR_BUSY, 1 RX_ACTIVE, 2 CHAIN_IDLE,
                                          3 MBIST_BUSY, 4 MBIST_DONE*, 5 MBIST_FAIL*,
                                          6 MBIST_REFUSED*, 7 TONE_WRITE_REFUSED*,
                                          8 FIFO_OVERFLOW*, 9 FRAME_DONE*,
                                          10 NEED_RESTART, 11 CONFIG_REFUSED*
                                          (* sticky, write 1 to clear)
0x03    MBIST_RESULT     RO     0x0000    one fail bit per macro: 0 fifo_ram0,
                                          1 fifo_ram1, 2 fft_ram0, 3 fft_ram1, 4 eq_ram,
                                          5 state_ram, 6 pp_ram0, 7 pp_ram1
0x04    GUARD            RW     264       guard interval in samples, 10:0; a write
                                          below 264 stores 264
0x05    FRAME_SYMBOLS    RW     16        data symbols per frame, 7:0; 0 stores 1
0x06    IMP_LEVEL        static 2047      impulse level, 11:0
0x07    IMP_COUNT        RW     8         impulse samples that make a symbol hit, 9:0
0x08    SYNC_ENERGY_MIN  static 64        least window energy / 1024 for the plateau
0x09    ERASE_THR        RW     4096      erasure threshold on p / 4
0x0A    TONE_THR1        RW     2189      map thresholds, 1 bit .. 8 bits
0x0B    TONE_THR2        RW     1094
0x0C    TONE_THR3        RW     436
0x0D    TONE_THR4        RW     245
0x0E    TONE_THR5        RW     123
0x0F    TONE_THR6        RW     62
0x10    TONE_THR7        RW     31
0x11    TONE_THR8        RW     15
0x12    SYMBOL_CYCLES    RO/W   0         longest chain time in core cycles; any write
                                          clears it
0x13    FRAME_COUNT      RO     0         frames detected, wraps
0x14    SYMBOL_COUNT     RO     0         data symbols streamed, wraps
======= ================ ====== ========= =============================================

Static registers feed the ``adc_clk`` domain without a synchronizer. A write to
one while ``RX_ENABLE`` is 1 is ignored and sets ``CONFIG_REFUSED``.

``irq`` is high while ``IRQ_ENABLE`` is set and any of ``MBIST_DONE``,
``FRAME_DONE`` or ``FIFO_OVERFLOW`` is set.

LLR bus
=======

``llr_data``, ``llr_valid`` and ``llr_sos`` are launched by the rising edge of
the internal divided clock ``llr_div``, half a ``clk`` period (4.26 ns) before
``llr_clk`` falls, and are sampled by the host on the rising edge of ``llr_clk``,
1.5 ``clk`` periods (12.77 ns) after the launch. That leaves 5.3 ns against the
host's 7.5 ns setup and 4.3 ns after the launch of the next byte, against its
1 ns hold, before skew and OCV. ``llr_clk`` runs whenever ``clk`` runs and the
chip is out of reset (``rst_n`` holds it low, and a restart leaves it running). A byte is transferred in each
``llr_clk`` period in which ``llr_valid`` is high. ``llr_valid`` is low while the
demapper is in reset and between symbols.

Resets
======

======================= ========================================== ================================
reset                   clears                                     minimum length
======================= ========================================== ================================
``rst_n`` low           every register and state machine in        100 ns (2.5 ``adc_clk`` and
                        every domain, asynchronously; sets the     11.8 ``clk`` periods)
                        SPI hold flag; starts the clear pass
                        when released
RESTART bit             the chain (frame control, FIFO contents,   self-timed: ends when the
                        FFT, tone pass, demapper, LLR output),     clear pass has finished, about
                        the capture and correlator side, and       530 ``clk`` cycles plus the
                        all of ``state_ram``; registers stay       ``adc_clk`` handshake
``spi_cs_n`` high       the SPI bit counter, shifter and           50 ns
                        ``spi_miso``
SPI hold flag           the whole SPI domain                       ends 2 to 3 ``clk`` cycles after
                                                                   ``spi_cs_n`` is seen high
======================= ========================================== ================================

``rst_n`` is released into ``clk`` and ``adc_clk`` through two-flop
synchronizers. The SPI domain is held in reset while ``spi_cs_n`` is high or the
SPI hold flag is set. ``rst_n`` sets the flag and ``clk`` clears it once it has
seen ``spi_cs_n`` high through a synchronizer, so a transfer that began during
reset is ignored whole and the SPI domain always leaves reset at a falling chip
select. Chip select does not clear the request toggle or the held address and
data, which only ``rst_n`` clears.

While the logic behind a port is in reset:

* ``llr_valid`` and ``llr_sos`` are low and ``llr_data`` is zero.
* ``spi_miso`` is low.
* ADC samples are dropped.
* A tone-state read returns 0x8000 and a write is refused.
* ``irq`` is low.

The restart and MBIST both wait for an acknowledge from the ``adc_clk`` side, so
``adc_clk`` must run for either to finish.

The receiver restart is a sequence in ``clk``. Frame control drops the FIFO's
run request, waits for the ``adc_clk`` side to acknowledge that it has stopped
and cleared its correlator, empties the FIFO, runs the clear pass and then, if
``RX_ENABLE`` is set, raises the run request again and searches for a frame.
``CLEAR_BUSY`` reads 1 throughout. The same sequence runs after ``rst_n``.

Requests that meet
==================

======================================== ==========================================================
requests                                 outcome
======================================== ==========================================================
SPI tone access and the tone pass        the access takes the next free slot of ``state_ram``; the
                                         tone pass waits one slot
SPI tone access and the clear pass       reads return 0x8000, writes are refused
host write and tone pass write-back to   both take effect: each writes only its own fields through
one tone                                 the bit mask
host writes map 0 after MAP_COMMIT and   each tone is copied as it stands at its slot; the order is
before the copy                          free, so the host must not do this
MBIST_START while receiving              refused, MBIST_REFUSED set; accepted only with RX_ENABLE
                                         at 0, the chain and demapper idle and no restart running
RESTART mid-frame                        the symbol in progress is dropped at once, the demapper
                                         stops after its current byte, and the sequence above runs
MAP_COMMIT mid-frame                     takes effect at the next frame's second estimation symbol
RX_ENABLE cleared mid-frame              the FIFO stops taking samples; the symbol in the chain is
                                         finished and streamed, the rest of the frame is dropped
                                         and frame control waits, idle
RX_ENABLE set after MBIST                ignored until a restart or ``rst_n``; NEED_RESTART reads 1
RESTART or RX_ENABLE written during      ignored; MBIST runs to its end
MBIST
static register write with RX_ENABLE 1   ignored, CONFIG_REFUSED set
======================================== ==========================================================

MBIST
=====

A write of 1 to ``MBIST_START`` runs March C- on both ports of every macro at the
core clock: (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), (r0),
first through port A and then through port B, with all eight macros in
parallel. The controller stops the FIFO's writes through a request into
``adc_clk`` and waits for its acknowledge, switches the FIFO macros' port A clock
to ``clk``, and holds every memory enable low for two cycles before and after
each BIST enable edge. At the end ``MBIST_DONE`` is set, ``MBIST_FAIL`` and
``MBIST_RESULT`` give the result, and ``NEED_RESTART`` is set, because every
macro then holds test data.

Clock-domain crossings
======================

Every signal that crosses between ``clk``, ``adc_clk`` and ``spi_sclk`` uses one
of these schemes:

================================== ============================================================
crossing                           scheme
================================== ============================================================
FIFO pointers                      Gray code through two-flop synchronizers, both ways
FIFO run request and acknowledge   level through a two-flop synchronizer each way
FIFO overflow                      toggle in ``adc_clk`` through a two-flop synchronizer
SPI request                        toggle through a two-flop synchronizer; the command,
                                   address and data are held from the toggle to the next
                                   request, and taken two cycles after the toggle is seen
SPI read data                      held in ``clk`` from the request to the next one; the
                                   dummy byte gives it 400 ns to settle before the shifter
                                   loads it
SPI reset                          chip select and the hold flag reset the SPI domain
                                   asynchronously; the flag is cleared only while chip select
                                   is high, so the reset ends with the next falling chip select
``rst_n``                          asserted asynchronously, released through a two-flop
                                   synchronizer in ``clk`` and ``adc_clk``
static configuration               ``IMP_LEVEL`` and ``SYNC_ENERGY_MIN`` change only while the
                                   receiver is disabled, so the ``adc_clk`` side sees them
                                   stable
FIFO port A read data              read only in MBIST, when port A runs on ``clk``; static in
                                   normal operation
================================== ============================================================
