# KINDERSLEY-TLB build

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all
all: sim

include tools/tools.mk
include $(wildcard tb/tb.mk tb/netlist.mk formal/formal.mk flow/flow.mk signoff/signoff.mk scripts/scripts.mk scripts/analysis.mk scripts/power_units.mk scripts/idle_toggle.mk scripts/hold_classes.mk scripts/slice_view_offsets.mk)

# SIGN-OFF
SIGNOFF ?= signoff
LEVELS := tlb_slice kindersley_tlb

# Coverage is checked from RTL freeze on.
DESIGN_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
DESIGN_BENCH_CORES ?= 7

# The slice's early run reads its placed layout where the flow has made one, else its netlist.
SLICE_PLACED_DEF ?= $(BUILD)/flow/tlb_slice/place.def

.PHONY: synth equiv early lock design-bench ci
synth: synth-slice synth-top

equiv: equiv-slice

lock:
	$(SIGNOFF) lock

# Both levels side by side, each with its own log, since the mutants take most of CI's time.
define design_bench
mkdir -p $(BUILD)/signoff
status=0; \
for config in $(1); do \
    ( $(SIGNOFF) run signoff/$$config.toml --only $(DESIGN_BENCH_CHECKS) -j $(DESIGN_BENCH_CORES) > $(BUILD)/signoff/$$config.design_bench.log 2>&1; \
      echo $$? > $(BUILD)/signoff/$$config.design_bench.rc ) & \
done; \
wait; \
for config in $(1); do \
    cat $(BUILD)/signoff/$$config.design_bench.log; \
    test "$$(cat $(BUILD)/signoff/$$config.design_bench.rc)" = 0 || status=1; \
done; \
exit $$status
endef

design-bench:
	$(call design_bench,$(LEVELS))

early: $(TOP_NETLIST)
	status=0; \
	if [ -f $(SLICE_PLACED_DEF) ]; then slice_input=$(SLICE_PLACED_DEF); else $(MAKE) synth-slice && slice_input=$(SLICE_NETLIST); fi; \
	$(SIGNOFF) run signoff/tlb_slice.toml --early $$slice_input || status=1; \
	$(SIGNOFF) run signoff/kindersley_tlb.toml --early $(TOP_NETLIST) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Each step runs even after an earlier one failed, so that one run shows every failure.
CI_STEPS := model-test cases design-bench sim \
	sram-read-check-bad mode-exit mode-exit-bad slice-place equiv early check-floorplan-slice check-floorplan-bad

.PHONY: ci
ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "=== $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed = 0

# HAND-OFF VIEWS
# Each level's GDS, DEF, netlist, LEF, Liberty and parasitics at every corner, and its constraints of every mode
# and corner, under build/handoff/LEVEL/. The sessions run HANDOFF_JOBS at a time, one thread each.
HANDOFF_JOBS ?= 6
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
	_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
SLICE_HANDOFF_FILES := $(call handoff_files,tlb_slice)
TOP_HANDOFF_FILES := $(call handoff_files,kindersley_tlb)

# The layout, netlist and DEF of the final stage, and the slice's views that the top was built with.
$(addprefix $(SLICE_HANDOFF)/tlb_slice.,gds def v): $(SLICE_HANDOFF)/tlb_slice.%: $(SLICE_OUT)/final.%
	mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

$(addprefix $(TOP_HANDOFF)/kindersley_tlb.,gds def v): $(TOP_HANDOFF)/kindersley_tlb.%: $(TOP_OUT)/final.%
	mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

$(addprefix $(SLICE_HANDOFF)/,$(notdir $(SLICE_VIEW_FILES))): $(SLICE_HANDOFF)/%: $(SLICE_OUT)/%
	mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

# Constraints that stand alone: the sourced files copied in, and the port budgets with the clock arrival of
# the corner as numbers.
handoff_sdc = $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$(1)_$(word 1,$(subst _, ,$(2))).sdc \
	--corner $(word 2,$(subst _, ,$(2))) --arrivals $(3) --out $@

$(filter %.sdc,$(SLICE_HANDOFF_FILES)): $(SLICE_HANDOFF)/tlb_slice_%.sdc: $(SLICE_OUT)/handoff/%.arrival \
		scripts/handoff_sdc.py $(SLICE_TIMED_SDC_FILES)
	$(call handoff_sdc,tlb_slice,$*,$<)

$(filter %.sdc,$(TOP_HANDOFF_FILES)): $(TOP_HANDOFF)/kindersley_tlb_%.sdc: $(TOP_OUT)/handoff/%.arrival \
		scripts/handoff_sdc.py $(TOP_TIMED_SDC_FILES)
	$(call handoff_sdc,kindersley_tlb,$*,$<)

