# Murphi model checks

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CHECKS := retire_credit retire_credit_full_rate bank_pipeline bank_pipeline_new_data

.PHONY: model $(addprefix model-,$(MODEL_CHECKS))

model: $(addprefix model-,$(MODEL_CHECKS))
	@echo "model: all $(words $(MODEL_CHECKS)) checks passed"

# Copy each model into the build folder
$(MODEL_BUILD)/retire_credit.m $(MODEL_BUILD)/bank_pipeline.m: $(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

# Derive the variant whose DMA is always ready, which runs the rate check
$(MODEL_BUILD)/retire_credit_full_rate.m: $(MODEL_SOURCE)/retire_credit.m
	@mkdir -p $(@D)
	sed 's/ALWAYS_READY: false;/ALWAYS_READY: true;/' $< > $@
	grep -q 'ALWAYS_READY: true;' $@

# Derive the variant whose SRAM returns new data on a same-edge collision
$(MODEL_BUILD)/bank_pipeline_new_data.m: $(MODEL_SOURCE)/bank_pipeline.m
	@mkdir -p $(@D)
	sed 's/NEW_DATA_ON_COLLISION: false;/NEW_DATA_ON_COLLISION: true;/' $< > $@
	grep -q 'NEW_DATA_ON_COLLISION: true;' $@

# Keep the generated files for a look after a failure
.SECONDARY: $(foreach check,$(MODEL_CHECKS),$(MODEL_BUILD)/$(check).m $(MODEL_BUILD)/$(check).c)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@echo "model: generating the verifier for $*"
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier under the time limit
# Progress is shown every 100,000 states, and the full output stays in the log.
$(addprefix model-,$(MODEL_CHECKS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@rm -f $(MODEL_BUILD)/$*.status
	@( timeout $(MODEL_TIME_LIMIT) ./$< ; echo $$? > $(MODEL_BUILD)/$*.status ) 2>&1 \
	  | tee $(MODEL_BUILD)/$*.log \
	  | grep --line-buffered -E -A2 '[0-9]00000 states explored|error trace for|states, .* rules fired' || true
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	if [ "$$status" = 124 ]; then \
	  echo "model: $* ran past $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ "$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed"
