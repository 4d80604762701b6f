# Downpour-PLRX: synthesis, layout stages and the checks that CI runs
#
# Every stage is redone only when the content of its inputs changes. A stage depends on a
# stamp that holds the hash of those inputs, and the stamp is rewritten only when the
# hash differs, so new dates alone rebuild nothing.

include tools/tools.mk

TOP := plrx_chip
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equivalence
CHECK_DIR := $(BUILD)/check

FILE_LIST ?= rtl/files.f
SDC ?= constraints/flow.sdc

# speed grade
# The constraints take the core clock's period and the setup uncertainties from the
# environment. These are the figures that each sign-off configuration's modes set, and
# every stage's stamp holds them. GRADE=130 builds the 130 MHz grade.
GRADE ?= 117.5
ifeq ($(GRADE),117.5)
CLK_PERIOD_NS := 8.51
CLK_SETUP_UNCERTAINTY_NS := 0.256
LLR_SETUP_UNCERTAINTY_NS := 0.511
else ifeq ($(GRADE),130)
CLK_PERIOD_NS := 7.69
CLK_SETUP_UNCERTAINTY_NS := 0.231
LLR_SETUP_UNCERTAINTY_NS := 0.461
else
$(error GRADE is 117.5 or 130, not $(GRADE))
endif
ADC_CLK_SETUP_UNCERTAINTY_NS := 1.2
SPI_SCLK_SETUP_UNCERTAINTY_NS := 1.5
GRADE_FIGURES := CLK_PERIOD_NS CLK_SETUP_UNCERTAINTY_NS ADC_CLK_SETUP_UNCERTAINTY_NS \
    SPI_SCLK_SETUP_UNCERTAINTY_NS LLR_SETUP_UNCERTAINTY_NS
GRADE_STAMP := $(foreach name,$(GRADE_FIGURES),$(name)=$($(name)))
export $(GRADE_FIGURES)
SYNTH_SDC ?= $(SDC)
SIGNOFF_CONFIG ?= signoff/plrx_chip.toml
SIGNOFF_FLAGS ?=
STITCH_SCAN ?= 1
PICTURE ?= runs/placed.png

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
          RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(FILE_LIST))
SDC_FILES = $(wildcard $(dir $(SDC))*.sdc)
FLOW_COMMON := flow/run.tcl flow/settings.tcl flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/recover.tcl flow/report.tcl tools/tools.mk tools/layout_hooks.tcl

.PHONY: all synth floorplan place cts grt route eco final picture routed-picture gds-pictures bond-pad-table spare-table check-floorplan check-floorplan-test check-untimed-test equivalence early ci extra-drc \
        model-test unit-test bench signoff check-floorplan-final netsim-final \
        versions clean FORCE
.DELETE_ON_ERROR:

all: final

# stamp: the hash of the named files and of the settings given after them
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# synthesis
$(STAMP_DIR)/synth.hash: FORCE
	$(call stamp,$(FILE_LIST) $(RTL_SOURCES) $(wildcard $(dir $(SYNTH_SDC))*.sdc) tools/synth.tcl tools/tools.mk,$(TOP) $(THREADS) $(LEFS) $(SLOW_LIBS) $(GRADE_STAMP))

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.hash
	$(run_synthesis)
	awk '$$3 ~ /^sg13g2_/ && $$3 !~ /IOPad/ { cells += $$1; if ($$3 ~ /^sg13g2_(buf|dlygate)/) buffers += $$1 } \
	    END { printf "standard cells %d, without buffers %d\n", cells, cells - buffers }' \
	    $(SYNTH_DIR)/counts.txt > $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_DIR)/$(TOP).v

# floorplan: die, pads, macros, keep-out, scan flops, power grid
$(STAMP_DIR)/floorplan.hash: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl flow/power.tcl,$(THREADS) $(GRADE_STAMP))

$(FLOW_DIR)/floorplan/floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call run_layout,floorplan,)

floorplan: $(FLOW_DIR)/floorplan/floorplan.odb

# placement, with the stage's checks
$(STAMP_DIR)/place.hash: $(FLOW_DIR)/floorplan/floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan/floorplan.odb $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl,$(THREADS) $(STITCH_SCAN) $(GRADE_STAMP))

$(FLOW_DIR)/place/place.odb: $(STAMP_DIR)/place.hash
	$(call run_layout,place,$(FLOW_DIR)/floorplan/floorplan.odb)

place: $(FLOW_DIR)/place/place.odb

# clock tree, timing and hold repair
$(STAMP_DIR)/cts.hash: $(FLOW_DIR)/place/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place/place.odb $(SDC_FILES) $(FLOW_COMMON) flow/clock.tcl,$(THREADS) $(GRADE_STAMP))

