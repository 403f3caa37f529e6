# PLACE AND ROUTE
include flow/flow.mk

PNR ?= laypnr
LAYOUT_VIEWER ?= openroad

# One session of the router on a flow script: pnr_run(script, log, threads, extra environment)
pnr_run = FLOW_THREADS=$(3) $(4) $(PNR) -exit $(1) > $(2) 2>&1 || (grep -E "ERROR|Error" $(2) | tail -5; tail -5 $(2); exit 1)

.PHONY: slice-floorplan slice-place slice-views top-floorplan top-place pictures
slice-floorplan: $(SLICE_OUT)/floorplan.odb
slice-place: $(SLICE_OUT)/place.odb $(SLICE_OUT)/place.func.figures $(SLICE_OUT)/place.bist.figures
slice-views: $(SLICE_VIEW_FILES)
top-floorplan: $(TOP_OUT)/floorplan.odb
top-place: $(TOP_OUT)/place.odb $(TOP_OUT)/place.func.figures $(TOP_OUT)/place.bist.figures
pictures: $(IMAGES)

$(SLICE_OUT)/floorplan.odb: $(SLICE_OUT)/floorplan.inputs
	$(call pnr_run,flow/tlb_slice/floorplan.tcl,$(SLICE_OUT)/floorplan.log,$(REPORT_THREADS))

$(SLICE_OUT)/place.odb: $(SLICE_OUT)/place.inputs
	$(call pnr_run,flow/tlb_slice/place.tcl,$(SLICE_OUT)/place.log,$(PLACE_THREADS))

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.inputs
	$(call pnr_run,flow/kindersley_tlb/floorplan.tcl,$(TOP_OUT)/floorplan.log,$(REPORT_THREADS))

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.inputs
	$(call pnr_run,flow/kindersley_tlb/place.tcl,$(TOP_OUT)/place.log,$(PLACE_THREADS))

$(SLICE_OUT)/floorplan.def: $(SLICE_OUT)/floorplan.odb ;
$(SLICE_OUT)/place.def $(SLICE_OUT)/place.figures: $(SLICE_OUT)/place.odb ;
$(TOP_OUT)/floorplan.def: $(TOP_OUT)/floorplan.odb ;
$(TOP_OUT)/place.def $(TOP_OUT)/place.figures: $(TOP_OUT)/place.odb ;

# Timing of a placed level in each mode, one session a mode.
$(FLOW_BUILD)/%/place.func.figures $(FLOW_BUILD)/%/place.bist.figures: $(FLOW_BUILD)/%/place.report.inputs
	$(call pnr_run,flow/common/report.tcl,$(FLOW_BUILD)/$*/report.func.log,$(REPORT_THREADS),FLOW_LEVEL=$* FLOW_STAGE=place FLOW_MODE=func)
	awk '/^Total +[0-9]/ {overflow = $$NF} END {print "overflow", overflow}' $(FLOW_BUILD)/$*/report.func.log \
		>> $(FLOW_BUILD)/$*/place.func.figures
	$(call pnr_run,flow/common/report.tcl,$(FLOW_BUILD)/$*/report.bist.log,$(REPORT_THREADS),FLOW_LEVEL=$* FLOW_STAGE=place FLOW_MODE=bist)

# Slice views for the top, one corner a session.
$(SLICE_VIEW_FILES) &: $(SLICE_OUT)/views.inputs
	$(call pnr_run,flow/tlb_slice/views.tcl,$(SLICE_OUT)/views.slow.log,$(REPORT_THREADS),FLOW_CORNER=slow)
	$(call pnr_run,flow/tlb_slice/views.tcl,$(SLICE_OUT)/views.typical.log,$(REPORT_THREADS),FLOW_CORNER=typical)
	$(call pnr_run,flow/tlb_slice/views.tcl,$(SLICE_OUT)/views.fast.log,$(REPORT_THREADS),FLOW_CORNER=fast)

# PICTURES
doc/images/tlb_slice_placed.png: $(SLICE_OUT)/picture.inputs
	mkdir -p $(@D)
	PICTURE_DEF=$(SLICE_OUT)/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit flow/common/picture.tcl > $(SLICE_OUT)/picture.log 2>&1 </dev/null
	test -s $@

doc/images/kindersley_tlb_placed.png: $(TOP_OUT)/picture.inputs
	mkdir -p $(@D)
	PICTURE_DEF=$(TOP_OUT)/place.def PICTURE_LEFS=$(SLICE_OUT)/tlb_slice.lef PICTURE_PNG=$@ PICTURE_RESOLUTION=1.1 QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit flow/common/picture.tcl > $(TOP_OUT)/picture.log 2>&1 </dev/null
	test -s $@
