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

Figures come from commit `FIGURE_COMMIT` unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.51 ns, slow corner, 5% OCV, 3% uncertainty | setup slack +0.929 ns, hold +0.123 ns in every mode and corner | sign-off `closing-final` (runs, Routed chip) |
| chain time per symbol | at most 4,000 core cycles | 3,472 (`bench_symbol_cycles`) | sign-off bench, workload run |
| cells | about 32,000 | 32,016 without buffers at `CORR_WINDOW` = 76 | runs, Sizing |
| utilization | 53%, square core | 53.19% routed, core 1,728.48 x 1,727.46 um, die 2,230.72 um | sign-off `closing-final` |
| clock skew | 0.6 ns | 0.486 ns (sign-off), 0.549 ns on clk (own check) | `closing-final`, `make check-clock` |
| insertion delay | 3.5 ns from the pad | 3.42 ns worst (llr_div) | `closing-final` |
| clock trunk | Metal4/Metal5 at twice minimum width and spacing | 0.40 um wide, nearest net 0.57 um | `make check-clock` |
| routing | Metal1 to Metal5, no violation | 0 overflow, 0 router violations, 0 antenna violations | `closing-final` |
| static IR drop | 1.6% per rail at the workload | open | |
| EM | 33.6% of the LEF DC limit at the workload | open | |
| DRC and LVS | no marker | open | |
| scan | four chains within one flop | 1,524 / 1,524 / 1,524 / 1,523, shift passes end to end | `make check-scan` |
| equivalence | placed netlist equal to the RTL | proved (exit 0) | `make equivalence` |
| testbench | twelve runs pass on the RTL | 12 of 12 | `signoff run --only lock,design,bench` |

## Status

Closed:

- Specification, interface, design review (DR-1 to DR-29), reference model and
  its generated test cases.
- Full RTL, testbench with twelve runs passing under the sign-off's bench check.
- Constraints for the `func`, `shift` and `mbist` modes.
- Layout from synthesis to a routed, filled database with setup and hold met.
- Own checks: floorplan, scan shift, four-state reset, MBIST on the netlist, clock
  tree and trunk, EM report script, each shown failing on a bad input.

Open (listed with figures in `signoff/pending`):

- OPEN_ITEMS

## Building

The test command that CI runs is

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks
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
