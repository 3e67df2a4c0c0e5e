# Protocol model checks

BUILD ?= ../../build/murphi
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS = messages pipeline buffers

# The pipeline model has a move in every cycle, so its deadlocks show up
# as a failed liveness property instead.
DEADLOCK_messages = stuck
DEADLOCK_pipeline = off
DEADLOCK_buffers = stuck

# Variants of the buffer model that must fail, each with the message of
# its error trace: a back-off one beat later, a back-off without the rule
# for a bank read in the cycle before, and a bound of one beat, which
# shows that two beats are reached.
VARIANTS = buffers-late buffers-no-repeat buffers-tight messages-no-link-guard
EDIT_buffers-late = s/BUSY_AT: 2;/BUSY_AT: 3;/; s/CHECK_READS: true;/CHECK_READS: false;/
EDIT_buffers-no-repeat = s/ & !(waiting\[bank\] & stage1_valid & last_bank = bank)//; s/CHECK_READS: true;/CHECK_READS: false;/
EDIT_buffers-tight = s/BOUND: 2;/BOUND: 1;/
EXPECT_buffers-late = R beat pushed into a full write buffer
EXPECT_buffers-no-repeat = R beat pushed into a full write buffer
EXPECT_buffers-tight = a write buffer holds at most BOUND beats

# A variant of the message model whose oldest packet never waits for its
# fetches, so that a continued packet can start over a one-beat first
# fetch before the link after it is written.
EDIT_messages-no-link-guard = s/         \& (tags\[tag\].issued | tags\[tag\].next_valid | !may_continue(tag))/         \& true/
EXPECT_messages-no-link-guard = continued packet starts over a one-beat fetch with no link

.PHONY: all clean $(MODELS) $(VARIANTS)

all: $(MODELS) $(VARIANTS)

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

# Fail unless the variant's checker stops on its own error, so that a
# variant that passes, crashes or times out fails the run.
# Each variant edits the model that its name begins with.
.SECONDEXPANSION:
$(BUILD)/%.m: $$(firstword $$(subst -, ,$$*)).m | $(BUILD)
	sed -e '$(EDIT_$*)' $< > $@
	@! cmp -s $< $@ || { echo "$*: the edit changed nothing"; exit 1; }

$(VARIANTS): %: $(BUILD)/%.m
	@echo "checking $* (must fail)"
	@$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$*.c $<
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(EXPECT_$*)" $(BUILD)/$*.log; then \
	  echo "$*: failed as it must ($(EXPECT_$*))"; \
	else \
	  echo "$*: did not fail on \"$(EXPECT_$*)\" (exit status $$status), log in $(BUILD)/$*.log"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
