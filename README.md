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

Release 1.4 is the release 1.3 chip with one metal-only ECO. Release 1.3 is the
tapeout base, and the ECO changes only Metal1 to Metal3 with Via1 and Via2: STATUS bit 3
(`MBIST_BUSY`) now reads `mbist_busy | mbist_done`, so that a STATUS read in the cycle
in which MBIST ends no longer sees `MBIST_BUSY` and `MBIST_DONE` both at 0. The OR is
one `nor2` and one `inv` of spare group 17, reconnected on the routed database, and no
cell is added, removed, moved or resized. The RTL, the synthesis script and the layout
scripts are release 1.3's, and make rebuilds the 1.3 database and checks it against
committed digests before the ECO is laid on it; the RTL and testbench change is a patch
in `eco/`. A close-up of the ECO's wiring is in the run record. Release 1.4 is signed
off with its own configuration, `plrx_chip_eco1`: a clean checkout of commit `a408e07`,
rebuilt by `make signoff` beside the locked limits, gave SIGNOFF PASS in the whole run
(32 passed, lock compared, `frozen`, `rebuilt`, `faults` 7 of 7 and the goals passing),
and `signoff run --release` on the same build and commit gave SIGNOFF PASS (33 passed,
record 18 of 18). The project's own checks ran on that build at commits `ef9493e` and
`283ca38`, which mend two faults of their make targets (runs, Whole run, release 1.4). Every figure below comes from that run's build of
commit `a408e07` unless a row names another run. The head was rebuilt the same way at
commit `e678d2b`, with the first step of release 1.5 in it: `make signoff` gave SIGNOFF
PASS for `plrx_chip_eco1` (32 passed, lock compared, faults 7 of 7), the base matched its
digests, the figures it recorded equal those below, and the own checks passed end to end
(runs, release 1.5 first step).

Release 1.5, a 130 MHz speed grade on a new full-layer revision, is in progress. The
head is still release 1.4: its RTL, synthesis script and layout scripts are unchanged,
and `make signoff` still signs off `plrx_chip_eco1`. The first step makes the testbench
run at any core period, sets the constraints per configuration and counts the paths at
130 MHz on a routed trial, with no timing fix (specification, Speed grade; runs, speed
grade census). The constraints now take the `clk` period and every setup uncertainty
from variables that each sign-off configuration's modes and make set, and at 8.51 ns they
read back identical to release 1.4's, so the release 1.3 base still rebuilds equal to its
digests. The trial closed the sign-off's timing at 7.69 ns with +0.025 ns of setup, but
misses by 0.011 ns at the kit's own cell Liberty, and five path classes lie under the
grade's aim of +0.10 ns.

