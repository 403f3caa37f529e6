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

FLOW_COMMON := flow/common/settings.tcl flow/common/scan.tcl flow/common/pins.tcl flow/common/spares.tcl
SLICE_SETUP := $(FLOW_COMMON) flow/tlb_slice/setup.tcl
TOP_SETUP := $(FLOW_COMMON) flow/kindersley_tlb/setup.tcl
SLICE_SDC_FILES := constraints/common.sdc constraints/tlb_slice_core.sdc constraints/tlb_slice_func.sdc \
	constraints/tlb_slice_bist.sdc
TOP_SDC_FILES := constraints/common.sdc constraints/kindersley_tlb_core.sdc constraints/kindersley_tlb_func.sdc \
	constraints/kindersley_tlb_bist.sdc
# From the clock tree on, shift mode is timed too.
SLICE_TIMED_SDC_FILES := $(SLICE_SDC_FILES) constraints/tlb_slice_shift.sdc
TOP_TIMED_SDC_FILES := $(TOP_SDC_FILES) constraints/kindersley_tlb_shift.sdc

SLICE_OUT := $(FLOW_BUILD)/tlb_slice
TOP_OUT := $(FLOW_BUILD)/kindersley_tlb

# Hand-off folders. The slice's views are written on the parasitics of the hand-off, which sign-off's
# extractor makes, so the top is built and checked on the same delays as flat timing.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_DIR := $(HANDOFF)
export HANDOFF_DIR
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
SLICE_HANDOFF := $(HANDOFF)/tlb_slice
TOP_HANDOFF := $(HANDOFF)/kindersley_tlb
SLICE_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_HANDOFF)/tlb_slice_$(corner).spef)
TOP_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/kindersley_tlb_$(corner).spef)
SLICE_VIEW_FILES := $(SLICE_OUT)/tlb_slice.lef $(SLICE_OUT)/tlb_slice_slow.lib $(SLICE_OUT)/tlb_slice_typical.lib \
	$(SLICE_OUT)/tlb_slice_fast.lib $(SLICE_OUT)/tlb_slice_slow.clock $(SLICE_OUT)/tlb_slice_typical.clock \
	$(SLICE_OUT)/tlb_slice_fast.clock
IMAGES := doc/images/tlb_slice_placed.png doc/images/kindersley_tlb_placed.png \
	doc/images/tlb_slice_routed.png doc/images/kindersley_tlb_routed.png

# Threads of one clock tree, routing or final session; the slice and the top may run side by side.
ROUTE_THREADS ?= 6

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

$(SLICE_OUT)/cts.inputs: $(SLICE_OUT)/place.odb $(SLICE_SETUP) flow/tlb_slice/cts.tcl flow/common/clock_power.tcl \
		flow/common/scan_order.tcl $(SLICE_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(SLICE_OUT)/route.inputs: $(SLICE_OUT)/cts.odb $(SLICE_SETUP) flow/tlb_slice/route.tcl $(SLICE_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(SLICE_OUT)/eco.inputs: $(SLICE_OUT)/route.odb $(SLICE_OUT)/route_signoff.spef $(SLICE_SETUP) flow/tlb_slice/eco.tcl \
		$(SLICE_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(SLICE_OUT)/final.inputs: $(SLICE_OUT)/eco.odb $(SLICE_SETUP) flow/tlb_slice/final.tcl FORCE
	$(content_stamp)

$(SLICE_OUT)/views.inputs: $(SLICE_OUT)/final.odb $(SLICE_HANDOFF_SPEF) $(SLICE_SETUP) flow/tlb_slice/views.tcl \
		flow/common/clock_sinks.tcl constraints/tlb_slice_views.sdc FORCE
	$(content_stamp)

$(TOP_OUT)/floorplan.inputs: $(TOP_NETLIST) $(SLICE_VIEW_FILES) $(TOP_SETUP) flow/kindersley_tlb/floorplan.tcl \
		flow/kindersley_tlb/pins.tcl flow/kindersley_tlb/pdn.tcl FORCE
	$(content_stamp)

$(TOP_OUT)/place.inputs: $(TOP_OUT)/floorplan.odb $(SLICE_VIEW_FILES) $(TOP_SETUP) flow/kindersley_tlb/place.tcl \
		$(TOP_SDC_FILES) FORCE
	$(content_stamp)

# Copies of the slice's slow and fast views for the top's tree builder, whose clock tree latency is the slice's
# mean register arrival in place of its latest register's (doc/plan.rst, Clocking).
SLICE_TREE_VIEWS := $(TOP_OUT)/tlb_slice_slow_tree.lib $(TOP_OUT)/tlb_slice_fast_tree.lib

$(TOP_OUT)/tlb_slice_%_tree.lib: $(SLICE_OUT)/tlb_slice_%.lib $(SLICE_OUT)/tlb_slice_%.clock scripts/tree_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/tree_liberty.py --liberty $< --sinks $(word 2,$^) --out $@

$(TOP_OUT)/cts.inputs: $(TOP_OUT)/place.odb $(SLICE_VIEW_FILES) $(SLICE_TREE_VIEWS) $(TOP_SETUP) flow/kindersley_tlb/cts.tcl \
		flow/common/clock_power.tcl \
		flow/common/scan_order.tcl \
		$(TOP_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(TOP_OUT)/route.inputs: $(TOP_OUT)/cts.odb $(SLICE_VIEW_FILES) $(TOP_SETUP) flow/kindersley_tlb/route.tcl \
		$(TOP_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(TOP_OUT)/eco.inputs: $(TOP_OUT)/route.odb $(TOP_OUT)/route_signoff.spef $(SLICE_VIEW_FILES) $(TOP_SETUP) \
		flow/kindersley_tlb/eco.tcl \
		flow/common/clock_sinks.tcl $(TOP_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(TOP_OUT)/final.inputs: $(TOP_OUT)/eco.odb $(SLICE_VIEW_FILES) $(TOP_SETUP) flow/kindersley_tlb/final.tcl FORCE
	$(content_stamp)

$(SLICE_OUT)/picture.inputs: $(SLICE_OUT)/place.def flow/common/picture.tcl FORCE
	$(content_stamp)

$(TOP_OUT)/picture.inputs: $(TOP_OUT)/place.def $(SLICE_OUT)/tlb_slice.lef flow/common/picture.tcl FORCE
	$(content_stamp)

$(SLICE_OUT)/routed_picture.inputs: $(SLICE_OUT)/final.def flow/common/picture.tcl FORCE
	$(content_stamp)

$(TOP_OUT)/routed_picture.inputs: $(TOP_OUT)/final.def $(SLICE_OUT)/tlb_slice.lef flow/common/picture.tcl FORCE
	$(content_stamp)

# GDS
# KLayout streams each level's final DEF with the kit's cell layouts; the top takes the slice's GDS as the
# layout of its eight slices. The kit has no drawn SRAMs, so they stay abstract cells.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef
KIT_GDS := $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON ?= $(PYTHON_EXE)
merge_gds = $(GDS_PYTHON) scripts/merge_gds.py --tech $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(2)) \
	$(addprefix --gds ,$(KIT_GDS) $(3)) --empty 'fakeram*' --def $(1) --out $@

$(SLICE_OUT)/gds.inputs: $(SLICE_OUT)/final.def scripts/merge_gds.py FORCE
	$(content_stamp)

$(TOP_OUT)/gds.inputs: $(TOP_OUT)/final.def $(SLICE_OUT)/final.gds $(SLICE_OUT)/tlb_slice.lef scripts/merge_gds.py FORCE
	$(content_stamp)

$(SLICE_OUT)/final.gds: $(SLICE_OUT)/gds.inputs
	$(call merge_gds,$(SLICE_OUT)/final.def) > $(SLICE_OUT)/gds.log 2>&1 || (tail -5 $(SLICE_OUT)/gds.log; exit 1)

$(TOP_OUT)/final.gds: $(TOP_OUT)/gds.inputs
	$(call merge_gds,$(TOP_OUT)/final.def,$(SLICE_OUT)/tlb_slice.lef,$(SLICE_OUT)/final.gds) > $(TOP_OUT)/gds.log 2>&1 \
		|| (tail -5 $(TOP_OUT)/gds.log; exit 1)

# HAND-OFF SESSIONS
# Parasitics of each level at every corner, the clock arrivals that the hand-off constraints count their port
# budgets from, and the top's timing views and abstract; each session reruns when the content of its inputs
# changes.

$(SLICE_OUT)/handoff/parasitics.inputs: $(SLICE_OUT)/final.def $(SLICE_SETUP) flow/common/parasitics.tcl FORCE
	$(content_stamp)

$(TOP_OUT)/handoff/parasitics.inputs: $(TOP_OUT)/final.def $(SLICE_OUT)/tlb_slice.lef $(TOP_SETUP) \
		flow/common/parasitics.tcl FORCE
	$(content_stamp)

$(SLICE_OUT)/handoff/arrival.inputs: $(SLICE_OUT)/handoff/final.odb $(SLICE_HANDOFF_SPEF) $(SLICE_SETUP) \
		flow/common/clock_arrival.tcl $(SLICE_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(TOP_OUT)/handoff/arrival.inputs: $(TOP_OUT)/handoff/final.odb $(TOP_HANDOFF_SPEF) $(SLICE_VIEW_FILES) $(TOP_SETUP) \
		flow/common/clock_arrival.tcl $(TOP_TIMED_SDC_FILES) FORCE
	$(content_stamp)

$(TOP_OUT)/handoff/views.inputs: $(TOP_OUT)/final.odb $(TOP_HANDOFF_SPEF) $(SLICE_VIEW_FILES) $(TOP_SETUP) \
		flow/kindersley_tlb/views.tcl constraints/kindersley_tlb_views.sdc FORCE
	$(content_stamp)

$(TOP_OUT)/handoff/abstract.inputs: $(TOP_OUT)/final.odb $(TOP_SETUP) flow/kindersley_tlb/abstract.tcl FORCE
	$(content_stamp)

.PRECIOUS: %/place.report.inputs
%/place.report.inputs: %/place.odb flow/common/report.tcl FORCE
	$(content_stamp)

# FLOORPLAN AND SCAN CHECK
# The cell LEFs give the check each cell's size and pin directions, for the spare cells' reach and ties.
FLOORPLAN_LEFS := $(addprefix --lef ,$(KIT_LEFS))
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_LEFS)

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad check-floorplan-spares-bad
check-floorplan: check-floorplan-slice check-floorplan-top check-floorplan-bad

check-floorplan-slice: $(SLICE_OUT)/place.def
	$(FLOORPLAN_CHECK) tlb_slice $(SLICE_OUT)/place.def $(SLICE_OUT)/place.figures

check-floorplan-top: $(TOP_OUT)/place.def
	$(FLOORPLAN_CHECK) kindersley_tlb $(TOP_OUT)/place.def $(TOP_OUT)/place.figures

# The committed bad case must fail the check, and so must the placed slice with one spare cluster taken out.
check-floorplan-bad: check-floorplan-spares-bad
	@if $(FLOORPLAN_CHECK) tlb_slice tests/cases/floorplan_bad/slice.def tests/cases/floorplan_bad/slice.figures; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
		echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

SPARES_BAD := $(SLICE_OUT)/spares_bad
check-floorplan-spares-bad: $(SLICE_OUT)/place.def
	@mkdir -p $(SPARES_BAD)
	$(PYTHON) scripts/drop_spare_cluster.py tlb_slice $(SLICE_OUT)/place.def $(SPARES_BAD)/place.def $(FLOORPLAN_LEFS)
	@if $(FLOORPLAN_CHECK) tlb_slice $(SPARES_BAD)/place.def $(SLICE_OUT)/place.figures > $(SPARES_BAD)/check.log; then \
		echo "check_floorplan passed a slice with a spare cluster missing"; exit 1; \
	elif ! grep -q '^MISS  every flop and logic cell has each spare kind' $(SPARES_BAD)/check.log; then \
		cat $(SPARES_BAD)/check.log; echo "check_floorplan failed the slice without a spare cluster, but not on the reach"; exit 1; \
	else \
		grep '^MISS' $(SPARES_BAD)/check.log; \
		echo "check_floorplan rejected the slice with a spare cluster missing, as it must"; \
	fi

endif
