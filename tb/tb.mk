# TESTBENCH
TB_OUT := $(BUILD)/tb
# The register-level design as every bench builds it: the RTL, the SRAM models and the monitors bound into the
# RTL. The netlist benches take only the package from this list.
TB_MONITORS := tb/sram_read_monitor.sv
TB_RTL = rtl/common/tlb_pkg.sv $(filter-out rtl/common/tlb_pkg.sv,$(wildcard rtl/common/*.sv)) \
         $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv) $(wildcard tb/models/*.sv) $(TB_MONITORS)
TB_SOURCES := tb/kit_cells.sv tb/kindersley_tb.sv
TB_DEPENDS = $(TB_RTL) $(TB_SOURCES) $(wildcard tb/*.svh) $(wildcard tests/cases/*.hex)
TB_RUNS := sustained one_port idle latency miss_fill invalidate parity registers resets bist random:1 random:2
TB_PERIOD_NS := 0.909
TB_DEPTHS := 8 16 24
# Read bits held at 0 in the BIST run, all in the zero field of an entry, so lookups never see them.
TB_SRAM_FAULTS := 0:1:0:100,2:2:255:86,5:4:31:230,7:4:63:126
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4

.PHONY: sim sim-alt depth-sweep mutant-runs sram-read-check-bad mode-exit mode-exit-bad cases model-test xcheck

# Runs a bench command for each run, keeps its log and passes only when the bench's last line is
# BENCH PASS (the simulator's own closing lines start with "- ").
# tb_runs(command, log folder, runs)
define tb_runs
	@mkdir -p $(2); status=0; \
	for run in $(3); do \
	  args="+test=$${run%%:*}"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}";; bist) args="$$args +sram_fault=$(TB_SRAM_FAULTS)";; esac; \
	  start=$$(date +%s%N); \
	  timeout 300 $(1) $$args +period_ns=$(TB_PERIOD_NS) > $(2)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( $${total:-0} + milliseconds )); \
	  last=$$(grep -v '^- ' $(2)/$$run.log | tail -n 1); \
	  figures=$$(grep '^FIGURE' $(2)/$$run.log | cut -d' ' -f2- | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(2)/$$run.log; then \
	    echo "PASS $$run $$figures($$milliseconds ms)"; \
	  else \
	    echo "FAIL $$run: $$last (log $(2)/$$run.log)"; status=1; \
	  fi; \
	done; echo "all runs $$total ms"; exit $$status
endef

# VERILATOR
$(TB_OUT)/verilator/Vkindersley_tb: $(TB_DEPENDS)
	@mkdir -p $(TB_OUT)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(TB_OUT)/verilator -Itb --top-module kindersley_tb \
	  $(TB_RTL) $(TB_SOURCES) > $(TB_OUT)/verilator.log 2>&1 || (grep -E '%Error' $(TB_OUT)/verilator.log | head -20; exit 1)

sim: $(TB_OUT)/verilator/Vkindersley_tb
	$(call tb_runs,$<,$(TB_OUT)/logs,$(TB_RUNS))

# SECOND SIMULATOR
$(TB_OUT)/files.f: $(TB_DEPENDS)
	@mkdir -p $(TB_OUT)
	@printf '%s\n' $(TB_RTL) $(TB_SOURCES) > $@

sim-alt: $(TB_OUT)/files.f
	$(call tb_runs,$(call sim_run,$(TB_OUT)/alt_cache,$<,kindersley_tb,),$(TB_OUT)/alt_logs,$(TB_RUNS))

# FOUR-STATE RESET CHECK
$(TB_OUT)/xcheck_files.f: $(TB_DEPENDS) tb/xcheck_tb.sv
	@mkdir -p $(TB_OUT)
	@printf '%s\n' $(TB_RTL) tb/kit_cells.sv tb/xcheck_tb.sv > $@

xcheck: $(TB_OUT)/xcheck_files.f
	@timeout 300 $(call sim_run,$(TB_OUT)/xcheck_cache,$<,kindersley_xcheck_tb,+period_ns=$(TB_PERIOD_NS)) > $(TB_OUT)/xcheck.log 2>&1; \
	last=$$(grep -v '^- ' $(TB_OUT)/xcheck.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(TB_OUT)/xcheck.log; then echo "PASS xcheck"; \
	else grep '^BENCH FAIL' $(TB_OUT)/xcheck.log | head -10; echo "FAIL xcheck: $$last (log $(TB_OUT)/xcheck.log)"; exit 1; fi

# QUEUE DEPTH SWEEP
# The bench may not override parameters, so each depth is a copy of the RTL with only the default
# depth changed (the package constant, or the slice's parameter where it holds a number).
depth-sweep: $(TB_DEPENDS)
	@status=0; \
	for depth in $(TB_DEPTHS); do \
	  dir=$(TB_OUT)/depth$$depth; rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl tb tests $$dir/; \
	  sed -i "s/\(localparam int SLICE_QUEUE_DEPTH = \)[0-9][0-9]*/\1$$depth/" $$dir/rtl/common/tlb_pkg.sv; \
	  sed -i "s/\(parameter int QUEUE_DEPTH = \)[0-9][0-9]*/\1$$depth/" $$dir/rtl/slice/tlb_slice.sv; \
	  if ! grep -q "SLICE_QUEUE_DEPTH = $$depth;" $$dir/rtl/common/tlb_pkg.sv \
	     && ! grep -q "parameter int QUEUE_DEPTH = $$depth\b" $$dir/rtl/slice/tlb_slice.sv; then \
	    echo "FAIL depth $$depth: no queue depth default found in the package or the slice"; status=1; continue; fi; \
	  (cd $$dir && $(VERILATOR) $(VERILATOR_FLAGS) --Mdir obj -Itb --top-module kindersley_tb \
	    $(TB_RTL) $(TB_SOURCES) > verilator.log 2>&1) || { echo "FAIL depth $$depth: build failed ($$dir/verilator.log)"; status=1; continue; }; \
	  (cd $$dir && timeout 300 obj/Vkindersley_tb +test=sustained +period_ns=$(TB_PERIOD_NS) > sustained.log 2>&1); \
	  last=$$(grep -v '^- ' $$dir/sustained.log | tail -n 1); \
	  figure=$$(grep '^FIGURE lookups_per_kcycle' $$dir/sustained.log | cut -d' ' -f3); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS depth $$depth lookups_per_kcycle $$figure"; \
	  else echo "FAIL depth $$depth lookups_per_kcycle $$figure: $$last ($$dir/sustained.log)"; status=1; fi; \
	done; exit $$status

# SLICE MUTANT RUNS
# Each patch puts one of the slice's mutants into a copy of the RTL, and the invalidate run must fail on it.
# The spill way patch makes way 0 of the invalidate walker take every high part as equal, and the queue patch
# sets bit 3 of the spill row that queue entry 13 stores.
MUTANT_OUT := $(TB_OUT)/mutants
MUTANT_PATCHES := tests/cases/mutant_spill_way_high.patch tests/cases/mutant_queue_spill_row.patch
MUTANT_RUN := invalidate

mutant-runs: $(TB_DEPENDS) $(MUTANT_PATCHES)
	@status=0; \
	for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(MUTANT_OUT)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  cp -r rtl tb tests $$dir/; \
	  patch -d $$dir -p1 --quiet < $$patch || { echo "FAIL $$name: the patch does not apply to the RTL"; status=1; continue; }; \
	  (cd $$dir && $(VERILATOR) $(VERILATOR_FLAGS) --Mdir obj -Itb --top-module kindersley_tb \
	    $(TB_RTL) $(TB_SOURCES) > verilator.log 2>&1) || { echo "FAIL $$name: build failed ($$dir/verilator.log)"; status=1; continue; }; \
	  (cd $$dir && timeout 300 obj/Vkindersley_tb +test=$(MUTANT_RUN) +period_ns=$(TB_PERIOD_NS) > $(MUTANT_RUN).log 2>&1); \
	  last=$$(grep -v '^- ' $$dir/$(MUTANT_RUN).log | tail -n 1); \
	  first=$$(grep -m 1 '^BENCH FAIL cycle' $$dir/$(MUTANT_RUN).log); \
	  if [ "$$last" = "BENCH PASS" ] || [ -z "$$first" ]; then \
	    echo "FAIL $$name: the $(MUTANT_RUN) run did not fail on a bench check: $$last ($$dir/$(MUTANT_RUN).log)"; status=1; \
	  else echo "PASS $$name: the $(MUTANT_RUN) run failed, $$first"; fi; \
	done; exit $$status

# LATE SRAM READ
# The patch holds the walker's by-address probe one cycle between its read and its write-back, so it takes
# the banks' and spill array's data two edges after reading them. The gated macros keep the row, the
# invalidate still does its work and the bench's own checks pass, so only the SRAM read check can fail it.
SRAM_READ_BAD_OUT := $(BUILD)/tb_sram_check
SRAM_READ_BAD_PATCH := tests/cases/late_sram_read.patch
SRAM_READ_BAD_RUN := invalidate

sram-read-check-bad: $(TB_DEPENDS) $(SRAM_READ_BAD_PATCH)
	@dir=$(SRAM_READ_BAD_OUT)/late_sram_read; rm -rf $$dir; mkdir -p $$dir; \
	cp -r rtl tb tests $$dir/; \
	patch -d $$dir -p1 --quiet < $(SRAM_READ_BAD_PATCH) || { echo "FAIL: the late read patch does not apply to the RTL"; exit 1; }; \
	(cd $$dir && $(VERILATOR) $(VERILATOR_FLAGS) --Mdir obj -Itb --top-module kindersley_tb \
	  $(TB_RTL) $(TB_SOURCES) > verilator.log 2>&1) || { echo "FAIL: build failed ($$dir/verilator.log)"; exit 1; }; \
	(cd $$dir && timeout 300 obj/Vkindersley_tb +test=$(SRAM_READ_BAD_RUN) +period_ns=$(TB_PERIOD_NS) > $(SRAM_READ_BAD_RUN).log 2>&1); \
	log=$$dir/$(SRAM_READ_BAD_RUN).log; \
	first=$$(grep -m 1 '^BENCH FAIL' $$log); \
	if ! echo "$$first" | grep -q 'SRAM read check .*not read on the previous edge'; then \
	  echo "FAIL: the $(SRAM_READ_BAD_RUN) run did not fail first on the SRAM read check: $${first:-no failure} ($$log)"; exit 1; \
	elif grep -q '^BENCH FAIL cycle' $$log; then \
	  echo "FAIL: the bench's own checks failed too, so the run does not show the SRAM read check alone ($$log)"; exit 1; \
	else echo "PASS late_sram_read: the $(SRAM_READ_BAD_RUN) run failed, $$first"; fi

# MODE EXIT
# A bench on the RTL alone that writes a scan pattern's register access into the crossing at a shift
# exit. It passes on its verdict line only.
MODE_EXIT_OUT := $(BUILD)/mode_exit
MODE_EXIT_SOURCES := tb/kit_cells.sv tb/mode_exit_tb.sv

# mode_exit_verdict(log): prints the errors and the verdict, and fails unless the verdict is PASS
define mode_exit_verdict
	verdict=$$(grep '^MODE EXIT ' $(1) | tail -n 1); \
	grep '^error' $(1) | head -10; \
	echo "$${verdict:-MODE EXIT FAIL: no verdict line (log $(1))}"; \
	case "$$verdict" in "MODE EXIT PASS"*) ;; *) exit 1;; esac
