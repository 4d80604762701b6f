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
  less, while ten copies of S followed by other signal seldom reach it (the specification
  gives the rate).
- It replaces release 1.5's confirmation (a rise of C at lag 64 by more than E/4),
  which took 10 of 300 random false preambles at W = 76 and then lost the real frame
  behind each, and which at W = 96 still lost frames through an echo of 0.5.
- The samples still reach the FIFO 96 samples after their sums, with the flag of
  their own sample, and frame control and the windows are unchanged.
- The detector's delay line of 128 + W samples keeps its taps in registers and the
  samples between them in rings of latch words (DR-52). A latch bit takes 27.2 um2
  where the scan flop that held it took 63.5 um2, which brings the routed utilization
  back inside the floorplan check's window.

Release 1.6 keeps release 1.5's fixes: frames through echoes within the guard interval
(DR-49), a frame starting right after the last window of the one before (DR-50), and
STATUS bit 3 (`MBIST_BUSY`) reading `mbist_busy | mbist_done`.

Release 1.6 passes the sign-off. A clean checkout of commit `d3c71c0`, rebuilt by
`make signoff THREADS=4 SIGNOFF_FLAGS=--record` in an empty build folder beside the
locked limits, gave SIGNOFF PASS for `plrx_chip` (31 passed, lock compared, `rebuilt` 7
of 7, `faults` 7 of 7, `gatesim` 24 of 24), and every own check that the target runs
after it passed, the floorplan check among them at 54.50% (runs, whole run, release
1.6). `signoff run --release` on the same build gave SIGNOFF PASS (32 passed, `record`
18 of 18). The kit's extra DRC rules, which the sign-off leaves out on a design of this
size, found no marker on the same masks (`make extra-drc`, 863 rules and density).
Every figure below comes from that run's build unless a row names another run. Later
commits add `make drc-clips` (`scripts/drc_clip.py`), which builds nothing, and change
documents and run records.

The GDS of `d3c71c0` replaces that of `800f741`, the first signed-off release 1.6
build, whose Metal2 fill broke the kit's extra rule M2Fil.b (fill space 0.42 um) at two
places, (778.02, 1211.07) and (1904.16, 492.39) um, with fill pairs 0.393 and 0.358 um
apart diagonally. The layout database is the same (same DEF); only the fill differs.

