# NETLIST CHECKS
CHECKS_OUT := $(BUILD)/checks
FLOW_BUILD ?= $(BUILD)/flow
LEVEL ?= tlb_slice
NETLIST_LEVELS := tlb_slice kindersley_tlb
# A level's netlist is that of the first of these stages that the flow has reached.
NETLIST_STAGES ?= final place
NETLIST_THREADS ?= 4
VERILATOR ?= verilator
NETSIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(NETLIST_THREADS) \
	--x-initial unique --x-assign unique
NETSIM_SEED ?= 1
NETSIM_RUN := +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED)
NETSIM_TIMEOUT ?= 3600

# KIT CELLS
# The kit describes its RVT cells only; the LVT and SLVT cells the netlists use are renamed copies.
# Its sequential cells are replaced by the bench's own models, which avoid zero-delay clock races.
NETSIM_KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_SOURCES := $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(NETSIM_KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v))
NETSIM_CELLS := $(NETSIM_KIT_SOURCES) tb/netlist/kit_sequential.sv \
	$(foreach vt,L SL,$(patsubst $(NETSIM_KIT_VERILOG)/%.v,$(CHECKS_OUT)/kit/%_$(vt).v,$(NETSIM_KIT_SOURCES)) \
	$(CHECKS_OUT)/kit/kit_sequential_$(vt).sv)

