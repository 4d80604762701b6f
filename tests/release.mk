# release checks: the released floorplan and the kit's strict antenna deck
RELEASE_DIR := $(BUILD)/release-checks
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_ALLOWANCE := 220

.PHONY: check-floorplan-release check-floorplan-release-test strict-antenna-layout strict-antenna-test bond-pads-test

# The floorplan is release 1.1's: die, rows, tracks, pads, pad fillers, corners and macros with
# their orientations, pins, keep-out blockages, the power grid and the clk trunk's root buffer.
RELEASED_FLOORPLAN := signoff/release-1.1-floorplan.json
FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/floorplan.def
CTS_DEF := $(FLOW_DIR)/cts/cts.def

check-floorplan-release: $(FLOW_DIR)/cts/cts.odb
	python3 scripts/floorplan_compare.py check $(RELEASED_FLOORPLAN) $(FLOORPLAN_DEF) --cts-def $(CTS_DEF)

# a copy with one macro moved by a site and one pad mirrored must fail
check-floorplan-release-test: $(FLOW_DIR)/cts/cts.odb
	mkdir -p $(RELEASE_DIR)
	perl -pe 's/^(\s+- u_core\\\/eq_ram\\\/u_sram \S+ \+ FIXED \( )(\d+)/$$1 . ($$2 + 480)/e' $(FLOORPLAN_DEF) \
	    | perl -pe 's/^(\s+- u_pad_irq \S+ \+ FIXED \( \d+ \d+ \) )N ;/$${1}FN ;/' > $(RELEASE_DIR)/moved.def
	if python3 scripts/floorplan_compare.py check $(RELEASED_FLOORPLAN) $(RELEASE_DIR)/moved.def \
	    --cts-def $(CTS_DEF) > $(RELEASE_DIR)/moved.txt 2>&1; then \
	    cat $(RELEASE_DIR)/moved.txt; echo "the floorplan compare passed a moved macro and pad"; exit 1; fi
	grep -F 'u_core/eq_ram/u_sram moved' $(RELEASE_DIR)/moved.txt
	grep -F 'u_pad_irq moved' $(RELEASE_DIR)/moved.txt
	@echo "the floorplan compare fails on a moved macro and a mirrored pad, as it must"

# The strict copy of the kit's antenna deck counts a diode only where the metal up to the
# layer under test joins it, so a long net that reaches its diode through a higher metal is
# judged without it. The copy is made from the installed deck at run time, and each of its
# three edits must have taken effect.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
	    && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new && grep -q "^script_dir = '" $@.new \
	    || { echo "FAIL: the strict antenna deck was not made from $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

strict-antenna-layout: $(ANTENNA_DIR)/strict.drc finish
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(FINAL_GDS)) -rd topcell=$(TOP) \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
	    || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 scripts/antenna_report.py --report $(ANTENNA_DIR)/antenna.lyrdb --def $(FINAL_DEF) --lef $(LEFS) \
	    --allowance $(ANTENNA_ALLOWANCE) --output $(ANTENNA_DIR)/report.txt

strict-antenna-test:
	mkdir -p $(ANTENNA_DIR)
	for case in over missing_category truncated; do \
	    if python3 scripts/antenna_report.py --report tests/cases/antenna/$$case.lyrdb --def tests/cases/antenna/cells.def \
	        --lef $(LEFS) --allowance $(ANTENNA_ALLOWANCE) --output $(ANTENNA_DIR)/test-$$case.txt > /dev/null; then \
	        echo "the antenna report passed the bad input $$case"; exit 1; fi; \
	    grep -F -f tests/cases/antenna/$$case.expect $(ANTENNA_DIR)/test-$$case.txt || exit 1; \
	done
	@echo "the antenna report fails on every bad input, as it must"

# The bond pad step on a seal ring drawn 10 um closer, where it must fail on the clearance.
bond-pads-test: finish
	mkdir -p $(RELEASE_DIR)
	awk '/^DIEAREA/ { printf "-rd width=%.3f -rd height=%.3f -rd offset_x=%.3f -rd offset_y=%.3f\n", \
	    ($$7 - $$3) / 1000 + 2 * 130, ($$8 - $$4) / 1000 + 2 * 130, $$3 / 1000 - 130, $$4 / 1000 - 130; exit }' \
	    $(FINAL_DEF) > $(RELEASE_DIR)/seal_size.txt
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	    $$(cat $(RELEASE_DIR)/seal_size.txt) -rd output=$(abspath $(RELEASE_DIR))/sealring.gds \
	    > $(RELEASE_DIR)/sealring.log 2>&1 || (tail -20 $(RELEASE_DIR)/sealring.log; exit 1)
	if PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r scripts/bond_pads.py \
	    -rd gds=$(FINISH_DIR)/$(TOP)_merged.gds -rd def=$(FINAL_DEF) -rd lefs="$(LEFS)" \
	    -rd seal_ring=$(RELEASE_DIR)/sealring.gds -rd size=$(BOND_PAD_SIZE) -rd gap=$(BOND_PAD_GAP) \
	    -rd out=$(RELEASE_DIR)/bonded.gds -rd json_out=$(RELEASE_DIR)/bond_pads.json > $(RELEASE_DIR)/bond_pads.txt 2>&1; \
	    then echo "the bond pad step passed a seal ring 10 um closer"; exit 1; fi
	grep -F 'from the seal ring, 25.0 um at least' $(RELEASE_DIR)/bond_pads.txt
