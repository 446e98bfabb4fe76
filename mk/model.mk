# ----------------------------------------------------------------------------
# model.mk   Model checks of the credit protocol and intake pipeline
# ----------------------------------------------------------------------------

MODELS        := credit intake
MODEL_DIR     := $(BUILD)/model
MODEL_BINS    := $(addprefix $(MODEL_DIR)/,$(MODELS))
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model

# Verifier generation
$(MODEL_BINS): $(MODEL_DIR)/%: models/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# A model that passes its time limit fails, as does any error, unmet cover or liveness property
model: $(MODEL_BINS)
	@for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; status=$$?; \
	  grep -E 'states, .* rules fired' $$log | sed "s/^[[:space:]]*/$$name: /"; \
	  if [ $$status -eq 124 ]; then echo "$$name: over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -E -A3 'error trace for|violated|not hit' $$log | head -20; \
	    echo "$$name: FAIL, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: PASS"; \
	done
