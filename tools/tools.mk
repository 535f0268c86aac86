ifndef tools_mk
tools_mk := 1

SYNTH := gatesyn
SYNTH_THREADS ?= 8
PNR := laypnr
PNR_THREADS ?= 8
EQUIV := eqcheck
EQUIV_THREADS ?= 8

# layout: the OpenROAD flow scripts run the router in place of openroad
PNR_FLOW_VARS = OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(PNR_THREADS)
# The top turns off the router's buffering of nets into and over the slices against crosstalk, which no limit
# asks for and which added about 12,000 buffers to the spine. Both levels' clock trees are held to 15 ps, so
# that a slice's port registers and the top's registers across from them stay within the 30 ps that the plan
# gives the slice edges.
PNR_FLOW_VARS_tms_top = PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath tools/top_parts.tcl) PNR_CTS_ARGS='-max_skew 15'
PNR_FLOW_VARS_tms_slice = PNR_CTS_ARGS='-max_skew 15'
PNR_RUN = $(PNR) -exit -threads $(PNR_THREADS)

# the router's count of rule violations on a routed database: $(call route_check,DB,REPORT) passes only on
# a count of zero, read from the router's own summary line
route_check = CHECK_DB=$1 CHECK_OUT=$(abspath $2) $(PNR_RUN) tools/route_check.tcl > $2.log 2>&1 \
  || { tail -20 $2.log; exit 1; }; \
  count=$$(grep -o 'Number of violations = [0-9]*' $2.log | tail -1); echo "$${count:-no count in $2.log}"; \
  test "$$count" = "Number of violations = 0"

# simulation: SIM_RUN compiles and runs a bench at once, in four states
SIM := poppy
SIM_FLAGS :=
SIM_RUN = $(SIM) sim $(SIM_FLAGS) --timescale 1ns/1ps
SIM_FILES = -f
SIM_TOP = --top
# the short checks of scripts/checks.mk: threads pinned, cell models without their timing
SIM_THREADS ?= 4
SIM_CHECK_FLAGS = --threads $(SIM_THREADS)
SIM_NO_TIMING = -nospecify

# synthesis of a level: $(BUILD)/LEVEL/synth/LEVEL.v with reports beside it
define synth_rules
$(BUILD)/$1/synth/$1.v: $(BUILD)/$1/stamps/synth.sha
	@mkdir -p $(BUILD)/$1/synth
	SYNTH_RTL='$($1_rtl)' SYNTH_LIBS='$(ss_libs)' SYNTH_MACRO_LIBS='$($1_macros)' \
	SYNTH_BLACKBOX='$($1_blackbox)' SYNTH_SDC=$(call sdc,$1,func) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_DONT_USE='$(dont_use_cells)' SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth.tcl $1 $(BUILD)/$1/synth > $(BUILD)/$1/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/synth/synth.log; exit 1; }
	@grep -h 'cells\|area\|slack' $(BUILD)/$1/synth/results.rpt

$(BUILD)/$1/stamps/synth.sha: FORCE
	$$(call content_hash,$($1_rtl) $(call sdc,$1,func) tools/synth.tcl tools/tools.mk,$(ss_libs) $($1_macros) $($1_blackbox))

.PHONY: synth-$1
synth-$1: $(BUILD)/$1/synth/$1.v
endef

# equivalence of a level's netlist with the RTL: $1 level, $2 netlist, $3 what makes it, $4 set where scan is
# stitched (functional mode only: scan_en held low, scan_out left out of both sides). The job runs in the real
# folder, with its inputs one folder below.
define equiv_rules
.PHONY: equiv-$1
equiv-$1: $3
	rm -rf $(BUILD)/$1/eqcheck && mkdir -p $(BUILD)/$1/eqcheck/in
	$(SYNTH) ref --top $1 $(foreach lib,$(ss_libs) $($1_macros),--lib $(lib)) $(foreach box,$($1_blackbox),--blackbox $(box)) \
	  $(if $4,--remove-port scan_out) --findings $(BUILD)/$1/eqcheck/in/ref.found -o $(BUILD)/$1/eqcheck/in/ref.v $($1_rtl) \
	  > $(BUILD)/$1/eqcheck/ref.log 2>&1 || { cat $(BUILD)/$1/eqcheck/ref.log; exit 1; }
	cp $2 $(BUILD)/$1/eqcheck/in/netlist.v
	cp -r $(BUILD)/$1/synth/stages $(BUILD)/$1/eqcheck/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$1'" \
	  "verilog_design2_top: '$1'" \
	  "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $(ss_libs) $($1_macros)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$$(subst $$(space),$$(comma) ,$$(strip $($1_clocks)))]" \
	  $(if $(word 2,$($1_clocks)),"control_rule: off") \
	  $(if $4,"constants: {scan_en: 0}") \
	  "reset: {$$(subst =,: ,$$(subst $$(space),$$(comma) ,$$(patsubst %,%=0,$$(strip $($1_resets)))))}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(BUILD)/$1/eqcheck/job.yaml
	cd $$(realpath $(BUILD))/$1/eqcheck && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h 'Verdict' $(BUILD)/$1/eqcheck/run.log
endef

endif
