include flow/grade.mk
.DEFAULT_GOAL := all
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/tms_top/rules.mk
include eco/eco.mk
include tb/tb.mk
include formal/formal.mk
include scripts/checks.mk
include scripts/targets.mk

levels := tms_slice tms_top

.PHONY: all test ci function early check-floorplan
all: place-tms_slice

# function checks of sign-off, each level with its own output folder
function_checks ?= lock,design,bench,mutants,coverage

# $(call signoff_rules,LEVEL,EARLY INPUT,OPTIONS,NEEDS OF BOTH)
define signoff_rules
.PHONY: function-$1 early-$1
function-$1: $4
	signoff run signoff/$1$(grade).toml -j $$(SIGNOFF_CORES) $3 --only $(function_checks) --out $(BUILD)/signoff/$1.function

early-$1: $2 $4
	signoff run signoff/$1$(grade).toml -j $$(SIGNOFF_CORES) $3 --early $2 --out $(BUILD)/signoff/$1.early
endef

# The top's checks here take the placed slice's netlist and views in place of the routed ones, which its
# configuration names for the full sign-off. The top is not placed for them, so its early check reads the
# synthesized netlist.
placed_slice := -D slice_netlist=$(BUILD)/tms_slice/reports/placed.v -D slice_views=$(placed_views)

$(eval $(call signoff_rules,tms_slice,$(BUILD)/tms_slice/reports/placed.def))
$(eval $(call signoff_rules,tms_top,$(BUILD)/tms_top/synth/tms_top.v,$(placed_slice),$(BUILD)/tms_slice/stamps/place.done))
early-tms_top: $(placed_views)/views.done

function: $(addprefix function-,$(levels))
early: $(addprefix early-,$(levels))

# floorplan and scan targets of the placed slice, and the same check seen to fail on a damaged copy
asap7_lef := $(FLOW_HOME)/platforms/asap7/lef
check_floorplan = python3 scripts/check_floorplan.py --level $1 --def $2 --config flow/$1/config.mk \
  $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x32 fakeregfile_128x64, \
    --lef $(asap7_lef)/$(lef).lef)

.PHONY: check-floorplan-tms_slice check-floorplan-damaged-tms_slice
check-floorplan-tms_slice: $(BUILD)/tms_slice/stamps/place.done
	$(call check_floorplan,tms_slice,$(BUILD)/tms_slice/reports/placed.def)

check-floorplan-damaged-tms_slice: $(BUILD)/tms_slice/stamps/place.done
	sed -f tests/cases/floorplan_bad.sed $(BUILD)/tms_slice/reports/placed.def > $(BUILD)/tms_slice/reports/damaged.def
	! $(call check_floorplan,tms_slice,$(BUILD)/tms_slice/reports/damaged.def) > $(BUILD)/tms_slice/reports/damaged.log
	grep -q 'FAIL  facing pair' $(BUILD)/tms_slice/reports/damaged.log
	grep -q 'FAIL  clock pin' $(BUILD)/tms_slice/reports/damaged.log
	grep -q 'FAIL  M6 bands' $(BUILD)/tms_slice/reports/damaged.log
	@echo "the damaged floorplan fails as it should"

# the test command
# The steps run in four lanes side by side, each step with its own log, and the tally closes the run. A lane's
# steps run in order, with the lane's thread count pinned on every tool, so that the lanes together hold 15
# cores. The top's function checks need only the placed slice's netlist, so they follow placement in their lane.
CI_SLICE_THREADS ?= 4
CI_TOP_THREADS ?= 6
CI_CHECK_THREADS ?= 2
CI_GRADE_THREADS ?= 3
ci_lane_slice := function-tms_slice
ci_lane_top := place-tms_slice function-tms_top
ci_lane_checks := reset-x-rtl reset-x-damaged check-floorplan-tms_slice check-floorplan-damaged-tms_slice \
                  scan-shift-tms_slice scan-shift-damaged equiv-tms_slice early-tms_slice early-tms_top
# The 1 GHz grade's lane places its slice and runs the early checks and the lock, design and bench checks of
# both levels. Mutants and coverage are left to make signoff, since the RTL and the bench are the 850 MHz grade's.
ci_lane_grade := 1ghz-place-tms_slice 1ghz-early-tms_slice 1ghz-function-tms_slice 1ghz-function-tms_top \
                 1ghz-early-tms_top 1ghz-sim-late-short
