# RELEASE 1.4 ECO SOURCES
# The frozen tree stays as release 1.3 has it. The ECO's RTL, testbench and model changes are patches applied
# in name order to a copy of the tracked files, and every target of the copy runs there as in the tree itself.
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TRACKED = $(shell git ls-files rtl tb model formal tests designs design.json)

.PHONY: eco-source eco-sim eco-model-test

$(ECO_BUILD)/source.inputs: $(ECO_PATCHES) $(ECO_TRACKED) FORCE
	$(content_stamp)

# A patch that no longer applies exactly (no fuzz, no offset beyond its context) stops the build.
$(ECO_SRC)/applied: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files | grep -v '^eco/' | tar -cf - -T - | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 -F0 -N -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-source: $(ECO_SRC)/applied

eco-sim: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) --no-print-directory sim BUILD=$(abspath $(ECO_BUILD))/sim

eco-model-test: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) --no-print-directory model-test BUILD=$(abspath $(ECO_BUILD))/sim
