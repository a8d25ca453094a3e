# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := frame_protocol counter_pipeline
MODEL_FAULTS_frame_protocol := 1 2 3 4 5 6 7
MODEL_FAULTS_counter_pipeline := 1 2 3 4 5 6
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --quiet --threads 4 --deadlock-detection stuttering
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults $(MODEL_NAMES:%=model-faults-%)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Keep the log only when the model passed, so that a failed or unfinished
# run is repeated by the next make.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "states, .* rules fired|error trace for|^[[:space:]]+(Assertion|invariant|cover)" $@.part || true; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  echo "model: $* FAILED after $$seconds s, trace in $@.part"; exit 1; \
	fi; \
	mv $@.part $@; \
	echo "model: $* passed in $$seconds s"

# Run every model once with each of its planted faults, which must be caught.
model-faults: $(MODEL_NAMES:%=model-faults-%)

$(MODEL_NAMES:%=model-faults-%): model-faults-%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS_$*); do \
	  variant=$(MODEL_BUILD)/$*.fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $< > $$variant.m; \
	  grep -q "^  FAULT: $$fault;" $$variant.m || exit 1; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $$variant.bin $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$variant.bin > $$variant.log 2>&1 || true; \
	  if ! grep -q "error trace for" $$variant.log; then \
	    echo "model: $* fault $$fault NOT caught"; exit 1; \
	  fi; \
	  echo "model: $* fault $$fault caught, $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
