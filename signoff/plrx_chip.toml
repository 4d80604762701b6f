# Sign-off of the Downpour-PLRX chip, flat, with its pad ring
include = "signoff/plrx_chip.limits.toml"
design = "design.json"

# a trial layout in another folder is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "build/synth/plrx_chip.v"
odb = "$flow/final/plrx_chip.odb"
gds = "$flow/final/plrx_chip.gds"

# committed small views against those just built, copied by make views-commit
[[rebuilt]]
committed = "views/lef/plrx_chip.lef"
built = "build/handoff/lef/plrx_chip.lef"

[[rebuilt]]
committed = "views/lib/plrx_chip_*.lib"
built = "build/handoff/lib/plrx_chip_*.lib"

[[rebuilt]]
committed = "views/sdc/plrx_chip_*.sdc"
built = "build/handoff/sdc/plrx_chip_*.sdc"

# The flow builds on the kit's own technology and cell LEFs, whose generated via rules
# (viaTop1Array, viaTop2Array) its DEF uses.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# pad Liberty beside the kit's cells, at each locked corner's voltage and temperature
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The constraints take the core clock's period and the setup uncertainties from these
# variables, the specification's figures for this grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "8.51", CLK_SETUP_UNCERTAINTY_NS = "0.256", ADC_CLK_SETUP_UNCERTAINTY_NS = "1.2", SPI_SCLK_SETUP_UNCERTAINTY_NS = "1.5", LLR_SETUP_UNCERTAINTY_NS = "0.511" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CLK_PERIOD_NS = "8.51", CLK_SETUP_UNCERTAINTY_NS = "0.256", ADC_CLK_SETUP_UNCERTAINTY_NS = "1.2", SPI_SCLK_SETUP_UNCERTAINTY_NS = "1.5", LLR_SETUP_UNCERTAINTY_NS = "0.511" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The flow platform's copy of this macro's Liberty states the A_DOUT capacitance limit in
# farads (6.4e-14), which reads as no load at all, so the kit's own views are named, as the
# flow reads them.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[timing]
max_fanout = 8

# Board conditions of the specification: a mid-size driver on every input, clocks too, and
# 10 pF on every output.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000.0

# Scan tester, against clk at the pins: inputs change 5 to 20 ns after the rising edge and
# outputs are strobed 10 ns before the next one. The 5 ns keep the tester's inputs clear of
# the clk insertion delay for hold, and 10 ns leave room for llr_clk, which leaves from a
# falling-edge flop in scan.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 20.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_llr_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "The board load of 10 pF lies above the output pads' Liberty capacitance limit (2.1 pF for the 16 mA pad and 0.66 pF for the 4 mA pad at the slow corner), while their delay tables reach 15 and 10 pF."

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n asserts at once and is released into clk and adc_clk through two-flop synchronizers."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed and rst_n drives every reset directly. The tester holds it steady through shift and capture."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_cap_fifo/write_gray*", "u_core/u_cap_fifo/read_gray*", "u_core/u_cap_fifo/run_request*", "u_core/u_cap_fifo/adc_run*", "u_core/u_cap_fifo/overflow_toggle*", "u_core/u_spi_slave/spi_req_toggle*"]
reason = "Gray-coded FIFO pointers, the FIFO run request (which also carries the MBIST stop) and its acknowledge, the overflow toggle and the SPI request toggle, each into a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["func", "mbist"]
reason = "Chip select reaches clk through a two-flop synchronizer, which ends the SPI hold flag. In scan it is timed on clk like any input."

[[crossing]]
scheme = "qualified"
from = ["u_core/u_spi_slave/spi_write*", "u_core/u_spi_slave/spi_space*", "u_core/u_spi_slave/spi_addr*", "u_core/u_spi_slave/spi_wdata*"]
reason = "The SPI request fields are held from their toggle to the next request, and clk takes them when the synchronized toggle changes."

[[crossing]]
scheme = "other"
from = ["u_core/u_reg_file/spi_rdata*"]
reason = "The read data is held in clk from the end of the access to the next request. The SPI side loads it at the last dummy bit, at least 400 ns after the request, by the protocol."

[[crossing]]
scheme = "other"
from = ["u_core/u_clk_rst/spi_hold*"]
reason = "The SPI hold flag joins chip select in the SPI domain's reset and falls only while chip select is high, so chip select releases that reset."

[[crossing]]
scheme = "other"
from = ["u_core/u_clk_rst/u_clk_rst_sync/stage2*"]
to = ["u_core/u_spi_slave/*"]
modes = ["func", "mbist"]
reason = "The clk reset clears the held SPI request. When it is released the hold flag still keeps the transfer state in reset, so no request register loads until chip select falls."

[[crossing]]
scheme = "static"
from = ["u_core/u_reg_file/imp_level*", "u_core/u_reg_file/sync_energy_min*"]
reason = "IMP_LEVEL and SYNC_ENERGY_MIN take writes only while RX_ENABLE is 0, when the capture side is held clear."

[[crossing]]
scheme = "static"
from = ["u_core/fifo_ram0/a_dout*", "u_core/fifo_ram1/a_dout*"]
modes = ["func"]
reason = "FIFO port A reads only in MBIST, so outside it its output registers hold still ahead of the MBIST comparator."

