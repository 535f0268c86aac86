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

.PHONY: sim sim-bench sim-one throughput sim-four-state

# the twelve runs, then the latency runs at the same core period, each set whatever the other gave
sim: $(tb_build)/verilator/Vtms_tb $(tb_build)/late/Vtms_tb
	@status=0; \
	$(MAKE) --no-print-directory sim-bench || status=1; \
	$(MAKE) --no-print-directory sim-late || status=1; \
	exit $$status

sim-bench: $(tb_build)/verilator/Vtms_tb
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

# latency runs: the bench with the synchronizer view of tb/latency in place of the RTL's, whose first stages
# take a change one edge late at random, bit by bit and from +sync_seed. The view prints a SYNC line for each
# instance at the end, after the verdict, so the verdict is read without those lines.
tb_late_rtl := $(filter-out rtl/tms_sync.sv,$(tb_rtl)) tb/latency/tms_sync.sv
TB_LATE_SEEDS ?= 1 2 3

# $(call tb_late_binary,FOLDER,DEFINES)
define tb_late_binary
	@mkdir -p $1
	$(tb_verilator) $2 --Mdir $1 -o Vtms_tb $(tb_models) $(tb_late_rtl) $(tb_bench) $(tb_bound) \
	  > $1/build.log 2>&1 || { grep -A3 '%Error' $1/build.log | head -40; exit 1; }
endef

$(tb_build)/late/Vtms_tb: $(tb_late_rtl) $(tb_models) $(tb_bench) $(tb_bound)
	$(call tb_late_binary,$(tb_build)/late)

$(tb_build)/late_damaged/Vtms_tb: $(tb_late_rtl) $(tb_models) $(tb_bench) $(tb_bound)
	$(call tb_late_binary,$(tb_build)/late_damaged,+define+SYNC_DAMAGED)

# $(call tb_late_verdict,LOG): BENCH PASS as the last line of the bench, no failure, and at least one late take
tb_late_verdict = verdict=$$(grep -v '^- \|^SYNC ' $1 | tail -1); \
  late=$$(sed -n 's/^SYNC .*: \([0-9]*\) of .*/\1/p' $1 | awk '{ sum += $$1 } END { print sum + 0 }'); \
  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $1; then verdict="BENCH FAIL"; \
  elif [ "$$late" -eq 0 ]; then verdict="NO LATE TAKE"; fi

# every run at each seed with +sync_late, and the two reset runs once more with both resets at the shortest
# width of the integration notes (16 cycles of the reset's own clock)
tb_late_runs := $(tb_tests) core_reset/16 bus_reset/16
tb_late_logs := $(tb_build)/late/logs