ci_steps := $(ci_lane_slice) $(ci_lane_top) $(ci_lane_checks) $(ci_lane_grade)
ci_out := $(BUILD)/ci

ci_threads = PNR_THREADS=$1 SYNTH_THREADS=$1 SIM_THREADS=$1 EQUIV_THREADS=$1 SIGNOFF_CORES=$1
$(foreach step,$(ci_lane_slice),$(eval ci_options_$(step) = $$(call ci_threads,$$(CI_SLICE_THREADS))))
$(foreach step,$(ci_lane_top),$(eval ci_options_$(step) = $$(call ci_threads,$$(CI_TOP_THREADS))))
$(foreach step,$(ci_lane_checks),$(eval ci_options_$(step) = $$(call ci_threads,$$(CI_CHECK_THREADS))))
$(foreach step,$(ci_lane_grade),$(eval ci_options_$(step) = $$(call ci_threads,$$(CI_GRADE_THREADS)) \
  tb_threads=$$(CI_GRADE_THREADS) function_checks=lock$$(comma)design$$(comma)bench))

# Steps after placement take the placed slice as it stands (-o), so that no two of them remake its stamps at once.
ci_placed := function-tms_top check-floorplan-tms_slice check-floorplan-damaged-tms_slice scan-shift-tms_slice \
             scan-shift-damaged equiv-tms_slice early-tms_slice early-tms_top
$(foreach step,$(ci_placed),$(eval ci_options_$(step) += -o $(BUILD)/tms_slice/stamps/place.done))

# $(call ci_order,STEPS): each step of a lane waits for the one before it
ci_order = $(if $(word 2,$1),$(eval ci-$(word 2,$1): ci-$(word 1,$1))$(call ci_order,$(wordlist 2,$(words $1),$1)))
$(call ci_order,$(ci_lane_top))
$(call ci_order,$(ci_lane_checks))
$(call ci_order,$(ci_lane_grade))
ci-check-floorplan-tms_slice: ci-place-tms_slice

# A step never stops the others: its verdict and wall time go to its result file. Each step runs with -j1,
# because the layout flow's stage goals must run one after another, which a shared job server would not keep.
.PHONY: $(addprefix ci-,$(ci_steps))
$(addprefix ci-,$(ci_steps)): ci-%:
	@echo "=== $* started"
	@start=$$(date +%s); \
	if $(MAKE) -j1 --no-print-directory $* $(ci_options_$*) > $(ci_out)/$*.log 2>&1; then verdict=passed; \
	else verdict=FAILED; fi; \
	seconds=$$(($$(date +%s) - start)); echo "$$verdict $$seconds" > $(ci_out)/$*.result; \
	echo "=== $* $$verdict in $$seconds s"

ci test:
	@rm -rf $(ci_out) && mkdir -p $(ci_out)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 4 $(addprefix ci-,$(ci_steps)); \
	passed=0; failed=0; \
	for step in $(ci_steps); do \
	  read verdict seconds 2>/dev/null < $(ci_out)/$$step.result || { verdict=FAILED; seconds=-; }; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step log, last lines"; tail -40 $(ci_out)/$$step.log; fi; \
	done; \
	for step in $(ci_steps); do \
	  read verdict seconds 2>/dev/null < $(ci_out)/$$step.result || { verdict="did not run"; seconds=-; }; \
	  printf '%-36s %-12s %6s s\n' $$step "$$verdict" $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed, $$(($$(date +%s) - start)) s in all"; \
	test $$failed -eq 0

# a target of the 1 GHz grade, in its own build folder: make 1ghz-place-tms_slice
1ghz-%:
	$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(BUILD)/1ghz $*

# the released databases
# The 850 MHz grade releases the slice of release 1.0 and the top after the ECO of release 1.1. The 1 GHz grade
# releases its routed slice and top.
release_results_tms_slice = $(call results,tms_slice)
release_def_tms_slice = $(BUILD)/tms_slice/reports/final.def
ifeq ($(GRADE),)
release_results_tms_top = $(eco_results)
release_def_tms_top = $(eco_reports)/final.def
release_report_tms_top := tms_top-eco
release_layout := layout eco
grade_steps := signoff-tms_slice signoff-tms_top signoff-tms_top-eco route-check-eco route-check-base
else
release_results_tms_top = $(call results,tms_top)
release_def_tms_top = $(BUILD)/tms_top/reports/final.def
release_report_tms_top := tms_top$(grade)
release_layout := layout
grade_steps := signoff-tms_slice signoff-tms_top route-check-tms_top
endif

