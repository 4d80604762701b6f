# The chip GDS with seal ring and fill, and the hand-off views, each redone only when the
# content of its inputs changes

FINAL_DIR := $(FLOW_DIR)/final
FINISH_DIR := $(FLOW_DIR)/finish
HANDOFF_DIR := $(BUILD)/handoff
FINAL_DEF ?= $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
            $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_STEPS := abstract func shift mbist slow typical fast model_slow model_typical model_fast scan_slow scan_typical \
              scan_fast

# The pads stand at the die edge and their bond pads outside it, so the seal ring lies
# outside the die. 140 um leaves 30.7 um between the bond pad openings and the ring's
# inner edge, and the ring's box is the chip's area for the density rules.
SEAL_MARGIN := 140
BOND_PAD_SIZE := 70
BOND_PAD_GAP := 5

.PHONY: finish views handoff-netlist views-commit views-check views-check-test

# merge, seal ring, fill and density
$(STAMP_DIR)/finish.hash: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/finish_gds.py scripts/bond_pads.py scripts/fill.py flow/finish.mk,$(LEFS) $(CELL_GDS) $(SEAL_MARGIN) $(BOND_PAD_SIZE) $(BOND_PAD_GAP))

$(FINAL_GDS): $(STAMP_DIR)/finish.hash
	mkdir -p $(FINISH_DIR) $(FINAL_DIR)
	klayout -b -r flow/finish_gds.py -rd def=$(FINAL_DEF) -rd out=$(FINISH_DIR)/$(TOP)_merged.gds \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(FINISH_DIR)/merge.log 2>&1 \
	    || (grep -v 'No mapping for' $(FINISH_DIR)/merge.log | tail -20; exit 1)
	grep -v 'No mapping for' $(FINISH_DIR)/merge.log
	awk '/^DIEAREA/ { printf "-rd width=%.3f -rd height=%.3f -rd offset_x=%.3f -rd offset_y=%.3f\n", \
	    ($$7 - $$3) / 1000 + 2 * $(SEAL_MARGIN), ($$8 - $$4) / 1000 + 2 * $(SEAL_MARGIN), \
	    $$3 / 1000 - $(SEAL_MARGIN), $$4 / 1000 - $(SEAL_MARGIN); exit }' $(FINAL_DEF) > $(FINISH_DIR)/seal_size.txt
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	    $$(cat $(FINISH_DIR)/seal_size.txt) -rd output=$(abspath $(FINISH_DIR))/sealring.gds \
	    > $(FINISH_DIR)/sealring.log 2>&1 || (tail -20 $(FINISH_DIR)/sealring.log; exit 1)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r scripts/bond_pads.py \
	    -rd gds=$(FINISH_DIR)/$(TOP)_merged.gds -rd def=$(FINAL_DEF) -rd lefs="$(LEFS)" \
	    -rd seal_ring=$(FINISH_DIR)/sealring.gds -rd size=$(BOND_PAD_SIZE) -rd gap=$(BOND_PAD_GAP) \
	    -rd out=$(FINISH_DIR)/$(TOP)_bonded.gds -rd json_out=$(FINISH_DIR)/bond_pads.json \
	    > $(FINISH_DIR)/bond_pads.log 2>&1 || (tail -20 $(FINISH_DIR)/bond_pads.log; exit 1)
	cat $(FINISH_DIR)/bond_pads.log
	python3 scripts/fill.py --input $(FINISH_DIR)/$(TOP)_bonded.gds --seal-ring $(FINISH_DIR)/sealring.gds \
	    --def $(FINAL_DEF) --lef $(LEFS) --output $(FINISH_DIR)/$(TOP)_filled.gds --threads $(THREADS) \
	    > $(FINISH_DIR)/fill.log 2>&1 || (tail -20 $(FINISH_DIR)/fill.log; exit 1)
	cat $(FINISH_DIR)/fill.log
	rm -rf $(FINISH_DIR)/density
	python3 $(KLAYOUT_TECH)/tech/drc/run_drc.py --path=$(abspath $(FINISH_DIR))/$(TOP)_filled.gds --topcell=$(TOP) \
	    --run_dir=$(abspath $(FINISH_DIR))/density --density_only --density_thr=$(THREADS) --mp=$(THREADS) \
	    > $(FINISH_DIR)/density.log 2>&1 || (tail -5 $(FINISH_DIR)/density.log; exit 1)
	grep -h 'Density %' $(FINISH_DIR)/density/*.log | sed 's/.*: //' | tee $(FINISH_DIR)/density.txt
	cp $(FINISH_DIR)/$(TOP)_filled.gds $@

finish: $(FINAL_GDS)

# hand-off views, each corner in an OpenROAD session of its own
# The mode steps come first, because the timing models are written from their constraints.
VIEWS_WORK_DIR := $(BUILD)/views-work
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
VIEW_PAD_LIBS := slow:sg13g2_io_slow_1p08V_3p0V_125C typical:sg13g2_io_typ_1p2V_3p3V_25C \
                 fast:sg13g2_io_fast_1p32V_3p6V_m40C
BOND_PADS := $(FINISH_DIR)/bond_pads.json

$(STAMP_DIR)/views.hash: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) $(SDC_FILES) flow/views.tcl scripts/liberty_arcs.py scripts/chip_lef.py flow/finish.mk,$(RC_RULES) $(LEFS) $(GRADE_STAMP))

define write_manifest
	cd $(HANDOFF_DIR) && find gds lef lib spef netlist sdc -type f | sort | xargs sha256sum > manifest.txt.new
	mv $(HANDOFF_DIR)/manifest.txt.new $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
endef

$(HANDOFF_DIR)/manifest.txt: $(STAMP_DIR)/views.hash $(FINAL_GDS)
	if grep -n 'set_driving_cell.*-library' $(SDC_FILES); then \
	    echo "the SDC names a library for its driving cells, which only the slow corner has"; exit 1; fi
	rm -rf $(HANDOFF_DIR) $(VIEWS_WORK_DIR) && mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib \
	    $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/sdc/source $(HANDOFF_DIR)/logs $(VIEWS_WORK_DIR)
	for step in $(VIEW_STEPS); do \
	    VIEWS_STEP=$$step VIEWS_OUT=$(HANDOFF_DIR) VIEWS_WORK=$(VIEWS_WORK_DIR) VIEWS_DEF=$(FINAL_DEF) \
	    VIEWS_CONSTRAINTS=$(dir $(SDC)) VIEWS_RC_RULES=$(RC_RULES) VIEWS_THREADS=$(THREADS) \
	    openroad -no_init -exit flow/views.tcl > $(HANDOFF_DIR)/logs/$$step.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/logs/$$step.log; exit 1; }; \
	done
	mv $(HANDOFF_DIR)/netlist/$(TOP).v $(HANDOFF_DIR)/netlist/$(TOP).pg.v $(VIEWS_WORK_DIR)/
	for entry in $(VIEW_PAD_LIBS); do corner=$${entry%%:*}; \
	    python3 scripts/liberty_arcs.py --model $(VIEWS_WORK_DIR)/$(TOP)_$${corner}_model.lib \
	        --arcs $(VIEWS_WORK_DIR)/arcs_func_$$corner.tsv $(VIEWS_WORK_DIR)/arcs_scan_$$corner.tsv \
	        --pad-liberty $(KIT)/sg13g2_io/lib/$${entry#*:}.lib --bond-pads $(BOND_PADS) \
	        --corner $$corner --output $(HANDOFF_DIR)/lib/$(TOP)_$$corner.lib || exit 1; \
	done > $(HANDOFF_DIR)/logs/liberty.log
	cat $(HANDOFF_DIR)/logs/liberty.log
	python3 scripts/chip_lef.py --abstract $(VIEWS_WORK_DIR)/$(TOP)_abstract.lef --bond-pads $(BOND_PADS) \
	    --output $(HANDOFF_DIR)/lef/$(TOP).lef
	for mode in func shift mbist; do \
	    sed -i "1i # plrx_chip constraints of the $$mode mode, written by flow/views.tcl (make views)" \
	        $(HANDOFF_DIR)/sdc/$(TOP)_$$mode.sdc || exit 1; \
	done
	for entry in $(VIEW_PAD_LIBS); do \
	    sed -i "1i /* plrx_chip at the $${entry%%:*} corner, written by flow/views.tcl and scripts/liberty_arcs.py (make views) */" \
	        $(HANDOFF_DIR)/lib/$(TOP)_$${entry%%:*}.lib || exit 1; \
	done
	cp $(SDC_FILES) $(HANDOFF_DIR)/sdc/source/
	cp $(FINAL_GDS) $(HANDOFF_DIR)/gds/$(TOP).gds
	$(write_manifest)

