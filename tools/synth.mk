# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH := gatesyn tools/synth.tcl -threads $(SYNTH_THREADS)

# The RTL files of a level, in the order its design description gives them.
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in (sorted(glob.glob(pattern)) or [pattern])))' $(1))

SLICE_FILES := $(call design_files,designs/tlb_slice.json)
SLICE_NETLIST := $(SYNTH_DIR)/tlb_slice/tlb_slice.v
SLICE_SDC := constraints/tlb_slice_func.sdc

# The top's netlist is frozen: tools/frozen/kindersley_tlb.v, with the register record of the same run, is the
# synthesis of the frozen RTL (2026-12-23 00:27) that the top's layouts from top-008 on were built from. Synthesized again from the same RTL against later slice views, or against a black box at
# the RTL's port list, the top missed setup by 68 to 90 ps after its clock tree on the paths from its input
# pins into the port clock gates (tools/frozen/README.rst). make synth-top-fresh still runs that synthesis, into
# a folder of its own, for comparison.
TOP_FILES := $(filter-out rtl/slice/%,$(call design_files,design.json))
TOP_NETLIST := $(SYNTH_DIR)/kindersley_tlb/kindersley_tlb.v
TOP_SDC := constraints/kindersley_tlb_func.sdc
TOP_FROZEN := tools/frozen/kindersley_tlb.v tools/frozen/kindersley_tlb.registers.txt
TOP_FRESH := $(SYNTH_DIR)/kindersley_tlb_fresh/kindersley_tlb.v
SLICE_VIEW_LIB := $(BUILD)/flow/tlb_slice/tlb_slice_slow.lib
SLICE_VIEW_LEF := $(BUILD)/flow/tlb_slice/tlb_slice.lef
TOP_SLICE := -box_lib $(SLICE_VIEW_LIB) -box_lef $(SLICE_VIEW_LEF)

.PHONY: synth-slice synth-top synth-top-fresh synth-units
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)
synth-top-fresh: $(TOP_FRESH)
synth-units: $(SYNTH_DIR)/tlb_slice/units.txt $(SYNTH_DIR)/kindersley_tlb/units.txt

# Each netlist is redone when the content of its inputs changes; the stamps stand beside the output folders,
# which each run empties.
$(SYNTH_DIR)/tlb_slice.inputs: $(SLICE_FILES) $(SLICE_SDC) constraints/tlb_slice_core.sdc constraints/common.sdc \
		tools/synth.tcl FORCE
	$(content_stamp)

$(SYNTH_DIR)/kindersley_tlb.inputs: $(TOP_FROZEN) FORCE
	$(content_stamp)

$(SYNTH_DIR)/kindersley_tlb_fresh.inputs: $(TOP_FILES) rtl/slice/tlb_slice.sv $(TOP_SDC) constraints/kindersley_tlb_core.sdc \
		constraints/common.sdc tools/synth.tcl $(SLICE_VIEW_LIB) $(SLICE_VIEW_LEF) FORCE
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
	cp tools/frozen/kindersley_tlb.v $@
	cp tools/frozen/kindersley_tlb.registers.txt $(@D)/registers.txt

$(TOP_FRESH): $(SYNTH_DIR)/kindersley_tlb_fresh.inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) -top kindersley_tlb -out $(@D) -sdc $(TOP_SDC) $(TOP_SLICE) $(TOP_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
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
