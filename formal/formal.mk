# PROTOCOL MODELS
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
FORMAL_BUILD := $(BUILD)/formal

# CONFIGURATIONS
MODELS := pipeline pipeline_parity messages

pipeline_SOURCE := formal/pipeline.m
pipeline_parity_SOURCE := formal/pipeline.m
pipeline_parity_SET := INVALIDATES=false PARITY_ERRORS=true SMALL_PAGE_P1=true
messages_SOURCE := formal/messages.m

# COUNTEREXAMPLES
# Each switches one rule off and must fail with the given message.
COUNTEREXAMPLES := no_region_mark no_buffered_fill_mark own_entry_first lock_request_no_hold late_slot_release walker_not_reset

no_region_mark_SOURCE := formal/pipeline.m
no_region_mark_SET := MARK_WHOLE_REGION=false
no_region_mark_EXPECT := stale translation returned after inv_done
no_buffered_fill_mark_SOURCE := formal/pipeline.m
no_buffered_fill_mark_SET := MARK_BUFFERED_FILLS=false
no_buffered_fill_mark_EXPECT := stale translation returned after inv_done
own_entry_first_SOURCE := formal/messages.m
own_entry_first_SET := OWN_ENTRY_LAST=false
own_entry_first_EXPECT := slot already holds an outstanding miss
lock_request_no_hold_SOURCE := formal/pipeline.m
lock_request_no_hold_SET := LOCK_REQUEST_HOLDS_ISSUE=false
lock_request_no_hold_EXPECT := locked sequence waits at most one cycle
late_slot_release_SOURCE := formal/messages.m
late_slot_release_SET := RELEASE_WITH_LAST_ANSWER=false
late_slot_release_EXPECT := slot already holds an outstanding miss
walker_not_reset_SOURCE := formal/messages.m
walker_not_reset_SET := WALKER_RESET=false
walker_not_reset_EXPECT := stale translation returned after inv_done

.PHONY: model model-counterexamples model-tool model-force
.PRECIOUS: $(FORMAL_BUILD)/%.m $(FORMAL_BUILD)/%.c $(FORMAL_BUILD)/%.verifier

model-force:

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install it with 'apt-get install -y rumur'"; exit 1; }

# MODEL WITH ITS CONSTANTS SET
# Every override must match a constant line, or the run would check the default.
# The file is written on every run and replaced only when it changed, so an
# override given on the command line rebuilds just that verifier.
$(FORMAL_BUILD)/%.m: model-force
	@mkdir -p $(@D)
	sed -e '' $(foreach c,$($*_SET),-e 's/^\(  $(word 1,$(subst =, ,$(c))):\) [a-z0-9]*;/\1 $(word 2,$(subst =, ,$(c)));/') $($*_SOURCE) > $@.tmp
	@for c in $($*_SET); do \
	  grep -q "^  $${c%%=*}: $${c#*=};" $@.tmp || { echo "model $*: no constant $${c%%=*} in $($*_SOURCE)"; exit 1; }; \
	done
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# VERIFIER
$(FORMAL_BUILD)/%.c: $(FORMAL_BUILD)/%.m | model-tool
	$(RUMUR) --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(FORMAL_BUILD)/%.verifier: $(FORMAL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# A run fails on any error, on a run past the limit and on a log without a verdict.
model: model-tool $(foreach m,$(MODELS),$(FORMAL_BUILD)/$(m).verifier)
	@for m in $(MODELS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(FORMAL_BUILD)/$$m.verifier > $(FORMAL_BUILD)/$$m.log 2>&1; status=$$?; \
	  echo "model $$m: exit $$status in $$(( $$(date +%s) - start )) s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(FORMAL_BUILD)/$$m.log)"; \
	  if [ $$status -eq 124 ]; then echo "model $$m: FAILED, ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(FORMAL_BUILD)/$$m.log \
	     || ! grep -q "^	[1-9][0-9]* states," $(FORMAL_BUILD)/$$m.log; then \
	    grep -A2 "error trace for the error" $(FORMAL_BUILD)/$$m.log; \
	    echo "model $$m: FAILED, trace in $(FORMAL_BUILD)/$$m.log"; exit 1; \
	  fi; \
	done
	@echo "model: all $(words $(MODELS)) configurations passed"

model-counterexamples: model-tool $(foreach m,$(COUNTEREXAMPLES),$(FORMAL_BUILD)/$(m).verifier)
	@$(foreach m,$(COUNTEREXAMPLES), \
	  timeout $(MODEL_TIME_LIMIT) $(FORMAL_BUILD)/$(m).verifier > $(FORMAL_BUILD)/$(m).log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$($(m)_EXPECT)" $(FORMAL_BUILD)/$(m).log; then \
	    echo "model $(m): counterexample found ($($(m)_EXPECT))"; \
	  else \
	    echo "model $(m): FAILED, expected '$($(m)_EXPECT)', exit $$status"; exit 1; \
	  fi;)
	@echo "model: all $(words $(COUNTEREXAMPLES)) counterexamples found"
