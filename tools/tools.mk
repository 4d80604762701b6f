# Commands and options of the team's tools; the Makefile and flow/ name none of them.

THREADS ?= 4

# synthesis: gatesyn runs tools/synth.tcl, which takes its settings from the environment
SYNTH_DONT_USE := sg13g2_IOPad*

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_FILE_LIST=$(FILE_LIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_COUNTS=$(SYNTH_DIR)/counts.txt \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
endef

# layout: laypnr runs one stage of flow/run.tcl
LAYOUT_UNMATCHED := '\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)'

define run_layout
	mkdir -p $(FLOW_DIR)/$(1)
	FLOW_STAGE=$(1) FLOW_RESULTS=$(FLOW_DIR)/$(1) FLOW_INPUT_DB=$(2) FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v \
	FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) FLOW_STITCH_SCAN=$(STITCH_SCAN) FLOW_HOOKS=tools/layout_hooks.tcl \
	laypnr -exit flow/run.tcl > $(FLOW_DIR)/$(1)/$(1).log 2>&1 || (tail -30 $(FLOW_DIR)/$(1)/$(1).log; exit 1)
	if grep -E $(LAYOUT_UNMATCHED) $(FLOW_DIR)/$(1)/$(1).log; then \
	    echo "constraints name objects that do not exist"; exit 1; fi
endef

# equivalence: gatesyn writes the reference, eqcheck proves a netlist against it.
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs one level down. It takes the pad cells of Liberty for boxes, which would leave
# scan_en free behind its pad, so both sides read a run-time copy of the kit's pad models,
# cut down to what eqcheck parses (no specify blocks or directives, pad pins with a direction).
# The synthesis stages that guide the search name the pads too, so their copies get the
# models appended.
EQUIV_CLOCKS := clk, adc_clk, spi_sclk
EQUIV_IGNORED := 'sg13g2_Corner', 'sg13g2_Filler*'
EQUIV_BUDGET := 600

