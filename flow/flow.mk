include flow/grade.mk
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl

space := $(subst ,, )
comma := ,

asap7_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SS views: LVT first, since it gives the flops and clock buffers, then SLVT, then the RVT buffer that the
# constraints name as port driver
ss_libs := $(foreach vt,LVT SLVT,$(addprefix $(asap7_libs)/asap7sc7p5t_, \
             AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
             SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
           $(asap7_libs)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# flops and latches without a scan twin, the scan flops that layout puts in, clock gates other than the
# instantiated ones, the RVT port driver, and the small cells that the platform bars
dont_use_cells := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL* *_ASAP7_75t_R

# levels
tms_slice_rtl = $(wildcard $(RTL_DIR)/tms_slice*.sv) $(addprefix $(RTL_DIR)/,tms_frame_ram.sv tms_state_rf.sv tms_clock_gate.sv)
tms_slice_macros := $(asap7_libs)/fakeram7_256x32.lib $(asap7_libs)/fakeregfile_128x64.lib
tms_slice_blackbox :=
tms_slice_clocks := core_clk
tms_slice_resets := core_rst_n

tms_top_rtl = $(wildcard $(RTL_DIR)/*.sv)
tms_top_macros :=
tms_top_blackbox := tms_slice
tms_top_clocks := core_clk bus_clk
tms_top_resets := core_rst_n bus_rst_n

# $(call content_hash,FILES,WORDS) writes the target only when the files' content or the words change, so a
# stage that depends on it reruns on a change of content, never of date. A stage's hash takes in the hash of
# the stage before, which is brought up to date first.
define content_hash
@mkdir -p $(@D)
@{ echo '$2'; sha256sum $1; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

$(foreach level,tms_slice tms_top,$(eval $(call synth_rules,$(level))))
# equivalence: the placed slice with its scan chains, and the synthesized top
$(eval $(call equiv_rules,tms_slice,$(BUILD)/tms_slice/reports/placed_functional.v,$(BUILD)/tms_slice/stamps/place.done,scan))
$(eval $(call equiv_rules,tms_top,$(BUILD)/tms_top/synth/tms_top.v,$(BUILD)/tms_top/synth/tms_top.v))

# layout by stage, each from the database of the stage before
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$1/config.mk) \
         WORK_HOME=$(abspath $(BUILD)/$1) TMS_GRADE='$(grade)' $(PNR_FLOW_VARS) $(PNR_FLOW_VARS_$1) DONT_USE_CELLS='$(dont_use_cells)'
results = $(BUILD)/$1/results/asap7/$1/base

define flow_rules
$(BUILD)/$1/stamps/floorplan.sha: FORCE $(BUILD)/$1/stamps/synth.sha
	$$(call content_hash,$(BUILD)/$1/stamps/synth.sha tools/tools.mk flow/$1/config.mk flow/$1/floorplan.tcl \
	  flow/$1/pdn.tcl $(wildcard flow/$1/sram_*.tcl) flow/scan_replace.tcl flow/rows_under_blockages.tcl \
	  $(call sdc,$1,func),$(dont_use_cells))

$(BUILD)/$1/stamps/floorplan.done: $(BUILD)/$1/stamps/floorplan.sha | $(BUILD)/$1/synth/$1.v
	$(call orfs,$1) do-yosys do-1_synth do-floorplan
	touch $$@

$(BUILD)/$1/stamps/place.sha: FORCE $(BUILD)/$1/stamps/floorplan.sha
	$$(call content_hash,$(BUILD)/$1/stamps/floorplan.sha flow/scan_stitch.tcl flow/check_placed.tcl)

$(BUILD)/$1/stamps/place.done: $(BUILD)/$1/stamps/place.sha | $(BUILD)/$1/stamps/floorplan.done
	$(call orfs,$1) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call check_placed,$1,$(call results,$1)/3_3_place_gp.odb,func)
	$(call check_placed,$1,$(call results,$1)/3_3_place_gp.odb,shift)
	touch $$@

$(BUILD)/$1/placed.png: $(BUILD)/$1/stamps/place.done flow/picture.tcl
	PICTURE_LEFS='$(call lefs,$1)' PICTURE_DEF=$(BUILD)/$1/reports/placed.def PICTURE_PNG=$$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/$1/reports/picture.log 2>&1

$(BUILD)/$1/reports/placed.def $(BUILD)/$1/reports/placed_functional.v: $(BUILD)/$1/stamps/place.done ;

.PHONY: floorplan-$1 place-$1 picture-$1
floorplan-$1: $(BUILD)/$1/stamps/floorplan.done
place-$1: $(BUILD)/$1/stamps/place.done
picture-$1: $(BUILD)/$1/placed.png
endef

lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
       $(patsubst $(asap7_libs)/%.lib,$(FLOW_HOME)/platforms/asap7/lef/%.lef,$($1_macros))

# the placed level's checks; any of them fails the stage
check_placed = CHECK_DB=$2 CHECK_MODE=$3 CHECK_SDC=$(call sdc,$1,$3) \
  CHECK_LIBS='$(ss_libs) $($1_macros)' CHECK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  CHECK_REPORTS=$(BUILD)/$1/reports \
  $(PNR_RUN) flow/check_placed.tcl > $(BUILD)/$1/reports/check_placed_$3.log 2>&1 \
  || { tail -30 $(BUILD)/$1/reports/check_placed_$3.log; exit 1; }

$(eval $(call flow_rules,tms_slice))

# from global placement to GDS, each stage from the database of the stage before
# $(call layout_rules,LEVEL,STAGE,FILES,ORFS STEPS,STAGE BEFORE)
define layout_rules
$(BUILD)/$1/stamps/$2.sha: FORCE $(BUILD)/$1/stamps/$5.sha
	$$(call content_hash,$(BUILD)/$1/stamps/$5.sha $3)

$(BUILD)/$1/stamps/$2.done: $(BUILD)/$1/stamps/$2.sha | $(BUILD)/$1/stamps/$5.done
	$(call orfs,$1) $4
	touch $$@

.PHONY: $2-$1
$2-$1: $(BUILD)/$1/stamps/$2.done
endef

define route_rules
$(call layout_rules,$1,detail_place,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,place)
$(call layout_rules,$1,cts,flow/cts_prepare.tcl flow/cts_repair.tcl flow/$1/route.mk $(wildcard flow/$1/cts_*.tcl),do-4_1_cts do-4_cts,detail_place)
$(call layout_rules,$1,global_route,flow/sram_pin_edges.tcl,do-5_1_grt,cts)
$(call layout_rules,$1,route,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,global_route)
$(call layout_rules,$1,final,,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,route)
endef

$(eval $(call route_rules,tms_slice))

$(BUILD)/tms_slice/reports/final.def: $(BUILD)/tms_slice/stamps/final.done flow/write_def.tcl
	DEF_DB=$(call results,tms_slice)/6_final.odb DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $(BUILD)/tms_slice/reports/write_def.log 2>&1 \
	  || { tail -5 $(BUILD)/tms_slice/reports/write_def.log; exit 1; }
