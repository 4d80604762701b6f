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

Release 1.2 is the functional change on the released floorplan. The inverse channel
estimate is stored in block floating point, so a tone faded by 20 dB or more keeps its
gain (design review, DR-22), the map and the thresholds are taken at frame detection as
whole sets, tone accesses are refused while the tone state is not valid, `LLR_DONE`
marks a frame's last LLR byte, and MBIST gives up when `adc_clk` has stopped. The
layout was rebuilt from synthesis on release 1.1's floorplan, die, pads, bond pads,
macros, power grid, keep-out and `clk` trunk. A clean checkout of commit `9529f9a`, rebuilt by `make signoff` beside the locked
limits, gave SIGNOFF PASS in the whole sign-off run (29 passed, lock compared). On the
same build, moved on to commit `86a892b` (read-back of the views, one testbench test,
verification plan), `signoff run --release` gave SIGNOFF PASS (30 passed), and the
kit's extra DRC rules and the strict antenna deck passed. Release 1.2 is signed off
(runs, Whole run, release 1.2). Every figure below comes from that build unless a row
names another run.
Release 1.1 stays buildable from commit `212eb87`, and release 1.0 from `2e91616`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.51 ns at the slow corner, 5% OCV, 3% uncertainty | setup +0.829 ns, hold +0.136 ns, every mode and corner | whole sign-off |
| chain time per symbol | at most 4,000 core cycles | 3,474 (`bench_symbol_cycles`) | whole sign-off, workload run |
| cells | about 32,000 | 32,660 logic cells (`CORR_WINDOW` = 76) | whole sign-off; runs, Sizing |
| utilization | 53%, square core | 53.90%; core 1,728.48 x 1,727.46 um, die 2,230.72 um, chip 2,510.72 um over the seal ring | whole sign-off; `make finish` |
| clock skew | 0.6 ns | 0.500 ns; the project's check reads at most 0.490 ns in every mode | whole sign-off; `make check-clock` |
| insertion delay | 3.5 ns from the pad | 3.198 ns | whole sign-off |
| clock trunk | Metal4 and Metal5 at twice minimum width and spacing | 0.400 um wide, 0.420 um spacing, every segment | `make check-clock` |
| floorplan | release 1.1's | die, rows, pads, macros and orientations, pins, keep-out, power grid and trunk buffer as released | `make check-floorplan-release` |
| routing | Metal1 to Metal5, no violation | 0 overflow, 0 router violations, 0 antennas; the strict antenna deck finds no marker in 31 rules | whole sign-off; `make strict-antenna` |
| static IR drop | 1.6% per rail at the workload | VDD 0.399%, VSS 0.435% (estimate, abstract SRAM views) | whole sign-off |
| EM | 33.6% of the LEF DC limit at the workload | worst followpin 53.5% margin, worst strap 67.9%, worst via array 86.7% | `make check-em` (runs/em-ir-report.txt) |
| DRC and LVS | no marker | pass, main rules and density, on the bonded GDS; the kit's extra rules, with the Pad and Passiv rules, pass too (3 of 3 items, 8,210 s) | whole sign-off; `make extra-drc` |
| bond pads | one on each of the 55 pads | 55 of 70 um with 65.8 um openings, smallest pitch 89 um, 30.7 um from the seal ring | `make finish`; integration notes, Bond pads |
| power at the workload | | 44.0 mW (estimate, abstract SRAM views) | whole sign-off |
| scan | four chains within one flop | shift passes end to end on the final netlist; chains of 1,582, 1,582, 1,582 and 1,581 flops | `make check-scan` |
| reset | no control output unknown after reset | pass, four states, final netlist | `make check-reset-layout` |
| MBIST | all eight macros pass on the final netlist | pass, after a time-out with `adc_clk` stopped that sets `MBIST_NO_ADC_CLK`; fails with a stuck bit in `state_ram` | `make check-mbist`, `make check-mbist-test` |
| testbench | twelve runs | 12 of 12 on RTL and both netlists; lines and branches 100%; mutants 26 of 30 and 18 of 20 in the whole run, 27 of 30 and 18 of 20 in the release run with the divider's test | whole sign-off; release run |
| equivalence | netlist equal to the RTL | proved by the sign-off's equiv check and by `make equivalence` on the placed netlist; the 23 modules outside the change proved equal to release 1.1 | whole sign-off; `make scope-equivalence` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and read back; the models within 0.065 ns of the views' flat timing, and the views within 0.018 ns of the sign-off at its Liberty revision, every port and corner | `make views views-check` (commit `86a892b`) |