[[crossing]]
scheme = "static"
from = ["u_core/u_cap_adc/cap_word*", "u_core/u_cap_adc/cap_write*", "u_core/u_cap_fifo/write_pointer*", "u_core/u_cap_fifo/write_gray*", "u_core/u_cap_fifo/u_run_sync/stage2*", "u_core/u_cap_fifo/pointer_sync*u_read_sync/stage2*"]
to = ["u_core/fifo_ram*/u_sram*A_*"]
modes = ["mbist"]
reason = "With FIFO port A on clk its write pins are still driven from adc_clk. MBIST stops the FIFO writes through its handshake before it moves the clock mux."

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hand a scan chain from one clock tree to the next."

[[allow]]
what = "latch"
names = ["u_core/u_pre_corr/*u_latch/u_cell"]
reason = "The correlator's delay line holds the samples between its taps in rings of latch words, at less than half a scan flop's area. A word opens for the high phase of adc_clk at an advance of the line, takes the sample launched at that edge, and is never read while it opens."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched in the layout after synthesis, and the RTL ties the scan outputs low."

# power at the peak workload, over the data symbols only
[power]
workload = "test=workload"
from_ns = "data_start_ns"
to_ns = "data_end_ns"

# The kit's extra rules run on one core and take over an hour on this die. A release of
# over 10,000 cells leaves them out too, so the main rules and density are what we judge.
[decks]
extra_rules = false

# coverage
[[coverage.exclude]]
module = "demap"
text = ["if (buffer_busy == 2'b00) begin"]
reason = "A symbol streams in at most 3,300 cycles (1,645 bytes at two cycles each), and the next fill_done comes a whole chain later, at least 3,440 cycles (the load, nine FFT stages and 411 tone slots), so the other buffer is always free by then."

[[coverage.exclude]]
module = "reg_file"
text = ["spi_rdata <= host_refused ? 16'h8000 : host_rdata;"]
reason = "noise_map refuses only writes (host_refused follows the held write bit), and a read's request stays in place until its host_done because requests come at least 2 us apart. A read while the tone state is not valid gets 0x8000 from the register file itself."

[[coverage.exclude]]
module = "noise_map"
text = ["end else if (host_busy && (not_ready || clear_start)) begin", "if (!held_write) begin"]
reason = "The register file answers every tone access itself while CLEAR_BUSY, MBIST_BUSY or NEED_RESTART is set, so no access reaches the noise unit during a clear pass. A restart's clear_start can't meet an access in flight either, because an access ends within about 250 ns and SPI requests come at least 1.25 us apart."

[[coverage.exclude]]
module = "tone_pass"
text = ["split_shifted > 21'sd32767 ? 16'sd32767", ": split_shifted < -21'sd32768 ? -16'sd32768"]
reason = "A split output is the window's DFT times 8 / 512, so each part is at most 8 x 2,048 x 652 / 512 = 20,900 (652 is the largest sum of |cos| or |sin| over 1,024 samples for tones 74 to 484), and the 16-bit clamp never acts."

[[coverage.exclude]]
module = "tone_twiddle"
text = ["default: value = 15'd0;"]
reason = "The tone counter runs over 74 to 485 only, and the pass folds it into 0 to 256 for both the cosine and the sine, so no index above 256 reaches the table."

# faults of this design
# Each is planted in a copy of the project. The build scripts replace the files that they
# damage, since the copy's build folder can share its files with the real one. The scan test
# is given the routed netlist on the make line, so that make remakes nothing in the copy.
[[fault]]
name = "sync_stage_removed"
patch = "tests/faults/sync_stage_removed.patch"
build = "make synth THREADS=1 && openroad -no_init -exit tests/faults/link_synthesis.tcl"
fails = "crossings"

[[fault]]
name = "fft_bank_collision"
patch = "tests/faults/fft_bank_collision.patch"
command = "tests/units/fft/run.sh"
says = "bins differ"

[[fault]]
name = "preamble_unconfirmed"
patch = "tests/faults/preamble_unconfirmed.patch"
command = "env BENCH_DIR=build/fault-preamble sh tb/run.sh preamble"
says = "BENCH FAIL preamble"

[[fault]]
name = "march_element_skipped"
patch = "tests/faults/march_element_skipped.patch"
command = "tests/units/mbist/run.sh"
says = "clean: FAIL"

[[fault]]
name = "llr_hold_cut"
patch = "tests/faults/llr_hold_cut.patch"
fails = "constrained"
needs = ["build/flow/final/plrx_chip.odb"]

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/cut_scan_link.py"
command = "make check-scan NETSIM_LAYOUT=build/flow/final/plrx_chip.v NETSIM_NETLIST=build/flow/final/plrx_chip.v"
says = "the chain ends"
needs = ["build/flow/final/plrx_chip.v"]

# The read-back is given no sign-off run here, since the faults check runs while the whole
# run's folder is being written, so it judges the models against the views' own flat timing.
# It reads the source constraints too, which take the grade's figures from the environment.
[[fault]]
name = "liberty_arc_missing"
build = "sh tests/faults/drop_hold_arc.sh"
command = "env CLK_PERIOD_NS=8.51 CLK_SETUP_UNCERTAINTY_NS=0.256 ADC_CLK_SETUP_UNCERTAINTY_NS=1.2 SPI_SCLK_SETUP_UNCERTAINTY_NS=1.5 LLR_SETUP_UNCERTAINTY_NS=0.511 sh tests/faults/read_views_alone.sh"
says = "no path times hold at adc_data[5]"
needs = ["build/handoff/gds/plrx_chip.gds", "build/views-work/plrx_chip.v", "build/views-work/plrx_chip.pg.v", "build/handoff/spef/plrx_chip_slow.spef", "build/handoff/spef/plrx_chip_typical.spef", "build/handoff/spef/plrx_chip_fast.spef", "build/handoff/lef/plrx_chip.lef"]
