# project checks of the supply grid and the clock trees; their inputs in tests/cases/em and tests/cases/clock
CHECK_REPORTS := $(BUILD)/checks
LAYOUT_DEF ?= $(FLOW_DIR)/final/$(TOP).def
IR_DIR ?= $(BUILD)/signoff/$(TOP)/ir
EM_SOURCE ?= sign-off run in $(dir $(IR_DIR))
# the test grid has straps and a ring, but no followpins and no current in via landings
EM_TEST_KINDS := --require stripe ring
EM_LEFS := --tech-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
           --lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(foreach macro,$(MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)
CLOCK_CHECK := openroad -no_init -threads $(THREADS) -exit scripts/check_clock.tcl
# the sign-off run's slow-corner parasitics, which it extracts at maximum RC
CLOCK_SPEF ?= $(SIGNOFF_RUN_DIR)/parasitics/slow_1p08V_125C.spef
CLOCK_SDCS := $(foreach mode,func shift mbist,$(dir $(SDC))$(mode).sdc)
EM_CASES := tests/cases/em
CLOCK_CASES := tests/cases/clock
SPARE_CASES := tests/cases/spares
# spare groups of the layout, one flop each
SPARE_GROUPS := 33
# Unused spare flops that the clock check expects. An ECO that wires a spare flop into the
# logic passes one less for each.
CLOCK_SPARES ?= $(SPARE_GROUPS)

.PHONY: check-em check-em-test check-clock check-clock-test check-spares-test ir-maps

# supply current and static drop, read from the files of the last sign-off run
check-em:
	python3 scripts/check_em.py --ir $(IR_DIR) --def $(LAYOUT_DEF) $(EM_LEFS) --report $(CHECK_REPORTS)/em.txt \
	    --source "$(EM_SOURCE)"

check-em-test:
	mkdir -p $(CHECK_REPORTS)
	python3 scripts/check_em.py --ir $(EM_CASES)/good --def $(EM_CASES)/grid.def $(EM_LEFS) $(EM_TEST_KINDS) \
	    --report $(CHECK_REPORTS)/em-good.txt > /dev/null
	for case in over via_over drop broken no_topmetal2 missing; do \
	    if python3 scripts/check_em.py --ir $(EM_CASES)/$$case --def $(EM_CASES)/grid.def $(EM_LEFS) $(EM_TEST_KINDS) \
	        --report $(CHECK_REPORTS)/em-$$case.txt > /dev/null; then \
	        echo "the EM check passed the bad input $$case"; exit 1; fi; \
	    grep -F -f $(EM_CASES)/$$case/expect.txt $(CHECK_REPORTS)/em-$$case.txt || exit 1; \
	done
	if python3 scripts/check_em.py --ir $(EM_CASES)/good --def $(EM_CASES)/grid.def $(EM_LEFS) \
	    --report $(CHECK_REPORTS)/em-no_followpin.txt > /dev/null; then \
	    echo "the EM check passed a grid without followpins"; exit 1; fi
	grep -F "VDD has no followpin in its current file" $(CHECK_REPORTS)/em-no_followpin.txt

# static drop of each rail over the die, drawn from the same files
IR_MAP_DIR ?= $(CHECK_REPORTS)
DIE_SIDE = $$(awk '$$2 == "die_side" { print $$3 }' $(FLOW_DIR)/floorplan/floorplan_numbers.tcl)

ir-maps:
	mkdir -p $(IR_MAP_DIR)
	for rail in VDD VSS; do \
	    python3 scripts/ir_map.py --voltage $(IR_DIR)/$$rail.voltage.csv --rail $$rail --die $(DIE_SIDE) \
	        --png $(IR_MAP_DIR)/ir-map-$$rail.png || exit 1; \
	done

# insertion delay and skew in every mode, and the clk trunk, on the routed layout
check-clock:
	mkdir -p $(CHECK_REPORTS)
	CLOCK_DEF=$(LAYOUT_DEF) CLOCK_SDC="$(CLOCK_SDCS)" CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CHECK_REPORTS)/clock.txt \
	    CLOCK_SPARES=$(CLOCK_SPARES) $(CLOCK_CHECK) > $(CHECK_REPORTS)/clock.log 2>&1 || (tail -40 $(CHECK_REPORTS)/clock.log; exit 1)
	cat $(CHECK_REPORTS)/clock.txt

