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

Release 1.6 is a new full-layer revision on the released floorplan. It changes only
the preamble detector (specification, RTL freeze; design review, DR-51):

- The detector correlates each sample with the one 128 samples earlier, over the
  window W = `CORR_WINDOW` (76), and keeps the energy E of the lagged samples and the
  energy P of the newest ones. An armed detector's first C(n) < 0 within 5W/8 samples
  of its last plateau sample is a candidate, and it becomes the frame start only if
  4C < -(E + P), that is 2C / (E + P) < -1/2, at it or within the next 96 samples.
  Over the two negated copies the lag pairs each sample with its copy of S, so through
  any single echo of up to half the amplitude, without noise, that ratio reaches -0.6 or
  less, while
  ten copies of S followed by other signal give it only a wander about zero.
- It replaces release 1.5's confirmation (a rise of C at lag 64 by more than E/4),
  which took 10 of 300 random false preambles at W = 76 and then lost the real frame
  behind each, and which at W = 96 still lost frames through an echo of 0.5.
- The samples still reach the FIFO 96 samples after their sums, with the flag of
  their own sample, and frame control and the windows are unchanged.

Release 1.6 keeps release 1.5's fixes: frames through echoes within the guard interval
(DR-49), a frame starting right after the last window of the one before (DR-50), and
STATUS bit 3 (`MBIST_BUSY`) reading `mbist_busy | mbist_done`.

Release 1.6 is not signed off: the floorplan check fails on utilization, as
`signoff/pending` lists. A clean checkout of commit `2d8d5de`, rebuilt by
`make signoff THREADS=4 SIGNOFF_FLAGS=--record` in an empty build folder beside the
locked limits, gave SIGNOFF PASS for `plrx_chip` (31 passed, lock compared, `rebuilt` 7
of 7, `faults` 7 of 7, `gatesim` 24 of 24). Of the own checks that the target runs after
it, one fails: the floorplan check, on utilization, 55.86% of the routed design against
its window of 51 to 55% around the 53% that the requirements ask for. The lag-128 delay
line's 768 more scan flops take the cells up by 57,983 um2 on the frozen core (runs,
Whole run, release 1.6). Every other own check passed. `signoff run --release` on the same build and commit gave
SIGNOFF PASS (32 passed, `record` 18 of 18). Every figure below
comes from that run's build unless a row names another run. Later commits change only
documents and run records.

Releases 1.0 to 1.5 are rebuilt from their commits (`2e91616`, `212eb87`, `86a892b`,
`2fd0f83`, `a408e07` and `c6f8339`), and their verdicts are those recorded in `runs/`.
A sign-off run at one of the first five fails the `lock` check alone, because the lock
holds files added after it, such as the grade's limits; the files under `signoff/` have
not changed since `c6f8339`. The scripts and patches of
release 1.4's metal-only ECO are not part of the build. They stay in `eco/` (with
`signoff/plrx_chip_eco1.toml`) and run at commit `5410fba`, the last whose `make
signoff` built the ECO'd chip.

