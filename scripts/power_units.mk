# POWER BY UNIT
# The power runs' folder and inputs can be those of another build, such as a release, so the target never
# builds them, and a missing file fails it.
POWER_UNITS_POWER ?= $(POWER_OUT)
POWER_UNITS_INPUTS ?= $(ANALYSIS_INPUTS)
POWER_UNITS_REPORT ?= $(CHECKS_OUT)/power_units.txt
POWER_UNITS_BAD := $(ANALYSIS_OUT)/bad/units
POWER_UNITS = $(PYTHON) scripts/power_units.py --inputs $(POWER_UNITS_INPUTS)

.PHONY: power-units power-units-bad
power-units:
	$(POWER_UNITS) --power $(POWER_UNITS_POWER) --report $(POWER_UNITS_REPORT)

# Bad cases: an instance report with a cell that the netlists lack, and a window too short to hold a clock edge,
# must each fail on that fault.
power-units-bad:
	@rm -rf $(POWER_UNITS_BAD) && mkdir -p $(POWER_UNITS_BAD)/instance $(POWER_UNITS_BAD)/window
	@for run in one_port sustained; do for suffix in instances vcd log; do \
		ln -s $(abspath $(POWER_UNITS_POWER))/$$run.$$suffix $(POWER_UNITS_BAD)/instance/$$run.$$suffix; \
		ln -s $(abspath $(POWER_UNITS_POWER))/$$run.$$suffix $(POWER_UNITS_BAD)/window/$$run.$$suffix; done; done
	@rm $(POWER_UNITS_BAD)/instance/one_port.instances $(POWER_UNITS_BAD)/window/one_port.log
	@awk '!renamed && $$5 ~ /^hold[0-9]+$$/ {sub(/hold[0-9]+$$/, "spare_buffer"); renamed = 1} {print}' \
		$(POWER_UNITS_POWER)/one_port.instances > $(POWER_UNITS_BAD)/instance/one_port.instances
	@awk '/^POWER WINDOW/ {$$7 = sprintf("%.3f", $$5 + 0.1)} {print}' $(POWER_UNITS_POWER)/one_port.log \
		> $(POWER_UNITS_BAD)/window/one_port.log
	@if $(POWER_UNITS) --power $(POWER_UNITS_BAD)/instance --report $(POWER_UNITS_BAD)/instance.txt \
		> $(POWER_UNITS_BAD)/instance.log 2>&1 \
		|| ! grep -q "^- one_port: the netlists lack 1 of the power run's instances, for example spare_buffer$$" \
		$(POWER_UNITS_BAD)/instance.txt; then \
		echo "power by unit passed an instance that the netlists lack, or failed for another reason"; exit 1; fi
	@if $(POWER_UNITS) --power $(POWER_UNITS_BAD)/window --report $(POWER_UNITS_BAD)/window.txt \
		> $(POWER_UNITS_BAD)/window.log 2>&1 \
		|| ! grep -q "^- one_port toggles: no rising clock edge in the window" $(POWER_UNITS_BAD)/window.txt; then \
		echo "power by unit passed a window without a clock edge, or failed for another reason"; exit 1; fi
	@grep -h '^- ' $(POWER_UNITS_BAD)/instance.txt $(POWER_UNITS_BAD)/window.txt
	@echo "power by unit rejected an instance that the netlists lack and a window without a clock edge, as it must"