views: $(HANDOFF_DIR)/manifest.txt

# hand-off netlist
# The netlist that the views write is kept in the work folder, and the hand-off takes the one
# that the sign-off run wrote, copied after the run. Its GDS must be the one that run judged.
SIGNOFF_RUN_DIR ?= $(VIEWS_SIGNOFF)
SIGNOFF_GDS_SUM = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
    $(SIGNOFF_RUN_DIR)/report.json $(FINAL_GDS)

handoff-netlist: $(HANDOFF_DIR)/manifest.txt
	test -s $(SIGNOFF_RUN_DIR)/report.json || { echo "no sign-off report in $(SIGNOFF_RUN_DIR)"; exit 1; }
	judged=$$($(SIGNOFF_GDS_SUM)) && handed=$$(sha256sum < $(HANDOFF_DIR)/gds/$(TOP).gds | cut -d' ' -f1) \
	    && echo "GDS judged by the sign-off $$judged, handed off $$handed" && [ "$$judged" = "$$handed" ] \
	    || { echo "the hand-off GDS is not the one that the sign-off run in $(SIGNOFF_RUN_DIR) judged"; exit 1; }
	for suffix in v pg.v; do \
	    test -s $(SIGNOFF_RUN_DIR)/layout/final.$$suffix || { echo "no netlist $(SIGNOFF_RUN_DIR)/layout/final.$$suffix"; exit 1; }; \
	    cp $(SIGNOFF_RUN_DIR)/layout/final.$$suffix $(HANDOFF_DIR)/netlist/$(TOP).$$suffix || exit 1; \
	done
	$(write_manifest)