Release 1.7, a 130 MHz speed grade on a new full-layer revision, is in progress. Its
first step made the testbench run at any core period, set the constraints per
configuration and counted the paths at 130 MHz on a routed trial of the release 1.4
function, with no timing fix (specification, Speed grade; runs, speed grade census).
The trial closed the sign-off's timing at 7.69 ns with +0.025 ns of setup, but missed
by 0.011 ns at the kit's own cell Liberty, and five path classes lie under the grade's
aim of +0.10 ns. The release 1.6 layout was not timed at 7.69 ns.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.51 ns at the slow corner, 5% OCV, 3% uncertainty; at least 0.43 ns of setup and 0.10 ns of hold slack | setup +0.749 ns, hold +0.105 ns, every mode and corner; at the kit's own cell Liberty setup +0.403 ns and hold +0.091 ns | whole sign-off; `make views-check` |
| frame detection through echoes | at every supported window, every single echo of gain up to +-0.5 at delays 1 to 264 samples gives exactly one frame start | none missed at any even window from 32 to 96 (release 1.5 missed 13 at W = 96, release 1.4 48 at W = 76); a frame through y = x + 0.5 x[n - 64] found at W = 32, 64 and 96 in the RTL; the echo case's three frames found | `model/echo_scan.py` (runs, false preambles and echoes at lag 128); `make unit-test` (corr); whole sign-off (bench, gatesim: preamble run, echo case) |
| false preambles | ten copies of S followed by other signal give no frame start (DR-27), no more often than the release 1.4 rule, which took none of the scan's 300 at W = 64, 76 and 96 | none of 300 taken at W = 52 to 96 (none of 3,000 at 58 to 96), and no more than the release 1.4 rule at any even window; the preamble and falsepreamble cases' false preambles rejected and their real frames streamed; on the release 1.5 RTL the falsepreamble case fails | `model/echo_scan.py`; whole sign-off (bench, gatesim: preamble run) |
| frame start after a window | detected whatever the pairing of the samples | both adjacent frames found; the preamble run fails on RTL with either fault alone | whole sign-off (bench, gatesim: preamble run, adjacent case) |
| STATUS at M | a read at M sees `MBIST_BUSY` 1, and no read after a start sees BUSY and DONE both at 0 | pass at a run's end and a time-out's end, on the RTL and both netlists | `make unit-test` (status); whole sign-off (bench, gatesim) |
| chain time per symbol | at most 4,000 core cycles | 3,474 (`bench_symbol_cycles`) | whole sign-off, workload run |
| cells | about 32,000 | 34,515 logic cells (`CORR_WINDOW` = 76), 7.9% over the estimate (33,239 in release 1.5), and 495 spare cells, all unused | whole sign-off; runs, Sizing |
| utilization | 53%, square core | **55.86% with the spares, above the floorplan check's window of 51 to 55% (open)**; 54.97% placed; core 1,728.48 x 1,727.46 um, die 2,230.72 um, chip 2,510.72 um over the seal ring | whole sign-off (`make check-floorplan-final` fails); `make finish` |
| spare cells | a group in each square of about 250 um of the standard-cell area | 33 groups of 15 cells, all 495 unused; every spare flop within 244.8 um of a clock leaf with room | `make place`, `make check-clock` |
| clock skew | 0.6 ns at the slow corner, maximum RC | worst `clk`, 0.579 ns in shift (0.021 ns margin) | `make check-clock` on the sign-off's slow-corner parasitics |
| insertion delay | 3.5 ns from the pad at the slow corner, maximum RC | worst `llr_div`, 3.395 ns in func (0.105 ns margin) | `make check-clock` on the sign-off's slow-corner parasitics |
| clock trunk | Metal4 and Metal5 at twice minimum width and spacing | 0.400 um wide, 0.420 um spacing, every segment away from the pins, no run against a layer's direction | `make check-clock` |
| floorplan | release 1.1's | die, rows, pads, macros and orientations, pins, keep-out, power grid and trunk buffer as released | `make check-floorplan-release` |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antennas; the strict antenna deck finds no marker in 31 rules | whole sign-off; `make strict-antenna` on the whole run's GDS |
| static IR drop | 1.6% per rail at the workload | VDD 0.411%, VSS 0.454% (estimate, abstract SRAM views) | whole sign-off |
| EM | 33.6% of the LEF DC limit at the workload | worst followpin 33.6% margin (VSS), worst strap 66.6%, worst via array 86.0% | `make check-em` (runs/em-ir-report.txt) |
| DRC and LVS | no marker | pass, main rules and density, on the bonded GDS with the pin labels on the bond pads; the kit's extra rules pass (3 of 3) on the development build, whose DEF and 65 GDS layer digests equal the whole run's | whole sign-off; `make extra-drc` |
| density | the kit's minimum on every layer | Metal2 40.52% against 35%; every layer within its limits | `make finish` |
| bond pads | one on each of the 55 pads | 55 of 70 um with 65.8 um openings, smallest pitch 89 um, 30.7 um from the seal ring | `make finish`; integration notes, Bond pads |
| power at the workload | | 45.55 mW (estimate, abstract SRAM views), 43.70 mW in release 1.5 | whole sign-off |
| scan | four chains within one flop | shift passes end to end on the hand-off netlist; chains of 1,781, 1,780, 1,780 and 1,780 flops, spare flops outside them | `make check-scan` |
| reset | no control output unknown after reset | pass, four states, hand-off netlist | `make check-reset-layout` |
| MBIST | all eight macros pass on the final netlist | pass on the hand-off netlist, after a time-out with `adc_clk` stopped; fails with a stuck bit in `state_ram` | `make check-mbist`, `make check-mbist-test` |
| testbench | twelve runs, at most 40 s of repeated runs | 12 of 12 on the RTL and both netlists; lines (1,773) and branches (1,023) 100%; mutants 28 of 30 and 18 of 20; the twelve runs take 21.5 s by the simulator's own times | whole sign-off |
| testbench at both periods | the twelve runs at 8.51 and 7.69 ns | 24 of 24 on the RTL; backtoback plays the 23.88 ns case at 7.69 ns | `make bench-periods` (in CI) |
| scope of the change | modules outside the release 1.6 change unchanged | 28 of 28 proved equal to release 1.5's RTL, both ways; fails on a planted change in `llr_out` | `make scope-equivalence`, `make scope-equivalence-test` |
| equivalence | netlist equal to the RTL | the final netlist proved equal to the RTL by the sign-off's equiv check; the views' netlist proved equal to the hand-off netlist | whole sign-off; `make views-equivalence` |
| faults | the design's own faults caught | 7 of 7 under `[[fault]]`: synchronizer stage, FFT bank collision, unconfirmed preamble candidate, March element, LLR hold constraint, scan link, Liberty arc | whole sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; early and late arcs | the models within 0.047 ns of the chip's flat timing in setup and hold at every port and corner, early never later; LEF pins on the GDS labels; the committed LEF, Liberty and SDC equal to those rebuilt | `make views-check`; whole sign-off (`rebuilt`) |
| 130 MHz census trial (release 1.7) | setup and hold at least 0 at both cell Liberty revisions, aim +0.10 ns | on the release 1.4 function at 7.69 ns: setup +0.025 ns, hold +0.110 ns, `sdc` 34 of 34; at the kit's revision setup -0.011 ns and hold +0.097 ns; five classes under +0.10 ns, no fix made | runs, speed grade census |

