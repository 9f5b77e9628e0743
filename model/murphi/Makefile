# ============================================================================
# Makefile                 Murphi ordering models
# ============================================================================

BUILD   ?= $(abspath ../../build/murphi)
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

# ----------------------------------------------------------------------------
# Checked configurations
# ----------------------------------------------------------------------------

A0_MODELS := bank_depth2 bank_depth1 bank_two_banks tile_ops tile_rows
B0_MODELS := b0_depth2 b0_depth1 b0_two_banks
B1_MODELS := b1_depth2 b1_depth1 b1_two_banks
MODELS    := $(A0_MODELS) $(B0_MODELS) $(B1_MODELS)

bank_depth2_SOURCE    := trf_bank_order.m
bank_depth2_SET       := WQ_DEPTH=2 BANKS=1 ENTRIES=2
bank_depth2_DEADLOCK  := stuck

bank_depth1_SOURCE    := trf_bank_order.m
bank_depth1_SET       := WQ_DEPTH=1 BANKS=1 ENTRIES=2
bank_depth1_DEADLOCK  := stuck

bank_two_banks_SOURCE   := trf_bank_order.m
bank_two_banks_SET      := WQ_DEPTH=1 BANKS=2 ENTRIES=1
bank_two_banks_DEADLOCK := stuck

tile_ops_SOURCE       := trf_tile_order.m
tile_ops_SET          := LIVE_OPS=3 MAX_ROWS=3 FREE_ROWS=1 CREDITS=1
tile_ops_DEADLOCK     := stuttering

tile_rows_SOURCE      := trf_tile_order.m
tile_rows_SET         := LIVE_OPS=2 MAX_ROWS=3 FREE_ROWS=3 CREDITS=1
tile_rows_DEADLOCK    := stuttering

b0_depth2_SOURCE      := trf_bank_order.m
b0_depth2_SET         := B0=true WQ_DEPTH=2 BANKS=1 ENTRIES=2
b0_depth2_DEADLOCK    := stuck

b0_depth1_SOURCE      := trf_bank_order.m
b0_depth1_SET         := B0=true WQ_DEPTH=1 BANKS=1 ENTRIES=2
b0_depth1_DEADLOCK    := stuck

b0_two_banks_SOURCE   := trf_bank_order.m
b0_two_banks_SET      := B0=true WQ_DEPTH=1 BANKS=2 ENTRIES=1
b0_two_banks_DEADLOCK := stuck

# B1: store priority from a wait count of 3, a STORE row granted within 5
# cycles of its first request, an OPERAND row within 4 (interface
# definition, section 4.7)
B1_SET := B0=true STORE_WAITS=3 STORE_BOUND=5 OPERAND_BOUND=4

b1_depth2_SOURCE      := trf_bank_order.m
b1_depth2_SET         := $(B1_SET) WQ_DEPTH=2 BANKS=1 ENTRIES=2
b1_depth2_DEADLOCK    := stuck

b1_depth1_SOURCE      := trf_bank_order.m
b1_depth1_SET         := $(B1_SET) WQ_DEPTH=1 BANKS=1 ENTRIES=2
b1_depth1_DEADLOCK    := stuck

b1_two_banks_SOURCE   := trf_bank_order.m
b1_two_banks_SET      := $(B1_SET) WQ_DEPTH=1 BANKS=2 ENTRIES=1
b1_two_banks_DEADLOCK := stuck

# ----------------------------------------------------------------------------
# Seeded faults, each must fail with its message
# ----------------------------------------------------------------------------

A0_FAULTS := fault_late_forward fault_full_grants_write fault_write_forward \
             fault_no_row_order fault_old_rule fault_old_rule_reload \
             fault_chase_same fault_chase_queued fault_chase_oldest \
             fault_chase_stale fault_chase_repeats
B0_FAULTS := fault_b0_losses_only fault_b0_no_priority fault_b0_priority_full
B1_FAULTS := fault_b1_b0_threshold
FAULTS    := $(A0_FAULTS) $(B0_FAULTS) $(B1_FAULTS)

fault_late_forward_SOURCE        := trf_bank_order.m
fault_late_forward_SET           := LATE_FORWARD=true
fault_late_forward_DEADLOCK      := stuck
fault_late_forward_EXPECT        := read returned stale or foreign data

fault_full_grants_write_SOURCE   := trf_bank_order.m
fault_full_grants_write_SET      := FULL_GRANTS_WR=true
fault_full_grants_write_DEADLOCK := stuck
fault_full_grants_write_EXPECT   := read request not granted in two cycles

fault_write_forward_SOURCE       := trf_bank_order.m
fault_write_forward_SET          := WRITE_FORWARD=true
fault_write_forward_DEADLOCK     := stuck
fault_write_forward_EXPECT       := read returned stale or foreign data

fault_no_row_order_SOURCE        := trf_tile_order.m
fault_no_row_order_SET           := NO_ROW_ORDER=true LOAD_STORE_PAIRS=false OPERAND_LOAD_PAIRS=false
fault_no_row_order_DEADLOCK      := stuttering
fault_no_row_order_EXPECT        := deadlock

fault_old_rule_SOURCE            := trf_tile_order.m
fault_old_rule_SET               := OLD_RULE=true
fault_old_rule_DEADLOCK          := stuttering
fault_old_rule_EXPECT            := deadlock

fault_old_rule_reload_SOURCE     := trf_tile_order.m
fault_old_rule_reload_SET        := OLD_RULE=true LOAD_STORE_PAIRS=false IN_PLACE_PAIRS=false MAX_ROWS=4
fault_old_rule_reload_DEADLOCK   := stuttering
fault_old_rule_reload_EXPECT     := deadlock

