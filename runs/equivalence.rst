===================================
Equivalence of the placed netlist
===================================

``make equivalence`` now proves the placed netlist equal to the RTL in about 12 s,
with the reference written in the same run. The netlist is ``place.v`` of
``make place`` as the layout wrote it, with ``CORR_WINDOW`` = 76: 6,095 scan flops
in four chains, four lockup latches and the scan outputs gated by scan enable. The
earlier job gave no answer after 1,315 s of its 30-minute budget. The runs below
were made with ``run_equivalence`` of ``tools/tools.mk`` at 3 threads, on copies of
the netlists and of the synthesis stages taken from one build, because placement was
being run again at the time. The checker's own lines are in ``tools/equivalence.rst``.

Cause
=====

The RTL leaves one value open. ``demap`` reads ``queue[queue_head]`` with a two-bit
head into a three-entry queue, and the reference writes the read at head 3 as x, as
it does for the default arms of a few full cases. The job asked the netlist to match
every value of such an x. The relation between the registers that the checker builds
also covers states with the head at 3, which no run from reset reaches because the
head wraps from 2 to 0. No relation could hold there, so the search ran until its
budget was spent. The 36 points that it could not close were all demap registers
behind ``head_word``, in the old job and in ours.

Fix
===

The job now takes an x of the reference as a don't care, which is what the
reference writer asks for wherever it reports one. The three-state and analog pad
models are left out, because a z is refused in that setting, and the corner and
filler pads are ignored since they hold no logic. The budget is 600 s.

The netlist is no longer edited. Since the stitch gates each scan output with scan
enable, the outputs stay low outside shift as the RTL's do, so they are compared like
any other port and the reference keeps them. The lockup latches only drive scan
inputs, which are unused with scan enable held at 0. The layout's own copy for the
check (``place_equivalence.v``, without scan outputs and with the latches bridged)
is not needed any more, and the final job refuses it because it lacks the scan
output port.

============================== =============================== ===============================
                               before                          after
============================== =============================== ===============================
netlist                        layout copy, latches bridged    ``place.v`` as written
scan outputs                   left out of both designs        compared
x in the reference             every value must match          don't care
budget                         1,800 s                         600 s
result                         no answer after 1,315 s         equivalent in 12 s
============================== =============================== ===============================

Registers paired by name
========================

The reference only looks unnamed. Each register there is a word cell with a made-up
name such as ``_3307_``, and its RTL name stays on the output wire. The checker pairs
by that wire and reports the cell. On the synthesized netlist the pairing held for
all but 102 bits: 10 that synthesis removed as unread, and 92 registers that reset
to 1, which the netlist stores inverted because the kit's plain flops have a clear
and no set. Synthesis already keeps registers one to one (the register record lists
6,003 bits kept as they are and 92 kept inverted). The checker pairs a register with
its complement only where every clock and clear comes straight from one input
through buffers and clock gates, and the test clock and reset muxes in ``clk_rst``
do not. So the proof keeps the registers free. It still compares all outputs and
macro input pins from reset on. Pairing would need those 92 registers in a flop with
a set, which in this kit is only the scan flop with set and clear, and the scan swap
would then have to handle it. Splitting the design by unit was not needed.

Attempts
========

================================ ============================= ========= ====== ==========================
netlist                          job                           time      exit   outcome
================================ ============================= ========= ====== ==========================
synthesized, window 64           paired                        209 s     2      unpaired registers
synthesized, window 64           paired, complement allowed    0 s       4      needs plain controls
synthesized, window 64           same with plain controls      1 s       3      clock mux not plain
synthesized, window 64           free, only moved registers    22 s      2      registers were not moved
synthesized, window 64           free                          418 s     1      differs at ``B_REN``
synthesized                      free                          1,030 s   2      budget, demap points
synthesized                      free, x as don't care         0 s       4      z in the pad models
synthesized                      same, pad models cut          9 s       0      equivalent
synthesized                      paired                        60 s      2      942 points, inverted flops
placed, scan outputs left out    no cells ignored              0 s       2      corner pads unpaired
placed, scan outputs left out    corners ignored               1 s       3      corner models still read
placed, scan outputs left out    corner models dropped         10 s      0      equivalent
placed, layout copy              same                          11 s      0      equivalent
``make``, placed, outputs out    same, with reference          12 s      0      equivalent
``make``, layout copy            same, with reference          55 s      0      equivalent
placed with gated scan outputs   all ports compared            10 s      0      equivalent
``make``, placed, final job      with reference                12 s      0      equivalent
``make``, synthesized, final job with reference                12 s      0      equivalent
``make``, earlier placement      final job                     66 s      1      differs at ``scan_out[0]``
``make``, layout copy            final job                     0 s       3      no scan output port
================================ ============================= ========= ====== ==========================

The rows at window 64 compared, by mistake, a netlist of the earlier window with the
RTL at 76. The free job found that difference at ``fifo_ram1`` (exit 1). The earlier
placement is the one from before the scan outputs were gated, whose chain ends reach
the pads outside shift. We keep both as real differences caught. Four setup errors
of our own (exit 4), such as a key that needs free registers in a paired job, are
not listed.

Planted faults
==============

Each fault is one cell changed in a copy of the netlist. A pass would have been a
failure of the check, and none passed. The first four rows use the final job on the
placed netlist with gated scan outputs. The synthesized rows compare all ports, and
only the second of them holds scan enable at 0. The other placed rows leave the scan
outputs out.

===================================== =========== ========= ====== =======================
fault                                 netlist     time      exit   found at
===================================== =========== ========= ====== =======================
noise map NOR2 made an OR2            placed      56 s      1      ``state_ram`` address
D and SCD of that flop swapped        placed      98 s      1      ``state_ram`` address
scan output gate AND2 made a NAND2    placed      59 s      1      ``scan_out[0]``
FFT coefficient NAND2 made an AND2    placed      492 s     2      no trace
same                                  synthesized 72 s      1      ``fft_ram1`` data
same, scan enable held at 0           synthesized 292 s     2      no trace
same                                  layout copy 865 s     2      no trace
demap inverter made a buffer          placed      758 s     2      gate named, no trace
placement buffer made an inverter     placed      495 s     2      gate named, no trace
===================================== =========== ========= ====== =======================

A fault deep in the datapath ends without an answer rather than with a trace. With
scan enable held at 0 the clock gates of the FFT and demap stay shut until a frame
has been found, and the search for a trace does not get that far. The same FFT fault
gives a trace 12 steps long once scan enable is left free, which opens the gates.
CI fails on either exit.

Not checked
===========

Glitches on clocks and resets and the crossings between the three clocks are not
looked at, since the design has several clocks. Scan shift is not covered because
scan enable is held at 0, and the SRAMs are compared at their pins. Registers are
free, so the proof says nothing of which flop holds which RTL bit. The clock tree
and routed netlists have not been proved yet.