## Status

The RTL is frozen at release 1.6 (specification, RTL freeze). Release 1.6 is laid
out anew on release 1.1's floorplan.

Closed:

- Specification, interface, design review (DR-1 to DR-51), reference model and its
  generated test cases. DR-49, DR-50 and DR-51 are each covered by a case in the
  preamble run: the echo, adjacent and falsepreamble cases. The falsepreamble case
  fails on the release 1.5 RTL (runs, false preambles and echoes at lag 128; runs,
  preamble detection through echoes; runs, frame start after a window).
- Full RTL; the testbench's twelve runs pass on the RTL and on both netlists, at
  8.51 and 7.69 ns on the RTL. The modules outside the release 1.6 change are proved
  equal to their release 1.5 RTL, both ways (`make scope-equivalence`, 28 of 28).
- The preamble detector through single echoes and on false preambles: in the
  reference model every one of 2,640 single echoes (gains up to +-0.5, delays 1 to
  264 samples) gives exactly one frame start at every even window from 32 to 96, and
  no more of 300 random false preambles are taken than the release 1.4 rule took at
  any window, none at W = 52 to 96 (`model/echo_scan.py`). The specification supports
  the even windows 44 to 96, where every case passes its own checks; the chip is built
  at 76.
- Constraints for the `func`, `shift` and `mbist` modes; every exception has its
  reason. The `clk` period and every setup uncertainty are variables that each
  configuration's modes set to the specification's figures and that make sets for
  synthesis and layout (`GRADE=130` for the grade), with no default (DR-48).
- The testbench at any core period (DR-45), and the path census at 130 MHz (DR-46) on
  a routed trial of the release 1.4 function (runs, speed grade census).
- Layout from synthesis to a routed GDS with bond pads, seal ring and fill, on release
  1.1's floorplan, with 33 spare groups, area recovery and hand-off views.
