# Downpour-PLRX

Downpour-PLRX is a broadband power-line OFDM receiver for smart meters in IHP
SG13G2 at 117.5 MHz. It takes 12-bit samples at 25 MS/s from the meter's analog
front end, finds each frame with a preamble correlator, demodulates 1,024-point
symbols with up to 411 active tones (FFT, channel estimate and equalizer, slicer,
per-tone noise statistics and tone maps) and streams 4-bit LLRs to the host on an
8-bit bus with a forwarded clock. The host configures the chip and reads the tone
maps over SPI. The chip is one flat level, `plrx_chip`: 55 pads, eight SRAM
macros and about 32,000 standard cells.

![The bonded chip](runs/chip.png)

Release 1.1 is **signed off**. It is the bonded chip: the core's layout is release
1.0's, byte for byte in its routed DEF, with a bond pad in front of each of the 55 pad
cells and the seal ring moved out to enclose them. The die is 2,230.72 um square and
the chip measures 2,510.72 um square over the seal ring. A clean checkout of commit
`212eb87`, rebuilt by `make signoff` beside the locked limits, gives `SIGNOFF PASS` on
`plrx_chip` in the whole sign-off run (29 passed, the lock compared too) and in the
release run (`--release`, 30 passed) (runs, Whole run, release 1.1). Every figure below comes from that build unless a row
names another run. Release 1.0 stays buildable from commit `2e91616`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.51 ns at the slow corner, 5% OCV, 3% uncertainty | setup +0.878 ns, hold +0.140 ns, every mode and corner | whole sign-off |
| chain time per symbol | at most 4,000 core cycles | 3,472 (`bench_symbol_cycles`) | whole sign-off, workload run |
| cells | about 32,000 | 32,077 logic cells (`CORR_WINDOW` = 76) | whole sign-off; runs, Sizing |
| utilization | 53%, square core | 53.28%; core 1,728.48 x 1,727.46 um, die 2,230.72 um, chip 2,510.72 um over the seal ring | whole sign-off; `make finish` |
| clock skew | 0.6 ns | 0.578 ns; the project's check reads at most 0.560 ns in every mode | whole sign-off; `make check-clock` |
| insertion delay | 3.5 ns from the pad | 3.368 ns | whole sign-off |
| clock trunk | Metal4 and Metal5 at twice minimum width and spacing | 0.400 um wide, 0.420 um spacing, every segment | `make check-clock` |
| routing | Metal1 to Metal5, no violation | 0 overflow, 0 router violations, 0 antennas; the strict antenna deck finds no marker in 31 rules | whole sign-off; `make strict-antenna` |
| static IR drop | 1.6% per rail at the workload | VDD 0.373%, VSS 0.434% (estimate, abstract SRAM views) | whole sign-off |
| EM | 33.6% of the LEF DC limit at the workload | worst followpin 56.3% margin, worst strap 69.8%, worst via array 87.3% | `make check-em` (runs/em-ir-report.txt) |
| DRC and LVS | no marker | pass, main rules and density, on the bonded GDS; the kit's extra rules, with the Pad and Passiv rules, pass too | whole sign-off; `make extra-drc` |
| bond pads | one on each of the 55 pads | 55 of 70 um with 65.8 um openings, smallest pitch 89 um, 30.7 um from the seal ring | `make finish`; integration notes, Bond pads |
| power at the workload | | 42.9 mW (estimate, abstract SRAM views) | whole sign-off |
| scan | four chains within one flop | shift passes end to end on the final netlist | `make check-scan` |
| reset | no control output unknown after reset | pass, four states, final netlist | `make check-reset-layout` |
| MBIST | all eight macros pass on the final netlist | pass; fails with a stuck bit in `state_ram` | `make check-mbist`, `make check-mbist-test` |
| testbench | twelve runs | 12 of 12 on RTL and both netlists; lines and branches 100%, mutants 27 of 30 | whole sign-off |
| equivalence | netlist equal to the RTL | proved by the sign-off's equiv check and by `make equivalence` on the placed netlist | whole sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back, 22 sessions; every clocked port's arc within 0.1 ns of the sign-off's port timing at each corner | `make views views-check` |

