=======================
Downpour-PLRX interface
=======================

The host SoC configures Downpour-PLRX over SPI and takes its LLRs on an 8-bit bus
with a forwarded clock, while the meter's front end feeds samples into the ADC
port. Everything that either side can see at the pads is fixed here, including the
outcome wherever two requests can meet on one resource. The function behind it is
in the specification (Downpour-PLRX specification), and the pad ring, supplies and
board conditions are in Downpour-PLRX integration notes.

Ports
=====

Every signal port goes through one IHP I/O cell. The outputs are push-pull.

============== ===== ====== ===================== ==============================================
port           dir   side   pad cell              function
============== ===== ====== ===================== ==============================================
clk            in    south  sg13g2_IOPadIn        core clock, 117.5 MHz
rst_n          in    south  sg13g2_IOPadIn        chip reset, active low, asynchronous
adc_clk        in    west   sg13g2_IOPadIn        sample clock, 25 MHz
adc_data[11:0] in    west   sg13g2_IOPadIn        sample, two's complement
llr_clk        out   east   sg13g2_IOPadOut16mA   forwarded LLR clock, 58.75 MHz
llr_data[7:0]  out   east   sg13g2_IOPadOut16mA   LLR byte, 0 while ``llr_valid`` is low
llr_valid      out   east   sg13g2_IOPadOut16mA   byte valid
llr_sos        out   east   sg13g2_IOPadOut16mA   first byte of a symbol (the header)
spi_sclk       in    south  sg13g2_IOPadIn        SPI clock, mode 0, up to 20 MHz
spi_cs_n       in    south  sg13g2_IOPadIn        SPI chip select, active low
spi_mosi       in    south  sg13g2_IOPadIn        SPI data in
spi_miso       out   south  sg13g2_IOPadOut16mA   SPI data out, low while chip select is high
irq            out   south  sg13g2_IOPadOut4mA    interrupt, active high
test_mode      in    south  sg13g2_IOPadIn        0 in normal use
scan_en        in    south  sg13g2_IOPadIn        scan shift enable, 0 in normal use
scan_in[3:0]   in    south  sg13g2_IOPadIn        scan chain inputs, ignored in normal use
scan_out[3:0]  out   south  sg13g2_IOPadOut4mA    scan chain outputs, low while ``scan_en`` is 0
============== ===== ====== ===================== ==============================================

Five ``VDD`` and five ``VSS`` pads supply the core (two pairs on the west half of
the north edge, one pair on each other edge), and two ``IOVDD`` and two ``IOVSS``
pads the pad ring (one pair each on the west and east edges).

The timing holds these budgets at the pins, with every input driven like the kit's
``sg13g2_buf_8`` cell and 10 pF on every output:

============================ ======================================================
pins                         timing at the pins
============================ ======================================================
adc_data                     changes 2 to 16 ns after the rising ``adc_clk`` edge
spi_mosi, spi_cs_n           change 0 to 20 ns after a falling ``spi_sclk`` edge
spi_miso                     valid 25 ns before the rising ``spi_sclk`` edge on
                             which the host samples it, held until that edge
llr_data, llr_valid, llr_sos 7.5 ns of setup and 1 ns of hold at the host, against
                             the rising ``llr_clk`` edge
irq, scan_out                at most 20 ns from their registers, sampled on no
                             clock
============================ ======================================================

SPI protocol
============

The SPI interface is mode 0 (data sampled on the rising ``spi_sclk`` edge, clock
low while idle), most significant bit first. Every transfer has a fixed length:

========= ================================================================
byte      content
========= ================================================================
0         the command. Bit 7 is 1 for a read and 0 for a write, bit 6 is 1
          for tone state and 0 for a register, and bits 5:0 are ignored
1, 2      the address, high byte first
3, 4      the data of a write, high byte first
3         the dummy byte of a read, ignored
4, 5      the data of a read on ``spi_miso``, high byte first
========= ================================================================

A write is 40 clocks and a read 48. The chip launches each ``spi_miso`` bit on the
rising edge one period before the host samples it, so bit 15 of the read data leaves
on rising edge 32 (the last dummy bit) and is sampled at edge 33. ``spi_miso`` is 0
at every other time, and while chip select is high. The dummy byte gives the chip
8 periods (400 ns at 20 MHz) to fetch the data, which covers the crossing into
``clk`` and the wait for a ``state_ram`` slot (about 250 ns at most, design review,
Budgets rechecked).

The chip acts on a request at one point of the transfer. A write is issued after
its 40th bit and a read after its 24th, the last address bit. ``clk`` takes the
request 2 to 3 cycles later and executes a register access in the cycle after that,
so a register write takes effect within about 40 ns of its last bit. Hence:

* A write whose chip select rises before its 40th bit is ignored. Chip select may
  rise half a period after the 40th bit, and the write is still taken.
* A read whose chip select rises after its 24th bit has still been executed. Reads
  change nothing, and the only effect is the ``state_ram`` slot that a
  tone-state read takes.
