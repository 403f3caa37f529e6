# KINDERSLEY-TLB build

BUILD ?= build
PYTHON ?= python3
export BUILD

.PHONY: all
all: sim

include tools/tools.mk
include $(wildcard tb/tb.mk tb/netlist.mk formal/formal.mk flow/flow.mk signoff/signoff.mk scripts/scripts.mk scripts/analysis.mk)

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
design-bench:
	mkdir -p $(BUILD)/signoff
	status=0; \
	for level in $(LEVELS); do \
	    ( $(SIGNOFF) run signoff/$$level.toml --only $(DESIGN_BENCH_CHECKS) -j $(DESIGN_BENCH_CORES) > $(BUILD)/signoff/$$level.design_bench.log 2>&1; \
	      echo $$? > $(BUILD)/signoff/$$level.design_bench.rc ) & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	    cat $(BUILD)/signoff/$$level.design_bench.log; \
	    test "$$(cat $(BUILD)/signoff/$$level.design_bench.rc)" = 0 || status=1; \
	done; \
	exit $$status

early: $(TOP_NETLIST)
	status=0; \
	if [ -f $(SLICE_PLACED_DEF) ]; then slice_input=$(SLICE_PLACED_DEF); else $(MAKE) synth-slice && slice_input=$(SLICE_NETLIST); fi; \
	$(SIGNOFF) run signoff/tlb_slice.toml --early $$slice_input || status=1; \
	$(SIGNOFF) run signoff/kindersley_tlb.toml --early $(TOP_NETLIST) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Each step runs even after an earlier one failed, so that one run shows every failure.
CI_STEPS := model-test cases design-bench slice-place equiv early check-floorplan-slice check-floorplan-bad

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
# Each level's GDS, netlist, parasitics and constraints, and the slice's LEF and Liberty for the top.
HANDOFF := $(BUILD)/handoff
SLICE_HANDOFF := final.gds final.v final.spef final.def tlb_slice.lef tlb_slice_slow.lib tlb_slice_typical.lib tlb_slice_fast.lib
TOP_HANDOFF := final.gds final.v final.spef final.def

.PHONY: handoff
handoff: slice-final top-final
	mkdir -p $(HANDOFF)/tlb_slice $(HANDOFF)/kindersley_tlb
	for file in $(SLICE_HANDOFF); do cp $(BUILD)/flow/tlb_slice/$$file $(HANDOFF)/tlb_slice/ || exit 1; done
	for file in $(TOP_HANDOFF); do cp $(BUILD)/flow/kindersley_tlb/$$file $(HANDOFF)/kindersley_tlb/ || exit 1; done
	cp constraints/tlb_slice_*.sdc constraints/common.sdc $(HANDOFF)/tlb_slice/
	cp constraints/kindersley_tlb_*.sdc constraints/common.sdc $(HANDOFF)/kindersley_tlb/

# WHOLE SIGN-OFF
# Every level to GDS, then one whole sign-off run at a time (slice first, since the top reads its verdict),
# then the project's own checks. Each step runs after a failed one, and the target fails if any did.
SIGNOFF_CHECKS := netlist-checks power-workloads ir-report flat-timing design-figures xcheck model

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv, for a run whose figures are to be kept.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: handoff
	status=0; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/$$level.toml || status=1; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "=== $$step failed"; status=1; }; \
	done; \
	exit $$status
