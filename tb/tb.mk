include tools/tools.mk

BUILD ?= build
tb_build := $(BUILD)/tb
tb_tests := workload latency shaping long_queue credit swap core_reset bus_reset enq_flood fetch idle_slots random
tb_period_ns = $(or $(core_period_ns),1.176)
tb_entries := 8 16 24

tb_bench := tb/tms_ref_model.sv tb/tms_tb_ahb_master.sv tb/tms_tb_queue_manager.sv tb/tms_tb_link_memory.sv \
            tb/tms_tb_packet_reader.sv tb/tms_tb_port_fifos.sv tb/tms_tb.sv
tb_models := $(wildcard tb/models/*.sv)
# checks bound to the slices' ports, in the project's own builds only
tb_bound := tb/tms_tb_slice_rules.sv
tb_rtl := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
tb_threads ?= 4

# the flags of the sign-off bench build, plus the warnings it ignores
tb_verilator := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                --top-module tms_tb -j $(tb_threads)

# runs one bench binary over every test and prints each verdict and its time
define tb_run_all
	@mkdir -p $(2)
	@failed=0; all_start=$$(date +%s.%N); \
	for t in $(tb_tests); do \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$t +period_ns=$(tb_period_ns) > $(2)/$$t.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(2)/$$t.log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(2)/$$t.log; then failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
	  printf '%-12s %-10s %6.2f s\n' $$t "$$verdict" $$(echo "$$end - $$start" | bc); \
	  grep '^FIGURE' $(2)/$$t.log || true; \
	done; \
	all_end=$$(date +%s.%N); \
	printf 'all runs %6.2f s, %d failed\n' $$(echo "$$all_end - $$all_start" | bc) $$failed; \
	test $$failed -eq 0
endef

$(tb_build)/verilator/Vtms_tb: $(tb_rtl) $(tb_models) $(tb_bench) $(tb_bound)
	@mkdir -p $(tb_build)/verilator
	$(tb_verilator) --Mdir $(tb_build)/verilator -o Vtms_tb $(tb_models) $(tb_rtl) $(tb_bench) $(tb_bound) \
	  > $(tb_build)/verilator/build.log 2>&1 || { grep -A3 '%Error' $(tb_build)/verilator/build.log | head -40; exit 1; }

.PHONY: sim sim-one throughput sim-four-state

sim: $(tb_build)/verilator/Vtms_tb
	$(call tb_run_all,$(tb_build)/verilator/Vtms_tb,$(tb_build)/logs)

# TB_ARGS adds plusargs, such as +sync_late
sim-one: $(tb_build)/verilator/Vtms_tb
	@test -n "$(TEST)" || { echo "name the run: make sim-one TEST=workload"; exit 1; }
	@mkdir -p $(tb_build)/logs
	@$(tb_build)/verilator/Vtms_tb +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(tb_period_ns) $(TB_ARGS) \
	  > $(tb_build)/logs/$(TEST).log 2>&1; \
	grep -v '^- ' $(tb_build)/logs/$(TEST).log; \
	[ "$$(grep -v '^- ' $(tb_build)/logs/$(TEST).log | tail -1)" = "BENCH PASS" ]

# the bench cannot set parameters, so each entry count builds from a copy of the
# slice with its default edited
$(tb_build)/entries%/Vtms_tb: $(tb_rtl) $(tb_models) $(tb_bench) $(tb_bound)
	@mkdir -p $(tb_build)/entries$*
	sed -E 's/(parameter int FETCH_ENTRIES = )[0-9]+/\1$*/' rtl/tms_slice.sv > $(tb_build)/entries$*/tms_slice.sv
	grep -q 'parameter int FETCH_ENTRIES = $*$$' $(tb_build)/entries$*/tms_slice.sv \
	  || { echo "no FETCH_ENTRIES default in rtl/tms_slice.sv"; exit 1; }
	$(tb_verilator) --Mdir $(tb_build)/entries$* -o Vtms_tb $(tb_models) \
	  $(filter-out rtl/tms_slice.sv,$(tb_rtl)) $(tb_build)/entries$*/tms_slice.sv $(tb_bench) $(tb_bound) \
	  > $(tb_build)/entries$*/build.log 2>&1 || { grep -A3 '%Error' $(tb_build)/entries$*/build.log | head -40; exit 1; }

# The grade's least dequeue rate is 3,999 dequeues in the workload's window of 4,000 cycles, and the latency
# run must take at most 10 cycles from slot to dequeue. A core period without its own least rate fails
# unless TB_LEAST_MPPS is given.
tb_least_mpps_1.176 := 850.0
tb_least_mpps_1.0 := 999.7
TB_LEAST_MPPS ?= $(tb_least_mpps_$(tb_period_ns))
TB_MOST_SLOT_CYCLES ?= 10

# $(call tb_figure,LOG,NAME,LIMIT,COMPARISON): the FIGURE line's value, which must be a number and
# compare with the limit as >= or <=
tb_figure = value=$$(sed -n 's/^FIGURE $2 //p' $1); \
  if awk -v value="$$value" -v limit="$3" \
       'BEGIN { exit !(value ~ /^[0-9]+(\.[0-9]+)?$$/ && limit ~ /^[0-9]+(\.[0-9]+)?$$/ && value + 0 $4 limit + 0) }'; \
  then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
  echo "  $2 $${value:-missing}, limit $4 $(or $3,missing): $$verdict"

throughput: $(foreach e,$(tb_entries),$(tb_build)/entries$(e)/Vtms_tb)
	@failed=0; \
	for e in $(tb_entries); do \
	  echo "FETCH_ENTRIES $$e at $(tb_period_ns) ns:"; \
	  for t in workload latency; do \
	    log=$(tb_build)/entries$$e/$$t.log; \
	    $(tb_build)/entries$$e/Vtms_tb +test=$$t +period_ns=$(tb_period_ns) > $$log 2>&1; \
	    verdict=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=$$((failed + 1)); verdict="BENCH FAIL"; fi; \
	    echo "  $$t: $$verdict"; \
	  done; \
	  $(call tb_figure,$(tb_build)/entries$$e/workload.log,deq_mpps,$(TB_LEAST_MPPS),>=); \
	  $(call tb_figure,$(tb_build)/entries$$e/latency.log,slot_to_deq_cycles,$(TB_MOST_SLOT_CYCLES),<=); \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# the reset run in the four-state simulator: no valid, ready or response output may be unknown after reset
$(tb_build)/four_state/files.f: $(tb_rtl) $(tb_models) $(tb_bench) $(tb_bound)
	@mkdir -p $(tb_build)/four_state
	printf '%s\n' $(abspath $(tb_models) $(tb_rtl) $(tb_bench) $(tb_bound)) > $@

sim-four-state: $(tb_build)/four_state/files.f
	cd $(tb_build)/four_state && $(SIM_RUN) $(SIM_FILES) files.f $(SIM_TOP) tms_tb +test=core_reset \
	  +period_ns=$(tb_period_ns) > core_reset.log 2>&1; status=$$?; \
	grep -v '^- ' core_reset.log | tail -5; \
	test $$status -eq 0 && [ "$$(grep -v '^- ' core_reset.log | tail -1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' core_reset.log

# fault checks: a copy of the sources holds every fault of tests/cases/bench_faults.tsv, selected by +fault=N, and each
# must fail its run with the listed text. Assertions are off, so that the bench's own checks are seen.
tb_fault_build := $(tb_build)/faults

$(tb_fault_build)/Vtms_tb: $(tb_rtl) $(tb_models) $(tb_bench) $(tb_bound) tests/cases/bench_faults.tsv tb/fault_copy.py
	@rm -rf $(tb_fault_build)/src && mkdir -p $(tb_fault_build)/src
	python3 tb/fault_copy.py $(tb_fault_build)/src > $(tb_fault_build)/list.txt
	$(tb_verilator) --Mdir $(tb_fault_build) -o Vtms_tb $(tb_models) $(tb_fault_build)/src/tms_fault.sv \
	  $(addprefix $(tb_fault_build)/src/,$(tb_rtl) $(tb_bench) $(tb_bound)) \
	  > $(tb_fault_build)/build.log 2>&1 || { grep -A3 '%Error' $(tb_fault_build)/build.log | head -40; exit 1; }

.PHONY: sim-faults
sim-faults: $(tb_fault_build)/Vtms_tb
	@failed=0; \
	while read number run expected; do \
	  log=$(tb_fault_build)/fault$$number.log; \
	  $(tb_fault_build)/Vtms_tb +test=$$run +fault=$$number +verilator+noassert +period_ns=$(tb_period_ns) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] && grep -qF -- "$$expected" $$log; then \
	    echo "fault $$number, $$run: $$(grep -m1 -F -- "$$expected" $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "fault $$number, $$run: NOT CAUGHT as listed ($$expected)"; \
	  fi; \
	done < $(tb_fault_build)/list.txt; \
	echo "$$failed faults not caught"; \
	test $$failed -eq 0