* Clocks after the last bit of a transfer are ignored until chip select rises.
* Bits 5:0 of the command, bits 15:12 of a tone-state address and bits 15:8 of a
  register address are ignored.

Chip select must stay high for at least 50 ns between transfers, and for 50 ns after
``rst_n`` rises before the first transfer, so that the SPI hold flag has cleared
before chip select falls (`Resets`_). ``spi_sclk`` edges while chip select is high
are ignored.

Tone state
==========

``state_ram`` holds one word per tone for tones 0 to 511, although only tones 74
to 484 are received. A tone-state address is ``{field[2:0], tone[8:0]}`` in bits
11:0:

===== ======================================= ======
field content, in the read data               access
===== ======================================= ======
0     map 0, the host's map (3:0)             RW
1     map 1, the measured map (3:0)           RO
2     error power sum, bits 12:0 (12:0)       RO
3     error power sum, bits 25:13 (12:0)      RO
4     erasure count (7:0), erasure flag (8)   RO
5-7   reads 0                                 RO
===== ======================================= ======

Unused read data bits are 0. Bit 15 is the not-ready flag. While ``CLEAR_BUSY`` or
``NEED_RESTART`` is 1, and while MBIST runs (`MBIST`_ gives the edges), a read returns
0x8000, and a write is refused, stores nothing and sets ``TONE_WRITE_REFUSED``. The
register file answers such an access itself, so it never reaches ``state_ram``, which
holds March data from MBIST's start until the clear pass of the next restart has
ended. An access that takes effect at edge M, where MBIST ends, is answered the same
way after a run that touched the macros (a read returns 0x8000), because
``NEED_RESTART`` counts as set from that edge. After an MBIST that timed out nothing
was touched, so the access at M and every later one is served as before the start.
Otherwise a write to field 1 to 7 is ignored without a flag. A map 0 value above 8 is
stored as 8. Map 0 of a tone outside 74 to 484 is stored and read back but never used.

Map 1, the sums, the count and the flag change with every data symbol that is not
impulse-hit, and the first estimation symbol of each frame clears all but the maps.
The sum is read as two fields, which can come from different symbols while a frame
is in progress.

Registers
=========

Registers are 16 bits wide, and unused bits read 0. Addresses 0x15 to 0xFF read 0
and ignore writes. Only ``rst_n`` resets the registers, with the exceptions that
the table gives. Reads have no side effects. Access types are RO (writes ignored),
RW, WC (any write clears), W1 (a write of 1 acts, reads 0), W1S (a write of 1 sets,
0 does nothing) and W1C (a write of 1 clears, 0 does nothing).

======= ================ ====== ========= ====================================================
address name             access reset     content
======= ================ ====== ========= ====================================================
0x00    CHIP_ID          RO     0x504C
0x01    CTRL             RW     0x0028    control bits, below
0x02    STATUS           RO,    0x0005    status bits, below
                         W1C
0x03    MBIST_RESULT     RO     0x0000    7:0, one fail bit per macro, from bit 0 up
                                          ``fifo_ram0``, ``fifo_ram1``, ``fft_ram0``,
                                          ``fft_ram1``, ``eq_ram``, ``state_ram``,
                                          ``pp_ram0`` and ``pp_ram1``. Cleared when MBIST
                                          starts, and it shows the fails found so far
                                          while MBIST runs
0x04    GUARD            RW     264       10:0, guard interval in samples. Bits 15:11 are
                                          ignored, and a value below 264 stores 264
0x05    FRAME_SYMBOLS    RW     16        7:0, data symbols per frame. 0 stores 1
0x06    IMP_LEVEL        RW     2047      11:0, impulse level. Writes are refused while
                                          ``RX_ENABLE`` is 1
0x07    IMP_COUNT        RW     8         9:0, impulse samples that make a symbol hit.
                                          0 turns the test off
0x08    SYNC_ENERGY_MIN  RW     64        15:0, least window energy / 1024 on the plateau.
                                          Writes are refused while ``RX_ENABLE`` is 1
0x09    ERASE_THR        RW     4096      15:0, a symbol erases a tone when p >= 4
                                          ``ERASE_THR``. Held until ``THR_COMMIT``
                                          takes it
0x0A    TONE_THR1        RW     2189      15:0, map thresholds for 1 bit to 8 bits,
                                          held until ``THR_COMMIT`` takes them
0x0B    TONE_THR2        RW     1094
0x0C    TONE_THR3        RW     436
0x0D    TONE_THR4        RW     245
0x0E    TONE_THR5        RW     123
0x0F    TONE_THR6        RW     62
0x10    TONE_THR7        RW     31
0x11    TONE_THR8        RW     15
0x12    SYMBOL_CYCLES    WC     0         longest chain time in core cycles since the
                                          last clear
0x13    FRAME_COUNT      RO     0         frames detected, wraps at 16 bits
0x14    SYMBOL_COUNT     RO     0         data symbols streamed to the end, wraps at
                                          16 bits
