# The release 1.3 base of the metal-only ECO, fixed by committed digests

ECO_DIR := $(BUILD)/eco
ECO_BASE_DEF_SUM := eco/base/$(TOP)_def.sha256
ECO_BASE_LAYERS := eco/base/$(TOP)_gds_layers.txt
ECO_GDS ?= $(ECO_DIR)/flow/final/$(TOP).gds
ECO_MASKS := Metal1,Via1,Metal2,Via2,Metal3
GDS_LAYERS := python3 scripts/gds_layers.py

.PHONY: eco-base-digests eco-base-check eco-base-check-test eco-layers-check eco-layers-check-test

# A GDS named on the command line is read as it stands and never made, because it can be a
# released one that no rule may write.
given_or_made = $(if $(filter command line,$(origin $(1))),,$($(1)))

# committed digests, written once from the release 1.3 sign-off build
ECO_BASE_SOURCE ?= the release 1.3 sign-off GDS ($(FINAL_DIR)/$(TOP).gds, make eco-base-digests)

eco-base-digests: $(call given_or_made,FINAL_GDS)
	mkdir -p $(dir $(ECO_BASE_DEF_SUM))
	{ echo "# SHA-256 of the release 1.3 routed DEF ($(TOP).def of the sign-off build), written by make eco-base-digests with sha256sum. Edit the generator, not this file."; \
	  sha256sum < $(FINAL_DEF) | sed 's/ .*/  $(TOP).def/'; } > $(ECO_BASE_DEF_SUM)
	$(GDS_LAYERS) digest $(FINAL_GDS) --source "$(ECO_BASE_SOURCE)" --output $(ECO_BASE_LAYERS)

# rebuilt base against the committed digests: DEF, GDS, folder of the report
define eco_base_check
mkdir -p $(3); status=0; \
	base=$$(grep -v '^#' $(ECO_BASE_DEF_SUM) | cut -d' ' -f1); \
	built=$$(sha256sum < $(1) | cut -d' ' -f1); \
	if echo "$$base" | grep -qx '[0-9a-f]\{64\}' && [ "$$built" = "$$base" ]; then \
	    echo "base check: DEF $(1) equal, SHA-256 $$built"; \
	else \
	    echo "base check: FAIL: DEF $(1) SHA-256 $${built:-unreadable}, base $${base:-missing}"; status=1; \
	fi; \
	$(GDS_LAYERS) check $(ECO_BASE_LAYERS) $(2) --report $(3)/base_layers.txt || status=1; \
	if [ $$status = 0 ]; then echo "base check: PASS: the DEF and every GDS layer equal the release 1.3 base"; \
	else echo "base check: FAIL: the base differs from release 1.3"; exit 1; fi
endef

eco-base-check: $(call given_or_made,FINAL_GDS)
	$(call eco_base_check,$(FINAL_DEF),$(FINAL_GDS),$(ECO_DIR))

# ECO's GDS against the base, with changes allowed on the planned masks alone
eco-layers-check: $(call given_or_made,ECO_GDS)
	mkdir -p $(ECO_DIR)
	$(GDS_LAYERS) compare $(ECO_BASE_LAYERS) $(ECO_GDS) --planned $(ECO_MASKS) --report $(ECO_DIR)/layers_check.txt

# copies of the base with one box added in the top cell
# Metal4 and Activ are frozen, so the compare must fail there and name the layer. Metal2 is a
# planned mask, so that copy must pass with Metal2 named as changed.
ECO_TEST_DIR := $(ECO_DIR)/layers-test
ECO_TEST_BOX := 100,100,102,102

eco-layers-check-test: $(call given_or_made,FINAL_GDS)
	rm -rf $(ECO_TEST_DIR) && mkdir -p $(ECO_TEST_DIR)
	for case in Metal4:50/0 Activ:1/0; do name=$${case%%:*}; layer=$${case#*:}; \
	    $(GDS_LAYERS) add-box $(FINAL_GDS) --layer $$layer --box $(ECO_TEST_BOX) --output $(ECO_TEST_DIR)/$$name.gds \
	        || exit 1; \
	    if $(GDS_LAYERS) compare $(ECO_BASE_LAYERS) $(ECO_TEST_DIR)/$$name.gds --planned $(ECO_MASKS) \
	            --report $(ECO_TEST_DIR)/$$name.txt; then \
	        echo "the layer compare passed a box added on $$name"; exit 1; fi; \
	    grep -F "FAIL: $$layer $$name.drawing differs" $(ECO_TEST_DIR)/$$name.txt || exit 1; \
	    rm $(ECO_TEST_DIR)/$$name.gds; \
	done
	$(GDS_LAYERS) add-box $(FINAL_GDS) --layer 10/0 --box $(ECO_TEST_BOX) --output $(ECO_TEST_DIR)/Metal2.gds
	$(GDS_LAYERS) compare $(ECO_BASE_LAYERS) $(ECO_TEST_DIR)/Metal2.gds --planned $(ECO_MASKS) \
	    --report $(ECO_TEST_DIR)/Metal2.txt
	grep -E "PASS: .* only planned masks differ: 10/0 Metal2.drawing$$" $(ECO_TEST_DIR)/Metal2.txt
	rm $(ECO_TEST_DIR)/Metal2.gds
	@echo "the layer compare fails on a box added on Metal4 or Activ and passes one on Metal2, as it must"

# the base check on a copy with a box on Metal4 and a DEF with one more line
eco-base-check-test: $(call given_or_made,FINAL_GDS)
	rm -rf $(ECO_TEST_DIR)-base && mkdir -p $(ECO_TEST_DIR)-base
	$(GDS_LAYERS) add-box $(FINAL_GDS) --layer 50/0 --box $(ECO_TEST_BOX) --output $(ECO_TEST_DIR)-base/$(TOP).gds
	{ cat $(FINAL_DEF); echo; } > $(ECO_TEST_DIR)-base/$(TOP).def
	if ( $(call eco_base_check,$(ECO_TEST_DIR)-base/$(TOP).def,$(ECO_TEST_DIR)-base/$(TOP).gds,$(ECO_TEST_DIR)-base) ) \
	        > $(ECO_TEST_DIR)-base/check.txt 2>&1; then \
	    cat $(ECO_TEST_DIR)-base/check.txt; echo "the base check passed a changed DEF and GDS"; exit 1; fi
	grep -F 'base check: FAIL: DEF' $(ECO_TEST_DIR)-base/check.txt
	grep -F 'FAIL: 50/0 Metal4.drawing differs' $(ECO_TEST_DIR)-base/check.txt
	rm $(ECO_TEST_DIR)-base/$(TOP).gds $(ECO_TEST_DIR)-base/$(TOP).def
	@echo "the base check fails on a changed DEF and a box added on Metal4, as it must"
