# Murphi models of the bias protocol (rumur)

BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC := cc
CFLAGS := -std=gnu11 -O2 -mcx16
THREADS ?= 4
RUMURFLAGS := --threads $(THREADS) --quiet

# The message model checks progress with its liveness property. The pipeline clock is always
# enabled, so there a deadlock is an edge that changes nothing.
MESSAGES_DEADLOCK := --deadlock-detection stuck
PIPELINE_DEADLOCK := --deadlock-detection stuttering

set = -e 's/^  $(1) : .*/  $(1) : $(2);/'

# message model variants
MESSAGES_PASS := messages_a0 messages_b0 messages_b0_wait messages_one_flip messages_late_write_fix
MESSAGES_FAIL := messages_a0_wait messages_race

messages_a0_SED :=
messages_b0_SED := $(call set,BYPASS,true)
messages_b0_wait_SED := $(call set,BYPASS,true) $(call set,HOST_WAITS_FOR_WRITE,true)
messages_one_flip_SED := $(call set,FLIPS,1)
messages_late_write_fix_SED := $(call set,GO_OVERTAKES_WRITE,true) $(call set,LATE_WRITE_FIX,true)
messages_a0_wait_SED := $(call set,HOST_WAITS_FOR_WRITE,true)
messages_race_SED := $(call set,GO_OVERTAKES_WRITE,true)

# expected failures
messages_a0_wait_EXPECT := deadlock
messages_race_EXPECT := device read old data

# pipeline model variants
PIPELINE_PASS := pipeline_a0 pipeline_b0 pipeline_grant_delay
PIPELINE_FAIL := pipeline_free_unchecked pipeline_old_bitmap pipeline_rearm_unmarked \
                 pipeline_steal_unscheduled pipeline_reassign_unchecked

pipeline_a0_SED :=
pipeline_b0_SED := $(call set,BYPASS,true)
pipeline_grant_delay_SED := $(call set,GRANT_DELAY,true)
pipeline_free_unchecked_SED := $(call set,GRANT_DELAY,true) $(call set,CHECK_S2_HIT_ON_FREE,false)
pipeline_old_bitmap_SED := $(call set,MARK_AFTER_GO,false)
pipeline_rearm_unmarked_SED := $(call set,MARK_ON_REARM,false)
pipeline_steal_unscheduled_SED := $(call set,STEAL_AHEAD,false)
pipeline_reassign_unchecked_SED := $(call set,REASSIGN_CHECKS_S2,false)

pipeline_free_unchecked_EXPECT := queue entry points at a free flip
pipeline_old_bitmap_EXPECT := marked differs from the line
pipeline_rearm_unmarked_EXPECT := marked differs from the line
pipeline_steal_unscheduled_EXPECT := bit select used another request
pipeline_reassign_unchecked_EXPECT := waiting page has no flip

PASS := $(MESSAGES_PASS) $(PIPELINE_PASS)
FAIL := $(MESSAGES_FAIL) $(PIPELINE_FAIL)

.PHONY: all messages pipeline $(PASS) $(FAIL) clean
.SECONDARY:

all: messages pipeline

messages: $(MESSAGES_PASS) $(MESSAGES_FAIL)

pipeline: $(PIPELINE_PASS) $(PIPELINE_FAIL)

$(BUILD):
	mkdir -p $@

# variant source, verifier and run
define variant
$(BUILD)/$(1).m: $(2) Makefile | $(BUILD)
	sed -e '' $($(1)_SED) $(2) > $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) $(3) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach v,$(MESSAGES_PASS) $(MESSAGES_FAIL),$(eval $(call variant,$(v),hdmb_messages.m,$(MESSAGES_DEADLOCK))))
$(foreach v,$(PIPELINE_PASS) $(PIPELINE_FAIL),$(eval $(call variant,$(v),hdmb_pipeline.m,$(PIPELINE_DEADLOCK))))

# A passing variant must finish clean with every cover hit.
$(PASS): %: $(BUILD)/%
	@echo "running $@"
	@timeout 600 $< > $(BUILD)/$@.log 2>&1; status=$$?; \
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
	@timeout 600 $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log; \
	if [ $$status -ne 0 ] && grep -A2 'error trace for the error' $(BUILD)/$@.log | grep -q '$($@_EXPECT)'; then \
	  echo "$@: expected failure seen ($($@_EXPECT))"; \
	else \
	  echo "$@: expected failure NOT seen (see $(BUILD)/$@.log)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
