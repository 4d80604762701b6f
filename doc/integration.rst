=================================
Downpour-PLRX integration notes
=================================

Downpour-PLRX is delivered as one flat chip, ``plrx_chip``, in an IHP SG13G2 pad
ring of 55 pads on a die of about 2,225 um on a side (the first estimate of the
specification, Floorplan). The board supplies three clocks, a 1.2 V core supply
and a 3.3 V I/O supply, and the host sets the chip up over SPI after every reset
before it receives.

Hand-off views
==============

``make`` builds every view from a clean checkout under ``build/``. None of them
is committed.

========= ======================================================================
view      content
========= ======================================================================
GDS       the whole chip with seal ring and metal fill, merged with the kit's
          cell, pad and SRAM layouts
LEF       an abstract of the die with a pin on each of the 55 pads
Liberty   a timing model of the chip's ports at the slow, typical and fast
          corners, extracted from the routed chip
netlist   the final Verilog netlist, with pad cells and SRAM macros as
          instances
SPEF      parasitics of the routed chip at the maximum, nominal and minimum RC
          corners
SDC       one file for each mode: func, shift and mbist
========= ======================================================================

Supplies
========

======== ===== ========= ============================
net      pads  nominal   slow and fast corners
======== ===== ========= ============================
VDD      5     1.2 V     1.08 V and 1.32 V
VSS      5     0 V
IOVDD    2     3.3 V     3.0 V and 3.6 V
IOVSS    2     0 V
======== ===== ========= ============================

``VDD`` and ``VSS`` feed the core ring and the grid, and ``IOVDD`` and
``IOVSS`` only the pad ring. The on-chip static drop is held to 1.6% of ``VDD``
at the peak workload (the specification, Power plan), so the package and the
board need a budget of their own on top of it. The chip has no power-on reset,
and ``rst_n`` must stay low until both supplies and ``clk`` are stable.

All eleven LLR outputs on the east edge can switch on the same edge and share
the east ``IOVDD`` and ``IOVSS`` pair. The board should keep their loads near
the 10 pF that the timing assumes and give that pair short connections.

Pad ring
========

The ring is built from the kit's I/O cells, 80 um wide and 180 um tall, with
corner cells and fillers between the pads. The ADC pads face the front end on the
west edge and the LLR bus faces the host on the east edge, where every pad sits
below the northeast keep-out so that no pad wire crosses it. The SPI pads, the
reset, the core clock and the test pads are on the south edge, with ``clk`` in
the middle. The north edge carries only two core supply pairs, on its west half.
The specification (Floorplan) lists the pads of each side, and the pad order
along each side is the one in the LEF view.

``test_mode`` and ``scan_en`` must be tied low on the board. ``scan_in`` can be
tied to either level and ``scan_out`` left open.

Clocks at the pins
==================

The three input clocks are asynchronous to each other.

============ ====== ================== ==========================================
pin          dir    frequency          board timing at the pins
============ ====== ================== ==========================================
``clk``      in     117.5 MHz          free-running
``adc_clk``  in     25 MHz             ``adc_data`` valid 2 to 16 ns after the
                                       rising edge
``spi_sclk`` in     up to 20 MHz,      mode 0, input delay of ``spi_mosi`` and
                    stopped between    ``spi_cs_n`` up to 20 ns, output delay of
                    transfers          ``spi_miso`` 25 ns
``llr_clk``  out    58.75 MHz          the host samples on the rising edge and
                                       gets at least 7.5 ns of setup and 1 ns
                                       of hold
============ ====== ================== ==========================================

``llr_clk`` is forwarded from a flop on the falling edge of ``clk``. The LLR
lines change about a quarter period before ``llr_clk`` falls, in the middle of its
high phase (the design review, DR-29), which puts the host's rising edge three
quarters of the way into each byte.

After reset
===========

The host brings the chip up in this order:

#. Hold ``rst_n`` low for at least 100 ns. ``clk`` must run for the chip to
   leave reset, and ``adc_clk`` should run too, because restarts and MBIST wait
   on the capture side's handshake (the design review, DR-24).
#. Poll ``STATUS`` until ``CLEAR_BUSY`` reads 0, about 530 core cycles or
   4.5 us. Tone-state reads return 0x8000 until then.
#. Read ``CHIP_ID`` (0x504C) to check the SPI link.
#. With ``RX_ENABLE`` still 0, write ``IMP_LEVEL`` and ``SYNC_ENERGY_MIN`` if
   their reset values do not suit, then ``GUARD``, ``FRAME_SYMBOLS``,
   ``IMP_COUNT``, ``ERASE_THR`` and ``TONE_THR1`` to ``TONE_THR8``. What a
   change of these does while frames arrive is not settled yet (DR-21).
#. Write map 0 of tones 74 to 484 with the loading that the transmitter uses,
   0 to 8 bits a tone, and set ``MAP_COMMIT``. The loading in use is defined
   only by a commit, so this must come before the first frame (DR-17).
#. Set ``RX_ENABLE`` and, if wanted, ``IRQ_ENABLE``. ``MAP_COMMIT`` may go in
   the same write, because it is taken at the next frame detection.

While receiving, the host clears the sticky ``STATUS`` bits by writing 1 to
them. On ``FIFO_OVERFLOW`` it writes ``RESTART``. Tone state read while frames
arrive can mix two frames (DR-20), so with frames back to back the host clears
``RX_ENABLE`` before it reads a tone map.

To run MBIST the host clears ``RX_ENABLE``, waits for ``CHAIN_IDLE``, sets
``MBIST_START`` and waits for ``MBIST_DONE``. After reading ``MBIST_RESULT`` it
writes ``RESTART`` and commits its map again, because the test overwrote the
loading in use.