======= ================ ====== ========= ====================================================

CTRL
----

Every CTRL write writes ``RX_ENABLE`` and ``IRQ_ENABLE``. A write that only starts
something must still carry the ``RX_ENABLE`` and ``IRQ_ENABLE`` that the host wants to
keep. The other bits act only when written 1.

==== ============= ====== ===== ===============================================================
bit  name          access reset meaning
==== ============= ====== ===== ===============================================================
0    RX_ENABLE     RW     0     receiver on. A 1 is stored only while MBIST does not run
                                (`MBIST`_) and ``NEED_RESTART`` is 0 or RESTART is written
                                with it, and a 0 is stored otherwise
1    RESTART       W1     0     restart the receiver (`Resets`_). Ignored while MBIST runs
                                (`MBIST`_)
2    MBIST_START   W1     0     start MBIST if its conditions hold (`MBIST`_), or else set
                                ``MBIST_REFUSED``
3    MAP_COMMIT    W1S    1     copy map 0 into the loading at the next frame. Reads 1 from
                                the write until that copy has ended. ``rst_n`` and every
                                accepted RESTART set it too
4    IRQ_ENABLE    RW     0     drive ``irq``
5    THR_COMMIT    W1S    1     move the nine threshold holding registers into the working
                                set at the next frame detection. Reads 1 until the set has
                                been taken. ``rst_n`` and every accepted RESTART set it too
15:6               RO     0     unused
==== ============= ====== ===== ===============================================================

A frame is detected at one ``clk`` edge, the one at which ``FRAME_COUNT`` counts it.
At that edge ``MAP_COMMIT`` moves into a flag of the frame and is cleared, and
``THR_COMMIT``, when set, moves ``ERASE_THR`` and ``TONE_THR1`` to ``TONE_THR8`` into
the working registers in one step and is cleared. A register write takes effect at one
``clk`` edge too, and a write that takes effect at the detection edge is ordered after
the detection. Frame control takes the frame-start flag one edge earlier. There the
frame takes ``GUARD`` and ``FRAME_SYMBOLS`` as they stood before that edge, and
``RX_ACTIVE`` rises.

When the load of the frame's second estimation symbol begins, the frame's flag becomes
a pending copy, and that symbol's tone pass copies map 0 tone by tone into the loading
that the slicer and the demapper use. The copy ends with that tone pass. CTRL bit 3
reads 1 while ``MAP_COMMIT``, the frame's flag or the pending copy is set, so a host
that polls it for 0 knows that the frame is using its map and that map 0 is free for
the next one. Between copies the loading stays as the last copy left it.

Every write of 1 to ``MAP_COMMIT`` leads to exactly one copy. Writes repeated before a
detection are one request. A write while a frame holds the flag or while its copy runs
sets ``MAP_COMMIT`` again, and the next frame copies once more. Only a frame that is
dropped before the load of its second estimation symbol begins hands its flag back to
``MAP_COMMIT``, in the cycle in which frame control stops, so CTRL bit 3 stays 1 and
the next frame copies. Once that load has begun the copy completes, even if
``RX_ENABLE`` is cleared, and only a restart or ``rst_n`` ends it (both set
``MAP_COMMIT``).

Every tone pass of a frame uses the working thresholds, and the products with the
symbol count are formed from them at the start of each pass. Reads of ``ERASE_THR``
and ``TONE_THRj`` return the holding registers. With frames back to back, a frame can
be detected while the chain still runs the last symbol of the frame before. The set is
then taken in the first cycle in which the chain is idle (``CHAIN_IDLE``), which comes
before the new frame's first data symbol, and ``THR_COMMIT`` reads 1 until then, so no
tone pass sees two sets. A holding register written in that time is part of the set. A
dropped frame does not hand ``THR_COMMIT`` back, because the set stays in the working
registers for the next frame. The next frame can also be detected before ``LLR_DONE``
of the one before, and it takes ``MAP_COMMIT`` and ``THR_COMMIT`` at its own
detection.

STATUS
------

STATUS reads 0x0005 from ``rst_n`` until the clear pass ends and 0x0004 after it.
Live bits ignore writes. A sticky bit is set by its event and cleared by a write of
1.

===== ================== ====== ===== ============================================================
bit   name               access reset meaning
===== ================== ====== ===== ============================================================
0     CLEAR_BUSY         RO     1     a reset or restart sequence runs, from ``rst_n`` or an
                                      accepted RESTART until the clear pass has ended
1     RX_ACTIVE          RO     0     a frame is in progress, from one edge before its detection
                                      until the chain has finished its last symbol, or the chain
                                      works. 0 during the frame search
2     CHAIN_IDLE         RO     1     load, FFT and tone pass idle. The demapper may still stream
3     MBIST_BUSY         RO     0     MBIST runs. In release 1.4 a read at M, the edge at which
                                      MBIST ends, still shows it (`MBIST`_)