$(CHECKS_OUT)/kit/%_L.v: $(NETSIM_KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_OUT)/kit/%_SL.v: $(NETSIM_KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(CHECKS_OUT)/kit/kit_sequential_%.sv: tb/netlist/kit_sequential.sv
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

netsim_kit_present = @test -n "$(NETSIM_KIT_SOURCES)" || { echo "no kit cell models under $(NETSIM_KIT_VERILOG)"; exit 1; }

# NETLISTS
# netlist_stage(level): the latest stage of NETLIST_STAGES with a netlist or a database
netlist_stage = $(firstword $(foreach stage,$(NETLIST_STAGES),\
	$(if $(wildcard $(FLOW_BUILD)/$(1)/$(stage).v $(FLOW_BUILD)/$(1)/$(stage).odb),$(stage))))
# netlist_of(level): the copy here of that stage's netlist
netlist_of = $(CHECKS_OUT)/netlists/$(1).$(or $(call netlist_stage,$(1)),missing).v
# chains_of(level): the chain order of that stage, else the one that the clock tree stage wrote for a later
# stage, else the one written at placement
chains_of = $(firstword $(wildcard $(FLOW_BUILD)/$(1)/$(call netlist_stage,$(1)).chains) \
	$(if $(filter place,$(call netlist_stage,$(1))),,$(wildcard $(FLOW_BUILD)/$(1)/cts.chains)) $(FLOW_BUILD)/$(1)/place.chains)

# Chosen once, so that a flow run finishing meanwhile cannot mix two stages in one check.
SLICE_CHECK_NETLIST := $(call netlist_of,tlb_slice)
TOP_CHECK_NETLIST := $(call netlist_of,kindersley_tlb)
LEVEL_CHECK_NETLIST := $(call netlist_of,$(LEVEL))
SLICE_CHAINS := $(call chains_of,tlb_slice)
TOP_CHAINS := $(call chains_of,kindersley_tlb)
LEVEL_CHAINS := $(call chains_of,$(LEVEL))

# The flow's own netlist of the stage is copied, or else written from the stage's database, and only
# when that is newer than the copy, so the simulations rebuild only then. The checks never start the flow.
$(CHECKS_OUT)/netlists/%.v: FORCE
	@mkdir -p $(@D)
	@level=$(word 1,$(subst ., ,$*)); stage=$(word 2,$(subst ., ,$*)); \
	netlist=$(FLOW_BUILD)/$$level/$$stage.v; database=$(FLOW_BUILD)/$$level/$$stage.odb; \
	if [ -f $$netlist ]; then \
	  if [ ! -f $@ ] || [ $$netlist -nt $@ ]; then echo "taking $$netlist"; cp $$netlist $@; fi; \
	elif [ -f $$database ]; then \
	  if [ ! -f $@ ] || [ $$database -nt $@ ]; then \
	    echo "writing $@ from $$database"; \
	    $(call pnr_run,scripts/write_netlist.tcl,$(@:.v=.log),$(NETLIST_THREADS),NETLIST_DB=$$database NETLIST_OUT=$@); \
	  fi; \
	else \
	  echo "no netlist or database of $$level for any of the stages $(NETLIST_STAGES)"; exit 1; \
	fi

# SCAN SHIFT
.PHONY: scan-shift scan-shift-bad scan-shift-levels
SCAN_OUT = $(CHECKS_OUT)/scan/$(LEVEL)
SCAN_NETLISTS = $(SLICE_CHECK_NETLIST) $(if $(filter kindersley_tlb,$(LEVEL)),$(TOP_CHECK_NETLIST))
SCAN_DEFINES = $(if $(filter kindersley_tlb,$(LEVEL)),+define+SCAN_TOP)
SCAN_BENCH := tb/netlist/scan_shift_tb.sv

ifneq ($(filter scan-shift scan-shift-bad,$(MAKECMDGOALS)),)
ifeq ($(filter $(LEVEL),$(NETLIST_LEVELS)),)
$(error LEVEL must be one of $(NETLIST_LEVELS))
endif
endif

# scan_build(object folder, netlists)
define scan_build
	@mkdir -p $(1)
	$(VERILATOR) $(NETSIM_FLAGS) $(SCAN_DEFINES) --Mdir $(1) --top-module scan_shift_tb \
	  $(NETSIM_CELLS) $(wildcard tb/models/*.sv) $(2) $(SCAN_BENCH) > $(1)/build.log 2>&1 \
	  || { grep -E '%Error' $(1)/build.log | head -20; echo "scan bench build failed ($(1)/build.log)"; exit 1; }
endef

# scan_run(object folder, netlist name, report)
define scan_run
	@cycles=$$($(PYTHON) scripts/scan_shift.py stimulus --level $(LEVEL) --slice-chains $(SLICE_CHAINS) \
	    --top-chains $(TOP_CHAINS) --out $(1)) || exit 1; \
	timeout $(NETSIM_TIMEOUT) $(1)/Vscan_shift_tb $(NETSIM_RUN) +stimulus=$(1)/stimulus.hex +record=$(1)/record.hex \
	    +cycles=$$cycles > $(1)/run.log 2>&1; \
	grep -q '^SCAN SHIFT DONE' $(1)/run.log || { tail -5 $(1)/run.log; echo "scan shift simulation did not finish ($(1)/run.log)"; }; \
	$(PYTHON) scripts/scan_shift.py check --netlist "$(2)" --lengths $(1)/lengths.txt --stimulus $(1)/stimulus.hex \
	    --record $(1)/record.hex --report $(3)
endef

$(CHECKS_OUT)/scan/%/obj/Vscan_shift_tb: $(NETSIM_CELLS) $(SCAN_NETLISTS) $(SCAN_BENCH) $(wildcard tb/models/*.sv)
	$(netsim_kit_present)
	$(call scan_build,$(@D),$(SCAN_NETLISTS))

scan-shift: $(SCAN_OUT)/obj/Vscan_shift_tb
	$(call scan_run,$(SCAN_OUT)/obj,$(SCAN_NETLISTS),$(CHECKS_OUT)/scan_shift_$(LEVEL).txt)

# A copy of the level's netlist with two scan inputs swapped must fail.
SCAN_BAD_OUT = $(CHECKS_OUT)/scan_bad/$(LEVEL)
SCAN_BAD_NETLIST = $(SCAN_BAD_OUT)/$(LEVEL).broken.v
SCAN_BAD_NETLISTS = $(if $(filter kindersley_tlb,$(LEVEL)),$(SLICE_CHECK_NETLIST)) $(SCAN_BAD_NETLIST)

scan-shift-bad: $(NETSIM_CELLS) $(SCAN_NETLISTS)
	$(netsim_kit_present)
	@mkdir -p $(SCAN_BAD_OUT)
	$(PYTHON) scripts/scan_shift.py break --netlist $(LEVEL_CHECK_NETLIST) --chains $(LEVEL_CHAINS) \
	  --out $(SCAN_BAD_NETLIST)
	$(call scan_build,$(SCAN_BAD_OUT)/obj,$(SCAN_BAD_NETLISTS))
	@if $(MAKE) --no-print-directory scan-shift-bad-run > $(SCAN_BAD_OUT)/check.log 2>&1; then \
	  cat $(SCAN_BAD_OUT)/check.log; echo "the scan shift check passed a broken chain"; exit 1; \
	else \
	  grep -E '^ +[0-9]+ |^SCAN SHIFT' $(SCAN_BAD_OUT)/check.log; echo "the scan shift check rejected the broken chain, as it must"; fi

.PHONY: scan-shift-bad-run
scan-shift-bad-run:
	$(call scan_run,$(SCAN_BAD_OUT)/obj,$(SCAN_BAD_NETLISTS),$(CHECKS_OUT)/scan_shift_bad_$(LEVEL).txt)

scan-shift-levels:
	@status=0; for level in $(NETLIST_LEVELS); do $(MAKE) --no-print-directory scan-shift LEVEL=$$level || status=1; done; \
	exit $$status

# SCAN MODE EXIT
# The top netlist leaves shift through a core reset alone with a SCRATCH write that the shifted pattern
# loaded into the register crossing, three times: with the core side out of reset (16 and 26 reset
# cycles) and in reset (16).
.PHONY: scan-mode-exit scan-mode-exit-model
SCAN_EXIT_OUT := $(CHECKS_OUT)/scan_mode_exit
SCAN_EXIT_BENCH := tb/netlist/scan_mode_exit_tb.sv
SCAN_EXIT_NETLISTS = $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
SCAN_EXIT_REPORT := $(CHECKS_OUT)/scan_mode_exit.txt
SCAN_EXIT_SEED ?= 1

$(SCAN_EXIT_OUT)/obj/Vscan_mode_exit_tb: $(NETSIM_CELLS) $(SCAN_EXIT_NETLISTS) $(SCAN_EXIT_BENCH) \
    $(SCAN_EXIT_OUT)/pattern/probes.svh $(wildcard tb/models/*.sv)
	$(netsim_kit_present)
	@mkdir -p $(@D)
	$(VERILATOR) $(NETSIM_FLAGS) --Mdir $(@D) --top-module scan_mode_exit_tb +incdir+$(SCAN_EXIT_OUT)/pattern \
	  $(NETSIM_CELLS) $(wildcard tb/models/*.sv) $(SCAN_EXIT_NETLISTS) $(SCAN_EXIT_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log | head -20; echo "mode exit bench build failed ($(@D)/build.log)"; exit 1; }

scan-mode-exit-model: $(SCAN_EXIT_OUT)/obj/Vscan_mode_exit_tb

# The pattern is written first, since the bench is compiled around its probe file, and every way
# out of the recipe ends in a verdict.
scan-mode-exit: $(SCAN_EXIT_NETLISTS)
	@rm -f $(SCAN_EXIT_REPORT); mkdir -p $(SCAN_EXIT_OUT)/pattern
	@cycles=$$($(PYTHON) scripts/scan_mode_exit.py --top-chains $(TOP_CHAINS) --slice-chains $(SLICE_CHAINS) \
	    --netlist $(TOP_CHECK_NETLIST) --seed $(SCAN_EXIT_SEED) --out $(SCAN_EXIT_OUT)/pattern) \
	  || { echo "SCAN MODE EXIT FAIL: no pattern for this netlist"; exit 1; }; \
	$(MAKE) --no-print-directory scan-mode-exit-model || { echo "SCAN MODE EXIT FAIL: the bench did not build"; exit 1; }; \
	timeout $(NETSIM_TIMEOUT) $(SCAN_EXIT_OUT)/obj/Vscan_mode_exit_tb $(NETSIM_RUN) \
	  +stimulus=$(SCAN_EXIT_OUT)/pattern/stimulus.hex +cycles=$$cycles +report=$(SCAN_EXIT_REPORT) \
	  +netlists=$(subst $(netsim_space),$(netsim_comma),$(strip $(SCAN_EXIT_NETLISTS))) > $(SCAN_EXIT_OUT)/run.log 2>&1; \
	status=$$?; \
	verdict=$$(tail -n 1 $(SCAN_EXIT_REPORT) 2>/dev/null | grep '^SCAN MODE EXIT'); \
	if [ -z "$$verdict" ]; then \
	  tail -5 $(SCAN_EXIT_OUT)/run.log; echo "SCAN MODE EXIT FAIL: the simulation gave no verdict (status $$status)"; exit 1; \
	fi; \
	cat $(SCAN_EXIT_REPORT); case "$$verdict" in "SCAN MODE EXIT PASS"*) test $$status = 0 ;; *) exit 1 ;; esac

# CLOCK GATING
.PHONY: gating-report gating-report-bad
NETSIM_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
GATING_LEFS := $(foreach vt,L SL R,$(NETSIM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(NETSIM_LEF_DIR)/fakeram_256x128.lef $(NETSIM_LEF_DIR)/fakeram7_64x256.lef
GATING_REPORT = $(PYTHON) scripts/gating_report.py --slice-netlist $(SLICE_CHECK_NETLIST) $(addprefix --lef ,$(GATING_LEFS))

gating-report: $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	$(GATING_REPORT) --top-netlist $(TOP_CHECK_NETLIST) --report $(CHECKS_OUT)/gating_report.txt

# A copy of the top whose slices take the clock ahead of their root gates must fail.
gating-report-bad: $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@mkdir -p $(CHECKS_OUT)/gating_bad
	$(GATING_REPORT) --top-netlist $(TOP_CHECK_NETLIST) --bypass-root-gates $(CHECKS_OUT)/gating_bad/kindersley_tlb.v
	@if $(GATING_REPORT) --top-netlist $(CHECKS_OUT)/gating_bad/kindersley_tlb.v \
	    --report $(CHECKS_OUT)/gating_report_bad.txt > $(CHECKS_OUT)/gating_bad/check.log; then \
	  cat $(CHECKS_OUT)/gating_bad/check.log; echo "the gating report passed slices without root gates"; exit 1; \
	else \
	  grep -E '^FAIL|^GATING|roots included' $(CHECKS_OUT)/gating_bad/check.log; \
	  echo "the gating report rejected the slices without root gates, as it must"; fi

# SRAM ENABLES
# The testbench's idle and sustained workloads on the RTL, with a monitor bound into every slice and macro.
.PHONY: sram-enables sram-enables-bad
SRAM_OUT := $(CHECKS_OUT)/sram
SRAM_RUNS := idle sustained
SRAM_BENCH := tb/netlist/sram_probe.sv tb/netlist/sram_monitor_tb.sv
SRAM_FIGURES := $(CHECKS_OUT)/sram_enables.figures

# sram_build(folder, object folder); the folder holds the sources
define sram_build
	@mkdir -p $(2)
	@test -n "$(TB_RTL)" || { echo "no testbench sources"; exit 1; }
	cd $(1) && $(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(abspath $(2)) -Itb --top-module kindersley_tb \
	  $(TB_RTL) $(TB_SOURCES) $(SRAM_BENCH) > $(abspath $(2))/build.log 2>&1 \
	  || { grep -E '%Error' $(abspath $(2))/build.log | head -20; echo "SRAM monitor build failed ($(2)/build.log)"; exit 1; }
endef

# sram_check(object folder, report, figures)
define sram_check
	@for run in $(SRAM_RUNS); do \
	  timeout 600 $(1)/Vkindersley_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(1)/$$run.log 2>&1; \
	done; \
	$(PYTHON) scripts/sram_enables.py $(foreach run,$(SRAM_RUNS),--run $(run) $(1)/$(run).log) --report $(2) $(3)
endef

$(SRAM_OUT)/obj/Vkindersley_tb: $(TB_DEPENDS) $(SRAM_BENCH)
	$(call sram_build,.,$(@D))

sram-enables: $(SRAM_OUT)/obj/Vkindersley_tb
	@rm -f $(SRAM_FIGURES)
	$(call sram_check,$(SRAM_OUT)/obj,$(CHECKS_OUT)/sram_enables.txt,--figures $(SRAM_FIGURES))

# A copy of the RTL in which every lookup also reads the bank that holds none of its sizes must fail.
SRAM_BAD_OUT := $(CHECKS_OUT)/sram_bad
sram-enables-bad: $(TB_DEPENDS) $(SRAM_BENCH)
	@rm -rf $(SRAM_BAD_OUT)/source; mkdir -p $(SRAM_BAD_OUT)/source
	@cp -r rtl tb tests $(SRAM_BAD_OUT)/source/
	@sed -i "s/assign bank_read\[bank\] = bank_size != 2'd3;/assign bank_read[bank] = 1'b1;/" \
	  $(SRAM_BAD_OUT)/source/rtl/slice/index_fold.sv
	@grep -q "assign bank_read\[bank\] = 1'b1;" $(SRAM_BAD_OUT)/source/rtl/slice/index_fold.sv \
	  || { echo "the bad RTL copy could not be made: index_fold.sv has changed"; exit 1; }
	$(call sram_build,$(SRAM_BAD_OUT)/source,$(SRAM_BAD_OUT)/obj)
	@if $(MAKE) --no-print-directory sram-enables-bad-run > $(SRAM_BAD_OUT)/check.log 2>&1; then \
	  cat $(SRAM_BAD_OUT)/check.log; echo "the SRAM enable check passed lookups that read a fourth bank"; exit 1; \
	else \
	  grep -E '^FAIL|^SRAM ENABLES|^sustained ' $(SRAM_BAD_OUT)/check.log; \
	  echo "the SRAM enable check rejected lookups that read a fourth bank, as it must"; fi

.PHONY: sram-enables-bad-run
sram-enables-bad-run:
	$(call sram_check,$(SRAM_BAD_OUT)/obj,$(CHECKS_OUT)/sram_enables_bad.txt,)

# INVALIDATE BROADCAST
# The testbench's resets and invalidate runs on the RTL, with a monitor of the slices' invalidate valid bound
# into the top. Each run must pass and show broadcasts and no error, and the core resets seen after the first
# must be more than none.
.PHONY: broadcast-check broadcast-check-bad
BROADCAST_OUT := $(CHECKS_OUT)/broadcast
BROADCAST_RUNS := resets invalidate
BROADCAST_BENCH := tb/netlist/broadcast_monitor.sv

# broadcast_build(source folder, object folder)
define broadcast_build
	@mkdir -p $(2)
	cd $(1) && $(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(abspath $(2)) -Itb --top-module kindersley_tb \
	  $(TB_RTL) $(TB_SOURCES) $(BROADCAST_BENCH) > $(abspath $(2))/build.log 2>&1 \
	  || { grep -E '%Error' $(abspath $(2))/build.log | head -20; echo "broadcast monitor build failed ($(2)/build.log)"; exit 1; }
endef

# broadcast_check(object folder); the summary reads acceptances, broadcasts, resets and errors in fields 3, 5, 7, 9
define broadcast_check
	@status=0; resets=0; \
	for run in $(BROADCAST_RUNS); do \
	  timeout 600 $(1)/Vkindersley_tb +test=$$run +period_ns=$(TB_PERIOD_NS) > $(1)/$$run.log 2>&1; \
	  summary=$$(grep '^BROADCAST acceptances' $(1)/$$run.log); \
	  last=$$(grep -v -e '^- ' -e '^BROADCAST' $(1)/$$run.log | tail -n 1); \
	  if [ -z "$$summary" ]; then \
	    grep -E '^BROADCAST ERROR|%Error' $(1)/$$run.log | head -5; \
	    echo "FAIL $$run: the monitor gave no summary ($(1)/$$run.log)"; status=1; continue; fi; \
	  set -- $$summary; resets=$$((resets + $$7)); \
	  if [ "$$last" != "BENCH PASS" ]; then echo "FAIL $$run: $$last ($(1)/$$run.log)"; status=1; \
	  elif [ "$$9" != 0 ]; then grep '^BROADCAST ERROR' $(1)/$$run.log; echo "FAIL $$run: $$summary"; status=1; \
	  elif [ "$$5" = 0 ]; then echo "FAIL $$run: no broadcast was checked"; status=1; \
	  else echo "PASS $$run: $$summary"; fi; \
	done; \
	if [ $$resets = 0 ]; then echo "FAIL no core reset was checked"; status=1; fi; \
	exit $$status
endef

$(BROADCAST_OUT)/obj/Vkindersley_tb: $(TB_DEPENDS) $(BROADCAST_BENCH)
	$(call broadcast_build,.,$(@D))

broadcast-check: $(BROADCAST_OUT)/obj/Vkindersley_tb
	$(call broadcast_check,$(BROADCAST_OUT)/obj)

# The top's mutant 11, which raises the slices' invalidate valid through the core reset, must fail.
BROADCAST_BAD_OUT := $(CHECKS_OUT)/broadcast_bad
broadcast-check-bad: $(TB_DEPENDS) $(BROADCAST_BENCH) tests/cases/mutant_broadcast_reset.patch
	@rm -rf $(BROADCAST_BAD_OUT)/source; mkdir -p $(BROADCAST_BAD_OUT)/source
	@cp -r rtl tb tests $(BROADCAST_BAD_OUT)/source/
	@patch -d $(BROADCAST_BAD_OUT)/source -p1 --quiet < tests/cases/mutant_broadcast_reset.patch \
	  || { echo "the bad RTL copy could not be made: invalidate_control.sv has changed"; exit 1; }
	$(call broadcast_build,$(BROADCAST_BAD_OUT)/source,$(BROADCAST_BAD_OUT)/obj)
	@if $(MAKE) --no-print-directory broadcast-check-bad-run > $(BROADCAST_BAD_OUT)/check.log 2>&1; then \
	  cat $(BROADCAST_BAD_OUT)/check.log; echo "the broadcast check passed an invalidate raised by the core reset"; exit 1; \
	else \
	  grep -E '^FAIL|^BROADCAST ERROR' $(BROADCAST_BAD_OUT)/check.log | head -8; \
	  echo "the broadcast check rejected an invalidate raised by the core reset, as it must"; fi

.PHONY: broadcast-check-bad-run
broadcast-check-bad-run:
	$(call broadcast_check,$(BROADCAST_BAD_OUT)/obj)

# MEMORY BIST
# BIST on the top netlist with the slice netlists and the macro models: a clean run, and a run with one
# stuck read bit that must fail exactly that slice. The enable counts are held to the sustained run's.
.PHONY: bist-netlist bist-netlist-bad
BIST_OUT := $(CHECKS_OUT)/bist
BIST_BENCH := tb/netlist/sram_probe.sv tb/netlist/bist_netlist_tb.sv
BIST_NETLISTS = $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
BIST_FAULT_SLICE ?= 5
netsim_comma := ,
netsim_empty :=
netsim_space := $(netsim_empty) $(netsim_empty)

$(BIST_OUT)/obj/Vbist_netlist_tb: $(NETSIM_CELLS) $(BIST_NETLISTS) $(BIST_BENCH) $(wildcard tb/models/*.sv)
	$(netsim_kit_present)
	@mkdir -p $(@D)
	$(VERILATOR) $(NETSIM_FLAGS) --Mdir $(@D) --top-module bist_netlist_tb \
	  $(NETSIM_CELLS) $(wildcard tb/models/*.sv) $(BIST_NETLISTS) $(BIST_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep -E '%Error' $(@D)/build.log | head -20; echo "BIST bench build failed ($(@D)/build.log)"; exit 1; }

# bist_run(name, plusargs): passes when the run's report ends in a pass
define bist_run
	most=$$(awk '$$1 == "sustained_most_macros_per_cycle" {print $$2}' $(SRAM_FIGURES) 2>/dev/null); \
	if [ -z "$$most" ]; then echo "no sustained enable count in $(SRAM_FIGURES)"; false; else \
	rm -f $(BIST_OUT)/$(1).txt; \
	timeout $(NETSIM_TIMEOUT) $(BIST_OUT)/obj/Vbist_netlist_tb $(NETSIM_RUN) +period_ns=$(TB_PERIOD_NS) \
	  +most_macros=$$most +netlists=$(subst $(netsim_space),$(netsim_comma),$(strip $(BIST_NETLISTS))) +report=$(BIST_OUT)/$(1).txt $(2) > $(BIST_OUT)/$(1).log 2>&1; \
	test -f $(BIST_OUT)/$(1).txt || { tail -5 $(BIST_OUT)/$(1).log; echo "FAIL the $(1) run wrote no report" > $(BIST_OUT)/$(1).txt; }; \
	tail -n 1 $(BIST_OUT)/$(1).txt | grep -q '^BIST NETLIST PASS'; fi
endef

bist-netlist: sram-enables $(BIST_OUT)/obj/Vbist_netlist_tb
	@status=0; \
	$(call bist_run,clean,) || status=1; \
	$(call bist_run,fault,+fault_slice=$(BIST_FAULT_SLICE)) || status=1; \
	cat $(BIST_OUT)/clean.txt > $(CHECKS_OUT)/bist_netlist.txt; echo >> $(CHECKS_OUT)/bist_netlist.txt; \
	cat $(BIST_OUT)/fault.txt >> $(CHECKS_OUT)/bist_netlist.txt; \
	cat $(CHECKS_OUT)/bist_netlist.txt; exit $$status

# Slice 4 started together with the south row must fail the order and count checks.
bist-netlist-bad: sram-enables $(BIST_OUT)/obj/Vbist_netlist_tb
	@if $(call bist_run,early,+early_slice=4); then \
	  cat $(BIST_OUT)/early.txt; echo "the BIST check passed a north slice started with the south row"; exit 1; \
	else \
	  cp $(BIST_OUT)/early.txt $(CHECKS_OUT)/bist_netlist_bad.txt; grep -E '^FAIL|^BIST NETLIST' $(BIST_OUT)/early.txt; \
	  echo "the BIST check rejected a north slice started with the south row, as it must"; fi

# ALL
# Every check on both levels and each bad input, going on after a failure so that one run shows them all.
NETLIST_CHECKS := scan-shift-levels scan-shift-bad scan-mode-exit gating-report gating-report-bad sram-enables sram-enables-bad \
	broadcast-check broadcast-check-bad mutant-runs bist-netlist bist-netlist-bad

.PHONY: netlist-checks
netlist-checks:
	@status=0; \
	for check in $(NETLIST_CHECKS); do \
	  echo "=== $$check"; $(MAKE) --no-print-directory $$check || { echo "=== $$check failed"; status=1; }; \
	done; exit $$status
