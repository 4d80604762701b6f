# project checks of the supply grid and the clock trees; bad inputs in tests/checks/
CHECK_REPORTS := $(BUILD)/checks
LAYOUT_DEF ?= $(FLOW_DIR)/final/$(TOP).def
IR_DIR ?= $(BUILD)/signoff/$(TOP)/ir
EM_LEFS := --tech-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
           --lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(foreach macro,$(MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)
CLOCK_CHECK := openroad -no_init -exit scripts/check_clock.tcl

.PHONY: check-em check-em-test check-clock check-clock-test

# supply current and static drop, read from the files of the last sign-off run
check-em:
	python3 scripts/check_em.py --ir $(IR_DIR) --def $(LAYOUT_DEF) $(EM_LEFS) --report $(CHECK_REPORTS)/em.txt

check-em-test:
	mkdir -p $(CHECK_REPORTS)
	python3 scripts/check_em.py --ir tests/checks/em/good --def tests/checks/em/grid.def $(EM_LEFS) \
	    --report $(CHECK_REPORTS)/em-good.txt > /dev/null
	for case in over via_over drop broken no_topmetal2 missing; do \
	    if python3 scripts/check_em.py --ir tests/checks/em/$$case --def tests/checks/em/grid.def $(EM_LEFS) \
	        --report $(CHECK_REPORTS)/em-$$case.txt > /dev/null; then \
	        echo "the EM check passed the bad input $$case"; exit 1; fi; \
	    grep -F -f tests/checks/em/$$case/expect.txt $(CHECK_REPORTS)/em-$$case.txt || exit 1; \
	done

# insertion delay, skew and the clk trunk on the routed layout
check-clock:
	mkdir -p $(CHECK_REPORTS)
	CLOCK_DEF=$(LAYOUT_DEF) CLOCK_SDC=$(SDC) CLOCK_REPORT=$(CHECK_REPORTS)/clock.txt \
	    $(CLOCK_CHECK) > $(CHECK_REPORTS)/clock.log 2>&1 || (tail -40 $(CHECK_REPORTS)/clock.log; exit 1)
	cat $(CHECK_REPORTS)/clock.txt

check-clock-test:
	mkdir -p $(CHECK_REPORTS)
	CLOCK_DEF=tests/checks/clock/sample.def CLOCK_SDC=tests/checks/clock/sample.sdc \
	    CLOCK_REPORT=$(CHECK_REPORTS)/clock-sample.txt $(CLOCK_CHECK) > $(CHECK_REPORTS)/clock-sample.log 2>&1 \
	    || (tail -40 $(CHECK_REPORTS)/clock-sample.log; exit 1)
	python3 tests/checks/clock/halve_trunk.py tests/checks/clock/sample.def $(CHECK_REPORTS)/halved.def
	for case in crowded detour wrong_way halved skew missing; do \
	    def=tests/checks/clock/$$case.def; bound=; \
	    if [ $$case = halved ]; then def=$(CHECK_REPORTS)/halved.def; fi; \
	    if [ $$case = skew ]; then def=tests/checks/clock/sample.def; bound=CLOCK_MAX_SKEW=0.05; fi; \
	    if env $$bound CLOCK_DEF=$$def CLOCK_SDC=tests/checks/clock/sample.sdc \
	        CLOCK_REPORT=$(CHECK_REPORTS)/clock-$$case.txt $(CLOCK_CHECK) > $(CHECK_REPORTS)/clock-$$case.log 2>&1; then \
	        echo "the clock check passed the bad input $$case"; exit 1; fi; \
	    grep -F -f tests/checks/clock/$$case.expect $(CHECK_REPORTS)/clock-$$case.txt || exit 1; \
	done
