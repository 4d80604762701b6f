# release 1.4 sources: the frozen rtl/ and tb/ copied and patched, and the STATUS unit test
ECO_SOURCE := $(BUILD)/eco
ECO_STATUS_DIR := $(BUILD)/eco-status

.PHONY: eco-source eco-status-test eco-status-test-base

# patched copy, with its file list and design description pointing into it
$(STAMP_DIR)/eco-source.hash: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/*)) design.json eco/rtl.patch eco/tb.patch eco/source.mk,$(ECO_SOURCE))

$(ECO_SOURCE)/design.json: $(STAMP_DIR)/eco-source.hash
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $@
	mkdir -p $(ECO_SOURCE)
	cp -R rtl tb $(ECO_SOURCE)/

	patch -p1 -F0 -N -s --batch --no-backup-if-mismatch -r - -d $(ECO_SOURCE) < eco/rtl.patch
	patch -p1 -F0 -N -s --batch --no-backup-if-mismatch -r - -d $(ECO_SOURCE) < eco/tb.patch

	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' rtl/files.f > $(ECO_SOURCE)/rtl/files.f
	sed -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' design.json > $@.new
	! grep -n -e '"rtl/' -e '"tb/' $@.new
	mv $@.new $@

eco-source: $(ECO_SOURCE)/design.json

# The unit test must pass on the patched RTL and fail on release 1.3's, where the read at M
# sees MBIST_BUSY and MBIST_DONE both at 0.
eco-status-test: $(ECO_SOURCE)/design.json
	BUILD_DIR=$(CURDIR)/$(ECO_STATUS_DIR)/eco tests/units/status/run.sh $(ECO_SOURCE)/rtl

eco-status-test-base:
	mkdir -p $(ECO_STATUS_DIR)
	if BUILD_DIR=$(CURDIR)/$(ECO_STATUS_DIR)/base tests/units/status/run.sh rtl > $(ECO_STATUS_DIR)/base.log 2>&1; then \
	    cat $(ECO_STATUS_DIR)/base.log; echo "the STATUS test passed on the release 1.3 RTL"; exit 1; fi
	grep -F 'STATUS at M: BUSY 0 DONE 0' $(ECO_STATUS_DIR)/base.log
	if grep '^FAIL ' $(ECO_STATUS_DIR)/base.log | grep -v -F 'STATUS at M: BUSY 0 DONE 0'; then \
	    echo "the release 1.3 RTL failed on more than the STATUS read at M"; exit 1; fi
	echo "the release 1.3 RTL fails on the STATUS read at M, as it must"
