# RELEASE 1.4 ECO SOURCES
# The frozen tree stays as release 1.3 has it. The ECO's RTL, testbench and model changes are patches applied
# in name order to a copy of the tracked files, and every target of the copy runs there as in the tree itself.
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TRACKED = $(shell git ls-files rtl tb model formal tests designs design.json)

.PHONY: eco-source eco-sim eco-model-test

$(ECO_BUILD)/source.inputs: $(ECO_PATCHES) $(ECO_TRACKED) FORCE
	$(content_stamp)

# A patch that no longer applies exactly (no fuzz, no offset beyond its context) stops the build.
$(ECO_SRC)/applied: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files | grep -v '^eco/' | tar -cf - -T - | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 -F0 -N -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-source: $(ECO_SRC)/applied

eco-sim: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) --no-print-directory sim BUILD=$(abspath $(ECO_BUILD))/sim

eco-model-test: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) --no-print-directory model-test BUILD=$(abspath $(ECO_BUILD))/sim

# ECO START
# Each level's ECO starts from its routed layout of release 1.3 as make rebuilds it. Its instances (name, master,
# location, orientation) must give the digests that were taken on the release build of 5a96491.
ECO_START_DEFS = $(FLOW_BUILD)/tlb_slice/final.def $(FLOW_BUILD)/kindersley_tlb/final.def
eco_start_check = for def in $(1); do $(PYTHON) scripts/layout_digest.py $$def || exit 1; done > $(2) \
	&& grep -v '^\#' eco/start_digest.txt | diff - $(2)

.PHONY: eco-start-digest eco-start-digest-bad

eco-start-digest:
	@mkdir -p $(ECO_BUILD)
	@$(call eco_start_check,$(ECO_START_DEFS),$(ECO_BUILD)/start_digest.txt) \
		|| { echo "the ECO's start is not release 1.3's layout (eco/start_digest.txt)"; exit 1; }
	@cat $(ECO_BUILD)/start_digest.txt
	@echo "the ECO's start is release 1.3's layout"

# The bad copy moves the slice's first placed cell that is not a filler by one site. Both digests must still be
# written, so that the check fails on the difference and not on a file it could not read.
ECO_DIGEST_BAD := $(ECO_BUILD)/start_digest_bad
eco-start-digest-bad:
	@mkdir -p $(ECO_DIGEST_BAD)
	@awk '/^ROW / && !step { for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
		/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !moved && step && / PLACED \( / && $$2 !~ /^(FILLER|TAP)/ { \
			for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; moved = 1; break } \
			print "moved " $$2 " by " step > "/dev/stderr" } \
		{ print } END { exit !moved }' $(FLOW_BUILD)/tlb_slice/final.def > $(ECO_DIGEST_BAD)/final.def
	@if $(call eco_start_check,$(ECO_DIGEST_BAD)/final.def $(FLOW_BUILD)/kindersley_tlb/final.def,$(ECO_DIGEST_BAD)/digest.txt); then \
		echo "the start digest passed a slice with a moved cell"; exit 1; fi
	@test "$$(wc -l < $(ECO_DIGEST_BAD)/digest.txt)" = 2 || { echo "the start digest could not read the bad copy"; exit 1; }
	@echo "the start digest rejected a slice with one cell moved by one site, as it must"

# FROZEN TREE
# Release 1.3's RTL, testbench, model, constraints, flow scripts and sign-off configurations stay as they are,
# so that make rebuilds its layout. Flow files added since then are the ECO's own.
ECO_FROZEN_COMMIT ?= 5a96491
ECO_FROZEN_PATHS := rtl tb model constraints signoff/tlb_slice.toml signoff/kindersley_tlb.toml
eco_frozen_diff = git diff --quiet $(1) -- $(ECO_FROZEN_PATHS) && git diff --quiet --diff-filter=a $(1) -- flow

.PHONY: eco-frozen-check eco-frozen-check-bad

eco-frozen-check:
	@$(call eco_frozen_diff,$(ECO_FROZEN_COMMIT)) || { \
		git diff --stat $(ECO_FROZEN_COMMIT) -- $(ECO_FROZEN_PATHS); \
		git diff --stat --diff-filter=a $(ECO_FROZEN_COMMIT) -- flow; \
		echo "the frozen tree differs from release 1.3 ($(ECO_FROZEN_COMMIT))"; exit 1; }
	@echo "the frozen tree is release 1.3's ($(ECO_FROZEN_COMMIT))"

