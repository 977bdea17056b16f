# ============================================================================
# model.mk  Model checks of the line fill and tag pipeline
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
RUMUR         ?= rumur

MODEL_NAMES := line_fill tag_pipeline

# The line-fill model ends in a drained state that only loops on itself, so
# it checks for stuck states. The pipeline is clocked and never idles there.
line_fill_DEADLOCK    := stuck
tag_pipeline_DEADLOCK := stuttering

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when it ends within the time limit and reports no error.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.check
	@echo "model: $* ($(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep "rules fired in" $(MODEL_BUILD)/$*.log | tail -n 1 || true; \
	echo "  wall time $$((end - start)) s, exit status $$status"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  { sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$*.log \
	    | grep -e "failed" -e "deadlock" -e "fired\." -e "undefined" | head -n 80; } || true; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model: $* passed"
