# slice views for the top, from the routed slice
slice_views := $(BUILD)/tms_slice/views
view_libs_ss = $(ss_libs) $(tms_slice_macros)
view_libs_tt = $(subst _SS_,_TT_,$(ss_libs)) $(tms_slice_macros)
view_libs_ff = $(subst _SS_,_FF_,$(ss_libs)) $(tms_slice_macros)

# $(call slice_view,KIND,LIBRARIES,FILE): one view, each in a session of its own
slice_view = VIEW_KIND=$1 VIEW_LIBS='$2' LAYOUT_FLOW=1 VIEW_DB=$(call results,tms_slice)/6_final.odb \
  VIEW_SPEF=$(call results,tms_slice)/6_final.spef VIEW_SDC=$(slice_views)/tms_slice_views.sdc \
  VIEW_OUT=$(slice_views)/$3 \
  $(PNR_RUN) flow/tms_top/slice_views.tcl > $(slice_views)/$1.log 2>&1 || { tail -20 $(slice_views)/$1.log; exit 1; }

$(slice_views)/views.sha: FORCE $(BUILD)/tms_slice/stamps/final.sha
	$(call content_hash,$(BUILD)/tms_slice/stamps/final.sha flow/tms_top/slice_views.tcl \
	  $(call sdc,tms_slice,func),$(view_libs_ss) $(view_libs_tt) $(view_libs_ff))

$(slice_views)/views.done: $(slice_views)/views.sha | $(BUILD)/tms_slice/stamps/final.done
	sed '/set_driving_cell/d' $(call sdc,tms_slice,func) > $(slice_views)/tms_slice_views.sdc
	$(call slice_view,lef,,tms_slice.lef)
	$(call slice_view,ss,$(view_libs_ss),tms_slice_ss.lib)
	$(call slice_view,tt,$(view_libs_tt),tms_slice_tt.lib)
	$(call slice_view,ff,$(view_libs_ff),tms_slice_ff.lib)
	touch $@

# slice views from placement, for the top's checks in CI, which leaves the slice unrouted
placed_views := $(BUILD)/tms_slice/placed_views
placed_db = $(call results,tms_slice)/3_3_place_gp.odb
placed_view = VIEW_KIND=$1 VIEW_LIBS='$2' LAYOUT_FLOW=1 VIEW_DB=$(placed_db) \
  VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl VIEW_SDC=$(placed_views)/tms_slice_views.sdc \
  VIEW_OUT=$(placed_views)/$3 \
  $(PNR_RUN) flow/tms_top/placed_slice_view.tcl > $(placed_views)/$1.log 2>&1 || { tail -20 $(placed_views)/$1.log; exit 1; }

$(placed_views)/views.sha: FORCE $(BUILD)/tms_slice/stamps/place.sha
	$(call content_hash,$(BUILD)/tms_slice/stamps/place.sha flow/tms_top/slice_views.tcl \
	  flow/tms_top/placed_slice_view.tcl $(call sdc,tms_slice,func),$(view_libs_ss) $(view_libs_tt) $(view_libs_ff))

$(placed_views)/views.done: $(placed_views)/views.sha | $(BUILD)/tms_slice/stamps/place.done
	sed '/set_driving_cell/d' $(call sdc,tms_slice,func) > $(placed_views)/tms_slice_views.sdc
	VIEW_KIND=lef VIEW_LIBS= VIEW_DB=$(placed_db) VIEW_OUT=$(placed_views)/tms_slice.lef \
	  $(PNR_RUN) flow/tms_top/slice_views.tcl > $(placed_views)/lef.log 2>&1 || { tail -20 $(placed_views)/lef.log; exit 1; }
	$(call placed_view,ss,$(view_libs_ss),tms_slice_ss.lib)
	$(call placed_view,tt,$(view_libs_tt),tms_slice_tt.lib)
	$(call placed_view,ff,$(view_libs_ff),tms_slice_ff.lib)
	touch $@

# top floorplan, with the bump list of its grid
top_results = $(call results,tms_top)