endef

$(MODE_EXIT_OUT)/obj/Vmode_exit_tb: $(TB_RTL) $(MODE_EXIT_SOURCES)
	@mkdir -p $(MODE_EXIT_OUT)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(MODE_EXIT_OUT)/obj --top-module mode_exit_tb \
	  $(TB_RTL) $(MODE_EXIT_SOURCES) > $(MODE_EXIT_OUT)/verilator.log 2>&1 || (grep -E '%Error' $(MODE_EXIT_OUT)/verilator.log | head -20; exit 1)

mode-exit: $(MODE_EXIT_OUT)/obj/Vmode_exit_tb
	@timeout 120 $< > $(MODE_EXIT_OUT)/mode_exit.log 2>&1; \
	$(call mode_exit_verdict,$(MODE_EXIT_OUT)/mode_exit.log)

# Each bad copy of the crossing must make the bench fail:
# - no_hold drops the core side's hold from the perform term,
# - no_withdraw withdraws the register side's request on reg_req low only after reg_ack, as a plain
#   four-phase port would,
# - no_ack_gate raises reg_ack without reg_req,
# - ack_held keeps the core side's acknowledge while the hold lasts, so reg_ack falls late.
MODE_EXIT_BAD_OUT := $(BUILD)/mode_exit_bad
MODE_EXIT_CROSSING := rtl/top/reg_port_sync.sv

