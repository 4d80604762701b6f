# Downpour-PLRX

Downpour-PLRX is a broadband power-line OFDM receiver for smart meters in IHP
SG13G2 at 117.5 MHz. It takes 12-bit samples at 25 MS/s from the meter's analog
front end, finds each frame with a preamble correlator, demodulates 1,024-point
symbols with up to 411 active tones (FFT, channel estimate and equalizer, slicer,
per-tone noise statistics and tone maps) and streams 4-bit LLRs to the host on an
8-bit bus with a forwarded clock. The host configures the chip and reads the tone
maps over SPI. The chip is one flat level, `plrx_chip`: 55 pads, eight SRAM
macros and about 32,000 standard cells.

![Routed layout](runs/routed.png)

The chip is **not signed off**. The status below says what is closed and what is
open.

## Targets and results

The figures come from the first whole sign-off run (runs, First whole sign-off) on
the layout of commit `de0a56a`, with the testbench of commit `163c02d`, unless a
row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.51 ns at the slow corner, 5% OCV, 3% uncertainty | setup +0.905 ns, hold +0.142 ns, every mode and corner | whole sign-off |
| chain time per symbol | at most 4,000 core cycles | 3,472 (`bench_symbol_cycles`) | whole sign-off, workload run |
| cells | about 32,000 | 32,148 logic cells (32,016 at synthesis, `CORR_WINDOW` = 76) | whole sign-off; runs, Sizing |
| utilization | 53%, square core | 53.18%; core 1,728.48 x 1,727.46 um, die 2,230.72 um | whole sign-off |
| clock skew | 0.6 ns | 0.440 ns; the project's check reads 0.689 ns at a lockup latch | whole sign-off; `make check-clock` |
| insertion delay | 3.5 ns from the pad | 3.397 ns | whole sign-off |
| clock trunk | Metal4 and Metal5 at twice minimum width and spacing | 0.40 um wide, nearest other shape 0.655 um | `make check-clock` |
| routing | Metal1 to Metal5, no violation | 0 overflow, 0 router violations, 0 antennas | whole sign-off |
| static IR drop | 1.6% per rail at the workload | VDD 1.08%, **VSS 1.93%** | whole sign-off |
| EM | 33.6% of the LEF DC limit at the workload | **a VSS Metal1 rail at 142% of it**; worst via 47.5% margin | `make check-em` on the whole run's files |
| DRC and LVS | no marker | pass (main rules and density) | whole sign-off |
| power at the workload | | 42.6 mW | whole sign-off |
| scan | four chains within one flop | 1,524 / 1,524 / 1,524 / 1,523, shift passes end to end | `make check-scan` on the final netlist |
| reset | no control output unknown after reset | pass, four states, final netlist | `make check-reset-layout` |
| MBIST | all eight macros pass on the final netlist | pass | `make check-mbist` on the final netlist |
| testbench | twelve runs | 12 of 12 on RTL and netlists; coverage and mutants pass | whole sign-off |
| equivalence | placed netlist equal to the RTL | proved (exit 0) | `make equivalence` |

## Status

The RTL is frozen as of commit `163c02d`: after it, an RTL change needs a reason
from a report, a review or a failing test.

Closed:

- Specification, interface, design review (DR-1 to DR-29), reference model and its
  generated test cases, and the clock-offset tolerance of DR-11.
- Full RTL; the testbench's twelve runs pass on the RTL and on both netlists, with
  coverage and mutants at the sign-off's bars.
- Constraints for the `func`, `shift` and `mbist` modes; every exception has its
  reason.
- Layout from synthesis to a routed GDS with seal ring and fill; setup, hold, clock
  tree, routing, antennas, DRC and LVS pass in the whole sign-off run.
- The project's own checks: floorplan, scan shift, four-state reset and MBIST on the
  final netlist, clock tree and trunk, EM report, each shown failing on a bad input.

Open (rows with figures in `signoff/pending`):

- Static drop on VSS, 1.93% against 1.6%, and the EM limit on the same Metal1 rail
  (142%). A rail under a Metal5 strap of its own net joins the grid through one via
  array for the whole row. The fixes tried are in the specification, Power plan.
- The project's clock check reads 0.689 ns of skew on clk at a scan lockup latch's
  `GATE_N`, which it reads at the rising edge; the sign-off's clocks check passes.
- `record`: the figures were recorded after the whole run, which then lacked them.
- The sign-off's mutant build misreads the indexed part-select of the threshold
  registers in `reg_file` (every run failed with no mutant in), so `reg_file` is kept
  out of mutation with that reason. The kit's extra DRC rules were not run.
- The whole sign-off has not been repeated after the record was written. The fill
  change of the finishing record landed after it: DRC passed on the new GDS
  (`--only drc`), LVS was not rerun on it.

## Building

The test command that CI runs is

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (bench, coverage, mutants)
on the RTL, the layout through placement with its checks, the equivalence proof
of the placed netlist, the sign-off's early run on the placed layout and the
project's own netlist checks. `make signoff` builds the chip to GDS, runs the
whole sign-off and then the project's own checks on the final layout.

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
| `scripts/` | floorplan, clock and EM checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