Releases 1.0 to 1.4 are rebuilt from their commits (`2e91616`, `212eb87`, `86a892b`,
`2fd0f83` and `a408e07`), and their verdicts are those recorded in `runs/`. A sign-off
run at one of those commits fails the `lock` check alone, because the lock holds files
added after it, such as the grade's limits. `make signoff-base` still signs off the
release 1.3 base at the head, and a later metal-only ECO on the release 1.3 masks starts
from a branch at the release 1.4 commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.51 ns at the slow corner, 5% OCV, 3% uncertainty; at least 0.43 ns of setup and 0.10 ns of hold slack | setup +0.853 ns, hold +0.112 ns, every mode and corner (as release 1.3) | whole sign-off |
| metal-only ECO | no cell added, removed, moved or resized; only the touched nets rerouted; every layer from Via3 up unchanged | 0, 0, 0 and 0 cells; 5 nets rerouted (busy, `mbist_done`, one tie net, two new nets); `frozen` 15 of 15 with the layers from Via3 up; the GDS differs from the release 1.3 digests on Metal1, Via1, Metal2, Via2 and Metal3 alone, fill included | whole sign-off (`frozen`, `goals`); `make eco-layers-check` |
| release 1.3 base | rebuilt equal to the taped-out one | routed DEF SHA-256 `4c6e8153...` and all 65 GDS layer digests equal | `make signoff` (ECO stage's base check) |
| STATUS at M | a read at M sees `MBIST_BUSY` 1, and no read after a start sees BUSY and DONE both at 0 | pass at a run's end and a time-out's end, on the RTL and both netlists; the unit test and the patched testbench fail on the release 1.3 RTL at M | `make eco-status-test`, `make eco-status-test-base`; whole sign-off (bench, gatesim) |
| changed path | setup and hold met | `mbist_busy` to `spi_rdata[3]` through the spares: setup +4.001 ns (4.556 before), hold +0.837 ns (0.680 before); from `mbist_done`, new in the ECO, hold +0.689 ns; on the hand-off parasitics | `make eco-paths` |
| chain time per symbol | at most 4,000 core cycles | 3,474 (`bench_symbol_cycles`) | whole sign-off, workload run |
| cells | about 32,000 | 32,660 logic cells (`CORR_WINDOW` = 76), and 495 spare cells, of which 493 are unused after the ECO | whole sign-off; runs, Sizing; `make eco-spare-table` |
| utilization | 53%, square core; with the spares no higher than release 1.2's 53.90% | 53.70% with the spares, 53.51% without; core 1,728.48 x 1,727.46 um, die 2,230.72 um, chip 2,510.72 um over the seal ring | whole sign-off; `make finish` |
| spare cells | a group in each square of about 250 um of the standard-cell area | 33 groups of 15 cells, 5,509 um2; every spare flop within 213.5 um of a clock leaf with room | `make place`, `make check-clock` |
| clock skew | 0.6 ns at the slow corner, maximum RC | worst `spi_sclk`, 0.360 ns in func (0.240 ns margin) | `make check-clock` of `e813697` on the sign-off's slow-corner parasitics of the ECO'd layout built from `5410fba` (runs, clock check at maximum RC) |
| insertion delay | 3.5 ns from the pad at the slow corner, maximum RC | worst `llr_div`, 3.135 ns in func (0.365 ns margin) | `make check-clock` of `e813697` on the sign-off's slow-corner parasitics of the ECO'd layout built from `5410fba` (runs, clock check at maximum RC) |
| clock trunk | Metal4 and Metal5 at twice minimum width and spacing | 0.400 um wide, 0.420 um spacing, every segment | `make check-clock` |
| floorplan | release 1.1's | die, rows, pads, macros and orientations, pins, keep-out, power grid and trunk buffer as released | `make check-floorplan-release` |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antennas; the ECO's wiring passes the router's rule and antenna checks; the strict antenna deck finds no marker in 31 rules on the ECO's GDS | whole sign-off; ECO stage; `make strict-antenna` |
| static IR drop | 1.6% per rail at the workload | VDD 0.371%, VSS 0.419% (estimate, abstract SRAM views) | whole sign-off |
| EM | 33.6% of the LEF DC limit at the workload | worst followpin 60.8% margin, worst strap 68.6%, worst via array 86.8% | `make check-em` (runs/em-ir-report.txt) |
| DRC and LVS | no marker | pass, main rules and density, on the bonded GDS with the pin labels on the bond pads; the kit's extra rules pass too (3 of 3 items, 8,749 s, on the development build of the same ECO, whose 65 GDS layer digests equal the whole run's) | whole sign-off; `make extra-drc` |
| density | the kit's minimum on every layer | Metal2 41.26% against 35% (38.01% in release 1.2); every layer within its limits | `make finish` |
| bond pads | one on each of the 55 pads | 55 of 70 um with 65.8 um openings, smallest pitch 89 um, 30.7 um from the seal ring | `make finish`; integration notes, Bond pads |
| power at the workload | | 43.7 mW (estimate, abstract SRAM views), 44.0 mW in release 1.2 | whole sign-off |
| scan | four chains within one flop | shift passes end to end on the hand-off netlist; chains of 1,582, 1,582, 1,582 and 1,581 flops, spare flops outside them | `make check-scan` |
| reset | no control output unknown after reset | pass, four states, hand-off netlist | `make check-reset-layout` |
| MBIST | all eight macros pass on the final netlist | pass on the hand-off netlist, after a time-out with `adc_clk` stopped; fails with a stuck bit in `state_ram` | `make check-mbist`, `make check-mbist-test` |
| testbench | twelve runs, at most 40 s of repeated runs | 12 of 12 on the patched RTL and both netlists; lines and branches 100%; mutants 27 of 30 and 18 of 20; the repeated runs take 45 s, over the 40 s advised | whole sign-off |
| testbench at both periods | the twelve runs at 8.51 and 7.69 ns on both RTLs | 48 of 48: 12 at each period on the release 1.3 RTL with `tb/` and on the patched copy with the patched testbench; at 8.51 ns the logs are the same as before the period rule; backtoback plays the 23.88 ns case at 7.69 ns | `make bench-periods` (in CI) |
| 130 MHz census trial | setup and hold at least 0 at both cell Liberty revisions, aim +0.10 ns | sign-off timing at 7.69 ns: setup +0.025 ns, hold +0.110 ns, `sdc` 34 of 34; at the kit's revision setup -0.011 ns (the `llr_clk` flop's reset recovery) and hold +0.097 ns; five classes under +0.10 ns, no fix made | runs, speed grade census (`signoff run` of `plrx_chip_130mhz --only timing`, `make census`) |
| equivalence | netlist equal to the RTL | the ECO's netlist proved equal to the patched RTL's synthesis by the sign-off's equiv check, and its cone of `spi_rdata[3]` before routing; the views' netlist proved equal to the hand-off netlist | whole sign-off; ECO stage; `make views-equivalence` |
| faults | the design's own faults caught | 7 of 7 under `[[fault]]`: synchronizer stage, FFT bank collision, March element, LLR hold constraint, scan link, Liberty arc, and the ECO's OR on the shared reply select | whole sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; early and late arcs | the models within 0.047 ns of the chip's flat timing in setup and hold at every port and corner, early never later; LEF pins on the GDS labels; the committed LEF, Liberty and SDC equal to those rebuilt | `make views-check`; whole sign-off (`rebuilt`) |