# The parent of release 1.3's last RTL change differs from it in rtl/. git diff exits with 1 on a difference and
# with 128 when it cannot compare, so only 1 counts as a rejection.
eco-frozen-check-bad:
	@rtl_change=$$(git log -1 --format=%h $(ECO_FROZEN_COMMIT) -- rtl) && test -n "$$rtl_change" \
		|| { echo "no RTL change found up to $(ECO_FROZEN_COMMIT)"; exit 1; }; \
	$(call eco_frozen_diff,$$rtl_change~1); status=$$?; \
	git diff --stat $$rtl_change~1 -- rtl; \
	test $$status = 1 || { echo "the frozen check gave $$status against $$rtl_change~1, not a difference"; exit 1; }; \
	echo "the frozen check rejected $$rtl_change~1, whose rtl/ differs, as it must"

# ECO SIGN-OFF IN CI
# The ECO configurations read the patched copy at build/eco/src, so a copy elsewhere would leave them on a stale
# one. The run therefore needs the default BUILD of a checkout.
.PHONY: eco-design-bench
eco-design-bench:
	@test "$(ECO_SRC)" = build/eco/src \
		|| { echo "the ECO configurations read build/eco/src, not $(ECO_SRC): run with BUILD=build"; exit 1; }
	$(MAKE) --no-print-directory eco-source
	$(call design_bench,tlb_slice_eco kindersley_tlb_eco)

# ECO STAGES
# Each level's ECO starts from its routed database of release 1.3 as make rebuilds it under $(BUILD)/flow and
# writes its result to the same place under $(ECO_FLOW), where the frozen flow's view, hand-off and GDS rules
# then run unchanged with FLOW_BUILD set to $(ECO_FLOW). The slice's ECO comes first, since the top's reads the
# slice ECO's views.
ECO_FLOW := $(BUILD)/flow_eco
ECO_START_FLOW := $(BUILD)/flow
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CELL_LIBERTY := --liberty "$(ECO_KIT_LIB)/asap7sc7p5t_*_[LS]*VT_SS_*.lib*" --liberty "$(ECO_KIT_LIB)/asap7sc7p5t_SEQ_*VT_SS_*.lib"
ECO_MACRO_LEFS := --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
ECO_SPARE_MASTERS := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L \
	AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L
# Reset stages and mode pins lean to their working levels in most of the random vectors, so that changes
# behind them show; every vector still counts, and the equivalence check proves the result.
ECO_SLICE_MAP_OPTIONS := --bias "reset_stage*=1" --bias "rst_n=1" --bias "mbist_mode=0"
ECO_TOP_MAP_OPTIONS := --bias "u_reset_control.*=1" --bias "rst_n=1" --bias "reg_rst_n=1" --bias "mbist_mode=0" \
	--lef $(ECO_FLOW)/tlb_slice/tlb_slice.lef
ECO_MAP_WIDTH ?= 32768
ECO_SUBMAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF)

.PHONY: eco-slice eco-top eco-layouts

$(ECO_FLOW)/spare.lib: scripts/spare_liberty.py
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_liberty.py $(foreach group,INVBUF SIMPLE AO OA,--liberty "$(ECO_KIT_LIB)/asap7sc7p5t_$(group)_LVT_SS_*") \
		$(addprefix --cell ,$(ECO_SPARE_MASTERS)) --out $@

# The start: release 1.3's database, its unused spares and every instance's centre.
$(ECO_FLOW)/%/start/spares.txt $(ECO_FLOW)/%/start/places.txt &: $(ECO_START_FLOW)/%/final.odb flow/common/eco_start.tcl
	mkdir -p $(ECO_FLOW)/$*/start
	$(PYTHON) scripts/layout_digest.py $(ECO_START_FLOW)/$*/final.def > $(ECO_FLOW)/$*/start/digest.txt
	grep -qxF "$$(cat $(ECO_FLOW)/$*/start/digest.txt)" eco/start_digest.txt \
		|| { echo "the ECO's start of $* is not release 1.3's layout (eco/start_digest.txt)"; exit 1; }
	$(call pnr_run,flow/common/eco_start.tcl,$(ECO_FLOW)/$*/start/start.log,$(REPORT_THREADS),FLOW_LEVEL=$* FLOW_BUILD=$(ECO_START_FLOW) ECO_DIR=$(ECO_FLOW)/$*/start)