4     MBIST_DONE         W1C    0     MBIST has ended
5     MBIST_FAIL         W1C    0     MBIST has ended with a bit of ``MBIST_RESULT`` set, or
                                      without running (``MBIST_NO_ADC_CLK``)
6     MBIST_REFUSED      W1C    0     an ``MBIST_START`` was refused
7     TONE_WRITE_REFUSED W1C    0     a tone-state write was refused
8     FIFO_OVERFLOW      W1C    0     a sample word found the FIFO full and was dropped
9     FRAME_DONE         W1C    0     the chain has finished the last data symbol of a frame, so
                                      its statistics and maps are final. Its bytes follow on the
                                      LLR bus within about 3,300 ``clk`` cycles, and
                                      ``LLR_DONE`` marks their end. A frame cut before the load
                                      of its last symbol never sets it
10    NEED_RESTART       RO     0     set when an MBIST that ran ends, cleared by an accepted
                                      RESTART. A time-out leaves it as it was
11    CONFIG_REFUSED     W1C    0     a write to ``IMP_LEVEL`` or ``SYNC_ENERGY_MIN`` was
                                      refused
12    LLR_DONE           W1C    0     the last LLR byte of a frame's last data symbol has left on
                                      the LLR bus (`LLR bus`_)
13    MBIST_NO_ADC_CLK   W1C    0     MBIST ended without running, because the FIFO stop was not
                                      acknowledged within 512 ``clk`` cycles (`MBIST`_)
15:14                    RO     0     unused
===== ================== ====== ===== ============================================================

When configuration takes effect
-------------------------------

=================================== ==================================================
register                            taken
=================================== ==================================================
``GUARD``, ``FRAME_SYMBOLS``        one edge before a frame's detection edge, and held
                                    for that frame
``MAP_COMMIT``                      into the frame's flag when a frame is detected, and
                                    copied in the frame's second estimation symbol
``ERASE_THR``, ``TONE_THR1`` to     into the working registers when a frame is detected
``TONE_THR8``                       with ``THR_COMMIT`` set (or, with the chain still
                                    busy, once it is idle), and used by every tone pass
                                    of that frame and of the frames after it until the
                                    next set is taken
``IMP_COUNT``                       at the end of each symbol's load
``IMP_LEVEL``, ``SYNC_ENERGY_MIN``  continuously in ``adc_clk``, without a
                                    synchronizer, which is why they change only while
                                    the receiver is disabled
=================================== ==================================================

Interrupt
=========

``irq`` is high while ``IRQ_ENABLE`` is set and any of ``MBIST_DONE``,
``FRAME_DONE``, ``LLR_DONE`` or ``FIFO_OVERFLOW`` is set. It follows those bits one ``clk`` cycle
later and is low in reset.

LLR bus
=======

``llr_data``, ``llr_valid`` and ``llr_sos`` are launched by the rising edge of the
internal clock ``llr_div`` (``clk`` divided by two). ``llr_clk`` falls half a ``clk``
period (4.26 ns) after that edge and rises 1.5 periods (12.77 ns) after it, where
the host samples. The lines hold for 4.26 ns after the host's edge, until the next
launch. That leaves 5.27 ns beyond the host's 7.5 ns of setup and 3.26 ns beyond its
1 ns of hold, before clock-to-output differences, skew and OCV.

A byte is transferred in each ``llr_clk`` period in which ``llr_valid`` is high.
``llr_data`` and ``llr_sos`` are 0 whenever ``llr_valid`` is low. Each data symbol
opens with a header byte with ``llr_sos`` high, followed by its LLR bytes as the
specification gives them (Demapper and LLR stream). At least one period with
``llr_valid`` low separates two symbols. ``llr_valid`` can also drop inside a
symbol, for example over a run of tones with 0 bits, and the host takes bytes by
``llr_valid``, never by counting periods. Estimation symbols send nothing.

``LLR_DONE`` is set at the ``clk`` edge whose ``llr_div`` edge launches the first
period with ``llr_valid`` low after the last byte of a frame's last data symbol. That
is one ``llr_clk`` period after the last byte was launched, and half a ``clk`` period
(4.26 ns) after the host's ``llr_clk`` edge that sampled it. ``SYMBOL_COUNT`` counts
that symbol at the same edge, and ``irq`` follows one cycle later. A frame dropped by
``RX_ENABLE`` whose finished symbol was its last sets ``FRAME_DONE`` and, once the
bytes have left, ``LLR_DONE``. A frame ended by a restart or by ``rst_n`` sets
neither (`The receiver`_ gives the exact cycle).

``llr_clk`` runs whenever ``clk`` runs and ``rst_n`` is high, and it keeps running
through restarts and MBIST. In reset it is low, and it starts toggling within 6
``clk`` cycles after ``rst_n`` rises.

Resets
======

