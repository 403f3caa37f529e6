# IDLE POWER WITH TOGGLING DATA
# The idle run with the lookup, fill and invalidate data changing on every edge and every valid low. Its runs use
# the stem idle_toggle in POWER_OUT, so the activity, selection and power rules of the workloads serve it too.
IDLE_TOGGLE_BENCH := $(POWER_OUT)/idle_toggle_sim/Vidle_toggle_window
IDLE_TOGGLE_NETLIST_BENCH := $(POWER_OUT)/idle_toggle_netlist/Vidle_toggle_window
IDLE_TOGGLE_RUNS := sustained idle idle_toggle
IDLE_TOGGLE_LIMIT ?= 0.15
IDLE_TOGGLE_REPORT = $(PYTHON) scripts/power_report.py --power $(POWER_OUT) --inputs $(ANALYSIS_INPUTS) \
	--corner $(POWER_CORNER) --workloads sustained,idle,idle_toggle

$(IDLE_TOGGLE_BENCH): $(TB_DEPENDS) scripts/idle_toggle_window.sv
	$(call window_bench,idle_toggle_window,scripts/idle_toggle_window.sv)

$(IDLE_TOGGLE_NETLIST_BENCH): $(ANALYSIS_INPUTS) $(NETSIM_CELLS) $(TB_DEPENDS) scripts/idle_toggle_window.sv
	$(call window_netlist_bench,idle_toggle_window,scripts/idle_toggle_window.sv)

$(POWER_OUT)/idle_toggle.rtl.saif $(POWER_OUT)/idle_toggle.netlist.saif: POWER_SCOPE = idle_toggle_window.bench.dut

# A register-level run counts only when the bench passes and the window's own check passes:
# idle_toggle_run(log, dump, plusargs)
idle_toggle_run = timeout 300 $(IDLE_TOGGLE_BENCH) +test=idle $(3) +period_ns=$(TB_PERIOD_NS) +dump=$(2) > $(1) 2>&1; \
	last=$$(grep -v '^- ' $(1) | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || ! grep -q '^POWER WINDOW' $(1) || ! grep -qx 'IDLE TOGGLE PASS' $(1); then \
		rm -f $(2); grep '^IDLE TOGGLE FAIL' $(1); \
		echo "idle toggle run failed, never reached its window or missed its toggle check: $$last (log $(1))"; exit 1; fi

$(POWER_OUT)/idle_toggle.vcd: $(IDLE_TOGGLE_BENCH)
	$(call idle_toggle_run,$(POWER_OUT)/idle_toggle.log,$@,)

$(POWER_OUT)/idle_toggle.netlist.vcd: $(IDLE_TOGGLE_NETLIST_BENCH)
	timeout $(NETSIM_TIMEOUT) $(IDLE_TOGGLE_NETLIST_BENCH) $(NETSIM_RUN) +test=idle +period_ns=$(TB_PERIOD_NS) +dump=$@ \
		+stop_after_window > $(POWER_OUT)/idle_toggle.netlist.log 2>&1; \
	if grep -q '^BENCH FAIL' $(POWER_OUT)/idle_toggle.netlist.log || ! grep -q '^POWER WINDOW' $(POWER_OUT)/idle_toggle.netlist.log \
		|| ! grep -qx 'IDLE TOGGLE PASS' $(POWER_OUT)/idle_toggle.netlist.log; then \
		rm -f $@; grep '^IDLE TOGGLE FAIL' $(POWER_OUT)/idle_toggle.netlist.log; \
		echo "netlist run idle_toggle failed, never reached its window or missed its toggle check (log $(POWER_OUT)/idle_toggle.netlist.log)"; \
		exit 1; fi

.PHONY: power-idle-toggle power-idle-toggle-bad

# Full load is the sustained run's figure, and the plain idle run stands beside the toggling one.
power-idle-toggle: $(foreach run,$(IDLE_TOGGLE_RUNS),$(POWER_OUT)/$(run).groups)
	@grep -H '^IDLE TOGGLE' $(wildcard $(POWER_OUT)/idle_toggle.log $(POWER_OUT)/idle_toggle.netlist.log)
	$(IDLE_TOGGLE_REPORT) --idle-limit $(IDLE_TOGGLE_LIMIT) --json $(POWER_OUT)/power_idle_toggle.json \
		--report $(CHECKS_OUT)/power_idle_toggle.txt

# Bad cases: a limit below the measured share, a window whose data holds and a window with an invalidate valid
# raised for one edge must all fail, each for its own reason.
power-idle-toggle-bad: $(foreach run,$(IDLE_TOGGLE_RUNS),$(POWER_OUT)/$(run).groups) $(IDLE_TOGGLE_BENCH)
	@mkdir -p $(ANALYSIS_OUT)/bad
	@if $(IDLE_TOGGLE_REPORT) --idle-limit 0.01 --json $(ANALYSIS_OUT)/bad/power_idle_toggle.json \
		--report $(ANALYSIS_OUT)/bad/power_idle_toggle.txt > $(ANALYSIS_OUT)/bad/idle_toggle_limit.log 2>&1 \
		|| ! grep -q '^- idle_toggle: .* at most 1% allowed$$' $(ANALYSIS_OUT)/bad/power_idle_toggle.txt; then \
		echo "power report passed idle with toggling data under a 1% limit, or failed for another reason"; exit 1; fi
	@if ( $(call idle_toggle_run,$(ANALYSIS_OUT)/bad/idle_toggle_hold.log,$(ANALYSIS_OUT)/bad/idle_toggle_hold.vcd,+hold_data) ) \
		> /dev/null || ! grep -q '^IDLE TOGGLE FAIL: .* changed on 0 of 1000 edges' $(ANALYSIS_OUT)/bad/idle_toggle_hold.log; then \
		echo "idle toggle window passed data that holds, or failed for another reason"; exit 1; fi
	@if ( $(call idle_toggle_run,$(ANALYSIS_OUT)/bad/idle_toggle_valid.log,$(ANALYSIS_OUT)/bad/idle_toggle_valid.vcd,+raise_valid) ) \
		> /dev/null || ! grep -q '^IDLE TOGGLE FAIL: a valid was high on' $(ANALYSIS_OUT)/bad/idle_toggle_valid.log; then \
		echo "idle toggle window passed a raised invalidate valid, or failed for another reason"; exit 1; fi
	@grep -h '^- idle_toggle\|^IDLE TOGGLE FAIL' $(ANALYSIS_OUT)/bad/power_idle_toggle.txt $(ANALYSIS_OUT)/bad/idle_toggle_hold.log \
		$(ANALYSIS_OUT)/bad/idle_toggle_valid.log
	@echo "idle toggle checks rejected a 1% limit, data that holds and a raised valid, as they must"
