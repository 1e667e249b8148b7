# Murphi models of the bias protocol (rumur)

BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC := cc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS ?= 4
RUMURFLAGS := --threads $(THREADS) --quiet

# The message model checks progress with its liveness property. The pipeline clock is always
# enabled, so there a deadlock is an edge that changes nothing.
MESSAGES_DEADLOCK := --deadlock-detection stuck
PIPELINE_DEADLOCK := --deadlock-detection stuttering

# message model variants
MESSAGES_PASS := messages_a0 messages_b0 messages_b0_wait messages_one_flip messages_late_write_fix
MESSAGES_FAIL := messages_a0_wait messages_race

messages_a0_SET :=
messages_b0_SET := BYPASS=true
messages_b0_wait_SET := BYPASS=true HOST_WAITS_FOR_WRITE=true
messages_one_flip_SET := FLIPS=1
messages_late_write_fix_SET := GO_OVERTAKES_WRITE=true
messages_a0_wait_SET := HOST_WAITS_FOR_WRITE=true
messages_race_SET := GO_OVERTAKES_WRITE=true LIVE_FROM_ARRIVAL=false

# expected failures
messages_a0_wait_EXPECT := deadlock
messages_race_EXPECT := device read old data

# pipeline model variants
PIPELINE_PASS := pipeline_a0 pipeline_b0 pipeline_grant_delay pipeline_a0_writeback \
                 pipeline_b0_writeback pipeline_b0_writeback_wait
PIPELINE_FAIL := pipeline_free_unchecked pipeline_old_bitmap pipeline_rearm_unmarked \
                 pipeline_steal_unscheduled pipeline_reassign_unchecked pipeline_cancel_off \
                 pipeline_a0_writeback_wait pipeline_cancel_marked_only_writeback \
                 pipeline_bypass_marked_only_writeback pipeline_bypass_marked_only_writeback_wait \
                 pipeline_bypass_hold_while_owed_writeback_wait

# The write-back variants keep sent writes in the RwD header FIFO and run one device request and
# four host requests, the smallest budget at which a write-back can find no RwD credit.
writeback = WRITE_BACKS=1 WRITE_FIFO=1 DEVICE_REQUESTS=1 HOST_REQUESTS=4

# B0 change 1: bypass of marked writes
b0 = BYPASS=true

pipeline_a0_SET :=
pipeline_b0_SET := $(b0)
pipeline_grant_delay_SET := GRANT_DELAY=true
pipeline_a0_writeback_SET := $(writeback)
pipeline_b0_writeback_SET := $(writeback) $(b0)
pipeline_b0_writeback_wait_SET := $(writeback) $(b0) HOST_WAITS_FOR_WRITE=true

# design faults the model must catch
pipeline_free_unchecked_SET := GRANT_DELAY=true CHECK_S2_HIT_ON_FREE=false
pipeline_old_bitmap_SET := MARK_AFTER_GO=false
pipeline_rearm_unmarked_SET := MARK_ON_REARM=false
pipeline_steal_unscheduled_SET := STEAL_AHEAD=false
pipeline_reassign_unchecked_SET := HANDOVER_WAITS_FOR_EMPTY=false
pipeline_cancel_off_SET := $(writeback) EARLY_CANCEL=false

# A0 queues a marked write under its flip, so a host that holds the line's GO until that write
# completes deadlocks it. The early-cancel flag stays clear while the host keeps an RwD credit unused,
# and the drain bound plays no part. The B0 bypass removes this case.
pipeline_a0_writeback_wait_SET := $(writeback) HOST_WAITS_FOR_WRITE=true