======================= ============================================ ================================
reset                   clears                                       minimum length
======================= ============================================ ================================
``rst_n`` low           every register and state machine in every    100 ns (11.8 ``clk`` and 2.5
                        domain, at once. Sets ``MAP_COMMIT``,        ``adc_clk`` periods)
                        ``THR_COMMIT`` and the SPI hold flag. The
                        working thresholds take their reset values.
                        When released, the restart sequence below
                        runs
RESTART                 the receive chain (frame control, FIFO,      self-timed, about 520 ``clk``
                        FFT, tone pass, noise unit, demapper), the   cycles, and the FIFO stop
                        capture and correlator side, and all of      handshake when the FIFO was
                        ``state_ram``. Drops the frame's             running, which waits for
                        ``MAP_COMMIT`` flag, a pending copy and a    ``adc_clk``
                        pending threshold set, sets ``MAP_COMMIT``
                        and ``THR_COMMIT`` and clears
                        ``NEED_RESTART``. The working thresholds
                        are kept
``spi_cs_n`` high       the SPI bit counter, shifter and             50 ns
                        ``spi_miso``
SPI hold flag           the whole SPI domain                         set by ``rst_n``, ends in the
                                                                     ``clk`` cycle after
                                                                     ``spi_cs_n`` is seen high
                                                                     through its synchronizer
======================= ============================================ ================================

``rst_n`` is released into ``clk`` and ``adc_clk`` through two-flop synchronizers,
so each domain leaves reset two of its own edges after ``rst_n`` rises, and ``clk``
must run for it. The SPI domain is held in reset while ``spi_cs_n`` is high or the
SPI hold flag is set. ``clk`` clears the flag once it has seen ``spi_cs_n`` high,
within three cycles of ``rst_n`` rising when chip select is already high. A
transfer that began during reset is therefore ignored whole, and the SPI domain
always leaves reset at a falling chip select. Chip select does not clear the
request toggle or the held address and data, which only ``rst_n`` clears.

A restart keeps every register, the STATUS sticky bits, the counters,
``MBIST_RESULT``, the LLR output registers and ``llr_clk``. It is a sequence in
``clk``. Frame control stops the FIFO, waits for the ``adc_clk`` side to
acknowledge that it has stopped and cleared its correlator, empties the FIFO and
runs the clear pass, which writes all 64 bits of every ``state_ram`` word to zero
in 512 cycles. If ``RX_ENABLE`` is set it then starts the FIFO and searches for a
frame. ``CLEAR_BUSY`` reads 1 throughout. The same sequence runs after ``rst_n``,
where the FIFO is already stopped. The loading in ``eq_ram`` is not cleared, but the
``MAP_COMMIT`` that the restart sets replaces it at the first frame.

While the logic behind a port is in reset:

* ``llr_valid`` and ``llr_sos`` are low and ``llr_data`` is 0 (``rst_n``, or a
  restart once the bytes already handed out have left).
* ``spi_miso`` is low and the SPI port takes no transfer.
* ADC samples are dropped, both in reset and whenever the FIFO is stopped.
* A tone-state read returns 0x8000 and a write is refused, from ``rst_n`` or a
  restart until the clear pass ends.
* ``irq`` is low during ``rst_n``.

The first access after a reset ends is served normally. The noise unit is ready in
the cycle after the clear pass writes its last word, one cycle before
``CLEAR_BUSY`` falls. An access that finds ``CLEAR_BUSY`` at 0 is always served.

With ``test_mode`` at 1 the synchronizers are bypassed and ``rst_n`` drives every
reset directly, the SPI domain's too, which then ignores chip select and the hold
flag.

MBIST
=====

A write of 1 to ``MBIST_START`` is accepted only when all of these hold, and is
otherwise refused with ``MBIST_REFUSED`` set:

* ``RX_ENABLE`` is 0, and the same write has ``RX_ENABLE`` and RESTART at 0.
* ``CLEAR_BUSY`` is 0 and no MBIST runs.
* The chain is idle (``CHAIN_IDLE``) and the demapper has nothing buffered or
  streaming.

MBIST then runs March C- on both ports of every macro at the core clock: (w0),
up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), (r0). Port A of all eight
macros goes first, then port B of the four two-port macros. The controller first
stops the FIFO's writes through a request into ``adc_clk`` and waits for its
acknowledge, switches the FIFO macros' port A clock to ``clk``, and holds every
memory enable low for two cycles before and after each BIST enable edge. A run
takes about 10,300 core cycles (88 us) once the FIFO has stopped.

``MBIST_START`` takes effect at edge S, and MBIST ends at edge M, the ``clk`` edge at
which ``MBIST_DONE`` is set. MBIST runs from edge S + 1 up to edge M - 1. A request
takes effect at one ``clk`` edge and sees the state that the edge before it left, so a
RESTART, an ``RX_ENABLE`` of 1 or an ``MBIST_START`` that takes effect at an edge from
S + 2 to M - 1 finds MBIST running, and one at M or later finds it ended. These
conditions are given by edge because ``MBIST_BUSY`` only reports and decides nothing.
At M ``MBIST_FAIL`` is set if any bit of ``MBIST_RESULT`` is, and ``NEED_RESTART`` is
set, because every macro then holds test data. A RESTART accepted at M or later
clears it, and ``RX_ENABLE`` can be set again only by a write that also has RESTART,
or after a RESTART or ``rst_n``.