## Status

The RTL is frozen at release 1.2 (specification, RTL freeze). Release 1.3 is the
tapeout base, and release 1.4 changes its function by the metal-only ECO alone.

Closed:

- Specification, interface, design review (DR-1 to DR-48), reference model and its
  generated test cases. DR-40 to DR-44 on the ECO and DR-45 to DR-48 on the speed grade
  are each covered by the run or test that they name.
- Full RTL; the testbench's twelve runs pass on the patched RTL and on both netlists.
- The testbench at any core period (DR-45): every cycle count and time chosen for
  8.51 ns follows `+period_ns`, `tb/run.sh` takes the period and a patched tree, and
  the twelve runs pass at 8.51 and 7.69 ns on both RTLs, with the 8.51 ns logs as
  before. The backtoback run plays a new case at 23.88 ns per sample at 7.69 ns, which
  gives the chain a symbol every 4,000 cycles.
- Constraints for the `func`, `shift` and `mbist` modes; every exception has its
  reason. The `clk` period and every setup uncertainty are variables that each
  configuration's modes set to the specification's figures and that make sets for
  synthesis and layout (`GRADE=130` for the grade), with no default (DR-48).
- The path census at 130 MHz (DR-46) on a routed trial of the release 1.4 function at
  7.69 ns, at both cell Liberty revisions, in every mode at the slow and fast corners
  (runs, speed grade census). The sign-off's timing group of `plrx_chip_130mhz` passed
  on that trial, `sdc` among its checks.
- Layout from placement to a routed GDS with bond pads, seal ring and fill, on release
  1.1's floorplan, with 33 spare groups, area recovery and hand-off views (release 1.3).
- Release 1.4's ECO: STATUS bit 3 reads `mbist_busy | mbist_done` (specification,
  Metal-only ECO; integration notes, Metal-only ECOs). The cut pin is found by tracing
  the routed netlist, the cone is proved before routing, touched nets keep their
  wiring with only the moved pin's branch cut, and stubs on Metal1 to Metal3 join the
  new pins. The base is checked against its committed DEF and GDS layer digests, and
  the ECO's GDS differs from them on the planned masks only.