# A checksum of every view. Files from an earlier set of views are removed, so the folder holds these alone.
$(HANDOFF)/MD5SUMS: $(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	for file in $(filter-out $^,$(wildcard $(SLICE_HANDOFF)/* $(TOP_HANDOFF)/*)); do echo "removing $$file"; rm -rf $$file; done
	cd $(HANDOFF) && md5sum $(patsubst $(HANDOFF)/%,%,$^) > MD5SUMS.new && mv MD5SUMS.new MD5SUMS

.PHONY: handoff handoff-views check-views check-views-bad check-views-session check-views-session-bad
handoff: slice-final top-final
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && $(MAKE) --no-print-directory check-views || exit 1; \
	echo "hand-off views in $(HANDOFF), $$(( $$(date +%s) - start )) s"; \
	cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES))

handoff-views:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF)/MD5SUMS

# TIMING VIEW CHECK
# The top's slow view against flat timing on the port paths of every mode, and its abstract against the pin
# order. The bad cases, which must fail: the typical view handed over as the slow one, and a copy of the slow
# view whose clock-to-output delays are 3 ps late.
VIEWS_CHECK = FLOW_BUILD=$(FLOW_BUILD) $(PYTHON) scripts/check_views.py --handoff $(HANDOFF) --pnr "$(PNR)" \
	--threads $(HANDOFF_JOBS)
VIEWS_CHECK_INPUTS := $(filter %.v %_slow.spef %_slow.sdc %_slow.lib,$(SLICE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)) \
	scripts/check_views.py scripts/check_floorplan.py scripts/port_budgets.tcl scripts/analysis_design.tcl

check-views: $(CHECKS_OUT)/views.txt

# The report stands only after a pass, so a failed check runs again.
$(CHECKS_OUT)/views.txt: $(VIEWS_CHECK_INPUTS) $(TOP_HANDOFF)/kindersley_tlb.lef
	$(VIEWS_CHECK) --out $(ANALYSIS_OUT)/views --report $@.new
	mv $@.new $@

# Each bad view must fail on a difference, not for another reason.
check-views-bad: $(VIEWS_CHECK_INPUTS) $(TOP_HANDOFF)/kindersley_tlb_typical.lib
	@mkdir -p $(ANALYSIS_OUT)/bad
	@rm -f $(ANALYSIS_OUT)/bad/views.txt $(ANALYSIS_OUT)/bad/views_late.txt
	@cp $(TOP_HANDOFF)/kindersley_tlb_typical.lib $(ANALYSIS_OUT)/bad/kindersley_tlb_slow.lib
	@if $(VIEWS_CHECK) --liberty $(ANALYSIS_OUT)/bad/kindersley_tlb_slow.lib --out $(ANALYSIS_OUT)/bad/views \
		--report $(ANALYSIS_OUT)/bad/views.txt > $(ANALYSIS_OUT)/bad/views.log 2>&1 \
		|| ! grep -q DIFFERS $(ANALYSIS_OUT)/bad/views.txt; then \
		echo "the view check did not reject the typical view as the slow one (log $(ANALYSIS_OUT)/bad/views.log)"; exit 1; fi
	@if $(VIEWS_CHECK) --late-outputs 3 --out $(ANALYSIS_OUT)/bad/views_late \
		--report $(ANALYSIS_OUT)/bad/views_late.txt > $(ANALYSIS_OUT)/bad/views_late.log 2>&1 \
		|| ! grep -q DIFFERS $(ANALYSIS_OUT)/bad/views_late.txt; then \
		echo "the view check did not reject a view with outputs 3 ps late (log $(ANALYSIS_OUT)/bad/views_late.log)"; exit 1; fi
	@grep -h -A2 '^Failed' $(ANALYSIS_OUT)/bad/views.txt $(ANALYSIS_OUT)/bad/views_late.txt
	@echo "the view check rejected the typical view as the slow one and a view 3 ps late, as it must"

# VIEW WRITER'S INPUTS
# The model writer's late clock-to-output arcs read up to 2.8 ps slower than its own inputs time the same paths
# (runs/view_writer_001.rst), so the view check above stays open. This check times what the writer reads, the
# top's netlist and parasitics on the slice's slow view, against flat timing in every port group within the same
# 2 ps; the bad case hands it the slice's typical view as the slow one and must fail on a difference.
check-views-session: $(CHECKS_OUT)/views_session.txt

$(CHECKS_OUT)/views_session.txt: $(VIEWS_CHECK_INPUTS)
	$(VIEWS_CHECK) --scope session --out $(ANALYSIS_OUT)/views_session --report $@.new
	mv $@.new $@

check-views-session-bad: $(VIEWS_CHECK_INPUTS) $(SLICE_HANDOFF)/tlb_slice_typical.lib
	@mkdir -p $(ANALYSIS_OUT)/bad
	@rm -f $(ANALYSIS_OUT)/bad/views_session.txt
	@if $(VIEWS_CHECK) --scope session --slice-liberty $(SLICE_HANDOFF)/tlb_slice_typical.lib \
		--out $(ANALYSIS_OUT)/bad/views_session --report $(ANALYSIS_OUT)/bad/views_session.txt \
		> $(ANALYSIS_OUT)/bad/views_session.log 2>&1 || ! grep -q DIFFERS $(ANALYSIS_OUT)/bad/views_session.txt; then \
		echo "the session check did not reject the slice's typical view as the slow one (log $(ANALYSIS_OUT)/bad/views_session.log)"; \
		exit 1; fi
	@grep -h -A3 '^Failed' $(ANALYSIS_OUT)/bad/views_session.txt
	@echo "the session check rejected the slice's typical view as the slow one, as it must"

# WHOLE SIGN-OFF
# Every level to GDS, then one whole sign-off run at a time (slice first, since the top reads its verdict),
# then the hand-off views and the project's own checks. Each step runs after a failed one, and the target fails
# if any did.
SIGNOFF_CHECKS := handoff-views check-views check-views-session netlist-checks power-workloads power-idle-toggle ir-report drop-map \
	flat-timing design-figures slice-hold-classes top-cell-classes clock-offsets xcheck mode-exit model

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv, for a run whose figures are to be kept.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: slice-final top-final
	status=0; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/$$level.toml || status=1; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "=== $$step failed"; status=1; }; \
	done; \
	exit $$status
