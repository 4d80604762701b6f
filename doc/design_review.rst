===========================
Downpour-PLRX design review
===========================

Every fault below was shown with a concrete case worked through the plan or the
specification. DR-1 to DR-11 were found in the architecture before design work
started, DR-12 to DR-16 came with later changes to the specification, DR-17 to
DR-29 come from a review of the specification as it stood at release 1.0, and
DR-30 to DR-35 from a review of the release 1.2 change against the requirements
and the plan, DR-36 to DR-39 from a review of the release 1.3 plan for spare
cells, area recovery and the hand-off views, DR-40 to DR-44 from a review of the
release 1.4 plan for the metal-only ECO, DR-45 to DR-48 from a review of the
plan for the 130 MHz speed grade, DR-49 and DR-50 from faults of the receive
chain found in simulation after release 1.4, DR-51 from faults of the release
1.5 detector found in simulation and in the model's scan, and DR-52 from the
floorplan check of the release 1.6 whole run. A row marked
*fix pending* has no agreed change yet. The last column names the testbench run
or the sign-off step that must show the fault gone. A row is closed only when its run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 42 7 33 12

   * - DR
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - The host raises ``spi_cs_n`` 25 ns after the last bit of a write. The
       request reaches ``clk`` 17.5 to 34.5 ns after that bit, but chip select
       has cleared it, with the held address and data, at about 27 ns, so the
       write is lost or lands as zero at address zero.
     - high
     - Chip select clears only the bit counter, the shifter and ``spi_miso``.
       The request toggle and the held address and data are cleared by
       ``rst_n`` alone. Chip select stays high for at least 50 ns.
     - spi
   * - DR-2
     - The tone pass holds the single port of ``state_ram`` for 822 of its 842
       cycles and the clear pass for 512. A tone read with a fixed turnaround
       returns stale shifter contents about one time in seven, and a host
       write between a tone's read and its write-back is overwritten.
     - high
     - A pending host access takes the next two-cycle tone slot (five per pass
       are budgeted), reads have a 400 ns dummy byte, both sides write only
       their own fields through the bit mask, and the clear pass answers as
       reset.
     - spi, resets
   * - DR-3
     - Tone 200 at 256-QAM. Selecting the grid, slicing, squaring,
       accumulating, comparing eight thresholds and encoding between the state
       read and its write-back takes 10 to 11 ns at the slow corner against
       8.25 ns. A third port access per tone would take the chain to 3,953
       cycles.
     - high
     - The second estimation pass stores the bit loading in ``eq_ram`` beside
       the inverse, so the slicer and the error power run before the state
       read. The state cycle keeps only the add, the compares and the encode.
     - func timing at the slow corner, workload
   * - DR-4
     - MBIST started over SPI in mid-frame. A ``*_BIST_EN`` edge meets an FFT
       bank access about 40% of the time, FIFO port A switches between two
       asynchronous clocks, and the macros are left holding March data, so the
       equalizer multiplies by zero.
     - high
     - MBIST starts only with the receiver disabled and the chain and demapper
       idle, and is refused with a status bit otherwise. FIFO writes stop
       behind a request and acknowledge in ``adc_clk``, every ``*_MEN`` and
       ``*_BIST_MEN`` is low for two cycles around each ``*_BIST_EN`` edge, and
       reception needs ``rst_n`` or a restart afterwards.
     - mbist, MBIST simulation of the final netlist
   * - DR-5
     - ``rst_n`` is released five bits into a command byte. The bit counter
       starts at the sixth bit, every later byte is framed five bits off, and
       ``clk`` executes the misframed request, which can set RESTART or
       MBIST_START.
     - high
     - The SPI domain stays in reset while ``spi_cs_n`` is high or a hold flag
       in ``clk`` is set. ``rst_n`` sets the flag, and ``clk`` clears it only
       after it has seen chip select high. DR-18 shows a window that this
       leaves open.
     - resets, crossings check
   * - DR-6
     - At 53%, (590,000 + 883,096) / 0.53 gives a core of 1,667 um on a side.
       ``eq_ram``, ``state_ram`` and ``pp_ram0`` in one south row take 1,618 um
       of it, which leaves 9 um for two channels and the clock trunk.
     - high
     - ``eq_ram`` moves up the west column to face ``state_ram``, the south
       edge holds only ``state_ram`` and ``pp_ram0`` in its two corners,
       pin-side channels are 80 um, and the core is sized from the placed cell
       area.
     - floorplan check, global route
   * - DR-7
     - Frame 1 has 100 data symbols and tone 200 is at 30 dB. At the first data
       symbol of frame 2 the sum holds 101 symbols of error over a count of 1,
       so the tone reads about 10 dB and gets 2 bits instead of 8.
     - medium
     - The first estimation pass clears the sums, counts and erasure flags
       through the bit mask and keeps both maps, and n restarts at every
       frame.
     - twoframes
   * - DR-8
     - The Liberty views time ``A_DOUT`` of the FIFO macros only from
       ``A_CLK``. With ``A_CLK`` on ``adc_clk``, the at-speed March reads that
       ``clk`` launches are never timed (about 1 ns of real slack), and 64 bits
       show as an unsynchronized crossing.
     - medium
     - FIFO port A takes its clock through a mux that selects ``clk`` in MBIST,
       switched only behind the FIFO stop handshake and fixed by case analysis
       in each mode. In func port A never reads, so its read data is a static
       crossing.
     - mbist timing mode, crossings check
   * - DR-9
     - Data launched on the ``clk`` edge that makes ``llr_clk`` fall has
       8.51 ns, 1.01 ns more than the host's 7.5 ns of setup. Uncertainty and
       5% OCV on about 3.9 ns of unshared path leave 0.1 to 0.4 ns before any
       skew.
     - medium
     - The LLR registers run on ``llr_div`` and ``llr_clk`` comes from a
       falling-edge flop, so the host's edge comes 12.77 ns after launch. That
       leaves 5.3 ns of setup and 3.3 ns of hold before OCV and skew.
     - port budgets on ``llr_data``, ``llr_valid``, ``llr_sos`` at both
       corners
   * - DR-10
     - Banks chosen by the low address bit put both operands of every stage
       with a span of 2 or more in one bank, and the FFT takes 4,442 cycles.
       The split reads of Z[100] and Z[412] also share a bank.
     - medium
     - The bank is the XOR of all nine address bits, which separates every
       butterfly pair and the two words of each load cycle. The split keeps
       two cycles per tone.
     - workload (``SYMBOL_CYCLES``), bank-conflict assertion in every run
   * - DR-11
     - A relative sample-clock offset turns tone 484 by about 3,825 times the
       offset in radians per symbol. At 20 ppm that is 4.4 degrees a symbol,
       while the outer 256-QAM points tolerate about 3.8 degrees.
     - medium
     - None, because the requirements name no tracking unit. The
       specification states the tolerated offset for each constellation and
       frame length, and the testbench channel has no offset.
     - offset sweep of the reference model (``model/clock_offset.py``, model
       document, Clock offset)
   * - DR-12
     - Plan as it was: two tone maps with no owner. ``noise_map`` rewrote the
       map that the host reads and writes, and a host write of the active map
       during a second estimation pass was copied partly old and partly new,
       so the receiver could demap with a map the transmitter never used.
     - high
     - Holds for the plan as it was. Now ``noise_map`` writes only map 1 and
       the host only map 0. Map 0 is copied into the loading in ``eq_ram`` only
       when MAP_COMMIT was set at frame detection, and otherwise the loading is
       kept through the bit mask. DR-17 and DR-20 remain open.
     - twoframes, spi
   * - DR-13
     - Plan as it was: a tone with 0 bits had no slicer levels, so it either
       read as noise-free and got 256-QAM at the next map, or was never
       measured again and stayed off.
     - medium
     - Holds for the plan as it was. Now an axis with no bits slices to the
       origin, so the whole equalized power of a 0-bit tone counts as error,
       and its map 1 entry is updated like any other.
     - erasure, twoframes
   * - DR-14
     - Plan as it was: scan capture was timed in no mode. shift fixed
       ``scan_en`` at 1 and func keeps the domains asynchronous, so a hold
       failure on a capture path from an ``adc_clk`` flop to a ``clk`` flop
       signed off clean.
     - medium
     - Holds for the plan as it was. Now the shift constraints leave
       ``scan_en`` free and time every domain as one clock from the ``clk``
       pad, so capture paths are checked at both corners. Those constraints
       are still being written.
     - shift timing mode, scan shift simulation
   * - DR-15
     - Plan as it was: n counted every data symbol, but hit symbols were not
       accumulated. After 3 hits in 10 symbols the thresholds were scaled by 10
       against 7 symbols of error, so every tone looked 1.5 dB cleaner than it
       was and could take a bit it cannot carry.
     - medium
     - Holds for the plan as it was. Now n counts only the data symbols
       accumulated so far in the frame, and a hit symbol leaves the sums, the
       count and the map unchanged.
     - impulse
   * - DR-16
     - Plan as it was: ``GUARD`` was even and w_1 was rounded down to an even
       sample. A transmitter at G = 265 had to be received with ``GUARD`` at
       264 or 266, so the windows slid one sample a symbol, and at 266 they
       left the 16-sample back-off after 16 symbols.
     - medium
     - Holds for the plan as it was. Now the load realigns the window to any
       sample with a one-sample carry between FIFO words, so odd guard
       intervals and odd frame starts both work. An odd window reads 513
       words in 257 cycles.
     - guardmax (G = 2,047), a frame at G = 265
   * - DR-17
     - ``rst_n``, then RX_ENABLE without a MAP_COMMIT, then a frame. The clear
       pass writes only ``state_ram``, the first estimation pass leaves bits
       31:28 of ``eq_ram`` alone and the second rewrites them only on a commit,
       so the slicer and the LLR count read power-up contents (0 to 15 bits a
       tone). The model and the RTL part at the first data symbol, and a
       four-state simulation would show ``llr_data`` unknown.
     - high
     - Fixed. ``rst_n`` and every restart set MAP_COMMIT, so the first frame
       copies map 0 (zero after the clear pass) into the loading before any
       data symbol uses it.
     - resets, four-state reset simulation
   * - DR-18
     - After ``rst_n`` the ``clk`` side samples ``spi_cs_n`` high 1 ns before
       the host lowers it. The hold flag clears 2 to 3 cycles later (17 to
       26 ns), when chip select is already low, and at 20 MHz with a
       half-period lead the first rising ``spi_sclk`` edge comes 25 ns after
       chip select falls. The SPI reset then ends within a few ns of that
       edge, and the bit counter and the shifter can resolve it differently.
       A read of CTRL whose first bit is counted but not shifted in decodes as
       a write, and with MOSI high through the dummy and first data byte it
       writes 0xFFFF to CTRL at bit 40.
     - medium
     - Settled as a host rule: chip select stays high for 50 ns after
       ``rst_n`` rises before the first transfer, which covers the flag's
       three cycles. The hardware keeps the race for a host that breaks it.
     - resets (chip select falling in each cycle of the flag's synchronizer)
   * - DR-19
     - The host writes 15 into map 0 of every tone and commits. Nothing limits
       the 4-bit field to 8, so 411 tones carry 6,165 LLRs, 3,084 bytes or
       6,168 core cycles a symbol, against 6,054 at G = 264. The demapper
       falls 114 cycles further behind with every symbol, and from about the
       45th symbol the chain overwrites a ping-pong buffer that is still being
       streamed.
     - medium
     - Fixed. A map 0 write above 8 stores 8.
     - spi
   * - DR-20
     - Back-to-back frames at G = 264. The next frame clears the sums about
       100 us after the last data symbol and rewrites map 1 from about 200 us
       on, while reading map 1 of 411 tones at 20 MHz takes 411 x 2.45 us =
       1.0 ms, so about four fifths of the entries the host reads come from
       the new frame after 1 to 16 symbols. Within one frame the 26-bit sum
       is read as two 13-bit fields, and a data symbol between the two reads
       turns 8,191 into 8,192, which the host assembles as 16,383.
     - medium
     - Settled as a host rule: a consistent map is read while RX_ACTIVE is 0.
       A frozen copy of map 1 is not built.
     - backtoback, spi
   * - DR-21
     - A frame is at data symbol 10 of 16 and the host writes
       ``FRAME_SYMBOLS`` = 5. Nothing says when frame control reads the
       register, so the frame may end at once, after 16 symbols, or run on
       until its count wraps. ``GUARD`` written in mid-frame moves the later
       windows, and a ``TONE_THR`` write during a tone pass changes the
       thresholds mid-symbol unless the products are latched. The model and
       the RTL may pick differently.
     - medium
     - Fixed in the specification. ``GUARD``, ``FRAME_SYMBOLS`` and
       MAP_COMMIT are taken at frame detection, ``IMP_COUNT`` at the end of
       each load and the thresholds at the start of each tone pass.
     - spi, long
   * - DR-22
     - Input at -12 dBFS rms (rms 512) gives about 286 per tone after the
       split (0.56 times the rms). A tone faded by 20 dB has \|H\| = 29, whose
       inverse 2^18 / 29 = 9,039 is beyond the 14 bits of G, so G stops at
       8,191 and the noise-free tone is equalized 9% low, which moves the outer
       256-QAM levels across a boundary. At 26 dB (\|H\| = 14) the gain is
       0.44, and a noise-free BPSK tone reads p = 1,251 a symbol, above
       ``TONE_THR2``, so it is held to 1 bit. A whole signal at -31 dBFS rms
       puts every tone near \|H\| = 32, while the detector still accepts a
       preamble at an rms of 32 (W = 64).
     - medium
     - Fixed in release 1.2. G is stored in block floating point, two 12-bit
       mantissas and a 4-bit exponent with a bias of 8, which covers \|H\|
       from 1 to 28,963 (specification, Tone pass).
     - twoframes (the notch case), impulse (the faded case), model tests
   * - DR-23
     - A full-scale square wave at 6.25 MHz (tone 256, samples +2,047,
       +2,047, -2,048, -2,048) through both estimation symbols gives X =
       (16,380, -16,380). H1 saturates at 14 bits and the second symbol does
       not, so H = (12,286, -12,286) and D = 301,891,592, at least 2^28, and no
       shift s of 0 to 27 brings D into [2^27, 2^28).
     - low
     - Fixed in the specification: s = 0 and R = floor(2^43 / D) when D is
       at least 2^28, as the model and the RTL do.
     - resets (tone 256 near full scale after a RESTART)
   * - DR-24
     - The front end stops ``adc_clk`` while RX_ENABLE is 1, and the host
       clears RX_ENABLE and writes RESTART. Frame control waits for an
       acknowledge from the ``adc_clk`` side that never comes, so CLEAR_BUSY
       stays 1 and every tone read returns 0x8000 until ``adc_clk`` runs again
       or ``rst_n``. An MBIST start waits the same way on the FIFO stop.
     - low
     - Settled in the interface: RESTART and MBIST need ``adc_clk`` running.
     - mbist (RESTART and MBIST_START with ``adc_clk`` stopped)
   * - DR-25
     - The host writes RESTART while MBIST runs. Nothing says it is refused,
       so the clear pass can drive ``state_ram`` while ``*_BIST_EN`` is high or
       in the guard cycles around its edge, against the datasheet rule of
       DR-4. RX_ENABLE written during MBIST is equally open.
     - low
     - Fixed. RESTART and RX_ENABLE writes are ignored while MBIST runs.
     - mbist
   * - DR-26
     - A write of 1 to FIFO_OVERFLOW in the cycle in which a new overflow
       arrives, a write to ``SYMBOL_CYCLES`` in the cycle in which a chain time
       is recorded, MAP_COMMIT written in the cycle in which the copy clears
       it, and a CTRL write with bit 3 at 0 while a commit is pending. None
       has a stated outcome, which the requirements ask for wherever requests
       meet.
     - low
     - Fixed in the interface: the event wins over the clear, and a write of
       0 to MAP_COMMIT does nothing.
     - spi
   * - DR-27
     - An interferer at tone 96 (2.34 MHz) repeats every 64 samples, so with
       an rms above 32 it arms the detector. The armed state has no time-out,
       and when the interferer stops, the first sample with C(n) < 0 marks a
       frame start. Frame control then spends 2 + ``FRAME_SYMBOLS`` symbols
       (up to 13 ms at G = 264) on a frame that is not there, and misses the
       real ones.
     - low
     - Fixed. An armed detector disarms 5W/8 samples after its last plateau
       sample, and a candidate becomes a frame start only when 2C / (E + P) at
       lag 128 falls below -1/2 within 96 samples, which the negated copies give
       and other signal after ten copies of S seldom does (DR-51). The rejection
       is statistical, at the rate that the specification gives (Receive chain,
       Capture and preamble detection).
     - preamble (the preamble and falsepreamble cases); the model's echo scan
   * - DR-28
     - The LFSR x^9 + x^5 + 1 of the reference pattern can be read with the
       new bit 8 as bit 0 XOR bit 5 or as bit 0 XOR bit 4. From all ones at
       tone 74 the two first differ at tone 87, where the sign of H flips
       between a model and an RTL that read it differently. D = 128 - W/2 is
       not an integer for an odd ``CORR_WINDOW``, which the sizing step may
       choose.
     - low
     - Fixed in the specification: the shift register is written out, and
       ``CORR_WINDOW`` is even.
     - preamble, every run against the model
   * - DR-29
     - The interface says ``llr_clk`` runs whenever ``clk`` runs and that the
       LLR lines change on its falling edge. ``rst_n`` clears every register
       and ``chain_clear`` clears ``llr_out``, so ``llr_clk`` stops for a
       restart's 530 cycles and the phase of ``llr_div`` afterwards is not
       stated. The lines in fact change 4.26 ns before ``llr_clk`` falls, in
       the middle of its high phase (DR-9).
     - low
     - Fixed in the interface. ``llr_clk`` stops only during ``rst_n`` (the
       LLR output is not on ``chain_clear``), and the launch and sampling
       edges are given as they are.
     - resets, port budgets
   * - DR-30
     - H = (255, 16) gives D = 65,281, s = 12 and R = 32,895. H.r x R =
       8,388,225 has its leading one at bit 22, so the shift is 12 and
       2,047.91 rounds to 2,048, which a 12-bit signed mantissa holds as
       -2,048. A transmitted p = 1 then reads Y = (-1,016, -128), and every
       LLR of the tone goes out at full weight with the wrong sign. About 0.03%
       of H values between 100 and 500 do this.
     - high
     - Fixed. A rounded mantissa of +2,048 is normalized again to 1,024 with
       e + 1, in the model and the RTL, so a mantissa never wraps.
     - model sweep, tone unit bench, resets (H = (255, 16))
   * - DR-31
     - Frame F1 is detected with MAP_COMMIT = 1 and its second estimation
       symbol is loaded. While that symbol's FFT and tone pass run, the host
       clears RX_ENABLE. F1 counts as dropped before its copy ends, so the
       flag goes back into MAP_COMMIT while the copy of map A completes. The
       host stages map B without a commit and enables again, and F2 copies B
       while the transmitter still uses A. One write gave two copies.
     - high
     - Fixed. The flag passes to the tone pass when the second estimation
       symbol's load begins, and only a drop before that load puts it back.
     - short (RX_ENABLE cleared in each phase of F1)
   * - DR-32
     - With the flag cleared at detection, CTRL bit 3 falls about 16,000
       cycles before the copy ends. A host that polls it and then writes map B
       lands about 62 writes before the copy reaches tone 74, so F1 runs with B
       on tones 74 to about 136 and A on the rest.
     - medium
     - Fixed. CTRL bit 3 reads 1 while MAP_COMMIT, the frame's flag or the
       tone pass's copy is pending.
     - short (map writes from the first 0 of CTRL bit 3)
   * - DR-33
     - The front end stops ``adc_clk`` while RX_ENABLE is 1, and the host
       clears RX_ENABLE. MBIST_START is accepted and would time out with
       NEED_RESTART set, and the RESTART that follows waits for the same
       acknowledge (DR-24), so tone reads return 0x8000 until ``adc_clk`` runs
       or ``rst_n``, and the clear pass would erase map 0 and the statistics,
       which MBIST never touched.
     - medium
     - Fixed. The time-out touches no macro and leaves NEED_RESTART as it was,
       so the tone state stays readable. The receiver and RESTART still wait
       for ``adc_clk``.
     - mbist (``adc_clk`` stopped with the receiver enabled, dropping and
       disabled)
   * - DR-34
     - H = (H1 + X r + 1) >> 1 with H1 at 14 bits and X at 16 bits reaches
       +-20,480 a component, not +-8,191. DR-23's case H = (12,286, -12,286)
       gives G = (10.67, 10.67), which needs e = -1 with a bias of 6, and H =
       (-20,480, -20,480) needs e = -2. A 4-bit e wraps -1 to 15, and the
       equalizer shift turns negative.
     - high
     - Fixed. The bias of 8 is chosen over \|H\| from 1 to 28,963. Only
       \|H\| = 1 lies beyond the range, where the mantissa is clamped.
     - model sweep, resets (tone 256 near full scale after a RESTART)
   * - DR-35
     - Nine SPI writes take about 18.5 us (2,168 cycles). A threshold update
       in mid-frame straddles a tone pass start about 36% of the time, and
       that pass uses a mix of old and new thresholds, even with each register
       copied whole.
     - medium
     - Fixed. The thresholds are written into holding registers, and
       THR_COMMIT, taken at frame detection as MAP_COMMIT is, moves them into
       the working registers in one cycle. ``rst_n`` and RESTART set it.
     - twoframes (thresholds written across a pass start, without and with
       THR_COMMIT)
   * - DR-36
     - The placement stage fails on every pin that its setup check lists. The
       33 spare ``sg13g2_dfrbp_1``, whose clocks are tied low, are listed as
       unclocked registers, so ``make place`` and every landing's CI fail.
     - high
     - Fixed. The check drops the spare flops' clock pins by name, with a
       written reason, and fails unless exactly one pin a group was dropped.
       The flops' data and reset pins, behind no clock, are not listed.
     - ``make place`` on the layout with spares, and ``make
       check-untimed-test`` (one unclocked flop outside the spares fails it)
   * - DR-37
     - An ECO that joins a spare input to a driver up to about 177 um away may
       need antenna repair. A new diode changes the base layers, which a
       metal-only ECO must leave frozen, and a jumper is not always enough.
     - medium
     - Fixed. Each group holds two unconnected ``sg13g2_antennanp`` diodes,
       named and kept like the other spares. The ECO routes with diode
       insertion off and mends an antenna with a jumper or those diodes.
     - the spare table of the specification (two diodes in every group), and
       the ECO of the next functional change
   * - DR-38
     - The hand-off netlist was a separate write of the views, which no
       sign-off check read, so its checksum matched nothing that the sign-off
       judged.
     - medium
     - Fixed. The hand-off netlist is the sign-off run's own final netlist,
       copied from its run folder after the run, beside the checksum of the
       GDS that the run judged. The MBIST, scan and reset simulations run on
       it, and the views' own netlist is proved equal to it.
     - ``make handoff-netlist`` and ``make views-equivalence`` in the release
       1.3 whole run (manifest and run record)
   * - DR-39
     - The area recovery removes buffers at placement and again after routing.
       The remove command with an empty or unmatched argument removes every
       buffer, the clock tree too, and the routed chip then has no tree.
     - high
     - Fixed. A removal names each buffer, checks that each is found and on no
       clock net, refuses an empty list, and counts the clock buffers before
       and after.
     - the recovery lines of the tree and ECO stages' logs in the release 1.3
       run record, and the clock check on the 1.3 layout
   * - DR-40
     - The ECO adds a pin on ``mbist_done`` and moves one off the busy net.
       Both run from the MBIST controller to the register file, busy also to
       every memory enable, over the FFT banks on Metal4 and Metal5. Routed
       again on Metal1 to Metal3, such a net loses its Via3 and Metal4
       segments, so the frozen layers change, and it detours about 1.8 mm.
     - high
     - Fixed. A touched net keeps its wiring. Only the branch that served the
       moved pin is cut, back to where it joins the rest, and new stubs on
       Metal1 to Metal3 join the new pins to existing shapes of the nets near
       the register file. Every other net is held as fixed shapes while the
       stubs are routed, and the join fails if a held shape moved.
     - ``[frozen]`` with the layers from Via3 up and the per-layer GDS compare
       in the release 1.4 whole run
   * - DR-41
     - ``spi_rdata[3]``'s D depends on busy through the STATUS value and
       through ``tone_valid``, which selects the 0x8000 reply for all sixteen
       bits and feeds ``host_req``. A cut rule of "the first pin that serves
       only the read path" can take that select. An OR there changes the tone
       reply, leaves STATUS bit 3 as it was, and fails equivalence.
     - high
     - Fixed. The cut is the one pin on the busy net or its inverse whose
       logic reaches ``spi_rdata[3]``'s D and no other register. The patched
       cone is proved against the patched RTL's synthesis before routing, and
       the proof fails with the OR placed on the shared select.
     - the ECO stage's cone proof and ``make eco-cone-test``, and the
       sign-off's ``equiv`` and ``rtl`` with the fault
       ``eco_or_on_reply_select``
   * - DR-42
     - The interface stated the acceptance of ``RX_ENABLE``, RESTART and
       ``MBIST_START`` through ``MBIST_BUSY``. After the ECO a STATUS read at
       M shows BUSY 1 while a RESTART at M is accepted. The plan also said a
       tone-state access at M returns 0x8000, but after a time-out nothing was
       touched and the RTL serves it.
     - medium
     - Fixed. The interface states acceptance by edge (busy from S + 1 to
       M - 1), with the STATUS bit only reporting, and gives the tone reply at
       M for each end: 0x8000 after a run, served after a time-out.
     - the STATUS unit test at M for both ends, and the top-level
       testbench's STATUS sweep
   * - DR-43
     - Only an eight-digit prefix of the 1.3 DEF hash was kept, and the fill
       and seal ring are made in the GDS, whose file hash holds header dates.
       A machine whose fill differs would rebuild another base while the DEF
       check and a 1.3-against-1.4 compare still pass.
     - high
     - Fixed. The full DEF SHA-256 and a date-free digest of every GDS layer
       of the 1.3 sign-off GDS are committed. The ECO stage stops unless the
       rebuilt base matches them, and the ECO's GDS may differ from them on
       the planned masks only.
     - the ECO stage's base check, ``make eco-layers-check``, and ``make
       eco-layers-check-test`` (a box on Metal4 or Activ fails it)
   * - DR-44
     - The placement's setup check, the scan stitcher and the dead-cell removal
       sit in layout scripts that every stage hashes, so changing them to
       count spares by connectivity would rebuild the base with other scripts.
       Under the plan's rule the tie cells and the unconnected diodes would
       count as used, 165 of 495 cells.
     - medium
     - Fixed. The base build and its scripts stay. Only the scripts that read a
       layout (the equivalence job's stripping, the clock check, the spare
       table and the scan trace) decide by connectivity, and a tie cell that
       drives only unused spare inputs, or a diode on no net, counts as
       unused.
     - the spare counts on the base (495) and on the ECO'd chip in the release
       1.4 run record, and ``make check-spares-test``
   * - DR-45
     - ``find_clear_end`` probes first 150 cycles after RESTART. The RESTART
       write ends 50 ns after chip select rises and a read's request leaves
       24 x 50 - 25 = 1,175 ns ahead, so the probe needs 150 x T above
       1,225 ns, that is T above 8.17 ns. At 7.69 ns the runs ``spi`` and
       ``resets`` stop with "bench could not place a tone access 150 cycles
       after RESTART", and a locked testbench could never be mended.
     - high
     - Fixed. Every count of ``clk`` cycles and every time in the testbench
       that was chosen for 8.51 ns follows the period given by
       ``+period_ns``, with the stimulus and checks at 8.51 ns as they were.
       The twelve runs pass at 8.51 and 7.69 ns before the testbench is
       locked.
     - the twelve runs at 8.51 and 7.69 ns on the release 1.3 RTL and the
       patched copy (``make bench-periods``, in CI), and the sign-off's
       function checks of both configurations at 8.51 ns
   * - DR-46
     - Release 1.3's worst slow setup is +0.855 ns with the flow platform's
       copy of the kit's Liberty, which the sign-off uses, and +0.631 ns with
       the kit's own newer revision, which the hand-off views use. At 7.69 ns
       that is about +0.06 ns and -0.16 ns, a grade signed off on the older
       models while its own views show it failing.
     - high
     - The grade is closed at the worse of the two revisions, setup and hold
       at least 0 at both with an aim of +0.10 ns. A census of a placed trial
       names every path class under +0.10 ns at either revision before any
       fix.
     - the path census at both revisions (runs, speed grade census); the
       views' read-back at both revisions in the grade's release run
   * - DR-47
     - The sign-off's lock check wants an equal copy of every locked file. At
       the release 1.4 commit the grade's limits and the locked testbench do
       not exist yet, so a sign-off re-run there fails ``lock``, and with the
       ECO's configuration removed at the head, "release 1.4 stays signed off
       from its commit" is not true as written.
     - medium
     - Fixed. Older releases are rebuilt from their commits, and their
       verdicts are those recorded in ``runs/``. A re-run at an old commit
       fails the lock check alone, because the lock holds files added later,
       and a later ECO on the release 1.3 masks starts from a branch at the
       release 1.4 commit.
     - README and the integration notes, read at release
   * - DR-48
     - With the setup uncertainty written as 3% of a period variable,
       0.03 x 7.69 = 0.2307 ns lies under the locked 0.231 ns (0.2553 under
       0.256 at 8.51 ns, 0.5106 under 0.511 on the LLR clocks), and the
       ``sdc`` check fails in both configurations. Synthesis and layout read
       the flow's constraints, which no sign-off mode sets, so a default of
       8.51 ns would repair the grade's layout for 117.5 MHz.
     - high
     - Fixed. The constraints take the period and every setup uncertainty
       from variables, with no default. Each configuration's modes set them
       to the specification's figures, make sets the same for synthesis and
       layout (``GRADE=130`` for the grade), and every bound of one ``clk``
       period is derived from the period.
     - the sign-off's ``sdc`` check in both configurations, and the census
       trial's constraints as read
   * - DR-49
     - A preamble sent without noise through y[n] = x[n] + 0.3 x[n - 64], an
       echo 10.5 dB down and well inside the guard interval, has its last
       plateau sample at 651 and its first C(n) < 0 at 690 at W = 76, 39
       samples later. The detector disarms there after W/2 = 38 samples, so no
       frame is ever found on that static channel. At W = 76 nine single echoes
       of gains up to 0.5 and delays up to 64 samples are missed this way. A
       false preamble can fall as fast as such a real one (39 samples in the
       preamble case), so a longer time-out alone would take it.
     - high
     - Fixed. The time-out is 5W/8, and a candidate is confirmed by the
       correlation at lag 128 (DR-51). The samples reach the FIFO 96 samples
       after their sums, so the flag still goes with n_s. At every supported
       window (even, 44 to 96) every single echo of gain up to 0.5 at delays 1
       to 264 gives exactly one frame start.
     - preamble (the echo case); the correlator unit test (the echo stream at
       W = 32, 64 and 96); the model's echo scan (runs, false preambles and
       echoes at lag 128)
   * - DR-50
     - Two one-symbol frames at G = 264. The first frame's last window starts
       on the second sample of a FIFO word, so its last sample x[e] is the
       first sample of a word. The next preamble begins at e - 677 and puts
       n_s at e + 1, the second sample of that word. Frame control returns to
       the search after the last window's last pop and starts at the next word,
       so that flag is never read and the second frame is lost.
     - medium
     - Fixed. After an odd-aligned last window the search reads the frame-start
       flag of the second sample of the last word loaded.
     - preamble (the adjacent case)
   * - DR-51
     - The release 1.5 detector confirmed a candidate when C(n) at lag 64 rose
       by more than E/4 above its lowest value within 96 samples. Over data-like
       signal C(n) wanders by about E / sqrt(W), so the rise comes by chance:
       the false preamble of the model's scan seed 1005 (ten copies of S, three
       data-like symbols, 30 dB) rises by 0.34 E at W = 76 and is taken, and the
       real frame right after it falls inside the false frame's windows and is
       lost. Of 300 such false preambles it took 10 at W = 76, 16 at W = 64, 123
       at W = 32, where release 1.4 took 0, 0 and 48. At W = 96 the window no
       longer fits inside one negated copy, and through y[n] = x[n] + 0.5
       x[n - 64] C(n) stays positive past the time-out: 13 single echoes lost.
     - high
     - Fixed. The correlation, E and the new P are taken at lag 128, where each
       sample of the negated copies pairs with its copy of S for 128 samples,
       and the candidate is confirmed when 4C < -(E + P) at it or within 96
       samples. Through any single echo of gain up to 0.5, 2C / (E + P) reaches
       -0.6 or less there. Model scan: no echo lost at any even window from 32
       to 96; false preambles taken at the specification's rate, fewer than by
       the release 1.4 rule at every supported window. The supported windows are
       44 to 96, where every case passes. The delay line grows from 140 to 204
       stages at W = 76 (see DR-52 for its area).
     - preamble (the falsepreamble case: on the release 1.5 RTL ``BENCH FAIL
       falsepreamble: LLR byte 1 is 000, expected 097``); the correlator unit
       test's echo stream at W = 96; the model's echo scan
   * - DR-52
     - The lag-128 delay line of DR-51 holds 128 + W samples of 12 bits, 2,448
       flip-flops at W = 76, and the layout makes each a scan flop of 63.5 um2.
       In the first release 1.6 whole run the routed utilization was 55.86%, above the
       floorplan check's window of 51 to 55% on the frozen core. Plain flops for
       the line's shift registers, each lane a piece of scan chain, do not help:
       a flop-to-flop link without the scan multiplexer misses the 0.10 ns hold
       aim by about 0.03 ns, and the hold repair put a delay cell on nearly every
       link (55.77% routed).
     - medium
     - Fixed. The line keeps its taps in registers and the samples between them
       in rings of latch words with reset, 27.2 um2 a bit. A word opens for the
       high phase of ``adc_clk`` at an advance, takes the sample launched at that
       edge, and is never read while it opens. The latch words are on no scan
       chain.
     - the floorplan check on the routed design (``make check-floorplan-final``);
       the correlator unit test (C, E and P sample for sample); preamble

