# targets that sign-off does not measure, and flat timing across the hierarchy
targets_dir := $(BUILD)/targets

# routed inputs
SLICE_DEF ?= $(BUILD)/tms_slice/reports/final.def
TOP_DEF ?= $(BUILD)/tms_top/reports/final.def
SLICE_LEF ?= $(BUILD)/tms_slice/views/tms_slice.lef
SLICE_SYNTH ?= $(BUILD)/tms_slice/synth/tms_slice.v
SLICE_NETLIST ?= $(BUILD)/tms_slice/results/asap7/tms_slice/base/6_final.v
TOP_NETLIST ?= $(BUILD)/tms_top/results/asap7/tms_top/base/6_final.v
SLICE_SPEF ?= $(BUILD)/tms_slice/results/asap7/tms_slice/base/6_final.spef
TOP_SPEF ?= $(BUILD)/tms_top/results/asap7/tms_top/base/6_final.spef
SLICE_IR ?= $(targets_dir)/slice.ir/report.json
TOP_IR ?= $(targets_dir)/top.ir/report.json
FLAT_REPORTS ?= $(targets_dir)/flat

# placed inputs of the damaged case
DAMAGE_SLICE_DEF ?= $(BUILD)/tms_slice/reports/placed.def
DAMAGE_TOP_DEF ?= $(BUILD)/tms_top/reports/placed.def

IR_CORES ?= 4
FLAT_THREADS ?= 4

target_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x32.lef fakeregfile_128x64.lef)

check_targets = python3 scripts/check_targets.py --slice-def $1 --top-def $2 --slice-lef $(SLICE_LEF) \
  --slice-synth $(SLICE_SYNTH) --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(addprefix --lef ,$(target_lefs)) --flat SS=$(FLAT_REPORTS)/func_SS.tsv --flat FF=$(FLAT_REPORTS)/func_FF.tsv \
  --slice-ir $(SLICE_IR) --top-ir $(TOP_IR) --ir-split $(ir_split) $(if $(GRADE),--drop-in 97.2x64.8)

# each level's share of the IR limit, by grade (design plan, sections Power grid and IR drop and 1 GHz speed grade)
ir_split := $(if $(GRADE),0.35$(comma)2.05,0.5$(comma)1.9)

.PHONY: check-targets check-targets-damaged flat-timing ir-tms_slice ir-tms_top
check-targets:
	$(call check_targets,$(SLICE_DEF),$(TOP_DEF))

# The same check on the placed DEFs and on a damaged copy of the top's: each damaged target must turn from
# PASS to FAIL.
damaged_targets := SLVT share tms_top|channels between slices|slice pins face the spine|top ports at the ends of the spine

check-targets-damaged:
	@mkdir -p $(targets_dir)
	sed -f tests/cases/targets_bad.sed $(DAMAGE_TOP_DEF) > $(targets_dir)/damaged_top.def
	$(call check_targets,$(DAMAGE_SLICE_DEF),$(DAMAGE_TOP_DEF)) > $(targets_dir)/undamaged.log || true
	! $(call check_targets,$(DAMAGE_SLICE_DEF),$(targets_dir)/damaged_top.def) > $(targets_dir)/damaged.log
	@echo '$(damaged_targets)' | tr '|' '\n' | while read -r target; do \
	  grep -q "^PASS  $$target:" $(targets_dir)/undamaged.log || { echo "no PASS of $$target on the placed DEF"; exit 1; }; \
	  grep -q "^FAIL  $$target:" $(targets_dir)/damaged.log || { echo "no FAIL of $$target on the damaged DEF"; exit 1; }; \
	done
	grep -q '^FAIL  M6 bands of tms_top: .*, [1-9][0-9]* of them with a shape' $(targets_dir)/damaged.log
	@echo "the damaged top fails its targets as it should"

# static IR of each level, as sign-off measures it
ir-tms_slice:
	signoff run signoff/tms_slice$(grade).toml --only ir -j $(IR_CORES) --out $(targets_dir)/slice.ir

ir-tms_top:
	signoff run signoff/tms_top$(grade).toml --only ir -j $(IR_CORES) --out $(targets_dir)/top.ir

# flat timing, one session for each mode and corner; every session runs, and any that fails fails the target
flat_libs_SS = $(ss_libs) $(tms_slice_macros)
flat_libs_FF = $(subst _SS_,_FF_,$(ss_libs)) $(tms_slice_macros)

flat-timing: PNR_THREADS = $(FLAT_THREADS)
flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  if [ $$corner = SS ]; then libs='$(flat_libs_SS)'; else libs='$(flat_libs_FF)'; fi; \
	  rm -f $(FLAT_REPORTS)/$${mode}_$$corner.tsv; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/tms_top$(grade)_$$mode.sdc \
	    FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_SPEF=$(SLICE_SPEF) \
	    FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_REPORTS=$(FLAT_REPORTS) \
	    $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_REPORTS)/$${mode}_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep -h '^FAIL\|^ok\|^flat timing' $(FLAT_REPORTS)/$${mode}_$$corner.log \
	    || tail -5 $(FLAT_REPORTS)/$${mode}_$$corner.log; \
	done; \
	test $$failed -eq 0

# IR maps of both rails at both levels, from the full sign-off runs, drawn into doc/images
# The 850 MHz grade's top maps come from the sign-off run of its ECO database. Each map's scale is its level's
# share of the grade's IR split.
ifeq ($(GRADE),)
ir_run_tms_slice := tms_slice
ir_run_tms_top := tms_top-eco
ir_share_tms_slice := 0.5
ir_share_tms_top := 1.9
else
ir_run_tms_slice := tms_slice$(grade)
ir_run_tms_top := tms_top$(grade)
ir_share_tms_slice := 0.35
ir_share_tms_top := 2.05
endif
ir_map = python3 scripts/ir_map.py --voltages $(BUILD)/signoff/$(ir_run_$1)/ir/$2.voltage.csv --net $2 --width $3 --height $4 \
  --supply 0.7 --scale $(ir_share_$1) --output doc/images/$1$(grade)_ir_$2.png

.PHONY: ir-maps
ir-maps:
	$(call ir_map,tms_slice,VDD,97.2,64.8)
	$(call ir_map,tms_slice,VSS,97.2,64.8)
	$(call ir_map,tms_top,VDD,397.872,171.18)
	$(call ir_map,tms_top,VSS,397.872,171.18)
