# POWER, DROP, FLAT TIMING AND DESIGN FIGURES
ANALYSIS_OUT := $(BUILD)/analysis
CHECKS_OUT ?= $(BUILD)/checks
ANALYSIS_THREADS ?= 4
# Empty reads the latest stage finished at each level, and a stage name (place, for example) holds both to it.
ANALYSIS_STAGE ?=
SIGNOFF_OUT ?= $(BUILD)/signoff
ANALYSIS_INPUTS := $(ANALYSIS_OUT)/inputs.json
REGISTER_RECORDS := kindersley_tlb=$(SYNTH_DIR)/kindersley_tlb/registers.txt tlb_slice=$(SYNTH_DIR)/tlb_slice/registers.txt

# One session of the layout tool on an analysis script: analysis_session(script, log, environment)
analysis_session = FLOW_THREADS=$(ANALYSIS_THREADS) ANALYSIS_INPUTS=$(ANALYSIS_OUT)/inputs.tcl $(3) $(PNR) -exit $(1) > $(2) 2>&1 \
	|| (grep -E "ERROR|^Error" $(2) | tail -5; echo "$(1) failed (log $(2))"; exit 1)

.PHONY: power-workloads power-workloads-bad ir-report ir-report-bad flat-timing flat-timing-bad design-figures \
	design-figures-bad analysis-bad

# The inputs are chosen again on each call, but not in the calls that a check makes of make itself.
$(ANALYSIS_INPUTS): $(if $(ANALYSIS_FROZEN),,FORCE)
	@mkdir -p $(@D)
	$(PYTHON) scripts/analysis_inputs.py --flow $(FLOW_BUILD) --signoff $(SIGNOFF_OUT) --design $(ANALYSIS_OUT)/design \
		--stage "$(ANALYSIS_STAGE)" --out $@ --pnr "$(PNR)" --threads $(ANALYSIS_THREADS)

# WORKLOAD POWER
# Activity comes from the testbench's register-level run, mapped to the netlist by names (POWER_ACTIVITY=rtl),
# or from the same run on the netlists (POWER_ACTIVITY=netlist). auto takes the netlist run once both levels
# are final, as sign-off does, and wherever the names reach too few flops or clock gates. On the first final
# netlists the names, with the timer's propagation between the registers, read the slices' cells 22% high.
POWER_OUT := $(ANALYSIS_OUT)/power
POWER_RUNS := sustained one_port idle
POWER_CORNER ?= typical
POWER_ACTIVITY ?= auto
POWER_BENCH := $(POWER_OUT)/sim/Vpower_window
POWER_NETLIST_BENCH := $(POWER_OUT)/netlist/Vpower_window
# The block's scope in a window's dump; a window of another name sets it for its own runs.
POWER_SCOPE = power_window.bench.dut

# Register-level build of a window around the testbench, in the target's folder: window_bench(top module, source)
define window_bench
	@mkdir -p $(POWER_OUT)
	$(VERILATOR) $(VERILATOR_FLAGS) --trace --Mdir $(@D) -Itb --top-module $(1) \
		$(TB_RTL) $(TB_SOURCES) $(2) > $(@D).log 2>&1 \
		|| (grep -E '%Error' $(@D).log | head -20; exit 1)
endef