The stop request waits at most 512 ``clk`` cycles (4.36 us, about 109 ``adc_clk``
periods) for the acknowledge, and an acknowledge seen by edge S + 513 starts the
march. Otherwise, as when ``adc_clk`` has stopped with the FIFO running, MBIST ends
without touching any macro or moving the FIFO clock mux. It withdraws its stop
request and stops running at edge S + 513, and at M = S + 514 ``MBIST_DONE``,
``MBIST_FAIL`` and ``MBIST_NO_ADC_CLK`` are set, with ``MBIST_RESULT`` at 0 and
``NEED_RESTART`` as it was. The tone state stays readable, and an MBIST that did not
run is never reported as a pass.

In release 1.4, the chip built from the release 1.3 base with its metal-only ECO,
STATUS bit 3 reads the controller's busy signal or its one-cycle done pulse
(``mbist_busy | mbist_done``), so ``MBIST_BUSY`` covers edge M as well. With
``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_NO_ADC_CLK`` cleared before the start (a
start clears none of them), a STATUS read that is executed at an edge from S + 2 on
shows:

=================== ========== ========== =============================================
read at edge        MBIST_BUSY MBIST_DONE ``MBIST_FAIL``, ``MBIST_NO_ADC_CLK``
=================== ========== ========== =============================================
S + 2 to M          1          0          as before the start
M + 1 or later      0          1          the final values of this MBIST
=================== ========== ========== =============================================

No read after a start therefore sees ``MBIST_BUSY`` and ``MBIST_DONE`` both at 0, and
the first read that sees ``MBIST_BUSY`` at 0 also sees the result. At a time-out's end
the read at S + 514 shows ``MBIST_BUSY`` and the read at S + 515 the three flags. The
release 1.3 chip reports the busy signal alone, so there a read at M sees both bits at
0, and the host polls until ``MBIST_DONE`` reads 1.

The stop request only masks the FIFO run request of frame control, so withdrawing it
changes nothing on the ``adc_clk`` side while frame control has stopped the FIFO. When
``adc_clk`` runs again, the write side sees the run request low within three of its
edges and drops the acknowledge, and frame control, which has waited for that in its
drop or in a restart, flushes the FIFO and goes on. The receiver and RESTART therefore
still wait for ``adc_clk`` whenever the acknowledge was high when it stopped, and
``CLEAR_BUSY`` stays 1 until then (DR-24). An ``MBIST_START`` after that runs
normally. When the FIFO had already stopped before ``adc_clk`` did, the acknowledge is
low and MBIST runs without ``adc_clk``.

Requests that meet
==================

Every case below where two requests can meet on one register, memory or unit has
the outcome that the RTL gives. "Order free" means that either order can happen
and both are correct.

SPI port and registers
----------------------

============================================= ==================================================
requests                                      outcome
============================================= ==================================================
two SPI requests                              They cannot overlap. A request is executed within
                                              a few ``clk`` cycles, or a tone access within
                                              about 250 ns, while the next request is at least
                                              1.25 us away at 20 MHz. Requests take effect in
                                              bus order, and a read sees every earlier write
register read and a hardware update in the    the read returns the value before the update
same cycle
STATUS write of 1 to a sticky bit and the     the bit stays set. A write of 1 clears the bit
event that sets it, in the same cycle         whatever happened since the host read it. This
                                              holds for ``LLR_DONE`` and ``MBIST_NO_ADC_CLK``
                                              too
write to ``SYMBOL_CYCLES`` and a chain time   the register takes the new chain time
recorded in the same cycle
``MAP_COMMIT`` written 1 one cycle before a   the frame detected takes it
detection
``MAP_COMMIT`` written 1 in the detection     the frame takes ``MAP_COMMIT`` as it stood before
cycle                                         the write, and ``MAP_COMMIT`` stays set, so the
                                              next frame copies (again)
``MAP_COMMIT`` written 1 later, while the     ``MAP_COMMIT`` is set again and the next frame
frame holds the flag or while its copy runs   copies once more. The running copy takes each
                                              tone's map 0 as it stands at its slot
``MAP_COMMIT`` written 1 in the cycle in      ``MAP_COMMIT`` is 1 afterwards, and the next
which a dropped frame hands its flag back     frame copies once for both
CTRL write with ``MAP_COMMIT`` or             no effect on that bit
``THR_COMMIT`` at 0
``THR_COMMIT`` written 1 in the detection     if it was set before the write, the set is taken
cycle                                         at the detection and ``THR_COMMIT`` stays set, so
                                              the next frame takes the holding registers again
