================================
Downpour-PLRX integration notes
================================

Downpour-PLRX comes to the chip team as one flat die, ``plrx_chip``, in an IHP
SG13G2 pad ring of 55 pads. The die is 2,230.72 um square. A bond pad stands outside
the die in front of every pad cell, and the kit's seal ring, 140 um outside the die,
encloses them, so the chip measures 2,510.72 um square over the seal ring. The board
supplies three free-running clocks, a 1.2 V core supply and a 3.3 V pad supply, and the host sets
the chip up over SPI after every reset before it receives. Registers, the SPI
protocol and the behaviour at the ports are specified in the interface document
(Downpour-PLRX interface). Releases 1.0, 1.1, 1.2 and 1.3 are signed off. Release 1.2
changed the function (block floating point channel estimate, map and thresholds taken
as sets, ``LLR_DONE``, the MBIST time-out) on release 1.1's floorplan and bond pads.
Release 1.3 keeps that function and floorplan, adds spare cells for metal-only ECOs,
recovers area, and completes the hand-off views. It is the tapeout base. Release 1.4
is that base with one metal-only ECO, after which STATUS reports ``MBIST_BUSY`` through
the cycle in which MBIST ends (`Metal-only ECOs`_). Its known limits are listed under
`Known limits`_.

Sign-off figures in these notes come from the whole sign-off run of release 1.4, in
which ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` rebuilt a clean checkout of
commit ``a408e07`` and judged the ECO'd chip (run record Whole run, release 1.4),
unless a figure names another source. Power, static drop and the timing of SRAM read paths rest on the kit's
abstract SRAM views, and those figures are marked as estimates.

Pad ring
========

The ring is built from the kit's I/O cells, each 80 um along the edge and 180 um
deep, with corner cells and pad fillers in the gaps. Each pad instance is
``u_pad_`` followed by its port, with bus bits as ``_0``, ``_1`` and so on, and the
supply pads are named by net and side (``u_pad_vdd_north0``, ``u_pad_iovss_east``).

================================ ================== ===== ===========================================
cell                             pads               drive kit Liberty at the slow corner
================================ ================== ===== ===========================================
``sg13g2_IOPadIn``               24 inputs                0.22 pF at the pad, input transition up to
                                                          3.5 ns
``sg13g2_IOPadOut16mA``          LLR bus (11),      16 mA load limit 2.10 pF. At 10 pF, 4.3 ns
                                 ``spi_miso``             rise and 4.0 ns fall delay, 3.5 to 3.7 ns
                                                          edges
``sg13g2_IOPadOut4mA``           ``irq``,           4 mA  load limit 0.66 pF. At 10 pF, 8.6 ns delay
                                 ``scan_out[3:0]``        and 13 to 14 ns edges
``sg13g2_IOPadVdd``, ``Vss``     5 and 5                  core supply
``sg13g2_IOPadIOVdd``, ``IOVss`` 2 and 2                  pad ring supply
================================ ================== ===== ===========================================

The outputs are push-pull and never float. ``spi_miso`` drives low whenever
``spi_cs_n`` is high, so it cannot share a MISO line with other SPI devices unless
the board adds a buffer.

Positions below are pad centers along the edge, in die coordinates with the origin
at the die's southwest corner. The sides come clockwise from the northwest corner.
The ADC and LLR bus bits run from south to north on their edges, split around the
pad supply pair in the middle.

North, from west to east. Both pairs lie on the west half of the edge, clear of the
keep-out.

========== ========= ====================
x (um)     pad       cell
========== ========= ====================
369        ``VDD``   ``sg13g2_IOPadVdd``
459        ``VSS``   ``sg13g2_IOPadVss``
837        ``VDD``   ``sg13g2_IOPadVdd``
927        ``VSS``   ``sg13g2_IOPadVss``
========== ========= ====================

East, from north to south, at a pitch of 94 um. The northmost pad ends at
y = 1,583 um, below the keep-out.

========== ================= ========================
y (um)     pad               cell
========== ================= ========================
1,543      ``llr_sos``       ``sg13g2_IOPadOut16mA``
1,449      ``llr_valid``     ``sg13g2_IOPadOut16mA``
1,355      ``llr_data[7]``   ``sg13g2_IOPadOut16mA``
1,261      ``llr_data[6]``   ``sg13g2_IOPadOut16mA``
1,167      ``llr_data[5]``   ``sg13g2_IOPadOut16mA``
1,073      ``llr_data[4]``   ``sg13g2_IOPadOut16mA``
979        ``IOVSS``         ``sg13g2_IOPadIOVss``
885        ``llr_clk``       ``sg13g2_IOPadOut16mA``
791        ``IOVDD``         ``sg13g2_IOPadIOVdd``
697        ``llr_data[3]``   ``sg13g2_IOPadOut16mA``
603        ``llr_data[2]``   ``sg13g2_IOPadOut16mA``
509        ``llr_data[1]``   ``sg13g2_IOPadOut16mA``
415        ``llr_data[0]``   ``sg13g2_IOPadOut16mA``
321        ``VDD``           ``sg13g2_IOPadVdd``
227        ``VSS``           ``sg13g2_IOPadVss``
========== ================= ========================

South, from east to west, at a pitch of 89 um, with ``clk`` near the middle of the
edge.

========== ================= ========================
x (um)     pad               cell
========== ================= ========================
2,005      ``scan_out[3]``   ``sg13g2_IOPadOut4mA``
1,916      ``scan_out[2]``   ``sg13g2_IOPadOut4mA``
1,827      ``scan_out[1]``   ``sg13g2_IOPadOut4mA``
1,738      ``scan_out[0]``   ``sg13g2_IOPadOut4mA``
1,649      ``scan_in[3]``    ``sg13g2_IOPadIn``
1,560      ``scan_in[2]``    ``sg13g2_IOPadIn``
1,471      ``scan_in[1]``    ``sg13g2_IOPadIn``
1,382      ``scan_in[0]``    ``sg13g2_IOPadIn``
1,293      ``scan_en``       ``sg13g2_IOPadIn``
1,204      ``test_mode``     ``sg13g2_IOPadIn``
1,115      ``clk``           ``sg13g2_IOPadIn``
1,026      ``rst_n``         ``sg13g2_IOPadIn``
937        ``VSS``           ``sg13g2_IOPadVss``
848        ``VDD``           ``sg13g2_IOPadVdd``
759        ``spi_sclk``      ``sg13g2_IOPadIn``
670        ``spi_cs_n``      ``sg13g2_IOPadIn``
581        ``spi_mosi``      ``sg13g2_IOPadIn``
492        ``spi_miso``      ``sg13g2_IOPadOut16mA``
403        ``irq``           ``sg13g2_IOPadOut4mA``
========== ================= ========================

West, from south to north, at a pitch of 110 um.

========== ================= ========================
y (um)     pad               cell
========== ================= ========================
235        ``VDD``           ``sg13g2_IOPadVdd``
345        ``VSS``           ``sg13g2_IOPadVss``
455        ``adc_data[0]``   ``sg13g2_IOPadIn``
565        ``adc_data[1]``   ``sg13g2_IOPadIn``
675        ``adc_data[2]``   ``sg13g2_IOPadIn``
785        ``adc_data[3]``   ``sg13g2_IOPadIn``
895        ``adc_data[4]``   ``sg13g2_IOPadIn``
1,005      ``adc_data[5]``   ``sg13g2_IOPadIn``
1,115      ``IOVDD``         ``sg13g2_IOPadIOVdd``
1,225      ``adc_clk``       ``sg13g2_IOPadIn``
1,335      ``IOVSS``         ``sg13g2_IOPadIOVss``
1,445      ``adc_data[6]``   ``sg13g2_IOPadIn``
1,555      ``adc_data[7]``   ``sg13g2_IOPadIn``
1,665      ``adc_data[8]``   ``sg13g2_IOPadIn``
1,775      ``adc_data[9]``   ``sg13g2_IOPadIn``
1,885      ``adc_data[10]``  ``sg13g2_IOPadIn``
1,995      ``adc_data[11]``  ``sg13g2_IOPadIn``
========== ================= ========================

The positions are those of the placed pads in the whole run's layout, which
flow/pads.tcl derives from the die size. ``test_mode`` and ``scan_en`` must be tied
low on the board. ``scan_in`` may be tied to either level and ``scan_out`` left
open.

Bond pads
---------

Each bond pad is the kit's bond pad cell, 70 um of TopMetal2 with a passivation
opening of 65.8 um square. It stands 5 um outside its pad cell's outer edge and is
joined to the cell's pad strip by TopMetal2. The table gives every opening's center
in chip coordinates, with the origin at the southwest corner of the seal ring's
box, where the die's origin lies at (140, 140) um. The pads run counterclockwise from
the southwest corner, and the pitch is that to the next pad on the same edge. The
smallest pitch is 89 um on the south edge, which leaves 23.2 um between openings.
The specification's Floorplan chapter derives the size and offset.

.. include:: bond_pads.rst

Supplies
========

========= ===== ======== =================== ==========================================
net       pads  nominal  slow and fast       feeds
                         corners
========= ===== ======== =================== ==========================================
``VDD``   5     1.2 V    1.08 V and 1.32 V   core ring, grid, cells, SRAMs, the pads'
                                             core side
``VSS``   5     0 V                          the same
``IOVDD`` 2     3.3 V    3.0 V and 3.6 V     the pad ring only
``IOVSS`` 2     0 V                          the pad ring only
========= ===== ======== =================== ==========================================

Each ``VDD`` and ``VSS`` pad ties straight into a 20 um core ring, on TopMetal1 along
the west and east sides and on TopMetal2 along the north and south, in the 70 um
band between the pads and the core. ``IOVDD`` and ``IOVSS`` run through every I/O
cell, filler and corner by abutment. The grid itself is described in the
specification, Power plan.

The chip has no power-on reset, and ``rst_n`` must stay low until both supplies and
``clk`` are stable. The kit's pad views give no order for bringing up ``VDD`` and
``IOVDD``, and we have checked none.

Current at the workload
-----------------------

The workload is the testbench's peak case, 256-QAM on all 411 tones at the shortest
guard interval, with power counted over its data symbols only, in func at the
typical corner (1.2 V core, 3.3 V pads, 25 C). The whole run of release 1.6 puts the
chip at 45.6 mW, but not all of that is drawn at 1.2 V.

========================== ========= ================ ===================================
part                       power     current          note
========================== ========= ================ ===================================
cells and SRAMs (``VDD``)  30.7 mW   25.6 mA at 1.2 V estimate, 4.0 mW of it is the
                                                      SRAMs' from the kit's Liberty
pad cells                  14.9 mW                    13.1 mW is switching of the pad
                                                      nets, 1.8 mW internal
``IOVDD``                  13.1 mW   4.0 mA at 3.3 V  estimate, the 10 pF loads of the
                                                      outputs
total                      45.6 mW                    estimate, the run's power figure
========================== ========= ================ ===================================

The switching power of an output pad charges its 10 pF from ``IOVDD`` and counts
at 3.3 V. ``llr_clk`` alone takes 6.4 mW of it, and the eleven LLR outputs on the
east edge take nearly all of the rest. The kit's Liberty splits the pads' internal
power between their ``vdd`` and ``iovdd`` pins, and the run does not separate the
two. Glitch power is left out, because the activity comes from a simulation
without cell delays.

The run reports no current per supply pad. Shared evenly, each of the five ``VDD``
pads carries about 5.1 mA at the workload (6.4 mA at 1.25 times it), and each
``VSS`` pad returns the same. This split is an estimate. The real one depends on
where the load sits, and current for the northeast quadrant detours round the
keep-out. The kit's pad views give no current rating for the supply pads to set
these figures against.

Static drop at the workload is 0.361% on ``VDD`` and 0.402% on ``VSS``, against the
1.6% that the specification allows (Power plan). Both are estimates, because the
load includes the SRAM figures. The run leaves out the pads' own current and does
not analyse ``IOVDD`` and ``IOVSS``.
The chip is flat and spends the whole budget on the die, and the package and
board need a drop budget of their own.

All eleven LLR outputs can switch on one ``llr_div`` edge and share the east
``IOVDD`` and ``IOVSS`` pair. The board should keep their loads near the 10 pF that
the timing assumes and give that pair short connections.

Clocks
======

=============== ====== ===================== ====================== =============================
clock           pin    frequency             uncertainty kept       contents
                                             (setup, hold)
=============== ====== ===================== ====================== =============================
``clk``         in     117.5 MHz (8.51 ns)   0.256 ns, 50 ps        FIFO read side, receive
                                                                    chain, registers, MBIST
``adc_clk``     in     25 MHz (40 ns)        1.2 ns, 50 ps          ADC registers, correlator,
                                                                    FIFO write side
``spi_sclk``    in     up to 20 MHz (50 ns), 1.5 ns, 50 ps          SPI shifter and command
                       stopped between                              decode
                       transfers
``llr_div``     inside ``clk`` / 2           0.511 ns, 50 ps        LLR output registers
``llr_clk``     out    58.75 MHz             0.511 ns, 50 ps        forwarded to the host
=============== ====== ===================== ====================== =============================

``clk``, ``adc_clk`` and ``spi_sclk`` are asynchronous to each other, and every
signal between them crosses through one of the schemes in the interface document
(Clock-domain crossings). The receiver needs no frequency relation between them.
At 117.5 MHz and 25 MS/s a symbol at the shortest guard interval gives the chain
6,054 core cycles, and the workload used at most 3,474 in the release 1.6 whole run
(``bench_symbol_cycles``).

``adc_clk`` must run close to the transmitter's sample clock, because the receiver
does not track a sample-clock offset (design review, DR-11). The tolerated offset
falls to about 1 ppm for 256-QAM over 16 symbols, and the specification tabulates
it for each loading and frame length (Clock-offset tolerance).

``llr_clk`` comes from a flop on the falling edge of ``clk``. It rises 1.5 ``clk``
periods after the ``llr_div`` edge that launches a byte, which puts the host's
sampling edge in the middle of the byte. The constraints take ``clk`` at a 50% duty
cycle, and a duty-cycle error moves the host's edge against the data by the same
amount. ``llr_clk`` runs whenever ``clk`` runs and ``rst_n`` is high, through
restarts and MBIST.

The project's clock check on the release 1.6 whole run, on the sign-off's slow-corner
parasitics, gives a worst skew of 0.375 ns (``adc_clk``, func) and a worst insertion
delay of 2.993 ns (``llr_div``). The tree is described in the specification, Clock
distribution.

Port budgets and board loads
============================

The timing assumes the budgets below at the pins. Every input, clocks included, is
driven like the kit's ``sg13g2_buf_8`` cell and every output drives 10 pF. The
same figures stand in the constraints and in the sign-off configuration.

============================== ============================================ =================
pins                           budget at the pins                           against
============================== ============================================ =================
``adc_data``                   changing 2 to 16 ns after the edge and       rising
                               stable for the rest of the period            ``adc_clk``
``spi_mosi``, ``spi_cs_n``     changing 0 to 20 ns after the edge           falling
                                                                            ``spi_sclk``
``spi_miso``                   valid 25 ns before the host's sampling edge, rising
                               held 0 ns after it                           ``spi_sclk``
``llr_data``, ``llr_valid``,   7.5 ns of setup and 1 ns of hold at the host rising
``llr_sos``                                                                 ``llr_clk``
``irq``, ``scan_out``          at most 20 ns from the register to the pin,  none
                               since nothing samples them on a clock
``rst_n``                      asynchronous, minimum length under           none
                               `Reset and bring-up`_
============================== ============================================ =================

The release 1.6 whole run met every port budget in every mode, and no port path
passes through an SRAM. The worst setup slack of the ``clk`` paths in that run is
+0.644 ns (func and mbist, slow corner), and the worst hold slack over every mode and
corner +0.107 ns. The latch words of the correlator's delay line borrow up to 2.53 ns of
``adc_clk``'s high phase, and the timer reports their inputs at 0 ns of setup slack
(specification, Capture and preamble detection). The timing at the kit's own cell
Liberty is given under `Hand-off views`_.

Two board conditions deserve a look:

* The input driver gives a fast edge at the pad. The input pad's falling delay
  grows from 0.68 ns at 0.12 ns of input transition to 2.39 ns at 3.5 ns (kit
  Liberty, slow corner, lightest load). A slow board edge therefore takes up to
  1.7 ns of a port budget.
* The 10 pF load lies above the output pads' Liberty load limits (2.10 pF for the
  16 mA pad and 0.66 pF for the 4 mA pad at the slow corner). Their delay tables
  reach 15 pF and 10 pF, and the sign-off configuration records that reason for
  judging the load against the tables. A lighter board load only speeds the edges.

Reset and bring-up
==================

========================== ============== ===============================================
reset                      minimum length what it clears
========================== ============== ===============================================
``rst_n`` low              100 ns         every register of every domain, at once. Then
                                          the clear pass writes ``state_ram``
``spi_cs_n`` high          50 ns          the SPI bit counter, shifter and ``spi_miso``
``spi_cs_n`` high after    50 ns          lets the SPI hold flag clear before the first
``rst_n`` rises                           transfer (design review, DR-18)
RESTART (CTRL bit 1)       self-timed,    the receive chain, the FIFO and ``state_ram``,
                           about 520      while registers keep their values
                           ``clk`` cycles
                           and the FIFO
                           stop
========================== ============== ===============================================

``rst_n`` asserts asynchronously and is released into ``clk`` and ``adc_clk``
through two-flop synchronizers, and ``clk`` must run for the chip to leave reset.
100 ns is 11.8 ``clk`` and 2.5 ``adc_clk`` periods, the length at which the
testbench and the four-state reset simulation run it. A restart and an MBIST
start wait for the ``adc_clk`` side to acknowledge that the FIFO has stopped, so
``adc_clk`` must run for either to finish if the FIFO was running (design review,
DR-24).

The host brings the chip up in this order:

#. Hold ``rst_n`` low for at least 100 ns with ``clk`` and ``adc_clk`` running.
#. Keep ``spi_cs_n`` high for at least 50 ns after ``rst_n`` rises.
#. Poll STATUS until ``CLEAR_BUSY`` reads 0, about 520 core cycles or 4.4 us.
   STATUS reads 0x0005 until then and 0x0004 after, and tone-state reads return
   0x8000.
#. Read ``CHIP_ID`` (0x504C) to check the SPI link.
#. With ``RX_ENABLE`` still 0, write ``IMP_LEVEL`` and ``SYNC_ENERGY_MIN`` if their
   reset values do not suit, because they take writes only while the receiver is
   disabled. Then write ``GUARD``, ``FRAME_SYMBOLS``, ``IMP_COUNT``, ``ERASE_THR``
   and ``TONE_THR1`` to ``TONE_THR8``. The first frame takes the thresholds as one
   set, because ``rst_n`` has set ``THR_COMMIT``.
#. Write map 0 of tones 74 to 484 with the loading that the transmitter uses, 0 to
   8 bits a tone. The first frame copies this map, because ``rst_n`` has already
   set ``MAP_COMMIT``.
#. Write CTRL with ``RX_ENABLE`` and, if wanted, ``IRQ_ENABLE`` (0x0011).

While receiving, ``irq`` rises on ``FRAME_DONE``, ``LLR_DONE``, ``FIFO_OVERFLOW``
or ``MBIST_DONE``, and the host clears those sticky bits by writing 1 to them.
``FRAME_DONE`` is set when the chain has finished the frame's last symbol, so the
frame's tone statistics and maps are final, and ``LLR_DONE`` follows when that
symbol's last byte has left on the LLR bus. A frame cut by a restart or by ``rst_n``
sets neither. A consistent tone map is
read while ``RX_ACTIVE`` is 0. With frames back to back the host therefore clears
``RX_ENABLE`` before it reads one (design review, DR-20). Reading map 1 of all 411
tones takes about 1 ms at 20 MHz.

On ``FIFO_OVERFLOW`` the host restarts the receiver. A restart clears map 0, and the
host writes CTRL with ``RESTART`` and ``RX_ENABLE`` at 0, waits for ``CLEAR_BUSY``
to fall, writes map 0 again and then sets ``RX_ENABLE``. The restart sets
``MAP_COMMIT`` and ``THR_COMMIT`` itself. Every CTRL write also writes
``RX_ENABLE`` and ``IRQ_ENABLE``, and each one must carry the values the host wants
to keep.

A new map or a new threshold set can be staged while the receiver runs. The host
writes map 0 or the thresholds, then ``MAP_COMMIT`` or ``THR_COMMIT`` (CTRL bits 3
and 5), and the next frame detected takes them whole. CTRL bit 3 reads 1 until that
frame's copy of map 0 has ended, so map 0 is free for the next change once it reads
0. CTRL bit 5 reads 1 until the set has been taken. Each write of 1 gives exactly one
copy (interface description, CTRL).

Test modes
==========

Scan
----

Every flip-flop is a scan flop, stitched into four chains from ``scan_in[i]`` to
``scan_out[i]``. The chains hold 1,190, 1,189, 1,189 and 1,189 flops, with four
lockup latches in chain 3 where it changes clock tree. The falling-edge ``llr_clk``
flop heads chain 0 and adds no rising ``clk`` edge, which makes chain 0 shift out in
1,189 edges. These figures come from ``make check-scan`` on the hand-off netlist of
the release 1.6 whole run, which shifted a pattern end to end through every chain.
The 33 spare flops are in no chain, and neither are the 2,484 latches of the
correlator's delay line: their clock gates are open in shift, so they follow their
inputs, and a pattern reaches them only through the registers around them. The flow
writes no chain order file, and the trace that this check leaves in
``build/netsim/scan/chains.txt`` is the only record of the order. No test patterns
were generated.

================ ============================================================
pin              in scan
================ ============================================================
``test_mode``    1 through shift and capture. Every domain then runs from the
                 ``clk`` pad, and ``rst_n`` drives every reset directly
``scan_en``      1 to shift, 0 to capture
``clk``          the test clock, 20 MHz (50 ns)
``rst_n``        held high by the tester through shift and capture
``scan_in``      changing 5 to 20 ns after the rising ``clk`` edge, like
                 every other tester input
``scan_out``     stable from 40 ns after a rising ``clk`` edge to the next one
================ ============================================================

``adc_clk`` and ``spi_sclk`` drive nothing while ``test_mode`` is 1. Outside shift
the scan outputs are gated low by ``scan_en``, and the shift mode of the sign-off
timed both shift and capture at the three corners.

MBIST over SPI
--------------

MBIST runs March C- at speed on every port of all eight SRAMs. The host starts it
and reads the result over SPI:

#. Write CTRL with ``RX_ENABLE`` at 0 (0x0010 keeps ``IRQ_ENABLE``).
#. Wait until STATUS shows ``CHAIN_IDLE`` and the LLR bus has sent its last byte.
   The start also needs the demapper idle, which STATUS does not show. A start
   refused with ``MBIST_REFUSED`` is simply written again a little later.
#. Write CTRL with ``MBIST_START`` (0x0014). ``MBIST_BUSY`` reads 1.
#. Wait for ``irq`` or ``MBIST_DONE``, about 10,300 core cycles (88 us). MBIST
   first stops the FIFO through a handshake on ``adc_clk``. If that handshake is not
   answered within 512 core cycles, as when ``adc_clk`` has stopped, MBIST ends
   there without testing anything and sets ``MBIST_FAIL`` and ``MBIST_NO_ADC_CLK``
   with ``MBIST_RESULT`` at 0. The tone state is untouched and ``NEED_RESTART``
   stays as it was. Once ``adc_clk`` runs, the host writes STATUS with 0x2030 to
   clear ``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_NO_ADC_CLK`` and repeats the
   start. In release 1.4 the host can also poll until ``MBIST_BUSY`` reads 0,
   because the first read that sees it at 0 also sees ``MBIST_DONE`` and the result.
#. Read ``MBIST_RESULT``, which has one fail bit per macro, and ``MBIST_FAIL``.
   ``NEED_RESTART`` is now 1, and tone-state accesses are refused until the
   restart's clear pass has ended.
#. Write STATUS with 0x0010 to clear ``MBIST_DONE``, then restart and write map 0
   again as after a FIFO overflow, because every macro holds test data.

``make check-mbist`` ran steps 3 to 5 through the pads on the hand-off netlist of the
release 1.4 build, after a start with ``adc_clk`` stopped that timed out with
``MBIST_NO_ADC_CLK``. ``irq`` rose 10,238 core cycles after the start, and all eight
macros passed with the kit's functional SRAM models.

Keep-out for the trim-fuse bank
===============================

The northeast corner of the core is kept for the next revision's trim-fuse bank. It
spans (1,632.48, 1,632.96) to (1,978.56, 1,980.72) um in die coordinates,
346.08 by 347.76 um, which is a fifth of the core edge on each side. The layout
obstructs it on Metal1 to TopMetal2. It holds no rows, cells, signal wires or
straps, only the metal, Activ and GatPoly fill of the finishing step (run record
Finishing the routed chip, Fill). The core ring passes north of it on TopMetal2 and
east of it on TopMetal1, and the straps that meet it stop at its edges. How the grid
feeds the quadrant around it is described in the specification, Power plan, and
its place in the floorplan in Floorplan. The east pads all lie below it and the north
pads on the west half of the die, and no pad wire crosses it.

Metal-only ECOs
===============

The release 1.3 layout holds 33 spare groups, one in each square of about 250 um of
the standard-cell area (the specification, Spare cells, lists the cells, their places
and their tied pins). A fix after tapeout uses them without new base layers. The
frozen release's RTL and scripts stay as they are, so that make rebuilds its routed
database, and the ECO is a script on that database with any RTL or test change as a
patch in ``eco/``. It has its own sign-off configuration with the same limits and a
``[frozen]`` table.

Release 1.4 is the first such ECO (the specification, Metal-only ECO). It makes STATUS
bit 3 read ``mbist_busy | mbist_done`` with one ``nor2`` and one ``inv`` of group 17,
and changes Metal1 to Metal3 with Via1 and Via2 only. Release 1.5 carries that change
in its RTL, so the ECO's scripts are no longer part of the build. They run at commit
``5410fba``, where ``make signoff`` goes through these steps, and each stops the build
when it fails:

1. Rebuild the release 1.3 base and compare it with ``eco/base``: the DEF's SHA-256
   and a digest of each of the 65 GDS layers. A machine whose tools give another base
   stops here.
2. Apply ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy under ``build/eco`` and
   synthesize it with the release's own script. The sign-off's ``files.synth`` is that
   netlist.
3. Trace the cut pin on the routed netlist (``eco/status_busy.tcl``), pick the spare
   gates of the nearest group whose tie wiring can be cut as plain branches, and write
   the reconnections (``eco/splice.py prepare``).
4. Prove the cone of ``spi_rdata[3]``'s D in the reconnected netlist equal to the same
   cone of the patched synthesis.
5. Route only the new connections, on Metal1 to Metal3, with every other net held as
   fixed shapes (``eco/route.tcl``), and join the new wiring to the base DEF
   (``eco/splice.py join``). The join fails if a held shape moved or a new shape lies
   on another layer, and the router's rule and antenna checks must find nothing on
   the result.
6. Finish the GDS as for the base, and compare its layers with ``eco/base``: only the
   planned masks may differ.
7. Sign off ``signoff/plrx_chip_eco1.toml``, whose goals hold every cell in place and
   allow five rerouted nets, then run the project's own checks on the ECO'd chip.

A later ECO on the release 1.3 masks goes the same way from a branch at the release
1.4 commit (``a408e07``), with its own patches, limits file and configuration
(``plrx_chip_eco2``), and starts from the release 1.4 database as its base, whose
digests it writes once from the release 1.4 sign-off build (``make
eco-base-digests``). The head is release 1.6, a new full-layer revision, where the
base can no longer be rebuilt. An ECO on the release 1.6 masks needs its own base
digests and scripts adapted to its layout. Older releases are rebuilt from their own commits, and their
verdicts are those recorded in ``runs/``. A sign-off run at such a commit fails its
``lock`` check alone, since the lock holds files added after that commit, such as the
130 MHz grade's limits. Some points that this one met:

* A spare input can be the way by which the tie net reaches its other pins, so that
  taking the gate would cut the tie net in two. The script passes such a gate over
  and takes the next nearest. In group 17, ``nor2_1`` and ``inv_0`` were passed over.
* A net with wire on Metal4 or Metal5 can't be given to the router whole, because it
  lays the net anew on the allowed layers or joins it through Via3. Its new pin gets a
  stub net of its own that ends on the net's nearest Metal2 or Metal3 shape.
* For a spare flop, move ``CLK`` from ``spare_NN_tielo_0_net`` to the leaf net of a
  clock buffer that has fewer than eight sinks. ``make check-clock`` lists the nearest
  such leaf for every spare flop (all within 250 um), and ``D`` and ``RESET_B`` move
  like any input.
* Diode insertion stays off, because a new diode is a base-layer change. A net that
  breaks the antenna rule gets a jumper, or one of the group's two unconnected diodes
  (``spare_NN_diode_0`` and ``_1``) joined in metal. The release 1.4 wiring needed
  neither.
* The scripts that read a layout count spares by connectivity, so a used cell is
  timed, proved and simulated like other logic, and the spare table shows what is
  left (493 of 495 after release 1.4).

Hand-off views
==============

``make views`` builds the views of the routed chip into ``build/handoff``, after
``make final finish``. ``make signoff`` builds them before the sign-off run and then
copies in the netlist that the run wrote. The LEF, the three Liberty files and the
SDC of each mode are also committed under ``views/``, each with a first line that
names its generator, and the sign-off's ``rebuilt`` check compares them with the ones
just built.

============================== ===============================================================
file                           content
============================== ===============================================================
``gds/plrx_chip.gds``          the sign-off's GDS: the chip with seal ring and fill, merged
                               with the kit's cell, pad and SRAM layouts, each pin's label
                               on its bond pad (TopMetal2 text)
``lef/plrx_chip.lef``          abstract of the chip over the seal ring, 45 pins on the 55
                               bond pads (TopMetal2), the supplies on every pad of their net
``lib/plrx_chip_CORNER.lib``   timing model at the slow, typical and fast corners, with
                               early and late arcs at every port
``spef/plrx_chip_CORNER.spef`` parasitics, the kit's extraction scaled by 1.11, 1.0 and 0.89
``netlist/plrx_chip.v``        the final netlist that the sign-off run wrote, and
                               ``plrx_chip.pg.v`` with supplies
``sdc/plrx_chip_MODE.sdc``     constraints of func, shift and mbist with every object
                               resolved, and the source files in ``sdc/source``
``manifest.txt``               SHA-256 of every file above
============================== ===============================================================

The abstract's origin is the southwest corner of the seal ring's box, and its shapes
keep the die's coordinates. Every layer is obstructed over the whole chip except the
bond pads on TopMetal2, which are reached from above.

``make handoff-netlist`` takes the netlist from the sign-off's run folder and fails
unless the hand-off GDS has the checksum of the GDS that the run judged. The MBIST,
scan and reset simulations then run on that copy. The views' own netlist is kept in
``build/views-work`` and proved equal to it, register by register, by ``make
views-equivalence``.

Each corner's Liberty has 82 measured arcs. An output has its maximum delay and, in a
second group of the same kind, its minimum delay. An input has its setup and its hold
against its clock. ``test_mode``, held constant in every mode, has no arc, and
``scan_en`` has its arcs from shift only, since func holds it at 0. The arcs were
measured with the board's driving cells in place. ``rst_n`` is bounded only by a
maximum delay with its hold cut, so it has no hold arc.

``make views-check`` read every view of the release 1.6 build back in
OpenROAD, OpenSTA and KLayout in 32 sessions, and all passed. The LEF's outline
equals the GDS top cell's, (-140, -140) to (2,370.72, 2,370.72) um, and each of the 55
GDS labels lies inside the LEF pin of its name. Placed in a board wrapper, each
model's setup and hold slack lies within 0.047 ns of the flat timing of the netlist
and parasitics at every port and corner, and no model hold figure is later than flat
timing's. The inputs read up to 0.047 ns pessimistic (``spi_cs_n`` hold at the slow
corner) and the outputs agree to the picosecond. That flat timing, with the cell
Liberty revision that the sign-off uses, lies within 0.011 ns of the sign-off's port
timing.

The views use the kit's own cell Liberty, and the sign-off the flow platform's copy,
an older revision. Worst slack of the views' netlist and parasitics at both revisions
(``build/views-check/slack_revisions.txt``):

====== ======== =========== ================= ========== ================
mode   corner   setup, kit  setup, sign-off's  hold, kit  hold, sign-off's
====== ======== =========== ================= ========== ================
func   slow     0.000       0.000             0.319      0.330
func   typical  0.000       0.000             0.185      0.193
func   fast     0.000       0.000             0.101      0.108
shift  slow     0.000       0.000             0.319      0.330
shift  typical  0.000       0.000             0.185      0.193
shift  fast     0.000       0.000             0.101      0.108
mbist  slow     0.000       0.000             0.319      0.330
mbist  typical  0.000       0.000             0.185      0.193
mbist  fast     0.000       0.000             0.101      0.108
====== ======== =========== ================= ========== ================

The setup figures are those of the delay line's latch inputs, which borrow and read 0.
The flip-flop paths were not read apart from them at the kit's revision.

The LLR outputs are timed against ``llr_clk``, so a board model must create that clock
as a generated clock on the chip instance's ``llr_clk`` pin (source ``clk``, edges 4, 6
and 8), not on the board net, or OpenSTA finds no path to the LLR bus. Its arcs assume
the 10 pF board load on ``llr_clk``. The early output arcs carry ``sdf_cond`` so that
OpenSTA keeps both groups, and the models were read in OpenSTA only.

Known limits
============

.. note::

   This section lists what is open in this release. It is brought up to date at
   every release.

* The kit's SRAM views are abstract, so every figure that rests on them (power,
  static drop, the SRAMs' timing arcs) is an estimate.
* In the hand-off timing models, the arc from ``spi_cs_n`` to the chip select's
  synchronizer is timed against ``clk``, and a board wrapper with the func constraints
  reads -20.2 ns of setup on it at the slow corner. The chip bounds that crossing with
  a 28.51 ns maximum delay instead, which the model can't carry, so a board model must
  set the same bound.
* The hand-off views time the cells with the kit's Liberty, which is slower than the
  sign-off's copy by up to 3.5% on small cells at the slow corner. At the kit's
  revision the worst hold slack is 0.101 ns, against 0.108 ns at the sign-off's revision
  on the same netlist and parasitics (see Hand-off views), 1 ps over the 0.10 ns that the
  specification keeps. The flip-flop paths' setup at the kit's revision was not read
  apart from the latch inputs, which read 0.
* A noise-free tone in a deep notch equalizes to within 0.1% of the chain's own
  estimate of its channel, but that estimate is itself 3 to 6% off the true channel
  at 20 and 26 dB down at an input of -12 dBFS rms, because the FFT's output there is
  only tens of steps. The point is therefore off by that much (the reference model's
  notch case, listed as a miss in its tests), and such a tone earns the map that its
  estimate allows.
* The preamble detector tells a real preamble from ten copies of S followed by other
  signal by statistics. It takes such false preambles at the rate that the
  specification gives (Receive chain, Capture and preamble detection), and the real
  frame behind one that is taken is lost. Every single echo of up to half the amplitude
  within the shortest guard interval gave one frame start without noise. Echoes with
  noise, several echoes and false preambles through an echo were not scanned.
* With ``adc_clk`` stopped while the capture FIFO runs, the receiver and RESTART
  still wait for it (design review, DR-24), and only MBIST gives up, after 512 core
  cycles. An ``adc_clk`` slower than about 0.7 MHz also trips that time-out.
* With frames back to back, a threshold set whose frame is detected while the chain
  still runs the frame before is taken when the chain goes idle, and a holding
  register written in that time joins the set.