## Status

The RTL is frozen. After the freeze it changed once, for a reason: the sign-off's
mutant build misread the indexed threshold write in `reg_file`, which was recoded as
eight constant-slice writes and proved equal to the frozen RTL (tools/equivalence.rst).

Closed:

- Specification, interface, design review (DR-1 to DR-29), reference model and its
  generated test cases, and the clock-offset tolerance of DR-11.
- Full RTL; the testbench's twelve runs pass on the RTL and on both netlists, with
  coverage at 100% and mutants at 27 of 30, every module mutated.
- Constraints for the `func`, `shift` and `mbist` modes; every exception has its
  reason.
- Layout from synthesis to a routed GDS with bond pads, seal ring and fill. The power
  grid joins every followpin under a Metal5 strap every 30 um and frames the keep-out
  (specification, Power plan; runs, Power grid). The bond pads are the kit's bond pad
  cell, placed by the finishing step from the DEF's pads (specification, Floorplan,
  Bond pads).
- The project's own checks: floorplan, scan shift, four-state reset and MBIST on the
  final netlist, clock tree and trunk, EM and IR, the frozen core DEF and the bond pads'
  seal ring clearance, each shown failing on a bad input.
- The kit's antenna deck in its strict form (`make strict-antenna`), no marker.
- Hand-off views, read back in OpenROAD, OpenSTA and KLayout. The Liberty carries the
  LLR bus against `llr_clk` and `scan_out` against `clk` at every corner, with pg_pins
  and the chip's area, and the LEF is the chip over the seal ring with its bond pads as
  pins (runs, Hand-off views).
- `signoff/pending` is empty.

Open, and known weaknesses:

- Clock skew is 0.578 ns against 0.6 ns in the sign-off, a small margin.
- DR-22: a tone faded by about 20 dB saturates its inverse channel estimate.
- Five mutants survive, each listed with its reason in the verification plan.
- RTL behaviour that the interface description found and the frozen RTL keeps is
  listed in the integration notes, Known limits.
- The hand-off Liberty gives each output its late delay only, so hold at the outputs is
  optimistic in the model (up to 1.3 ns on the LLR bus at the slow corner). The arcs of
  `irq`, `rst_n`, `scan_in` and `spi_cs_n` against `clk` stay as the timing model wrote
  them and are not compared, since the sign-off has no port figure for them. The views
  were not checked for LVS against the GDS, and the GDS keeps its pin labels on the pad
  strips, not on the bond pads.
- The sign-off times cells with the flow platform's copy of the kit's cell Liberty,
  whose tables differ from the kit's own that the flow and the views use (30 ps on one
  LLR path at the typical corner).
- No own fault cases are listed under `[[fault]]`.

## Building

The test command that CI runs is

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (bench, coverage, mutants)
on the RTL, the layout through placement with its checks, the equivalence proof
of the placed netlist, the sign-off's early run on the placed layout and the
project's own netlist checks. `make signoff` builds the chip to GDS, runs the
whole sign-off and then the project's own checks and the hand-off views on the final
layout. `make extra-drc` runs the kit's extra DRC rules (about two hours on one core
for the bonded chip), and `make strict-antenna` the strict copy of the kit's antenna
deck (about 25 minutes).

The build writes to `build/`, which should be a link to a folder outside the
checkout. Every stage is redone only when the content of its inputs changes.

The project needs:

- the sign-off command `signoff`, which judges what the project builds;
- the team's synthesis, layout, simulation and equivalence tools, described with
  their versions in [tools/README.rst](tools/README.rst);
- OpenROAD, Verilator, KLayout and Python 3, and the IHP SG13G2 kit under
  `$PDK_ROOT/ihp-sg13g2`.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, verification plan, integration notes, model |
| `rtl/` | RTL, one module per file; `rtl/files.f` lists it |
| `tb/` | top-level testbench |
| `model/` | reference model, transmitter and channel, case generator |
| `tests/` | generated cases, unit testbenches, netlist checks and check fixtures |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout scripts by stage |
| `scripts/` | floorplan, clock, EM and IR checks, IR maps, view read-back, fill |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