``THR_COMMIT`` written 1 while a set waits    absorbed into that set, which takes the holding
for the idle chain                            registers as they stand when it is taken
``TONE_THRj`` or ``ERASE_THR`` written in     the working registers take the value held before
the detection cycle                           the write, and the new value waits in the holding
                                              register for the next set. One cycle earlier it
                                              is taken at the detection
RESTART and ``MBIST_START`` in one write      the restart runs and MBIST is refused
``RX_ENABLE`` at 1 and ``MBIST_START`` in one MBIST is refused, and ``RX_ENABLE`` is written as
write                                         usual
RESTART while a restart runs                  the sequence starts again from the FIFO stop,
                                              and ``CLEAR_BUSY`` stays 1
RESTART taken at M - 1, one cycle before      ignored, because MBIST still runs for it. A run
MBIST ends                                    then ends with ``NEED_RESTART`` set
RESTART taken at M, in the cycle in which     accepted. The restart runs and ``NEED_RESTART``
MBIST ends                                    reads 0 after it, because the restart wins
RESTART taken at M + 1                        accepted. ``NEED_RESTART``, set as MBIST ended, is
                                              cleared
``RX_ENABLE`` at 1 without RESTART in the     stored as 0, because ``NEED_RESTART`` counts as
cycle in which an MBIST that ran ends         set from that cycle
``MBIST_START`` taken at M, in the cycle in   accepted if the other conditions hold, and a new
which MBIST ends                              MBIST starts
RESTART two cycles or more before a           frame control is stopped before the flag, so the
detection                                     frame is neither detected nor counted
RESTART one cycle before a detection          the frame is counted in ``FRAME_COUNT``, but
                                              nothing is taken. ``MAP_COMMIT``, ``THR_COMMIT``
                                              and the working thresholds stay as the restart
                                              leaves them
RESTART in the detection cycle                the frame is counted, its detection takes
                                              ``MAP_COMMIT`` and the thresholds, and the restart
                                              drops the frame and its flag a cycle later.
                                              ``MAP_COMMIT`` and ``THR_COMMIT`` read 1 after it
RESTART while a frame holds the flag or its   the frame and the copy end, and ``MAP_COMMIT`` is
copy runs                                     set. The next frame copies all of map 0
RESTART or ``RX_ENABLE`` at 1 while MBIST     ignored, and ``RX_ENABLE`` reads 0. The
runs                                          ``IRQ_ENABLE``, ``MAP_COMMIT`` and
                                              ``THR_COMMIT`` bits of the same write are taken
``MBIST_START`` while MBIST or a restart runs refused, ``MBIST_REFUSED`` set
``RX_ENABLE`` at 1 with ``NEED_RESTART`` set  ``RX_ENABLE`` stays 0 unless the write also has
                                              RESTART
``RX_ENABLE`` at 1 while a restart runs       stored. The search starts when the restart ends
``IMP_LEVEL`` or ``SYNC_ENERGY_MIN`` written  ignored, ``CONFIG_REFUSED`` set
with ``RX_ENABLE`` at 1
``GUARD``, ``FRAME_SYMBOLS`` or               the frame in progress keeps the values taken at
``MAP_COMMIT`` written mid-frame              its detection
``IMP_COUNT`` written mid-frame               a symbol whose load ends after the write uses
                                              the new value
``TONE_THRj`` or ``ERASE_THR`` written        the holding register takes the value, and the frame
mid-frame                                     in progress keeps the working set it took at its
                                              detection
``THR_COMMIT`` written mid-frame              the next frame detection takes the holding
                                              registers as they stand then
============================================= ==================================================

``state_ram``
-------------

The tone pass, the clear pass and the host share the single port of ``state_ram``
in two-cycle slots. The chain writes bits 34:0 and map 1 and the host writes map 0,
each through the macro's bit mask, so neither can undo the other's update.

============================================= ==================================================
requests                                      outcome
============================================= ==================================================
SPI tone access during a tone pass            the access takes the next slot that no tone uses.
                                              The tone pass leaves one tone slot empty for it
SPI tone access during the clear pass, or     a read returns 0x8000, a write is refused with
during a restart before it                    ``TONE_WRITE_REFUSED``. An access still waiting
                                              when a restart starts is answered the same way
host map 0 write and the tone update of the   both take effect
same tone
host map 0 write and the first estimation     both take effect, because the clear keeps both maps
symbol's clear of the same tone
host read and the tone update of the same     the read returns the word before or after the
tone                                          update, order free. The two halves of the sum can
                                              straddle an update
host map 0 write and the copy of the same     the copy takes the value that stands when its
tone in a second estimation symbol            slot reads, order free
SPI tone access while MBIST runs or           a read returns 0x8000 and a write is refused with
``NEED_RESTART`` is set                       ``TONE_WRITE_REFUSED``, since ``state_ram`` holds
                                              March data from MBIST's start until the restart's
                                              clear pass ends
