# Protocol model checks

BUILD ?= ../../build/murphi
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS = messages pipeline

# The pipeline model has a move in every cycle, so its deadlocks show up
# as a failed liveness property instead.
DEADLOCK_messages = stuck
DEADLOCK_pipeline = off

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@echo "generating the $* verifier"
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Fail on an error trace, a crash, a time-out or a missing summary line.
$(MODELS): %: $(BUILD)/%
	@echo "checking $* (at most $(TIME_LIMIT) s)"
	@status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired|error\(s\) found|No error found" $(BUILD)/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAILED with exit status $$status, trace in $(BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "$*: passed"

clean:
	rm -rf $(BUILD)
