# ============================================================================
# model.mk : ordering models of the store, checked with rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODELS        := lce_messages lce_pipeline

# Rule switches of each model, every one of which must give a counterexample
MESSAGES_FAULTS := PENDING_BIT NO_ROW_HOLD RELOOKUP MISS_RELOOKUP \
                   DRAIN_PENDING EARLY_CLEAR
PIPELINE_FAULTS := PENDING_BIT FREE_PENDING FREE_BUSY DONE_SLOT NO_ROW_HOLD \
                   RELOOKUP MISS_RELOOKUP DRAIN_PENDING KEEP_OLD_COPY \
                   EARLY_CLEAR LOOKUP_FIRST HEAD_HOLD

.PHONY: model model-faults

# ----------------------------------------------------------------------------
# Checked models
# ----------------------------------------------------------------------------
# A verifier stops with a non-zero status on an error, and a run past the
# limit is killed, so either fails the target.
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS) lce_pipeline_live))

# The pipeline model with a read queue of two hits runs past the limit with
# its liveness property, so it is checked in two runs: every invariant with
# the queue of two, and the liveness property with a queue of one.
$(MODEL_BUILD)/lce_pipeline.m: $(MODEL_DIR)/lce_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed '/^liveness /,$$d' $< > $@
	@! grep -q '^liveness' $@

$(MODEL_BUILD)/lce_pipeline_live.m: $(MODEL_DIR)/lce_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  QUEUE *\): 2;/\1: 1;/' $< > $@
	@grep -q '^  QUEUE *: 1;' $@ && grep -q '^liveness' $@

$(MODEL_BUILD)/lce_messages.m: $(MODEL_DIR)/lce_messages.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) $< -o $(MODEL_BUILD)/$*.c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $@.run 2>&1 \
	  || { grep -A3 "error trace for" $@.run; rm -f $@.run; exit 1; }
	@grep -q "No error found" $@.run || { rm -f $@.run; exit 1; }
	@mv $@.run $@
	@grep "rules fired in" $@

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
# Each run sets one rule switch and passes only when the verifier reports an
# error, which shows that the properties catch that broken rule.
define fault_run
	@mkdir -p $(MODEL_BUILD)/faults
	@sed 's/^\( *FAULT_$(2) *\): false;/\1: true;/' $(MODEL_DIR)/$(1).m \
	  > $(MODEL_BUILD)/faults/$(1)_$(2).m
	@grep -q "FAULT_$(2) *: true" $(MODEL_BUILD)/faults/$(1)_$(2).m
	@rumur --threads $(MODEL_THREADS) $(MODEL_BUILD)/faults/$(1)_$(2).m \
	  -o $(MODEL_BUILD)/faults/$(1)_$(2).c > /dev/null
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$(1)_$(2) \
	  $(MODEL_BUILD)/faults/$(1)_$(2).c -lpthread
	@if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/faults/$(1)_$(2) \
	    > $(MODEL_BUILD)/faults/$(1)_$(2).log 2>&1; then \
	  echo "$(1) $(2): no counterexample"; exit 1; \
	fi
	@grep -q "error trace for" $(MODEL_BUILD)/faults/$(1)_$(2).log \
	  || { echo "$(1) $(2): verifier did not finish"; exit 1; }
	@echo "$(1) $(2): $$(grep -A2 'error trace for' \
	  $(MODEL_BUILD)/faults/$(1)_$(2).log | tail -1 | sed 's/^[[:space:]]*//')"

endef

model-faults:
	$(foreach fault,$(MESSAGES_FAULTS),$(call fault_run,lce_messages,$(fault)))
	$(foreach fault,$(PIPELINE_FAULTS),$(call fault_run,lce_pipeline,$(fault)))