- The clock check judges insertion delay and skew on the sign-off's own slow-corner
  parasitics, at maximum RC, for every clock, `llr_div` included (runs, clock check
  at maximum RC).
- The project's own checks on the chip and its views: floorplan, the released
  floorplan, scan shift, four-state reset and MBIST on the hand-off netlist, clock
  tree, trunk and spare flops' leaves, EM and IR, the bond pads' seal ring clearance,
  the views' read-back and netlist proof, each shown failing on a bad input. On
  release 1.6 all pass but the floorplan check, which fails on utilization (below).
- `signoff/pending` is empty.

Open, and known weaknesses:

- The detector's rejection of false preambles is statistical. The scan's false
  preambles lie on a flat channel at 30 dB; echo channels with noise, several echoes
  and false preambles through an echo were not scanned with the project's scripts.
  Without noise a real preamble's candidate comes 1 to 5 samples inside the 5W/8
  time-out at the supported windows (3 at W = 76, 1 at W = 44 to 54), and how often
  noise pushes one past it was not measured. Below W = 44 the preamble case's own false
  preamble is taken, so those windows are not supported.
- Utilization: 55.86% of the routed design with the spares, above the floorplan
  check's window of 51 to 55% around the requirements' 53%, so `make
  check-floorplan-final` fails and `make signoff` ends with that failure. The lag-128
  delay line has 768 more flip-flops than release 1.5's, each a scan flop of 63.5 um2,
  and the cells grew by 57,983 um2 on the core that release 1.1 froze. The placed design
  reads 54.97%. No layout step takes back the 0.86 points (25,700 um2). The smallest
  supported window, 44, would drop 384 flops of the line, about 24,400 um2 or 0.82
  points, still short, while the model's scan takes 15 of 3,000 false preambles there
  (runs, Whole run, release 1.6; runs, Sizing).
- Cells: 34,515 logic cells, 7.9% over the estimate of 32,000 (33,239 in release 1.5).
  The window stays at 76: a smaller one shortens the line by 12 flops a sample but
  takes more false preambles (none of 3,000 at W = 58 and above, 15 at W = 44), and
  the echo and false-preamble figures of the specification are stated at 76.
- The samples reach the FIFO 96 samples (3.84 us) after their sums, a latency that
  no figure of the specification bounds.
- Setup at the kit's own cell Liberty revision is +0.403 ns in func and mbist at the
  slow corner, under the 0.43 ns that the specification keeps (+0.749 ns in the
  sign-off), and hold at the kit's revision is +0.091 ns at the fast corner (+0.105 ns in
  the sign-off) against the 0.10 ns kept (integration notes, Hand-off views).
- `clk` skew is 0.579 ns against 0.6 ns (0.530 ns in release 1.5), and `llr_div`
  insertion delay 3.395 ns against 3.5 ns (3.295 ns).
- The kit's extra DRC rules passed on the development build of the release 1.6 layout,
  whose routed DEF and 65 GDS layer digests equal the whole run's, not on the whole run's
  own GDS file.
- Mutant survivors: four, the same as in release 1.5 (`host_busy` never reset, a
  slicer span bit, `spi_write` stuck at 1, `search_d2` never reset), each with its
  reason in the verification plan.
- The clock check reads the sign-off's slow-corner parasitics as it finds them and does
  not prove that they belong to the layout that it reads. The hand-off views' slow
  SPEF scales capacitance by 1.11, against the sign-off's 1.12.
- A noise-free tone in a 20 or 26 dB notch equalizes to within 0.1% of the chain's own
  estimate, but 3 to 6% from its point, because that estimate is coarse there. The
  model's test of the 1% figure is kept as an expected failure (integration notes,
  Known limits).
- The hand-off model can't bound the `spi_cs_n` crossing, which the chip bounds with
  a maximum delay; a board model must set the same bound.
- The sign-off's timing checks passed a `set_false_path` on the whole LLR bus, seen
  while the release 1.3 faults were written; the planted constraint fault is a hold cut
  instead.
