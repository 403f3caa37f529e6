# PLACE AND ROUTE
include flow/flow.mk

PNR ?= laypnr
LAYOUT_VIEWER ?= openroad

# One session of the router on a flow script: pnr_run(script, log, threads, extra environment)
# Hold repair pads only the ends that miss its margin (laypnr's own option; the flow reads it as HOLD_REPAIR_OPTIONS).
PNR_HOLD_REPAIR_OPTIONS ?= -hold_missed_only
pnr_run = FLOW_THREADS=$(3) HOLD_REPAIR_OPTIONS="$(PNR_HOLD_REPAIR_OPTIONS)" $(4) $(PNR) -exit $(1) > $(2) 2>&1 \
	|| (grep -E "ERROR|Error" $(2) | tail -5; tail -5 $(2); exit 1)

.PHONY: slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-views top-floorplan top-place \
	top-cts top-route top-eco top-final pictures
slice-floorplan: $(SLICE_OUT)/floorplan.odb
slice-place: $(SLICE_OUT)/place.odb $(SLICE_OUT)/place.func.figures $(SLICE_OUT)/place.bist.figures
slice-cts: $(SLICE_OUT)/cts.odb
slice-route: $(SLICE_OUT)/route.odb
slice-eco: $(SLICE_OUT)/eco.odb
slice-final: $(SLICE_OUT)/final.odb $(SLICE_VIEW_FILES) $(SLICE_OUT)/final.gds
slice-views: $(SLICE_VIEW_FILES)
top-floorplan: $(TOP_OUT)/floorplan.odb
top-place: $(TOP_OUT)/place.odb $(TOP_OUT)/place.func.figures $(TOP_OUT)/place.bist.figures
top-cts: $(TOP_OUT)/cts.odb
top-route: $(TOP_OUT)/route.odb
top-eco: $(TOP_OUT)/eco.odb
top-final: $(TOP_OUT)/final.odb $(TOP_OUT)/final.gds
pictures: $(IMAGES)

$(SLICE_OUT)/floorplan.odb: $(SLICE_OUT)/floorplan.inputs
	$(call pnr_run,flow/tlb_slice/floorplan.tcl,$(SLICE_OUT)/floorplan.log,$(REPORT_THREADS))

$(SLICE_OUT)/place.odb: $(SLICE_OUT)/place.inputs
	$(call pnr_run,flow/tlb_slice/place.tcl,$(SLICE_OUT)/place.log,$(PLACE_THREADS))

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.inputs
	$(call pnr_run,flow/kindersley_tlb/floorplan.tcl,$(TOP_OUT)/floorplan.log,$(REPORT_THREADS))

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.inputs
	$(call pnr_run,flow/kindersley_tlb/place.tcl,$(TOP_OUT)/place.log,$(PLACE_THREADS))

$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/cts.inputs
	$(call pnr_run,flow/$*/cts.tcl,$(FLOW_BUILD)/$*/cts.log,$(ROUTE_THREADS))

$(FLOW_BUILD)/%/route.odb: $(FLOW_BUILD)/%/route.inputs
	$(call pnr_run,flow/$*/route.tcl,$(FLOW_BUILD)/$*/route.log,$(ROUTE_THREADS))

$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/eco.inputs
	$(call pnr_run,flow/$*/eco.tcl,$(FLOW_BUILD)/$*/eco.log,$(ROUTE_THREADS))

$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/final.inputs
	$(call pnr_run,flow/$*/final.tcl,$(FLOW_BUILD)/$*/final.log,$(ROUTE_THREADS))