# The netlist bench takes the kit's cell models of the netlist checks, and the testbench without its own cells.
# window_netlist_bench(top module, source)
define window_netlist_bench
	$(netsim_kit_present)
	@mkdir -p $(@D)
	$(VERILATOR) $(NETSIM_FLAGS) --trace --trace-underscore --trace-depth 4 --Mdir $(@D) -Itb --top-module $(1) $(NETSIM_CELLS) \
		$(wildcard tb/models/*.sv) $$(sed -n 's/^set level_netlist([a-z_]*) {\(.*\)}$$/\1/p' $(ANALYSIS_OUT)/inputs.tcl) \
		$(filter %_pkg.sv,$(TB_RTL)) $(filter-out tb/kit_cells.sv,$(TB_SOURCES)) $(2) > $(@D)/build.log 2>&1 \
		|| (grep -E '%Error' $(@D)/build.log | head -20; exit 1)
endef

$(POWER_BENCH): $(TB_DEPENDS) scripts/power_window.sv
	$(call window_bench,power_window,scripts/power_window.sv)

$(POWER_NETLIST_BENCH): $(ANALYSIS_INPUTS) $(NETSIM_CELLS) $(TB_DEPENDS) scripts/power_window.sv
	$(call window_netlist_bench,power_window,scripts/power_window.sv)

# A register-level dump counts only from a run that passes and reached its steady load. A netlist run ends
# with its window and must not have failed before.
$(POWER_OUT)/%.vcd: $(POWER_BENCH)
	timeout 300 $(POWER_BENCH) +test=$* +period_ns=$(TB_PERIOD_NS) +dump=$@ > $(POWER_OUT)/$*.log 2>&1; \
	last=$$(grep -v '^- ' $(POWER_OUT)/$*.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || ! grep -q '^POWER WINDOW' $(POWER_OUT)/$*.log; then \
		rm -f $@; echo "run $* failed or never reached its load: $$last (log $(POWER_OUT)/$*.log)"; exit 1; fi

$(POWER_OUT)/%.netlist.vcd: $(POWER_NETLIST_BENCH)
	timeout $(NETSIM_TIMEOUT) $(POWER_NETLIST_BENCH) $(NETSIM_RUN) +test=$* +period_ns=$(TB_PERIOD_NS) +dump=$@ \
		+stop_after_window > $(POWER_OUT)/$*.netlist.log 2>&1; \
	if grep -q '^BENCH FAIL' $(POWER_OUT)/$*.netlist.log || ! grep -q '^POWER WINDOW' $(POWER_OUT)/$*.netlist.log; then \
		rm -f $@; echo "netlist run $* failed or never reached its load (log $(POWER_OUT)/$*.netlist.log)"; exit 1; fi

$(POWER_OUT)/%.rtl.saif: $(POWER_OUT)/%.vcd $(ANALYSIS_INPUTS) scripts/power_activity.py
	$(PYTHON) scripts/power_activity.py --vcd $< --window $(POWER_OUT)/$*.log --scope $(POWER_SCOPE) --inputs $(ANALYSIS_INPUTS) \
		$(addprefix --registers ,$(REGISTER_RECORDS)) --saif $@ --summary $(POWER_OUT)/$*.rtl.json

$(POWER_OUT)/%.netlist.saif: $(POWER_OUT)/%.netlist.vcd scripts/netlist_activity.py scripts/power_activity.py
	$(PYTHON) scripts/netlist_activity.py --vcd $< --window $(POWER_OUT)/$*.netlist.log --scope $(POWER_SCOPE) \
		--inputs $(ANALYSIS_INPUTS) --saif $@ --summary $(POWER_OUT)/$*.netlist.json

$(POWER_OUT)/%.saif: $(POWER_OUT)/%.rtl.saif FORCE
	@finals=$$(grep -c '"stage": "final"' $(ANALYSIS_INPUTS)); \
	if [ "$(POWER_ACTIVITY)" = netlist ] || { [ "$(POWER_ACTIVITY)" = auto ] && { [ $$finals -eq 2 ] || \
		! grep -q '"mapping_complete": true' $(POWER_OUT)/$*.rtl.json; }; }; then source=netlist; else source=rtl; fi; \
	if [ $$source = netlist ]; then $(MAKE) --no-print-directory ANALYSIS_FROZEN=1 $(POWER_OUT)/$*.netlist.saif || exit 1; fi; \
	if ! cmp -s $(POWER_OUT)/$*.$$source.saif $@ || ! cmp -s $(POWER_OUT)/$*.$$source.json $(POWER_OUT)/$*.activity.json; then \
		echo "$* activity from the $$source run"; cp $(POWER_OUT)/$*.$$source.saif $@; \
		cp $(POWER_OUT)/$*.$$source.json $(POWER_OUT)/$*.activity.json; fi

$(POWER_OUT)/%.groups: $(POWER_OUT)/%.saif scripts/power.tcl scripts/analysis_design.tcl
	$(call analysis_session,scripts/power.tcl,$(POWER_OUT)/$*.power.log,POWER_SAIF=$< POWER_OUT=$(POWER_OUT)/$* \
		POWER_CORNER=$(POWER_CORNER))

.PRECIOUS: $(POWER_OUT)/%.vcd $(POWER_OUT)/%.netlist.vcd $(POWER_OUT)/%.rtl.saif $(POWER_OUT)/%.netlist.saif \
	$(POWER_OUT)/%.saif $(POWER_OUT)/%.groups

power-workloads: $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).groups)
	$(PYTHON) scripts/power_report.py --power $(POWER_OUT) --inputs $(ANALYSIS_INPUTS) --corner $(POWER_CORNER) \
		--report $(CHECKS_OUT)/power_workloads.txt

# Bad cases: a one-port limit below the measured share, a dump cut off inside its window, and a power run with
# an instance that the netlists lack, must all fail.
power-workloads-bad: $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).groups)
	@mkdir -p $(ANALYSIS_OUT)/bad
	@if $(PYTHON) scripts/power_report.py --power $(POWER_OUT) --inputs $(ANALYSIS_INPUTS) --one-port-limit 0.01 \
		--report $(ANALYSIS_OUT)/bad/power_workloads.txt > $(ANALYSIS_OUT)/bad/power_limit.log 2>&1; then \
		echo "power report passed a one-port limit of 1%"; exit 1; fi
	@rm -rf $(ANALYSIS_OUT)/bad/power && mkdir -p $(ANALYSIS_OUT)/bad/power
	@for run in $(POWER_RUNS); do for suffix in activity.json groups macros annotation instances; do \
		ln -s $(abspath $(POWER_OUT))/$$run.$$suffix $(ANALYSIS_OUT)/bad/power/$$run.$$suffix; done; done
	@rm $(ANALYSIS_OUT)/bad/power/sustained.instances
	@awk '!renamed && $$5 ~ /^hold[0-9]+$$/ {sub(/hold[0-9]+$$/, "spare_buffer"); renamed = 1} {print}' \
		$(POWER_OUT)/sustained.instances > $(ANALYSIS_OUT)/bad/power/sustained.instances
	@if $(PYTHON) scripts/power_report.py --power $(ANALYSIS_OUT)/bad/power --inputs $(ANALYSIS_INPUTS) \
		--report $(ANALYSIS_OUT)/bad/power_instance.txt > $(ANALYSIS_OUT)/bad/power_instance.log 2>&1 \
		|| ! grep -q "^- sustained: the netlists lack 1 of the power run's instances, for example spare_buffer$$" \
		$(ANALYSIS_OUT)/bad/power_instance.txt; then \
		echo "power report passed an instance that the netlists lack, or failed for another reason"; exit 1; fi
	@middle=$$(awk '/^POWER WINDOW/ {printf "%d", ($$5 + $$7) * 500}' $(POWER_OUT)/sustained.log); \
	awk -v middle=$$middle '/^#/ && substr($$0, 2) + 0 > middle {exit} {print}' $(POWER_OUT)/sustained.vcd > $(ANALYSIS_OUT)/bad/cut.vcd
	@if $(PYTHON) scripts/power_activity.py --vcd $(ANALYSIS_OUT)/bad/cut.vcd --window $(POWER_OUT)/sustained.log \
		--inputs $(ANALYSIS_INPUTS) $(addprefix --registers ,$(REGISTER_RECORDS)) --saif $(ANALYSIS_OUT)/bad/cut.saif \
		--summary $(ANALYSIS_OUT)/bad/cut.json > $(ANALYSIS_OUT)/bad/power_cut.log 2>&1; then \
		echo "activity mapping passed a dump cut off inside its window"; exit 1; fi
	@echo "power checks rejected a 1% one-port limit, a cut-off dump and an instance that the netlists lack, as they must"

# ROOT GATE EDGES
# An isolated lookup opens its slice's root gate on five edges, and the one-port workload sends each slice a
# lookup every eighth edge, so the mean open share there is five in eight. The limit leaves half a point for
# a window that starts or ends inside a lookup; six edges a lookup read 75%.
GATE_TERMS_ONE_PORT_LIMIT := 63

.PHONY: gate-terms gate-terms-bad

gate-terms: $(POWER_OUT)/one_port.vcd $(POWER_OUT)/sustained.vcd scripts/gate_terms.py
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/gate_terms.py --vcd $(POWER_OUT)/sustained.vcd --window $(POWER_OUT)/sustained.log \
		--report $(CHECKS_OUT)/gate_terms_sustained.txt
	$(PYTHON) scripts/gate_terms.py --vcd $(POWER_OUT)/one_port.vcd --window $(POWER_OUT)/one_port.log \
		--max-open $(GATE_TERMS_ONE_PORT_LIMIT) --report $(CHECKS_OUT)/gate_terms_one_port.txt

# Bad cases: a limit below the measured share, and a dump without the response term.
gate-terms-bad: $(POWER_OUT)/one_port.vcd scripts/gate_terms.py
	@mkdir -p $(ANALYSIS_OUT)/bad
	@if $(PYTHON) scripts/gate_terms.py --vcd $(POWER_OUT)/one_port.vcd --window $(POWER_OUT)/one_port.log \
		--max-open 50 --report $(ANALYSIS_OUT)/bad/gate_terms_limit.txt > $(ANALYSIS_OUT)/bad/gate_terms_limit.log 2>&1; then \
		echo "gate terms passed a limit of 50%"; exit 1; fi
	@if $(PYTHON) scripts/gate_terms.py --vcd $(POWER_OUT)/one_port.vcd --window $(POWER_OUT)/one_port.log \
		--response-term no_such_term --report $(ANALYSIS_OUT)/bad/gate_terms_missing.txt \
		> $(ANALYSIS_OUT)/bad/gate_terms_missing.log 2>&1; then \
		echo "gate terms passed a dump that lacks a term"; exit 1; fi
	@echo "gate terms rejected a 50% limit and a missing term, as they must"

# STATIC DROP
IR_OUT := $(ANALYSIS_OUT)/ir
IR_BUMPS ?= $(FLOW_BUILD)/kindersley_tlb/bumps.csv
# Sign-off runs made with --out elsewhere: IR_SIGNOFF_RUNS="tlb_slice=build/signoff/slice_layout ..."
IR_SIGNOFF_RUNS ?=
IR_REPORT = FLOW_BUILD=$(FLOW_BUILD) $(PYTHON) scripts/ir_report.py --inputs $(ANALYSIS_INPUTS) --power $(POWER_OUT) \
	--pnr "$(PNR)" --threads $(ANALYSIS_THREADS)

ir-report: $(POWER_OUT)/sustained.groups scripts/ir.tcl
	$(IR_REPORT) --signoff $(SIGNOFF_OUT) $(addprefix --signoff-run ,$(IR_SIGNOFF_RUNS)) --bumps $(IR_BUMPS) --out $(IR_OUT) \
		--report $(CHECKS_OUT)/ir_report.txt

# Bad cases: a bump list without VDD bumps must fail, with no sign-off results read, so that the top is analysed
# here; and a macro enabled on more edges than its window has must fail.
ir-report-bad: $(POWER_OUT)/sustained.groups scripts/ir.tcl
	@mkdir -p $(ANALYSIS_OUT)/bad
	@grep -v '^VDD,' $(IR_BUMPS) > $(ANALYSIS_OUT)/bad/bumps.csv
	@if $(IR_REPORT) --signoff $(ANALYSIS_OUT)/bad --bumps $(ANALYSIS_OUT)/bad/bumps.csv --out $(ANALYSIS_OUT)/bad/ir \
		--report $(ANALYSIS_OUT)/bad/ir_report.txt > $(ANALYSIS_OUT)/bad/ir.log 2>&1; then \
		echo "drop report passed a top without VDD bumps"; exit 1; fi
	@echo "drop report rejected a top without VDD bumps, as it must"
	@rm -rf $(ANALYSIS_OUT)/bad/power && mkdir -p $(ANALYSIS_OUT)/bad/power
	@for file in $(POWER_OUT)/sustained.*; do ln -s $(abspath $(POWER_OUT))/$$(basename $$file) $(ANALYSIS_OUT)/bad/power/; done
	@rm $(ANALYSIS_OUT)/bad/power/sustained.activity.json
	@$(PYTHON) -c 'import json, sys; a = json.load(open(sys.argv[1])); a["macros"][0]["enabled_cycles"] = a["window"]["cycles"] + 1; \
		json.dump(a, open(sys.argv[2], "w"))' $(POWER_OUT)/sustained.activity.json $(ANALYSIS_OUT)/bad/power/sustained.activity.json
	@if $(IR_REPORT) --power $(ANALYSIS_OUT)/bad/power --signoff $(SIGNOFF_OUT) --bumps $(IR_BUMPS) --out $(ANALYSIS_OUT)/bad/ir_rate \
		--report $(ANALYSIS_OUT)/bad/ir_rate.txt > $(ANALYSIS_OUT)/bad/ir_rate.log 2>&1 \
		|| ! grep -q "edges of a [0-9]*-edge window" $(ANALYSIS_OUT)/bad/ir_rate.txt; then \
		echo "drop report passed a macro enabled on more edges than its window has, or failed for another reason"; exit 1; fi
	@echo "drop report rejected a macro enabled on more edges than its window has, as it must"

# DROP MAP
# The top's drop and rise at every cell of sign-off's drop analysis, over the die and the slice outlines.
DROP_SIGNOFF ?= $(SIGNOFF_OUT)/kindersley_tlb
DROP_SLICE_SIGNOFF ?= $(SIGNOFF_OUT)/tlb_slice
DROP_MAP_PNG ?= doc/images/kindersley_tlb_drop.png
DROP_MAP = $(PYTHON) scripts/drop_map.py --top-def $(DROP_SIGNOFF)/layout/final.def \
	--slice-def $(DROP_SLICE_SIGNOFF)/layout/final.def

.PHONY: drop-map drop-map-bad
drop-map:
	$(DROP_MAP) --vdd $(DROP_SIGNOFF)/ir/VDD.voltage.csv --vss $(DROP_SIGNOFF)/ir/VSS.voltage.csv --png $(DROP_MAP_PNG)

# Bad cases: a VDD file cut off inside a row and an empty VSS file must each fail on that file.
drop-map-bad:
	@mkdir -p $(ANALYSIS_OUT)/bad/drop
	@awk -F, 'NR <= 1000 {print} NR == 1001 {print $$1 "," $$2 "," $$3; exit}' $(DROP_SIGNOFF)/ir/VDD.voltage.csv \
		> $(ANALYSIS_OUT)/bad/drop/VDD.voltage.csv
	@: > $(ANALYSIS_OUT)/bad/drop/VSS.voltage.csv
	@if $(DROP_MAP) --vdd $(ANALYSIS_OUT)/bad/drop/VDD.voltage.csv --vss $(DROP_SIGNOFF)/ir/VSS.voltage.csv \
		--png $(ANALYSIS_OUT)/bad/drop/cut.png > $(ANALYSIS_OUT)/bad/drop/cut.log 2>&1 \
		|| ! grep -q 'VDD.voltage.csv line 1001: unparsed' $(ANALYSIS_OUT)/bad/drop/cut.log; then \
		cat $(ANALYSIS_OUT)/bad/drop/cut.log; echo "drop map passed a VDD file cut off inside a row, or failed for another reason"; exit 1; fi
	@if $(DROP_MAP) --vdd $(DROP_SIGNOFF)/ir/VDD.voltage.csv --vss $(ANALYSIS_OUT)/bad/drop/VSS.voltage.csv \
		--png $(ANALYSIS_OUT)/bad/drop/empty.png > $(ANALYSIS_OUT)/bad/drop/empty.log 2>&1 \
		|| ! grep -q 'VSS.voltage.csv is empty' $(ANALYSIS_OUT)/bad/drop/empty.log; then \
		cat $(ANALYSIS_OUT)/bad/drop/empty.log; echo "drop map passed an empty VSS file, or failed for another reason"; exit 1; fi
	@cat $(ANALYSIS_OUT)/bad/drop/cut.log $(ANALYSIS_OUT)/bad/drop/empty.log
	@echo "drop map rejected a VDD file cut off inside a row and an empty VSS file, as it must"

# FLAT TIMING
TIMING_OUT := $(ANALYSIS_OUT)/timing
TIMING_REPORT = FLOW_BUILD=$(FLOW_BUILD) $(PYTHON) scripts/timing_report.py --pnr "$(PNR)" --threads $(ANALYSIS_THREADS)

flat-timing: $(ANALYSIS_INPUTS) scripts/timing.tcl
	$(TIMING_REPORT) --inputs $(ANALYSIS_INPUTS) --out $(TIMING_OUT) --report $(CHECKS_OUT)/flat_timing.txt

# Bad case: a slice parasitics file cut off halfway must fail.
flat-timing-bad: $(ANALYSIS_INPUTS) scripts/timing.tcl
	@mkdir -p $(ANALYSIS_OUT)/bad
	@spef=$$(sed -n 's/^set level_spef(tlb_slice,slow) {\(.*\)}$$/\1/p' $(ANALYSIS_OUT)/inputs.tcl); \
	head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $(ANALYSIS_OUT)/bad/cut.spef; \
	sed "s#$$spef#$(abspath $(ANALYSIS_OUT))/bad/cut.spef#" $(ANALYSIS_OUT)/inputs.tcl > $(ANALYSIS_OUT)/bad/inputs.tcl; \
	cp $(ANALYSIS_INPUTS) $(ANALYSIS_OUT)/bad/inputs.json
	@if $(TIMING_REPORT) --inputs $(ANALYSIS_OUT)/bad/inputs.json --out $(ANALYSIS_OUT)/bad/timing --modes func \
		--corners slow --report $(ANALYSIS_OUT)/bad/flat_timing.txt > $(ANALYSIS_OUT)/bad/timing.log 2>&1; then \
		echo "flat timing passed a slice parasitics file cut off halfway"; exit 1; fi
	@echo "flat timing rejected a slice parasitics file cut off halfway, as it must"

# DESIGN FIGURES
FIGURES_OUT := $(ANALYSIS_OUT)/figures
FIGURES_REPORT = FLOW_BUILD=$(FLOW_BUILD) $(PYTHON) scripts/design_figures.py --pnr "$(PNR)" --threads $(ANALYSIS_THREADS)

design-figures: $(ANALYSIS_INPUTS) scripts/figures.tcl
	$(FIGURES_REPORT) --inputs $(ANALYSIS_INPUTS) --out $(FIGURES_OUT) --report $(CHECKS_OUT)/design_figures.txt

# Bad case: an SLVT limit of 1% must fail.
design-figures-bad: $(ANALYSIS_INPUTS) scripts/figures.tcl
	@mkdir -p $(ANALYSIS_OUT)/bad
	@if $(FIGURES_REPORT) --inputs $(ANALYSIS_INPUTS) --out $(ANALYSIS_OUT)/bad/figures --slvt-limit 1 \
		--report $(ANALYSIS_OUT)/bad/design_figures.txt > $(ANALYSIS_OUT)/bad/figures.log 2>&1; then \
		echo "design figures passed an SLVT limit of 1%"; exit 1; fi
	@echo "design figures rejected an SLVT limit of 1%, as they must"

# Every bad case at once.
analysis-bad: power-workloads-bad gate-terms-bad ir-report-bad drop-map-bad flat-timing-bad design-figures-bad top-cell-classes-bad clock-offsets-bad

# TOP CELLS AND HOLD BUFFERS
# Any database of the top can be read through TOP_CELLS_ODB and TOP_CELLS_SPEF, with TOP_CELLS_OUT and
# TOP_CELLS_REPORT kept apart for each. The target never builds the top, so that it can read a database from
# elsewhere, and a missing file fails it.
TOP_CELLS_ODB ?= $(TOP_OUT)/final.odb
TOP_CELLS_SPEF ?= $(TOP_OUT)/final.spef
TOP_CELLS_OUT ?= $(ANALYSIS_OUT)/top_cells
TOP_CELLS_REPORT ?= $(ANALYSIS_OUT)/top_cells.txt
TOP_CELLS = $(PYTHON) scripts/top_cells.py --pnr "$(PNR)" --threads $(ANALYSIS_THREADS)

.PHONY: top-cell-classes top-cell-classes-bad
top-cell-classes:
	$(TOP_CELLS) --odb $(TOP_CELLS_ODB) --spef $(TOP_CELLS_SPEF) --out $(TOP_CELLS_OUT) --report $(TOP_CELLS_REPORT)

# Bad cases: a missing database, and a copy of the database with a gate that no rule names, must fail.
top-cell-classes-bad:
	@mkdir -p $(ANALYSIS_OUT)/bad
	@if $(TOP_CELLS) --odb $(ANALYSIS_OUT)/bad/missing.odb --spef $(TOP_CELLS_SPEF) --out $(ANALYSIS_OUT)/bad/top_cells \
		--report $(ANALYSIS_OUT)/bad/top_cells_missing.txt > $(ANALYSIS_OUT)/bad/top_cells_missing.log 2>&1 \
		|| ! grep -q '^- no file' $(ANALYSIS_OUT)/bad/top_cells_missing.txt; then \
		echo "top cells passed a missing database, or failed for another reason"; exit 1; fi
	@TOP_CELLS_ODB=$(abspath $(TOP_CELLS_ODB)) TOP_CELLS_BAD_ODB=$(abspath $(ANALYSIS_OUT))/bad/spare_cell.odb \
		$(PNR) -exit tests/cases/top_cells_bad/spare_cell.tcl > $(ANALYSIS_OUT)/bad/spare_cell.log 2>&1 \
		|| { tail -5 $(ANALYSIS_OUT)/bad/spare_cell.log; exit 1; }
	@if $(TOP_CELLS) --odb $(ANALYSIS_OUT)/bad/spare_cell.odb --spef $(TOP_CELLS_SPEF) --out $(ANALYSIS_OUT)/bad/top_cells \
		--report $(ANALYSIS_OUT)/bad/top_cells_spare.txt > $(ANALYSIS_OUT)/bad/top_cells_spare.log 2>&1 \
		|| ! grep -q '^- no rule matches 1 of the cells, for example stray_nand' $(ANALYSIS_OUT)/bad/top_cells_spare.txt; then \
		echo "top cells passed a database with a stray gate, or failed for another reason"; exit 1; fi
	@rm -f $(ANALYSIS_OUT)/bad/spare_cell.odb
	@echo "top cells rejected a missing database and a stray gate that no rule names, as they must"

# PORT GATE PATHS
# The worst setup from each valid, ready and fill or invalidate pin into the top's clock gate enables, at the
# slow corner in func. PORT_GATES_SPEF empty times a database before routing on placement estimates.
PORT_GATES_ODB ?= $(TOP_OUT)/final.odb
PORT_GATES_SPEF ?= $(TOP_OUT)/final.spef
PORT_GATES_REPORT ?= $(ANALYSIS_OUT)/port_gates.txt

.PHONY: port-gate-paths
port-gate-paths:
	@mkdir -p $(dir $(PORT_GATES_REPORT))
	PORT_GATES_ODB=$(abspath $(PORT_GATES_ODB)) PORT_GATES_SPEF=$(if $(PORT_GATES_SPEF),$(abspath $(PORT_GATES_SPEF))) \
		PORT_GATES_REPORT=$(abspath $(PORT_GATES_REPORT)) FLOW_THREADS=$(ANALYSIS_THREADS) \
		$(PNR) -exit scripts/port_gates.tcl > $(PORT_GATES_REPORT).log 2>&1 || { tail -5 $(PORT_GATES_REPORT).log; exit 1; }
	cat $(PORT_GATES_REPORT)

# CLOCK OFFSETS
# The clock offset between the top's registers and the slices', and the hold buffers that it costs, read from any
# build folder that holds flow/ and analysis/inputs.json. The target never builds it, and a missing file fails it.
CLOCK_OFFSETS_BUILD ?= $(BUILD)
CLOCK_OFFSETS_ODB ?= $(CLOCK_OFFSETS_BUILD)/flow/kindersley_tlb/final.odb
CLOCK_OFFSETS_SPEF ?= $(CLOCK_OFFSETS_BUILD)/flow/kindersley_tlb/final.spef
CLOCK_OFFSETS_VIEWS ?= $(CLOCK_OFFSETS_BUILD)/flow/tlb_slice
CLOCK_OFFSETS_INPUTS ?= $(CLOCK_OFFSETS_BUILD)/analysis/inputs.json
CLOCK_OFFSETS_OUT ?= $(ANALYSIS_OUT)/clock_offsets
CLOCK_OFFSETS_REPORT ?= $(ANALYSIS_OUT)/clock_offsets.txt
# A figures file of another build, from its CLOCK_OFFSETS_OUT, to compare against.
CLOCK_OFFSETS_COMPARE ?=
CLOCK_OFFSETS = $(PYTHON) scripts/clock_offsets.py --pnr "$(PNR)" --threads $(ANALYSIS_THREADS) \
	--views $(CLOCK_OFFSETS_VIEWS) --inputs $(CLOCK_OFFSETS_INPUTS) --root $(CLOCK_OFFSETS_BUILD)

.PHONY: clock-offsets clock-offsets-bad
clock-offsets:
	$(CLOCK_OFFSETS) --odb $(CLOCK_OFFSETS_ODB) --spef $(CLOCK_OFFSETS_SPEF) --out $(CLOCK_OFFSETS_OUT) \
		--report $(CLOCK_OFFSETS_REPORT) --json $(CLOCK_OFFSETS_OUT)/figures.json \
		$(if $(CLOCK_OFFSETS_COMPARE),--compare $(CLOCK_OFFSETS_COMPARE))

# Bad cases: a missing top parasitics file, and a slice sinks file cut off before its mean arrival, must each
# fail on that file.
CLOCK_OFFSETS_BAD := $(ANALYSIS_OUT)/bad/clock_offsets
clock-offsets-bad:
	@rm -rf $(CLOCK_OFFSETS_BAD) && mkdir -p $(CLOCK_OFFSETS_BAD)/tlb_slice
	@if $(CLOCK_OFFSETS) --odb $(CLOCK_OFFSETS_ODB) --spef $(CLOCK_OFFSETS_BAD)/missing.spef --corners slow \
		--out $(CLOCK_OFFSETS_BAD)/missing --report $(CLOCK_OFFSETS_BAD)/missing.txt > $(CLOCK_OFFSETS_BAD)/missing.log 2>&1 \
		|| ! grep -q '^- no file .*missing.spef$$' $(CLOCK_OFFSETS_BAD)/missing.txt; then \
		echo "clock offsets passed a missing parasitics file, or failed for another reason"; exit 1; fi
	@ln -s $(abspath $(CLOCK_OFFSETS_VIEWS))/tlb_slice_slow.lib $(CLOCK_OFFSETS_BAD)/tlb_slice/tlb_slice_slow.lib
	@head -n 1 $(CLOCK_OFFSETS_VIEWS)/tlb_slice_slow.clock > $(CLOCK_OFFSETS_BAD)/tlb_slice/tlb_slice_slow.clock
	@if $(PYTHON) scripts/clock_offsets.py --pnr "$(PNR)" --threads $(ANALYSIS_THREADS) --views $(CLOCK_OFFSETS_BAD)/tlb_slice \
		--inputs $(CLOCK_OFFSETS_INPUTS) --root $(CLOCK_OFFSETS_BUILD) --odb $(CLOCK_OFFSETS_ODB) --spef $(CLOCK_OFFSETS_SPEF) \
		--corners slow --out $(CLOCK_OFFSETS_BAD)/cut --report $(CLOCK_OFFSETS_BAD)/cut.txt > $(CLOCK_OFFSETS_BAD)/cut.log 2>&1 \
		|| ! grep -q 'tlb_slice_slow.clock has no mean_arrival_ps' $(CLOCK_OFFSETS_BAD)/cut/top.slow.func.log; then \
		echo "clock offsets passed a cut sinks file, or failed for another reason"; exit 1; fi
	@echo "clock offsets rejected a missing parasitics file and a cut sinks file, as they must"

# MODEL WRITER'S OFFSETS
# The top's slow model against the session that writes it, port by port and load by load (runs/view_writer_001.rst).
# A measurement for the view check's open row, not a check: it fails only when it cannot read its inputs.
VIEW_OFFSETS_OUT := $(ANALYSIS_OUT)/view_writer
VIEW_OFFSETS_PORTS ?= scan_out[1] scan_out[8] scan_out[0] lk0_rsp_valid miss_valid reg_rdata[0]
VIEW_OFFSETS_LOADS ?= 0 2 4 8 16 23.04 46.08 92.16 184.32

.PHONY: view-writer-offsets view-writer-offsets-bad
view-writer-offsets: $(TOP_OUT)/final.odb $(TOP_HANDOFF)/kindersley_tlb_slow.spef
	@rm -rf $(VIEW_OFFSETS_OUT) && mkdir -p $(VIEW_OFFSETS_OUT)
	VIEW_OFFSETS_OUT=$(VIEW_OFFSETS_OUT) VIEW_OFFSETS_PORTS="$(VIEW_OFFSETS_PORTS)" VIEW_OFFSETS_LOADS="$(VIEW_OFFSETS_LOADS)" \
		FLOW_THREADS=$(ANALYSIS_THREADS) $(PNR) -exit scripts/view_writer_offsets.tcl > $(VIEW_OFFSETS_OUT)/session.log 2>&1 \
		|| (grep -E "ERROR|^Error" $(VIEW_OFFSETS_OUT)/session.log | tail -5; exit 1)
	$(PYTHON) scripts/view_writer_offsets.py --model $(VIEW_OFFSETS_OUT)/kindersley_tlb_slow.lib \
		--arrivals $(VIEW_OFFSETS_OUT)/arrivals.txt --report $(VIEW_OFFSETS_OUT)/report.txt

# Bad case: an arrivals file with a line cut short must fail on that line.
view-writer-offsets-bad:
	@test -f $(VIEW_OFFSETS_OUT)/arrivals.txt || { echo "run make view-writer-offsets first"; exit 1; }
	@mkdir -p $(ANALYSIS_OUT)/bad && { cat $(VIEW_OFFSETS_OUT)/arrivals.txt; echo "scan_out[1] 4 max"; } > $(ANALYSIS_OUT)/bad/arrivals_cut.txt
	@if $(PYTHON) scripts/view_writer_offsets.py --model $(VIEW_OFFSETS_OUT)/kindersley_tlb_slow.lib \
		--arrivals $(ANALYSIS_OUT)/bad/arrivals_cut.txt --report $(ANALYSIS_OUT)/bad/view_writer.txt \
		> $(ANALYSIS_OUT)/bad/view_writer.log 2>&1 || ! grep -q "unparsed line" $(ANALYSIS_OUT)/bad/view_writer.log; then \
		echo "the view writer's offsets passed a cut arrivals file, or failed for another reason"; exit 1; fi
	@cat $(ANALYSIS_OUT)/bad/view_writer.log
	@echo "the view writer's offsets failed on a cut arrivals file, as they must"
