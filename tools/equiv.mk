# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# build folder with the reference, the netlist and the hints one level below.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1500
SLICE_PLACED_DB ?= $(BUILD)/flow/tlb_slice/place.odb

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT,\
    $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeram7_64x256.lib
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv-slice equiv-slice-synth

# The slice after global placement, with its scan chains stitched, against the RTL.
equiv-slice: $(SLICE_NETLIST)
	$(MAKE) --no-print-directory equiv-run EQUIV_NAME=tlb_slice_placed EQUIV_INPUT=$(abspath $(SLICE_PLACED_DB))

# The synthesized slice against the RTL, before the flow has run.
equiv-slice-synth: $(SLICE_NETLIST)
	$(MAKE) --no-print-directory equiv-run EQUIV_NAME=tlb_slice_synth EQUIV_INPUT=$(abspath $(SLICE_NETLIST))

.PHONY: equiv-run
equiv-run:
	test -f $(EQUIV_INPUT)
	rm -rf $(EQUIV_DIR)/$(EQUIV_NAME)
	mkdir -p $(EQUIV_DIR)/$(EQUIV_NAME)/reference $(EQUIV_DIR)/$(EQUIV_NAME)/netlist
	gatesyn ref --top tlb_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/$(EQUIV_NAME)/reference/findings.txt \
	    -o $(EQUIV_DIR)/$(EQUIV_NAME)/reference/tlb_slice.v $(SLICE_FILES) > $(EQUIV_DIR)/$(EQUIV_NAME)/reference.log 2>&1
	EQUIV_INPUT=$(EQUIV_INPUT) EQUIV_TOP=tlb_slice EQUIV_OUTPUT=$(EQUIV_DIR)/$(EQUIV_NAME)/netlist/tlb_slice.v \
	    laypnr -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/$(EQUIV_NAME)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/tlb_slice/stages $(EQUIV_DIR)/$(EQUIV_NAME)/hints
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['reference/tlb_slice.v', 'reference/tlb_slice.v.boxes']" \
	    "  - ['netlist/tlb_slice.v', 'reference/tlb_slice.v.boxes']" \
	    "verilog_design1_top: 'tlb_slice'" \
	    "verilog_design2_top: 'tlb_slice'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['hints']" \
	    "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/$(EQUIV_NAME)/job.yaml
	cd $(EQUIV_DIR)/$(EQUIV_NAME) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict|Found difference" run.log; exit $$status

# MUTANT PROOFS
# A survivor of sign-off's mutant check that no pin can show is proved equal to the RTL here. The RTL
# and a copy with the mutant's patch applied are synthesized alike inside a wrapper that keeps the
# core reset rule, and the checker compares the two netlists from a reset. MUTANT_EDGES=1 lifts the
# rule, under which the port output mutant must come back as a difference.
MUTANT_DIR = $(EQUIV_DIR)/mutants
MUTANT_NAMES := output_reset broadcast_reset
MUTANT_EDGES ?= 2
MUTANT_THREADS ?= 6
MUTANT_WALL ?= 1500

# The broadcast mutant stays out of equiv-mutants. It drives the SRAMs during the reset, and the checker
# compares them at their pins, so its proof cannot pass. The broadcast check of the testbench answers it.
MUTANT_PROOFS := output_reset

.PHONY: equiv-mutants $(addprefix equiv-mutant-,$(MUTANT_NAMES))
equiv-mutants:
	status=0; \
	for name in $(MUTANT_PROOFS); do $(MAKE) --no-print-directory equiv-mutant-$$name || status=1; done; \
	exit $$status

# The port output mutant is proved on the units that it lies between. The whole top gave no answer
# within 2,700 s: the checker finds no relation through the kit cell of the core clock select.
equiv-mutant-output_reset: MUTANT_TOP = output_path_rule
equiv-mutant-output_reset: MUTANT_FILES = rtl/common/tlb_pkg.sv rtl/common/clock_gate.sv rtl/common/sync_cell.sv \
    rtl/common/reset_sync.sv rtl/top/reset_control.sv rtl/top/skid_buffer.sv rtl/top/response_crossbar.sv \
    rtl/top/port_output.sv tests/cases/output_path_rule.sv
equiv-mutant-output_reset: MUTANT_BOX =
equiv-mutant-output_reset: MUTANT_CONSTANTS = {test_mode: 0}

# The broadcast mutant reaches into the slices, which are synthesized with the top. The job ends with no
# answer (exit 2) once its budget is spent.
equiv-mutant-broadcast_reset: MUTANT_TOP = kindersley_reset_rule
equiv-mutant-broadcast_reset: MUTANT_FILES = $(call design_files,design.json) tests/cases/reset_rule.sv
equiv-mutant-broadcast_reset: MUTANT_BOX =
equiv-mutant-broadcast_reset: MUTANT_CONSTANTS = {test_mode: 0, scan_en: 0, test_clk: 0}

$(addprefix equiv-mutant-,$(MUTANT_NAMES)): equiv-mutant-%: tests/cases/mutant_%.patch tools/mutant_equiv.yaml
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/source/tests $(MUTANT_DIR)/$*/golden $(MUTANT_DIR)/$*/candidate $(MUTANT_DIR)/$*/boxes
	cp -r rtl $(MUTANT_DIR)/$*/source/
	cp -r tests/cases $(MUTANT_DIR)/$*/source/tests/
	patch -d $(MUTANT_DIR)/$*/source -p1 --quiet < tests/cases/mutant_$*.patch
	gatesyn ref --top $(MUTANT_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(MUTANT_BOX) -G MIN_LOW_EDGES=$(MUTANT_EDGES) \
	    -o $(MUTANT_DIR)/$*/golden/reference.v $(MUTANT_FILES) > $(MUTANT_DIR)/$*/reference.log 2>&1
	cp $(MUTANT_DIR)/$*/golden/reference.v.boxes $(MUTANT_DIR)/$*/boxes/boxes.v
	rm $(MUTANT_DIR)/$*/golden/reference.v*
	for side in golden candidate; do \
	    if [ $$side = golden ]; then files="$(MUTANT_FILES)"; else files="$(addprefix $(MUTANT_DIR)/$*/source/,$(MUTANT_FILES))"; fi; \
	    gatesyn --top $(MUTANT_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(MUTANT_BOX) -G MIN_LOW_EDGES=$(MUTANT_EDGES) \
	        --registers keep --same-polarity --threads $(MUTANT_THREADS) -o $(MUTANT_DIR)/$*/$$side/netlist.v \
	        $$files > $(MUTANT_DIR)/$*/$$side.log 2>&1 || { tail -5 $(MUTANT_DIR)/$*/$$side.log; exit 1; }; \
	done
	cp tools/mutant_equiv.yaml $(MUTANT_DIR)/$*/job.yaml
	printf '%s\n' \
	    "verilog_design1_top: '$(MUTANT_TOP)'" \
	    "verilog_design2_top: '$(MUTANT_TOP)'" \
	    "constants: $(MUTANT_CONSTANTS)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	    "threads: $(MUTANT_THREADS)" \
	    "budget_wall_s: $(MUTANT_WALL)" >> $(MUTANT_DIR)/$*/job.yaml
	cd $(MUTANT_DIR)/$* && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict" run.log; echo "equiv-mutant-$* (MUTANT_EDGES=$(MUTANT_EDGES)): exit $$status"; exit $$status

# The solver alone, for the ECO mapping's proofs of the nets it matches: a CNF file and a proof file; it exits
# 20 when the miter has no solution and 10 with one, printed as v lines.
ECO_SAT := eqcheck sat {cnf} {proof}