# mode_exit_bad(name, sed script)
define mode_exit_bad
	dir=$(MODE_EXIT_BAD_OUT)/$(1); rm -rf $$dir; mkdir -p $$dir; \
	cp -r rtl tb $$dir/; \
	sed -i '$(2)' $$dir/$(MODE_EXIT_CROSSING); \
	if cmp -s $(MODE_EXIT_CROSSING) $$dir/$(MODE_EXIT_CROSSING); then \
	  echo "FAIL $(1): the edit did not change $(MODE_EXIT_CROSSING)"; status=1; \
	elif ! (cd $$dir && $(VERILATOR) $(VERILATOR_FLAGS) --Mdir obj --top-module mode_exit_tb \
	    $(TB_RTL) $(MODE_EXIT_SOURCES) > verilator.log 2>&1); then \
	  echo "FAIL $(1): build failed ($$dir/verilator.log)"; status=1; \
	else \
	  (cd $$dir && timeout 120 obj/Vmode_exit_tb > mode_exit.log 2>&1); \
	  verdict=$$(grep '^MODE EXIT ' $$dir/mode_exit.log | tail -n 1); \
	  first=$$(grep -m 1 '^error' $$dir/mode_exit.log); \
	  case "$$verdict" in \
	    "MODE EXIT FAIL"*) echo "PASS $(1): the bench failed, $$verdict"; echo "  $$first";; \
	    *) echo "FAIL $(1): the bench did not fail: $${verdict:-no verdict line} ($$dir/mode_exit.log)"; status=1;; \
	  esac; \
	fi
endef

mode-exit-bad: $(TB_RTL) $(MODE_EXIT_SOURCES)
	@status=0; \
	$(call mode_exit_bad,no_hold,s/ & ~hold_q & core_live/ \& core_live/); \
	$(call mode_exit_bad,no_withdraw,s/if (!reg_req) begin/if (!reg_req \&\& ack_q) begin/); \
	$(call mode_exit_bad,no_ack_gate,s/ & ~ack_q & reg_req;/ \& ~ack_q;/); \
	$(call mode_exit_bad,ack_held,s/end else if (!xfer_req_sync) begin/end else if (!xfer_req_sync \&\& !hold_q) begin/); \
	exit $$status

# CASES AND MODEL
cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/cases/gen_cases.py --out tests/cases
	@git diff --exit-code --stat -- tests/cases && test -z "$$(git status --porcelain -- tests/cases)" \
	  || (echo "tests/cases differs from what gen_cases.py writes"; exit 1)

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model
