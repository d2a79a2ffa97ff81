# MURPHI MODELS
# make model checks both models, then checks that each fault variant fails
# with its own message. A variant turns one decision constant to false.
RUMUR ?= rumur
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16
MODEL_SECONDS := 300
MODEL_NAMES := ptw_messages ptw_cycles

MODEL_FAULTS := \
  ptw_messages.DISCARD_FILLS_IN_CLEAR \
  ptw_messages.COUNT_AT_CLEAR_END \
  ptw_messages.SNAPSHOT_WALKS_AT_ZERO \
  ptw_messages.HOLD_READ_FOR_BOTH_BEATS \
  ptw_cycles.FLAG_HOLDS_KEY \
  ptw_cycles.RESERVE_WRITE_SLOT

MODEL_EXPECT.DISCARD_FILLS_IN_CLEAR := no stale walk-cache entry outlives its invalidation
MODEL_EXPECT.COUNT_AT_CLEAR_END := invalidation completed before an earlier lookup responded
MODEL_EXPECT.SNAPSHOT_WALKS_AT_ZERO := invalidation completed before an earlier walk
MODEL_EXPECT.HOLD_READ_FOR_BOTH_BEATS := walk took a beat of an older read
MODEL_EXPECT.FLAG_HOLDS_KEY := a retried lookup lost too often
MODEL_EXPECT.RESERVE_WRITE_SLOT := bank accessed twice on one edge

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault.%.pass)

$(MODEL_BUILD)/%.pass: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log
	touch $@

# FAULT VARIANTS
# $(1) is model.CONSTANT
define model_fault
$(MODEL_BUILD)/fault.$(1).pass: model/$(word 1,$(subst ., ,$(1))).m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $(word 2,$(subst ., ,$(1))): true;/  $(word 2,$(subst ., ,$(1))): false;/' $$< > $(MODEL_BUILD)/fault.$(1).m
	grep -q '^  $(word 2,$(subst ., ,$(1))): false;' $(MODEL_BUILD)/fault.$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/fault.$(1).c $(MODEL_BUILD)/fault.$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault.$(1) $(MODEL_BUILD)/fault.$(1).c -lpthread
	! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/fault.$(1) > $(MODEL_BUILD)/fault.$(1).log
	grep -q "$(MODEL_EXPECT.$(word 2,$(subst ., ,$(1))))" $(MODEL_BUILD)/fault.$(1).log
	touch $$@
endef

$(foreach fault,$(MODEL_FAULTS),$(eval $(call model_fault,$(fault))))