eco_map = $(PYTHON) scripts/eco_map.py --width $(ECO_MAP_WIDTH) --frozen $(ECO_START_FLOW)/$(1)/final.v --patched $(2) \
	$(ECO_CELL_LIBERTY) $(ECO_MACRO_LEFS) $(3) --spares $(ECO_FLOW)/$(1)/start/spares.txt \
	--places $(ECO_FLOW)/$(1)/start/places.txt --chains $(ECO_START_FLOW)/$(1)/cts.chains \
	--spare-liberty $(ECO_FLOW)/spare.lib --map-command '$(ECO_PATCH_MAP)' --sat-command '$(ECO_SAT)' --out $(ECO_FLOW)/$(1)/start \
	> $(ECO_FLOW)/$(1)/start/map.log 2>&1 || (tail -5 $(ECO_FLOW)/$(1)/start/map.log; exit 1)
ECO_MAP_SCRIPTS := scripts/eco_map.py scripts/eco_netlist.py $(ECO_FLOW)/spare.lib

$(ECO_FLOW)/tlb_slice/start/edits.tcl: $(ECO_FLOW)/tlb_slice/start/spares.txt $(ECO_SLICE_NETLIST) $(ECO_MAP_SCRIPTS)
	$(call eco_map,tlb_slice,$(ECO_SLICE_NETLIST),$(ECO_SLICE_MAP_OPTIONS))

$(ECO_FLOW)/kindersley_tlb/start/edits.tcl: $(ECO_FLOW)/kindersley_tlb/start/spares.txt $(ECO_TOP_NETLIST) \
		$(ECO_FLOW)/tlb_slice/tlb_slice.lef $(ECO_MAP_SCRIPTS)
	$(call eco_map,kindersley_tlb,$(ECO_TOP_NETLIST),$(ECO_TOP_MAP_OPTIONS))

# The change on the routed database, with the chain file that it rewrote.
eco_change = $(call pnr_run,flow/common/eco_change.tcl,$(ECO_FLOW)/$(1)/eco.log,$(ROUTE_THREADS),FLOW_BUILD=$(ECO_FLOW) \
	FLOW_SETUP=flow/$(1)/setup.tcl ECO_DIR=$(ECO_FLOW)/$(1)/start ECO_START=$(ECO_START_FLOW)/$(1)/final.odb) \
	&& cp $(ECO_FLOW)/$(1)/start/final.chains $(ECO_FLOW)/$(1)/final.chains

$(ECO_FLOW)/tlb_slice/final.odb: $(ECO_FLOW)/tlb_slice/start/edits.tcl flow/common/eco_change.tcl $(SLICE_SETUP)
	$(call eco_change,tlb_slice)

$(ECO_FLOW)/kindersley_tlb/final.odb: $(ECO_FLOW)/kindersley_tlb/start/edits.tcl flow/common/eco_change.tcl $(TOP_SETUP) \
		$(ECO_FLOW)/tlb_slice/tlb_slice.lef $(ECO_FLOW)/tlb_slice/tlb_slice_slow.lib
	$(call eco_change,kindersley_tlb)

$(ECO_FLOW)/%/final.def $(ECO_FLOW)/%/final.v $(ECO_FLOW)/%/final.spef: $(ECO_FLOW)/%/final.odb ;

# The slice ECO's views and GDS come from the frozen rules, run on the ECO's folder by a make of its own, in
# which these files are the frozen rules' own targets.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_FLOW)))
$(ECO_FLOW)/tlb_slice/tlb_slice.lef $(ECO_FLOW)/tlb_slice/tlb_slice_slow.lib &: $(ECO_FLOW)/tlb_slice/final.odb
	$(ECO_SUBMAKE) slice-views
endif

eco-slice: $(ECO_FLOW)/tlb_slice/final.odb
	$(ECO_SUBMAKE) slice-views $(ECO_FLOW)/tlb_slice/final.gds

eco-top: eco-slice $(ECO_FLOW)/kindersley_tlb/final.odb
	$(ECO_SUBMAKE) $(ECO_FLOW)/kindersley_tlb/final.gds

eco-layouts: eco-top
