# ============================================================================
# model.mk
# Murphi model checks of the allocation and credit protocols
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/murphi
MODEL_NAMES   := alloc credit
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model

model: $(MODEL_LOGS)
	@grep -H "states, " $(MODEL_LOGS)

# The checker buffers its output, so stdbuf keeps the report of a run that
# the timeout ends. A log is kept only when its model passes.
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@status=0; \
	timeout $(MODEL_TIMEOUT) stdbuf -oL $(MODEL_BUILD)/$* > $@.run 2>&1 || status=$$?; \
	grep -v "thread [0-9]*:" $@.run | grep -v "liveness constraints" | tail -n 40; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_TIMEOUT) s"; fi; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL"; exit 1; fi; \
	mv $@.run $@