fault_chase_same_SOURCE          := trf_tile_order.m
fault_chase_same_SET             := CHASE_SAME=true
fault_chase_same_DEADLOCK        := stuttering
fault_chase_same_EXPECT          := row issued before an earlier op on its tile issued it

fault_chase_queued_SOURCE        := trf_tile_order.m
fault_chase_queued_SET           := CHASE_QUEUED=true
fault_chase_queued_DEADLOCK      := stuttering
fault_chase_queued_EXPECT        := row issued before an earlier op on its tile issued it

fault_chase_oldest_SOURCE        := trf_tile_order.m
fault_chase_oldest_SET           := CHASE_OLDEST=true
fault_chase_oldest_DEADLOCK      := stuttering
fault_chase_oldest_EXPECT        := row issued before an earlier op on its tile issued it

fault_chase_stale_SOURCE         := trf_tile_order.m
fault_chase_stale_SET            := CHASE_STALE=true
fault_chase_stale_DEADLOCK       := stuttering
fault_chase_stale_EXPECT         := op started before an earlier op on its tile completed

fault_chase_repeats_SOURCE       := trf_tile_order.m
fault_chase_repeats_SET          := CHASE_REPEATS=true
fault_chase_repeats_DEADLOCK     := stuttering
fault_chase_repeats_EXPECT       := op started before an earlier op on its tile completed

fault_b0_losses_only_SOURCE      := trf_bank_order.m
fault_b0_losses_only_SET         := B0=true LOSSES_ONLY=true
fault_b0_losses_only_DEADLOCK    := stuck
fault_b0_losses_only_EXPECT      := store read not granted within its bound

fault_b0_no_priority_SOURCE      := trf_bank_order.m
fault_b0_no_priority_SET         := B0=true NO_PRIORITY=true
fault_b0_no_priority_DEADLOCK    := stuck
fault_b0_no_priority_EXPECT      := store read not granted within its bound

fault_b0_priority_full_SOURCE    := trf_bank_order.m
fault_b0_priority_full_SET       := B0=true PRIORITY_FULL=true
fault_b0_priority_full_DEADLOCK  := stuck
fault_b0_priority_full_EXPECT    := write request not granted in two cycles

# B0's threshold of 4 against B1's bound of 5 cycles
fault_b1_b0_threshold_SOURCE     := trf_bank_order.m
fault_b1_b0_threshold_SET        := B0=true STORE_WAITS=4 STORE_BOUND=5 OPERAND_BOUND=4
fault_b1_b0_threshold_DEADLOCK   := stuck
fault_b1_b0_threshold_EXPECT     := store read not granted within its bound

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all a0 b0 b1 models faults clean
.DELETE_ON_ERROR:

all: models faults
	@cat $(addprefix $(BUILD)/,$(addsuffix .result,$(MODELS) $(FAULTS))) > $(BUILD)/summary.txt
	@cat $(BUILD)/summary.txt

a0: $(addprefix $(BUILD)/,$(addsuffix .result,$(A0_MODELS) $(A0_FAULTS)))
	@cat $^

b0: $(addprefix $(BUILD)/,$(addsuffix .result,$(B0_MODELS) $(B0_FAULTS)))
	@cat $^

b1: $(addprefix $(BUILD)/,$(addsuffix .result,$(B1_MODELS) $(B1_FAULTS)))
	@cat $^

models: $(addprefix $(BUILD)/,$(addsuffix .result,$(MODELS)))

faults: $(addprefix $(BUILD)/,$(addsuffix .result,$(FAULTS)))

$(BUILD):
	mkdir -p $@

# Each run copies its source with the constants set, and fails when a
# constant is not found, so that a renamed constant cannot go unchecked.
define generate
$(BUILD)/$(1).m: $($(1)_SOURCE) Makefile | $(BUILD)
	cp $$< $$@.tmp
	for pair in $($(1)_SET); do \
	  name=$$$${pair%%=*}; value=$$$${pair#*=}; \
	  test "$$$$(grep -c "^  $$$$name *: [0-9a-z]*;" $$@.tmp)" = 1 || \
	    { echo "$(1): constant $$$$name not found once"; exit 1; }; \
	  sed -i "s/^\(  $$$$name *\): [0-9a-z]*;/\1: $$$$value;/" $$@.tmp; \
	done
	mv $$@.tmp $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $$(if $$(filter fault_%,$(1)),1,$(THREADS)) --deadlock-detection $($(1)_DEADLOCK) \
	  --colour off -o $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(MODELS) $(FAULTS),$(eval $(call generate,$(run))))

# A model passes only on a clean exit with both summary lines present. A
# time-out, a crash or a missing line is a failure.
$(addprefix $(BUILD)/,$(addsuffix .result,$(MODELS))): $(BUILD)/%.result: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log | tail -n 1); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log && [ -n "$$states" ]; then \
	  printf '%-26s pass  %10s states %5s s\n' $* $$states $$seconds > $@; \
	else \
	  printf '%-26s FAIL  exit %s after %s s, see %s\n' $* $$status $$seconds $(BUILD)/$*.log; \
	  exit 1; \
	fi

# A seeded fault passes when the checker stops on the expected message. Fault
# runs use one thread, because with several the first error reported, and so
# its message, depends on the thread schedule.
$(addprefix $(BUILD)/,$(addsuffix .result,$(FAULTS))): $(BUILD)/%.result: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && \
	   grep -q "$($*_EXPECT)" $(BUILD)/$*.log; then \
	  printf '%-26s caught  "%s" %5s s\n' $* "$($*_EXPECT)" $$seconds > $@; \
	else \
	  printf '%-26s MISSED  exit %s after %s s, see %s\n' $* $$status $$seconds $(BUILD)/$*.log; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