- The scripts that read a layout count spare cells by connectivity: 495 unused on the
  base, 493 on the ECO'd chip, with `spare_17_nor2_0` and `spare_17_inv_1` used.
- The project's own checks on the ECO'd chip and its views: floorplan, the released
  floorplan, scan shift, four-state reset and MBIST on the hand-off netlist, clock tree,
  trunk and spare flops' leaves, EM and IR, the bond pads' seal ring clearance, the
  views' read-back and netlist proof, the base check, the layer compare, the cone proof
  and the STATUS tests, each shown failing on a bad input.
- The kit's antenna deck in its strict form (`make strict-antenna`), no marker.
- `signoff/pending` is empty.

Open, and known weaknesses:

- Release 1.5 is not closed. The census found five classes under the aim of +0.10 ns
  at 7.69 ns: the reset recovery of the `llr_clk` flop (+0.025 ns with the flow
  platform's cell Liberty, -0.011 ns with the kit's), the FIFO port A reads in MBIST
  (+0.093 ns), one slicer end (+0.093 ns at the kit's revision), and hold into the
  inputs of `eq_ram`, `pp_ram0`, `pp_ram1` and `state_ram` (+0.097 ns). No fix was made,
  and the fix column of the census is a rule applied to the figures, not a measured
  gain. The testbench is not locked yet, the release 1.4 change is not folded into
  `rtl/`, and the grade has no layout of its own, no views and no faults.
- `plrx_chip_130mhz` judges only the timing of a trial for now. It names `design.json`,
  whose testbench period is 8.51 ns, and has no `[[rebuilt]]` or `[[fault]]` entries.
- At 7.69 ns the `long` case still plays at 26.43 ns per sample, slower than the
  chain's budget. Below about 6.93 ns the `mbist` run no longer fits its four SPI
  transfers between two chain steps, since the SPI host keeps its 20 MHz.

- Mutant survivors: five, the same as in release 1.2, each with its reason in the
  verification plan (verification plan, Coverage and mutants). One, the exponent's
  upper limit, is unreachable. The 1.2 logic of `frm_ctrl`, `mbist_ctrl` and `demap`
  drew no mutant in the sign-off's draw and was mutated by hand in the unit
  testbenches only.
- The testbench's repeated runs took 45 s in the release 1.4 whole run (52 s in its
  release run), 53 s in the whole run of `e678d2b`, which shared the machine with a CI
  trial, and 33.8 s in the function check of `plrx_chip` with the period rule. The 40 s
  that the sign-off advises is not met every time. More would need less SPI traffic in
  the stimulus, which was left as it is.
- A noise-free tone in a 20 or 26 dB notch equalizes to within 0.1% of the chain's own
  estimate, but 3 to 6% from its point, because that estimate is coarse there. The
  model's test of the 1% figure is kept as an expected failure (integration notes,
  Known limits).
- The hand-off model can't bound the `spi_cs_n` crossing, which the chip bounds with
  a maximum delay; a board model must set the same bound.
- The sign-off's timing checks passed a `set_false_path` on the whole LLR bus, seen
  while the release 1.3 faults were written; the planted constraint fault is a hold cut
  instead.
- The ECO's stubs are long for drive-1 cells: the `inv` drives 169 um of new wire to
  the cut pin and the `nor2` inputs hang on 157 um (busy) and 166 um (`mbist_done`),
  because the nearest spare group lies 135 um from the cut pin. The path keeps 4.0 ns
  of setup slack.
- The `mbist_done` stub joins that net's Metal3 near the register file through a pin
  drawn over the shape in the routing session, which the router reports as a short
  with the shape itself; the join accepts exactly those reports and nothing else, and
  the router's check of the joined DEF finds no violation.
- A spare group has two `tielo` cells, where the plan named one, because its 21 tied
  inputs exceed two tie cells under the fanout limit of 8.