$(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.v $(FLOW_BUILD)/%/final.spef: $(FLOW_BUILD)/%/final.odb ;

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

doc/images/tlb_slice_routed.png: $(SLICE_OUT)/routed_picture.inputs
	mkdir -p $(@D)
	PICTURE_DEF=$(SLICE_OUT)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit flow/common/picture.tcl > $(SLICE_OUT)/routed_picture.log 2>&1 </dev/null
	test -s $@

doc/images/kindersley_tlb_routed.png: $(TOP_OUT)/routed_picture.inputs
	mkdir -p $(@D)
	PICTURE_DEF=$(TOP_OUT)/final.def PICTURE_LEFS=$(SLICE_OUT)/tlb_slice.lef PICTURE_PNG=$@ PICTURE_RESOLUTION=1.1 QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit flow/common/picture.tcl > $(TOP_OUT)/routed_picture.log 2>&1 </dev/null
	test -s $@

doc/images/kindersley_tlb_placed.png: $(TOP_OUT)/picture.inputs
	mkdir -p $(@D)
	PICTURE_DEF=$(TOP_OUT)/place.def PICTURE_LEFS=$(SLICE_OUT)/tlb_slice.lef PICTURE_PNG=$@ PICTURE_RESOLUTION=1.1 QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit flow/common/picture.tcl > $(TOP_OUT)/picture.log 2>&1 </dev/null
	test -s $@

# HAND-OFF SESSIONS
# One thread a session, so that make -j HANDOFF_JOBS bounds the threads. The parasitics and the clock arrivals
# of the hand-off constraints come from the open extractor and timer that sign-off runs, so that the views
# carry what the block was signed off with: the router's own extraction reads the slice's nets 7% higher.
OPENROAD ?= openroad
HANDOFF_THREADS ?= 1
openroad_run = FLOW_THREADS=$(3) $(4) $(OPENROAD) -no_init -no_splash -threads $(3) -exit $(1) > $(2) 2>&1 </dev/null \
	|| (grep -E "ERROR|Error" $(2) | tail -5; tail -5 $(2); exit 1)
# The mode and corner of a stem such as func_slow.
handoff_mode = FLOW_MODE=$(word 1,$(subst _, ,$(1))) FLOW_CORNER=$(word 2,$(subst _, ,$(1)))

# Sign-off's extraction of the routed layout, which the ECO times on.
$(FLOW_BUILD)/%/route_signoff.spef: $(FLOW_BUILD)/%/route.odb flow/common/parasitics.tcl
	$(call openroad_run,flow/common/parasitics.tcl,$(FLOW_BUILD)/$*/route_signoff.log,$(REPORT_THREADS),FLOW_LEVEL=$* FLOW_STAGE=route)

$(SLICE_HANDOFF_SPEF) $(SLICE_OUT)/handoff/final.odb &: $(SLICE_OUT)/handoff/parasitics.inputs
	mkdir -p $(SLICE_HANDOFF)
	$(call openroad_run,flow/common/parasitics.tcl,$(SLICE_OUT)/handoff/parasitics.log,$(HANDOFF_THREADS),FLOW_LEVEL=tlb_slice)

$(TOP_HANDOFF_SPEF) $(TOP_OUT)/handoff/final.odb &: $(TOP_OUT)/handoff/parasitics.inputs
	mkdir -p $(TOP_HANDOFF)
	$(call openroad_run,flow/common/parasitics.tcl,$(TOP_OUT)/handoff/parasitics.log,$(HANDOFF_THREADS),FLOW_LEVEL=kindersley_tlb)

$(SLICE_OUT)/handoff/%.arrival: $(SLICE_OUT)/handoff/arrival.inputs
	$(call openroad_run,flow/common/clock_arrival.tcl,$(SLICE_OUT)/handoff/$*.log,$(HANDOFF_THREADS),FLOW_LEVEL=tlb_slice $(call handoff_mode,$*))

$(TOP_OUT)/handoff/%.arrival: $(TOP_OUT)/handoff/arrival.inputs
	$(call openroad_run,flow/common/clock_arrival.tcl,$(TOP_OUT)/handoff/$*.log,$(HANDOFF_THREADS),FLOW_LEVEL=kindersley_tlb $(call handoff_mode,$*))

# The top's timing views, one corner a session, and its abstract.
$(TOP_HANDOFF)/kindersley_tlb_%.lib: $(TOP_OUT)/handoff/views.inputs
	$(call pnr_run,flow/kindersley_tlb/views.tcl,$(TOP_OUT)/handoff/views.$*.log,$(HANDOFF_THREADS),FLOW_CORNER=$*)

$(TOP_HANDOFF)/kindersley_tlb.lef: $(TOP_OUT)/handoff/abstract.inputs
	$(call pnr_run,flow/kindersley_tlb/abstract.tcl,$(TOP_OUT)/handoff/abstract.log,$(HANDOFF_THREADS))
