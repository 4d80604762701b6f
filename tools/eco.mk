# Commands of the team's tools for the metal-only ECO; eco/eco.mk names none of them.
# This file stays out of the layout stages' stamps, so that the base is not rebuilt for it.

# laypnr runs one step of eco/ (folder, step, extra environment)
define run_eco
	$(3) ECO_OUT=$(1) ECO_BASE_DEF=$(FINAL_DEF) ECO_DEF=$(1)/eco.def ECO_THREADS=$(THREADS) \
	laypnr -exit eco/$(2).tcl > $(1)/$(2).log 2>&1 || (tail -30 $(1)/$(2).log; exit 1)
endef

# eqcheck proves the reconnected cone against the patched RTL's synthesis
CONE_PROOF = LIBERTY="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" tools/cone_equivalence.sh