$(FLOW_DIR)/cts/cts.odb: $(STAMP_DIR)/cts.hash
	$(call run_layout,cts,$(FLOW_DIR)/place/place.odb)

cts: $(FLOW_DIR)/cts/cts.odb

# global route, antenna diodes and repair on its wires
$(STAMP_DIR)/grt.hash: $(FLOW_DIR)/cts/cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts/cts.odb $(SDC_FILES) $(FLOW_COMMON) flow/global_route.tcl,$(THREADS) $(GRADE_STAMP))

$(FLOW_DIR)/grt/grt.odb: $(STAMP_DIR)/grt.hash
	$(call run_layout,grt,$(FLOW_DIR)/cts/cts.odb)

grt: $(FLOW_DIR)/grt/grt.odb

# fillers and detailed route
$(STAMP_DIR)/route.hash: $(FLOW_DIR)/grt/grt.odb FORCE
	$(call stamp,$(FLOW_DIR)/grt/grt.odb $(SDC_FILES) $(FLOW_COMMON) flow/route.tcl,$(THREADS) $(GRADE_STAMP))

$(FLOW_DIR)/route/route.odb: $(STAMP_DIR)/route.hash
	$(call run_layout,route,$(FLOW_DIR)/grt/grt.odb)

route: $(FLOW_DIR)/route/route.odb

# ECO on the routed database
$(STAMP_DIR)/eco.hash: $(FLOW_DIR)/route/route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route/route.odb $(SDC_FILES) $(FLOW_COMMON) flow/eco.tcl scripts/trunk_column.py,$(THREADS) $(GRADE_STAMP))

$(FLOW_DIR)/eco/eco.odb: $(STAMP_DIR)/eco.hash
	$(call run_layout,eco,$(FLOW_DIR)/route/route.odb)

eco: $(FLOW_DIR)/eco/eco.odb

# final DEF and netlist, and an OpenROAD database read from that DEF for the sign-off
FINAL_DIR := $(FLOW_DIR)/final

$(STAMP_DIR)/final.hash: $(FLOW_DIR)/eco/eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/eco/eco.odb flow/export.tcl,)

$(FINAL_DIR)/$(TOP).odb: $(STAMP_DIR)/final.hash
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_DIR)/eco/eco.def $(FINAL_DIR)/$(TOP).def
	cp $(FLOW_DIR)/eco/eco.v $(FINAL_DIR)/$(TOP).v
	EXPORT_DEF=$(FINAL_DIR)/$(TOP).def EXPORT_ODB=$@.new openroad -no_init -exit flow/export.tcl \
	    > $(FINAL_DIR)/export.log 2>&1 || (tail -20 $(FINAL_DIR)/export.log; exit 1)
	mv $@.new $@

final: $(FINAL_DIR)/$(TOP).odb

# the DEF and netlist come with the database
$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).odb ;

# picture of the placed layout
$(PICTURE): $(FLOW_DIR)/place/place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/place/place.def PICTURE_PNG=$@ PICTURE_WIDTH=660 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/place/picture.log; exit 1)

picture: $(PICTURE)

# picture of the routed layout, with its wires
ROUTED_PICTURE ?= runs/routed.png

$(ROUTED_PICTURE): $(FINAL_DIR)/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_PNG=$@ PICTURE_WIDTH=480 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || (tail -20 $(FINAL_DIR)/picture.log; exit 1)

routed-picture: $(ROUTED_PICTURE)

# pictures of the finished GDS with its bond pads: the whole chip and its southwest corner
CHIP_PICTURE ?= runs/chip.png
CORNER_PICTURE ?= runs/chip-corner.png
CORNER_WINDOW := -150 -150 650 500

$(CHIP_PICTURE) $(CORNER_PICTURE) &: $(FINAL_DIR)/$(TOP).gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_picture.py -rd gds=$(FINAL_DIR)/$(TOP).gds \
	    -rd png=$(CHIP_PICTURE) -rd width=900
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_picture.py -rd gds=$(FINAL_DIR)/$(TOP).gds \
	    -rd png=$(CORNER_PICTURE) -rd width=900 -rd window="$(CORNER_WINDOW)"

gds-pictures: $(CHIP_PICTURE) $(CORNER_PICTURE)

# bond pad table of the integration notes, from the finishing step's list
BOND_PAD_TABLE ?= doc/bond_pads.rst
BOND_PAD_SOURCE ?= build of commit $$(git rev-parse --short HEAD)