- Hold slack is 0.112 ns in the sign-off and 0.104 ns at the kit's Liberty revision
  (release 1.3's figure), against the 0.10 ns kept, which is little margin.
- The views were read back in OpenSTA, OpenROAD and KLayout only, and the early output
  arcs rest on OpenSTA keeping two groups of one kind apart by `sdf_cond`. The LEF is
  compared with the GDS by the read-back, not by LVS. The views' netlist with supplies
  is not proved equal to the sign-off's.
- The faults check runs the views' read-back without the comparison with the sign-off,
  because the sign-off's run folder is being written at that time.
- The Metal2 fill was checked by the kit's density deck on its 400 um steps; a finer
  sliding window over the keep-out was measured only on a denser trial fill.
- The project's own equivalence job (`make eco-equivalence`) on the ECO's final netlist
  against the patched RTL left 83 compare points undecided in its 600 s budget
  (inconclusive, exit 2). It had stripped the 493 unused spares and kept the two used
  ones. A retry with 2,400 s was stopped to free the machine for the sign-off runs. The
  sign-off's `equiv` and `rtl` prove that netlist, and the job proves the placed
  netlist in CI as before.
- In the whole run's build, the netlist simulations' inner make did not inherit the list
  of files never to remake and laid the patched synthesis out again in the folders that
  link to the base stages, replacing the ECO's final DEF and database for some minutes
  (fixed in `283ca38`). The sign-off runs had ended before, the simulations used the
  sign-off's own netlist, and the ECO's DEF was put back from its stage output with the
  same SHA-256. The views' read-back (`make views-check`, 32 sessions) and the views' netlist proof (`make views-equivalence`) then passed on the restored build.
- The kit's extra DRC rules and the strict antenna deck ran on the development build of
  the same ECO, whose GDS layers have the same digests as the whole run's, not on the
  whole run's own GDS file.

## Building

The test command that CI runs is

    make ci

It runs the model's tests, the unit testbenches, the STATUS unit test on the patched
copy and on the release 1.3 RTL (where it must fail), the sign-off's function checks
(bench, coverage, mutants) of `plrx_chip_eco1` on the patched copy, the twelve runs at
8.51 and 7.69 ns on the release 1.3 sources and on the patched copy (`make
bench-periods`, beside the function checks, which get eight cores there), the census
parser's test cases, the layout through
placement with its checks (the placement's setup check also on a copy with an unclocked
flop outside the spares), the equivalence proof of the placed netlist, the sign-off's
early run on the placed layout, the spare count's test cases and the project's own
netlist checks. `make scope-equivalence` proves the modules outside the release 1.2
change equal to their release 1.1 RTL, and needs the repository's history back to
commit `212eb87`, so CI leaves it out.

`make signoff` builds the release 1.3 base to GDS, checks its DEF and GDS layers
against `eco/base`, patches and synthesizes the copy, lays the ECO on the base, proves
its cone, finishes its GDS and builds its hand-off views, runs the whole sign-off of
`plrx_chip_eco1`, copies the run's netlist into the views and then runs the project's
own checks on the ECO'd chip and its views (`make eco-checks`). `make signoff-base`
runs the release 1.3 sign-off of the base alone, against the views in `views/base`.
`make eco-views-commit` copies the ECO's LEF, Liberty and SDC views into `views/`
after a change that moves them. `make extra-drc` runs the kit's extra DRC rules on the
ECO's GDS (over two hours on two cores), and `make strict-antenna` the strict copy of
the kit's antenna deck on it (about 45 minutes).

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
| `rtl/` | RTL, one module per file; `rtl/files.f` lists it (release 1.2, frozen) |
| `eco/` | the metal-only ECO: RTL and testbench patches, the STATUS unit test, its scripts, and the release 1.3 base digests |
| `tb/` | top-level testbench |
| `model/` | reference model, transmitter and channel, case generator |
| `tests/` | generated cases, unit testbenches, netlist checks and check fixtures |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout scripts by stage |
| `scripts/` | floorplan, clock, EM and IR checks, IR maps, view read-back, fill, path census |
| `signoff/` | sign-off configurations (117.5 MHz, the ECO, the 130 MHz grade), locked limits and open items |
| `views/` | the hand-off LEF, Liberty and SDC views of release 1.4, generated by `make eco-views-commit`, and those of the release 1.3 base in `views/base` |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
