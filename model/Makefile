# Protocol models, checked with rumur

BUILD ?= ../build/model
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
RUMURFLAGS = --threads 1 --deadlock-detection off --pack-state off
LIMIT = 300

# Each run is a model with some constants changed. A run with an expected
# message must fail with it, so that every check is seen to fail once.
messages-main.set =
messages-floor-split.set = FLOOR_RULE=3
messages-floor-split.expect = no rank expects a completed PSN
messages-floor-gap.set = FLOOR_RULE=2
messages-floor-gap.expect = completion out of PSN order
messages-no-budget.set = USE_BUDGET=false
messages-no-budget.expect = rank epoch never aliases
messages-no-sender-timer.set = SENDER_TIMER=false
messages-no-sender-timer.expect = the job can still complete its next PSN
messages-floor-every-rank.set = FLOOR_RULE=1

pipeline-main.set =
pipeline-recheck-at-clear.set = TIMEOUT_RECHECK=1
pipeline-recheck-at-clear.expect = arrival cancelled by a timeout that was then dropped
pipeline-no-recheck.set = TIMEOUT_RECHECK=0
pipeline-no-recheck.expect = rollback below the oldest incomplete PSN
pipeline-cancel-by-slot.set = CANCEL_BY_PSN=false
pipeline-cancel-by-slot.expect = escaped the cancel
pipeline-no-interlock.set = WALK_INTERLOCK=false
pipeline-no-interlock.expect = no rank expects a completed PSN

RUNS = messages-main messages-floor-split messages-floor-gap messages-no-budget messages-no-sender-timer \
       pipeline-main pipeline-recheck-at-clear pipeline-no-recheck \
       pipeline-cancel-by-slot pipeline-no-interlock
EXTRA_RUNS = messages-floor-every-rank

constant = $(word 1,$(subst =, ,$(1)))
setting = $(word 2,$(subst =, ,$(1)))
settings = $(foreach s,$($(1).set),-e 's/^  $(call constant,$(s)): .*;/  $(call constant,$(s)): $(call setting,$(s));/')

all: $(RUNS:%=$(BUILD)/%.log)
	@for run in $(RUNS); do \
	  printf '%-28s %s\n' $$run "$$(grep -h 'rules fired in' $(BUILD)/$$run.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

extra: $(EXTRA_RUNS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/messages-%.m: gbn_messages.m | $(BUILD)
	sed -e '' $(call settings,messages-$*) $< > $@

$(BUILD)/pipeline-%.m: slice_pipeline.m | $(BUILD)
	sed -e '' $(call settings,pipeline-$*) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run past the limit fails, because the model then has to be cut down.
$(BUILD)/%.log: $(BUILD)/%.verifier
	@rm -f $@
	@if [ -n "$($*.expect)" ]; then \
	  if timeout $(LIMIT) $< > $@.out 2>&1; then \
	    echo "$*: no error found, but this run must fail"; exit 1; \
	  fi; \
	  grep -q "$($*.expect)" $@.out || { echo "$*: did not fail with: $($*.expect)"; tail -n 20 $@.out; exit 1; }; \
	else \
	  timeout $(LIMIT) $< > $@.out 2>&1 || { echo "$*: failed"; tail -n 40 $@.out; exit 1; }; \
	fi
	@mv $@.out $@

clean:
	rm -rf $(BUILD)

.PHONY: all extra clean
.SECONDARY:
