# SLICE MODEL WRITER'S OFFSETS
# The slice's slow view against the session that writes it, pin by pin at the index points of the view's own
# tables (runs/view_writer_002.rst). The target never builds the slice, so that it can read a release build
# through FLOW_BUILD and HANDOFF, and a missing file fails it.
SLICE_VIEW_OFFSETS_OUT ?= $(ANALYSIS_OUT)/slice_view_writer
SLICE_VIEW_OFFSETS_INPUTS ?= scan_in[0] scan_in[1] lane_data[0] lane_data[218] inv_data[23]
SLICE_VIEW_OFFSETS_OUTPUTS ?= scan_out[0] scan_out[1]
# Clock and data slew pairs between the index points: those at u_slice7's clk and scan_in[1] on the session
# check's worst shift input path in release 1.3, for setup (rising data) and hold (falling data).
SLICE_VIEW_OFFSETS_PROBES ?= 23.018 67.832 23.994 51.431
# Half the view check's 2 ps, so that the writer's own error cannot use up that check's margin alone.
SLICE_VIEW_OFFSETS_TOLERANCE ?= 1.0
SLICE_VIEW_OFFSETS = $(PYTHON) scripts/slice_view_offsets.py --tolerance $(SLICE_VIEW_OFFSETS_TOLERANCE) \
	--checks $(SLICE_VIEW_OFFSETS_OUT)/checks.txt --arrivals $(SLICE_VIEW_OFFSETS_OUT)/arrivals.txt

.PHONY: slice-view-writer-offsets slice-view-writer-offsets-bad
slice-view-writer-offsets:
	@for file in $(SLICE_OUT)/final.odb $(SLICE_HANDOFF)/tlb_slice_slow.spef; do \
		test -f $$file || { echo "slice view offsets: no file $$file"; exit 1; }; done
	@rm -rf $(SLICE_VIEW_OFFSETS_OUT) && mkdir -p $(SLICE_VIEW_OFFSETS_OUT)
	SLICE_VIEW_OFFSETS_OUT=$(abspath $(SLICE_VIEW_OFFSETS_OUT)) SLICE_VIEW_OFFSETS_INPUTS="$(SLICE_VIEW_OFFSETS_INPUTS)" \
		SLICE_VIEW_OFFSETS_OUTPUTS="$(SLICE_VIEW_OFFSETS_OUTPUTS)" SLICE_VIEW_OFFSETS_PROBES="$(SLICE_VIEW_OFFSETS_PROBES)" \
		FLOW_THREADS=$(ANALYSIS_THREADS) $(PNR) -exit scripts/slice_view_offsets.tcl > $(SLICE_VIEW_OFFSETS_OUT)/session.log 2>&1 \
		|| (grep -E "ERROR|^Error" $(SLICE_VIEW_OFFSETS_OUT)/session.log | tail -5; exit 1)
	@cmp -s $(SLICE_VIEW_OFFSETS_OUT)/tlb_slice_slow.lib $(SLICE_OUT)/tlb_slice_slow.lib \
		&& echo "the session wrote the slice's slow view of $(SLICE_OUT) again, byte for byte" \
		|| echo "the session's model differs from $(SLICE_OUT)/tlb_slice_slow.lib; the view is measured as written here"
	$(SLICE_VIEW_OFFSETS) --model $(SLICE_VIEW_OFFSETS_OUT)/tlb_slice_slow.lib --points $(SLICE_VIEW_OFFSETS_OUT)/points.txt \
		--report $(SLICE_VIEW_OFFSETS_OUT)/report.txt

# Bad case: a copy of the model whose scan_in setup checks ask 3 ps more must fail on scan_in[0], which agrees
# within 0.1 ps as written, so that the failure comes from the copy and not from an offset already there.
SLICE_VIEW_OFFSETS_BAD := $(ANALYSIS_OUT)/bad/slice_view_writer
slice-view-writer-offsets-bad:
	@test -f $(SLICE_VIEW_OFFSETS_OUT)/checks.txt || { echo "run make slice-view-writer-offsets first"; exit 1; }
	@mkdir -p $(SLICE_VIEW_OFFSETS_BAD)
	@$(PYTHON) scripts/slice_view_offsets.py --shift-setup 3 --shift-pins "scan_in[0] scan_in[1]" \
		--model $(SLICE_VIEW_OFFSETS_OUT)/tlb_slice_slow.lib --write-model $(SLICE_VIEW_OFFSETS_BAD)/tlb_slice_slow.lib
	@if $(SLICE_VIEW_OFFSETS) --model $(SLICE_VIEW_OFFSETS_BAD)/tlb_slice_slow.lib --points $(SLICE_VIEW_OFFSETS_BAD)/points.txt \
		--report $(SLICE_VIEW_OFFSETS_BAD)/report.txt > $(SLICE_VIEW_OFFSETS_BAD)/report.log 2>&1 \
		|| ! grep -q '^- scan_in\[0\] setup rise: the model is +3\.' $(SLICE_VIEW_OFFSETS_BAD)/report.txt; then \
		echo "the slice view offsets passed a view with scan_in setup 3 ps late, or failed for another reason"; exit 1; fi
	@grep '^- scan_in' $(SLICE_VIEW_OFFSETS_BAD)/report.txt
	@echo "the slice view offsets rejected a view with scan_in setup 3 ps late, as they must"
