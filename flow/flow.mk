# LAYOUT FLOW
ifndef FLOW_MK_INCLUDED
FLOW_MK_INCLUDED := 1

FLOW_BUILD ?= $(BUILD)/flow
SLICE_NETLIST ?= $(BUILD)/synth/tlb_slice/tlb_slice.v
TOP_NETLIST ?= $(BUILD)/synth/kindersley_tlb/kindersley_tlb.v
export FLOW_BUILD SLICE_NETLIST TOP_NETLIST

# Threads for one placement run, and for the shorter report and view sessions.
PLACE_THREADS ?= 8
REPORT_THREADS ?= 4

FLOW_COMMON := flow/common/settings.tcl flow/common/scan.tcl flow/common/pins.tcl
SLICE_SETUP := $(FLOW_COMMON) flow/tlb_slice/setup.tcl
TOP_SETUP := $(FLOW_COMMON) flow/kindersley_tlb/setup.tcl
SLICE_SDC_FILES := constraints/common.sdc constraints/tlb_slice_core.sdc constraints/tlb_slice_func.sdc \
	constraints/tlb_slice_bist.sdc
TOP_SDC_FILES := constraints/common.sdc constraints/kindersley_tlb_core.sdc constraints/kindersley_tlb_func.sdc \
	constraints/kindersley_tlb_bist.sdc

SLICE_OUT := $(FLOW_BUILD)/tlb_slice
TOP_OUT := $(FLOW_BUILD)/kindersley_tlb
SLICE_VIEW_FILES := $(SLICE_OUT)/tlb_slice.lef $(SLICE_OUT)/tlb_slice_slow.lib $(SLICE_OUT)/tlb_slice_typical.lib \
	$(SLICE_OUT)/tlb_slice_fast.lib
IMAGES := doc/images/tlb_slice_placed.png doc/images/kindersley_tlb_placed.png

# Content stamps: a stage's stamp is rewritten only when the content of its inputs changes, so a stage
# reruns on a changed input and never on a file that was only touched.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(SLICE_OUT)/floorplan.inputs: $(SLICE_NETLIST) $(SLICE_SETUP) flow/tlb_slice/floorplan.tcl flow/tlb_slice/pins.tcl \
		flow/tlb_slice/pdn.tcl FORCE
	$(content_stamp)

$(SLICE_OUT)/place.inputs: $(SLICE_OUT)/floorplan.odb $(SLICE_SETUP) flow/tlb_slice/place.tcl $(SLICE_SDC_FILES) FORCE
	$(content_stamp)

$(SLICE_OUT)/views.inputs: $(SLICE_OUT)/place.odb $(SLICE_SETUP) flow/tlb_slice/views.tcl constraints/tlb_slice_views.sdc FORCE
	$(content_stamp)

$(TOP_OUT)/floorplan.inputs: $(TOP_NETLIST) $(SLICE_VIEW_FILES) $(TOP_SETUP) flow/kindersley_tlb/floorplan.tcl \
		flow/kindersley_tlb/pins.tcl flow/kindersley_tlb/pdn.tcl FORCE
	$(content_stamp)

$(TOP_OUT)/place.inputs: $(TOP_OUT)/floorplan.odb $(SLICE_VIEW_FILES) $(TOP_SETUP) flow/kindersley_tlb/place.tcl \
		$(TOP_SDC_FILES) FORCE
	$(content_stamp)

$(SLICE_OUT)/picture.inputs: $(SLICE_OUT)/place.def flow/common/picture.tcl FORCE
	$(content_stamp)

$(TOP_OUT)/picture.inputs: $(TOP_OUT)/place.def $(SLICE_OUT)/tlb_slice.lef flow/common/picture.tcl FORCE
	$(content_stamp)

.PRECIOUS: %/place.report.inputs
%/place.report.inputs: %/place.odb flow/common/report.tcl FORCE
	$(content_stamp)

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad
check-floorplan: check-floorplan-slice check-floorplan-top check-floorplan-bad

check-floorplan-slice: $(SLICE_OUT)/place.def
	$(FLOORPLAN_CHECK) tlb_slice $(SLICE_OUT)/place.def $(SLICE_OUT)/place.figures

check-floorplan-top: $(TOP_OUT)/place.def
	$(FLOORPLAN_CHECK) kindersley_tlb $(TOP_OUT)/place.def $(TOP_OUT)/place.figures

# The committed bad case must fail the check.
check-floorplan-bad:
	@if $(FLOORPLAN_CHECK) tlb_slice tests/cases/floorplan_bad/slice.def tests/cases/floorplan_bad/slice.figures; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
		echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

endif