# sign-off: every level of the grade to GDS, with the ECO at 850 MHz, sign-off of each configuration, then the
# own checks on the released databases
routed_checks = SCAN_NETLIST_tms_slice=$(release_results_tms_slice)/6_final.v \
  SCAN_NETLIST_tms_top=$(release_results_tms_top)/6_final.v \
  RESET_NETLIST_tms_slice=$(release_results_tms_slice)/6_final.v RESET_NETLIST_tms_top=$(release_results_tms_top)/6_final.v \
  TOP_DEF=$(release_def_tms_top) TOP_NETLIST=$(release_results_tms_top)/6_final.v \
  TOP_SPEF=$(release_results_tms_top)/6_final.spef M4_WIDTH_GDS=$(release_results_tms_top)/6_final.gds \
  SLICE_IR=$(BUILD)/signoff/tms_slice$(grade)/report.json TOP_IR=$(BUILD)/signoff/$(release_report_tms_top)/report.json
signoff_steps := $(grade_steps) scan-shift-tms_slice scan-shift-tms_top reset-x-rtl reset-x-netlist flat-timing \
                 check-targets m4-width-tms_top m4-width-damaged

.PHONY: signoff signoff-grade layout signoff-tms_slice signoff-tms_top signoff-tms_top-eco route-check-tms_top
layout: $(BUILD)/tms_slice/reports/final.def $(BUILD)/tms_top/reports/final.def

# A release run adds the release bars and records the figures, for every level (SIGNOFF_FLAGS) or one
# (SIGNOFF_FLAGS_tms_slice, SIGNOFF_FLAGS_tms_top): make signoff SIGNOFF_FLAGS='--release --record'
SIGNOFF_FLAGS ?=
# $(call signoff_run,CONFIGURATION,LEVEL,REPORT,CORES): one configuration's sign-off, with no layout step
signoff_run = signoff run signoff/$1.toml -j $4 $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$2) --out $(BUILD)/signoff/$3

signoff-tms_slice signoff-tms_top: signoff-%: layout
	$(call signoff_run,$*$(grade),$*,$*$(grade),$(SIGNOFF_CORES))

signoff-tms_top-eco: layout eco
	$(call signoff_run,tms_top_eco,tms_top-eco,tms_top-eco,$(SIGNOFF_CORES))

# slew and arrival at the slice's SRAM clock pins at SS, with the parasitics of the slice's sign-off run
sram-clock-pins: $(BUILD)/tms_slice/stamps/final.done
	QUERY_LIBS='$(ss_libs) $(tms_slice_macros)' QUERY_DB=$(call results,tms_slice)/6_final.odb \
	  QUERY_SPEF=$(or $(QUERY_SPEF),$(BUILD)/signoff/tms_slice$(grade)/parasitics/SS.spef) \
	  QUERY_SDC=$(call sdc,tms_slice,func) $(PNR_RUN) scripts/sram_clock_pins.tcl 2>&1 | grep ' from the pin$$'

# the router's count of violations on the routed top must be zero
route-check-tms_top: $(BUILD)/tms_top/stamps/final.done
	$(call route_check,$(call results,tms_top)/6_final.odb,$(BUILD)/tms_top/reports/route_check.rpt)

# One grade. The slice's sign-off comes first, since the top's check of its levels reads the slice's report.
# The grade's top configurations then run side by side, each with its share of the cores, and the own checks
# follow one by one. Every step runs whatever the one before gave, and its log stays in signoff/steps.
# The slice runs with 4 jobs, also in make function. Sign-off's proof of slice mutant 23 needs 14 to 16 s of
# its 20 s CPU limit, so on a loaded machine it runs out and the mutant counts as a survivor; 4 jobs did not
# prevent that beside the release run (runs, first mutant runs). Fewer jobs lengthen the run and change no bar.
SIGNOFF_SLICE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 5
function-tms_slice: SIGNOFF_CORES = $(SIGNOFF_SLICE_CORES)
signoff_steps_dir := $(BUILD)/signoff/steps
signoff_tops := tms_top$(grade) $(if $(GRADE),,tms_top-eco)
signoff_config_tms_top$(grade) := tms_top$(grade)
signoff_config_tms_top-eco := tms_top_eco
signoff_level_tms_top$(grade) := tms_top
signoff_level_tms_top-eco := tms_top-eco
signoff_checks := $(filter-out signoff-%,$(signoff_steps))
# the bench's latency runs need no layout, so they run beside the tops' sign-off
signoff_bench_checks := sim-late sim-late-damaged

# $(call signoff_step,NAME,COMMAND): runs a step into its log and writes its verdict
signoff_step = echo "=== $1 started"; \
  if $2 > $(signoff_steps_dir)/$1.log 2>&1; then echo passed > $(signoff_steps_dir)/$1.result; \
  else echo FAILED > $(signoff_steps_dir)/$1.result; fi; \
  grep -h '^SIGNOFF \|^FAIL\|^ERROR\|^OPEN' $(signoff_steps_dir)/$1.log | cut -c1-240; \
  echo "=== $1 $$(cat $(signoff_steps_dir)/$1.result)"

signoff-grade: $(release_layout) handoff-grade
	@rm -rf $(signoff_steps_dir) && mkdir -p $(signoff_steps_dir)
	@$(call signoff_step,signoff-tms_slice,$(call signoff_run,tms_slice$(grade),tms_slice,tms_slice$(grade),$(SIGNOFF_SLICE_CORES)))
	@$(foreach top,$(signoff_tops),( $(call signoff_step,signoff-$(top),$(call signoff_run,$(signoff_config_$(top)),$(signoff_level_$(top)),$(top),$(SIGNOFF_TOP_CORES))) ) & ) \
	  ( $(foreach step,$(signoff_bench_checks),$(call signoff_step,$(step),$(MAKE) --no-print-directory -j1 $(step));) ) & \
	  wait
	@$(foreach step,$(signoff_checks),$(call signoff_step,$(step),$(MAKE) --no-print-directory -j1 $(step) $(routed_checks));)
	@passed=0; failed=0; \
	for step in signoff-tms_slice $(addprefix signoff-,$(signoff_tops)) $(signoff_bench_checks) $(signoff_checks); do \
	  if [ "$$(cat $(signoff_steps_dir)/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed in the $(or $(GRADE),850 MHz) grade"; \
	test $$failed -eq 0

# every grade, side by side: the 850 MHz grade here, the 1 GHz grade in its own build folder
signoff:
	@mkdir -p $(BUILD)/1ghz
	@failed=0; \
	$(MAKE) --no-print-directory -j1 signoff-grade > $(BUILD)/signoff_850mhz.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory -j1 GRADE=1ghz BUILD=$(BUILD)/1ghz signoff-grade > $(BUILD)/1ghz/signoff_1ghz.log 2>&1 & \
	second=$$!; \
	wait $$first || failed=$$((failed + 1)); \
	wait $$second || failed=$$((failed + 1)); \
	for log in $(BUILD)/signoff_850mhz.log $(BUILD)/1ghz/signoff_1ghz.log; do \
	  echo "--- $$log"; grep -h '^===\|^SIGNOFF \|^FAILED\|passed, .* failed' $$log; \
	done; \
	echo "$$failed of 2 grades failed"; \
	test $$failed -eq 0

# hand-off views of the slice and the top: GDS, LEF, Liberty, netlist, SPEF, DEF and SDC, with the timing
# reports of each level by mode and corner
handoff := $(BUILD)/handoff
top_views := $(BUILD)/tms_top/views
handoff_cells_ss = $(ss_libs)
handoff_cells_tt = $(subst _SS_,_TT_,$(ss_libs))
handoff_cells_ff = $(subst _SS_,_FF_,$(ss_libs))
handoff_libs_tms_slice = $(handoff_cells_$1) $(tms_slice_macros)
handoff_libs_tms_top = $(handoff_cells_$1) $(slice_views)/tms_slice_$1.lib
handoff_reports := $(foreach level,$(levels),$(foreach mode,func shift,$(addprefix $(level)_$(mode)_,ss ff)))
handoff_files := $(foreach level,$(levels),$(addprefix $(level),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef .def \
  _func.sdc _shift.sdc)) $(addprefix timing/,$(addsuffix .rpt,$(handoff_reports)))

# $(call top_view,KIND,LIBRARIES,FILE): one view of the routed top, each in a session of its own
top_view = VIEW_KIND=$1 VIEW_LEVEL=tms_top VIEW_LIBS='$2' VIEW_DB=$(release_results_tms_top)/6_final.odb \
  VIEW_SPEF=$(release_results_tms_top)/6_final.spef VIEW_SDC=$(top_views)/tms_top_views.sdc VIEW_OUT=$(top_views)/$3 \
  $(PNR_RUN) flow/handoff_views.tcl > $(top_views)/$1.log 2>&1 || { tail -20 $(top_views)/$1.log; exit 1; }

# $(call timing_report,LEVEL,MODE,CORNER): one session a mode and corner, every session runs
timing_report = TIMING_LEVEL=$1 TIMING_MODE=$2 TIMING_CORNER=$3 TIMING_LIBS='$(call handoff_libs_$1,$3)' \
  TIMING_DB=$(release_results_$1)/6_final.odb TIMING_SPEF=$(release_results_$1)/6_final.spef \
  TIMING_SDC=$(call sdc,$1,$2) TIMING_OUT=$(handoff)/timing/$1_$2_$3.rpt \
  $(PNR_RUN) flow/timing_reports.tcl > $(handoff)/timing/$1_$2_$3.log 2>&1 \
  || { failed=$$((failed + 1)); tail -10 $(handoff)/timing/$1_$2_$3.log; };

.PHONY: handoff handoff-grade
# every grade: the 850 MHz grade into build/handoff, the 1 GHz grade into build/1ghz/handoff
handoff: handoff-grade
	$(if $(GRADE),,$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(BUILD)/1ghz handoff-grade)

handoff-grade: $(release_layout) $(slice_views)/views.done
	rm -rf $(handoff) $(top_views)
	mkdir -p $(handoff)/timing $(top_views)
	$(foreach level,$(levels),cp $(release_results_$(level))/6_final.gds $(handoff)/$(level).gds && \
	  cp $(release_results_$(level))/6_final.v $(handoff)/$(level).v && \
	  cp $(release_results_$(level))/6_final.spef $(handoff)/$(level).spef && \
	  cp $(release_def_$(level)) $(handoff)/$(level).def && \
	  cp $(call sdc,$(level),func) $(handoff)/$(level)_func.sdc && \
	  cp $(call sdc,$(level),shift) $(handoff)/$(level)_shift.sdc &&) true
	cp $(slice_views)/tms_slice.lef $(slice_views)/tms_slice_ss.lib $(slice_views)/tms_slice_tt.lib \
	  $(slice_views)/tms_slice_ff.lib $(handoff)/

	sed '/set_driving_cell/d' $(call sdc,tms_top,func) > $(top_views)/tms_top_views.sdc
	$(call top_view,lef,,tms_top.lef)
	$(call top_view,ss,$(call handoff_libs_tms_top,ss),tms_top_ss.lib)
	$(call top_view,tt,$(call handoff_libs_tms_top,tt),tms_top_tt.lib)
	$(call top_view,ff,$(call handoff_libs_tms_top,ff),tms_top_ff.lib)
	cp $(top_views)/tms_top.lef $(top_views)/tms_top_ss.lib $(top_views)/tms_top_tt.lib $(top_views)/tms_top_ff.lib \
	  $(handoff)/

	@failed=0; \
	$(foreach level,$(levels),$(foreach mode,func shift,$(foreach corner,ss ff,\
	  $(call timing_report,$(level),$(mode),$(corner))))) \
	test $$failed -eq 0

	@missing=0; \
	for file in $(handoff_files); do \
	  test -s $(handoff)/$$file || { echo "missing from the hand-off: $$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0
	@cd $(handoff) && for report in $(handoff_reports); do \
	  printf '%-24s %s\n' $$report "$$(grep -h '^setup\|^hold' timing/$$report.rpt | sed 's/  */ /g' | paste -sd';')"; \
	done

# pictures of the routed levels, drawn into doc/images
routed_picture = PICTURE_LEFS='$2' PICTURE_DEF=$(release_def_$1) PICTURE_PNG=doc/images/$1$(grade)_routed.png \
  PICTURE_RESOLUTION=$3 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
  > $(BUILD)/$1/reports/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$1/reports/picture_routed.log; exit 1; }

.PHONY: picture-routed
picture-routed: $(release_layout)
	$(call routed_picture,tms_slice,$(call lefs,tms_slice),0.12)
	$(call routed_picture,tms_top,$(call lefs,tms_top) $(slice_views)/tms_slice.lef,0.4)
