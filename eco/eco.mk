# First metal-only ECO on the release 1.3 database: STATUS bit 3 reads mbist_busy | mbist_done
#
# The base is built by the Makefile's own rules and checked against its committed digests.
# The ECO's layout lies under build/eco/flow, beside the patched copy and its synthesis, and
# the finishing, views and own checks run on it through a second make with that folder.

include tools/eco.mk
include eco/source.mk
include eco/base.mk

ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL_DIR := $(ECO_FLOW_DIR)/final
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v
ECO_CONFIG := signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco1
ECO_READ_PIN := u_core/u_reg_file/spi_rdata[3]$$_DFFE_PN0P_/D
ECO_STAGES := floorplan place cts grt route eco
ECO_SCRIPTS := eco/status_busy.tcl eco/splice.py eco/netlist.tcl eco/route.tcl eco/check.tcl eco/eco.mk \
               scripts/cone.py tools/cone_equivalence.sh tools/eco.mk flow/export.tcl
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# The second make reads the ECO's layout and never remakes it, nor the base stages that its
# folder links to. A make that it starts in turn does not inherit the -o list, so none is
# started there: netsim-final's simulations are called directly.
ECO_MAKE = $(MAKE) BUILD=$(ECO_DIR) FLOW_DIR=$(ECO_FLOW_DIR) FILE_LIST=$(ECO_DIR)/rtl/files.f \
    SIGNOFF_CONFIG=$(ECO_CONFIG) VIEWS_SIGNOFF=$(ECO_SIGNOFF_DIR) IR_DIR=$(ECO_SIGNOFF_DIR)/ir \
    $(foreach file,$(ECO_FINAL_DIR)/$(TOP).odb $(foreach stage,$(ECO_STAGES),$(ECO_FLOW_DIR)/$(stage)/$(stage).odb) \
        $(ECO_SYNTH),-o $(file))

.PHONY: eco-synth eco-final eco-finish eco-views eco-cone-test eco-checks signoff-base

# the patched RTL's synthesis, by the release's own script
eco-synth: eco-source
	$(MAKE) synth BUILD=$(ECO_DIR) FILE_LIST=$(ECO_DIR)/rtl/files.f

# the cone of spi_rdata[3]'s D in a netlist against the same cone of the patched synthesis
define eco_cone_proof
	python3 scripts/cone.py $(1) --top $(TOP) --pin '$(ECO_READ_PIN)' --liberty $(SLOW_LIBS) --module status_cone \
	    --output $(2)/cone_layout.v
	python3 scripts/cone.py $(ECO_SYNTH) --top $(TOP) --pin '$(ECO_READ_PIN)' --liberty $(SLOW_LIBS) --module status_cone \
	    --output $(2)/cone_synthesis.v
	$(CONE_PROOF) $(2)/cone-proof $(2)/cone_synthesis.v $(2)/cone_layout.v
endef

# the trace, the reconnections and their cuts, for a folder
define eco_patch
	$(call run_eco,$(1),status_busy,$(2))
	python3 eco/splice.py prepare --def $(FINAL_DEF) --lef $(TECH_LEF) --trace $(1)/trace.txt --pins $(1)/pins.txt \
	    --reconnections $(1)/reconnections.txt --output $(1)/prepared.def --route $(1)/route.txt \
	    --touched $(1)/touched.txt | tee $(1)/prepare.txt
	$(call run_eco,$(1),netlist,)
endef

# the ECO on the rebuilt base, which must equal the release 1.3 base first
$(STAMP_DIR)/eco1.hash: $(FINAL_GDS) eco-synth FORCE
	$(call stamp,$(FINAL_DEF) $(FINAL_GDS) $(ECO_SYNTH) $(ECO_SCRIPTS) $(ECO_BASE_DEF_SUM) $(ECO_BASE_LAYERS),$(THREADS))