- A spare group has two `tielo` cells, where the plan named one, because its 21 tied
  inputs exceed two tie cells under the fanout limit of 8.
- The views were read back in OpenSTA, OpenROAD and KLayout only, and the early output
  arcs rest on OpenSTA keeping two groups of one kind apart by `sdf_cond`. The LEF is
  compared with the GDS by the read-back, not by LVS. The views' netlist with supplies
  is not proved equal to the sign-off's.
- The faults check runs the views' read-back without the comparison with the sign-off,
  because the sign-off's run folder is being written at that time.
- The Metal2 fill was checked by the kit's density deck on its 400 um steps; a finer
  sliding window over the keep-out was measured only on a denser trial fill.
- Release 1.7 (130 MHz) is not closed. The census of the release 1.4 function found
  five classes under the aim of +0.10 ns at 7.69 ns: the reset recovery of the
  `llr_clk` flop (+0.025 ns with the flow platform's cell Liberty, -0.011 ns with the
  kit's), the FIFO port A reads in MBIST (+0.093 ns), one slicer end (+0.093 ns at the
  kit's revision), and hold into the inputs of `eq_ram`, `pp_ram0`, `pp_ram1` and
  `state_ram` (+0.097 ns). No fix was made, the testbench is not locked yet, and the
  grade has no layout of its own, no views and no faults. `plrx_chip_130mhz` judges
  only the timing of a trial, names `design.json`, whose testbench period is 8.51 ns,
  and has no `[[rebuilt]]` or `[[fault]]` entries. At 7.69 ns the `long` case still
  plays at 26.43 ns per sample, and below about 6.93 ns the `mbist` run no longer fits
  its four SPI transfers between two chain steps.

## Building

The test command that CI runs is

    make ci

It runs the model's tests, the unit testbenches (the STATUS test among them), the
sign-off's function checks (bench, coverage, mutants) of `plrx_chip` with the twelve
runs at 8.51 and 7.69 ns beside them (`make bench-periods`; the function checks get
eight cores there), the census parser's test cases, the layout through placement with
its checks (the placement's setup check also on a copy with an unclocked flop outside
the spares), the equivalence proof of the placed netlist, the sign-off's early run on
the placed layout, the spare count's test cases and the project's own netlist checks.
`make scope-equivalence` proves the modules outside the release 1.6 change equal to
their release 1.5 RTL, and needs the repository's history back to commit `c6f8339`, so
CI leaves it out.

`make signoff` builds the chip from synthesis to the bonded, filled GDS and its hand-off
views, runs the whole sign-off of `plrx_chip`, copies the run's netlist into the views
and then runs every own check on the chip and its views, even when one fails.
`make views-commit` copies the LEF, Liberty and SDC views into `views/` after a change
that moves them. `make extra-drc` runs the kit's extra DRC rules on the GDS (one to two
and a half hours on two cores), and `make strict-antenna` the strict copy of the kit's antenna deck
on it (about 45 minutes). `model/echo_scan.py` runs the reference model's detector over
single echoes and random false preambles, with the rules of releases 1.4 and 1.5 for
comparison (runs, false preambles and echoes at lag 128).

`GRADE=130` on make's command line builds with the 130 MHz grade's constraints, and
`make census` times a layout in every mode at the slow and fast corners at both cell
Liberty revisions (runs, speed grade census).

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
| `rtl/` | RTL, one module per file; `rtl/files.f` lists it (release 1.6, frozen) |
| `eco/` | release 1.4's metal-only ECO: RTL and testbench patches, its scripts and the release 1.3 base digests, which run at commit `5410fba` |
| `tb/` | top-level testbench |
| `model/` | reference model, transmitter and channel, case generator, echo scan |
| `tests/` | generated cases, unit testbenches, netlist checks and check fixtures |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout scripts by stage |
| `scripts/` | floorplan, clock, EM and IR checks, IR maps, view read-back, fill, path census, trunk column |
| `signoff/` | sign-off configurations (117.5 MHz, the 130 MHz grade, release 1.4's ECO), locked limits and open items |
| `views/` | the hand-off LEF, Liberty and SDC views of release 1.6, generated by `make views-commit` |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