# The test layouts have no sign-off run, so each gets parasitics estimated from its placement.
# The sample's are also cut short, stripped of a clock leaf's net and left out, where the check
# must fail, and stripped of the clk port's net, which has no wire and passes.
CLOCK_TEST_DIR := $(CHECK_REPORTS)/clock-test

check-clock-test:
	mkdir -p $(CLOCK_TEST_DIR)
	python3 $(CLOCK_CASES)/halve_trunk.py $(CLOCK_CASES)/sample.def $(CLOCK_TEST_DIR)/halved.def
	for def in $(CLOCK_CASES)/*.def $(CLOCK_TEST_DIR)/halved.def; do \
	    name=$$(basename $$def .def); \
	    SAMPLE_DEF=$$def SAMPLE_SDC=$(CLOCK_CASES)/sample.sdc SAMPLE_SPEF=$(CLOCK_TEST_DIR)/$$name.spef \
	        openroad -no_init -exit $(CLOCK_CASES)/sample_spef.tcl > $(CLOCK_TEST_DIR)/$$name-spef.log 2>&1 \
	        || { tail -20 $(CLOCK_TEST_DIR)/$$name-spef.log; exit 1; }; \
	done
	CLOCK_DEF=$(CLOCK_CASES)/sample.def CLOCK_SDC=$(CLOCK_CASES)/sample.sdc CLOCK_SPEF=$(CLOCK_TEST_DIR)/sample.spef \
	    CLOCK_REPORT=$(CLOCK_TEST_DIR)/sample.txt $(CLOCK_CHECK) > $(CLOCK_TEST_DIR)/sample.log 2>&1 \
	    || (tail -40 $(CLOCK_TEST_DIR)/sample.log; exit 1)
	for case in crowded detour wrong_way halved skew late_latch missing spare_far spare_used; do \
	    def=$(CLOCK_CASES)/$$case.def; spef=$(CLOCK_TEST_DIR)/$$case.spef; bound=; \
	    if [ $$case = halved ]; then def=$(CLOCK_TEST_DIR)/halved.def; fi; \
	    if [ $$case = skew ]; then def=$(CLOCK_CASES)/sample.def; spef=$(CLOCK_TEST_DIR)/sample.spef; bound=CLOCK_MAX_SKEW=0.05; fi; \
	    if env $$bound CLOCK_DEF=$$def CLOCK_SDC=$(CLOCK_CASES)/sample.sdc CLOCK_SPEF=$$spef \
	        CLOCK_SPARES=$$(cat $$def 2>/dev/null | grep -c '^ *- spare_[0-9]*_dfrbp ') \
	        CLOCK_REPORT=$(CLOCK_TEST_DIR)/$$case.txt $(CLOCK_CHECK) > $(CLOCK_TEST_DIR)/$$case.log 2>&1; then \
	        echo "the clock check passed the bad input $$case"; exit 1; fi; \
	    grep -F -f $(CLOCK_CASES)/$$case.expect $(CLOCK_TEST_DIR)/$$case.txt || exit 1; \
	done
	grep -F 'spare flop spare_00_dfrbp is used: D on spare_data, drives nothing' $(CLOCK_TEST_DIR)/spare_used.txt
	head -n $$(( $$(wc -l < $(CLOCK_TEST_DIR)/sample.spef) / 2 )) $(CLOCK_TEST_DIR)/sample.spef > $(CLOCK_TEST_DIR)/cut.spef
	sed '/^\*D_NET clock_leaf /,/^\*END/d' $(CLOCK_TEST_DIR)/sample.spef > $(CLOCK_TEST_DIR)/bare_leaf.spef
	for spef in cut bare_leaf none; do \
	    if CLOCK_DEF=$(CLOCK_CASES)/sample.def CLOCK_SDC=$(CLOCK_CASES)/sample.sdc CLOCK_SPEF=$(CLOCK_TEST_DIR)/$$spef.spef \
	        CLOCK_REPORT=$(CLOCK_TEST_DIR)/spef-$$spef.txt $(CLOCK_CHECK) > $(CLOCK_TEST_DIR)/spef-$$spef.log 2>&1; then \
	        echo "the clock check passed the parasitics $$spef"; exit 1; fi; \
	done
	grep -F 'cannot read the parasitics in $(CLOCK_TEST_DIR)/cut.spef ([ERROR STA-1670]' $(CLOCK_TEST_DIR)/spef-cut.txt
	grep -F 'clock nets lack parasitics wholly or in part in $(CLOCK_TEST_DIR)/bare_leaf.spef, first the one driven by leaf_delay/X' \
	    $(CLOCK_TEST_DIR)/spef-bare_leaf.txt
	grep -F 'cannot run: no file $(CLOCK_TEST_DIR)/none.spef' $(CLOCK_TEST_DIR)/spef-none.txt
	sed '/^\*D_NET clk /,/^\*END/d' $(CLOCK_TEST_DIR)/sample.spef > $(CLOCK_TEST_DIR)/bare_port.spef
	CLOCK_DEF=$(CLOCK_CASES)/sample.def CLOCK_SDC=$(CLOCK_CASES)/sample.sdc CLOCK_SPEF=$(CLOCK_TEST_DIR)/bare_port.spef \
	    CLOCK_REPORT=$(CLOCK_TEST_DIR)/spef-bare_port.txt $(CLOCK_CHECK) > $(CLOCK_TEST_DIR)/spef-bare_port.log 2>&1 \
	    || (tail -40 $(CLOCK_TEST_DIR)/spef-bare_port.log; exit 1)
	grep -F 'clock ports whose nets have no wire, timed without parasitics: clk' $(CLOCK_TEST_DIR)/spef-bare_port.txt

# The spare count of the equivalence job, the spare table and the scan trace, on a case in which
# an ECO took cells of group 01 (one input of a gate and the flop's data, a diode, and with them
# two tie cells), and on a copy whose group 01 lost a cell, where the count must fail.
check-spares-test:
	mkdir -p $(CHECK_REPORTS)/spares
	python3 scripts/strip_spares.py $(SPARE_CASES)/eco.v --output $(CHECK_REPORTS)/spares/stripped.v \
	    > $(CHECK_REPORTS)/spares/strip.txt
	diff $(SPARE_CASES)/strip.expect $(CHECK_REPORTS)/spares/strip.txt
	python3 scripts/spare_table.py --def $(SPARE_CASES)/eco.def --source "the spare test case" \
	    --output $(CHECK_REPORTS)/spares/table.rst > /dev/null
	diff $(SPARE_CASES)/table.expect $(CHECK_REPORTS)/spares/table.rst
	if python3 tests/netsim/scan_chains.py $(SPARE_CASES)/eco.v > $(CHECK_REPORTS)/spares/scan.txt; then \
	    echo "the scan trace passed a case without chains"; exit 1; fi
	grep -F 'error: 1 flops have no scan input, first spare_01_dfrbp' $(CHECK_REPORTS)/spares/scan.txt
	sed '/ spare_01_inv_1 /d' $(SPARE_CASES)/eco.v > $(CHECK_REPORTS)/spares/lost.v
	if python3 scripts/strip_spares.py $(CHECK_REPORTS)/spares/lost.v --output $(CHECK_REPORTS)/spares/lost-stripped.v \
	    > $(CHECK_REPORTS)/spares/lost.txt 2>&1; then echo "the spare count passed a group that lost a cell"; exit 1; fi
	grep -F 'FAIL: spare groups without 15 cells, unused and used together: 01 has 14' $(CHECK_REPORTS)/spares/lost.txt
	sed -e '/^ *- spare_01_inv_1 /d' -e 's/ ( spare_01_inv_1 A )//' $(SPARE_CASES)/eco.def > $(CHECK_REPORTS)/spares/lost.def
	if python3 scripts/spare_table.py --def $(CHECK_REPORTS)/spares/lost.def --source "the spare test case" \
	    --output $(CHECK_REPORTS)/spares/lost.rst > $(CHECK_REPORTS)/spares/lost-table.txt 2>&1; then \
	    echo "the spare table passed a group that lost a cell"; exit 1; fi
	grep -F 'FAIL: spare groups without 15 cells, unused and used together: 01 has 14' $(CHECK_REPORTS)/spares/lost-table.txt
	@echo "the spare count names the used cells and fails on a group that lost a cell, as it must"
