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

Release 1.3 changes no function. It makes the tapeout database ready for a metal-only
ECO and completes the hand-off views. The RTL is release 1.2's, and synthesis gives the
same netlist byte for byte. The layout was rebuilt from placement on the released
floorplan with 33 spare groups (495 cells) placed by query, and the placement and
post-route repairs now recover area, so that utilization with the spares is lower than
release 1.2's. Each corner's Liberty carries early and late arcs at every port, the
hand-off netlist is the one that the sign-off run wrote, and the GDS carries each pin's
label on its bond pad. A clean checkout of commit `139e69a`, rebuilt by `make signoff`
beside the locked limits, gave SIGNOFF PASS in the whole sign-off run (31 passed, lock
compared, `rebuilt` and `faults` passing), and `signoff run --release` on the same build
and commit gave SIGNOFF PASS (32 passed). The kit's extra DRC rules and the strict
antenna deck passed on the same layout. Release 1.3 is signed off (runs, Whole run,
release 1.3). Every figure below comes from that build unless a row names another run.
Release 1.2 stays buildable from commit `86a892b`, release 1.1 from `212eb87`, and
release 1.0 from `2e91616`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.51 ns at the slow corner, 5% OCV, 3% uncertainty; release 1.3 keeps at least 0.43 ns of setup and 0.10 ns of hold slack | setup +0.853 ns, hold +0.112 ns, every mode and corner | whole sign-off |
| chain time per symbol | at most 4,000 core cycles | 3,474 (`bench_symbol_cycles`) | whole sign-off, workload run |
| cells | about 32,000 | 32,660 logic cells (`CORR_WINDOW` = 76), and 495 spare cells | whole sign-off; runs, Sizing |
| utilization | 53%, square core; with the spares no higher than release 1.2's 53.90% | 53.70% with the spares, 53.51% without; core 1,728.48 x 1,727.46 um, die 2,230.72 um, chip 2,510.72 um over the seal ring | whole sign-off; `make finish` |
| spare cells | a group in each square of about 250 um of the standard-cell area | 33 groups of 15 cells, 5,509 um2; every spare flop within 213.5 um of a clock leaf with room | `make place`, `make check-clock` |
| clock skew | 0.6 ns | 0.363 ns (0.237 ns margin) | whole sign-off; `make check-clock` |
| insertion delay | 3.5 ns from the pad | 3.078 ns (0.422 ns margin) | whole sign-off |
| clock trunk | Metal4 and Metal5 at twice minimum width and spacing | 0.400 um wide, 0.420 um spacing, every segment | `make check-clock` |
| floorplan | release 1.1's | die, rows, pads, macros and orientations, pins, keep-out, power grid and trunk buffer as released | `make check-floorplan-release` |
| routing | Metal1 to Metal5, no violation | 0 overflow, 0 router violations, 0 antennas; the strict antenna deck finds no marker in 31 rules | whole sign-off; `make strict-antenna` |
| static IR drop | 1.6% per rail at the workload | VDD 0.371%, VSS 0.419% (estimate, abstract SRAM views) | whole sign-off |
| EM | 33.6% of the LEF DC limit at the workload | worst followpin 60.8% margin, worst strap 68.6%, worst via array 86.8% | `make check-em` (runs/em-ir-report.txt) |
| DRC and LVS | no marker | pass, main rules and density, on the bonded GDS with the pin labels on the bond pads; the kit's extra rules, with the Pad and Passiv rules, pass too (3 of 3 items, 8,686 s, on the development build of the same layout) | whole sign-off; `make extra-drc` |
| density | the kit's minimum on every layer | Metal2 41.26% against 35% (38.01% in release 1.2); every layer within its limits | `make finish` |
| bond pads | one on each of the 55 pads | 55 of 70 um with 65.8 um openings, smallest pitch 89 um, 30.7 um from the seal ring | `make finish`; integration notes, Bond pads |
| power at the workload | | 43.7 mW (estimate, abstract SRAM views), 44.0 mW in release 1.2 | whole sign-off |
| scan | four chains within one flop | shift passes end to end on the hand-off netlist; chains of 1,582, 1,582, 1,582 and 1,581 flops, spare flops outside them | `make check-scan` |
| reset | no control output unknown after reset | pass, four states, hand-off netlist | `make check-reset-layout` |
| MBIST | all eight macros pass on the final netlist | pass on the hand-off netlist, after a time-out with `adc_clk` stopped; fails with a stuck bit in `state_ram` | `make check-mbist`, `make check-mbist-test` |
| testbench | twelve runs, at most 40 s of repeated runs | 12 of 12 on RTL and both netlists; lines and branches 100%; mutants 27 of 30 and 18 of 20; the repeated runs take 50 s, over the 40 s advised | whole sign-off |
| equivalence | netlist equal to the RTL | proved by the sign-off's equiv check and by `make equivalence` on the placed netlist (spares left out and counted); the views' netlist proved equal to the hand-off netlist | whole sign-off; `make equivalence`; `make views-equivalence` |
| faults | the design's own faults caught | 6 of 6 under `[[fault]]`: synchronizer stage, FFT bank collision, March element, LLR hold constraint, scan link, Liberty arc | whole sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; early and late arcs | the models within 0.047 ns of the chip's flat timing in setup and hold at every port and corner, early never later; LEF pins on the GDS labels; the committed LEF, Liberty and SDC equal to those rebuilt | `make views-check`; whole sign-off (`rebuilt`) |

## Status

The RTL is frozen at release 1.2 (specification, RTL freeze), and release 1.3 changes
no function. Synthesis gives release 1.2's netlist byte for byte.

Closed:

- Specification, interface, design review (DR-1 to DR-39), reference model and its
  generated test cases. DR-36 to DR-39 on the spares, the area recovery and the views
  are each covered by the run that they name.
- Full RTL; the testbench's twelve runs pass on the RTL and on both netlists.
- Constraints for the `func`, `shift` and `mbist` modes; every exception has its
  reason.
- Layout from placement to a routed GDS with bond pads, seal ring and fill, on release
  1.1's floorplan, with 33 spare groups for a metal-only ECO (specification, Spare
  cells; integration notes, Metal-only ECOs). The placement's setup check drops
  exactly the 33 spare clock pins and fails on an unclocked flop outside them.
- Area recovery after the tree and after routing: timing buffers on paths with over
  1 ns of slack are removed by name, each found, never on a clock net and never with an
  empty list, cells there go to drive 1, and hold repair pads only the ends that miss
  its margin (run record, Whole run, release 1.3).
- Hand-off views: early and late arcs, the sign-off's netlist and GDS with their
  checksums, pin labels on the bond pads, a LEF read-back against the GDS, and the
  small views committed under `views/`.
- The project's own checks: floorplan, the released floorplan, scan shift, four-state
  reset and MBIST on the hand-off netlist, clock tree, trunk and spare flops' leaves,
  EM and IR and the bond pads' seal ring clearance, the placement's setup check, the
  views' read-back and netlist proof, each shown failing on a bad input.
- The kit's antenna deck in its strict form (`make strict-antenna`), no marker.
- `signoff/pending` is empty.

Open, and known weaknesses:

- Mutant survivors: five, the same as in release 1.2, each with its reason in the
  verification plan (verification plan, Coverage and mutants). One, the exponent's
  upper limit, is unreachable. The 1.2 logic of `frm_ctrl`, `mbist_ctrl` and `demap`
  drew no mutant in the sign-off's draw and was mutated by hand in the unit
  testbenches only.
- The testbench's repeated runs take 50 s in the whole run (49 s in the release run),
  down from 61 s, but over the 40 s that the sign-off advises. More would need less
  SPI traffic in the stimulus, which was left as it is.
- A noise-free tone in a 20 or 26 dB notch equalizes to within 0.1% of the chain's own
  estimate, but 3 to 6% from its point, because that estimate is coarse there. The
  model's test of the 1% figure is kept as an expected failure (integration notes,
  Known limits).
- A STATUS read in the cycle in which MBIST ends sees `MBIST_BUSY` and `MBIST_DONE`
  both at 0 (integration notes, Known limits).
- The hand-off model can't bound the `spi_cs_n` crossing, which the chip bounds with
  a maximum delay; a board model must set the same bound.
- A spare group has two `tielo` cells, where the plan named one, because its 21 tied
  inputs exceed two tie cells under the fanout limit of 8.
- Hold slack is 0.112 ns in the sign-off and 0.104 ns at the kit's Liberty revision,
  against the 0.10 ns that release 1.3 keeps, which is little margin.
- The views were read back in OpenSTA, OpenROAD and KLayout only, and the early output
  arcs rest on OpenSTA keeping two groups of one kind apart by `sdf_cond`. The LEF is
  compared with the GDS by the read-back, not by LVS. The views' netlist with supplies
  is not proved equal to the sign-off's (the hand-off `plrx_chip.pg.v` is the
  sign-off's own file).
- The faults check runs the views' read-back without the comparison with the sign-off,
  because the sign-off's run folder is being written at that time.
- The sign-off's timing checks passed a `set_false_path` on the whole LLR bus, seen
  while the faults were written; the planted constraint fault is a hold cut instead.
- The Metal2 fill was checked by the kit's density deck on its 400 um steps; a finer
  sliding window over the keep-out was measured only on a denser trial fill.
- The kit's extra DRC rules and the strict antenna deck ran on the development build of
  the same layout (same DEF, `strmcmp` finds no difference in the GDS), not on the
  whole run's own GDS file.

## Building
## Building

The test command that CI runs is

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (bench,
coverage, mutants) on the RTL, the layout through placement with its checks (the
placement's setup check also on a copy with an unclocked flop outside the spares), the
equivalence proof of the placed netlist, the sign-off's early run on the placed layout
and the project's own netlist checks. `make scope-equivalence` proves the modules
outside the release 1.2 change equal to their release 1.1 RTL, and needs the
repository's history back to commit `212eb87`, so CI leaves it out. `make signoff`
builds the chip to GDS and the hand-off views, runs the whole sign-off, copies the
run's netlist into the views (`make handoff-netlist`) and then runs the project's own
checks on the final layout and the views. `make views-commit` copies the LEF, Liberty
and SDC views into `views/` after a change that moves them. `make extra-drc` runs the
kit's extra DRC rules (over two hours on two cores for the bonded chip), and `make
strict-antenna` the strict copy of the kit's antenna deck (about half an hour).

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
| `views/` | the hand-off LEF, Liberty and SDC views of the release, generated by `make views views-commit` |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
