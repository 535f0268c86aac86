FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
formal_default_goal := $(.DEFAULT_GOAL)
FORMAL_BUILD ?= $(or $(BUILD),build)/formal
FORMAL_THREADS ?= 4
FORMAL_TIMEOUT ?= 300
RUMUR ?= rumur
FORMAL_CC ?= cc

# configurations that must pass
FORMAL_PASS := \
  queue_protocol \
  queue_protocol_full_tracker \
  queue_pipeline \
  queue_pipeline_full_tracker

# configurations that must stop on the recorded counterexample
FORMAL_FAIL := \
  queue_protocol_stale_tail \
  queue_protocol_early_reuse \
  queue_pipeline_queue_forward \
  queue_pipeline_flow_forward \
  queue_pipeline_no_reserve

FORMAL_CONFIGS := $(FORMAL_PASS) $(FORMAL_FAIL)

formal_deadlock_queue_protocol := stuck
formal_deadlock_queue_pipeline := stuttering

formal_model_queue_protocol := queue_protocol
formal_model_queue_protocol_full_tracker := queue_protocol
formal_set_queue_protocol_full_tracker := DESCRIPTOR_COUNT=4 TRACKER_ENTRIES=1 LENGTH_COUNT=1

formal_model_queue_pipeline := queue_pipeline
formal_model_queue_pipeline_full_tracker := queue_pipeline
formal_set_queue_pipeline_full_tracker := DESCRIPTOR_COUNT=4 TRACKER_ENTRIES=1 LENGTH_COUNT=1

formal_model_queue_protocol_stale_tail := queue_protocol
formal_set_queue_protocol_stale_tail := FORGET_FREED_TAIL=false
formal_expect_queue_protocol_stale_tail := fetch returns a link written for another flow

formal_model_queue_protocol_early_reuse := queue_protocol
formal_set_queue_protocol_early_reuse := WAIT_FOR_FETCH=false
formal_expect_queue_protocol_early_reuse := fetch of a free descriptor

formal_model_queue_pipeline_queue_forward := queue_pipeline
formal_set_queue_pipeline_queue_forward := FORWARD_QUEUE_WRITTEN=false
formal_expect_queue_pipeline_queue_forward := enqueue into an empty queue is not the next packet

formal_model_queue_pipeline_flow_forward := queue_pipeline
formal_set_queue_pipeline_flow_forward := FORWARD_FLOW_WRITTEN=false
formal_expect_queue_pipeline_flow_forward := commit of a flow that is already eligible

formal_model_queue_pipeline_no_reserve := queue_pipeline
formal_set_queue_pipeline_no_reserve := DESCRIPTOR_COUNT=4 TRACKER_ENTRIES=1 RESERVE_FOR_POP=false
formal_expect_queue_pipeline_no_reserve := tracker overflow

.PHONY: model formal-tools $(FORMAL_CONFIGS:%=model-%)

model: $(FORMAL_CONFIGS:%=model-%)

formal-tools:
	@if ! command -v $(RUMUR) >/dev/null 2>&1; then \
	  echo "model: installing rumur"; \
	  apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; \
	fi
	@for tool in $(RUMUR) $(FORMAL_CC) timeout; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "model: $$tool not found" >&2; exit 1; }; \
	done

# each configuration is its model with some constants replaced
$(FORMAL_CONFIGS:%=$(FORMAL_BUILD)/%.m): $(FORMAL_BUILD)/%.m: \
  $(FORMAL_DIR)/queue_protocol.m $(FORMAL_DIR)/queue_pipeline.m $(FORMAL_DIR)/formal.mk
	@mkdir -p $(@D)
	@echo "configure $*: $(formal_model_$*) $(formal_set_$*)"
	@cp $(FORMAL_DIR)/$(formal_model_$*).m $@.tmp
	@for setting in $(formal_set_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;\$$/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;\$$" $@.tmp || \
	    { echo "configure $*: no constant $$name in $(formal_model_$*)" >&2; exit 1; }; \
	done
	@mv $@.tmp $@

$(FORMAL_CONFIGS:%=$(FORMAL_BUILD)/%.c): $(FORMAL_BUILD)/%.c: $(FORMAL_BUILD)/%.m | formal-tools
	$(RUMUR) --quiet --colour off --threads $(FORMAL_THREADS) \
	  --deadlock-detection $(formal_deadlock_$(formal_model_$*)) --output $@ $<

$(FORMAL_CONFIGS:%=$(FORMAL_BUILD)/%): $(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.c
	$(FORMAL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(FORMAL_PASS:%=model-%): model-%: $(FORMAL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(awk '$$2 == "states," && $$4 == "rules" { print $$1 " states, " $$3 " rules" }' $<.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time-out after $(FORMAL_TIMEOUT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "$*: FAIL, exit $$status, trace in $<.log" >&2; \
	  grep -A2 -E 'error trace for the error|liveness property' $<.log >&2; exit 1; \
	fi; \
	echo "$*: pass, $$explored, $$seconds s"

$(FORMAL_FAIL:%=model-%): model-%: $(FORMAL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(awk '$$2 == "states," && $$4 == "rules" { print $$1 " states, " $$3 " rules" }' $<.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time-out after $(FORMAL_TIMEOUT) s" >&2; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$(formal_expect_$*)' $<.log; then \
	  echo "$*: FAIL, counterexample \"$(formal_expect_$*)\" not found, see $<.log" >&2; exit 1; \
	fi; \
	echo "$*: counterexample found ($(formal_expect_$*)), $$explored, $$seconds s"

# leave the including makefile's default goal as it was
.DEFAULT_GOAL := $(formal_default_goal)