$(ECO_FINAL_DIR)/$(TOP).odb: $(STAMP_DIR)/eco1.hash
	rm -rf $(ECO_PATCH_DIR) $(ECO_FLOW_DIR)
	mkdir -p $(ECO_PATCH_DIR) $(ECO_FINAL_DIR)
	$(call eco_base_check,$(FINAL_DEF),$(FINAL_GDS),$(ECO_DIR))
	$(call eco_patch,$(ECO_PATCH_DIR),)
	$(call eco_cone_proof,$(ECO_PATCH_DIR)/patched.v,$(ECO_PATCH_DIR))
	$(call run_eco,$(ECO_PATCH_DIR),route,)
	python3 eco/splice.py join --def $(FINAL_DEF) --lef $(TECH_LEF) --prepared $(ECO_PATCH_DIR)/prepared.def \
	    --routed $(ECO_PATCH_DIR)/routed.def --route $(ECO_PATCH_DIR)/route.txt --stubs $(ECO_PATCH_DIR)/stubs.txt \
	    --drc $(ECO_PATCH_DIR)/route_drc.rpt --touched $(ECO_PATCH_DIR)/touched.txt --output $(ECO_PATCH_DIR)/eco.def \
	    | tee $(ECO_PATCH_DIR)/join.txt
	$(call run_eco,$(ECO_PATCH_DIR),check,)
	test -f $(ECO_PATCH_DIR)/eco_drc.rpt && test ! -s $(ECO_PATCH_DIR)/eco_drc.rpt \
	    || { echo "FAIL: the joined layout breaks the routing rules"; head -20 $(ECO_PATCH_DIR)/eco_drc.rpt; exit 1; }
	grep -q 'Found 0 net violations' $(ECO_PATCH_DIR)/check.log && grep -q 'Found 0 pin violations' $(ECO_PATCH_DIR)/check.log \
	    || { echo "FAIL: antenna violations on the joined layout"; exit 1; }
	cp $(ECO_PATCH_DIR)/eco.def $(ECO_FINAL_DIR)/$(TOP).def
	cp $(ECO_PATCH_DIR)/eco.v $(ECO_FINAL_DIR)/$(TOP).v
	EXPORT_DEF=$(ECO_FINAL_DIR)/$(TOP).def EXPORT_ODB=$@.new openroad -no_init -exit flow/export.tcl \
	    > $(ECO_FINAL_DIR)/export.log 2>&1 || (tail -20 $(ECO_FINAL_DIR)/export.log; exit 1)
	for stage in $(ECO_STAGES); do ln -sfn ../../flow/$$stage $(ECO_FLOW_DIR)/$$stage; done
	mv $@.new $@

eco-final: $(ECO_FINAL_DIR)/$(TOP).odb

eco-finish: eco-final
	$(ECO_MAKE) finish

eco-views: eco-finish
	$(ECO_MAKE) views

# deliberate test bug: the OR placed on the shared 0x8000 reply select, which the cone proof
# must refuse
ECO_FAULT_DIR := $(ECO_DIR)/fault-shared-select

eco-cone-test: eco-synth $(FINAL_GDS)
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	$(call eco_patch,$(ECO_FAULT_DIR),ECO_FAULT=shared_select)
	python3 scripts/cone.py $(ECO_FAULT_DIR)/patched.v --top $(TOP) --pin '$(ECO_READ_PIN)' --liberty $(SLOW_LIBS) \
	    --module status_cone --output $(ECO_FAULT_DIR)/cone_layout.v
	python3 scripts/cone.py $(ECO_SYNTH) --top $(TOP) --pin '$(ECO_READ_PIN)' --liberty $(SLOW_LIBS) --module status_cone \
	    --output $(ECO_FAULT_DIR)/cone_synthesis.v
	if $(CONE_PROOF) $(ECO_FAULT_DIR)/cone-proof $(ECO_FAULT_DIR)/cone_synthesis.v $(ECO_FAULT_DIR)/cone_layout.v \
	        > $(ECO_FAULT_DIR)/proof.txt 2>&1; then \
	    cat $(ECO_FAULT_DIR)/proof.txt; echo "the cone proof passed an OR on the shared reply select"; exit 1; fi
	grep -F 'Verdict: NOT-EQUIVALENT' $(ECO_FAULT_DIR)/proof.txt
	@echo "the cone proof fails on an OR placed on the shared reply select, as it must"

