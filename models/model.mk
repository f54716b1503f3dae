model_saved_goal := $(.DEFAULT_GOAL)

MODEL_DIR := build/model
MODEL_THREADS := 8
MODEL_LIMIT := 300
MODEL_NAMES := pre_messages pre_messages_wide merge_node

# the message model again with a lane output FIFO of two and no hazard queries
pre_messages_wide_SOURCE := $(MODEL_DIR)/pre_messages_wide.m

$(MODEL_DIR)/pre_messages_wide.m: models/pre_messages.m
	@mkdir -p $(@D)
	sed -e 's/^  FIFO_DEPTH: 1;/  FIFO_DEPTH: 2;/' -e 's/^  HAZARD_QUERIES: true;/  HAZARD_QUERIES: false;/' $< > $@
	grep -q '^  FIFO_DEPTH: 2;' $@
	grep -q '^  HAZARD_QUERIES: false;' $@

# deadlock mode of each verifier
pre_messages_DEADLOCK := stuck
pre_messages_wide_DEADLOCK := stuck
merge_node_DEADLOCK := off

# rule switches that must each produce a counterexample when cleared
pre_messages_FAULTS := LANE_CLEARS_WATERMARK REQUEUE_WAITS_FOR_ACCEPT RELEASE_ON_LAST_HOLDER MARKER_KEY_INFINITE \
  DEFERS_AFTER_FIRST_MISS WATERMARK_HOLDS_AT_DEFERRAL PHASE_CHECKS_LIVE PHASE_TAKES_PLACE \
  RETURNS_ONLY_TAKEN_PLACES PHASE_WALKS_RING_ORDER
pre_messages_wide_FAULTS := MARKER_AFTER_TOKEN_EXIT MARKER_AFTER_LAST_RECORD WALK_TAKES_BIT_AT_ISSUE
merge_node_FAULTS := KEY_IGNORES_BOUND_WITH_ITEM LANE_CLEARS_BOUND_AT_END SERIAL_COMPARE MARKER_KEY_INFINITE

MODEL_CC := cc -O2 -mcx16

model_source = $(or $($(1)_SOURCE),models/$(1).m)

define model_rules
$(MODEL_DIR)/$(1).c: $(call model_source,$(1))
	@mkdir -p $$(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($(1)_DEADLOCK) --output $$@ $$<

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).c
	$(MODEL_CC) -o $$@ $$< -lpthread

$(MODEL_DIR)/$(1).pass: $(MODEL_DIR)/$(1)
	@rm -f $$@
	@status=0; timeout $(MODEL_LIMIT) $$< > $$<.log 2>&1 || status=$$$$?; \
	summary=$$$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$<.log); \
	if [ $$$$status -eq 0 ] && grep -q 'No error found' $$<.log; then \
	  echo "model $(1): PASS ($$$$summary)"; touch $$@; \
	elif [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL (not finished within $(MODEL_LIMIT) s)"; exit 1; \
	else \
	  echo "model $(1): FAIL (see $$<.log)"; exit 1; \
	fi
endef

# a cleared switch must end in an error trace, never in a pass or a time-out
define model_fault_rules
$(MODEL_DIR)/fault/$(1)-$(2).m: $(call model_source,$(1))
	@mkdir -p $$(@D)
	sed 's/^  $(2): true;/  $(2): false;/' $$< > $$@
	grep -q '^  $(2): false;' $$@

$(MODEL_DIR)/fault/$(1)-$(2).caught: $(MODEL_DIR)/fault/$(1)-$(2).m
	@rm -f $$@
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($(1)_DEADLOCK) --output $$(basename $$@).c $$<
	$(MODEL_CC) -o $$(basename $$@) $$(basename $$@).c -lpthread
	@status=0; timeout $(MODEL_LIMIT) ./$$(basename $$@) > $$(basename $$@).log 2>&1 || status=$$$$?; \
	reason=$$$$(grep -A2 'error trace for' $$(basename $$@).log | sed -n '3s/^[[:space:]]*//p'); \
	[ -n "$$$$reason" ] || reason=$$$$(grep -m1 'violated' $$(basename $$@).log | sed 's/^[[:space:]]*//; s/:$$$$//'); \
	if [ $$$$status -eq 1 ] && [ -n "$$$$reason" ]; then \
	  echo "model $(1) without $(2): PASS (counterexample: $$$$reason)"; touch $$@; \
	else \
	  echo "model $(1) without $(2): FAIL (no counterexample, see $$(basename $$@).log)"; exit 1; \
	fi
endef

$(foreach name,$(MODEL_NAMES),$(eval $(call model_rules,$(name))))
$(foreach name,$(MODEL_NAMES),$(foreach switch,$($(name)_FAULTS),$(eval $(call model_fault_rules,$(name),$(switch)))))

MODEL_PASSES := $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)
MODEL_CAUGHT := $(foreach name,$(MODEL_NAMES),$($(name)_FAULTS:%=$(MODEL_DIR)/fault/$(name)-%.caught))

.PHONY: model model-clean
model: $(MODEL_PASSES) $(MODEL_CAUGHT)

model-clean:
	rm -rf $(MODEL_DIR)

.NOTPARALLEL: model

.DEFAULT_GOAL := $(model_saved_goal)
