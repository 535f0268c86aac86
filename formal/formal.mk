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

# proofs on the RTL: the frame reader's waiting entry under the slice port rules, and those rules at the top
SBY ?= sby
PROOF_BUILD ?= $(FORMAL_BUILD)/proof
PROOF_TIMEOUT ?= 900

proof_inputs := $(sort $(filter %.sv,$(shell cat $(FORMAL_DIR)/slice.f $(FORMAL_DIR)/top.f)))

.PHONY: proof proof-slice-waiting proof-top-rules proof-late proof-mutants proof-tools

proof: proof-slice-waiting proof-top-rules proof-late proof-mutants

proof-tools:
	@for tool in $(SBY) yosys yosys-abc timeout; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "proof: $$tool not found" >&2; exit 1; }; \
	done

# each proof runs in a copy of its inputs
# The top's check of its walk counter is a concurrent assertion that the proof's reader cannot take, so
# the copy drops it. Nothing else in the RTL changes.
$(PROOF_BUILD)/%/stamp: $(FORMAL_DIR)/formal.mk $(FORMAL_DIR)/slice.f $(FORMAL_DIR)/top.f \
  $(FORMAL_DIR)/slice_waiting.sby $(FORMAL_DIR)/top_rules.sby $(wildcard $(FORMAL_DIR)/*.sv) \
  $(filter rtl/% tb/%,$(proof_inputs)) | proof-tools
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/tb/models
	@for file in $(proof_inputs); do \
	  case $$file in rtl/*|tb/*) cp $$file $(@D)/$$file ;; *) cp $(FORMAL_DIR)/$$file $(@D)/$$file ;; esac; \
	done
	@cp $(FORMAL_DIR)/slice.f $(FORMAL_DIR)/top.f $(FORMAL_DIR)/slice_waiting.sby $(FORMAL_DIR)/top_rules.sby $(@D)
	@sed -i '/walk_counted: assert property/,/;/d' $(@D)/rtl/tms_top.sv
	@! grep -n 'assert property' $(@D)/rtl/tms_top.sv || { echo "proof: tms_top.sv holds another concurrent assertion" >&2; exit 1; }
	@if [ $* = slow_read ]; then \
	  sed -i 's/read_valid = word_end;/read_valid = tick_valid;/' $(@D)/rtl/tms_slice_frame_reader.sv; \
	  grep -q 'read_valid = tick_valid;' $(@D)/rtl/tms_slice_frame_reader.sv || \
	    { echo "proof: no read-ahead line to change" >&2; exit 1; }; \
	fi
	@if [ $* = early_swap ]; then \
	  sed -i "s/SWAP_POSITION = 10'd1008;/SWAP_POSITION = 10'd8;/" $(@D)/rtl/tms_top_slot_timer.sv; \
	  grep -q "SWAP_POSITION = 10'd8;" $(@D)/rtl/tms_top_slot_timer.sv || \
	    { echo "proof: no swap position to change" >&2; exit 1; }; \
	fi
	@if [ $* = run_early ]; then \
	  sed -i 's/bus_request_seen || bus_ack_seen);/bus_request_seen);/' $(@D)/rtl/tms_top_cfg_crossing.sv; \
	  grep -q 'core_run = !(core_request || core_ack || bus_request_seen);' $(@D)/rtl/tms_top_cfg_crossing.sv || \
	    { echo "proof: no core_run line to change" >&2; exit 1; }; \
	fi
	@touch $@

# A proof must pass, and each damaged input must end on a counterexample. The slice's proof assumes at most
# two shadow writes in a row after the first swap, and also holds with three. Its damaged inputs are runs
# of four, no rule on shadow writes at all, and a frame reader whose read-ahead takes its table at every
# tick. The slice has the core clock only, and the bound of two holds at both clock ratios, so its runs
# serve both grades.
proof_run = cd $(PROOF_BUILD)/$3 && start=$$(date +%s); \
  timeout $(or $5,$(PROOF_TIMEOUT)) $(SBY) -f -d run_$2 $1.sby $2 > run_$2.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 124 ]; then echo "$1 $2: FAIL, time-out after $(or $5,$(PROOF_TIMEOUT)) s" >&2; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -q 'DONE ($4, rc=0)' run_$2.log; then \
    echo "$1 $2: FAIL, see $(PROOF_BUILD)/$3/run_$2.log" >&2; grep 'summary' run_$2.log >&2; exit 1; \
  fi; \
  echo "$1 $2: $(if $(filter PASS,$4),proved,counterexample found as it should), $$seconds s"

proof-slice-waiting: $(PROOF_BUILD)/prove/stamp $(PROOF_BUILD)/free_writes/stamp $(PROOF_BUILD)/slow_read/stamp
	@$(call proof_run,slice_waiting,prove,prove,PASS)
	@$(call proof_run,slice_waiting,runs_of_three,prove,PASS)
	@$(call proof_run,slice_waiting,runs_of_four,prove,FAIL)
	@$(call proof_run,slice_waiting,free_writes,free_writes,FAIL)
	@$(call proof_run,slice_waiting,slow_read,slow_read,FAIL)

# The rules at the top are proved in three parts on one harness: the slot timer, the crossing's reset
# handshake and pointers, and the crossing's drain with the fan-out, which assumes what the second part
# proves. Each part must fail on a damaged input: a swap taken eight ticks into the frame, a core side
# that runs while the bus side still acknowledges its reset, and a settling time of 8 edges, shorter than
# the drain. The timer's part and its damaged input keep no logic of the bus clock and run once. The others
# run at the clock ratio of each grade, 2,500/1,176 (850 MHz) and 2,500/1,000 (1 GHz), and their targets end
# in the ratio. The parts are separate targets, so make -j runs them side by side.
top_rules_ratios := 2.125 2.5
top_rules_by_ratio := protocol crossing run_early short_settle
top_rules_parts := timer early_swap \
  $(foreach part,$(top_rules_by_ratio),$(addprefix $(part)-ratio,$(top_rules_ratios)))
top_rules_dir_early_swap := early_swap
top_rules_dir_run_early := run_early
top_rules_expect_early_swap := FAIL
top_rules_expect_run_early := FAIL
top_rules_expect_short_settle := FAIL

# a run's part, its task in the proof's configuration, its folder and the result it must give
top_rules_part = $(firstword $(subst -, ,$1))
top_rules_task = $(subst .,_,$(subst -,_,$1))
top_rules_dir = $(or $(top_rules_dir_$(call top_rules_part,$1)),top_prove)
top_rules_expect = $(or $(top_rules_expect_$(call top_rules_part,$1)),PASS)

.PHONY: $(top_rules_parts:%=proof-top-rules-%) $(top_rules_ratios:%=proof-top-rules-ratio%)

proof-top-rules: $(top_rules_parts:%=proof-top-rules-%)

$(foreach ratio,$(top_rules_ratios),$(eval proof-top-rules-ratio$(ratio): proof-top-rules-timer \
  proof-top-rules-early_swap $(foreach part,$(top_rules_by_ratio),proof-top-rules-$(part)-ratio$(ratio))))

$(top_rules_parts:%=proof-top-rules-%): proof-top-rules-%: $(PROOF_BUILD)/top_prove/stamp \
  $(PROOF_BUILD)/early_swap/stamp $(PROOF_BUILD)/run_early/stamp
	@$(call proof_run,top_rules,$(call top_rules_task,$*),$(call top_rules_dir,$*),$(call top_rules_expect,$*))

# The crossing alone, with each synchronizer's first stage free to miss a change launched within one core
# period, at both clock ratios and with resets of at least 16 cycles. The reply part must prove. Each part
# must fail on its damaged copy: a core side that runs while the bus side still acknowledges, a core side
# that pops while it is stopped, and a bus side that stops acknowledging before the cleared reply toggle
# has arrived. Resets of one or two cycles must end on the handshake's and the FIFO's counterexamples. The
# handshake and FIFO proofs gave no answer within the time-out, so they stay out of make proof. The power-up
# run lets the bus clock start after the core reset has ended, which the specification's power-up rule
# forbids, and must end on the stray pop that shows why the rule is needed.
LATE_BUILD ?= $(PROOF_BUILD)/late
LATE_TIMEOUT ?= 1800
late_ratios := 2.125 2.5
late_runs := reply handshake_run_early fifo_early_pop reply_early_ack handshake_reset1 fifo_reset1 \
  handshake_reset2 fifo_reset2 power_up
late_open := handshake fifo
late_targets := $(foreach ratio,$(late_ratios),$(addsuffix -ratio$(ratio),$(late_runs) $(late_open)))
late_dir_handshake_run_early := run_early
late_dir_fifo_early_pop := early_pop
late_dir_reply_early_ack := early_ack
late_fail := handshake_run_early fifo_early_pop reply_early_ack handshake_reset1 fifo_reset1 \
  handshake_reset2 fifo_reset2 power_up

late_run = $(firstword $(subst -, ,$1))
late_dir = late/$(or $(late_dir_$(call late_run,$1)),rtl)
late_expect = $(if $(filter $(call late_run,$1),$(late_fail)),FAIL,PASS)

.PHONY: $(late_targets:%=proof-late-%) $(late_ratios:%=proof-late-ratio%)

proof-late: $(foreach ratio,$(late_ratios),$(addprefix proof-late-,$(addsuffix -ratio$(ratio),$(late_runs))))

$(foreach ratio,$(late_ratios),$(eval proof-late-ratio$(ratio): \
  $(addprefix proof-late-,$(addsuffix -ratio$(ratio),$(late_runs)))))

late_inputs := tb/models/ICGx1_ASAP7_75t_L.sv rtl/tms_clock_gate.sv rtl/tms_sync.sv rtl/tms_top_cfg_crossing.sv

# each damaged copy differs from the RTL in one line
late_damage_run_early := s/bus_request_seen || bus_ack_seen);/bus_request_seen);/
late_damaged_run_early := core_run = !(core_request || core_ack || bus_request_seen);
late_damage_early_pop := s/assign pop = core_run \&\& read_gray/assign pop = read_gray/
late_damaged_early_pop := assign pop = read_gray != write_gray_seen
late_damage_early_ack := s/read_gray_seen == 4'd0 \&\& !reply_toggle_seen/read_gray_seen == 4'd0/
late_damaged_early_ack := end else if (read_gray_seen == 4'd0) begin

$(LATE_BUILD)/%/stamp: $(FORMAL_DIR)/formal.mk $(FORMAL_DIR)/late_crossing.sby $(FORMAL_DIR)/late_crossing.sv \
  $(FORMAL_DIR)/clock_ratio.sv $(late_inputs) | proof-tools
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/tb/models
	@for file in $(late_inputs); do cp $$file $(@D)/$$file; done
	@cp $(FORMAL_DIR)/late_crossing.sby $(FORMAL_DIR)/late_crossing.sv $(FORMAL_DIR)/clock_ratio.sv $(@D)
	@if [ $* != rtl ]; then \
	  sed -i "$(late_damage_$*)" $(@D)/rtl/tms_top_cfg_crossing.sv; \
	  grep -qF "$(late_damaged_$*)" $(@D)/rtl/tms_top_cfg_crossing.sv || \
	    { echo "proof: no line to change for $*" >&2; exit 1; }; \
	fi
	@touch $@

$(late_targets:%=proof-late-%): proof-late-%: $(LATE_BUILD)/rtl/stamp $(LATE_BUILD)/run_early/stamp \
  $(LATE_BUILD)/early_pop/stamp $(LATE_BUILD)/early_ack/stamp
	@$(call proof_run,late_crossing,$(subst .,_,$(subst -,_,$*)),$(call late_dir,$*),$(call late_expect,$*),$(LATE_TIMEOUT))

# proofs that a surviving mutant changes nothing the block's users can see
# Each mutant is a copy of one RTL file with one edit and its module renamed with _mutant. The edit must
# change exactly one line. Each proof also runs on a mutant of the same logic that is visible, or without
# the port rule that it rests on, and must then end on a counterexample.
MUTANT_PROOF_BUILD := $(PROOF_BUILD)/mutants
MUTANT_PROOF_TIMEOUT ?= 1800

mutant_file_fill_step := rtl/tms_slice_frame_reader.sv
mutant_edit_fill_step := s/fill_step <= fill_step + 2'd1;/fill_step <= (fill_step + 2'd1) ^ 2'b10;/
mutant_file_fill_step_visible := rtl/tms_slice_frame_reader.sv
mutant_edit_fill_step_visible := s/fill_step <= fill_step + 2'd1;/fill_step <= (fill_step + 2'd1) ^ 2'b01;/
mutant_file_load_current := rtl/tms_slice_frame_reader.sv
mutant_edit_load_current := s/load_current <= read_into_current;/load_current <= 1'b0;/
mutant_file_load_current_visible := rtl/tms_slice_frame_reader.sv
mutant_edit_load_current_visible := s/load_current <= read_into_current;/load_current <= 1'b1;/

mutant_file_station_data := rtl/tms_top_cfg_fanout.sv
mutant_edit_station_data := s/station_data <= '0;/station_data <= {station_data[2:0], command_word[31:0]};/
mutant_file_station_write := rtl/tms_top_cfg_fanout.sv
mutant_edit_station_write := s/station_slice_write <= '0;/station_slice_write <= {station_slice_write[2:0], write};/

mutant_file_read_held := rtl/tms_slice_queue_state.sv
mutant_edit_read_held := s/assign read_enable = pick_here\[b\] || early_read;/assign read_enable = pick_here[b] || early_read || b == 0;/
mutant_file_pick_unread := rtl/tms_slice_queue_state.sv
mutant_edit_pick_unread := s/assign read_enable = pick_here\[b\] || early_read;/assign read_enable = early_read;/

# $(call mutant_copy,MUTANT,MODULE,FOLDER)
mutant_copy = sed -e 's/^module $2\b/module $2_mutant/' -e "$(mutant_edit_$1)" $(mutant_file_$1) > $3/mutants/$1.sv; \
  test "$$(diff $(mutant_file_$1) $3/mutants/$1.sv | grep -c '^>')" = 2 \
    || { echo "proof: the edit of mutant $1 does not change one line of $(mutant_file_$1)" >&2; exit 1; }

frame_reader_mutants := fill_step fill_step_visible load_current load_current_visible
frame_reader_inputs := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv rtl/tms_clock_gate.sv \
  rtl/tms_frame_ram.sv rtl/tms_slice_frame_reader.sv

$(MUTANT_PROOF_BUILD)/frame_reader/stamp: $(FORMAL_DIR)/formal.mk $(FORMAL_DIR)/slice_rules.sv \
  $(wildcard $(FORMAL_DIR)/mutants/frame_reader*) $(frame_reader_inputs) | proof-tools
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/tb/models $(@D)/mutants
	@for file in $(frame_reader_inputs); do cp $$file $(@D)/$$file; done
	@cp $(FORMAL_DIR)/slice_rules.sv $(FORMAL_DIR)/mutants/frame_reader.f $(FORMAL_DIR)/mutants/frame_reader.sby \
	  $(FORMAL_DIR)/mutants/frame_reader_pair.sv $(@D)
	@$(foreach mutant,$(frame_reader_mutants),$(call mutant_copy,$(mutant),tms_slice_frame_reader,$(@D));)
	@touch $@

fanout_mutants := station_data station_write
fanout_inputs := rtl/tms_top_pkg.sv rtl/tms_top_cfg_fanout.sv

$(MUTANT_PROOF_BUILD)/fanout/stamp: $(FORMAL_DIR)/formal.mk $(wildcard $(FORMAL_DIR)/mutants/fanout*) \
  $(fanout_inputs) | proof-tools
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/mutants
	@for file in $(fanout_inputs); do cp $$file $(@D)/$$file; done
	@cp $(FORMAL_DIR)/mutants/fanout.sby $(FORMAL_DIR)/mutants/fanout_pair.sv $(@D)
	@$(foreach mutant,$(fanout_mutants),$(call mutant_copy,$(mutant),tms_top_cfg_fanout,$(@D));)
	@touch $@

queue_state_mutants := read_held pick_unread
queue_state_inputs := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv rtl/tms_clock_gate.sv \
  rtl/tms_state_rf.sv rtl/tms_slice_queue_state.sv

$(MUTANT_PROOF_BUILD)/queue_state/stamp: $(FORMAL_DIR)/formal.mk $(wildcard $(FORMAL_DIR)/mutants/queue_state*) \
  $(queue_state_inputs) | proof-tools
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/tb/models $(@D)/mutants
	@for file in $(queue_state_inputs); do cp $$file $(@D)/$$file; done
	@cp $(FORMAL_DIR)/mutants/queue_state.sby $(FORMAL_DIR)/mutants/queue_state.f $(FORMAL_DIR)/mutants/queue_state_pair.sv $(@D)
	@$(foreach mutant,$(queue_state_mutants),$(call mutant_copy,$(mutant),tms_slice_queue_state,$(@D));)
	@touch $@

# The pops' bounded proof runs on a slice whose walk ends after one cycle, with its tables at zero as the walk
# leaves them, so that its depth is spent after the walk. Its damaged input commits a flow with an empty queue.
slice_pops_inputs := $(filter rtl/% tb/%,$(shell cat $(FORMAL_DIR)/mutants/slice_pops.f))

$(MUTANT_PROOF_BUILD)/slice_pops/stamp $(MUTANT_PROOF_BUILD)/slice_pops_unchecked/stamp: $(FORMAL_DIR)/formal.mk \
  $(wildcard $(FORMAL_DIR)/mutants/slice_pops*) $(slice_pops_inputs) | proof-tools
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/tb/models
	@for file in $(slice_pops_inputs); do cp $$file $(@D)/$$file; done
	@cp $(FORMAL_DIR)/mutants/slice_pops.sby $(FORMAL_DIR)/mutants/slice_pops.f $(FORMAL_DIR)/mutants/slice_pops.sv $(@D)
	@sed -i "s/walk_active <= walk_addr != 7'd127;/walk_active <= 1'b0;/" $(@D)/rtl/tms_slice.sv
	@grep -q "walk_active <= 1'b0;" $(@D)/rtl/tms_slice.sv || { echo "proof: no walk end to change" >&2; exit 1; }
	@if [ $(@D) = $(MUTANT_PROOF_BUILD)/slice_pops_unchecked ]; then \
	  sed -i 's/assign commit = queue_nonempty && hold_in != queue_tag && enough;/assign commit = hold_in != queue_tag \&\& enough;/' \
	    $(@D)/rtl/tms_slice_flow_pipe.sv; \
	  grep -q 'assign commit = hold_in != queue_tag && enough;' $(@D)/rtl/tms_slice_flow_pipe.sv \
	    || { echo "proof: no commit to change" >&2; exit 1; }; \
	fi
	@touch $@

# The walk's proof runs on the top with every block that the walk's cone leaves out cut free. Its damaged
# input is a top that ends its own walk count two edges early.
top_walk_inputs := $(filter rtl/% tb/%,$(shell cat $(FORMAL_DIR)/mutants/top_walk.f))

$(MUTANT_PROOF_BUILD)/top_walk/stamp $(MUTANT_PROOF_BUILD)/top_walk_short/stamp: $(FORMAL_DIR)/formal.mk \
  $(wildcard $(FORMAL_DIR)/mutants/top_walk*) $(top_walk_inputs) | proof-tools
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/tb/models
	@for file in $(top_walk_inputs); do cp $$file $(@D)/$$file; done
	@cp $(FORMAL_DIR)/mutants/top_walk.sby $(FORMAL_DIR)/mutants/top_walk.f $(FORMAL_DIR)/mutants/top_walk.sv $(@D)
	@sed -i '/walk_counted: assert property/,/;/d' $(@D)/rtl/tms_top.sv
	@sed -i '/steered_response_taken: assert property/,/;/d' $(@D)/rtl/tms_top_fetch_steer.sv
	@! grep -n 'assert property' $(@D)/rtl/*.sv || { echo "proof: another concurrent assertion in the RTL" >&2; exit 1; }
	@if [ $(@D) = $(MUTANT_PROOF_BUILD)/top_walk_short ]; then \
	  sed -i "s/walk_done <= walk_count == 7'd127;/walk_done <= walk_count == 7'd125;/" $(@D)/rtl/tms_top.sv; \
	  grep -q "walk_count == 7'd125;" $(@D)/rtl/tms_top.sv || { echo "proof: no walk count to change" >&2; exit 1; }; \
	fi
	@touch $@

.PHONY: proof-mutants proof-mutants-open proof-mutant-fill-step proof-mutant-load-current proof-mutant-station-data \
  proof-mutant-walk-end proof-mutant-read-held proof-mutant-pops

# The proofs of mutants 6 (top), 95, 102 and 26 (slice) gave no answer within their time-outs, so they stand
# apart in proof-mutants-open, which fails on them.
proof-mutants: proof-mutant-fill-step proof-mutant-station-data proof-mutant-read-held
proof-mutants-open: proof-mutant-load-current proof-mutant-walk-end proof-mutant-pops

# slice mutant 23: the fill steps count 0, 3, 2
proof-mutant-fill-step: PROOF_TIMEOUT = $(MUTANT_PROOF_TIMEOUT)
proof-mutant-fill-step: $(MUTANT_PROOF_BUILD)/frame_reader/stamp
	@$(call proof_run,frame_reader,fill_step,mutants/frame_reader,PASS)
	@$(call proof_run,frame_reader,fill_step_visible,mutants/frame_reader,FAIL)

# top mutant 6: the first word after a reset is read into the next word, under the slot timer's order of ticks
proof-mutant-load-current: PROOF_TIMEOUT = $(MUTANT_PROOF_TIMEOUT)
proof-mutant-load-current: $(MUTANT_PROOF_BUILD)/frame_reader/stamp
	@$(call proof_run,frame_reader,load_current,mutants/frame_reader,PASS)
	@$(call proof_run,frame_reader,load_current_visible,mutants/frame_reader,FAIL)
	@$(call proof_run,frame_reader,load_current_free_ticks,mutants/frame_reader,FAIL)

# top mutant 95: the fan-out's data stations without reset
proof-mutant-station-data: $(MUTANT_PROOF_BUILD)/fanout/stamp
	@$(call proof_run,fanout,station_data,mutants/fanout,PASS)
	@$(call proof_run,fanout,station_write,mutants/fanout,FAIL)

# slice mutants 95 and 102: the end of the table walk at enq_ready and fetch_rsp_ready
proof-mutant-walk-end: PROOF_TIMEOUT = $(MUTANT_PROOF_TIMEOUT)
proof-mutant-walk-end: $(MUTANT_PROOF_BUILD)/top_walk/stamp $(MUTANT_PROOF_BUILD)/top_walk_short/stamp
	@$(call proof_run,top_walk,walk,mutants/top_walk,PASS)
	@$(call proof_run,top_walk,short_walk,mutants/top_walk_short,FAIL)

# top mutants 1 and 100: a queue-table bank read in every cycle
proof-mutant-read-held: PROOF_TIMEOUT = $(MUTANT_PROOF_TIMEOUT)
proof-mutant-read-held: $(MUTANT_PROOF_BUILD)/queue_state/stamp
	@$(call proof_run,queue_state,read_held,mutants/queue_state,PASS)
	@$(call proof_run,queue_state,pick_unread,mutants/queue_state,FAIL)

# slice mutant 26: a pop that reads a count of 0, bounded at 40 cycles after the walk
proof-mutant-pops: PROOF_TIMEOUT = $(MUTANT_PROOF_TIMEOUT)
proof-mutant-pops: $(MUTANT_PROOF_BUILD)/slice_pops/stamp $(MUTANT_PROOF_BUILD)/slice_pops_unchecked/stamp
	@$(call proof_run,slice_pops,pops,mutants/slice_pops,PASS)
	@$(call proof_run,slice_pops,pops_unchecked,mutants/slice_pops_unchecked,FAIL)

# leave the including makefile's default goal as it was
.DEFAULT_GOAL := $(formal_default_goal)