# The reference holds x where the RTL leaves a value open (the demap queue read at head 3,
# the default arms of full cases), so the job takes golden_x: dont_care. Under free the netlist
# has to match every value of such an x, also in states that the reset never reaches, and the
# search for a relation ran out of its budget there.
# The three-state and analog pad models are left out, since that setting refuses a z in the
# golden, and so are the corner and filler pads, which hold no logic and are ignored.
# The netlist is proved as the layout wrote it, with chains, lockup latches and scan outputs,
# which the layout gates with scan_en so that they stay low outside shift as the RTL's do.
# The spare cells drive nothing and hold a register that the RTL lacks, so they are left out
# and counted first.
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(EQUIV_DIR)/findings.txt \
	    -o $(EQUIV_DIR)/inputs/reference.v -f $(FILE_LIST) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	python3 scripts/strip_spares.py $(1) --output $(EQUIV_DIR)/inputs/netlist.v
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^`/d' $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	    | awk '/^module/ { cell = $$2; skip = cell ~ /IOPad(Tri|InOut|Analog)|Corner|Filler/ } \
	        /inout pad;/ { if (cell == "sg13g2_IOPadIn") sub(/inout/, "input"); \
	        else if (cell ~ /IOPadOut/) sub(/inout/, "output") } \
	        !skip { print } /^endmodule/ { skip = 0 }' > $(EQUIV_DIR)/inputs/pad_models.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	for stage in $(EQUIV_DIR)/inputs/stages/*.v; do cat $(EQUIV_DIR)/inputs/pad_models.v >> $$stage; done
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes', 'inputs/pad_models.v']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes', 'inputs/pad_models.v']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),'$(lib)'))]" \
	    "ignored_cells: [$(EQUIV_IGNORED)]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [$(EQUIV_CLOCKS)]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 4" \
	    "hints: ['inputs/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET)" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml
endef
comma := ,
space := $(subst ,, )

# Modules that the release change leaves alone, each proved both ways against the last
# release's RTL (scope_equivalence.sh). The touched list is kept by hand, and the job fails
# on a name that files.f lacks, and on any other module that it cannot prove.
SCOPE_REVISION := 2d8d5de
SCOPE_TOUCHED := pre_corr pre_delay cell_latch
SCOPE_SOURCE ?= rtl
SCOPE_DIR ?= $(BUILD)/scope-equivalence
SCOPE_TEST_DIR ?= $(BUILD)/scope-equivalence-test
SCOPE_BUDGET := 900
SCOPE_JOB = LIBERTY="$(SLOW_LIBS)" THREADS=$(THREADS) SCOPE_BUDGET=$(SCOPE_BUDGET) tools/scope_equivalence.sh

.PHONY: scope-equivalence scope-equivalence-test

scope-equivalence:
	$(SCOPE_JOB) $(SCOPE_DIR) $(SCOPE_REVISION) $(SCOPE_SOURCE) $(SCOPE_TOUCHED)

# planted fault: llr_out with its byte-start flag inverted, the only module in scope
scope-equivalence-test:
	rm -rf $(SCOPE_TEST_DIR) && mkdir -p $(SCOPE_TEST_DIR)/rtl
	cp $(FILE_LIST) $(RTL_SOURCES) $(SCOPE_TEST_DIR)/rtl/
	sed -i 's/llr_sos <= byte_sos;/llr_sos <= !byte_sos;/' $(SCOPE_TEST_DIR)/rtl/llr_out.v
	! cmp -s rtl/llr_out.v $(SCOPE_TEST_DIR)/rtl/llr_out.v
	if $(SCOPE_JOB) $(SCOPE_TEST_DIR)/job $(SCOPE_REVISION) $(SCOPE_TEST_DIR)/rtl \
	    $(filter-out llr_out,$(basename $(notdir $(RTL_SOURCES)))) > $(SCOPE_TEST_DIR)/job.txt; then \
	    cat $(SCOPE_TEST_DIR)/job.txt; echo "the scope proof passed a planted change"; exit 1; fi
	cat $(SCOPE_TEST_DIR)/job.txt
	grep -q 'llr_out: old reference against new netlist: fail (exit 1)' $(SCOPE_TEST_DIR)/job.txt
	grep -q 'llr_out: new reference against old netlist: fail (exit 1)' $(SCOPE_TEST_DIR)/job.txt
	grep -qx 'not proved: llr_out' $(SCOPE_TEST_DIR)/job.txt
	@echo "the scope proof fails on llr_out with an inverted bit, as it must"

# The netlist that the views write against the hand-off netlist, which is the sign-off's,
# and the same job on a copy with the A1 and B1 inputs of one a21oi swapped, where it must fail
VIEWS_EQUIV_DIR ?= $(BUILD)/views-equivalence
VIEWS_EQUIV_BUDGET := 300
VIEWS_EQUIV_JOB = LIBERTY="$(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))" \
    PAD_MODELS=$(KIT)/sg13g2_io/verilog/sg13g2_io.v THREADS=$(THREADS) EQUIV_BUDGET=$(VIEWS_EQUIV_BUDGET) \
    tools/netlist_equivalence.sh

.PHONY: views-equivalence views-equivalence-test

views-equivalence: handoff-netlist
	$(VIEWS_EQUIV_JOB) $(VIEWS_EQUIV_DIR) $(HANDOFF_DIR)/netlist/$(TOP).v $(VIEWS_WORK_DIR)/$(TOP).v

views-equivalence-test: handoff-netlist
	rm -rf $(VIEWS_EQUIV_DIR)-test && mkdir -p $(VIEWS_EQUIV_DIR)-test
	perl -0pe 's{( sg13g2_a21oi_1 [^;]*;)}{$$1 =~ s/\.A1\(([^)]*)\)(.*)\.B1\(([^)]*)\)/.A1($$3)$$2.B1($$1)/sr}e' \
	    $(VIEWS_WORK_DIR)/$(TOP).v > $(VIEWS_EQUIV_DIR)-test/swapped.v
	diff $(VIEWS_WORK_DIR)/$(TOP).v $(VIEWS_EQUIV_DIR)-test/swapped.v | grep -c '^>' | grep -qx 2
	if $(VIEWS_EQUIV_JOB) $(VIEWS_EQUIV_DIR)-test/job $(HANDOFF_DIR)/netlist/$(TOP).v $(VIEWS_EQUIV_DIR)-test/swapped.v \
	    > $(VIEWS_EQUIV_DIR)-test/job.txt; then \
	    cat $(VIEWS_EQUIV_DIR)-test/job.txt; echo "the netlist proof passed a gate with swapped inputs"; exit 1; fi
	cat $(VIEWS_EQUIV_DIR)-test/job.txt
	grep -q '^Verdict: NOT-EQUIVALENT (exit 1)' $(VIEWS_EQUIV_DIR)-test/job.txt
	@echo "the netlist proof fails on a gate with swapped inputs, as it must"

# Clear the default goal, because this file is read ahead of the Makefile's first target.
.DEFAULT_GOAL :=

# version of each tool, for tools/README.rst
define tool_versions
	gatesyn --version; laypnr -version; poppy --version; eqcheck --version
endef
