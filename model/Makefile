BUILD := ../build/model
TIME_LIMIT := 300
RUMUR_FLAGS := --deadlock-detection off --pack-state off
CC := cc
CFLAGS := -O3 -mcx16 -std=c11

# second size of the pipeline model: two sets of one way, three lines, no
# snoops, host writes to lines not granted
SETS := -e 's/^  SET_COUNT: 1;/  SET_COUNT: 2;/' \
        -e 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/' \
        -e 's/^  ADDRESS_COUNT: 2;/  ADDRESS_COUNT: 3;/' \
        -e 's/^  SNOOPS: true;/  SNOOPS: false;/' \
        -e 's/^  HOST_WRITES: false;/  HOST_WRITES: true;/'

# third size: two sets of one way, both lines in set 0, snoops, two order
# slots, one park entry, host writes to lines not granted
DISPLACED := -e 's/^  SET_COUNT: 1;/  SET_COUNT: 2;/' \
             -e 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/' \
             -e 's/^  SLOT_COUNT: 3;/  SLOT_COUNT: 2;/' \
             -e 's/^  PARK_COUNT: 2;/  PARK_COUNT: 1;/' \
             -e 's/^  HOST_WRITES: false;/  HOST_WRITES: true;/'

MODELS := cxl_messages lookup_pipeline lookup_pipeline_sets lookup_pipeline_displaced

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/cxl_messages.m: cxl_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/lookup_pipeline.m: lookup_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/lookup_pipeline_sets.m: lookup_pipeline.m | $(BUILD)
	sed $(SETS) $< > $@
	grep -q '^  SET_COUNT: 2;' $@
	grep -q '^  WAY_COUNT: 1;' $@
	grep -q '^  ADDRESS_COUNT: 3;' $@
	grep -q '^  SNOOPS: false;' $@
	grep -q '^  HOST_WRITES: true;' $@

$(BUILD)/lookup_pipeline_displaced.m: lookup_pipeline.m | $(BUILD)
	sed $(DISPLACED) $< > $@
	grep -q '^  SET_COUNT: 2;' $@
	grep -q '^  WAY_COUNT: 1;' $@
	grep -q '^  SLOT_COUNT: 2;' $@
	grep -q '^  PARK_COUNT: 1;' $@
	grep -q '^  HOST_WRITES: true;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads 2 $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits non-zero on a failed property; the report must also say so
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< --color off > $(BUILD)/$*.out 2>&1
	grep -q 'No error found' $(BUILD)/$*.out
	grep 'states, .* rules fired in' $(BUILD)/$*.out | tee $@

# Behaviour before each fix. Each verifier below is expected to fail: the
# target passes only when it fails with the counterexample named in EXPECT.
# One thread keeps the search breadth first, so the trace is a shortest one.
FAULTS := snoop_go_race go_over_invalid share_free_race use_count_saturation \
          park_wake_after_release retry_order unwritten_slot \
          retry_wake invalid_go_share host_holds_go \
          displaced_set_hit displaced_share_order candidate_waiting_set \
          refetch_after_invalid

snoop_go_race: BASE = lookup_pipeline
snoop_go_race: SWITCH = FIX_PARK_CHECK: false
snoop_go_race: EXPECT = parked snoop waits for a pending line

go_over_invalid: BASE = lookup_pipeline
go_over_invalid: SWITCH = FIX_GO_HOLD_INVALID: false
go_over_invalid: EXPECT = held line granted by the host

share_free_race: BASE = lookup_pipeline
share_free_race: SWITCH = FIX_SHARE_RECHECK: false
share_free_race: EXPECT = written order slot points to a valid entry

use_count_saturation: BASE = lookup_pipeline_sets
use_count_saturation: SWITCH = FIX_USE_SATURATION: false
use_count_saturation: EXPECT = written order slot points to a valid entry

park_wake_after_release: BASE = cxl_messages
park_wake_after_release: SWITCH = FIX_WAKE_BIT: false
park_wake_after_release: EXPECT = parked snoop waits for a pending line

retry_order: BASE = lookup_pipeline_sets
retry_order: SWITCH = FIX_RETRY_ORDER: false
retry_order: EXPECT = oldest read never waits for younger reads

unwritten_slot: BASE = lookup_pipeline_sets
unwritten_slot: SWITCH = FIX_FILLED: false
unwritten_slot: EXPECT = release read an order slot not yet written

retry_wake: BASE = lookup_pipeline_sets
retry_wake: SWITCH = FIX_RETRY_WAKE: false
retry_wake: EXPECT = every read and snoop completes once traffic stops

invalid_go_share: BASE = cxl_messages
invalid_go_share: SWITCH = FIX_REFETCH_AFTER_INVALID: false
invalid_go_share: EXPECT = line data older than its read

host_holds_go: BASE = cxl_messages
host_holds_go: SWITCH = HOST_HOLDS_GO_FOR_SNOOP: true
host_holds_go: EXPECT = every read and snoop completes once traffic stops

displaced_set_hit: BASE = lookup_pipeline_sets
displaced_set_hit: SWITCH = FIX_DISPLACED_SET_MISS: false
displaced_set_hit: EXPECT = displaced entry never hits through its set

displaced_share_order: BASE = lookup_pipeline_sets
displaced_share_order: SWITCH = FIX_SHARE_HOLD: false
displaced_share_order: EXPECT = oldest read never waits for younger reads

candidate_waiting_set: BASE = lookup_pipeline_sets
candidate_waiting_set: SWITCH = FIX_CANDIDATE_SETS: false
candidate_waiting_set: EXPECT = oldest read never waits for younger reads

refetch_after_invalid: BASE = lookup_pipeline_sets
refetch_after_invalid: SWITCH = FIX_REFETCH: false
refetch_after_invalid: EXPECT = line data older than its read

faults: $(FAULTS)

$(FAULTS): $(MODELS:%=$(BUILD)/%.m)
	sed 's/^  $(firstword $(SWITCH)) .*;/  $(SWITCH);/' $(BUILD)/$(BASE).m > $(BUILD)/$@.m
	grep -q '^  $(SWITCH);' $(BUILD)/$@.m
	rumur --threads 1 $(RUMUR_FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@.verifier $(BUILD)/$@.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$@.verifier --color off > $(BUILD)/$@.out 2>&1
	grep -q '$(EXPECT)' $(BUILD)/$@.out
	@echo "$@: counterexample in $(BUILD)/$@.out"

clean:
	rm -f $(foreach name,$(MODELS) $(FAULTS),$(addprefix $(BUILD)/$(name),.m .c .verifier .out .pass))

.PHONY: all faults clean $(FAULTS)
.SECONDARY:
