# Murphi models of the ordering protocol, run with rumur

BUILD ?= $(CURDIR)/../build/model
THREADS := 4
TIME_LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --max-errors 1
CFLAGS := -O2 -mcx16

# The message model stops when it has nothing to do, the pipeline model repeats idle clock edges
messages_DEADLOCK := stuck
messages-two-fences_DEADLOCK := stuck
messages-late-answer-credit_DEADLOCK := stuck
messages-fence-ignores-other-lane_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering
pipeline-early-row-clear_DEADLOCK := stuttering
pipeline-hidden-refill_DEADLOCK := stuttering

# Each broken variant must fail, and with this message
messages-late-answer-credit_EXPECT := deadlock
messages-fence-ignores-other-lane_EXPECT := fence passed an older descriptor
pipeline-early-row-clear_EXPECT := descriptor passed an older one of its stream against its rule
pipeline-hidden-refill_EXPECT := descriptor passed an older one of its stream against its rule

PASSING := messages messages-two-fences pipeline
FAILING := messages-late-answer-credit messages-fence-ignores-other-lane pipeline-early-row-clear pipeline-hidden-refill

.PHONY: all clean
.SECONDARY:

all: $(PASSING:%=$(BUILD)/%.pass) $(FAILING:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# Two fences fit in five minutes only with three accepted items
$(BUILD)/messages-two-fences.m: messages.m | $(BUILD)
	sed -e 's/^  DESCRIPTORS: 4;/  DESCRIPTORS: 3;/' -e 's/^  FENCES: 1;/  FENCES: 2;/' $< > $@
	grep -q '^  DESCRIPTORS: 3;' $@ && grep -q '^  FENCES: 2;' $@

$(BUILD)/messages-%.m: messages.m messages-%.patch | $(BUILD)
	patch -s -o $@ $< messages-$*.patch

$(BUILD)/pipeline-%.m: pipeline.m pipeline-%.patch | $(BUILD)
	patch -s -o $@ $< pipeline-$*.patch

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	/usr/bin/time -f '%e s' -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: $$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log) states, $$(tail -1 $(BUILD)/$*.time)"
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q '$($*_EXPECT)' $(BUILD)/$*.log
	@echo "$*: failed as expected: $($*_EXPECT)"
	touch $@

clean:
	rm -rf $(BUILD)