Releases 1.0 to 1.5 are rebuilt from their commits (`2e91616`, `212eb87`, `86a892b`,
`2fd0f83`, `a408e07` and `c6f8339`), and their verdicts are those recorded in `runs/`.
A sign-off run at one of the first five fails the `lock` check alone, because the lock
holds files added after it, such as the grade's limits. The scripts and patches of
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
| core clock | 8.51 ns at the slow corner, 5% OCV, 3% uncertainty; at least 0.43 ns of setup and 0.10 ns of hold slack | `clk` setup +0.644 ns (func and mbist, slow corner; the sign-off's setup report, path group `clk`), hold +0.107 ns, every mode and corner; the delay line's latch words borrow up to 2.53 ns of `adc_clk`'s 20 ns high phase in func and mbist, and the timer reports their inputs at 0 ns of setup slack (`setup_slack_ns` 0); at the kit's own cell Liberty hold +0.101 ns, and setup reads 0 at the same latch inputs | whole sign-off; `make views-check` |
| frame detection through echoes | at every supported window, every single echo of gain up to +-0.5 at delays 1 to 264 samples gives exactly one frame start | none missed at any even window from 32 to 96 (release 1.5 missed 13 at W = 96, release 1.4 48 at W = 76); a frame through y = x + 0.5 x[n - 64] found at W = 32, 64 and 96 in the RTL; the echo case's three frames found | `model/echo_scan.py` (runs, false preambles and echoes at lag 128); `make unit-test` (corr); whole sign-off (bench, gatesim: preamble run, echo case) |
| false preambles | ten copies of S followed by other signal give a frame start seldom (DR-27), no more often than the release 1.4 rule | at the rate that the specification gives (Capture and preamble detection): 3 of 100,000 at W = 76 and 354 at W = 44 at 30 dB, fewer than the release 1.4 rule (46 and 1,162) at every supported window; the preamble and falsepreamble cases' false preambles rejected and their real frames streamed; on the release 1.5 RTL the falsepreamble case fails | `model/echo_scan.py` (runs, false preambles over 100,000 seeds); whole sign-off (bench, gatesim: preamble run) |
| frame start after a window | detected whatever the pairing of the samples | both adjacent frames found; the preamble run fails on RTL with either fault alone | whole sign-off (bench, gatesim: preamble run, adjacent case) |
| STATUS at M | a read at M sees `MBIST_BUSY` 1, and no read after a start sees BUSY and DONE both at 0 | pass at a run's end and a time-out's end, on the RTL and both netlists | `make unit-test` (status); whole sign-off (bench, gatesim) |
| chain time per symbol | at most 4,000 core cycles | 3,474 (`bench_symbol_cycles`) | whole sign-off, workload run |
| cells | about 32,000 | 37,522 logic cells (`CORR_WINDOW` = 76), 17.3% over the estimate (34,515 before the delay line's latch rings, 33,239 in release 1.5), and 495 spare cells, all unused | whole sign-off; runs, Sizing |
| utilization | 53%, square core | 54.50% with the spares, inside the floorplan check's window of 51 to 55%; 53.45% placed; core 1,728.48 x 1,727.46 um, die 2,230.72 um, chip 2,510.72 um over the seal ring | whole sign-off (`make check-floorplan-final`); `make finish` |
| spare cells | a group in each square of about 250 um of the standard-cell area | 33 groups of 15 cells, all 495 unused; every spare flop within 234.4 um of a clock leaf with room | `make place`, `make check-clock` |
| clock skew | 0.6 ns at the slow corner, maximum RC | worst `adc_clk`, 0.375 ns in func; `clk` 0.371 ns in shift | `make check-clock` on the sign-off's slow-corner parasitics |
| insertion delay | 3.5 ns from the pad at the slow corner, maximum RC | worst `llr_div`, 2.993 ns in func | `make check-clock` on the sign-off's slow-corner parasitics |
| clock trunk | Metal4 and Metal5 at twice minimum width and spacing | 0.400 um wide, 0.420 um spacing, every segment away from the pins, no run against a layer's direction | `make check-clock` |
| floorplan | release 1.1's | die, rows, pads, macros and orientations, pins, keep-out, power grid and trunk buffer as released | `make check-floorplan-release` |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antennas; the strict antenna deck finds no marker in 31 rules | whole sign-off; `make strict-antenna` on the development build of `d3c71c0` (same GDS layer digests as the whole run's) |
| static IR drop | 1.6% per rail at the workload | VDD 0.361%, VSS 0.402% (estimate, abstract SRAM views) | whole sign-off |
| EM | 33.6% of the LEF DC limit at the workload | worst followpin 58.6% margin (VSS), worst strap 70.3%, worst via array 87.2% | `make check-em` (runs/em-ir-report.txt) |
| DRC and LVS | no marker | pass, main rules and density, on the bonded GDS with the pin labels on the bond pads; the kit's extra rules pass too (863 rules and density, 0 markers, 6,746 s), as do its main and extra rules on 60 um squares at the two places where the GDS of `800f741` broke M2Fil.b | whole sign-off; `make extra-drc` on the development build of `d3c71c0` (same DEF and same 65 GDS layer digests as the whole run's); `make drc-clips` |
| density | the kit's minimum on every layer | Metal2 42.66% against 35% (Metal1 46.75%, Activ 42.44%); every layer within its limits, in the whole chip and in the deck's 800 um windows | `make finish` |
| bond pads | one on each of the 55 pads | 55 of 70 um with 65.8 um openings, smallest pitch 89 um, 30.7 um from the seal ring | `make finish`; integration notes, Bond pads |
| power at the workload | | 42.12 mW (estimate, abstract SRAM views), 45.55 mW before the latch rings | whole sign-off |
| scan | four chains within one flop | shift passes end to end on the hand-off netlist; chains of 1,190, 1,189, 1,189 and 1,189 flops, spare flops and the delay line's latch words outside them | `make check-scan` |
| reset | no control output unknown after reset | pass, four states, hand-off netlist | `make check-reset-layout` |
| MBIST | all eight macros pass on the final netlist | pass on the hand-off netlist, after a time-out with `adc_clk` stopped; fails with a stuck bit in `state_ram` | `make check-mbist`, `make check-mbist-test` |
| testbench | twelve runs, at most 40 s of repeated runs | 12 of 12 on the RTL and both netlists; lines (1,786) and branches (1,026) 100%; mutants 28 of 30 and 18 of 20; the twelve runs take 233 s by the simulator's own times, beside a CI trial and the extra DRC rules on the same machine (110 s in the whole run of `800f741`), over the 40 s (open) | whole sign-off |
| testbench at both periods | the twelve runs at 8.51 and 7.69 ns | 24 of 24 on the RTL; backtoback plays the 23.88 ns case at 7.69 ns | `make bench-periods` (in CI) |
| scope of the change | modules outside the delay line's change unchanged | 28 of 28 proved equal to their RTL at `2d8d5de`, both ways (3 touched); fails on a planted change in `llr_out` | `make scope-equivalence` at `46062c8`, `make scope-equivalence-test` |
| equivalence | netlist equal to the RTL | the final netlist proved equal to the RTL by the sign-off's equiv check; the views' netlist proved equal to the hand-off netlist | whole sign-off; `make views-equivalence` |
| faults | the design's own faults caught | 7 of 7 under `[[fault]]`: synchronizer stage, FFT bank collision, unconfirmed preamble candidate, March element, LLR hold constraint, scan link, Liberty arc | whole sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; early and late arcs | the models within 0.047 ns of the chip's flat timing in setup and hold at every port and corner, early never later; LEF pins on the GDS labels; the committed LEF, Liberty and SDC equal to those rebuilt | `make views-check`; whole sign-off (`rebuilt`) |
| 130 MHz census trial (release 1.7) | setup and hold at least 0 at both cell Liberty revisions, aim +0.10 ns | on the release 1.4 function at 7.69 ns: setup +0.025 ns, hold +0.110 ns, `sdc` 34 of 34; at the kit's revision setup -0.011 ns and hold +0.097 ns; five classes under +0.10 ns, no fix made | runs, speed grade census |

## Status

The RTL is frozen at release 1.6 (specification, RTL freeze), with the delay line's latch
rings. Release 1.6 is laid out anew on release 1.1's floorplan.

Closed:

- Specification, interface, design review (DR-1 to DR-52), reference model and its
  generated test cases. DR-49, DR-50 and DR-51 are each covered by a case in the
  preamble run: the echo, adjacent and falsepreamble cases. The falsepreamble case
  fails on the release 1.5 RTL (runs, false preambles and echoes at lag 128; runs,
  preamble detection through echoes; runs, frame start after a window).
- Full RTL; the testbench's twelve runs pass on the RTL and on both netlists, at
  8.51 and 7.69 ns on the RTL. The modules outside the delay line's change (`pre_corr`,
  `pre_delay`, `cell_latch`) are proved equal to their RTL of the first release 1.6
  layout (`2d8d5de`), both ways (`make scope-equivalence`, 28 of 28).
- The preamble detector through single echoes and on false preambles: in the
  reference model every one of 2,640 single echoes (gains up to +-0.5, delays 1 to
  264 samples) gives exactly one frame start at every even window from 32 to 96, and
  of 100,000 random false preambles the rule takes fewer than the release 1.4 rule at
  every supported window (`model/echo_scan.py`; runs, false preambles over 100,000
  seeds). The specification supports the even windows 44 to 96, where every case
  passes its own checks; the chip is built at 76.
- Utilization: 54.50% of the routed design, inside the floorplan check's window, with
  the delay line's samples in latch rings (DR-52; runs, delay line of latches).
- Constraints for the `func`, `shift` and `mbist` modes; every exception has its
  reason. The `clk` period and every setup uncertainty are variables that each
  configuration's modes set to the specification's figures and that make sets for
  synthesis and layout (`GRADE=130` for the grade), with no default (DR-48).
- The testbench at any core period (DR-45), and the path census at 130 MHz (DR-46) on
  a routed trial of the release 1.4 function (runs, speed grade census).
- Layout from synthesis to a routed GDS with bond pads, seal ring and fill, on release
  1.1's floorplan, with 33 spare groups, area recovery and hand-off views. The kit's
  main and extra DRC rules find no marker on the GDS (`make extra-drc`).
- The clock check judges insertion delay and skew on the sign-off's own slow-corner
  parasitics, at maximum RC, for every clock, `llr_div` included (runs, clock check
  at maximum RC).
- The project's own checks on the chip and its views: floorplan, the released
  floorplan, scan shift, four-state reset and MBIST on the hand-off netlist, clock
  tree, trunk and spare flops' leaves, EM and IR, the bond pads' seal ring clearance,
  the views' read-back and netlist proof, each shown failing on a bad input. On
  release 1.6 every one passes.
- `signoff/pending` is empty.

Open, and known weaknesses:

- The detector's rejection of false preambles is statistical, at the rate that the
  specification gives. The scan's false preambles lie on a flat channel at 30 dB; echo
  channels with noise, several echoes and false preambles through an echo were not
  scanned with the project's scripts. Without noise a real preamble's candidate comes
  1 to 5 samples inside the 5W/8 time-out at the supported windows (3 at W = 76, 1 at
  W = 44 to 54), and how often noise pushes one past it was not measured. Below W = 44
  the preamble case's own false preamble is taken, so those windows are not supported.
- The delay line's 2,484 latches (207 words) are on no scan chain, so scan patterns
  reach them only through the registers around them, and no pattern was generated for
  them. Their inputs borrow up to 2.53 ns of the 20 ns high phase, and the timer
  reports them at 0 ns of setup slack, so the sign-off's `setup_slack_ns` is 0 and the
  setup figures above are read from its report of the `clk` path group. The flip-flop
  paths' setup at the kit's own cell Liberty was not read apart from the latch inputs.
- The testbench's twelve runs take 110 s by the simulator's own times in the sign-off
  of `800f741` (233 s in that of `d3c71c0`, on a machine shared with other runs),
  against the 40 s advised (21.5 s before the latch rings). The latch cells and the 207
  more clock gates are what changed; which of them costs the time was not measured. The
  function checks take correspondingly longer.
- Cells: 37,522 logic cells, 17.3% over the estimate of 32,000 (34,515 with the line in
  flip-flops, 33,239 in release 1.5). The latch rings hold each bit in one small cell but
  add a read multiplexer and a clock gate a word. The window stays at 76: a smaller one
  takes more false preambles, and the echo and false-preamble figures of the
  specification are stated at 76.
- The samples reach the FIFO 96 samples (3.84 us) after their sums, a latency that
  no figure of the specification bounds.
- Hold at the kit's own cell Liberty revision is +0.101 ns at the fast corner (+0.107 ns
  in the sign-off), only 1 ps over the 0.10 ns kept (integration notes, Hand-off views).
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
`make scope-equivalence` proves the modules outside the delay line's change equal to
their RTL at commit `2d8d5de`, and needs the repository's history back to it, so CI
leaves it out.

`make signoff` builds the chip from synthesis to the bonded, filled GDS and its hand-off
views, runs the whole sign-off of `plrx_chip`, copies the run's netlist into the views
and then runs every own check on the chip and its views, even when one fails.
`make views-commit` copies the LEF, Liberty and SDC views into `views/` after a change
that moves them. `make extra-drc` runs the kit's extra DRC rules on the GDS (one to two
and a half hours on two cores), `make drc-clips` runs the kit's main and extra rules on
60 um squares cut out of the GDS at the places that `DRC_CLIP_PLACES` lists (about
90 s a square, counting only markers more than 5 um inside the cut), and `make strict-antenna` the strict copy of the kit's antenna deck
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
