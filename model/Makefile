BUILD ?= ../build/model
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16 -pthread
THREADS = 2
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off

.PHONY: all r1 c1 clean
.SECONDARY:

all: $(BUILD)/completion.log $(BUILD)/pipeline.log

# counterexamples: each target passes only if the checker reports the fault
r1: $(BUILD)/pipeline_r1 $(BUILD)/pipeline_r1_stuck
	$(BUILD)/pipeline_r1 > $(BUILD)/pipeline_r1.log 2>&1; test $$? -ne 0
	grep -q 'invariant "head bit" failed' $(BUILD)/pipeline_r1.log
	$(BUILD)/pipeline_r1_stuck > $(BUILD)/pipeline_r1_stuck.log 2>&1; test $$? -ne 0
	grep -q 'liveness property "drains" violated' $(BUILD)/pipeline_r1_stuck.log

c1: $(BUILD)/completion_c1
	$(BUILD)/completion_c1 > $(BUILD)/completion_c1.log 2>&1; test $$? -ne 0
	grep -q 'waits beyond the window under the dispatch contract' $(BUILD)/completion_c1.log

$(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -3 $@

# one thread gives the shortest trace, and the same one on every run
$(BUILD)/pipeline_r1.c $(BUILD)/completion_c1.c: THREADS = 1

$(BUILD)/pipeline_r1.m: pipeline.m | $(BUILD)
	sed 's/^  BYPASS : true;/  BYPASS : false;/' $< > $@

# without the head-bit invariant the checker runs on to show that the domain never drains
$(BUILD)/pipeline_r1_stuck.m: $(BUILD)/pipeline_r1.m
	sed '/^invariant "head bit"/,/endforall;/d' $< > $@

$(BUILD)/completion_c1.m: completion.m | $(BUILD)
	sed -e 's/^  DRAIN_BEFORE_ENABLE : true;/  DRAIN_BEFORE_ENABLE : false;/' \
	    -e 's/^  OVERRUNS : 1;/  OVERRUNS : 0;/' -e 's/^  REPEATS : 1;/  REPEATS : 0;/' $< > $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