bond-pad-table: $(FINAL_DIR)/$(TOP).gds scripts/bond_pad_table.py
	python3 scripts/bond_pad_table.py --pads $(FLOW_DIR)/finish/bond_pads.json --source "$(BOND_PAD_SOURCE)" \
	    --output $(BOND_PAD_TABLE)

# spare cell table of the specification, from the routed DEF
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_SOURCE ?= build of commit $$(git rev-parse --short HEAD)

spare-table: $(FINAL_DIR)/$(TOP).odb scripts/spare_table.py
	python3 scripts/spare_table.py --def $(FINAL_DIR)/$(TOP).def --source "$(SPARE_SOURCE)" --output $(SPARE_TABLE)

# the floorplan targets on the placed design, and the check itself shown failing on a bad input
check-floorplan: $(FLOW_DIR)/place/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/place.def --settings flow/settings.tcl \
	    --numbers $(FLOW_DIR)/floorplan/floorplan_numbers.tcl --require-chains

check-floorplan-test: $(FLOW_DIR)/place/place.odb
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/place.def --rotate-macro fifo_ram0 \
	    --write-def $(CHECK_DIR)/rotated.def
	if python3 scripts/check_floorplan.py --def $(CHECK_DIR)/rotated.def --settings flow/settings.tcl \
	    --numbers $(FLOW_DIR)/floorplan/floorplan_numbers.tcl > $(CHECK_DIR)/rotated.txt; then \
	    echo "the check passed a macro turned R90"; exit 1; fi
	grep -q 'R90' $(CHECK_DIR)/rotated.txt && echo "the check fails on a macro turned R90, as it must"

# the placement's setup check on a copy with one unclocked flop outside the spares, where it must fail
check-untimed-test: $(FLOW_DIR)/place/place.odb
	$(call run_layout,untimed_test,$(FLOW_DIR)/place/place.odb)
	grep -F 'untimed: extra_unclocked_flop/CLK' $(FLOW_DIR)/untimed_test/untimed_test.log
	grep -F 'as it must' $(FLOW_DIR)/untimed_test/untimed_test.log

# placed netlist against the RTL
equivalence: $(FLOW_DIR)/place/place.odb
	$(call run_equivalence,$(FLOW_DIR)/place/place.v)

# constraints and taps on the placed layout
early: $(FLOW_DIR)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/place.def

# the reference model's own tests, and the unit testbenches
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

unit-test:
	mkdir -p $(BUILD)/units
	for unit in $(notdir $(wildcard tests/units/*)); do log=$(CURDIR)/$(BUILD)/units/$$unit.log; \
	    (cd tests/units/$$unit && ./run.sh > $$log 2>&1) || { tail -20 $$log; exit 1; }; \
	    echo "$$unit: $$(tail -1 $$log)"; done

# the sign-off's function checks on the RTL
BENCH_JOBS ?= $(THREADS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench

# CI gives the function checks eight cores and runs the testbench at both periods beside them
ci-bench:
	$(MAKE) -j 2 bench bench-periods BENCH_JOBS=8

# the testbench at the clk periods of both grades, 8.51 ns and the 130 MHz grade's 7.69 ns
BENCH_PERIODS := 8.51 7.69

.PHONY: bench-periods ci-bench

bench-periods:
	for period in $(BENCH_PERIODS); do BENCH_DIR=$(BUILD)/tb BENCH_PERIOD_NS=$$period tb/run.sh || exit 1; done

# The whole sign-off of the chip, then the project's own checks on it and its views. Every
# own check runs even when one fails, and make fails at the end.
signoff: final finish views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) handoff-netlist
	$(MAKE) -k check-floorplan-final check-floorplan-release check-floorplan-release-test bond-pads-test check-clock \
	    check-em ir-maps check-spares-test netsim-final views-check views-equivalence

# The kit's extra DRC rules, which the whole run leaves out as a release of this size does.
# They run on one core for about an hour, from a copy of the configuration that turns them on.
EXTRA_DRC_DIR := $(BUILD)/signoff/extra-drc

extra-drc: finish
	mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_DIR)/$(TOP).toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_DIR)/$(TOP).toml
	signoff run $(EXTRA_DRC_DIR)/$(TOP).toml --only drc -j 2 -D flow=$(FLOW_DIR) --out $(EXTRA_DRC_DIR)/run

# The kit's main and extra rules on squares cut out of the chip's GDS, at the places given,
# in minutes where the extra rules on the whole chip take one to two hours. The places are
# those of the Metal2 fill spacing markers that the extra rules found on the release 1.6 GDS.
# Only markers more than 5 um inside a square count, since the cut edges break rules.
DRC_CLIP_GDS ?= $(FLOW_DIR)/final/$(TOP).gds
DRC_CLIP_DIR ?= $(BUILD)/signoff/drc-clips
DRC_CLIP_PLACES ?= 778.02,1211.07 1904.16,492.39
DRC_CLIP_HALF := 30

.PHONY: drc-clips
drc-clips: $(if $(filter $(FLOW_DIR)/final/$(TOP).gds,$(DRC_CLIP_GDS)),finish)
	rm -rf $(DRC_CLIP_DIR)
	mkdir -p $(DRC_CLIP_DIR)
	status=0; for place in $(DRC_CLIP_PLACES); do \
	    x=$${place%,*}; y=$${place#*,}; clip=$(abspath $(DRC_CLIP_DIR))/at_$${x}_$${y}; \
	    python3 scripts/drc_clip.py cut --input $(DRC_CLIP_GDS) --x $$x --y $$y --half $(DRC_CLIP_HALF) \
	        --output $$clip.gds || exit 1; \
	    python3 $(KLAYOUT_TECH)/tech/drc/run_drc.py --path=$$clip.gds --topcell=$(TOP) --run_dir=$$clip \
	        --no_density --mp=2 > $$clip.log 2>&1; \
	    grep -q -e 'DRC Check Passed' -e 'Violations were detected' $$clip.log \
	        || { tail -20 $$clip.log; echo "FAIL: the kit's decks did not finish on $$clip.gds"; exit 1; }; \
	    python3 scripts/drc_clip.py markers --reports "$$clip/*.lyrdb" --x $$x --y $$y --half $(DRC_CLIP_HALF) \
	        || status=1; \
	done; exit $$status

# the strict antenna deck on the chip's GDS
.PHONY: strict-antenna
strict-antenna: strict-antenna-layout

# the project's own equivalence job on the final netlist against the RTL
.PHONY: equivalence-final
equivalence-final: final
	$(call run_equivalence,$(FLOW_DIR)/final/$(TOP).v)

# path census of a layout at the grade's figures: every mode and corner at both cell
# Liberty revisions, from a sign-off run's extraction when one is named
CENSUS_TRIAL ?= $(BUILD)
CENSUS_DIR ?= $(CENSUS_TRIAL)/census/$(GRADE)
CENSUS_LAYOUT ?= $(CENSUS_TRIAL)/flow/final/$(TOP).odb
CENSUS_PARASITICS ?=
CENSUS_SESSIONS := $(foreach mode,func mbist shift,$(foreach corner,slow fast,$(foreach cells,flow kit,$(mode)/$(corner)/$(cells))))

.PHONY: census census-test

census:
	rm -rf $(CENSUS_DIR)
	printf '%s\n' $(CENSUS_SESSIONS) | xargs -P $(THREADS) -I SESSION sh -c 'mkdir -p $(CENSUS_DIR)/SESSION; \
	    set -- $$(echo SESSION | tr / " "); \
	    CENSUS_MODE=$$1 CENSUS_CORNER=$$2 CENSUS_CELLS=$$3 CENSUS_LAYOUT=$(CENSUS_LAYOUT) \
	    CENSUS_PARASITICS=$(CENSUS_PARASITICS) CENSUS_REPORTS=$(CENSUS_DIR)/SESSION \
	    openroad -no_init -exit scripts/census.tcl > $(CENSUS_DIR)/SESSION/census.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/SESSION/census.log; exit 1; }'
	python3 scripts/census.py $(CENSUS_DIR) --output $(CENSUS_DIR)/census.txt

census-test:
	sh tests/cases/census/run.sh $(BUILD)/census-test

check-floorplan-final: $(FLOW_DIR)/final/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final/$(TOP).def --settings flow/settings.tcl \
	    --numbers $(FLOW_DIR)/floorplan/floorplan_numbers.tcl --require-chains

# the netlist simulations on the hand-off netlist, which the sign-off run wrote
netsim-final: handoff-netlist
	$(MAKE) check-scan check-reset-layout check-mbist NETSIM_LAYOUT=$(FLOW_DIR)/final/$(TOP).odb \
	    NETSIM_NETLIST=$(HANDOFF_DIR)/netlist/$(TOP).v

ci: model-test unit-test ci-bench place check-floorplan check-floorplan-test check-untimed-test equivalence early \
    check-scan check-scan-test check-reset check-reset-test check-reset-layout check-mbist check-mbist-test \
    check-em-test check-clock-test strict-antenna-test check-spares-test census-test

versions:
	$(tool_versions)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(EQUIV_DIR) $(CHECK_DIR)

include flow/finish.mk
include tests/netsim/netsim.mk
include tests/checks.mk
include tests/release.mk

FORCE:
