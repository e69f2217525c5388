# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../../build)/model
MODEL_THREADS ?= 4
MODEL_NAMES := wtp_messages wtp_pipeline wtp_pipeline_park
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

# The verifier checks deadlock itself, so a state without a successor fails.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck \
	--pack-state off --colour off

MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_NAMES)))

.PHONY: model
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name, log in $(MODEL_BUILD)/$$name.log"; \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'error|violated|Assertion|cover|states, ' $(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name finished in $$(( $$(date +%s) - start )) s with status $$status"; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# Run the pipeline model again with three pages and five one-beat writes
# on one queue, the smallest size at which a parked write can wait
# behind writes that merged after it. Every substitution must take.
$(MODEL_BUILD)/wtp_pipeline_park.m: $(MODEL_DIR)/wtp_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  PAGE_COUNT: 2;/  PAGE_COUNT: 3;/' \
	    -e 's/^  QUEUE_COUNT: 2;/  QUEUE_COUNT: 1;/' \
	    -e 's/^  WRITE_COUNT: 3;/  WRITE_COUNT: 5;/' \
	    -e 's/^  MAX_BEATS: 2;/  MAX_BEATS: 1;/' \
	    -e 's/^  INVALIDATE_COUNT: 1;/  INVALIDATE_COUNT: 0;/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 5 || { echo "model: size substitution failed"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@echo "model: generating $@"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<