$(BUILD)/tms_top/stamps/floorplan.sha: FORCE $(BUILD)/tms_top/stamps/synth.sha $(slice_views)/views.sha
	$(call content_hash,$(BUILD)/tms_top/stamps/synth.sha $(slice_views)/views.sha tools/tools.mk \
	  flow/tms_top/config.mk flow/tms_top/floorplan.tcl flow/tms_top/pdn.tcl flow/tms_top/bump_grid.tcl flow/tms_top/fastroute.tcl \
	  flow/tms_top/bumps.tcl flow/tms_top/scan_replace.tcl flow/scan_replace.tcl \
	  $(call sdc,tms_top,func))

$(BUILD)/tms_top/stamps/floorplan.done: $(BUILD)/tms_top/stamps/floorplan.sha | $(BUILD)/tms_top/synth/tms_top.v \
  $(slice_views)/views.done
	$(call orfs,tms_top) do-yosys do-1_synth do-floorplan
	BUMP_DB=$(top_results)/2_floorplan.odb BUMP_OUT=$(BUILD)/tms_top/bumps.toml \
	  $(PNR_RUN) flow/tms_top/bumps.tcl > $(BUILD)/tms_top/bumps.log 2>&1 || { tail -20 $(BUILD)/tms_top/bumps.log; exit 1; }
	@grep '^bumps:' $(BUILD)/tms_top/bumps.log
	touch $@

# top placement through global placement, with its checks in both modes
top_check = CHECK_DB=$(top_results)/3_3_place_gp.odb CHECK_MODE=$1 CHECK_SDC=$(call sdc,tms_top,$1) \
  CHECK_LIBS='$(ss_libs) $(slice_views)/tms_slice_ss.lib' CHECK_RC=flow/tms_top/layer_rc.tcl \
  SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl CHECK_REPORTS=$(BUILD)/tms_top/reports \
  $(PNR_RUN) flow/check_placed.tcl > $(BUILD)/tms_top/reports/check_placed_$1.log 2>&1 \
  || { tail -30 $(BUILD)/tms_top/reports/check_placed_$1.log; exit 1; }

$(BUILD)/tms_top/stamps/place.sha: FORCE $(BUILD)/tms_top/stamps/floorplan.sha
	$(call content_hash,$(BUILD)/tms_top/stamps/floorplan.sha flow/scan_stitch.tcl flow/check_placed.tcl tools/top_parts.tcl \
	  flow/tms_top/layer_rc.tcl $(call sdc,tms_top,shift))

$(BUILD)/tms_top/stamps/place.done: $(BUILD)/tms_top/stamps/place.sha | $(BUILD)/tms_top/stamps/floorplan.done
	$(call orfs,tms_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(BUILD)/tms_top/reports
	$(call top_check,func)
	$(call top_check,shift)
	touch $@

$(BUILD)/tms_top/reports/placed.def: $(BUILD)/tms_top/stamps/place.done ;

# picture of the placed top
$(BUILD)/tms_top/placed.png: $(BUILD)/tms_top/stamps/place.done flow/picture.tcl
	PICTURE_LEFS='$(call lefs,tms_top) $(slice_views)/tms_slice.lef' PICTURE_DEF=$(BUILD)/tms_top/reports/placed.def \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(BUILD)/tms_top/reports/picture.log 2>&1 || { tail -20 $(BUILD)/tms_top/reports/picture.log; exit 1; }

.PHONY: views-tms_slice placed-views-tms_slice floorplan-tms_top place-tms_top picture-tms_top
views-tms_slice: $(slice_views)/views.done
placed-views-tms_slice: $(placed_views)/views.done
floorplan-tms_top: $(BUILD)/tms_top/stamps/floorplan.done
place-tms_top: $(BUILD)/tms_top/stamps/place.done
picture-tms_top: $(BUILD)/tms_top/placed.png

# clock tree, routing and GDS
$(eval $(call route_rules,tms_top))

$(BUILD)/tms_top/reports/final.def: $(BUILD)/tms_top/stamps/final.done flow/write_def.tcl
	DEF_DB=$(call results,tms_top)/6_final.odb DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $(BUILD)/tms_top/reports/write_def.log 2>&1 \
	  || { tail -5 $(BUILD)/tms_top/reports/write_def.log; exit 1; }