# the same fault as a database, for the sign-off's own fault check
eco-fault-database: eco-synth
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	$(call eco_patch,$(ECO_FAULT_DIR),ECO_FAULT=shared_select)
	EXPORT_DEF=$(ECO_FAULT_DIR)/prepared.def EXPORT_ODB=$(ECO_FAULT_DIR)/$(TOP).odb openroad -no_init -exit flow/export.tcl \
	    > $(ECO_FAULT_DIR)/export.log 2>&1 || (tail -20 $(ECO_FAULT_DIR)/export.log; exit 1)
	rm -f $(ECO_FINAL_DIR)/$(TOP).odb
	mv $(ECO_FAULT_DIR)/$(TOP).odb $(ECO_FINAL_DIR)/$(TOP).odb

# the project's own checks on the ECO'd chip and its views
eco-checks:
	$(MAKE) eco-layers-check eco-layers-check-test eco-base-check-test eco-cone-test eco-status-test eco-status-test-base \
	    check-spares-test
	$(ECO_MAKE) handoff-netlist
	$(ECO_MAKE) check-floorplan-final check-floorplan-release check-floorplan-release-test bond-pads-test check-clock \
	    check-em ir-maps views-check views-equivalence
	$(ECO_MAKE) check-scan check-reset-layout check-mbist NETSIM_LAYOUT=$(ECO_FINAL_DIR)/$(TOP).odb \
	    NETSIM_NETLIST=$(ECO_DIR)/handoff/netlist/$(TOP).v

# the release 1.3 sign-off of the base, as it was signed off
signoff-base: final finish views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) handoff-netlist
	$(MAKE) check-floorplan-final check-floorplan-release check-floorplan-release-test bond-pads-test check-clock check-em ir-maps \
	    netsim-final views-check views-equivalence

# the strict antenna deck on the ECO's GDS (strict-antenna-layout alone judges the base)
.PHONY: strict-antenna
strict-antenna: eco-finish
	$(ECO_MAKE) strict-antenna-layout

# the ECO's LEF, Liberty and SDC into views/, after a change that moves them
.PHONY: eco-views-commit
eco-views-commit: eco-views
	$(ECO_MAKE) views-commit

# the specification's spare table, from the ECO's routed DEF
.PHONY: eco-spare-table
eco-spare-table: eco-final
	$(ECO_MAKE) spare-table

# setup and hold through the ECO's cells, on the hand-off parasitics
ECO_PATH_PINS := spare_17_inv_1/Y spare_17_nor2_0/A spare_17_nor2_0/B
.PHONY: eco-paths
eco-paths: eco-views
	for corner in slow fast; do \
	    PATHS_CORNER=$$corner PATHS_ODB=$(ECO_FINAL_DIR)/$(TOP).odb PATHS_SPEF=$(ECO_DIR)/handoff/spef/$(TOP)_$$corner.spef \
	    PATHS_SDC=$(dir $(SDC))func.sdc PATHS_THROUGH="$(ECO_PATH_PINS)" openroad -no_init -exit scripts/eco_paths.tcl \
	        > $(ECO_DIR)/paths_$$corner.txt 2>&1 || { tail -20 $(ECO_DIR)/paths_$$corner.txt; exit 1; }; \
	    grep -E '^===|slack \(' $(ECO_DIR)/paths_$$corner.txt; \
	done

# pictures: the whole chip, its corner, and a close-up of the ECO's wiring against the base
ECO_PICTURE ?= runs/eco-area.png
ECO_WINDOW := 850 975 925 1125

.PHONY: eco-pictures
eco-pictures: eco-finish
	$(ECO_MAKE) gds-pictures
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py -rd base=$(FINAL_GDS) \
	    -rd eco=$(ECO_FINAL_DIR)/$(TOP).gds -rd png=$(ECO_PICTURE) -rd width=480 -rd window="$(ECO_WINDOW)"

# the project's own equivalence job on the ECO's final netlist against the patched RTL,
# with unused spares stripped by connectivity and the used ones kept as logic
.PHONY: equivalence-final eco-equivalence
equivalence-final:
	$(call run_equivalence,$(FLOW_DIR)/final/$(TOP).v)

eco-equivalence: eco-final
	$(ECO_MAKE) equivalence-final