============================================= ==================================================

Memories and MBIST
------------------

While MBIST runs every functional memory enable on the ``clk`` side is held low. The
start conditions leave the chain and the demapper idle, and FIFO port A stops behind
the ``adc_clk`` handshake before its clock moves to ``clk``. A host tone access is the
only functional request that can still arrive (row above). When ``rst_n`` falls
during MBIST the run stops at once, the BIST enables drop without their guard cycles
and the macros keep test data. The clear pass then rewrites ``state_ram``, and the
``MAP_COMMIT`` that ``rst_n`` sets replaces the loading in ``eq_ram`` at the first
frame.

The receiver
------------

============================================= ==================================================
requests                                      outcome
============================================= ==================================================
``RX_ENABLE`` cleared mid-frame               The FIFO stops at once and is emptied once the
                                              ``adc_clk`` side has stopped. A symbol whose load
                                              has begun is loaded, finished and streamed, and so
                                              is every symbol already in the chain. The rest of
                                              the frame is dropped, and frame control waits
                                              idle for ``RX_ENABLE``. ``FRAME_DONE`` is set
                                              only if the symbol finished was the frame's last
``RX_ENABLE`` cleared and set again during    the symbol is still finished and the frame
one symbol's load                             dropped. A new search starts on an empty FIFO
RESTART mid-frame                             the chain is cleared at once, and the LLR bus
                                              stops after at most the two bytes already handed
                                              to its output registers. The cut symbol is short,
                                              does not count in ``SYMBOL_COUNT``, and the frame
                                              stays counted in ``FRAME_COUNT``
a sample word that finds the FIFO full        dropped, ``FIFO_OVERFLOW`` set. The later windows
                                              of the frame in progress are misplaced, so the
                                              host restarts the receiver
``RX_ENABLE`` cleared one cycle before a      as when cleared between a detection and the start
detection                                     of the load of the second estimation symbol.
                                              Cleared two cycles or more before, the frame is
                                              neither detected nor counted
``RX_ENABLE`` cleared between a detection     the frame is dropped, and its ``MAP_COMMIT`` flag
and the start of the load of the second       returns to ``MAP_COMMIT`` in the cycle in which
estimation symbol                             frame control stops. CTRL bit 3 stays 1, and the
                                              next frame copies. The taken thresholds stay in
                                              the working registers
``RX_ENABLE`` cleared in the cycle in which   a load that begins in that cycle or earlier is
the second estimation symbol's load would     finished, with its copy. A load that would begin
begin                                         later does not, and the flag returns
``RX_ENABLE`` cleared after that load began   the symbol is finished with its copy, and CTRL
                                              bit 3 falls when its tone pass ends. Nothing is
                                              handed back
RESTART against the cycle L that would set    a restart three cycles or more before L clears the
``LLR_DONE``                                  demapper before it reports the symbol, so neither
                                              ``LLR_DONE`` nor ``SYMBOL_COUNT`` counts it, even
                                              though the last byte may already have been
                                              launched two cycles before L. A later restart
                                              lets both be set at L
a frame detected while the frame before       order free. ``FRAME_DONE`` and ``LLR_DONE`` of
still streams                                 the earlier frame come as usual, and the later
                                              frame takes ``MAP_COMMIT`` and ``THR_COMMIT`` at
                                              its own detection (a threshold set waits for the
                                              idle chain, `CTRL`_)
============================================= ==================================================

Clock-domain crossings
======================

Every signal that crosses between ``clk``, ``adc_clk`` and ``spi_sclk`` uses one of
these schemes:

================================== ============================================================
crossing                           scheme
================================== ============================================================
FIFO pointers                      Gray code through two-flop synchronizers, both ways
FIFO run request and acknowledge   a level through a two-flop synchronizer each way. The
                                   request also carries the MBIST stop
FIFO overflow                      a toggle in ``adc_clk`` through a two-flop synchronizer
SPI request                        a toggle through a two-flop synchronizer. The command,
                                   address and data are held from the toggle to the next
                                   request, and ``clk`` takes them in the cycle in which the
                                   toggle leaves the synchronizer
SPI read data                      held in ``clk`` from the end of a read to the next
                                   read. The dummy byte gives it 400 ns to settle before
                                   the shifter loads it
SPI reset                          chip select and the hold flag reset the SPI domain
                                   asynchronously. The flag falls only while chip select is
                                   high, so the reset ends with the next falling chip select
``spi_cs_n`` into ``clk``          a two-flop synchronizer, which ends the hold flag
``rst_n``                          asserted asynchronously, released through a two-flop
                                   synchronizer in ``clk`` and ``adc_clk``
static configuration               ``IMP_LEVEL`` and ``SYNC_ENERGY_MIN`` take writes only
                                   while ``RX_ENABLE`` is 0, when the capture side is held
                                   clear
FIFO port A read data              read only in MBIST, when port A runs on ``clk``, and
                                   static in normal operation
================================== ============================================================
