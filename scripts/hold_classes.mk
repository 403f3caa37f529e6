# SLICE HOLD BUFFERS
# The slice's hold buffers by the end of their worst path, the modes and corners that need them, and the scan
# chain order against the clock tree, read from any build folder that holds flow/ and handoff/. The target never
# builds it, and a missing file fails it.
HOLD_CLASSES_BUILD ?= $(BUILD)
HOLD_CLASSES_ODB ?= $(HOLD_CLASSES_BUILD)/flow/tlb_slice/final.odb
HOLD_CLASSES_CHAINS ?= $(firstword $(wildcard $(HOLD_CLASSES_BUILD)/flow/tlb_slice/cts.chains) $(HOLD_CLASSES_BUILD)/flow/tlb_slice/place.chains)
HOLD_CLASSES_SPEF_SLOW ?= $(HOLD_CLASSES_BUILD)/handoff/tlb_slice/tlb_slice_slow.spef
HOLD_CLASSES_SPEF_FAST ?= $(HOLD_CLASSES_BUILD)/handoff/tlb_slice/tlb_slice_fast.spef
HOLD_CLASSES_OUT ?= $(ANALYSIS_OUT)/hold_classes
HOLD_CLASSES_REPORT ?= $(ANALYSIS_OUT)/hold_classes.txt
# A figures file of another build, from its HOLD_CLASSES_OUT, to report beside this one.
HOLD_CLASSES_COMPARE ?= runs/reports/checks/hold_classes_1.2.json
HOLD_CLASSES = $(PYTHON) scripts/hold_classes.py --pnr "$(PNR)" --threads $(ANALYSIS_THREADS) --odb $(HOLD_CLASSES_ODB) \
	--chains $(HOLD_CLASSES_CHAINS) --spef slow=$(HOLD_CLASSES_SPEF_SLOW) --spef fast=$(HOLD_CLASSES_SPEF_FAST)

.PHONY: slice-hold-classes slice-hold-classes-bad
slice-hold-classes:
	$(HOLD_CLASSES) --out $(HOLD_CLASSES_OUT) --report $(HOLD_CLASSES_REPORT) --json $(HOLD_CLASSES_OUT)/figures.json \
		$(if $(HOLD_CLASSES_COMPARE),--compare $(HOLD_CLASSES_COMPARE))

# Bad cases on copies of the last run's dumps: a line that the report writer cannot read, a missing corner, and
# a session that saw no hold buffer must each fail on that dump.
HOLD_CLASSES_BAD := $(ANALYSIS_OUT)/bad/hold_classes
hold_classes_bad_copy = rm -rf $(HOLD_CLASSES_BAD)/$(1) && mkdir -p $(HOLD_CLASSES_BAD)/$(1) && \
	for mode in func shift bist; do for corner in slow fast; do \
	cp $(HOLD_CLASSES_OUT)/$$mode.$$corner $(HOLD_CLASSES_BAD)/$(1)/; done; done
hold_classes_bad_run = $(HOLD_CLASSES) --dumps-only --out $(HOLD_CLASSES_BAD)/$(1) --report $(HOLD_CLASSES_BAD)/$(1).txt \
	> $(HOLD_CLASSES_BAD)/$(1).log 2>&1

slice-hold-classes-bad:
	@test -f $(HOLD_CLASSES_OUT)/func.fast || { echo "run make slice-hold-classes first"; exit 1; }
	@$(call hold_classes_bad_copy,unparsed)
	@sed -i '5s/\t/ /g' $(HOLD_CLASSES_BAD)/unparsed/bist.slow
	@if $(call hold_classes_bad_run,unparsed) || ! grep -q '^- bist.slow line 5: unparsed$$' $(HOLD_CLASSES_BAD)/unparsed.txt; then \
		echo "hold classes passed a dump with an unparsed line, or failed for another reason"; exit 1; fi
	@$(call hold_classes_bad_copy,missing)
	@rm $(HOLD_CLASSES_BAD)/missing/shift.fast
	@if $(call hold_classes_bad_run,missing) || ! grep -q '^- shift.fast: no dump' $(HOLD_CLASSES_BAD)/missing.txt; then \
		echo "hold classes passed a missing corner, or failed for another reason"; exit 1; fi
	@$(call hold_classes_bad_copy,empty)
	@grep -v '^hold' $(HOLD_CLASSES_OUT)/func.slow | sed 's/^# hold buffers [0-9]* timed [0-9]*/# hold buffers 0 timed 0/' \
		> $(HOLD_CLASSES_BAD)/empty/func.slow
	@if $(call hold_classes_bad_run,empty) || ! grep -q '^- func.slow: no hold buffers$$' $(HOLD_CLASSES_BAD)/empty.txt; then \
		echo "hold classes passed a session without hold buffers, or failed for another reason"; exit 1; fi
	@grep -h '^- ' $(HOLD_CLASSES_BAD)/unparsed.txt $(HOLD_CLASSES_BAD)/missing.txt $(HOLD_CLASSES_BAD)/empty.txt
	@echo "hold classes rejected an unparsed line, a missing corner and a session without hold buffers, as they must"