# committed small views, each with its generator in a header line
# They are copied from the hand-off views, which the sign-off compares them with, so the
# headers are written there and carry no date, host or commit.
VIEWS_COMMIT_DIR := views
COMMITTED_VIEWS := lef/$(TOP).lef $(foreach corner,slow typical fast,lib/$(TOP)_$(corner).lib) \
                   $(foreach mode,func shift mbist,sdc/$(TOP)_$(mode).sdc)

views-commit: $(HANDOFF_DIR)/manifest.txt
	for view in $(COMMITTED_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "no view $(HANDOFF_DIR)/$$view"; exit 1; }; \
	    mkdir -p $(VIEWS_COMMIT_DIR)/$$(dirname $$view) && cp $(HANDOFF_DIR)/$$view $(VIEWS_COMMIT_DIR)/$$view || exit 1; \
	done
	cd $(VIEWS_COMMIT_DIR) && sha256sum $(COMMITTED_VIEWS)

# every view read back in OpenROAD and OpenSTA, the timing models against the sign-off's
# port timing of a whole run (VIEWS_SIGNOFF) and the abstract against the bond pad record
VIEWS_CHECK_DIR := $(BUILD)/views-check

views-check: handoff-netlist
	scripts/read_views.sh $(HANDOFF_DIR) $(VIEWS_CHECK_DIR) $(THREADS) $(VIEWS_SIGNOFF) $(BOND_PADS)

# the read-back on broken copies of the views, where it must fail
# The copies are made of links to the real views, so a case must replace a file and never
# write into one.
VIEWS_CASES ?= $(wildcard tests/cases/views/*.sh)

views-check-test: handoff-netlist
	for case in $(VIEWS_CASES); do \
	    name=$$(basename $$case .sh); copy=$(VIEWS_CHECK_DIR)-test/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -rs $(abspath $(HANDOFF_DIR)) $$copy/views || exit 1; \
	    (cd $$copy/views && sh $(CURDIR)/$$case) || exit 1; \
	    if scripts/read_views.sh $$copy/views $$copy/check $(THREADS) $(VIEWS_SIGNOFF) $(BOND_PADS) \
	            > $$copy/report.txt; then \
	        echo "the read-back passed the case $$name"; exit 1; fi; \
	    grep -E -f tests/cases/views/$$name.expect $$copy/report.txt || { tail $$copy/report.txt; exit 1; }; \
	done
	@echo "the read-back fails on every broken copy, as it must"