Budgets rechecked
=================

These cases were worked by hand against the specification as it now stands and
showed no fault. They rest on the cycle and pipeline figures that the
specification gives, not on a simulation.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - check
     - worked case
     - figure
     - limit
   * - chain time
     - 257 load cycles at an odd start, 2,394 FFT, 842 tone pass, 10 host,
       50 control
     - 3,553 cycles
     - 4,000
   * - host accesses in one tone pass
     - a write is 40 clocks plus 50 ns of chip select high at 20 MHz, 2.05 us,
       and the pass lasts 7.17 us
     - 4 at most
     - 5 budgeted
   * - tone read before the data byte
     - request toggle seen after 3 ``clk`` edges, 1 cycle in ``reg_file``, up
       to 2 cycles to the next slot, the state read at most 19 cycles behind
       the slot (the 20-cycle fill), 3 cycles of read and hold, 13 ns back
       into ``spi_sclk``
     - about 250 ns
     - 400 ns
   * - LLR eye at the host pins
     - host edge 12.77 ns after launch and 4.26 ns before the next one, against
       7.5 ns of setup and 1 ns of hold
     - 5.3 ns and 3.3 ns of margin
     - OCV and skew must fit in it
   * - FIFO fill
     - a window of 512 words plus 27 that arrive during its load. The chain is
       free at most 4,000 cycles after the load starts, before the next window
       is complete at any G from 264
     - 539 words
     - 1,024
   * - FFT range
     - loaded components are at most 16,384, and each stage keeps the complex
       magnitude at most 23,170
     - no saturation
     - 32,767
   * - error power and sums
     - \|e\| is at most 2,048, so p is at most 131,072, and 255 symbols sum to
       33,423,360
     - fits 26 bits
     - 2^26
   * - threshold products
     - 65,535 x 255
     - 16,711,425
     - below 2^24
   * - state update
     - read in t, data in a flop in t + 2, add, eight compares and encode in
       t + 2, write in t + 3
     - one cycle of logic
     - 8.25 ns

The tone-read row holds only while the ``state_ram`` access sits inside the
20-cycle fill of the tone pass, a bound that the specification implies through
the cycle table but does not state. A second estimation pass with a deep
reciprocal pipeline can take longer than 842 cycles, which the 4,000-cycle budget
absorbs.