## Status

The RTL was unfrozen for the release 1.2 change, with DR-22 and the integration notes'
Known limits as the reason, and frozen again at commit `a4d2613` (specification, RTL
freeze). Only `tone_pass`, `reg_file`, `frm_ctrl`, `mbist_ctrl`, `demap` and
`plrx_core` changed.

Closed:

- Specification, interface, design review (DR-1 to DR-35), reference model and its
  generated test cases, and the clock-offset tolerance of DR-11. DR-22 is fixed by the
  block floating point estimate.
- Full RTL; the testbench's twelve runs pass on the RTL and on both netlists. Each of
  the seven changes and DR-30 to DR-35 has a test that fails on the release 1.1 RTL
  (verification plan).
- Constraints for the `func`, `shift` and `mbist` modes; every exception has its
  reason.
- Layout from synthesis to a routed GDS with bond pads, seal ring and fill, on release
  1.1's floorplan. The power grid joins every followpin under a Metal5 strap every 30
  um and frames the keep-out (specification, Power plan). The bond pads are the kit's
  bond pad cell, placed by the finishing step from the DEF's pads (specification,
  Floorplan, Bond pads).
- The project's own checks: floorplan, the released floorplan, scan shift, four-state
  reset and MBIST on the final netlist, clock tree and trunk, EM and IR and the bond
  pads' seal ring clearance, each shown failing on a bad input. The scope proof of the
  modules outside the change, shown failing on a planted change.
- The kit's antenna deck in its strict form (`make strict-antenna`), no marker.
- Hand-off views, read back in OpenROAD, OpenSTA and KLayout, with the LLR bus against
  `llr_clk` and `scan_out` against `clk` at every corner.
- The whole sign-off run and the release run, SIGNOFF PASS.
- `signoff/pending` is empty.

Open, and known weaknesses:

- Mutant survivors: five, in the whole run and the release run alike, each with its
  reason in the verification plan (verification plan, Coverage and mutants). One, the
  exponent's upper limit, is unreachable.
- The whole run ran on commit `9529f9a` and the release run on `86a892b`. The chip's
  inputs are the same in both; the release run judged the later testbench.
- The new logic of `frm_ctrl`, `mbist_ctrl` and `demap` drew no mutant in the
  sign-off's draw and was mutated by hand in the unit testbenches only.
- A noise-free tone in a 20 or 26 dB notch equalizes to within 0.1% of the chain's own
  estimate, but 3 to 6% from its point, because that estimate is coarse there. The
  model's test of the 1% figure is kept as an expected failure (integration notes,
  Known limits).
- Clock skew is 0.500 ns against 0.6 ns. The hand-off Liberty gives each output its
  late delay only, so hold at the outputs is optimistic in the model (up to 1.3 ns on
  the LLR bus at the slow corner). The arcs of `irq`, `rst_n`, `scan_in` and
  `spi_cs_n` against `clk` stay as the timing model wrote them and are not compared.
  The views were not checked for LVS against the GDS, and the GDS keeps its pin labels
  on the pad strips, not on the bond pads. Metal2 density has the smallest margin of
  the density rules. These are left for the next release.
- The sign-off times cells with the flow platform's copy of the kit's cell Liberty,
  an older revision whose delays differ from the kit's own, which the flow and the views
  use, by up to 3.5% on the slow corner's small cells.
- The testbench's runs take about a minute together, over the 40 s that the sign-off
  advises for its repeated runs.
- No own fault cases are listed under `[[fault]]`.

## Building

The test command that CI runs is

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (bench, coverage, mutants)
on the RTL, the layout through placement with its checks, the equivalence proof
of the placed netlist, the sign-off's early run on the placed layout, the
project's own netlist checks. `make scope-equivalence` proves the modules outside the
release 1.2 change equal to their release 1.1 RTL, and needs the repository's history
back to commit `212eb87`, so CI leaves it out. `make signoff` builds the chip to GDS, runs the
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
