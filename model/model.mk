# Protocol models (rumur) and the reference model's test vectors

MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off --colour off
MODELS := bloom_loop sketch_window

# Each variant switches one constant and must produce a counterexample
MODEL_VARIANTS := \
	bloom_loop:USE_HISTORY:false \
	bloom_loop:INVALIDATE:INVALIDATE_NEVER \
	bloom_loop:INVALIDATE:INVALIDATE_AT_CLEAR \
	sketch_window:ORIGINAL_HOLD:true \
	sketch_window:STARTUP_AS_SCRUB:true \
	sketch_window:TAG_CHECK_READ_ONLY:true

.PHONY: model model-check model-variants vectors vectors-check
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m))

model: model-check model-variants vectors-check

model-check: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).pass)

$(MODEL_DIR)/%: model/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -A 3 "State Space Explored" $(MODEL_DIR)/$*.log
	touch $@

model-variants: model-check
	@mkdir -p $(MODEL_DIR)/variants
	@for variant in $(MODEL_VARIANTS); do \
	  IFS=: read name constant value <<< "$$variant"; \
	  target=$(MODEL_DIR)/variants/$$name-$$constant-$$value; \
	  sed "s/^\(  $$constant:\).*;/\1 $$value;/" model/$$name.m > $$target.m; \
	  grep -q "^  $$constant: $$value;" $$target.m || { echo "$$variant: constant not found"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) $$target.m --output $$target.c > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $$target $$target.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$target > $$target.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "Assertion failed" $$target.log; then \
	    echo "$$variant: counterexample, $$(grep -m 1 'Assertion failed' $$target.log | sed 's/.*: //')"; \
	  else \
	    echo "$$variant: expected a counterexample, verifier exit $$status"; exit 1; \
	  fi; \
	done

vectors:
	python3 model/lucca_model.py vectors tests/cases

vectors-check:
	@mkdir -p $(MODEL_DIR)/vectors
	python3 model/lucca_model.py check
	python3 model/lucca_model.py vectors $(MODEL_DIR)/vectors
	diff -q tests/cases/hash_vectors.hex $(MODEL_DIR)/vectors/hash_vectors.hex
	diff -q tests/cases/seed_terms.hex $(MODEL_DIR)/vectors/seed_terms.hex
