BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
CC ?= cc
CFLAGS := -O2 -mcx16

passing := messages messages_head_wait messages_bank_wait \
           merge merge_down_extra merge_head_wait merge_bank_wait
failing := messages_no_drain messages_old_retire messages_late_return messages_other_wait \
           messages_other_row \
           merge_old_retire merge_queue_retire merge_late_return merge_early_wmark \
           merge_no_wait merge_other_wait merge_other_row

all: $(passing:%=$(BUILD)/%.pass) $(failing:%=$(BUILD)/%.fail)
	@grep -H "states," $(BUILD)/*.log | sed 's|^$(BUILD)/||'

# variants of the two models
messages_no_drain := -e 's/^  DRAIN_RULE: true;/  DRAIN_RULE: false;/' -e 's/^  RING_FIRST: 0;/  RING_FIRST: 2;/'
messages_old_retire := -e 's/^  NEW_RETIRE: true;/  NEW_RETIRE: false;/'
messages_late_return := -e 's/^  RETURN_AHEAD: true;/  RETURN_AHEAD: false;/'
messages_head_wait := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 1;/'
messages_bank_wait := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 2;/'
messages_other_wait := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 3;/'
messages_other_row := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 5;/'
merge_down_extra := -e 's/^  DOWN_EXTRA: false;/  DOWN_EXTRA: true;/'
merge_old_retire := -e 's/^  RETIRE_RULE: 2;/  RETIRE_RULE: 0;/'
merge_queue_retire := -e 's/^  RETIRE_RULE: 2;/  RETIRE_RULE: 1;/'
merge_late_return := -e 's/^  RETURN_EXTRA: false;/  RETURN_EXTRA: true;/'
merge_early_wmark := -e 's/^  WMARK_EARLY: false;/  WMARK_EARLY: true;/'
merge_head_wait := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 1;/'
merge_bank_wait := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 2;/'
merge_no_wait := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 0;/'
merge_other_wait := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 3;/'
merge_other_row := -e 's/^  WAIT_RULE: 4;/  WAIT_RULE: 5;/'

# error each variant must report
messages_no_drain_error := invariant "each copy holds the latest write addressed to it" failed
messages_old_retire_error := older write overwrites a newer one
messages_late_return_error := invariant "each copy holds the latest write addressed to it" failed
messages_other_wait_error := invariant "each copy holds the latest write addressed to it" failed
messages_other_row_error := invariant "each copy holds the latest write addressed to it" failed
merge_old_retire_error := older write overwrites a newer one
merge_queue_retire_error := older write overwrites a newer one
merge_late_return_error := invariant "copy holds the latest token per word when idle" failed
merge_early_wmark_error := older write overwrites a newer one
merge_no_wait_error := invariant "copy holds the latest token per word when idle" failed
merge_other_wait_error := invariant "copy holds the latest token per word when idle" failed
merge_other_row_error := invariant "copy holds the latest token per word when idle" failed

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m $(BUILD)/merge.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_%.m: messages.m | $(BUILD)
	sed $(messages_$*) $< > $@
	! cmp -s $< $@

$(BUILD)/merge_%.m: merge.m | $(BUILD)
	sed $(merge_$*) $< > $@
	! cmp -s $< $@

# counterexample runs use one thread so that the trace is a shortest one
$(BUILD)/%.c: $(BUILD)/%.m
	rumur --quiet --threads $(if $(filter $*,$(failing)),1,$(THREADS)) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	/usr/bin/time -f "%e s elapsed, %M KB" timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	! /usr/bin/time -f "%e s elapsed, %M KB" timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q '$($*_error)' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
.SECONDARY:
.DELETE_ON_ERROR:
