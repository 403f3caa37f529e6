# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH := gatesyn tools/synth.tcl -threads $(SYNTH_THREADS)

# The RTL files of a level, in the order its design description gives them.
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in (sorted(glob.glob(pattern)) or [pattern])))' $(1))

SLICE_FILES := $(call design_files,designs/tlb_slice.json)
SLICE_NETLIST := $(SYNTH_DIR)/tlb_slice/tlb_slice.v
SLICE_SDC := constraints/tlb_slice_func.sdc

# The top is synthesized with each slice as a black box at the ports of its RTL, so its netlist depends on
# the committed files alone and CI and the layout read the same one. The slice's timing views enter at
# placement. The tree clocks the top's port gates 50 to 136 ps ahead of the registers behind them, and up to
# 90 ps ahead of the register whose arrival the port budgets count from (top-017): that lead is charged to
# every gating check, or the enables from the input pins miss after the tree (runs/top_003.rst).
TOP_FILES := $(filter-out rtl/slice/%,$(call design_files,design.json))
TOP_NETLIST := $(SYNTH_DIR)/kindersley_tlb/kindersley_tlb.v
TOP_SDC := constraints/kindersley_tlb_func.sdc
TOP_GATE_LEAD := 90
TOP_SLICE := -box tlb_slice rtl/slice/tlb_slice.sv

.PHONY: synth-slice synth-top synth-units
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)
synth-units: $(SYNTH_DIR)/tlb_slice/units.txt $(SYNTH_DIR)/kindersley_tlb/units.txt

# Each netlist is redone when the content of its inputs changes; the stamps stand beside the output folders,
# which each run empties.
$(SYNTH_DIR)/tlb_slice.inputs: $(SLICE_FILES) $(SLICE_SDC) constraints/tlb_slice_core.sdc constraints/common.sdc \
		tools/synth.tcl FORCE
	$(content_stamp)

$(SYNTH_DIR)/kindersley_tlb.inputs: $(TOP_FILES) rtl/slice/tlb_slice.sv $(TOP_SDC) constraints/kindersley_tlb_core.sdc \
		constraints/common.sdc tools/synth.tcl tools/synth.mk FORCE
	$(content_stamp)

$(SLICE_NETLIST): $(SYNTH_DIR)/tlb_slice.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) -top tlb_slice -out $(@D) -sdc $(SLICE_SDC) $(SLICE_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(@D)/synth.log
	cat $(@D)/vt.txt

$(TOP_NETLIST): $(SYNTH_DIR)/kindersley_tlb.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) -top kindersley_tlb -out $(@D) -sdc $(TOP_SDC) -gate_lead $(TOP_GATE_LEAD) $(TOP_SLICE) $(TOP_FILES) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(@D)/synth.log
	cat $(@D)/vt.txt

# CELLS BY UNIT
$(SYNTH_DIR)/tlb_slice/units.txt: $(SLICE_NETLIST) scripts/cells_by_unit.py
	$(SYNTH) -units -top tlb_slice -out $(@D)/units -sdc $(SLICE_SDC) $(SLICE_FILES) > $(@D)/units.log 2>&1 || (tail -20 $(@D)/units.log; exit 1)
	$(PYTHON) scripts/cells_by_unit.py $(@D)/units/tlb_slice.v --top tlb_slice > $@
	cat $@

$(SYNTH_DIR)/kindersley_tlb/units.txt: $(TOP_NETLIST) scripts/cells_by_unit.py
	$(SYNTH) -units -top kindersley_tlb -out $(@D)/units -sdc $(TOP_SDC) $(TOP_SLICE) $(TOP_FILES) > $(@D)/units.log 2>&1 || (tail -20 $(@D)/units.log; exit 1)
	$(PYTHON) scripts/cells_by_unit.py $(@D)/units/kindersley_tlb.v --top kindersley_tlb > $@
	cat $@

# RELEASE 1.4 ECO NETLISTS
# The patched copy under the ECO build folder, synthesized by the frozen script with the frozen constraints,
# is what the ECO maps onto spare cells and what the ECO configurations' equivalence check compares with.
ECO_BUILD ?= $(BUILD)/eco
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SLICE_NETLIST := $(ECO_SYNTH_DIR)/tlb_slice/tlb_slice.v
ECO_TOP_NETLIST := $(ECO_SYNTH_DIR)/kindersley_tlb/kindersley_tlb.v
eco_files = $(addprefix $(ECO_BUILD)/src/,$(1))

.PHONY: eco-synth eco-synth-slice eco-synth-top
eco-synth: eco-synth-slice eco-synth-top
eco-synth-slice: $(ECO_SLICE_NETLIST)
eco-synth-top: $(ECO_TOP_NETLIST)

$(ECO_SYNTH_DIR)/tlb_slice.inputs: $(ECO_BUILD)/src/applied $(SLICE_SDC) constraints/tlb_slice_core.sdc \
		constraints/common.sdc tools/synth.tcl FORCE
	$(content_stamp)

$(ECO_SYNTH_DIR)/kindersley_tlb.inputs: $(ECO_BUILD)/src/applied $(TOP_SDC) constraints/kindersley_tlb_core.sdc \
		constraints/common.sdc tools/synth.tcl tools/synth.mk FORCE
	$(content_stamp)

$(ECO_SLICE_NETLIST): $(ECO_SYNTH_DIR)/tlb_slice.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) -top tlb_slice -out $(@D) -sdc $(SLICE_SDC) $(call eco_files,$(SLICE_FILES)) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(@D)/synth.log

$(ECO_TOP_NETLIST): $(ECO_SYNTH_DIR)/kindersley_tlb.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) -top kindersley_tlb -out $(@D) -sdc $(TOP_SDC) -gate_lead $(TOP_GATE_LEAD) \
		-box tlb_slice $(call eco_files,rtl/slice/tlb_slice.sv) $(call eco_files,$(TOP_FILES)) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(@D)/synth.log

# The ECO patch onto the spare masters alone: the mapping script fills in the library, the patch, the netlist
# and the log.
ECO_PATCH_MAP := gatesyn --top eco_patch --lib {library} -o {output} {input} > {log} 2>&1