.PHONY: sim-late
sim-late: $(tb_build)/late/Vtms_tb
	@rm -rf $(tb_late_logs) && mkdir -p $(tb_late_logs)
	@failed=0; all_start=$$(date +%s.%N); \
	for seed in $(TB_LATE_SEEDS); do \
	  for run in $(tb_late_runs); do \
	    t=$${run%/*}; width=$${run#$$t}; width=$${width#/}; \
	    log=$(tb_late_logs)/$$t$${width:+_$$width}_seed$$seed.log; \
	    start=$$(date +%s.%N); \
	    $(tb_build)/late/Vtms_tb +test=$$t +period_ns=$(tb_period_ns) +sync_seed=$$seed +sync_late \
	      $${width:++reset_cycles=$$width} > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    $(call tb_late_verdict,$$log); \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	    printf '%-12s %-9s seed %-3s %-12s %5d late takes %6.2f s\n' $$t "$${width:+reset $$width}" $$seed \
	      "$$verdict" $$late $$(echo "$$end - $$start" | bc); \
	    [ "$$verdict" = "BENCH PASS" ] || grep -m5 '^ERROR' $$log || true; \
	  done; \
	done; \
	all_end=$$(date +%s.%N); \
	cat $(tb_late_logs)/*.log | awk '/^SYNC / { late[$$2] += $$5 } \
	  END { n = 0; for (i in late) { n++; printf "  %-56s %6d late takes in all\n", i, late[i]; if (late[i] == 0) bad++ } \
	        if (n != 7) { print "  " n " synchronizer instances seen, 7 expected"; bad++ } exit bad > 0 }' \
	  || failed=$$((failed + 1)); \
	printf 'latency runs at %s ns, seeds %s: %6.2f s, %d failed\n' $(tb_period_ns) "$(TB_LATE_SEEDS)" \
	  $$(echo "$$all_end - $$all_start" | bc) $$failed; \
	test $$failed -eq 0

# The damaged view must fail the bench. +sync_damage=wrong flips bit 0 of the write pointer's first stage
# for one edge while the pointer rests, and the target passes only on a failed run with an ERROR line.
tb_damaged_logs := $(tb_build)/late_damaged/logs

.PHONY: sim-late-damaged sim-late-two-edges
sim-late-damaged: $(tb_build)/late_damaged/Vtms_tb
	@mkdir -p $(tb_damaged_logs)
	@log=$(tb_damaged_logs)/shaping_wrong.log; \
	$(tb_build)/late_damaged/Vtms_tb +test=shaping +period_ns=$(tb_period_ns) +sync_seed=1 +sync_late \
	  +sync_damage=wrong > $$log 2>&1; \
	$(call tb_late_verdict,$$log); \
	wrong=$$(sed -n 's/^SYNC .*u_write_gray_sync.* damage wrong: \([0-9]*\) damaged takes/\1/p' $$log); \
	if [ "$$verdict" = "BENCH FAIL" ] && [ "$${wrong:-0}" -gt 0 ] && grep -q '^ERROR' $$log; then \
	  echo "the damaged view fails shaping with $$wrong wrong takes, as it should: $$(grep -m1 '^ERROR' $$log)"; \
	else \
	  echo "the damaged view was not caught: $$verdict, $${wrong:-no} wrong takes"; exit 1; \
	fi

# the short latency runs of CI: both reset runs at 16 cycles with one seed
.PHONY: sim-late-short
sim-late-short: $(tb_build)/late/Vtms_tb
	@mkdir -p $(tb_late_logs)
	@failed=0; \
	for t in core_reset bus_reset; do \
	  log=$(tb_late_logs)/$${t}_16_short.log; \
	  $(tb_build)/late/Vtms_tb +test=$$t +period_ns=$(tb_period_ns) +sync_seed=1 +sync_late +reset_cycles=16 \
	    > $$log 2>&1; \
	  $(call tb_late_verdict,$$log); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  printf '%-12s reset 16 seed 1   %-12s %5d late takes\n' $$t "$$verdict" $$late; \
	  [ "$$verdict" = "BENCH PASS" ] || grep -m5 '^ERROR' $$log || true; \
	done; \
	test $$failed -eq 0

# Bit 0 of every synchronizer two edges late, over every run. The interface specification lets the first
# stage take a write pointer step as late as the third core edge after the bus edge, so this prints the
# bench's verdicts and fails only on a run that gives none.
sim-late-two-edges: $(tb_build)/late_damaged/Vtms_tb
	@mkdir -p $(tb_damaged_logs)
	@missing=0; \
	for t in $(tb_tests); do \
	  log=$(tb_damaged_logs)/$${t}_late2.log; \
	  $(tb_build)/late_damaged/Vtms_tb +test=$$t +period_ns=$(tb_period_ns) +sync_seed=1 +sync_late \
	    +sync_damage=late2 > $$log 2>&1; \
	  grep -q '^BENCH \(PASS\|FAIL\)$$' $$log || missing=$$((missing + 1)); \
	  $(call tb_late_verdict,$$log); \
	  printf '%-12s %-12s %s\n' $$t "$$verdict" "$$(grep -m1 '^ERROR' $$log | cut -c1-150)"; \
	done; \
	test $$missing -eq 0