# The early cancel used to take only a marked write. Unmarked write-backs then fill the queue under a
# flip whose host holds a dirty line's GO, and under the bypass no marked write ever queues.
pipeline_cancel_marked_only_writeback_SET := $(writeback) CANCEL_ON_ANY_WRITE=false
pipeline_bypass_marked_only_writeback_SET := $(writeback) BYPASS=true CANCEL_ON_ANY_WRITE=false
pipeline_bypass_marked_only_writeback_wait_SET := $(writeback) BYPASS=true CANCEL_ON_ANY_WRITE=false \
  HOST_WAITS_FOR_WRITE=true

# The old drain bound, under which an entry cancelled with a GO owed raises host_hold, which keeps
# the write-back in the RwD header FIFO. It runs with the bypass, since without it the marked-write
# deadlock above is found first.
pipeline_bypass_hold_while_owed_writeback_wait_SET := $(writeback) BYPASS=true HOLD_WHILE_OWED=true \
  HOST_WAITS_FOR_WRITE=true

pipeline_free_unchecked_EXPECT := queue entry points at a free flip
pipeline_old_bitmap_EXPECT := marked differs from the line
pipeline_rearm_unmarked_EXPECT := marked differs from the line
pipeline_steal_unscheduled_EXPECT := bit select used another request
pipeline_reassign_unchecked_EXPECT := waiting page has no flip
pipeline_cancel_off_EXPECT := deadlock
pipeline_a0_writeback_wait_EXPECT := deadlock
pipeline_cancel_marked_only_writeback_EXPECT := deadlock
pipeline_bypass_marked_only_writeback_EXPECT := deadlock
pipeline_bypass_marked_only_writeback_wait_EXPECT := deadlock
pipeline_bypass_hold_while_owed_writeback_wait_EXPECT := deadlock

PASS := $(MESSAGES_PASS) $(PIPELINE_PASS)
FAIL := $(MESSAGES_FAIL) $(PIPELINE_FAIL)

.PHONY: all messages pipeline $(PASS) $(FAIL) clean
.SECONDARY:

all: messages pipeline

messages: $(MESSAGES_PASS) $(MESSAGES_FAIL)

pipeline: $(PIPELINE_PASS) $(PIPELINE_FAIL)

$(BUILD):
	mkdir -p $@

# Variant source, verifier and run. A setting that matches no constant stops the build.
define variant
$(BUILD)/$(1).m: $(2) Makefile | $(BUILD)
	sed -e '' $(foreach s,$($(1)_SET),-e 's/^  $(firstword $(subst =, ,$(s))) : .*/  $(subst =, : ,$(s));/') $(2) > $$@
	@for s in $($(1)_SET); do \
	  grep -qx "  $$$${s%%=*} : $$$${s#*=};" $$@ || { echo "$$$$s matches no constant"; rm -f $$@; exit 1; }; \
	done

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) $(3) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach v,$(MESSAGES_PASS) $(MESSAGES_FAIL),$(eval $(call variant,$(v),hdmb_messages.m,$(MESSAGES_DEADLOCK))))
$(foreach v,$(PIPELINE_PASS) $(PIPELINE_FAIL),$(eval $(call variant,$(v),hdmb_pipeline.m,$(PIPELINE_DEADLOCK))))

# A passing variant must finish clean. The verifier counts a cover that is never hit as an error.
# A run is cut at TIME_LIMIT seconds, and a cut run fails.
TIME_LIMIT ?= 300

$(PASS): %: $(BUILD)/%
	@echo "running $@"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -A4 '^Status' $(BUILD)/$@.log | grep -v '^$$'; \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: PASS"; \
	else \
	  echo "$@: FAIL (see $(BUILD)/$@.log)"; exit 1; \
	fi

# A failing variant must stop on its own expected error and on no other.
$(FAIL): %: $(BUILD)/%
	@echo "running $@ (expected to fail: $($@_EXPECT))"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -A2 'error trace for the error' $(BUILD)/$@.log | grep -q '$($@_EXPECT)'; then \
	  echo "$@: expected failure seen ($($@_EXPECT))"; \
	else \
	  echo "$@: expected failure NOT seen (see $(BUILD)/$@.log)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
