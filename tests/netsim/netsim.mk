# Netlist simulations of the chip, included by the Makefile after its settings

NETSIM_DIR := $(BUILD)/netsim

# The layout netlist and the stage that writes it. Both move to the routed netlist once the
# flow writes one.
NETSIM_LAYOUT ?= $(FLOW_DIR)/place/place.odb
NETSIM_NETLIST ?= $(FLOW_DIR)/place/place.v

.PHONY: netsim check-scan check-reset check-reset-layout check-mbist \
        check-scan-test check-reset-test check-mbist-test

netsim: check-scan check-reset check-reset-layout check-mbist

check-scan: $(NETSIM_LAYOUT)
	tests/netsim/check_scan.sh $(NETSIM_NETLIST) $(NETSIM_DIR)/scan

check-reset: $(SYNTH_DIR)/$(TOP).v
	tests/netsim/check_reset.sh $(FILE_LIST) $(NETSIM_DIR)/reset/rtl
	tests/netsim/check_reset.sh $(SYNTH_DIR)/$(TOP).v $(NETSIM_DIR)/reset/synth

check-reset-layout: $(NETSIM_LAYOUT)
	tests/netsim/check_reset.sh $(NETSIM_NETLIST) $(NETSIM_DIR)/reset/layout

check-mbist: $(NETSIM_LAYOUT)
	tests/netsim/check_mbist.sh $(NETSIM_NETLIST) $(NETSIM_DIR)/mbist

# each check on faulty copies, where it must fail
check-scan-test: $(NETSIM_LAYOUT)
	mkdir -p $(NETSIM_DIR)/scan-test
	python3 tests/netsim/faults.py scan-enable $(NETSIM_NETLIST) $(NETSIM_DIR)/scan-test/enable.v
	if tests/netsim/check_scan.sh $(NETSIM_DIR)/scan-test/enable.v $(NETSIM_DIR)/scan-test/enable \
	    > $(NETSIM_DIR)/scan-test/enable.txt; then echo "the scan check passed a flop that does not shift"; exit 1; fi
	grep '^chain 1: .* [1-9][0-9]* wrong' $(NETSIM_DIR)/scan-test/enable.txt
	python3 tests/netsim/faults.py scan-cut $(NETSIM_NETLIST) $(NETSIM_DIR)/scan-test/cut.v
	if tests/netsim/check_scan.sh $(NETSIM_DIR)/scan-test/cut.v $(NETSIM_DIR)/scan-test/cut \
	    > $(NETSIM_DIR)/scan-test/cut.txt; then echo "the scan check passed a cut chain"; exit 1; fi
	grep 'chain 2: after .* the chain ends' $(NETSIM_DIR)/scan-test/cut.txt
	@echo "the scan check fails on a flop that does not shift and on a cut chain, as it must"

check-reset-test:
	mkdir -p $(NETSIM_DIR)/reset-test
	python3 tests/netsim/faults.py reset rtl/llr_out.v $(NETSIM_DIR)/reset-test/llr_out.v
	sed 's|^rtl/llr_out.v$$|$(NETSIM_DIR)/reset-test/llr_out.v|' $(FILE_LIST) > $(NETSIM_DIR)/reset-test/files.f
	grep -q 'reset-test/llr_out.v' $(NETSIM_DIR)/reset-test/files.f
	if tests/netsim/check_reset.sh $(NETSIM_DIR)/reset-test/files.f $(NETSIM_DIR)/reset-test \
	    > $(NETSIM_DIR)/reset-test/report.txt; then echo "the reset check passed llr_valid without reset"; exit 1; fi
	grep '^llr_valid unknown' $(NETSIM_DIR)/reset-test/report.txt
	@echo "the reset check fails on llr_valid without its reset, as it must"

STUCK_MODEL := RM_IHPSG13_1P_512x64_c2_bm_bist.v

check-mbist-test: $(NETSIM_LAYOUT)
	mkdir -p $(NETSIM_DIR)/mbist-test
	python3 tests/netsim/faults.py stuck-bit $(KIT)/sg13g2_sram/verilog/$(STUCK_MODEL) \
	    $(NETSIM_DIR)/mbist-test/$(STUCK_MODEL)
	sed 's|^.*/$(STUCK_MODEL)$$|$(NETSIM_DIR)/mbist-test/$(STUCK_MODEL)|' tests/netsim/kit_srams.f \
	    > $(NETSIM_DIR)/mbist-test/srams.f
	grep -q 'mbist-test/$(STUCK_MODEL)' $(NETSIM_DIR)/mbist-test/srams.f
	if tests/netsim/check_mbist.sh $(NETSIM_NETLIST) $(NETSIM_DIR)/mbist-test $(NETSIM_DIR)/mbist-test/srams.f \
	    > $(NETSIM_DIR)/mbist-test/report.txt; then echo "MBIST passed a stuck bit in state_ram"; exit 1; fi
	grep 'state_ram: fail' $(NETSIM_DIR)/mbist-test/report.txt
	@echo "the MBIST check fails on a stuck bit in state_ram, as it must"
