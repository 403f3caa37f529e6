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
